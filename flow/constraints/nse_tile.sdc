# MODE
# Sign-off names the mode in SIGNOFF_MODE (func or shift). Without it the
# flow's own mode applies: the func clock with scan_en and test_mode left free
# and timed as inputs, so that placement and repair also see the shift paths.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "nse_tile.sdc: unknown mode $mode"
}

# The tile's views are written without the input drivers, which would
# otherwise be counted into every arc of the timing model.
set with_drivers [expr {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))}]

# CORE_CLK
# The functional period comes from CORE_PERIOD_NS, a Tcl or environment
# variable: 6.667 ns for the 150 MHz grade, 7.5 ns for the specification's.
# Sign-off sets it as the mode's variable; the flow builds at 6.667 ns.
if {[info exists ::CORE_PERIOD_NS]} {
    set func_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set func_period $::env(CORE_PERIOD_NS)
} else {
    error "nse_tile.sdc: CORE_PERIOD_NS is not set"
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "nse_tile.sdc: CORE_PERIOD_NS is not a period: $func_period"
}
if {$mode eq "shift"} {
    set period 40.0
} else {
    set period $func_period
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
if {$mode eq "func"} {
    # Functional operation: the scan muxes and clock gates follow the design.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORTS
set inputs [get_ports {core_rst_n in_* scan_in[*]}]
set outputs [get_ports {out_* scan_out[*]}]
if {$mode eq "flow"} {
    set inputs [concat $inputs [get_ports {scan_en test_mode}]]
}
if {$with_drivers} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Outside delays in nanoseconds, the same at either grade, counted from the
# mean clock arrival at the registers: the top's wires and registers around
# the tile do not get faster with the clock. In shift, 16 ns of the 40 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
if {$mode eq "shift"} {
    set input_budget 16.0
    set output_budget 16.0
} else {
    set input_budget 3.0
    set output_budget 3.0
}
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The top carries the tile's results across the die to the vector feeder, so
# each functional output must leave the tile within 0.8 ns of the mean clock
# arrival at 6.667 ns: 6.667 - 0.225 - 0.8 = 5.642 ns outside. This keeps
# the output registers beside their pins, where a long wire inside the tile
# would slow the register itself.
if {$mode ne "shift"} {
    set_output_delay {*}$outside -max 5.642 [get_ports out_*]
}
