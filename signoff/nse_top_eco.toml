include = "signoff/nse_top.limits.toml"
design = "designs/nse_top_eco.json"
patience = 4

# Release 1.3 is a metal-only ECO of release 1.2's routed top: the patched
# RTL's synthesis for the equivalence check, and the ECO's layout.
[files]
synth = "build/eco/synth/nse_top.v"
def = "build/eco/final/nse_top.def"
gds = "build/eco/final/nse_top.gds"

# Release 1.2's goals, which the ECO keeps: the same cells, and a few more
# nets switching.
[[goal]]
figure = "cell_area_um2"
max = 775000

[[goal]]
figure = "power_mw"
max = 116.0

# Goals of the ECO, set from the patch before its first run.
# No cell added: the patch uses spare cells only.
[[goal]]
figure = "cells_added"
max = 0

# No cell removed: release 1.2's logic stays, and its terms are extended.
[[goal]]
figure = "cells_removed"
max = 0

# No cell moved: a move changes the base layers.
[[goal]]
figure = "cells_moved"
max = 0

# No cell resized: another size is another base-layer cell.
[[goal]]
figure = "cells_resized"
max = 0

# The connection stage changes 47 nets: 18 new ones, 14 that gain a branch
# and 15 that lose a pin (the spares' tie nets, two chain links, the split
# clock leaf and the two D inputs that the patch takes over). Three more
# allow for tie nets that a different mapping would leave.
[[goal]]
figure = "nets_rerouted"
max = 50

[frozen]
start = "build/nse_top/final/nse_top.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_13_sdfrbp_0", "spare_13_sdfrbp_1", "spare_16_sdfrbp_0", "spare_13_buf_0",
          "u_apb_regs.irq_status[1]$_DFF_PN0_"]
reason = "a metal-only ECO on release 1.2's routed top: the three spare flops that it uses are new sinks of the clock tree, and the spare buffer that splits the full leaf of IRQ_STATUS is a new tree cell, which drives the new flops and the one sink that it takes from the leaf"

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
from = ["u_core_regs.update_converged"]
reason = "loaded in the core domain where the update event toggles and held until the next update ends; the APB side reads it only in the cycle of the update synchronizer's pulse"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.resp_rdata", "u_core_regs.resp_err"]
reason = "held in the core domain from the acknowledge toggle on; the APB side samples them when the synchronized acknowledge arrives"

# Mutants of the new bits, each planted in the patched copy of the RTL.
[[fault]]
patch = "tests/faults/copy_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_enable_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_enable_stuck_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_enable_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_value_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/copy_value_sweeps.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/enable_bit3_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/enable_read_without_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/enable_write_without_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/irq_without_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_bit3_event_loses.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_bit3_never_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_bit3_reset_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/status_read_without_bit3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_converged_term_stuck_high.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_event_inverted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_event_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sweep_pulse_term_stuck_high.patch"
fails = "bench"
