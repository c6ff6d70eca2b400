# DESIGN
# Placed timing at the slow corner, in the mode that SIGNOFF_MODE names, with
# ideal clocks and wires estimated from the placement.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set mode $::env(SIGNOFF_MODE)
set report $::env(REPORTS_DIR)/placed_${mode}_slow.rpt
set summary $::env(REPORTS_DIR)/placed_${mode}_slow_summary.txt

# CONSTRAINTS
check_setup -verbose > $::env(REPORTS_DIR)/placed_${mode}_check_setup.rpt

# PATHS
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SUMMARY
set lines [list [format "worst setup slack %.3f ns" [worst_slack -max]] \
    [format "worst hold slack %.3f ns" [worst_slack -min]] \
    [format "total negative setup slack %.3f ns" [total_negative_slack -max]] \
    [format "setup endpoints failing %d" [llength [find_timing_paths -path_delay max -slack_max 0.0 \
        -group_path_count 100000 -endpoint_path_count 1]]]]

# SRAM READS
# From each macro's data output to its capture flops.
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set sram_path [lindex [find_timing_paths -from [get_pins -of_objects $macros -filter "direction == output"] \
    -path_delay max] 0]
if {$sram_path ne ""} {
    lappend lines [format "worst SRAM read slack %.3f ns" [get_property $sram_path slack]]
    report_checks -from [get_pins -of_objects $macros -filter "direction == output"] -path_delay max \
        -fields {slew cap fanout} -digits 3 >> $report
}

set file [open $summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# LAYOUT
write_def $::env(RESULTS_DIR)/3_place.def
