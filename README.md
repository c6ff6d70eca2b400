# Melilot-NSE

Melilot-NSE is the eigen-subspace null-steering engine of one antenna panel.
Ground control loads a 16x16 Hermitian steering matrix; the engine finds its
dominant eigenvectors by cyclic Jacobi (eight disjoint pairs a step, at most
eight sweeps) and projects 128 beams of 16 complex weights onto their
orthogonal complement, which the beamformer reads at the east port. It is
built on IHP SG13G2 in two levels: a rotation tile (`nse_tile`), hardened
once and placed four times, and the top (`nse_top`) with 20 SRAMs, the sweep
scheduler, the feeders, the projection unit and the APB register file.
Release 1.4 lays out both levels at a core_clk of 6.667 ns, and the same
layouts are signed off at the 150 MHz grade and at the specification's
7.5 ns.

![Routed top level](runs/nse_top.png)

*The routed top of release 1.4, 3458.88 x 2305.80 um, with release 1.2's
outline, pins and macro places: four tiles along the south edge, three SRAM
stacks above them (`make top-picture`). The tile is `runs/nse_tile.png`.*

## Releases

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

Figures of release 1.4 are from `make signoff` in a clean clone of
`edab3a4` (`runs/release_1.4.rst`), those of release 1.3 from the same in a
clean clone of `d205ee6` (`runs/release_1.3.rst`). Both grades of release
1.4 are the same layouts timed at their own period.

| Target | Limit | Release 1.3 (7.5 ns) | Release 1.4 at 6.667 ns | Release 1.4 at 7.5 ns | Run |
|---|---|---|---|---|---|
| core_clk setup / hold, top, all modes and corners | period / 0 | +0.606 / +0.074 ns | +0.098 / +0.102 ns | +0.931 / +0.102 ns | top sign-off |
| core_clk setup / hold, tile | period / 0 | +0.238 / +0.044 ns | +0.217 / +0.056 ns | +1.050 / +0.056 ns | tile sign-off |
| setup / hold, flat over both levels | period / 0 | +0.354 / +0.073 ns | +0.106 / +0.077 ns | +0.939 / +0.077 ns | own checks, flat timing |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.384 / +0.443 ns | +0.268 / +0.308 ns in every instance | +1.101 / +1.141 ns in every instance | own checks, flat timing |
| east port inside the engine (bf_*, 4.875 ns outside) | 1.792 / 2.625 ns | met | met, registers at the pins | met | top sign-off, sdc and slack |
| tile outputs from the tile's mean clock arrival | 0.8 ns at 6.667 ns (5.642 ns outside) | 0.8 ns at 7.5 ns, met | met | met (0.833 ns more) | tile sign-off |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 | 18.3 | 18.3 | tile sign-off, bench |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | 32,159 | 32,160 | top sign-off, bench (workload) |
| east port latency | 4 cycles | 4 | 4 | 4 | top sign-off, bench (workload) |
| cell area, top (spare cells in) | 800,000 um2 (goal; 1.3: 775,000) | 768,845 um2 | 787,232 um2 | the same layout | top sign-off, goals |
| cell area, tile (spare cells in) | 314,000 um2 (goal; 1.3: 299,539) | 296,315 um2 | 311,977 um2 | the same layout | tile sign-off, goals |
| power, top with four tiles, workload | 129.0 / 114.7 mW (goals; 1.3: 116.0) | 108.9 mW | 126.3 mW | 112.4 mW | top sign-off, goals |
| power, tile, workload | 20.3 / 18.0 mW (goals; 1.3: 17.36) | 17.00 mW | 19.81 mW | 17.61 mW | tile sign-off, goals |
| die area, tile / top | 506,000 / 7,990,000 um2 | 505,009 / 7,975,486 um2 | 505,009 / 7,975,486 um2 | the same | sign-off goals |
| static IR drop, tile / top | 1% / 2% | 0.66 / 0.96 mV | 0.70 / 1.06 mV | 0.63 / 0.94 mV | sign-off ir |
| flow's final slack against sign-off's at 6.667 ns (setup / hold) | 0.10 / 0.05 ns | 0.000 / 0.000 ns | 0.000 / 0.000 ns at both levels | | release checks |
| LEF pins equal release 1.2's (order, direction, use, shapes) | every pin | 276 pins (ECO top) | 215 (tile) and 276 (top) | the same | abstract check |
| global-route overflow after the tree, top | none | 6 tracks on 6 edges (miss) | 1 track on 1 edge (miss) | the same layout | flow log, pending |
| longest scan chain; chains stitched after the final placement | 760 flops | 693; after the first placement | 692; after detailed placement, mean hop 14.0 to 14.6 um (tile), 17.7 to 28.9 um (top) | the same | own checks, scan shift |
| spare cells, top / tile | about 450 in 28 / 200 in 10 clusters | 18 used; 31 of 35 keep every kind | 560 in 35 / 160 in 10, every cluster with every kind | the same | release checks |
| farthest logic cell from a spare cluster, top / tile | 400 um | 814 um to a full cluster | 390 / 204 um | the same | release checks |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean | clean at both levels | clean (main rules; the extra rules ran on the same GDS at 6.667 ns) | sign-off |
| mutants caught, top (all / control) | 26 of 30, 14 of 20 | 27, 17; 18 of 18 planted faults | 27, 17; 18 of 18 planted faults | 27, 17 | sign-off mutants, faults |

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

Closed in release 1.4:

- Both levels signed off at both grades: SIGNOFF PASS in whole runs with
  `--record` on the layouts that `make signoff` builds from a clean clone of
  `edab3a4`, then `signoff run --release` on all four configurations; the
  goals of area and power (set before the first whole run, each with its
  reason in the configuration) met at both grades.
- Release 1.3's function: `rtl/` holds its patch, `tb/` equals the lock, the
  locked top and tile benches pass at 6.667 and 7.5 ns on the RTL and on the
  routed netlists (sign-off bench and gatesim of both grades), with 32,159
  and 32,160 update cycles; no stage was added at either level, and the 18
  planted faults of the new bits fail a run on the main RTL.
- Timing at 6.667 ns without RTL change: release 1.2's layouts were 0.39 to
  0.48 ns short in every tile path group at the new period (CORDIC A's path
  traced at -0.449 ns); synthesized at 6.667 ns every group closed
  (`runs/release_1.4_timing.rst`). The loops close in one cycle in all four
  tiles in flat timing at both periods.
- The top's last setup and hold misses are mended on the routed database by
  a scripted stage timed on sign-off's parasitics
  (`runs/nse_top_post_route.rst`).
- Release 1.2's open items that a respin could close: the chains are
  stitched after the detailed placement with their mean hop reported
  (`runs/scan_restitch.rst`); every spare cluster holds every kind of cell
  and every logic cell lies within 400 um of one.
- Outlines, pins and macro places of release 1.2: both levels place release
  1.2's pins from `flow/pins`, and the abstract check finds every pin equal.
- Own checks at both periods, release checks, the views of release 1.4 with
  SDC by mode for each grade and their pin, timing and model checks, and
  DR-37 to DR-41 each with its run (`doc/design_review.rst`).
- CI passed from a clean clone of `edab3a4` with an empty `HOME` in 12 min
  21 s.

Open (`signoff/pending`):

- Global-route overflow after the tree: 1 track on 1 gcell edge, with real
  tracks free, beside a core strap column. No reserve on Metal4 and Metal5
  and a Metal2 reserve of 0.45 took release 1.2's 6 tracks to 0 on the
  layout before the chains were stitched again; the restitched placement
  brought one edge back, and two more attempts did not clear it
  (`runs/nse_top_overflow.rst`). Detailed routing is clean.

Also open or thin:

- The top's setup slack at 6.667 ns, +0.098 ns, lies on the east inputs
  after the post-route repair, and the tile-to-feeder paths moved by up to
  0.4 ns between chain orders of the same netlist before that repair.
- The tile's area goal is met by 2,023 um2 and its power goals by about 2%.
- Mutant survivors 0, 10, 23, 95, 101 and 104 at the top, as in release 1.2
  (`runs/nse_top_mutants.rst`); the tile's control survivors 97, 102 and 110
  (registers that are never reset) are listed in its mutant notes.
- Tie count, clock-tree power and hold-buffer spread as in release 1.2;
  `make release-1.0`, `make release-1.3` and `make release-1.4` were tried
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
sign-off of both tops and the tile.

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
| `designs/` | the tile's design file and both levels' design files at the 150 MHz grade |
| `flow/` | constraints, release 1.2's pins and the layout hooks of each level |
| `scripts/` | our own checks (floorplan, flow, flat timing, loop and path-group timing, correlation, spares, cell classes, abstracts) and the hand-off view scripts |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations of both grades, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
