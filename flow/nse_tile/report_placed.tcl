# DESIGN
# Placed timing at the slow corner, in the mode that SIGNOFF_MODE names, with
# ideal clocks and wires estimated from the placement.
read_liberty $::env(SLOW_LIB_FILES)
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_$::env(SIGNOFF_MODE)_slow.rpt
set summary $::env(REPORTS_DIR)/placed_$::env(SIGNOFF_MODE)_slow_summary.txt

# WHOLE TILE
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ANGLE SOLVER LOOPS
# The state registers of each CORDIC feed back to themselves through two
# micro-rotations a cycle. The loop is every path from these registers back
# to them.
set loops [dict create \
    cordic_a [get_cells -filter "is_sequential == true" $::env(LOOP_A_REGISTERS)] \
    cordic_b [get_cells -filter "is_sequential == true" $::env(LOOP_B_REGISTERS)]]

set lines [list [format "worst setup slack %.3f ns" [worst_slack -max]] \
    [format "worst hold slack %.3f ns" [worst_slack -min]] \
    [format "total negative setup slack %.3f ns" [total_negative_slack -max]]]
dict for {loop registers} $loops {
    if {![llength $registers]} {
        error "no state registers of $loop"
    }
    set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max] 0]
    lappend lines [format "%s loop slack %.3f ns over %d registers" $loop [get_property $path slack] \
        [llength $registers]]
    report_checks -from $registers -to $registers -path_delay max -fields {slew cap fanout} -digits 3 \
        >> $report
}

set file [open $summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
