# FLOORPLAN
set utilization_pct 58
set utilization_tolerance_pct 1
set utilization_growth_pct 15
set die_aspect 1.0
set aspect_tolerance 0.002

# KEEP-OUTS AND MACROS
set keepouts {}
set macro_halo_um 0
set macro_orientations {}

# PINS
set pin_sides {
    north {core_clk core_rst_n in_* out_*}
    south {scan_en test_mode scan_in* scan_out*}
}
set pin_windows {
    core_clk {0.45 0.55}
    core_rst_n {0.45 0.55}
}
set pin_layers {Metal3 Metal4}
set supply_pin_layers {Metal5}

# ROUTING
set signal_layers {Metal2 Metal4}

# SCAN
set scan_chains 4
set scan_length_spread 1
# Stitched anew on the detailed placement, the chains read 13 to 14 um.
# Left as stitched after the first global placement, they read 22 to 42 um.
set scan_mean_hop_um 20
