# DESIGN
# One corner a session, as sign-off times them. The flow's SDC reads the mode
# from SIGNOFF_MODE and measures its port budgets on this layout; the
# hand-off SDC carries them.
set corner $::env(HANDOFF_CORNER)
foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# ANNOTATION
# The parasitics must come from this very DEF. Only a driver whose net has
# nothing else on it (a spare tie cell, an unused input) may lack them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially} $line -> count] && $count > 0} {
        error "handoff_timing.tcl: $count drivers are annotated in part"
    }
    if {![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects [expr {$driver ne "" ? $driver : [get_ports $name]}]]
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$others > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "handoff_timing.tcl: [llength $missing] drivers without parasitics: [lrange $missing 0 9]"
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_CHECK_SDC)

# SLACK
# The whole design, then only the paths that start or end at a port.
proc port_slack {side} {
    set worst {}
    foreach path [concat [find_timing_paths -from [all_inputs] -path_delay $side] \
            [find_timing_paths -to [all_outputs] -path_delay $side]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "handoff_timing.tcl: no $side path at a port"
    }
    return $worst
}

puts [format "SLACK %s %s %s %s setup %.4f hold %.4f port_setup %.4f port_hold %.4f" \
    $::env(HANDOFF_NAME) $::env(SIGNOFF_MODE) $corner $::env(HANDOFF_LABEL) \
    [worst_slack -max] [worst_slack -min] [port_slack max] [port_slack min]]
