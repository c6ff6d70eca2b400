# CELL AREA
# Utilization counts standard cells, SRAMs and tiles over the core. The scan
# flops are swapped in after the floorplan, so their growth over the plain
# flops is added here and the die is computed instead of the flow's own
# sizing by CORE_UTILIZATION.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_twin [dict create {*}$::env(SCAN_FLOP_MAP)]

set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twin [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twin [$master getName]]]
        set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu)}]
        set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
}

# CORE AND DIE
# The die keeps CORE_ASPECT_RATIO (height over width, long side east-west);
# the core inside it holds whole rows and sites, starts on both grids and is
# the smallest that reaches the utilization.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set rows [expr {int(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height)}]
while {1} {
    set die_height [expr {$rows * $row_height + 2 * $margin_y}]
    set sites [expr {int(round(($die_height / $::env(CORE_ASPECT_RATIO) - 2 * $margin_x) / $site_width))}]
    if {$rows * $row_height * $sites * $site_width >= $core_area} {
        break
    }
    incr rows
}
set core_x1 [expr {$margin_x + $sites * $site_width}]
set core_y1 [expr {$margin_y + $rows * $row_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_x1 $core_y1]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %s" \
    $cell_area $scan_growth $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $::env(DIE_AREA)]
