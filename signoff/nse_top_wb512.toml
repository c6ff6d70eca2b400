include = ["signoff/nse_top_wb512.limits.toml", "signoff/nse_top_impl.toml"]
design = "designs/nse_top_wb512.json"
patience = 4

# The memory derivative at 7.5 ns, its only grade, on the layout built at
# 7.5 ns. Goals set before its first whole run.
# Cell area with the spare cells: release 1.4's goal.
[[goal]]
figure = "cell_area_um2"
max = 800000

# Power on the bench's workload with the four tiles: release 1.4's 114.7 mW
# and the 2.8 mW that the 512-word macros' dearer reads and writes cost on
# that workload, less four wrappers (design review, DR-48).
[[goal]]
figure = "power_mw"
max = 117.5

# The projection's schedule does not depend on the bank count, so the update
# takes release 1.4's cycles exactly; the east port keeps its four cycles.
[[goal]]
figure = "bench_update_cycles"
min = 32160
max = 32160

[[goal]]
figure = "bench_weight_latency_cycles"
min = 4
max = 4

# The SRAMs of this netlist, from the platform.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[files]
synth = "build/nse_top_wb512/synth/nse_top_wb512.v"
def = "build/nse_top_wb512/final/nse_top_wb512.def"
gds = "build/nse_top_wb512/final/nse_top_wb512.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_top.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_top.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# The register handshake, under the instance u_core.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_apb_regs.req_toggle", "u_core.u_core_regs.ack_toggle", "u_core.u_core_regs.bist_done_toggle", "u_core.u_core_regs.update_done_toggle", "u_core.u_core_regs.upload_done_toggle"]
reason = "toggles of the register handshake and of the core's events, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_apb_regs.hold_addr", "u_core.u_apb_regs.hold_wdata", "u_core.u_apb_regs.hold_write", "u_core.u_apb_regs.cfg_shift", "u_core.u_apb_regs.cfg_energy_threshold", "u_core.u_apb_regs.cfg_eigen_threshold", "u_core.u_apb_regs.cfg_max_rank"]
reason = "held in the APB domain from the request toggle on; the core samples them through clock gates that the synchronized request enables, the configuration in the cycle it accepts START"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_core_regs.update_converged"]
reason = "loaded in the core domain where the update event toggles and held until the next update ends; the APB side reads it only in the cycle of the update synchronizer's pulse"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_core_regs.resp_rdata", "u_core.u_core_regs.resp_err"]
reason = "held in the core domain from the acknowledge toggle on; the APB side samples them when the synchronized acknowledge arrives"

# The four tiles, by the views written from the tile's routed layout; their
# power and verdict come from the tile's whole run at this grade.
[[macro]]
name = "nse_tile"
lef = "build/nse_top/tile_views/nse_tile.lef"
gds = "build/nse_top/tile_views/nse_tile.gds"
lib = { slow = "build/nse_top/tile_views/nse_tile_slow.lib", typical = "build/nse_top/tile_views/nse_tile_typ.lib", fast = "build/nse_top/tile_views/nse_tile_fast.lib" }
report = "build/signoff/nse_tile/report.json"
