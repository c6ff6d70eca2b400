include = "signoff/nse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nse_top/synth/nse_top.v"
def = "build/nse_top/final/nse_top.def"
gds = "build/nse_top/final/nse_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_top.sdc"]

# Ports the specification leaves open: scan ports in func mode get 40% of
# their chain's clock, and in shift mode the functional ports keep their
# func budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bf_*"
modes = ["shift"]
input_ns = [0.0, 4.875]
output_ns = [0.0, 4.875]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "up_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nse_tile"
lef = "build/nse_tile/views/nse_tile.lef"
gds = "build/nse_tile/final/nse_tile.gds"
lib = { slow = "build/nse_tile/views/nse_tile_slow.lib", fast = "build/nse_tile/views/nse_tile_fast.lib", typical = "build/nse_tile/views/nse_tile_typ.lib" }

[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains"
