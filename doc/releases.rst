Release notes
=============

Melilot-NSE is the eigen-subspace null-steering engine of one antenna
panel. Ground control loads a 16x16 Hermitian steering matrix, and the
engine finds its dominant eigenvectors by cyclic Jacobi (eight disjoint
pairs a step, at most eight sweeps) and projects 128 beams of 16 complex
weights onto their orthogonal complement, which the beamformer reads at the
east port. It is built on IHP SG13G2 in two levels. The rotation tile
(``nse_tile``) is hardened once and placed four times, and the top
(``nse_top``) holds 20 SRAMs, the sweep scheduler, the feeders, the
projection unit and the APB register file.

Every release is a commit, and its results are in the run records named
with it. From release 1.4 both levels are laid out at a core_clk of
6.667 ns, and the same layouts are signed off at the 150 MHz grade and at
the specification's 7.5 ns.

Release 1.8
-----------

Release 1.8 mends one RTL defect of the top and lays out all three tops
again on the new RTL, with release 1.4's tile. The west port decided
``up_ready`` a cycle ahead by counting a word at every edge where it was
high, offered or not; with 1,023 words taken it then fell and rose in
turn, and a sender offering one word at every second edge, in step with
it, never had its 1,024th word taken, so the upload stayed armed and START
was refused. The count now takes the word of the next edge only when
``up_valid`` is high there. The top bench's ``upload`` run gained paced and
random senders, each held to ``up_ready`` high at every edge until its last
word; it failed on release 1.7's RTL. The new layouts left no global-route
overflow after the tree on the main top (three tracks in release 1.7); the
compact derivative keeps three.

Release 1.8 is signed off at commit ``1bd8f5e``: ``make -k signoff
THREADS=8`` in a clean clone of it gave SIGNOFF PASS for all seven
configurations with ``--record`` and then ``--release``, with every own,
release, abstract and view check passing, and ended with exit 0. The
README gives the figures and ``runs/release_1.8.rst`` the clean-clone runs
behind them.

Release 1.7
-----------

Release 1.7 mends two RTL defects of the top and lays out all three tops
again on the new RTL, with release 1.4's tile. A ``bist_start`` held high
through a core reset (or high from power-up, or raised during the reset)
read as a rise after it and started BIST, which overwrote the loaded
matrix; the pin's history now has no reset. RESULT's rank loaded while the
sort ran, before RESULT's other fields; it now loads with them. Each
defect has a case in the top bench (runs ``bist`` and ``telemetry``) that
failed on release 1.6's RTL. The own flat-timing check now fails on
negative worst setup (slow corner) and hold (both corners), counts the
ports from the top's own registers, and is seen failing on inputs made to
fail.

The documents were corrected where they said what the design does not do
(the flags that clear when START is accepted, transfers at a core reset's
entry, the conjugated copies, window reads under requests every cycle) and
completed where a reader had to guess (CONTROL with no or several command
bits, STATUS after a core reset, RESULT's and EIGENVALUE's contents,
BIST_RESULT, irq's timing and events, ``bist_done`` and ``bist_fail``,
``up_ready``, the first APB edge after a reset, the eigenvector window
after a core reset, the tile's pivot rules, and the update count's phase).

Release 1.7 is signed off at commit ``4230915``: ``make -k signoff
THREADS=8`` in a clean clone of it gave SIGNOFF PASS for all seven
configurations with ``--record`` and then ``--release``, with every own,
release, abstract and view check passing, and ended with exit 0. The
layouts and every sign-off input are those of commit ``e901226``;
``dae3877`` and ``6bf9a47`` change the own flat-timing check alone. The
figures below are from that run, and ``runs/release_1.7.rst`` gives the
clean-clone runs behind them.

================================= ================= ================= ===================
Target (limit)                    ``nse_top``       ``nse_top_wide``  ``nse_top_wb512``
================================= ================= ================= ===================
setup at 6.667 / 7.5 ns (period)  +0.200 / +1.033   +0.198 / +1.031   -- / +0.235 ns
                                  ns                ns
hold (0)                          +0.095 ns         +0.102 ns         +0.110 ns
flat setup at 6.667 / 7.5 ns      +0.200 / +1.033   +0.198 / +1.031   -- / +0.235 ns
                                  ns                ns
full update at 7.5 ns (36,000)    32,160            32,160            32,160
cell area (800,000 um2)           776,614 um2       782,899 um2       709,191 um2
power at 6.667 / 7.5 ns           126.28 / 112.41   126.10 / 112.25   -- / 112.60 mW
(129.0 / 114.7 mW; 117.5 mW for   mW                mW
``nse_top_wb512``)
IR drop at 7.5 ns (24 mV)         1.10 mV           1.32 mV           1.31 mV
global-route overflow after the   3 tracks (miss)   3 tracks (miss)   none
tree (none)
mutants caught (26 of 30 / 14 of  27 / 17           27 / 17           29 / 16
20)
================================= ================= ================= ===================

Release 1.8 found a defect of release 1.7's top RTL: ``up_ready`` counted
a word at every edge where it was high, so a sender offering at every
second edge never had the 1,024th word of an upload taken.

Release 1.6
-----------

Release 1.6 is commit ``9e922a6``. It adds the memory derivative
``nse_top_wb512``, the engine with each weight set in two 512x64 macros
(16 SRAMs), signed off at 7.5 ns only, and lays out both of release 1.4's
tops again: their SRAM clock taps now come from the read-capture flops'
branch, and their netlist holds the weight banks in the generate scope
``g_wb256``. The tile is release 1.4's. ``runs/release_1.6.rst`` gives the
clean-clone run behind its figures: ``make -k signoff THREADS=8`` gave
SIGNOFF PASS for all seven configurations with ``--record`` and then
``--release``; memory ran short with three tops side by side, so three of
those runs were made again by hand in the same clone, and ``make`` ended
with exit 2.

================================= ================= ================= ===================
Target (limit)                    ``nse_top``       ``nse_top_wide``  ``nse_top_wb512``
================================= ================= ================= ===================
setup at 6.667 / 7.5 ns (period)  +0.181 / +1.014   +0.178 / +1.011   -- / +0.252 ns
                                  ns                ns
hold (0)                          +0.105 ns         +0.098 ns         +0.086 ns
flat setup at 6.667 / 7.5 ns      +0.184 / +1.017   +0.213 / +1.046   -- / +0.261 ns
                                  ns                ns
full update at 7.5 ns (36,000)    32,160            32,160            32,160
cell area (800,000 um2)           771,543 um2       784,989 um2       711,539 um2
power at 6.667 / 7.5 ns           125.62 / 111.82   127.11 / 113.15   -- / 112.68 mW
(129.0 / 114.7 mW; 117.5 mW for   mW                mW
``nse_top_wb512``)
IR drop at 7.5 ns (24 mV)         0.87 mV           2.99 mV           1.33 mV
global-route overflow after the   1 track (miss)    1 track (miss)    1 track (miss)
tree (none)
mutants caught (26 of 30 / 14 of  27 / 17           27 / 17           29 / 16
20)
================================= ================= ================= ===================

Release 1.7 found two defects of release 1.6's top RTL: a ``bist_start``
held high through a core reset started BIST after it, which overwrote the
loaded matrix, and RESULT's rank loaded before its other fields. Its flat
timing printed the whole design's slack without judging it.

Release 1.5
-----------

Release 1.5 is commit ``fe58633``. It holds release 1.4's tile and top,
rebuilt and signed off, beside a compact derivative of the top
(``nse_top_wide``). The derivative is the same netlist, SDC and tiles in a
2:1 outline of 3994.56 x 1999.62 um, for the payload's compact variant and
a region of 4.0 x 2.0 mm. It has its own configurations at both grades
(``nse_top_wide_150`` at 6.667 ns, ``nse_top_wide`` at 7.5 ns) and its own
hand-off views, with the cell name ``nse_top``. The top bench now holds
BIST to its specified length (28,281 core cycles).

``make signoff`` from a clean clone built all three layouts and gave
SIGNOFF PASS with ``--record`` for all six configurations. Every own check,
release check and abstract check passed, and ``signoff run --release``
passed on all six (2 h 32 min in all, ``runs/release_1.5.rst``). The final
DEFs of the tile and the main top equal release 1.4's byte for byte.

The main top is release 1.4's routed top, kept in release 1.5. It measures
3458.88 x 2305.80 um and has release 1.2's outline, pins and macro places,
with four tiles along the south edge and three SRAM stacks above them
(``runs/nse_top.png``, written by ``make top-picture``). The tile's picture
is ``runs/nse_tile.png``. In the derivative the tile row lies flush east on
the south edge with MB0-MB5 beside it, and above the strip lie MB6-MB7 with
the eigenvector banks and two weight stacks (``runs/nse_top_wide.png``,
written by ``make top-wide-picture``).

Two targets of the derivative are missed and listed in ``signoff/pending``:

- one track of global-route overflow after the tree, as on the main top
- one SRAM (``u_mb4``) whose clock pin and capture flops meet only at the
  tree's root

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures are from ``make signoff`` in a clean clone of ``fe58633``
(``runs/release_1.5.rst``). The main top and the tile are release 1.4's
layouts (the same DEFs), so their figures are release 1.4's, timed again.
The derivative is the same netlist in its own layout. Each layout is timed
at both grades.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Top, 6.667 ns
     - Top, 7.5 ns
     - Derivative, 6.667 ns
     - Derivative, 7.5 ns
     - Run
   * - core_clk setup / hold, all modes and corners
     - period / 0
     - +0.098 / +0.102 ns
     - +0.931 / +0.102 ns
     - +0.230 / +0.094 ns
     - +1.064 / +0.094 ns
     - top sign-off
   * - core_clk setup / hold, tile
     - period / 0
     - +0.217 / +0.056 ns
     - +1.050 / +0.056 ns
     - the same tile
     - the same tile
     - tile sign-off
   * - setup / hold, flat over both levels
     - period / 0
     - +0.106 / +0.077 ns
     - +0.939 / +0.077 ns
     - +0.245 / +0.094 ns
     - +1.078 / +0.094 ns
     - own checks, flat timing
   * - angle-solver loops, flat, each of four instances (A / B)
     - one cycle, no exception
     - +0.268 / +0.308 ns
     - +1.101 / +1.141 ns
     - +0.268 / +0.308 ns
     - +1.101 / +1.141 ns
     - own checks, flat timing
   * - east port inside the engine (bf_*, 4.875 ns outside)
     - 1.792 / 2.625 ns
     - met, registers at the pins
     - met
     - met, registers at the pins
     - met
     - top sign-off, sdc and slack
   * - full update (8 sweeps, rank 4, 128 beams)
     - 36,000 cycles
     - 32,159
     - 32,160
     - 32,159
     - 32,160
     - top sign-off, bench (workload)
   * - BIST from leaving idle to bist_done
     - 28,281 cycles (specification)
     - held by the bench
     - held
     - held
     - held
     - top sign-off, bench
   * - east port latency
     - 4 cycles
     - 4
     - 4
     - 4
     - 4
     - top sign-off, bench (workload)
   * - cell area, top (spare cells in)
     - 800,000 um2 (goal)
     - 787,232 um2
     - the same layout
     - 788,261 um2
     - the same layout
     - top sign-off, goals
   * - power, top with four tiles, workload
     - 129.0 / 114.7 mW (goals)
     - 126.3 mW
     - 112.4 mW
     - 126.9 mW
     - 113.0 mW
     - top sign-off, goals
   * - die, top
     - 1.5:1, 7,990,000 um2 (derivative 2:1 within 4,000 x 2,000 um)
     - 3458.88 x 2305.80 um
     - the same
     - 3994.56 x 1999.62 um, 7,987,602 um2
     - the same
     - sign-off goals, floorplan check
   * - static IR drop, top
     - 2% (24 mV)
     - 1.06 mV
     - 0.94 mV
     - 1.21 mV
     - 1.07 mV
     - sign-off ir
   * - clock skew / insertion delay, core_clk, top
     - (report)
     - 0.570 / 2.705 ns
     - the same
     - 0.299 / 2.485 ns
     - the same
     - sign-off clocks
   * - flow's final slack against sign-off's at 6.667 ns (setup / hold)
     - 0.10 / 0.05 ns
     - 0.000 / 0.000 ns
     -
     - 0.000 / 0.000 ns
     -
     - release checks
   * - LEF pins against release 1.2's
     - every pin
     - equal in order, direction, use and shape (276)
     - the same
     - equal in direction, use and edge (276)
     - the same
     - abstract checks
   * - global-route overflow after the tree
     - none
     - 1 track on 1 edge (miss)
     - the same layout
     - 1 track on 1 edge (miss)
     - the same layout
     - flow log, pending
   * - longest scan chain, stitched after detailed placement
     - 760 flops
     - 692
     - the same
     - 692, mean hop 18.3 to 25.9 um (top segments)
     - the same
     - own checks, scan shift
   * - spare cells, farthest logic cell from a cluster
     - every kind in every cluster, 400 um
     - 560 in 35, 389.7 um
     - the same
     - 640 in 40, 371.6 um
     - the same
     - release checks
   * - DRC (with the kit's extra rules at 6.667 ns), LVS, antennas
     - clean
     - clean
     - clean
     - clean
     - clean
     - sign-off
   * - mutants caught, top (all / control)
     - 26 of 30, 14 of 20
     - 27, 18
     - 27, 18
     - 27, 18
     - 27, 18
     - sign-off mutants, faults

The tile (``nse_tile_150``, ``nse_tile``) keeps release 1.4's figures:

- cell area 311,977 um2 (goal 314,000)
- power 19.81 and 17.61 mW (goals 20.3 and 18.0)
- IR drop 0.70 and 0.63 mV
- 160 spare cells in 10 clusters, farthest logic cell 203.6 um

Build and CI
~~~~~~~~~~~~

``make signoff`` builds both levels and the derivative from a clean
checkout to GDS at 6.667 ns. It runs the whole sign-off of the tile, the top
and the derivative against the 150 MHz grade's limits (``nse_tile_150``,
``nse_top_150``, ``nse_top_wide_150``) and then against the specification's
(``nse_tile``, ``nse_top``, ``nse_top_wide``) with ``--record``. Then come
the own checks of both tops at both periods, the release checks
(flow-to-sign-off correlation, spare report, area and power by class), the
abstract checks (the main top's pins against release 1.2's, the
derivative's by direction, use and edge), the hand-off views of release 1.5
with their checks, and last ``signoff run --release`` on all six
configurations. The derivative's whole runs go beside the main top's, each
grade's two at once, with the tile at 7.5 ns beside the first pair and the
own checks beside the second.

``make ci`` checks the committed vectors against the model and runs the
model's float check, the lock, design and bench checks of both levels at
both grades, and coverage and mutants of both levels. It takes the tile's
flow through placement with its checks and equivalence, the tile to GDS and
views, and the top through placement with its checks and equivalence. The
compact derivative is placed on the same netlist with the same checks, and
its floorplan check holds its own 2:1 aspect. Last comes the early sign-off
of both tops and the tile. From a clean clone of ``c8f504f``, whose
``make ci`` is that of ``fe58633``, with an empty ``HOME``, ``.ci/run``
passed in 18 min 43 s on eight threads while a ``make signoff`` ran beside
it.

Closed in release 1.5
~~~~~~~~~~~~~~~~~~~~~

- The compact derivative is signed off at both grades. Whole runs with
  ``--record`` gave SIGNOFF PASS for ``nse_top_wide_150`` (31 checks, DRC
  with the kit's extra rules) and ``nse_top_wide`` (31) on one layout,
  beside release 1.4's four configurations on their unchanged layouts, from
  a clean clone of ``fe58633``. The derivative meets release 1.4's area and
  power goals too (788,261 um2 of 800,000, 126.9 and 113.0 mW of 129.0 and
  114.7).
- The derivative's floorplan follows the data flow. Its arrangement and the
  22 runs behind it are in ``runs/nse_top_wide.rst``. The channels and
  corridors are sized from the global routes (overflow from 638 tracks to
  1), the beamformer port's registers sit at their pins, spare clusters are
  held in every SRAM channel, and the channels are opened for the detailed
  placement. The tile-to-feeder paths are in a path-group table at
  placement, before and after the post-route repair (+0.447 ns before it,
  against +0.034 ns on the main top).
- Own checks of the derivative pass at both periods (reset on its routed
  netlist, shift through all 20 chains, flat timing with each tile's
  loops), with its correlation check (0.000 ns), spare report and cell
  classes. Its abstract check compares pins by direction, use and edge and
  was seen to fail on a pin moved to another edge. Each level's floorplan
  check holds its own aspect and fails with the other's (DR-45).
- The derivative is in CI: floorplan, placement, its floorplan, flow and
  equivalence checks and its early sign-off.
- BIST's length is in the specification (10N + 6 cycles a bank of N words
  and one idle cycle, 28,281 in all), and the top bench holds it. Mutant
  104 is caught.
- Target names carry the step, not a tool (``tile-equivalence``,
  ``top-equivalence``).
- ``make release-1.0`` was tried as a new user would, through its tile's
  sign-off (SIGNOFF PASS, 27 checks). ``make release-1.4`` was added and
  tried the same way (``runs/release_rebuilds.rst``).
- DR-42 to DR-47 each have their run (Melilot-NSE design review).

Open at release 1.5
~~~~~~~~~~~~~~~~~~~

Listed in ``signoff/pending``:

- Global-route overflow after the tree, 1 track on 1 gcell edge on each
  top, with real tracks free, in a column under a core strap. Detailed
  routing is clean on both. On the main top two attempts after release
  1.4's did not clear it (``runs/nse_top_overflow.rst``). On the derivative
  the last track lies beside the upper matrix stack's south-east corner,
  after its arrangement took the overflow from 638 tracks to 1
  (``runs/nse_top_wide.rst``).
- On the derivative, ``u_mb4``'s clock pin and its read-capture flops meet
  only at the root of the tree, where each SRAM should share one branch with
  its capture flops (the other 19 do). Its read path keeps +1.778 ns and
  hold passes (``runs/nse_top_wide.rst``).

Also open or thin:

- The main top's setup slack at 6.667 ns, +0.098 ns, lies on the east
  inputs after the post-route repair. The derivative's power at 6.667 ns is
  within 1.6% of its goal, and the main top's within 2.1%.
- The tile's area goal is met by 2,023 um2 and its power goals by about 2%.
- Mutant survivors 0, 10 and 23 (all) and 95 and 101 (control) remain at
  both tops (``runs/nse_top_mutants.rst``). The tile's control survivors
  97, 102 and 110 are listed in its mutant notes.
- Under the project's four-state simulator the top bench's windows run
  reads X on four APB reads (offsets 0x4140 to 0x4158). The sign-off bench,
  two-state in Verilator, passes. This was not investigated.
- The projection of the derivative is not fenced, so its distance to the
  eigenvector banks rests on the placement of this netlist.
- ``make release-1.0``, ``make release-1.3`` and ``make release-1.4`` were
  tried through their tiles' sign-off only.

Release 1.4
-----------

Release 1.4 is commit ``edab3a4``, the 150 MHz speed grade. It is an
all-layer respin of both levels at a core_clk of 6.667 ns with release
1.3's function, its patch folded into ``rtl/``, and release 1.2's outlines,
pins and macro places. One layout of each level serves both grades.

``make signoff`` from a clean clone built both levels and gave SIGNOFF PASS
with ``--record`` on the same layouts for these configurations:

- ``nse_tile_150`` (28 checks)
- ``nse_top_150`` (31 checks, DRC with the kit's extra rules in)
- ``nse_tile`` (28)
- ``nse_top`` (31)

The own checks at both periods, the release checks, the abstract check and
the views' checks passed, and ``signoff run --release`` passed on all four
configurations (``runs/release_1.4.rst``). One respin target is not met.
The top keeps one track of global-route overflow after the tree, listed in
``signoff/pending``.

``make release-1.4`` rebuilds and signs off the release in a work tree of
its commit. We tried it through its tile's sign-off at the 150 MHz grade
(``make release-1.4 RELEASE_TARGET=signoff-tile-150 THREADS=4``), and it
gave SIGNOFF PASS (27 checks) in 4 min 49 s (``runs/release_rebuilds.rst``).

Release 1.3
-----------

Release 1.3 is commit ``d205ee6``. It adds the SWEEP_LIMIT interrupt
(IRQ_STATUS and IRQ_ENABLE bit 3), made on release 1.2's routed top with 18
of its spare cells and metal alone, and is signed off at 7.5 ns
(``runs/release_1.3.rst``, ``runs/release_1.3_eco.rst``).

``make release-1.3`` rebuilds and signs off the release in a work tree of
its commit. We tried it through its tile's sign-off in this checkout
(``make release-1.3 RELEASE_TARGET=signoff-tile THREADS=4``). It built
release 1.2's tile and gave SIGNOFF PASS (27 checks) in 4 min 31 s.

Releases 1.0 to 1.2
-------------------

============ ============ ==========================
Release      Commit       Run record
============ ============ ==========================
1.2          ``eebd9f0``  ``runs/release_1.2.rst``
1.1          ``e331c40``  ``runs/release_1.1.rst``
1.0          ``8f88d0a``  ``runs/release_1.0.rst``
============ ============ ==========================

``make release-1.2``, ``make release-1.1`` and ``make release-1.0`` check
each release out in a work tree under ``build/releases`` and run its own
``make signoff`` there. We tried ``make release-1.0`` through its tile's
sign-off (``make release-1.0 RELEASE_TARGET=signoff-tile THREADS=4``), and
it gave SIGNOFF PASS (27 checks) in 4 min 10 s. The lock check is N/A in
these work trees, which is why they count 27 checks where the clean clones
counted 28.

RTL changes since the freeze
----------------------------

The RTL was frozen at commit ``cdc39d4``. Since then it has changed in
these commits:

- ``5dca1a7``, BIST ignores its pin while a window access is pending, after
  the top bench's windows run failed on it
- ``a2ea384``, release 1.1's patch
- ``551dcc3``, the SRAM read-data registers gated for power, with the power
  report's figures in the commit
- ``5e78d84``, the reset bypass selects kept as kit cells, after sign-off's
  crossings check failed
- ``0418708``, release 1.3's patch

Release 1.4 changed no RTL for timing. Synthesized at 6.667 ns, no path
group stayed short (``runs/release_1.4_timing.rst``). Any further change
needs a reason from a report, a review finding or a failing test, written
in its commit message.
