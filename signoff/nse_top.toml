include = "signoff/nse_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nse_top/synth/nse_top.v"
def = "build/nse_top/final/nse_top.def"
gds = "build/nse_top/final/nse_top.gds"

# Release 1.2 goals, set before its first run: the respin recovers cell area
# from the repair, tie and hold buffers (release 1.1: 822,981 um2, spare cells
# now included), and power from the clock network and the repair buffers
# (release 1.1: 119.8 mW with the four tiles, on the bench's workload).
[[goal]]
figure = "cell_area_um2"
max = 775000

[[goal]]
figure = "power_mw"
max = 116.0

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

# Clocks and resets come from the same drivers as the other inputs.
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_4"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The top is built on these copies of the tile's routed views and GDS, taken
# at the top's synthesis.
[[macro]]
name = "nse_tile"
lef = "build/nse_top/tile_views/nse_tile.lef"
gds = "build/nse_top/tile_views/nse_tile.gds"
lib = { slow = "build/nse_top/tile_views/nse_tile_slow.lib", typical = "build/nse_top/tile_views/nse_tile_typ.lib", fast = "build/nse_top/tile_views/nse_tile_fast.lib" }

[power]
workload = "test=workload"
from_ns = "sustained_from_ns"
to_ns = "sustained_to_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are swapped in and stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the APB register file starts a transfer on psel alone and holds whole words only, so it reads neither penable nor the two byte-address bits"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle", "u_core_regs.ack_toggle", "u_core_regs.bist_done_toggle", "u_core_regs.update_done_toggle", "u_core_regs.upload_done_toggle"]
reason = "toggles of the register handshake and of the core's events, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.hold_addr", "u_apb_regs.hold_wdata", "u_apb_regs.hold_write", "u_apb_regs.cfg_shift", "u_apb_regs.cfg_energy_threshold", "u_apb_regs.cfg_eigen_threshold", "u_apb_regs.cfg_max_rank"]
reason = "held in the APB domain from the request toggle on; the core samples them through clock gates that the synchronized request enables, the configuration in the cycle it accepts START"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.resp_rdata", "u_core_regs.resp_err"]
reason = "held in the core domain from the acknowledge toggle on; the APB side samples them when the synchronized acknowledge arrives"
