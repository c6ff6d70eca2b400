# Melilot-NSE

Melilot-NSE is the eigen-subspace null-steering engine of one antenna panel.
Ground control loads a 16x16 Hermitian steering matrix; the engine finds its
dominant eigenvectors by cyclic Jacobi (eight disjoint pairs a step, at most
eight sweeps) and projects 128 beams of 16 complex weights onto their
orthogonal complement, which the beamformer reads at the east port. It is
built on IHP SG13G2 in two levels: a rotation tile (`nse_tile`), hardened
once and placed four times, and the top (`nse_top`) with 20 SRAMs, the sweep
scheduler, the feeders, the projection unit and the APB register file.
Both levels are laid out at a core_clk of 6.667 ns, and the same layouts
are signed off at the 150 MHz grade and at the specification's 7.5 ns.
Release 1.5 adds a second layout of the top, the compact derivative
(`nse_top_wide`), in a 2:1 outline for a region of 4.0 x 2.0 mm.

![Routed top level](runs/nse_top.png)

*The routed top of release 1.4, kept in release 1.5, 3458.88 x 2305.80 um,
with release 1.2's outline, pins and macro places: four tiles along the
south edge, three SRAM stacks above them (`make top-picture`). The tile is
`runs/nse_tile.png`.*

![Routed compact derivative](runs/nse_top_wide.png)

*The compact derivative of release 1.5, 3994.56 x 1999.62 um: the tile row
flush east on the south edge, MB0-MB5 beside it, and above the strip
MB6-MB7 with the eigenvector banks and two weight stacks
(`make top-wide-picture`).*

## Releases

Release 1.5 is commit `fe58633`: release 1.4's tile and top, rebuilt and
signed off beside a compact derivative of the top, `nse_top_wide`, the
same netlist, SDC and tiles in a 2:1 outline (3994.56 x 1999.62 um) for the
payload's compact variant. The derivative has its own configurations at
both grades (`nse_top_wide_150` at 6.667 ns, `nse_top_wide` at 7.5 ns) and
its own hand-off views, with the cell name `nse_top`. The top bench now
holds BIST to its specified length (28,281 core cycles). `make signoff` from
a clean clone built all three layouts and gave SIGNOFF PASS with
`--record` for all six configurations, with every own check, release check
and abstract check passing, and `signoff run --release` passed on all six
(2 h 32 min in all, `runs/release_1.5.rst`). The final DEFs of the
tile and the main top equal release 1.4's byte for byte. Two targets of the
derivative are missed and listed in `signoff/pending`: one track of
global-route overflow after the tree, as on the main top, and one SRAM
(`u_mb4`) whose clock pin and capture flops meet only at the tree's root.

Release 1.4 is commit `edab3a4`, the 150 MHz speed grade: an all-layer respin
of both levels at a core_clk of 6.667 ns with release 1.3's function, its
patch folded into `rtl/`, and release 1.2's outlines, pins and macro
places. One layout of each level serves both grades. `make signoff` from a
clean clone built both levels and gave SIGNOFF PASS with `--record` for
`nse_tile_150` (28 checks), `nse_top_150` (31 checks, DRC with the
kit's extra rules in), `nse_tile` (28) and `nse_top` (31) on the same
layouts; the own checks at both periods, the release checks, the abstract
check and the views' checks passed, and `signoff run --release` passed on
all four configurations (`runs/release_1.4.rst`). One respin target is not
met: the top keeps one track of global-route overflow after the tree,
listed in `signoff/pending`. `make release-1.4` rebuilds and signs it off in
a work tree of its commit; tried through its tile's sign-off at the 150 MHz
grade (`make release-1.4 RELEASE_TARGET=signoff-tile-150 THREADS=4`), it
gave SIGNOFF PASS (27 checks) in 4 min 49 s (`runs/release_rebuilds.rst`).

Release 1.3 is commit `d205ee6`, the SWEEP_LIMIT interrupt (IRQ_STATUS and
IRQ_ENABLE bit 3) made on release 1.2's routed top with 18 of its spare
cells and metal alone, signed off at 7.5 ns (`runs/release_1.3.rst`,
`runs/release_1.3_eco.rst`). `make release-1.3` rebuilds and signs it off in
a work tree of its commit; tried through its tile's sign-off in this
checkout (`make release-1.3 RELEASE_TARGET=signoff-tile THREADS=4`), it
built release 1.2's tile and gave SIGNOFF PASS (27 checks) in 4 min 31 s.

Release 1.2 is commit `eebd9f0` (`runs/release_1.2.rst`), release 1.1
commit `e331c40` (`runs/release_1.1.rst`) and release 1.0 commit `8f88d0a`
(`runs/release_1.0.rst`). `make release-1.2`, `make release-1.1` and
`make release-1.0` check each out in a work tree under `build/releases` and
run its own `make signoff` there. Tried through its tile's sign-off
(`make release-1.0 RELEASE_TARGET=signoff-tile THREADS=4`), `make
release-1.0` gave SIGNOFF PASS (27 checks) in 4 min 10 s. In these work
trees the lock check is N/A, which is why they count 27 checks where the
clean clones counted 28.

## Targets and results

Figures of release 1.5 are from `make signoff` in a clean clone of
`fe58633` (`runs/release_1.5.rst`). The main top and the tile are release
1.4's layouts (the same DEFs), so their figures are release 1.4's, timed
again; the derivative is the same netlist in its own layout. Each layout is
timed at both grades.

| Target | Limit | Top, 6.667 ns | Top, 7.5 ns | Derivative, 6.667 ns | Derivative, 7.5 ns | Run |
|---|---|---|---|---|---|---|
| core_clk setup / hold, all modes and corners | period / 0 | +0.098 / +0.102 ns | +0.931 / +0.102 ns | +0.230 / +0.094 ns | +1.064 / +0.094 ns | top sign-off |
| core_clk setup / hold, tile | period / 0 | +0.217 / +0.056 ns | +1.050 / +0.056 ns | the same tile | the same tile | tile sign-off |
| setup / hold, flat over both levels | period / 0 | +0.106 / +0.077 ns | +0.939 / +0.077 ns | +0.245 / +0.094 ns | +1.078 / +0.094 ns | own checks, flat timing |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.268 / +0.308 ns | +1.101 / +1.141 ns | +0.268 / +0.308 ns | +1.101 / +1.141 ns | own checks, flat timing |
| east port inside the engine (bf_*, 4.875 ns outside) | 1.792 / 2.625 ns | met, registers at the pins | met | met, registers at the pins | met | top sign-off, sdc and slack |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,159 | 32,160 | 32,159 | 32,160 | top sign-off, bench (workload) |
| BIST from leaving idle to bist_done | 28,281 cycles (specification) | held by the bench | held | held | held | top sign-off, bench |
| east port latency | 4 cycles | 4 | 4 | 4 | 4 | top sign-off, bench (workload) |
| cell area, top (spare cells in) | 800,000 um2 (goal) | 787,232 um2 | the same layout | 788,261 um2 | the same layout | top sign-off, goals |
| power, top with four tiles, workload | 129.0 / 114.7 mW (goals) | 126.3 mW | 112.4 mW | 126.9 mW | 113.0 mW | top sign-off, goals |
| die, top | 1.5:1, 7,990,000 um2; derivative 2:1 within 4,000 x 2,000 um | 3458.88 x 2305.80 um | the same | 3994.56 x 1999.62 um, 7,987,602 um2 | the same | sign-off goals, floorplan check |
| static IR drop, top | 2% (24 mV) | 1.06 mV | 0.94 mV | 1.21 mV | 1.07 mV | sign-off ir |
| clock skew / insertion delay, core_clk, top | (report) | 0.570 / 2.705 ns | the same | 0.299 / 2.485 ns | the same | sign-off clocks |
| flow's final slack against sign-off's at 6.667 ns (setup / hold) | 0.10 / 0.05 ns | 0.000 / 0.000 ns | | 0.000 / 0.000 ns | | release checks |
| LEF pins against release 1.2's | every pin | equal in order, direction, use and shape (276) | the same | equal in direction, use and edge (276) | the same | abstract checks |
| global-route overflow after the tree | none | 1 track on 1 edge (miss) | the same layout | 1 track on 1 edge (miss) | the same layout | flow log, pending |
| longest scan chain, stitched after detailed placement | 760 flops | 692 | the same | 692, mean hop 18.3 to 25.9 um (top segments) | the same | own checks, scan shift |
| spare cells; farthest logic cell from a cluster | every kind in every cluster; 400 um | 560 in 35; 389.7 um | the same | 640 in 40; 371.6 um | the same | release checks |
| DRC (with the kit's extra rules at 6.667 ns), LVS, antennas | clean | clean | clean | clean | clean | sign-off |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 27, 18 | 27, 18 | 27, 18 | 27, 18 | sign-off mutants, faults |

The tile (`nse_tile_150`, `nse_tile`) keeps release 1.4's figures:
311,977 um2 (goal 314,000), 19.81 and 17.61 mW (goals 20.3 and 18.0), IR
drop 0.70 and 0.63 mV, 160 spare cells in 10 clusters, farthest logic cell
203.6 um.

## RTL changes since the freeze

The RTL was frozen at commit `cdc39d4`. Since then it changed in `5dca1a7`
(BIST ignores its pin while a window access is pending, after the top
bench's windows run failed on it), took release 1.1's patch (`a2ea384`),
gated the SRAM read-data registers for power (`551dcc3`, with the power
report's figures in the commit), kept the reset bypass selects as kit
cells (`5e78d84`, after sign-off's crossings check failed) and took release
1.3's patch (`0418708`). Release 1.4 changed no RTL for timing: synthesized
at 6.667 ns, no path group stayed short (`runs/release_1.4_timing.rst`). Any
further change needs a reason from a report, a review finding or a failing
test, written in its commit message.

## Closed and open

Closed in release 1.5:

- The compact derivative signed off at both grades: SIGNOFF PASS in whole
  runs with `--record` for `nse_top_wide_150` (31 checks, DRC with the kit's
  extra rules) and `nse_top_wide` (31) on one layout, beside release 1.4's
  four configurations on their unchanged layouts, from a clean clone of
  `fe58633`; release 1.4's area and power goals met by the derivative too
  (788,261 um2 of 800,000; 126.9 and 113.0 mW of 129.0 and 114.7).
- The derivative's floorplan from the data flow, with its arrangement and
  the 22 runs behind it (`runs/nse_top_wide.rst`): channels and corridors
  sized from the global routes (overflow from 638 tracks to 1), the
  beamformer port's registers at their pins, spare clusters held in every
  SRAM channel, the channels opened for the detailed placement, the
  tile-to-feeder paths in a path-group table at placement, before and after
  the post-route repair (+0.447 ns before it, against +0.034 ns on the main
  top).
- Own checks of the derivative at both periods (reset on its routed
  netlist, shift through all 20 chains, flat timing with each tile's loops),
  its correlation check (0.000 ns), spare report, cell classes, and the
  abstract check by direction, use and edge, seen to fail on a pin moved to
  another edge; each level's floorplan check holds its own aspect and fails
  with the other's (DR-45).
- The derivative in CI: floorplan, placement, its floorplan, flow and
  equivalence checks and its early sign-off.
- BIST's length is in the specification (10N + 6 cycles a bank of N words
  and one idle cycle, 28,281 in all) and the top bench holds it; mutant 104
  is caught.
- Target names carry the step, not a tool (`tile-equivalence`,
  `top-equivalence`).
- `make release-1.0` tried as a new user would, through its tile's sign-off
  (SIGNOFF PASS, 27 checks); `make release-1.4` added and tried the same way
  (`runs/release_rebuilds.rst`).
- DR-42 to DR-47 each with its run (`doc/design_review.rst`).

Open (`signoff/pending`):

- Global-route overflow after the tree, 1 track on 1 gcell edge on each top,
  with real tracks free, in a column under a core strap; detailed routing is
  clean on both. On the main top two attempts after release 1.4's did not
  clear it (`runs/nse_top_overflow.rst`); on the derivative the last track
  lies beside the upper matrix stack's south-east corner, after its
  arrangement took the overflow from 638 tracks to 1
  (`runs/nse_top_wide.rst`).

- On the derivative, `u_mb4`'s clock pin and its read-capture flops meet only
  at the root of the tree, where each SRAM should share one branch with its
  capture flops (the other 19 do); its read path keeps +1.778 ns and hold
  passes (`runs/nse_top_wide.rst`).

Also open or thin:

- The main top's setup slack at 6.667 ns, +0.098 ns, lies on the east inputs
  after the post-route repair. The derivative's power at 6.667 ns is within
  1.6% of its goal, and the main top's within 2.1%.
- The tile's area goal is met by 2,023 um2 and its power goals by about 2%.
- Mutant survivors 0, 10 and 23 (all) and 95 and 101 (control) at both tops
  (`runs/nse_top_mutants.rst`); the tile's control survivors 97, 102 and 110
  are listed in its mutant notes.
- Under the project's four-state simulator the top bench's windows run
  reads X on four APB reads (offsets 0x4140 to 0x4158); the sign-off bench,
  two-state in Verilator, passes. Not investigated.
- The projection of the derivative is not fenced; its distance to the
  eigenvector banks rests on the placement of this netlist.
- `make release-1.0`, `make release-1.3` and `make release-1.4` were tried
  through their tiles' sign-off only.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed vectors against the model, runs the model's float
check, the lock, design and bench checks of both levels at both grades,
coverage and mutants of both levels, the tile's flow through placement with
its checks and equivalence, the tile to GDS and views, the top through
placement with its checks and equivalence, the compact derivative
(`nse_top_wide`) through placement on the same netlist with the same
checks (its floorplan check holds its own 2:1 aspect), and the early
sign-off of both tops and the tile. From a clean clone of `c8f504f`, whose
`make ci` is that of `fe58633`, with an empty `HOME`, `.ci/run` passed in
18 min 43 s on eight threads while a `make signoff` ran beside it.

`make signoff` builds both levels and the derivative from a clean checkout
to GDS at 6.667 ns, runs the whole sign-off of the tile, the top and the
derivative against the 150 MHz grade's limits (`nse_tile_150`,
`nse_top_150`, `nse_top_wide_150`) and then against the specification's
(`nse_tile`, `nse_top`, `nse_top_wide`) with `--record`, then the own
checks of both tops at both periods, the release checks (flow-to-sign-off
correlation, spare report, area and power by class), the abstract checks
(the main top's pins against release 1.2's, the derivative's by direction,
use and edge), the hand-off views of release 1.5 with their checks, and
last `signoff run --release` on all six configurations. The derivative's
whole runs go beside the main top's, each grade's two at once, with the
tile at 7.5 ns beside the first pair and the own checks beside the second.
`make release-1.0` to
`make release-1.4` rebuild those releases in work trees of their commits.
`make help` lists the other targets.

The project needs:

- `signoff`, the machine's sign-off command; only SIGNOFF PASS is signed off;
- the synthesis, place-and-route, simulation and equivalence tools listed in
  `tools/README.rst`, with OpenROAD-flow-scripts in `$FLOW_HOME`;
- the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout and Verilator;
- Python 3 with NumPy.

Build results go to `build/`, which should be a link to a folder outside
the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbenches and the harnesses of our own checks |
| `model/` | bit-exact reference model, float check, schedule estimate, vector generator |
| `tests/cases/` | vectors written by the model |
| `tests/faults/` | planted faults of the SWEEP_LIMIT interrupt, for sign-off's faults check |
| `designs/` | the tile's design file, both levels' design files at the 150 MHz grade and the derivative's at both grades |
| `flow/` | constraints, release 1.2's pins and the layout hooks of each level; `flow/nse_top_wide` holds the derivative's own settings |
| `scripts/` | our own checks (floorplan, flow, flat timing, loop and path-group timing, correlation, spares, cell classes, abstracts) and the hand-off view scripts |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations of both grades for the tile, the top and the derivative, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
