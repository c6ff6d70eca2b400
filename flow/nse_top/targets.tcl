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
    {379.040 1275.440 1243.520 1419.800}
    {379.040 1419.800 1243.520 1564.160}
    {379.040 1504.160 1243.520 1648.520}
    {379.040 1648.520 1243.520 1792.880}
    {379.040 1732.880 1243.520 1877.240}
    {379.040 1877.240 1243.520 2021.600}
    {379.040 1961.600 1243.520 2105.960}
    {379.040 2105.960 1243.520 2250.320}
    {409.040 1305.440 1213.520 1383.800}
    {409.040 1455.800 1213.520 1534.160}
    {409.040 1534.160 1213.520 1612.520}
    {409.040 1684.520 1213.520 1762.880}
    {409.040 1762.880 1213.520 1841.240}
    {409.040 1913.240 1213.520 1991.600}
    {409.040 1991.600 1213.520 2069.960}
    {409.040 2141.960 1213.520 2220.320}
    {444.800 -17.320 1269.460 807.340}
    {474.800 22.680 1239.460 777.340}
    {1209.440 -17.320 2034.100 807.340}
    {1239.440 22.680 2004.100 777.340}
    {1448.480 1275.440 2312.960 1419.800}
    {1448.480 1419.800 2312.960 1564.160}
    {1448.480 1504.160 2312.960 1648.520}
    {1448.480 1648.520 2312.960 1792.880}
    {1448.480 1732.880 2312.960 1931.660}
    {1448.480 1931.660 2312.960 2130.440}
    {1478.480 1305.440 2282.960 1383.800}
    {1478.480 1455.800 2282.960 1534.160}
    {1478.480 1534.160 2282.960 1612.520}
    {1478.480 1684.520 2282.960 1762.880}
    {1478.480 1762.880 2282.960 1895.660}
    {1478.480 1967.660 2282.960 2100.440}
    {1974.080 -17.320 2798.740 807.340}
    {2004.080 22.680 2768.740 777.340}
    {2688.800 1275.440 3553.280 1474.220}
    {2688.800 1474.220 3553.280 1673.000}
    {2688.800 1613.000 3553.280 1811.780}
    {2688.800 1811.780 3553.280 2010.560}
    {2688.800 1950.560 3553.280 2149.340}
    {2688.800 2149.340 3553.280 2348.120}
    {2718.800 1305.440 3523.280 1438.220}
    {2718.800 1510.220 3523.280 1643.000}
    {2718.800 1643.000 3523.280 1775.780}
    {2718.800 1847.780 3523.280 1980.560}
    {2718.800 1980.560 3523.280 2113.340}
    {2718.800 2185.340 3523.280 2318.120}
    {2738.720 -17.320 3563.380 807.340}
    {2768.720 22.680 3523.680 777.340}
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
# chain; the first sixteen run through the tiles. Lengths are balanced among
# the chains of one clock only, since the apb_clk domain is small.
set scan_first_chain 16
set scan_chains 4
set scan_chain_clocks {core_clk core_clk core_clk apb_clk}
set scan_length_spread 1
set scan_mean_hop_um 40
