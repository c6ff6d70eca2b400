# An input made to fail the flat-timing check, read after the top's SDC:
# apb_clk's setup uncertainty raised to 19 ns, so that setup misses at the
# slow corner while the tiles' loops (core_clk) keep their slack.
set_clock_uncertainty -setup 19.0 [get_clocks apb_clk]
