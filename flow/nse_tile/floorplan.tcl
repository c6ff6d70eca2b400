# CELL AREA
# The core is sized for the netlist with its scan flops, which are swapped in
# after the floorplan. The flow's own sizing by CORE_UTILIZATION would count
# the plain flops, so the die and core are computed here instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]

set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# CORE AND DIE
# A square die whose core has whole rows and sites and starts on the row and
# site grids, so that cell pins line up with the routing tracks.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth) / $utilization}]
set rows [expr {int(ceil(sqrt($core_area) / $row_height))}]
set margin_rows [expr {int(ceil($::env(CORE_MARGIN) / $row_height))}]
set margin_y [expr {$margin_rows * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set die_side [expr {($rows + 2 * $margin_rows) * $row_height}]
set sites [expr {int(floor(($die_side - 2 * $margin_x) / $site_width))}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_side $die_side]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $sites * $site_width}] [expr {$margin_y + $rows * $row_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, %d rows of %d sites, die %.2f um square" \
    $cell_area $scan_growth $rows $sites $die_side]
