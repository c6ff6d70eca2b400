Own checks on the routed levels
===============================

The checks that the sign-off command does not make were run on the routed
netlists and extracted parasitics of both levels, as the sign-off runs wrote
them (``make own-checks``, which takes ``CHECK_LAYOUT=signoff``). The
figures below are from ``make signoff`` in a clean clone of commit 8f88d0a,
the layouts of release 1.0.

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

The whole design has +0.099 ns of setup slack at the slow corner and
+0.082 ns of hold slack at the fast one (+0.174 ns of hold at the slow
corner, +1.700 ns of setup at the fast). The top's sign-off, which times
the tiles through their Liberty models, read +0.093 ns and +0.088 ns. Every loop closes in one cycle,
flat, with no exception. CORDIC B's loop reads 0.089 ns less in flat timing
than in the tile's own final report (+0.468 ns); the next section traces
the difference.

Loop slack: tile alone against flat
-----------------------------------

We timed the worst path of each loop in five cases at the slow corner, func
mode. It is the same path in every case: ``y[18]`` of CORDIC B back to its
own D pin, and ``y[19]`` to ``y[18]`` of CORDIC A. The clock uncertainty of
0.225 ns is the same everywhere and left out.

============================================ ====== ===== ======= ===== ===== ======= =======
Case (CORDIC B path, ns)                     Launch Data  Capture CRPR  Setup B slack A slack
============================================ ====== ===== ======= ===== ===== ======= =======
(a) tile, flow's extraction                  0.930  6.447 0.841   0.089 0.360 +0.468  +0.501
(a1) tile, sign-off extraction, nominal      0.940  6.382 0.851   0.089 0.359 +0.534  +0.593
(b) tile, sign-off slow SPEF (C x 1.12)      0.968  6.536 0.876   0.092 0.360 +0.379  +0.464
(c) as (b), clock pin as seen flat           2.626  6.536 2.376   0.250 0.360 +0.379  +0.464
(d) flat, ``u_tile0`` (the others equal)     2.628  6.536 2.377   0.250 0.360 +0.379  +0.464
============================================ ====== ===== ======= ===== ===== ======= =======

The whole difference comes from the tile's parasitics, in the data path:
from (a) to (b) CORDIC B's data path grows by 0.089 ns (CORDIC A's by
0.039 ns) and the setup time by less than 2 ps. The RC step has two parts
that partly cancel. Sign-off's extraction at nominal holds 87.0 pF of net
capacitance in the tile against 92.4 pF in the flow's, which gives back
0.065 ns (a1), and its factor of 1.12 on capacitance then costs 0.154 ns.
The flow's own extraction scaled by 1.12 would close the loop at +0.304 ns.

Neither the clock at the tile's pin nor the derate on the top's tree moves
the loop. The loop starts and ends on one register, so its whole clock
path is common and CRPR takes back exactly what the derates put between
launch and capture: 0.250 ns flat, against 0.092 ns alone, where the
SDC's driving cell gives the pin a slew of 0.102 ns instead of the top
leaf's 0.064 ns. The four tiles' pins are reached between 1.29 and 1.74 ns
and give the same slack. The 27 antenna diodes that the sign-off netlist
holds and the flow's omits change nothing (case a with the sign-off netlist
gives +0.468 ns again).

The cases were short timer sessions on the tile's netlist with each SPEF
(the tile's SDC in func mode, case c with the flat clock slew and source
latency in place of the driving cell) and on the flat design of
``scripts/flat_timing.tcl``; those sessions are not kept in the
repository. Only the slow corner was traced, and the few drivers without
parasitics in each session were counted, not listed.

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
