# FLOORPLAN
set utilization_pct 52
set utilization_tolerance_pct 1
set utilization_growth_pct 15
set die_aspect 1.5
set aspect_tolerance 0.002

# KEEP-OUTS AND MACROS
# Two placement blockages round each macro: a hard one 10 um beyond every
# edge but 4 um beyond the pin edge of an SRAM, and the macro placer's soft
# halo of 40 um. Boxes in microns, as placed from the present netlist.
set keepouts {
    {118.400 1067.540 982.880 1211.900}
    {118.400 1271.760 982.880 1416.120}
    {118.400 1356.120 982.880 1500.480}
    {118.400 1560.340 982.880 1704.700}
    {118.400 1644.700 982.880 1789.060}
    {118.400 1848.920 982.880 1993.280}
    {118.400 1933.280 982.880 2077.640}
    {118.400 2137.500 982.880 2281.860}
    {148.400 1097.540 952.880 1175.900}
    {148.400 1307.760 952.880 1386.120}
    {148.400 1386.120 952.880 1464.480}
    {148.400 1596.340 952.880 1674.700}
    {148.400 1674.700 952.880 1753.060}
    {148.400 1884.920 952.880 1963.280}
    {148.400 1963.280 952.880 2041.640}
    {148.400 2173.500 952.880 2251.860}
    {496.160 -17.320 1286.800 773.320}
    {526.160 22.680 1256.800 743.320}
    {1226.720 -17.320 2017.360 773.320}
    {1256.720 22.680 1987.360 743.320}
    {1435.040 1067.540 2299.520 1211.900}
    {1435.040 1332.240 2299.520 1476.600}
    {1435.040 1416.600 2299.520 1560.960}
    {1435.040 1681.300 2299.520 1825.660}
    {1435.040 1765.660 2299.520 1964.440}
    {1435.040 2084.780 2299.520 2283.560}
    {1465.040 1097.540 2269.520 1175.900}
    {1465.040 1368.240 2269.520 1446.600}
    {1465.040 1446.600 2269.520 1524.960}
    {1465.040 1717.300 2269.520 1795.660}
    {1465.040 1795.660 2269.520 1928.440}
    {1465.040 2120.780 2269.520 2253.560}
    {1957.280 -17.320 2747.920 773.320}
    {1987.280 22.680 2717.920 743.320}
    {2507.360 1067.540 3371.840 1266.320}
    {2507.360 1314.840 3371.840 1513.620}
    {2507.360 1453.620 3371.840 1652.400}
    {2507.360 1700.920 3371.840 1899.700}
    {2507.360 1839.700 3371.840 2038.480}
    {2507.360 2087.000 3371.840 2285.780}
    {2537.360 1097.540 3341.840 1230.320}
    {2537.360 1350.840 3341.840 1483.620}
    {2537.360 1483.620 3341.840 1616.400}
    {2537.360 1736.920 3341.840 1869.700}
    {2537.360 1869.700 3341.840 2002.480}
    {2537.360 2123.000 3341.840 2255.780}
    {2687.840 -17.320 3478.480 773.320}
    {2717.840 22.680 3438.720 743.320}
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
