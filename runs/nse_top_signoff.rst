Top level, sign-off
===================

Release run
-----------

``make signoff`` in a clean clone of commit 8f88d0a (``build/`` empty,
eight threads) rebuilt both levels from their sources and ran the tile's
whole sign-off and then the top's, each with ``--record``. The top's run
took about 100 minutes, most of them in the kit's DRC decks with the extra
rules left in, and ended SIGNOFF PASS with 30 checks passed; frozen,
rebuilt and faults did not apply, and record wrote the figures into
``runs/signoff.csv``. The report's main lines are in ``nse_top_signoff.txt``.

============ ====== ===========================================================
Check        Result Figure
============ ====== ===========================================================
slack        pass   setup +0.093 ns (``u_tile2/out_pair_xp[25]`` to the vector
                    feeder), hold +0.088 ns, over both modes and three corners
electrical   pass   19 of 19; worst capacitance 254 fF of 300
clocks       pass   16 of 16; port skew 0.070 ns of 0.5 (core_clk)
ir           pass   0.93 mV on VDD and 1.27 mV on VSS, against 2%
drc, lvs     pass   862 rules of the kit's deck, extra rules included
antenna      pass   with the 1,057 tile diodes and the router's repair
mutants      pass   26 of 30, and 17 of 20 in the control set
levels       pass   the tile's own whole run passed
goals        pass   update 32,160 cycles, weight latency 4, die 7,975,487 um2
============ ====== ===========================================================

The top is timed here with the tile's Liberty models, which are now written
from the tile's slow and fast parasitics (``handoff_views.rst``). Flat
timing of both levels on the same layouts reads +0.099 ns
(``own_checks.rst``).

First whole run
---------------

The first whole run was made on the layouts of commit 417dac1.
We ran the whole sign-off once on the routed top of ``nse_top_route.rst``
(``signoff run signoff/nse_top.toml -j 8``), after the tile's own whole run
had finished. It took 113 minutes, 102 of them in the kit's DRC decks.

Results
~~~~~~~

============ ====== ===========================================================
Check        Result Figure or cause
============ ====== ===========================================================
slack        pass   setup +0.192 ns, hold +0.078 ns over both modes and corners
electrical   pass   19 of 19; no SRAM output over its capacitance limit
clocks       pass   16 of 16
equiv, rtl   pass   scan compared with scan_en held at 0
grid, ir     pass   every SRAM and tile on both nets
antenna      pass   with the 1,057 tile diodes and the router's repair
drc, lvs     pass   the tiles and SRAMs as black boxes
crossings    fail   170 crossings without a [[crossing]] entry
sdc          fail   clock and reset ports: no [[timing.port]] gave their driver
levels       fail   the tile's report says FAIL
record       error  no row in runs/signoff.csv yet
mutants      open   24 of 30 caught, on the pending list
============ ====== ===========================================================

The other checks passed or did not apply. Sign-off read setup 0.33 ns below
the flow's own extraction (+0.522 ns), where the first routed top had lost
0.26 ns; the setup margin of 0.4 ns covers that.

Fixes after the run
~~~~~~~~~~~~~~~~~~~

- ``[[crossing]]`` entries for the toggle synchronizers and for the held
  request, configuration and response registers, which are sampled through
  clock gates that the synchronized toggles enable. ``--only crossings``
  then passed 6 of 6.
- ``[[timing.port]]`` entries for the drivers of ``*_clk`` and ``*_rst_n``.
  ``--only sdc`` then passed 23 of 23.

Both changes are in ``signoff/nse_top.toml`` only; the layout is the one
that was signed off. Before this run ``--only slack,electrical`` had found
setup 0.034 ns short on the first routed top and ``structure`` two drivers
on each top scan output (the stitch now removes the old constant), plus
three unread APB inputs, now listed under ``[[allow]]``.

Open
~~~~

``levels`` waits for the tile's run to pass, and ``record`` for a whole run
with ``--record``, which did not fit in this session. One DRC item of the
extra decks (M3.d, 0.104 um2 at 1429.5, 732.4 um) lies where sign-off cuts
the tile down to its edge band: the cut drops a via and leaves part of a
wire, whose whole shape in the tile's GDS has 0.1449 um2. The check passed
with it.
