# DESIGN
# The final layout at one corner (FINAL_CORNER) in the mode that SIGNOFF_MODE
# names, on that corner's parasitics, as sign-off times it: one corner a
# session, clocks propagated, macros by their Liberty.
set corner $::env(FINAL_CORNER)
set mode $::env(SIGNOFF_MODE)

foreach lef $::env(FINAL_LEFS) {
    read_lef $lef
}
foreach library $::env(FINAL_LIBS_$corner) {
    read_liberty $library
}
read_def $::env(FINAL_DEF)
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FINAL_SDC)

# PATHS
set report $::env(FINAL_DIR)/final_${mode}_${corner}.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SUMMARY
# The timer's own worst slack is in seconds.
set file [open $::env(FINAL_SUMMARY) a]
puts $file [format "%s setup_%s_ns %.3f" $mode $corner [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $file [format "%s hold_%s_ns %.3f" $mode $corner [expr {[sta::worst_slack_cmd min] * 1e9}]]

# SRAM INPUTS
# Worst hold slack into any SRAM pin, which keeps its own margin.
set srams [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]
if {[llength $srams]} {
    set paths [find_timing_paths -path_delay min -to [get_pins -of_objects $srams -filter "direction == input"]]
    puts $file [format "%s sram_hold_%s_ns %.3f" $mode $corner [get_property [lindex $paths 0] slack]]
}
close $file
