# LAYERS
source [file join [file dirname [info script]] layer_adjustments.tcl]

# TILE ANTENNAS
source [file join [file dirname [info script]] tile_antennas.tcl]
