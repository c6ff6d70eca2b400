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
set name $::env(HANDOFF_NAME)
set mode $::env(SIGNOFF_MODE)
if {[info exists ::env(HANDOFF_GRADE)] && $::env(HANDOFF_GRADE) ne ""} {
    append mode "_$::env(HANDOFF_GRADE)"
}
set label $::env(HANDOFF_LABEL)
puts [format "SLACK %s %s %s %s setup %.4f hold %.4f" $name $mode $corner $label \
    [worst_slack -max] [worst_slack -min]]

# PORT GROUPS
# A port joins the first pattern of HANDOFF_PORT_GROUPS that it matches, so
# single ports such as scan_en are listed ahead of a wider prefix. Clock
# sources join none, and any other port left over stops the session.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set patterns $::env(HANDOFF_PORT_GROUPS)
set members {}
foreach direction {in out} ports [list [all_inputs] [all_outputs]] {
    foreach port $ports {
        set port_name [get_full_name $port]
        if {$port_name in $clock_ports} {
            continue
        }
        set group ""
        foreach pattern $patterns {
            if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port_name]} {
                set group $pattern
                break
            }
        }
        if {$group eq ""} {
            error "handoff_timing.tcl: port $port_name is in no group of HANDOFF_PORT_GROUPS"
        }
        dict lappend members $group,$direction $port
    }
}
foreach pattern $patterns {
    if {![dict exists $members $pattern,in] && ![dict exists $members $pattern,out]} {
        error "handoff_timing.tcl: group $pattern has no port"
    }
}

# SLACK BY PORT
# Each port is searched alone, and a path is filed under the clock of the
# port's own budget: the launch clock at an input, the capture clock at an
# output. The group is printed with each port for the summary by group.
foreach pattern $patterns {
    foreach direction {in out} {
        if {![dict exists $members $pattern,$direction]} {
            continue
        }
        foreach port [dict get $members $pattern,$direction] {
            set port_name [get_full_name $port]
            set worst {}
            foreach side {max min} {
                if {$direction eq "in"} {
                    set paths [find_timing_paths -from $port -path_delay $side]
                } else {
                    set paths [find_timing_paths -to $port -path_delay $side]
                }
                foreach path $paths {
                    set clock [get_property $path [expr {$direction eq "in" ? "startpoint_clock" : "endpoint_clock"}]]
                    set clock_name [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
                    set slack [get_property $path slack]
                    if {![dict exists $worst $clock_name $side] || $slack < [dict get $worst $clock_name $side]} {
                        dict set worst $clock_name $side $slack
                    }
                }
            }
            if {![dict size $worst]} {
                puts "PORT $name $mode $corner $label $pattern $direction $port_name - setup none hold none"
                continue
            }
            foreach clock_name [lsort [dict keys $worst]] {
                set figures {}
                foreach side {max min} {
                    if {[dict exists $worst $clock_name $side]} {
                        lappend figures [format %.4f [dict get $worst $clock_name $side]]
                    } else {
                        lappend figures none
                    }
                }
                puts "PORT $name $mode $corner $label $pattern $direction $port_name $clock_name setup [lindex $figures 0] hold [lindex $figures 1]"
            }
        }
    }
}
