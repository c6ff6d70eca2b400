# LAYERS
if {[info exists ::env(LAYER_ADJUSTMENTS_TCL)]} {
    source $::env(LAYER_ADJUSTMENTS_TCL)
} else {
    source [file join [file dirname [info script]] layer_adjustments.tcl]
}

# TILE ANTENNAS
source [file join [file dirname [info script]] tile_antennas.tcl]
