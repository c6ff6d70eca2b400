# The top's implementation, shared by both grades' configurations of both
# layouts (nse_top and nse_top_wide at the specification's 7.5 ns,
# nse_top_150 and nse_top_wide_150 at 6.667 ns) and by the memory derivative
# (nse_top_wb512). Each configuration names its layout's files, and the
# crossings by their flat names (nse_top_crossings.toml). Included by each;
# not run on its own.

# Ports the specification leaves open: scan ports in func mode get 3.0 ns
# outside (40% of the specification's core period) at either grade, and in
# shift mode the functional ports keep their func budgets.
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

# Power on the bench's workload, over its sustained update.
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

# Planted faults of the SWEEP_LIMIT interrupt and the CONVERGED copy, each a
# patch on the RTL that some bench run must catch.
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
