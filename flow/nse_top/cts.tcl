# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree is built, so that the port delays count
# from the mean clock arrival at the registers. The flow's repair after the
# tree is switched off (SKIP_CTS_REPAIR_TIMING) and runs here instead.
set ::clock_tree_built 1

# SRAM CLOCK TAPS
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
source [file join [file dirname [info script]] sram_clock.tcl]

# SHIFT MODE
# The flow repairs func mode only. In shift mode test_mode passes the reset
# pins straight to the reset tree, which is repaired for setup first, by
# sizing alone: no cell is made smaller, no buffer added or removed and no
# logic rebuilt, since against the 40 ns shift clock the repair would
# otherwise give back the sizes and logic that func needs, and buffering here
# added about 2,600 buffers to paths that sizing alone took to +0.8 ns. Hold
# stays with func mode, which times the chains' scan inputs as well.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_size_down -skip_buffer_removal -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -verbose

# FUNC MODE
# The placement's estimates read the worst paths about 0.4 ns below their
# routed slack after this repair, so it aims at CTS_SETUP_SLACK_MARGIN; the
# global-route repair keeps the full margin. Hold is left to the global-route
# repair: the placement's estimates read the SRAM clock pins, which the taps
# above join to nets higher up the tree, up to 0.35 ns later than global
# routing does, so a hold repair here padded nearly every data input of
# eight SRAMs (about 80 each), six of which then read 0.18 to 0.46 ns of hold
# slack on the global routes.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# SRAM BRANCHES
# Each SRAM's read data has about a nanosecond, so the macro and its capture
# flops should hang on the same branch of the tree. The check tells for each
# SRAM where the two meet, and fails the stage if they meet only at the root.
source [file join [file dirname [info script]] check_sram_branches.tcl]
