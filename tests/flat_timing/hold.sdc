# An input made to fail the flat-timing check, read after the top's SDC: a
# hold uncertainty of 0.55 ns on both clocks, so that hold misses at both
# corners.
set_clock_uncertainty -hold 0.55 [get_clocks {core_clk apb_clk}]
