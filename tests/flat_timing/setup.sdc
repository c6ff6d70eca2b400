# An input made to fail the flat-timing check: the top's constraints with
# apb_clk's setup uncertainty raised to 19 ns, so that setup misses at the
# slow corner while the tiles' loops (core_clk) keep their slack.
source flow/constraints/nse_top.sdc
set_clock_uncertainty -setup 19.0 [get_clocks apb_clk]
