# DESIGN
# Final timing at both corners from the flow's extraction, with the clock
# tree propagated, in the mode that SIGNOFF_MODE names; then the supply grid.
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORTS_DIR)/final_${mode}.rpt
set summary $::env(REPORTS_DIR)/final_${mode}_summary.txt

# PATHS
report_checks -path_delay max -corner slow -group_path_count 10 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $report
foreach corner {fast slow} {
    report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
        -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew >> $report

set lines {}
foreach corner {slow fast} {
    lappend lines [format "%s %s: setup %.3f ns, total %.3f ns; hold %.3f ns" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}

# SUPPLY GRID
# Every SRAM and tile must reach the grid on both nets.
foreach net {VDD VSS} {
    set floating [catch {check_power_grid -net $net} message]
    lappend lines "grid $net: [expr {$floating ? "not connected ($message)" : "connected"}]"
}

set file [open $summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
