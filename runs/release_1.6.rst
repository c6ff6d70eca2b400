Release 1.6
===========

Release 1.6 is commit ``9e922a6``: release 1.4's tile, both of release
1.4's tops laid out again (``nse_top`` and the compact derivative
``nse_top_wide``), and the memory derivative ``nse_top_wb512``, whose weight
sets use 512x64 macros (16 SRAMs) and which is offered at 133.33 MHz only.
The configurations are ``nse_tile_150``, ``nse_top_150`` and
``nse_top_wide_150`` at 6.667 ns, and ``nse_tile``, ``nse_top``,
``nse_top_wide`` and ``nse_top_wb512`` at 7.5 ns. Everything below was
built from a clean clone of that commit.

What was run
------------

In a fresh clone of ``9e922a6`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on eight threads::

    make -k signoff THREADS=8

It started at 00:54:11 UTC. It built the tile and the three tops from their
sources, ran the whole sign-off of ``nse_tile_150`` with ``--record``, then
``nse_top_150``, ``nse_top_wide_150`` and ``nse_tile`` side by side (done at
02:12), then ``nse_top``, ``nse_top_wide`` and ``nse_top_wb512`` side by
side with the own checks of the first two.

At 02:25 the three whole runs of that group, with their DRC and LVS jobs,
had taken all but 0.6 GB of the machine's 47 GB, with no swap. To keep the
other two from being killed, we stopped ``nse_top_wb512``'s whole run
(started 02:12). ``nse_top`` and ``nse_top_wide`` passed at 02:30, and
``make`` went on past the failed group (``-k``): release checks, abstract
checks and the views of release 1.6, then the release runs two at a time.
We started the derivative's whole run again by hand in the same clone, with
the command ``make`` uses::

    signoff run signoff/nse_top_wb512.toml --record

It ran from 02:30:29 to 03:20:00 and passed. A small watcher held the
release runs while it ran and memory was short: the ``nse_top_150`` and
``nse_top`` release runs, which had started beside it, were stopped at 02:50
and killed at 02:55 to free memory, and run again after ``make`` ended. The
steps that the failed group had left out ran by hand after the derivative's
whole run: ``make own-checks-wb512`` (03:20 to 03:23) and ``make
release-checks-wb512``.

``make`` ended at 03:52:23 with exit 2. Its two failed targets were the
group that held the stopped derivative run (``signoff-grade-133``, whose
recipe then skipped ``make own-checks-wb512``), ``release-checks-wb512``,
which ran before the derivative had a report, and ``signoff-release``,
whose ``nse_top_150`` and ``nse_top`` runs had been killed. Everything else
in it passed, the other release runs included. After it, the two release
runs of ``nse_top``'s layout ran again side by side in the same clone with
the command ``make`` uses, from 03:52:42 to 04:09:15, and passed. Every
configuration thus has a whole run with ``--record`` and a release run that
passed on the same build. The whole stretch, from the clone's first step to
the last release run, took 3 h 15 min.

The clone's final DEFs are byte for byte those of the checkout's build of
the same sources: the tile's equals release 1.4's (MD5 ``268d9f21``), and
the tops' are ``1b92601b`` (``nse_top``), ``295ef356`` (``nse_top_wide``) and
``81cbbb44`` (``nse_top_wb512``).

Verdicts
--------

=========================================== ===============================================
Run                                         Verdict
=========================================== ===============================================
``nse_tile_150``, whole, ``--record``       SIGNOFF PASS, 28 checks passed
``nse_top_150``, whole, ``--record``        SIGNOFF PASS, 31 checks passed (DRC with the
                                            kit's extra rules)
``nse_top_wide_150``, whole, ``--record``   SIGNOFF PASS, 31 checks passed (extra rules)
``nse_tile``, whole, ``--record``           SIGNOFF PASS, 28 checks passed
``nse_top``, whole, ``--record``            SIGNOFF PASS, 31 checks passed (main rules)
``nse_top_wide``, whole, ``--record``       SIGNOFF PASS, 31 checks passed (main rules)
``nse_top_wb512``, whole, ``--record``      SIGNOFF PASS, 31 checks passed (extra rules,
                                            2,820 s; LVS, equiv, rtl, gatesim, levels,
                                            goals, 18 planted faults); run again by hand
own checks, three tops                      all PASS (below)
release checks, tile and three tops         all PASS (below)
abstract checks                             PASS (below)
views of release 1.6 and their checks       PASS (below)
``--release``, all seven                    SIGNOFF PASS: ``nse_tile_150`` 29, ``nse_tile``
                                            29, ``nse_top_wide_150`` 32, ``nse_top_wide``
                                            32, ``nse_top_wb512`` 32 in ``make``;
                                            ``nse_top_150`` 32 and ``nse_top`` 32 run again
                                            by hand (record compared in every one)
=========================================== ===============================================

``runs/release_1.6_signoff.txt`` has the check lines of the seven whole runs
and the seven release runs. The ``--record`` runs added their rows to
``runs/signoff.csv``.

Main figures
------------

=============================== ============ ============ ============ ============ ============
Figure                          nse_top_150  nse_top      nse_top_     nse_top_wide nse_top_wb512
                                                          wide_150
=============================== ============ ============ ============ ============ ============
core_clk period                 6.667 ns     7.5 ns       6.667 ns     7.5 ns       7.5 ns
die (um)                        3458.88 x    the same     3994.56 x    the same     3373.44 x
                                2305.80                   1999.62                   2245.32
setup slack, sign-off           +0.181 ns    +1.014 ns    +0.178 ns    +1.011 ns    +0.252 ns
hold slack, sign-off            +0.105 ns    +0.105 ns    +0.098 ns    +0.098 ns    +0.086 ns
cell area (goal 800,000 um2)    771,543      the same     784,989      the same     711,539
power on the workload (goal)    125.62 mW    111.82 mW    127.11 mW    113.15 mW    112.68 mW
                                (129.0)      (114.7)      (129.0)      (114.7)      (117.5)
clock power                     10.75 mW     9.58 mW      11.65 mW     10.38 mW     8.67 mW
static IR drop                  0.98 mV      0.87 mV      3.36 mV      2.99 mV      1.33 mV
utilization                     53.6%        the same     53.8%        the same     53.7%
clock skew / insertion delay    0.343 /      the same     0.464 /      the same     0.281 /
                                2.773 ns                  2.861 ns                  2.502 ns
update cycles, workload         32,159       32,160       32,159       32,160       32,160
east port latency               4            4            4            4            4
mutants caught, all / control   27 / 17      27 / 17      27 / 17      27 / 17      29 / 16
=============================== ============ ============ ============ ============ ============

The tile's figures are release 1.4's: +0.217 / +0.056 ns at 6.667 ns and
+1.050 / +0.056 ns at 7.5 ns, 311,977 um2, 19.81 and 17.61 mW, IR drop 0.70
and 0.63 mV. The derivative's DRC ran with the kit's extra rules (2,820 s);
``nse_top`` and ``nse_top_wide`` at 7.5 ns check their GDS with the main
rules, and the extra rules ran on the same files in their 6.667 ns runs.

The memory derivative's power on the workload, 112.68 mW, is 0.86 mW over
``nse_top``'s at 7.5 ns, where DR-48 expected about 2.8 mW: its clock tree
draws 0.91 mW less (8.67 against 9.58 mW) and its own cells less, since
four wrappers and their flops are gone.

Netlist of the main top
-----------------------

The RTL change for the derivative puts the main top's weight banks in the
generate scope ``g_wb256``. The main top's netlist synthesized from the new
RTL differs from release 1.4's in those names alone: with the prefix
``g_wb256.`` removed it is byte for byte the netlist synthesized from
release 1.5's RTL (SHA-256 ``ace5e601379fb736...``; with the prefix
``0ce8677b841dc722...``). The equivalence check of the placed netlist
against the RTL passed in CI. Both of release 1.4's layouts were built again
from this netlist, together with the SRAM clock-tap change, so their DEFs
differ from release 1.5's (``runs/nse_top_clock.rst``).

Own checks
----------

=================== ========================= ========================= =========================
Check               nse_top                   nse_top_wide              nse_top_wb512
=================== ========================= ========================= =========================
reset, four-state   PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlists           netlists                  routed netlist
windows, four-state PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlist            netlist                   routed netlist
scan shift          PASS, 20 chains (tile 4)  PASS, 20 chains           PASS, 20 chains, at most
                                                                        658 flops, mean hop 19.0
                                                                        to 24.6 um
flat, 6.667 ns      +0.184 / +0.105 ns;       +0.213 / +0.095 ns;       --
                    A / B +0.268 / +0.308     A / B +0.268 / +0.308
flat, 7.5 ns        +1.017 / +0.105 ns;       +1.046 / +0.095 ns;       +0.261 / +0.062 ns;
                    A / B +1.101 / +1.141     A / B +1.101 / +1.141     A / B +1.101 / +1.141
=================== ========================= ========================= =========================

Flat figures are setup / hold over both corners, with each tile's CORDIC A
and B loop slack, the same in all four tiles. The windows runs each read
four weight words that nothing had written, which the bench allows and
counts.

Release checks
--------------

=============================== ==========================================================
Check                           Result
=============================== ==========================================================
correlation                     PASS on the tile, both layouts of ``nse_top`` (6.667 ns)
                                and ``nse_top_wb512`` (7.5 ns): the flow's final timing
                                equals sign-off's to 0.000 ns in setup and hold, both
                                modes (limits 0.10 and 0.05 ns)
spare report                    PASS: tile 160 cells in 10 clusters, 203.6 um; main top
                                576 in 36, 373.0 um; compact derivative 656 in 41,
                                388.8 um; memory derivative 576 in 36, 371.4 um; every
                                cluster holds every kind
cell classes                    memory derivative: scan flops 406,758 um2 and 14.94 mW,
                                clock buffers 26,606 um2 and 8.34 mW
abstract checks                 PASS: tile 215 and main top 276 pins equal release 1.2's
                                in order, direction, use and shape; both derivatives'
                                276 equal them in direction, use and edge, the memory
                                derivative's under its own cell name
views of release 1.6            three folders (``release_1.6``, ``release_1.6_wide``,
                                ``release_1.6_wb512``); pin checks PASS; timing checks
                                PASS (24, 24 and 12 mode and corner cases, every port
                                figure within 0.020 ns, largest difference 0.0 ps);
                                model checks PASS (within 3.0% of the period)
=============================== ==========================================================

Function
--------

The top bench, which learns the memory derivative from its design file's
define and reads the ID first in every run, and the tile bench passed on the
RTL and on the routed netlists in every whole run (bench and gatesim). The
workload's update took 32,160 cycles at 7.5 ns on all three tops (32,159 at
6.667 ns), and the memory derivative's BIST 28,257 cycles. The 18 planted
faults of the SWEEP_LIMIT interrupt each failed a run in all five top
configurations.

Not run, or thin
----------------

- Each top keeps one track of global-route overflow after the tree
  (``signoff/pending``).
- ``make -k signoff`` did not finish on its own: the memory derivative's
  whole run and two release runs were stopped for memory and run again by
  hand in the same clone, with the same commands (above).
- Mutant survivors 0, 10, 23, 95, 101 and 102 on both layouts of ``nse_top``
  and 4, 90, 103, 105 and 108 on ``nse_top_wb512`` (``runs/nse_top_mutants.rst``).
- CI (``.ci/run``) passed from a clean clone of ``9e922a6`` with an empty
  ``HOME`` in 22 min 22 s (1,342 s), while this run's first steps ran beside
  it. It passed again from a clean clone of ``ab9b627`` (the Makefile's
  new sign-off order) in 17 min 4 s (1,024 s), with nothing else running;
  the commits after that change records and documents only.
