# WIRE ESTIMATES BY CORNER
# Sign-off extracts with the kit's nominal rules and scales every capacitance
# by 1.12 at the slow corner and by 0.88 at the fast one, keeping the
# resistance. The platform's estimates are read here and scaled the same way.
# They give Metal1 almost no capacitance, so Metal1 takes Metal2's, which
# has the same pitch and neighbours.
set rc_source [file join $::env(FLOW_HOME) platforms ihp-sg13g2 setRC.tcl]
set rc_factors {slow 1.12 fast 0.88}

set rc_file [open $rc_source r]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set rc_layers [dict create]
set rc_wires [dict create]
set rc_vias {}
foreach rc_line $rc_lines {
    set rc_line [string trim $rc_line]
    if {$rc_line eq "" || [string match "#*" $rc_line]} continue
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $rc_line -> rc_layer rc_resistance rc_capacitance]} {
        dict set rc_layers $rc_layer [list $rc_resistance $rc_capacitance]
    } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $rc_line -> rc_kind rc_resistance rc_capacitance]} {
        dict set rc_wires $rc_kind [list $rc_resistance $rc_capacitance]
    } elseif {[regexp {^set_layer_rc -via \S+ -resistance \S+$} $rc_line]} {
        lappend rc_vias $rc_line
    } else {
        error "set_rc.tcl: unexpected line in $rc_source: $rc_line"
    }
}
foreach rc_layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $rc_layers $rc_layer]} {
        error "set_rc.tcl: $rc_source sets no value for $rc_layer"
    }
}
dict set rc_layers Metal1 [list [lindex [dict get $rc_layers Metal1] 0] [lindex [dict get $rc_layers Metal2] 1]]

# One set serves every corner of a session, scaled for the corner that
# RC_CORNER names, else the slow one, since setup repair is what the
# estimates steer. Values set a corner at a time read wires about 1.4 times
# heavier than the same values set once (a global route of the tile went
# from +0.09 to -0.93 ns), so they are not used. Hold at the fast corner is
# left to the hold margin.
set rc_corner slow
if {[info exists ::env(RC_CORNER)] && $::env(RC_CORNER) ne ""} {
    set rc_corner $::env(RC_CORNER)
}
set rc_factor [dict get $rc_factors $rc_corner]

dict for {rc_layer rc_values} $rc_layers {
    lassign $rc_values rc_resistance rc_capacitance
    set_layer_rc -layer $rc_layer -resistance $rc_resistance -capacitance [expr {$rc_capacitance * $rc_factor}]
}
dict for {rc_kind rc_values} $rc_wires {
    lassign $rc_values rc_resistance rc_capacitance
    set_wire_rc -$rc_kind -resistance $rc_resistance -capacitance [expr {$rc_capacitance * $rc_factor}]
}

foreach rc_line $rc_vias {
    eval $rc_line
}
