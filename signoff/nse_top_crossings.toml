# The register handshake's crossings by the flat names of nse_top. The
# memory derivative lists the same under its instance u_core.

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
