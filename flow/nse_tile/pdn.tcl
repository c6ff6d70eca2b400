# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins

# A rail joined straight to a Metal5 strap above it would get one via array
# along the whole row, which closes Metal2 to Metal4 there, and split cuts
# leave pads under the minimum area. Narrow Metal4 straps across the rails
# carry the via stacks instead. The cuts (20 ohm each) set the static drop,
# so each stack has four and the straps of a net repeat every 36 um, which
# keeps the drop under 1%.
add_pdn_stripe -grid tile -layer Metal4 -width 1.6 -pitch 36 -offset 9
add_pdn_connect -grid tile -layers {Metal1 Metal4}

# Metal5 runs the same way as the rails and lies over every inner rail, one
# strap of each net per two rows. The straps are the tile's supply pins and
# cover the whole tile, which keeps the top's signals off Metal5 there.
set row_height [expr {double([[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]) \
    / [[ord::get_db_block] getDbUnitsPerMicron]}]
set strap_width 1.6
add_pdn_stripe -grid tile -layer Metal5 -width $strap_width -pitch [expr {2 * $row_height}] \
    -spacing [expr {$row_height - $strap_width}] -offset $row_height \
    -starts_with POWER
add_pdn_connect -grid tile -layers {Metal4 Metal5}
