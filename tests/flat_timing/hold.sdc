# An input made to fail the flat-timing check: the top's constraints with a
# hold uncertainty of 0.55 ns on both clocks, so that hold misses at both
# corners.
source flow/constraints/nse_top.sdc
set_clock_uncertainty -hold 0.55 [get_clocks {core_clk apb_clk}]
