Own checks on the routed levels
===============================

The checks that the sign-off command does not make were run on the routed
netlists and extracted parasitics of both levels, as the sign-off runs wrote
them (``make own-checks``, which takes ``CHECK_LAYOUT=signoff``).

Flat timing
-----------

The top's netlist was linked with four copies of the tile's, each tile's
parasitics read under its instance, in func mode with propagated clocks
(``scripts/flat_timing.tcl``). The loop slack is the worst setup slack of
paths from and to the state registers of CORDIC A and of CORDIC B.

============ =========== ===========
Instance     CORDIC A    CORDIC B
============ =========== ===========
u_tile0      +0.464 ns   +0.379 ns
u_tile1      +0.464 ns   +0.379 ns
u_tile2      +0.464 ns   +0.379 ns
u_tile3      +0.464 ns   +0.379 ns
============ =========== ===========

The whole design has +0.192 ns of setup slack at the slow corner and
+0.078 ns of hold slack at the fast one (+0.103 ns of hold at the slow
corner, +1.835 ns of setup at the fast). Every loop closes in one cycle,
flat, with no exception. CORDIC B's loop reads 0.089 ns less in flat timing
than in the tile's own final report (+0.468 ns, the flow's extraction at
nominal RC); we have not traced the difference path by path.

Scan shift
----------

Every chain shifted a pattern through exactly its length in the routed
netlists (``make scan-check``):

- tile: four chains of 395, 395, 395 and 396 flops;
- top: the sixteen chains through the tiles, three core_clk chains of 2,216,
  2,217 and 2,217 flops and one apb_clk chain of 219 flops.

Four-state reset
----------------

No control output is unknown after both resets, on the RTL of both levels
and on both routed netlists (``make reset-check``, ``make
reset-check-netlist``). scan_out is left out: in functional mode it shows the
last flop of a chain, a datapath register without reset.

Each check was seen to fail on a bad input: a clock cut to 6.5 ns and a tile
SPEF with 21 nets removed (flat timing), two swapped chain connections and a
wrong chain length (scan), and a BIST done flop without its reset (reset).
