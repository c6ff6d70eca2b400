include = "signoff/nse_top.limits.toml"
design = "designs/nse_top_eco.json"
patience = 4

[files]
synth = "build/eco/synth/nse_top.v"
def = "build/eco/final/nse_top.def"
gds = "build/eco/final/nse_top.gds"

# Release 1.1 is an ECO of release 1.0's routed top, whose cells and pins
# stay where they are.
[frozen]
start = "build/nse_top/final/nse_top.def"
keep = ["placement", "pins", "pin_order", "outline", "ports"]
# The routed gates that the rebuilt cones left without loads, which the ECO
# removes (build/eco/patch/summary.txt lists them).
except = ["_21715_", "_41217_", "_41601_", "_41602_", "_41603_", "rebuffer16452", "rebuffer18040",
          "rebuffer18045", "rebuffer18046", "rebuffer19591", "rebuffer21257"]
reason = "a functional ECO on release 1.0's routed database: cells are added and rewired, no start cell moves, and the listed gates are removed as dead logic of the rebuilt cones"

# Goals from the planned size of the change, set before its first run:
# about 140 flops, a 32-bit comparator, two clock gates with their buffers,
# and the read-data and decode changes, 600 to 900 cells in all.
[[goal]]
figure = "cells_added"
max = 900

# The ECO places new cells only in free sites or in place of fill.
[[goal]]
figure = "cells_moved"
max = 0

# One net for each added cell (up to 900), up to 300 existing nets that gain
# or lose a pin (the accumulator bits, the clock and scan taps, the inputs of
# the replaced cones), and 300 for neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max = 1500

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
