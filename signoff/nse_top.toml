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

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "nse_tile"
lef = "build/nse_tile/views/nse_tile.lef"
gds = "build/nse_tile/final/nse_tile.gds"
lib = { slow = "build/nse_tile/views/nse_tile_slow.lib", fast = "build/nse_tile/views/nse_tile_fast.lib", typical = "build/nse_tile/views/nse_tile_typ.lib" }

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
