# FLOORPLAN
set utilization_pct 52
set utilization_tolerance_pct 1
set utilization_growth_pct 15
# Whole rows and sites take the die 0.0024 above 1.5:1.
set die_aspect 1.5
set aspect_tolerance 0.003

# KEEP-OUTS AND MACROS
# Two placement blockages round each macro: a hard one 10 um beyond every
# edge but 4 um beyond the pin edge of an SRAM, and the macro placer's soft
# halo of 40 um. Boxes in microns, as placed from the present netlist.
set keepouts {
    {107.360 1056.200 971.840 1200.560}
    {107.360 1249.080 971.840 1393.440}
    {107.360 1333.440 971.840 1477.800}
    {107.360 1526.320 971.840 1670.680}
    {107.360 1610.680 971.840 1755.040}
    {107.360 1803.560 971.840 1947.920}
    {107.360 1887.920 971.840 2032.280}
    {107.360 2080.800 971.840 2225.160}
    {137.360 1086.200 941.840 1164.560}
    {137.360 1285.080 941.840 1363.440}
    {137.360 1363.440 941.840 1441.800}
    {137.360 1562.320 941.840 1640.680}
    {137.360 1640.680 941.840 1719.040}
    {137.360 1839.560 941.840 1917.920}
    {137.360 1917.920 941.840 1996.280}
    {137.360 2116.800 941.840 2195.160}
    {410.720 -17.320 1201.360 773.320}
    {440.720 22.680 1171.360 743.320}
    {1141.280 -17.320 1931.920 773.320}
    {1171.280 22.680 1901.920 743.320}
    {1381.280 1056.200 2245.760 1200.560}
    {1381.280 1528.800 2245.760 1673.160}
    {1381.280 1613.160 2245.760 1757.520}
    {1381.280 2085.760 2245.760 2230.120}
    {1411.280 1086.200 2215.760 1164.560}
    {1411.280 1564.800 2215.760 1643.160}
    {1411.280 1643.160 2215.760 1721.520}
    {1411.280 2121.760 2215.760 2200.120}
    {1871.840 -17.320 2662.480 773.320}
    {1901.840 22.680 2632.480 743.320}
    {2430.560 1056.200 3295.040 1327.540}
    {2430.560 1398.740 3295.040 1670.080}
    {2430.560 1610.080 3295.040 1881.420}
    {2430.560 1952.620 3295.040 2223.960}
    {2460.560 1086.200 3265.040 1291.540}
    {2460.560 1434.740 3265.040 1640.080}
    {2460.560 1640.080 3265.040 1845.420}
    {2460.560 1988.620 3265.040 2193.960}
    {2602.400 -17.320 3393.040 773.320}
    {2632.400 22.680 3353.280 743.320}
}
set macro_halo_um 0
set macro_orientations {
    RM_IHPSG13_* {R0 MX}
    nse_tile {R0}
}

# PINS
set pin_sides {
    north {core_clk core_rst_n apb_clk apb_rst_n apb_* irq}
    west {up_*}
    east {bf_*}
    south {scan_* test_mode bist_*}
}
set pin_windows {
    core_clk {0.45 0.55}
    core_rst_n {0.45 0.55}
}
set pin_layers {Metal3 Metal4}
set supply_pin_layers {TopMetal1 TopMetal2}

# ROUTING
set signal_layers {Metal2 Metal5}

# SCAN
# The top's own chains are scan_in[16] to scan_in[19], one clock domain a
# chain. Each of the first sixteen enters a tile as in the RTL, four a tile,
# and then runs through core_clk flops of the top to its scan_out. The
# core_clk chains are balanced with the tile's part counted. The apb_clk
# domain is small and has a chain of its own.
set scan_first_chain 16
set scan_chains 4
set scan_chain_clocks {core_clk core_clk core_clk apb_clk}
set scan_through {
    u_tile0 {0 1 2 3}
    u_tile1 {4 5 6 7}
    u_tile2 {8 9 10 11}
    u_tile3 {12 13 14 15}
}
set scan_through_clock core_clk
set scan_length_spread 1
set scan_longest {core_clk 760}

# The tile's chain lengths are read from its stitch log, beside the tile
# database that the top is built on (TOP_TILE_DB, by default the tile of the
# same build folder). SCAN_TILE_LOG names another log.
if {[info exists ::env(SCAN_TILE_LOG)] && $::env(SCAN_TILE_LOG) ne ""} {
    set tile_scan_log $::env(SCAN_TILE_LOG)
} else {
    if {[info exists ::env(TOP_TILE_DB)] && $::env(TOP_TILE_DB) ne ""} {
        set tile_results [file dirname [file normalize $::env(TOP_TILE_DB)]]
    } else {
        set tile_results [file join [file dirname $::env(WORK_HOME)] nse_tile results ihp-sg13g2 nse_tile base]
    }
    set tile_scan_log [file join [string map {/results/ /logs/} $tile_results] 3_5_place_dp.log]
}
set scan_block_logs [list nse_tile $tile_scan_log]

# The chains are stitched anew on the detailed placement, where every chain
# read a mean hop of 18 to 28 um. Left as stitched after the first global
# placement, chain 15's segment read 66 um on the same placement, because
# the second global placement moves some flops far.
set scan_mean_hop_um 35
