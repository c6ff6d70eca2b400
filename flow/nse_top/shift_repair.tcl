# SHIFT MODE
# The flow's repair on the global routes times func mode only. In shift mode
# test_mode passes the reset pins straight to the reset tree, and that path
# is repaired for setup here on the same wires, by sizing alone, as after the
# tree. Func mode is then read back and repaired once more, so
# that it has the last word; its hold repair covers the chains' scan inputs.
global_route -start_incremental
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -verbose

# FUNC MODE
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
estimate_parasitics -global_routing
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
