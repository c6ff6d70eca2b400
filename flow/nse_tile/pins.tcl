# PIN SIDES
# Data pins face the crossbar strip above the tile row, test pins face the
# south edge of the top, and the clock and reset enter at the middle of the
# north edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set middle_start [format %.2f [expr {0.45 * $width}]]
set middle_end [format %.2f [expr {0.55 * $width}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] -region top:$middle_start-$middle_end
set_io_pin_constraint -pin_names [port_names {in_* out_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] -region bottom:*
