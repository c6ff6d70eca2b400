Release 1.5
===========

Release 1.5 is commit ``fe58633``: release 1.4's tile and top, rebuilt and
signed off, beside the compact derivative of the top (``nse_top_wide``), the
same netlist, SDC and tiles laid out in a 2:1 outline of 3994.56 x 1999.62
um. Each layout is signed off against the 150 MHz grade's limits and the
specification's at 7.5 ns: ``nse_tile_150``, ``nse_top_150`` and
``nse_top_wide_150`` at 6.667 ns, ``nse_tile``, ``nse_top`` and
``nse_top_wide`` at 7.5 ns. Everything below was built from a clean clone of
that commit.

What was run
------------

In a fresh clone of ``fe58633`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on eight threads::

    make -k signoff THREADS=8

It ran from 20:19:56 to 22:52:26 UTC (2 h 32 min 30 s) and ended with exit 0. It built the tile, the top and the
derivative, then ran the whole sign-off of ``nse_tile_150`` with
``--record``; then ``nse_top_150``, ``nse_top_wide_150`` and ``nse_tile``
side by side; then ``nse_top`` and ``nse_top_wide`` side by side with the own
checks of both tops; then the release checks, the abstract checks, the views
of release 1.5 with their checks, and the ``--release`` runs of all six
configurations.

The clone's final DEFs are byte for byte those of the checkout: the tile's
and the main top's equal release 1.4's (MD5 ``268d9f21`` and ``8894d6cc``),
and the derivative's equals the checkout's build of the same sources
(``24eef60b``).

Verdicts
--------

=========================================== ====================================================
Run                                         Verdict
=========================================== ====================================================
``nse_tile_150``, whole, ``--record``       SIGNOFF PASS, 28 checks passed
``nse_top_150``, whole, ``--record``        SIGNOFF PASS, 31 checks passed (DRC with the kit's
                                            extra rules, 2,945 s)
``nse_top_wide_150``, whole, ``--record``   SIGNOFF PASS, 31 checks passed (DRC with the kit's
                                            extra rules, 3,238 s; LVS, equiv, rtl, gatesim,
                                            levels, goals, 18 planted faults)
``nse_tile``, whole, ``--record``           SIGNOFF PASS, 28 checks passed
``nse_top``, whole, ``--record``            SIGNOFF PASS, 31 checks passed (DRC with the kit's main
                                            rules)
``nse_top_wide``, whole, ``--record``       SIGNOFF PASS, 31 checks passed (DRC with the kit's main
                                            rules)
own checks, both tops                       all PASS (below)
release checks, both tops and the tile      all PASS (below)
abstract checks                             PASS (below)
views of release 1.5 and their checks       PASS (below)
``--release``, all six                      SIGNOFF PASS: ``nse_tile_150`` 29, ``nse_top_150`` 32,
                                            ``nse_tile`` 29, ``nse_top`` 32, ``nse_top_wide_150``
                                            32, ``nse_top_wide`` 32 checks (record compared)
=========================================== ====================================================

``runs/release_1.5_signoff.txt`` has the check lines of the six whole runs
and the six release runs. The ``--record`` runs added their rows to
``runs/signoff.csv``.

Main figures
------------

=============================== ================ ================ ================ ================
Figure                          nse_top_150      nse_top_wide_150 nse_top          nse_top_wide
=============================== ================ ================ ================ ================
core_clk period                 6.667 ns         6.667 ns         7.5 ns           7.5 ns
die                             3458.88 x        3994.56 x        the same         the same
                                2305.80 um       1999.62 um
setup slack, sign-off           +0.098 ns        +0.230 ns        +0.931 ns        +1.064 ns
hold slack, sign-off            +0.102 ns        +0.094 ns        +0.102 ns        +0.094 ns
cell area (goal 800,000 um2)    787,232 um2      788,261 um2      the same         the same
power, workload (goal)          126.29 mW        126.93 mW        112.42 mW        112.98 mW
                                (129.0)          (129.0)          (114.7)          (114.7)
clock power                     10.95 mW         11.45 mW         9.76 mW          10.20 mW
static IR drop                  1.06 mV          1.21 mV          0.94 mV          1.07 mV
utilization                     53.8%            53.8%            the same         the same
clock skew / insertion delay    0.570 /          0.299 /          the same         the same
                                2.705 ns         2.485 ns
update cycles, workload         32,159           32,159           32,160           32,160
mutants caught, all / control   27 of 30 /       27 of 30 /       27 of 30 /       27 of 30 /
                                18 of 20         18 of 20         18 of 20         18 of 20
=============================== ================ ================ ================ ================

The tile's figures are release 1.4's: +0.217 / +0.056 ns at 6.667 ns and
+1.050 / +0.056 ns at 7.5 ns, 311,977 um2 (goal 314,000), 19.81 and
17.61 mW (goals 20.3 and 18.0), IR drop 0.70 and 0.63 mV. Each top counts
its tiles at its own grade's tile run. Mutant 104, which survived in
release 1.4, is caught by the bench's BIST length check; the survivors are
0, 10 and 23 (all) and 95 and 101 (control), with 102 set aside by the
command's rule (``runs/nse_top_mutants.rst``).

Own checks
----------

=============================== ================================== ==================================
Check                           Main top                           Derivative
=============================== ================================== ==================================
reset, four-state               RESET CHECK PASS on the RTL and    RESET CHECK PASS on the routed
                                on the routed netlists             netlists
scan shift                      SCAN CHECK PASS, tile 4 chains,    SCAN CHECK PASS, 20 chains
                                top 20 chains
flat timing at 6.667 ns         setup +0.106, hold +0.077 ns;      setup +0.245, hold +0.094 ns;
                                CORDIC A / B +0.268 / +0.308 ns    CORDIC A / B +0.268 / +0.308 ns
                                in every tile                      in every tile
flat timing at 7.5 ns           setup +0.939, hold +0.077 ns;      setup +1.078, hold +0.094 ns;
                                A / B +1.101 / +1.141 ns           A / B +1.101 / +1.141 ns
=============================== ================================== ==================================

The derivative's chains hold at most 692 flops; stitched after the
detailed placement, the top segments' mean hop is 18.3 to 25.9 um.

Release checks
--------------

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
correlation at 6.667 ns         PASS on the tile, the main top and the derivative: the
                                flow's final timing equals sign-off's to 0.000 ns in
                                setup and hold, both modes (limits 0.10 and 0.05 ns)
spare report                    PASS: tile 160 cells in 10 clusters, 203.6 um; main top
                                560 in 35, 389.7 um; derivative 640 in 40, 371.6 um;
                                every cluster holds every kind
cell classes                    main top 787,232 um2 and 126.30 mW; derivative 788,261
                                um2 and 126.93 mW, of which 47.69 mW in its own cells
                                (clock buffers 11.05 mW, scan flops 17.14 mW)
abstract checks                 PASS: tile 215 and main top 276 pins equal release 1.2's
                                in order, direction, use and shape; the derivative's 276
                                equal them in direction, use and edge (east 73, north
                                90, south 45, west 66, 2 supply)
views of release 1.5            both folders written (``release_1.5`` and
                                ``release_1.5_wide``), each with SDC by mode and corner
                                for the grades 150 and 133; pin check PASS (213 and 274
                                ports), timing check PASS (24 mode and corner cases, 484
                                ports, 11,424 figures within 0.020 ns), model check PASS
                                (6 and 12 port paths within 3.0% of 6.667 ns), in each
=============================== ==========================================================

Function
--------

The top bench, now holding every BIST it starts to 28,281 core cycles, and
the tile bench passed on the RTL and on the routed netlists in all six whole
runs (bench and gatesim). The workload's update took 32,159 cycles at 6.667
ns and 32,160 at 7.5 ns on both tops. The 18 planted faults of the
SWEEP_LIMIT interrupt each failed a run in all four top configurations.

Not run, or thin
----------------

- Both tops keep one track of global-route overflow after the tree
  (``signoff/pending``; ``runs/nse_top_overflow.rst`` and
  ``runs/nse_top_wide.rst``).
- ``nse_top`` and ``nse_top_wide`` at 7.5 ns check their GDS with the kit's
  main rules; the extra rules ran on the same GDS files in the 6.667 ns runs.
- The derivative's power at 6.667 ns is within 1.6% of its goal.
- The whole runs of each group ran side by side, so their times are longer
  than alone.
- On the derivative ``u_mb4``'s clock pin and its capture flops meet only
  at the tree's root (``signoff/pending``, ``runs/nse_top_wide.rst``).
- CI (``.ci/run``) passed from a clean clone of ``c8f504f``, whose ``make
  ci`` is that of ``fe58633``, with an empty ``HOME`` in 18 min 43 s, while
  this run's first steps ran beside it.
