# DESIGN
foreach lib $::env(GROUP_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(GROUP_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(GROUP_TOP)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
# GROUP_IDEAL_CLOCKS=1 keeps the clocks ideal, for a placement that has no
# tree yet.
set ::clock_tree_built [expr {!([info exists ::env(GROUP_IDEAL_CLOCKS)] && $::env(GROUP_IDEAL_CLOCKS))}]
read_sdc $::env(GROUP_SDC)
read_spef $::env(GROUP_SPEF)

# GROUPS
# Each group is a name and its start and end points: reg:PATTERNS (registers
# whose names match one of the comma-separated patterns), port:PATTERNS,
# pin:PATTERNS (macro pins) or any. The worst setup path of each group on
# core_clk's data checks (recovery left out) is printed at the period of
# CORE_PERIOD_NS.
set flops [dict create]
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
proc points {spec} {
    lassign [split $spec :] kind patterns
    set pattern [split $patterns ,]
    switch -- $kind {
        reg {
            set cells [lmap cell [get_cells -quiet $pattern] {
                if {![dict exists $::flops [get_full_name $cell]]} continue
                set cell
            }]
            return $cells
        }
        port {
            return [get_ports -quiet $pattern]
        }
        pin {
            return [get_pins -quiet $pattern]
        }
        any {
            return {}
        }
    }
    error "path_groups: unknown kind in $spec"
}

set failures 0
foreach {name from to} $::env(PATH_GROUPS) {
    set arguments {}
    if {$from ne "any"} {
        set start [points $from]
        if {![llength $start]} {
            puts "GROUP $name: nothing matches $from"
            incr failures
            continue
        }
        lappend arguments -from $start
    }
    if {$to ne "any"} {
        set end [points $to]
        if {![llength $end]} {
            puts "GROUP $name: nothing matches $to"
            incr failures
            continue
        }
        lappend arguments -to $end
    }
    set path [lindex [find_timing_paths {*}$arguments -path_delay max -path_group core_clk] 0]
    if {$path eq ""} {
        puts "GROUP $name: no path"
        incr failures
        continue
    }
    puts [format "GROUP %-22s %8.3f ns  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
exit [expr {$failures > 0}]
