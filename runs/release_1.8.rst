Release 1.8
===========

Release 1.8 takes one RTL mend of the top, the west port's ``up_ready``,
into new layouts of all three tops, with release 1.4's tile. It is signed
off at commit ``1bd8f5e``, whose clean-clone ``make signoff`` passed whole.
The commits after it change the documents, the pictures and the run
records only.

The defect
----------

``rtl/nse_upload.sv`` decides ``up_ready`` a cycle ahead. It counted the
word of the next edge whenever ``up_ready`` was high, whether ``up_valid``
was high there or not. With 1,023 words taken, every cycle with
``up_ready`` high therefore decided a fall, and every cycle with it low a
rise. A sender offering one word at every second edge, in step with that,
met ``up_ready`` low at each offer and never had the 1,024th word taken:
the upload stayed armed, UPLOAD_DONE never rose and START was refused.

The count now adds the word of the next edge only when ``up_valid`` is high
there. Both outcomes are compared ahead (fewer than 1,024 and fewer than
1,023 words counted), so ``up_valid`` only selects between them. The
top's other registered handshake, ``apb_pready``, answers an access that
the bus holds until it is answered, and the east port has no ready, so no
other ready counts a transfer that may not happen.

The test
--------

The top bench's run ``upload`` (seed 2) now ends with three uploads, each
followed by an update and a read-back of all 128 beams at the east port.
The sender offers a word at every second ``core_clk`` edge, at the even
edges, then at the odd ones, then at random edges, and holds each word
until it is taken. From the first edge with ``up_ready`` high after
ARM_UPLOAD until the edge that takes the 1,024th word, ``up_ready`` must
be high at every edge; a paced sender must be done within 2,048 edges of
that first edge; no word may be taken at the four edges after; STATUS must
show the upload complete, UPLOAD_DONE must rise, START must be accepted, and
every word must read back in its place. The bench keeps its twelve runs,
the most that sign-off allows.

On the RTL of ``9e36e31`` (release 1.7) the run failed on ``nse_top`` and
``nse_top_wb512``, in sign-off's bench check: ``up_ready low at an edge with
1023 words taken and the upload armed`` and ``1023 words taken in 2048
edges`` at both paces, then STATUS, UPLOAD_DONE, START and the read-back of
the stuck set. On the new RTL it passed on ``nse_top``, ``nse_top_150`` and
``nse_top_wb512`` before the layouts: all 1,024 words in 2,047 edges at
7.5 ns and 2,048 at 6.667 ns at either pace (the first edge may fall on
either phase), and in 1,990 and 1,989 edges from the random sender.

Timing of the new path
----------------------

``up_valid`` now reaches the ``up_ready`` register as well as the port
register's clock gate. On the checkout's final layouts, with the flow's
slow parasitics (``scripts/path_groups.tcl``, groups from ``up_valid`` to
``u_upload.up_ready``), the path keeps +1.440 ns on ``nse_top`` and
+1.225 ns on ``nse_top_wide`` at 6.667 ns, and +1.775 ns on
``nse_top_wb512`` at 7.5 ns. The west inputs' worst path stays the clock
gate's enable: +1.125 / +1.958 ns on ``nse_top`` at 6.667 / 7.5 ns, and
+1.611 ns on ``nse_top_wb512`` at 7.5 ns.

What was run
------------

In a fresh clone of ``1bd8f5e`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on eight threads::

    make -k signoff THREADS=8

It started at 00:13:49 UTC on 2026-12-27 and ended at 05:25:22 with exit 0,
in the order of the ``signoff`` target: the tile from its sources (final
DEF ``268d9f21``, release 1.4's) and its whole sign-off at 6.667 ns with
``--record``; the three tops from their sources, ``nse_top`` ``8f1c3d99``,
``nse_top_wide`` ``a91d853f`` and ``nse_top_wb512`` ``d92cf193`` (MD5 of
the final DEF, first eight digits), each byte for byte the DEF of the
checkout's build (to 00:43); ``nse_top_150``, ``nse_top_wide_150`` and
``nse_tile`` side by side (to about 02:05); ``nse_top`` and ``nse_top_wide``
side by side with the own checks of both (to 02:38); ``nse_top_wb512`` alone
(to 03:48) and its own checks; the release checks, the abstract checks, the
views of release 1.8 and their checks; and the seven ``--release`` runs, the
tops two at a time (04:03 to 05:25). The lowest memory available, read once a
minute, was 11.2 GB of 47 GB (00:59, with three configurations side by
side).

The ``--record`` runs rewrote ``runs/signoff.csv`` in the clone with
release 1.8's figures, against which the ``--release`` runs compared; the
file is committed as they wrote it.

CI (``.ci/run``) ran from a clean clone of ``76d45d4`` with an empty
``HOME`` beside the memory derivative's whole run, and passed in 26 min
40 s (1,600 s).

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
``nse_top_wb512``, whole, ``--record``      SIGNOFF PASS, 31 checks passed (extra rules)
own checks, three tops                      PASS (below), the flat-timing probe included
release checks, tile and three tops         PASS
abstract checks                             PASS
views of release 1.8 and their checks       PASS
``--release``, all seven                    SIGNOFF PASS: ``nse_tile_150`` 29, ``nse_tile``
                                            29, ``nse_top_150`` 32, ``nse_top`` 32,
                                            ``nse_top_wide_150`` 32, ``nse_top_wide`` 32,
                                            ``nse_top_wb512`` 32 (record compared in
                                            every one)
=========================================== ===============================================

``runs/release_1.8_signoff.txt`` has the check lines of the seven whole runs
and the seven release runs.

Main figures
------------

=============================== ============ ============ ============ ============ ============
Figure                          nse_top_150  nse_top      nse_top      nse_top_wide nse_top_wb512
                                                          wide_150
=============================== ============ ============ ============ ============ ============
core_clk period                 6.667 ns     7.5 ns       6.667 ns     7.5 ns       7.5 ns
setup slack, sign-off           +0.356 ns    +1.189 ns    +0.216 ns    +1.049 ns    +0.362 ns
hold slack, sign-off            +0.095 ns    +0.095 ns    +0.105 ns    +0.105 ns    +0.092 ns
cell area (goal 800,000 um2)    776,670      the same     777,516      the same     702,343
power on the workload (goal)    126.14 mW    112.28 mW    125.94 mW    112.10 mW    112.41 mW
                                (129.0)      (114.7)      (129.0)      (114.7)      (117.5)
static IR drop, VDD / VSS       0.98 / 0.92  0.87 / 0.82  1.05 / 1.02  0.93 / 0.91  1.13 / 0.82
                                mV           mV           mV           mV           mV
update cycles, workload         32,159       32,160       32,159       32,160       32,160
east port latency               4            4            4            4            4
mutants caught, all / control   27 / 17      27 / 17      27 / 17      27 / 17      29 / 16
global-route overflow after     none         the same     3 tracks     the same     none
the tree                                                  on 3 edges
spare cells in clusters         576 in 36    the same     640 in 40    the same     560 in 35
farthest logic cell from one    378.3 um     the same     389.1 um     the same     377.6 um
=============================== ============ ============ ============ ============ ============

The tile's figures are release 1.4's: +0.217 / +0.056 ns at 6.667 ns and
+1.050 / +0.056 ns at 7.5 ns, 311,977 um2, 19.81 and 17.61 mW, IR drop 0.71
and 0.63 mV. Against release 1.7, the main top's setup slack at 6.667 ns
rose from +0.200 to +0.356 ns and its global route after the tree lost its
three tracks of overflow; cell area and power moved by less than 0.2%. The
overflow is read from the ``GRT-9010`` line of the route stage's first
global route, which follows the tree and its repair (``signoff/pending``
holds the compact derivative's).

Own checks
----------

From the clean clone (``make signoff``'s own-checks targets, on that run's
sign-off netlists and parasitics):

=================== ========================= ========================= =========================
Check               nse_top                   nse_top_wide              nse_top_wb512
=================== ========================= ========================= =========================
reset, four-state   PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlists           netlists                  routed netlist
windows, four-state PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlist            netlist                   routed netlist
scan shift          PASS, 20 chains (tile 4)  PASS, 20 chains           PASS, 20 chains
flat, 6.667 ns      +0.245 / +0.268, +0.095;  +0.216 / +0.209, +0.105;  --
                    A / B +0.268 / +0.308     A / B +0.268 / +0.308
flat, 7.5 ns        +1.078 / +0.268, +0.095;  +1.049 / +0.209, +0.105;  +0.387 / +0.219, +0.092;
                    A / B +1.101 / +1.141     A / B +1.101 / +1.141     A / B +1.101 / +1.141
flat-timing probe   PASS: setup -12.354 ns    --                        --
                    (slow only), hold -0.232
                    / -0.405 ns, no clock
=================== ========================= ========================= =========================

Flat figures are setup (slow corner) / hold (slow, fast), with each tile's
CORDIC A and B loop slack, the same in all four tiles. The main top's flat
setup (+0.245 ns at 6.667 ns) is below its sign-off setup (+0.356 ns), as
the flat netlist times the tiles' own paths as well; it was equal to it in
release 1.7, where the top's worst path was the lower. Every windows run
read four weight words that nothing had written, which the bench allows and
counts.

Release checks and views
------------------------

The correlation check found the flow's final timing equal to sign-off's to
0.000 ns in setup and hold, both modes, on the tile, both layouts of
``nse_top`` (6.667 ns) and ``nse_top_wb512`` (7.5 ns). The spare clusters
passed on every layout (figures above; the tile's 160 cells in 10 clusters,
203.6 um), every cluster holding every kind. The abstract checks passed:
the tile's 215 and the main top's 276 pins equal ``flow/pins`` in order,
direction, use and shape, and both derivatives' 276 equal them in
direction, use and edge. The views of release 1.8
(``build/handoff/release_1.8``, ``_wide`` and ``_wb512``) passed their pin,
timing and model checks (timing: every port figure within 0.020 ns of the
layout's, the largest difference 0.0 ps).

Function
--------

The top bench, with the paced uploads in its ``upload`` run, and the tile
bench passed on the RTL and on the routed netlists in every whole run
(bench and gatesim). The workload's update took 32,160 cycles at 7.5 ns on
all three tops (32,159 at 6.667 ns). The 18 planted faults each failed a
run in all five top configurations.

Not run, or thin
----------------

- The bench's runs took 43 s in all in sign-off's bench check of
  ``nse_top_150`` and 41 s in that of ``nse_top_wide_150``, with three
  configurations side by side, over the 40 s that the check asks before it
  notes that gatesim and mutants grow slow (a note, not a miss). The
  ``upload`` run now simulates 776 us at 6.667 ns against 663 us in release
  1.7's clean-clone run (868 against 741 us at 7.5 ns).
- The boundary of the BIST pin's rule (a rise sampled at the third
  ``core_clk`` edge after a core reset ends starts BIST, one sampled
  earlier does not) is read from the RTL, as in release 1.7.
- ``nse_top_wide`` keeps three tracks of global-route overflow after the
  tree (``signoff/pending``).
- Mutant survivors 0, 10, 23, 95, 101 and 102 on both layouts of ``nse_top``
  and 4, 90, 103, 105 and 108 on ``nse_top_wb512``, as in release 1.7
  (``runs/nse_top_mutants.rst``).
