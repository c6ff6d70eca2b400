# RELEASE 1.1 SYNTHESIS
# The flow's constraints, and a tighter bound on the new sweep record's
# compare, which synthesis otherwise builds as a 32-stage ripple: it fits the
# period by the synthesis estimate but not once its cells are spread beside
# the accumulator on the routed top.
source [file join [file dirname [info script]] nse_top.sdc]

set_max_delay 3.0 -from [get_cells -hierarchical {u_engine.u_projection.accumulator_re*}] \
    -to [get_cells -hierarchical {u_engine.u_energy_record.lowest_* u_engine.u_energy_record.sweep_*}]
