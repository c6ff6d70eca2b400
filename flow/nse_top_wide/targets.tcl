# FLOORPLAN
set utilization_pct 52
set utilization_tolerance_pct 1
set utilization_growth_pct 15
# Whole rows and sites take the die 0.0023 below 2:1.
set die_aspect 2.0
set aspect_tolerance 0.003

# KEEP-OUTS AND MACROS
# Two placement blockages round each macro: a hard one 10 um beyond every
# edge but 4 um beyond the pin edge of an SRAM, and the macro placer's soft
# halo of 40 um. Boxes in microns, as placed from the present netlist.
set keepouts {
    {-19.840 -17.320 844.640 127.040}
    {-19.840 187.040 844.640 331.400}
    {-19.840 271.400 844.640 415.760}
    {-19.840 475.760 844.640 620.120}
    {-19.840 636.620 844.640 780.980}
    {-19.840 840.980 844.640 985.340}
    {20.160 22.680 814.640 91.040}
    {20.160 223.040 814.640 301.400}
    {20.160 301.400 814.640 379.760}
    {20.160 511.760 814.640 590.120}
    {20.160 666.620 814.640 744.980}
    {20.160 876.980 814.640 955.340}
    {140.000 1059.980 1004.480 1204.340}
    {140.000 1264.200 1004.480 1408.560}
    {140.000 1348.560 1004.480 1492.920}
    {140.000 1552.780 1004.480 1697.140}
    {140.000 1637.140 1004.480 1781.500}
    {140.000 1841.360 1004.480 1985.720}
    {170.000 1089.980 974.480 1168.340}
    {170.000 1300.200 974.480 1378.560}
    {170.000 1378.560 974.480 1456.920}
    {170.000 1588.780 974.480 1667.140}
    {170.000 1667.140 974.480 1745.500}
    {170.000 1877.360 974.480 1955.720}
    {1031.840 -17.320 1822.480 773.320}
    {1061.840 22.680 1792.480 743.320}
    {1762.400 -17.320 2553.040 773.320}
    {1792.400 22.680 2523.040 743.320}
    {1852.640 1059.980 2717.120 1258.760}
    {1852.640 1352.640 2717.120 1551.420}
    {1852.640 1491.420 2717.120 1690.200}
    {1852.640 1784.080 2717.120 1982.860}
    {1882.640 1089.980 2687.120 1222.760}
    {1882.640 1388.640 2687.120 1521.420}
    {1882.640 1521.420 2687.120 1654.200}
    {1882.640 1820.080 2687.120 1952.860}
    {2492.960 -17.320 3283.600 773.320}
    {2522.960 22.680 3253.600 743.320}
    {2892.800 1059.980 3757.280 1258.760}
    {2892.800 1352.640 3757.280 1551.420}
    {2892.800 1491.420 3757.280 1690.200}
    {2892.800 1784.080 3757.280 1982.860}
    {2922.800 1089.980 3727.280 1222.760}
    {2922.800 1388.640 3727.280 1521.420}
    {2922.800 1521.420 3727.280 1654.200}
    {2922.800 1820.080 3727.280 1952.860}
    {3223.520 -17.320 4014.160 773.320}
    {3253.520 22.680 3974.400 743.320}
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
