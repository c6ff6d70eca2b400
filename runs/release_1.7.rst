Release 1.7
===========

Release 1.7 takes two RTL mends of the top (the BIST pin across a core
reset, RESULT's rank loaded with its other fields) into new layouts of all
three tops, with release 1.4's tile, and gives the flat-timing check a
verdict on the whole design's slack. It is signed off at commit
``4230915``, whose clean-clone ``make signoff`` passed whole. Its layouts
and every sign-off input are those of commit ``e901226``; commits
``dae3877`` and ``6bf9a47`` change the own flat-timing check alone (its port
budgets' reference, below), and the later commits up to ``4230915`` the
README and the run records.

What was run
------------

In a fresh clone of ``4230915`` beside the checkout (so that the lock was
compared), with ``build/`` a link to an empty folder, on eight threads::

    make -k signoff THREADS=8

It started at 17:53:16 UTC and ended at 22:29:00 with exit 0, in the order of
the ``signoff`` target: the tile from its sources (final DEF ``268d9f21``,
release 1.4's) and its whole sign-off at 6.667 ns with ``--record`` (to
18:00); the three tops from their sources, ``nse_top`` ``3f3612ce``,
``nse_top_wide`` ``10fd946d`` and ``nse_top_wb512`` ``a812d4fc`` (MD5 of the
final DEF, first eight digits), each byte for byte the DEF of the earlier
clean clone of ``e901226`` (below) and of the checkout's build (to 18:13);
``nse_top_150``, ``nse_top_wide_150`` and ``nse_tile`` side by side (to
19:38); ``nse_top`` and ``nse_top_wide`` side by side with the own checks of
both (to 20:06); ``nse_top_wb512`` alone (to 21:02) and its own checks; the
release checks, the abstract checks, the views of release 1.7 and their
checks (to 21:13); and the seven ``--release`` runs, the tops two at a
time (21:13 to 22:29). The ``--record`` runs rewrote ``runs/signoff.csv`` with the
figures already committed: the clone's working tree was unchanged after
them. The lowest memory available, read once a minute, was 11.8 GB of
47 GB (18:37, with three configurations side by side).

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
views of release 1.7 and their checks       PASS
``--release``, all seven                    SIGNOFF PASS: ``nse_tile_150`` 29, ``nse_tile``
                                            29, ``nse_top_150`` 32, ``nse_top`` 32,
                                            ``nse_top_wide_150`` 32, ``nse_top_wide`` 32,
                                            ``nse_top_wb512`` 32 (record compared in
                                            every one)
=========================================== ===============================================

``runs/release_1.7_signoff.txt`` has the check lines of the seven whole runs
and the seven release runs.

Main figures
------------

=============================== ============ ============ ============ ============ ============
Figure                          nse_top_150  nse_top      nse_top      nse_top_wide nse_top_wb512
                                                          wide_150
=============================== ============ ============ ============ ============ ============
core_clk period                 6.667 ns     7.5 ns       6.667 ns     7.5 ns       7.5 ns
setup slack, sign-off           +0.200 ns    +1.033 ns    +0.198 ns    +1.031 ns    +0.235 ns
hold slack, sign-off            +0.095 ns    +0.095 ns    +0.102 ns    +0.102 ns    +0.110 ns
cell area (goal 800,000 um2)    776,614      the same     782,899      the same     709,191
power on the workload (goal)    126.28 mW    112.41 mW    126.10 mW    112.25 mW    112.60 mW
                                (129.0)      (114.7)      (129.0)      (114.7)      (117.5)
static IR drop, VDD / VSS       1.23 / 1.10  1.10 / 0.98  1.48 / 1.15  1.32 / 1.03  0.86 / 1.31
                                mV           mV           mV           mV           mV
update cycles, workload         32,159       32,160       32,159       32,160       32,160
east port latency               4            4            4            4            4
mutants caught, all / control   27 / 17      27 / 17      27 / 17      27 / 17      29 / 16
global-route overflow after     3 tracks     the same     3 tracks     the same     none
the tree                        on 3 edges                on 3 edges
spare cells in clusters         544 in 34    the same     640 in 40    the same     512 in 32
farthest logic cell from one    388.5 um     the same     379.7 um     the same     376.5 um
=============================== ============ ============ ============ ============ ============

The tile's figures are release 1.4's: +0.217 / +0.056 ns at 6.667 ns and
+1.050 / +0.056 ns at 7.5 ns, 311,977 um2, 19.81 and 17.61 mW, IR drop 0.71
and 0.63 mV, 160 spare cells in 10 clusters (203.6 um). Against release
1.6 the main top's cell area rose by 5,071 um2 and its power by 0.66 mW at
6.667 ns; the compact derivative's IR drop fell from 2.99 to 1.32 mV at
7.5 ns. The flow's final timing equals sign-off's to 0.000 ns on every
layout (release checks, correlation).

What changed
------------

Release 1.7 mends two behaviours of the top's RTL and gives the flat-timing
check a verdict on the whole design's slack. Every top layout takes the new
RTL, so the three tops were laid out again from their synthesis; the tile's
RTL is unchanged and its layout is release 1.4's.

- ``rtl/nse_bist.sv``: the two registers that detect a rise of
  ``bist_start`` sample the pin in every cycle with no reset. Before, the
  core reset cleared them, so a pin that was high when the reset ended read
  as a rise and started BIST, which overwrote the loaded matrix. The BIST
  state, still held in reset, keeps a rise inside a reset from starting
  anything. The top's other edge detectors are the toggle crossings, whose
  senders are cleared by the same link reset.
- ``rtl/nse_eigen_sort.sv``: RESULT's rank loads on ``result_load``, with
  the sweeps, steps and energies, in the last step's last cycle. Before, it
  was clocked while the sort ran, from the 16th eigenvalue on, so a read in
  between gave the new rank with the old fields.
- ``scripts/flat_timing.tcl``: a worst setup slack below 0 at the slow
  corner, a worst hold slack below 0 at either corner, and a slack that is
  no number (no path timed) now fail the check. ``make flat-timing-probe``
  (``scripts/flat_probe.sh``, ``tests/flat_timing``) shows it failing on
  inputs made to fail, and runs in the own checks of ``nse_top``.

Tests
-----

Both tests are in the top bench and run on ``nse_top`` and
``nse_top_wb512`` (the bench keeps its twelve runs, the most sign-off
allows). Each failed on release 1.6's RTL and passes on release 1.7's, in
the four-state simulator and in sign-off's bench check:

- Run ``bist`` (seed 8) now starts with ``bist_start`` high from power-up,
  then raises the pin, lets BIST end, writes a random matrix and applies a
  core reset of 100 to 140 ns with the pin still high; then it raises the
  pin 50 ns into a 100 ns core reset. After each reset STATUS must read 0,
  no BIST may start and the matrix must read back as written; a rise after
  the resets must start BIST. On release 1.6's RTL (22 mismatches on
  ``nse_top``): STATUS 0x40 (BIST_BUSY) after each of the three resets,
  and after the second and third a matrix that BIST had overwritten
  (element (0,0) read 00000000 for 000007b3).
- Run ``telemetry`` (seed 9) now ends with a core reset and two updates,
  eight sweeps at rank 1 and then one sweep at rank 4, during each of which
  RESULT is read back to back, with no idle cycle between transfers, from
  START to the interrupt (1,084 and 1,002 reads). Each read must give the
  value before the update or the value it loads, and never the old one after
  the new. On release 1.6's RTL: 00000001 between 00000000 and 00780681, and
  00780684 between 00780681 and 000f1114.

The bench's twelve runs took 27 s together on the RTL in sign-off's bench
check of ``nse_top`` (16 of 16 items), under the 40 s that sign-off asks.
Mutants drawn from the new RTL left the same survivors as release 1.6 on
both top configurations checked beforehand (``nse_top``: 0, 10, 23, 95,
101, 102; ``nse_top_wb512``: 4, 90, 103, 105, 108).

Flat-timing verdict on inputs made to fail
------------------------------------------

Before the clean-clone run, the check ran on release 1.7's routed
``nse_top`` from the flow in the checkout (the tile's and the top's final
netlists with the flow's extracted parasitics, the same DEFs as the clone's)
at 6.667 ns:

======================================== ===================================== ==============
Input                                    Verdicts                              Release 1.6's
                                                                               script
======================================== ===================================== ==============
the top's SDC                            PASS slow (setup +0.245, hold         PASS
                                         +0.193 ns, loops +0.268 / +0.308 ns),
                                         PASS fast (hold +0.060 ns)
``tests/flat_timing/setup.sdc``          FAIL slow: worst setup slack          PASS
(apb_clk setup uncertainty 19 ns)        -12.653 ns (loops met); PASS fast
``tests/flat_timing/hold.sdc``           FAIL slow: worst hold slack           PASS
(hold uncertainty 0.55 ns)               -0.307 ns; FAIL fast: -0.440 ns
``tests/flat_timing/no_clock.sdc``       FAIL slow and fast: no setup path     FAIL, on the
                                         timed; no hold path timed             loops only
======================================== ===================================== ==============

``make flat-timing-probe`` passes only on the second column's verdicts, and
failed all three probes with release 1.6's script in place of the new one.

The first clean clone, of ``e901226``
-------------------------------------

The same command ran first in a clean clone of ``e901226`` (13:33:07 to
16:58:23), with the same layouts (the four DEFs above). Every whole run
passed with ``--record`` and every release run with ``--release`` (the
same counts as above), but the own checks of ``nse_top`` failed on flat
timing at 6.667 ns. Make stopped that group's recipe, so the memory
derivative's whole run and own checks did not start from it; they were run
by hand in that clone with make's commands and passed, and ``make`` ended
with exit 2 (the own checks of ``nse_top``, the recipe that holds them, and
``release-checks-wb512``, which ran before the derivative had a report).

``e901226``'s check (worst setup and hold now judged) failed ``nse_top`` at
6.667 ns: worst setup -0.077 ns at the slow corner, from ``bf_req_beam[4]``
to ``u_weight_port.req_beam[4]``, with six more east-port inputs between
-0.068 and -0.001 ns. Sign-off's slack on the same layout is +0.200 ns. The
difference is the port budgets' reference. The SDC counts outside delays
from the mean clock arrival at the top's registers (the interface, Port
timing), through sign-off's helper ``at_mean_arrival``, which leaves blocks
out. Linked flat, the helper saw the tiles' registers as well and chose
``u_eb3.rdata[48]``, whose late clock arrival is 3.223 ns, against 2.802 ns
for the mean of the top's own registers; every input budget lost about
0.28 ns and every output gained as much. The compact derivative's flat
timing passed with the same reference (+0.198 / +1.031 ns), and the memory
derivative's (+0.235 ns), as their east inputs had more room.

Commits ``dae3877`` and ``6bf9a47`` make the reference the interface's: a
reference phase finds, for each clock and corner, the top register nearest
the mean arrival of the top's edge-triggered registers (tiles and SRAMs left
out), and the check reads the SDC with that register as the reference pin.
At 6.667 ns on ``nse_top`` the reference is ``g_wb256.u_wb1.rdata[45]`` at
2.805 ns (slow), sign-off's mean to the picosecond, and the flat setup and
hold equal sign-off's (+0.200 / +0.095 ns). The check fails if the SDC
lacks a clock's ``[at_mean_arrival CLOCK]`` or keeps one unreplaced; an SDC
with core_clk's call taken out failed it at both corners ("has no
[at_mean_arrival core_clk]").

Own checks
----------

From the clean clone of ``4230915`` (``make signoff``'s own-checks targets,
on that run's sign-off netlists and parasitics). The same figures came
from ``6bf9a47``'s own checks run from the checkout on the first clone's
outputs; the last row is the first clone's own check:

=================== ========================= ========================= =========================
Check               nse_top                   nse_top_wide              nse_top_wb512
=================== ========================= ========================= =========================
reset, four-state   PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlists           netlists                  routed netlist
windows, four-state PASS on the RTL and the   PASS on the routed        PASS on the RTL and the
                    routed netlist            netlist                   routed netlist
scan shift          PASS, 20 chains (tile 4)  PASS, 20 chains           PASS, 20 chains
flat, 6.667 ns      +0.200 / +0.193, +0.095;  +0.198 / +0.313, +0.102;  --
                    A / B +0.268 / +0.308     A / B +0.268 / +0.308
flat, 7.5 ns        +1.033 / +0.193, +0.095;  +1.031 / +0.313, +0.102;  +0.235 / +0.170, +0.110;
                    A / B +1.101 / +1.141     A / B +1.101 / +1.141     A / B +1.101 / +1.141
flat-timing probe   PASS: setup -12.649 ns    --                        --
                    (slow only), hold -0.307
                    / -0.405 ns, no clock
first clone's flat  FAIL at 6.667 ns (-0.077  PASS, +0.198 / +1.031 ns  PASS, +0.235 ns
                    ns); 7.5 ns and the probe
                    not reached
=================== ========================= ========================= =========================

Flat figures are setup (slow corner) / hold (slow, fast), with each tile's
CORDIC A and B loop slack, the same in all four tiles. Every windows run
read four weight words that nothing had written, which the bench allows
and counts.


Release checks and views
------------------------

The correlation check found the flow's final timing equal to sign-off's to
0.000 ns in setup and hold, both modes, on the tile, both layouts of
``nse_top`` (6.667 ns) and ``nse_top_wb512`` (7.5 ns). The spare clusters
passed on every layout (figures above), every cluster holding every kind.
The abstract checks passed: the tile's 215 and the main top's 276 pins equal
``flow/pins`` in order, direction, use and shape, and both derivatives' 276
equal them in direction, use and edge. The views of release 1.7
(``build/handoff/release_1.7``, ``_wide`` and ``_wb512``) passed their pin,
timing and model checks.

Function
--------

The top bench, with the new cases in its ``bist`` and ``telemetry`` runs,
and the tile bench passed on the RTL and on the routed netlists in every
whole run (bench and gatesim). The workload's update took 32,160 cycles at
7.5 ns on all three tops (32,159 at 6.667 ns). The 18 planted faults each
failed a run in all five top configurations.

Not run, or thin
----------------

- The boundary of the BIST pin's rule (a rise sampled at the third
  ``core_clk`` edge after a core reset ends starts BIST, one sampled
  earlier does not) is read from the RTL; the bench raises the pin 50 ns
  into a 100 ns reset and after the reset, not at that edge.
- ``nse_top`` and ``nse_top_wide`` keep three tracks of global-route
  overflow after the tree (``signoff/pending``).
- Mutant survivors 0, 10, 23, 95, 101 and 102 on both layouts of ``nse_top``
  and 4, 90, 103, 105 and 108 on ``nse_top_wb512``, as in release 1.6
  (``runs/nse_top_mutants.rst``).
- CI (``.ci/run``) passed from a clean clone of ``e901226`` with an empty
  ``HOME`` in 16 min 27 s (987 s), beside this run's first steps, and from
  a clean clone of ``83b139c`` (the fixed flat check) in 19 min 13 s
  (1,153 s), and from a clean clone of ``c69c5b4`` (this record naming
  ``4230915``) in 20 min 38 s (1,238 s); the commits after ``83b139c``
  change the README and the run records only.
