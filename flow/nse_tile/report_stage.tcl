# DESIGN
# Timing of a stage behind the clock tree at one corner (REPORT_CORNER), in
# the mode that SIGNOFF_MODE names. One corner a session, as sign-off times
# them. Wires are estimated from the placement or the global routes, and the
# routed tile takes the flow's own extraction.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set mode $::env(SIGNOFF_MODE)

read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(RC_CORNER) $corner
source $::env(PLATFORM_DIR)/setRC.tcl
switch -glob $stage {
    4_* { estimate_parasitics -placement }
    5_* { estimate_parasitics -global_routing }
    6_* { read_spef $::env(RESULTS_DIR)/$stage.spef }
    default { error "report_stage.tcl: no parasitics for stage $stage" }
}

# The port budgets count from the tree's mean arrival, which the SDC reads
# from the wires above.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

set report $::env(REPORTS_DIR)/${stage}_${mode}_${corner}.rpt
set summary $::env(REPORTS_DIR)/${stage}_${mode}_${corner}_summary.txt

# WHOLE TILE
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set lines [list [format "%s %s: worst setup slack %.3f ns, total negative %.3f ns" $stage $corner \
        [worst_slack -max] [total_negative_slack -max]] \
    [format "%s %s: worst hold slack %.3f ns, total negative %.3f ns" $stage $corner \
        [worst_slack -min] [total_negative_slack -min]]]

# CLOCK TREE
# Insertion delay and spread of the arrivals at the register clock pins.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
        lappend arrivals $arrival
    }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lappend lines [format "%s %s: clock arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns over %d registers" \
    $stage $corner [lindex $arrivals 0] [lindex $arrivals end] $mean \
    [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] [llength $arrivals]]
report_clock_latency -digits 3 >> $report
report_clock_skew -digits 3 >> $report

# ANGLE SOLVER LOOPS
set loops [dict create \
    cordic_a [get_cells -filter "is_sequential == true" $::env(LOOP_A_REGISTERS)] \
    cordic_b [get_cells -filter "is_sequential == true" $::env(LOOP_B_REGISTERS)]]
dict for {loop registers} $loops {
    if {![llength $registers]} {
        error "no state registers of $loop"
    }
    set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max] 0]
    lappend lines [format "%s %s: %s loop slack %.3f ns" $stage $corner $loop [get_property $path slack]]
    report_checks -from $registers -to $registers -path_delay max -fields {slew cap fanout} -digits 3 >> $report
}

set file [open $summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
