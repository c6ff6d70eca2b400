# The rotation tile's implementation, shared by both grades' configurations
# (nse_tile at the specification's 7.5 ns, nse_tile_150 at 6.667 ns): one
# layout serves both. Included by each; not run on its own.

[files]
synth = "build/nse_tile/synth/nse_tile.v"
def = "build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.def"
gds = "build/nse_tile/results/ihp-sg13g2/nse_tile/base/6_final.gds"

# Tile port budgets, in nanoseconds at either grade: 3.0 ns outside the tile
# in func (40% of the specification's period), 16 ns in shift.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The functional outputs are driven within 0.8 ns of the mean clock arrival
# at 6.667 ns, as the top's paths from the tile outputs to the feeders need.
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 5.642]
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
