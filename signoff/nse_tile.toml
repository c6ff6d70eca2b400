include = "signoff/nse_tile.limits.toml"
design = "designs/nse_tile.json"

[files]
synth = "build/nse_tile/synth/nse_tile.v"
def = "build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.def"
gds = "build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.gds"

# Release 1.2 goals, set before its first run: the tile keeps release 1.1's
# cell area and power with its spare cells and tighter output budget in.
[[goal]]
figure = "cell_area_um2"
max = 299539

[[goal]]
figure = "power_mw"
max = 17.36

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_tile.sdc"]

# Tile port budgets: 40% of the period outside the tile in each mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The functional outputs are driven within 0.8 ns of the mean clock arrival,
# as the top's paths from the tile outputs to the feeders need.
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 6.475]
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is part of the scan interface; the tile has no reset synchronizer to bypass and its clock gates are forced by scan_en alone"
