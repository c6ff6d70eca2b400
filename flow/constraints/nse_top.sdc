# MODE
# Sign-off names the mode in SIGNOFF_MODE (func or shift). The flow runs in
# func unless it names another.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "nse_top.sdc: unknown mode $mode"
}

# CLOCKS
# core_clk's functional period comes from CORE_PERIOD_NS, a Tcl or
# environment variable: 6.667 ns for the 150 MHz grade, 7.5 ns for the
# specification's. Sign-off sets it as the mode's variable; the flow builds
# at 6.667 ns. Every port budget below is in nanoseconds and does not follow
# the period.
if {[info exists ::CORE_PERIOD_NS]} {
    set func_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)] && $::env(CORE_PERIOD_NS) ne ""} {
    set func_period $::env(CORE_PERIOD_NS)
} else {
    error "nse_top.sdc: CORE_PERIOD_NS is not set"
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "nse_top.sdc: CORE_PERIOD_NS is not a period: $func_period"
}
if {$mode eq "shift"} {
    set core_period 40.0
    set apb_period 40.0
} else {
    set core_period $func_period
    set apb_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.225 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk apb_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk apb_clk}]
}

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# TEST CONTROLS
# Both controls are held for the whole mode: 0 in functional operation, 1 in
# scan shift, where they force the clock gates on and bypass the reset
# synchronizers.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# PORT ELECTRICAL
set core_inputs [get_ports {up_valid up_data[*] bf_req_valid bf_req_beam[*] bist_start}]
set core_outputs [get_ports {up_ready bf_wt_valid bf_wt_data[*] bist_done bist_fail}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
    scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]
    scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
    scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
    scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set apb_scan_inputs [get_ports {scan_in[19]}]
set apb_scan_outputs [get_ports {scan_out[19]}]

# The top's views are written without the input drivers (SDC_NO_DRIVERS), as
# the tile's are: the timing model leaves a data input's driver out of its
# arcs, while the reader drives the pin's capacitance with its own.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {core_clk apb_clk core_rst_n apb_rst_n}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en test_mode scan_in[*]}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $core_inputs
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Outside delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# core_clk: upload at the west edge, BIST at the south
set_input_delay {*}$core_outside -max 3.0 [get_ports {up_valid up_data[*] bist_start}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {up_valid up_data[*] bist_start}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {up_ready bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {up_ready bist_done bist_fail}]

# core_clk: beamformer port at the east edge
set_input_delay {*}$core_outside -max 4.875 [get_ports {bf_req_valid bf_req_beam[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bf_req_valid bf_req_beam[*]}]
set_output_delay {*}$core_outside -max 4.875 [get_ports {bf_wt_valid bf_wt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bf_wt_valid bf_wt_data[*]}]

# apb_clk: APB and interrupt at the north edge
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan chains: 16 ns of the 40 ns shift period outside, and in func 3.0 ns
# on core_clk (40% of the specification's 7.5 ns, kept at either grade) and
# 8.0 ns on apb_clk (40% of its 20 ns), so that no scan port is left untimed.
if {$mode eq "shift"} {
    set core_scan_budget 16.0
    set apb_scan_budget 16.0
} else {
    set core_scan_budget 3.0
    set apb_scan_budget 8.0
}
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# CLOCK CROSSINGS
# core_clk and apb_clk are asynchronous. Every crossing enters a two-flop
# synchronizer or a request register that is held until the far side has
# synchronized its toggle, so only the wire and logic delay is bounded, to one
# core_clk period of the grade, and hold is not checked across.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# RESETS
# Both reset pins are asynchronous and enter the reset synchronizers of both
# domains (and, in test mode, the registers directly). Each gets a zero input
# delay on its own clock only so that every input is constrained; the bound
# below replaces the setup check, like that of the crossings, and there is no
# hold check. The delay is given at the ideal clock edge, not against the
# mean arrival: a reference pin would add the tree's latency (2.6 ns) to a
# bound that is meant to leave clock latency out, and in shift mode the
# reset tree to every register would then have about 4 ns of the period.
# The bound is one core_clk period of the grade.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
set_input_delay -clock apb_clk 0.0 [get_ports apb_rst_n]
set_max_delay $func_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
