# PIN EDGES
# Release 1.4's edges: APB, irq, clocks and resets on the north edge, the
# upload port on the west, the beamformer port on the east, scan and BIST on
# the south. The pin placer orders each group along its window by the
# placement, and the windows follow the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}
proc span {low high} {
    format "%.2f-%.2f" $low $high
}
proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nse_tile"} continue
    $inst getName
}]]
set first_tile [[$block findInst [lindex $tiles 0]] getBBox]
set tile_top [microns [$first_tile yMax]]
set matrix_east 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {(?:^|\.)u_mb[0-9]+\.} [$inst getName]]} continue
    set matrix_east [expr {max($matrix_east, [microns [[$inst getBBox] xMax]])}]
}

# NORTH
# APB over the west region and the matrix stack, where the register file
# sits. core_clk and core_rst_n enter at the middle, so that the tree is
# balanced from there.
set_io_pin_constraint -pin_names [port_names {apb_clk apb_rst_n apb_p* irq}] \
    -region top:[span 0.0 $matrix_east]
set_io_pin_constraint -pin_names [port_names {core_clk core_rst_n}] \
    -region top:[span [expr {0.45 * $die_width}] [expr {0.55 * $die_width}]]

# WEST AND EAST
# Both data ports above the tile row: the upload port beside the west
# region, the beamformer port beside the weight stack.
set_io_pin_constraint -pin_names [port_names {up_*}] -region left:[span [expr {$tile_top + 20.0}] $die_height]
set_io_pin_constraint -pin_names [port_names {bf_*}] -region right:[span [expr {$tile_top + 20.0}] $die_height]

# SOUTH
# Each tile's chains leave below it. The top's own chains, the test controls
# and BIST use the free edge west of tile 0.
foreach tile $tiles {
    regexp {([0-9]+)$} $tile -> index
    set box [[$block findInst $tile] getBBox]
    set bits {}
    for {set bit [expr {4 * $index}]} {$bit < 4 * $index + 4} {incr bit} {
        lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -pin_names $bits -region bottom:[span [microns [$box xMin]] [microns [$box xMax]]]
}
set corner_pins [port_names {scan_en test_mode bist_*}]
for {set bit [expr {4 * [llength $tiles]}]} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
    lappend corner_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $corner_pins \
    -region bottom:[span 40.0 [expr {[microns [$first_tile xMin]] - 20.0}]]
