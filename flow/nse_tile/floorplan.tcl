# UTILIZATION
# The die and core are fixed in config.mk. This reports the utilization that
# the netlist gives inside them, with the scan flops, which are swapped in
# after the floorplan, counted at their scan twins' area.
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

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
puts [format "Floorplan: cells %.0f um2, scan growth %.0f um2, core %.0f um2, utilization %.1f%%, die %s" \
    $cell_area $scan_growth $core_area [expr {100.0 * ($cell_area + $scan_growth) / $core_area}] $::env(DIE_AREA)]
