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

*The routed top of release 1.2, 3458.88 x 2305.80 um: four tiles along the
south edge, three SRAM stacks above them (`make top-picture`). Release 1.3
changes only its wiring on Metal1 to Metal4 between the register files and
the scheduler (`runs/release_1.3_eco.png`).*

## Releases

Release 1.3 is commit `d205ee6`, the SWEEP_LIMIT interrupt (IRQ_STATUS and
IRQ_ENABLE bit 3) made on release 1.2's routed top with 18 of its spare
cells and metal alone. The RTL and bench change is `eco/release_1.3.patch`
on release 1.2's sources, which make applies to a copy; the layout takes
the difference patch `eco/release_1.3_cells.tcl`, routed on Metal1 to Metal4
with every other wire held (`runs/release_1.3_eco.rst`). No cell is added,
removed, moved or resized; Via4 and the layers above are release 1.2's, and
the revised masks are Metal1 to Metal4 and Via1 to Via3. `make signoff` from
a clean clone built the tile, release 1.2's top and the ECO top, and gave
SIGNOFF PASS for the tile (28 checks) and the ECO top (32 checks, DRC with
the kit's extra rules in) with `--record`; the own checks, the release
checks, the ECO checks and the views' checks passed on the same layouts,
and `signoff run --release` passed on both configurations (29 and 33
checks) (`runs/release_1.3.rst`).

Release 1.2 is commit `eebd9f0`, an all-layer respin of both levels with
release 1.1's function, for area and power. `make signoff` from a clean
clone gave SIGNOFF PASS for the tile (28 checks) and the top (30 checks, DRC
with the kit's extra rules in) with `--record`, and `signoff run --release`
passed at both levels (`runs/release_1.2.rst`). `make release-1.2` rebuilds
and signs it off in a work tree of its commit. One target of release 1.2 is
not met, and stays open in release 1.3: the top keeps 6 tracks of
global-route overflow after the tree, listed in `signoff/pending`.

Release 1.1 is commit `e331c40` (`runs/release_1.1.rst`) and release 1.0
commit `8f88d0a` (`runs/release_1.0.rst`). `make release-1.1` and
`make release-1.0` check each out in a work tree under `build/releases` and
run its own `make signoff` there.

## Targets and results

Figures of release 1.3 are from `make signoff` in a clean clone of the
release commit `d205ee6` (`runs/release_1.3.rst`), and those of release
1.2 from the same in a clean clone of `eebd9f0` (`runs/release_1.2.rst`).
The tile is release 1.2's in both.

| Target (the specification's) | Limit | Release 1.2 | Release 1.3 | Run |
|---|---|---|---|---|
| core_clk setup / hold, top, all modes and corners | 7.5 ns / 0 | +0.606 / +0.074 ns | +0.606 / +0.074 ns | top sign-off |
| core_clk setup / hold, tile | 7.5 ns / 0 | +0.238 / +0.044 ns | +0.238 / +0.044 ns | tile sign-off |
| setup / hold, flat over both levels | 7.5 ns / 0 | +0.354 / +0.073 ns | +0.354 / +0.073 ns | own checks, flat timing |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.384 / +0.443 ns in every instance | +0.384 / +0.443 ns in every instance | own checks, flat timing |
| tile outputs from the tile's mean clock arrival, slow corner | 0.8 ns (output delay 6.475 ns) | met, +0.238 ns worst of the tile | met (the same tile) | tile sign-off |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 (16 cycles at 14) | 18.3 | tile sign-off, bench |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | 32,160 | top sign-off, bench (workload) |
| east port latency | 4 cycles | 4 | 4 | top sign-off, bench (workload) |
| cell area, top (spare cells in) | 775,000 um2 (goal) | 768,845 um2 | 768,845 um2 | top sign-off, goals |
| cell area, tile (spare cells in) | 299,539 um2 (goal) | 296,315 um2 | 296,315 um2 | tile sign-off, goals |
| power, top with four tiles, workload | 116.0 mW (goal) | 108.9 mW | 108.9 mW | top sign-off, goals |
| power, tile | 17.36 mW (goal) | 17.00 mW | 17.00 mW | tile sign-off, goals |
| clock power of the top's own cells | | 9.2 mW of 40.9 | 9.2 mW of 40.9 | top sign-off, power |
| die area, tile / top | 506,000 / 7,990,000 um2 | 505,009 / 7,975,486 um2 | 505,009 / 7,975,486 um2 | sign-off goals |
| static IR drop, tile / top | 1% / 2% | 0.66 / 0.96 mV | 0.66 / 0.96 mV | sign-off ir |
| flow's final slack against sign-off's, same layout (setup / hold) | 0.10 / 0.05 ns | 0.000 / 0.000 ns at both levels | 0.000 / 0.000 ns at both levels | release checks |
| global-route overflow after the tree, top | none | 6 tracks on 6 edges (miss) | release 1.2's (miss, no new global route) | flow log, pending |
| longest core_clk scan chain | 760 flops | 692 | 693 | own checks, scan shift |
| spare cells, top / tile | about 450 in 28 / 200 in 10 clusters | 560 in 35 / 160 in 10 | 18 used in 4 clusters; 31 of 35 keep every kind | release checks |
| farthest logic cell from a spare cluster, top / tile | 400 um | 385 / 211 um | 385 / 211 um (814 um to a cluster that keeps every kind) | release checks |
| cells added, removed, moved, resized (goal) | 0 | | 0, 0, 0, 0 | ECO sign-off, frozen |
| nets rerouted (goal, from the patch) | 50 | | 48 | ECO sign-off, frozen |
| revised masks | Metal1 to Metal4, Via1 to Via3 | all layers | Metal1 to Metal4, Via1 to Via3 | frozen, mask comparison |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean at both levels | clean (ECO top; the tile as before) | sign-off |
| mutants caught, top | 26 of 30, 14 of 20 control | 27, 17 | 27, 17; 18 of 18 planted faults of the new bits | sign-off mutants, faults |

## RTL changes since the freeze

The RTL was frozen at commit `cdc39d4`. Since then it changed in `5dca1a7`
(BIST ignores its pin while a window access is pending, after the top
bench's windows run failed on it), took release 1.1's patch (`a2ea384`),
gated the SRAM read-data registers for power (`551dcc3`, with the power
report's figures in the commit) and kept the reset bypass selects as kit
cells (`5e78d84`, after sign-off's crossings check failed). Release 1.3's
change is not in `rtl/`: it stays a patch (`eco/release_1.3.patch`) until
the next all-layer release folds it in. Any further change needs a reason
from a report, a review finding or a failing test, written in its commit
message.

## Closed and open

Closed:

- Release 1.3 signed off: SIGNOFF PASS in whole runs with `--record` on the
  layouts that `make signoff` builds from a clean clone of `d205ee6` (the
  tile, 28 checks; the ECO top, 32 checks, DRC with the kit's extra rules,
  LVS, equiv and rtl against the patched RTL, frozen, goals and 18 planted
  faults), with release 1.2's area and power goals met (768,845 um2 against
  775,000; 108.9 mW against 116.0); then `signoff run --release` on both
  configurations (29 and 33 checks).
- The ECO's own goals and checks: no cell added, removed, moved or resized,
  48 nets rerouted against a goal of 50 set from the patch, Via4 and above
  unchanged (sign-off's frozen check), the revised masks listed by a
  layer-by-layer comparison of the two GDS files (`make eco-checks`), and
  the ECO top's abstract equal to release 1.2's pin by pin.
- Own checks on the ECO top: reset on the patched RTL and the routed
  netlists, scan shift through all 20 chains (221 and 693 flops on the two
  chains that took the new flops), flat timing with the loop slack of all
  four tiles; release checks (correlation, spare report, cell classes).
- The new bits: the patched top bench's run sweep_limit covers every case
  of the plan, the bench passes on the ECO netlist (gatesim), and each of 18
  planted faults of the new bits fails a run (sign-off faults).
- The hand-off views of release 1.3 with their pin, timing and model checks
  (`make views-release-1.3`, `make views-check-release-1.3`).
- Release 1.2 stays signed off (`runs/release_1.2.rst`). `make release-1.2
  THREADS=8` was tried in this checkout and ended with exit 0 in 61 min (the
  tile had been built before in the same work tree by release 1.2's own
  targets): in its work tree of `eebd9f0` it signed off the tile (SIGNOFF
  PASS, 27 checks) and release 1.2's top, rebuilt to the release's final DEF
  byte for byte (SIGNOFF PASS, 29 checks), and its own checks, release
  checks and views passed. The lock is not applicable there, since the work
  tree does not stand beside the locked limits.
- The tile bench now checks the pair outputs zero in every cycle without a
  valid pair, latency runs included; with the top's control mutant 95 put
  into the tile by hand, every tile run fails.
- CI passed from a clean clone of `900743d` with an empty `HOME` in 13 min
  55 s; it now also runs the lock, design, bench and mutants checks of the
  ECO's patched copy.

Open (`signoff/pending`, the project's own row, release 1.2's):

- Global-route overflow after the tree: 6 tracks on 6 gcell edges, one
  track each and none short of real tracks, all beside the east end of the
  channel between u_mb2 and u_mb3. A metal-only release cannot change it;
  detailed routing is clean (`runs/nse_top_respin.rst`).

Also open or thin:

- Mutant 95 still survives in the top's mutant runs, which run the top's
  benches only and cannot see the tile's pair outputs; the tile bench now
  fails on the same change in the tile. 0, 10, 23, 101 and 104 survive as in
  release 1.2 (`runs/nse_top_mutants.rst`).
- The copy-enable faults are caught at one reset position of the crossing
  sweep only, with a margin of a few nanoseconds of the core reset's delay.
- 4 of the top's 35 spare clusters no longer hold a cell of every kind; the
  farthest logic cell lies 814 um from one that does, near the APB register
  file where the next change is likely.
- Tie cells: 1,254 at the top (the plan's 420 cannot be reached at a fanout
  of eight); the tree was not rebuilt for power beyond the SRAM clock taps;
  the hold buffers vary by up to 2,700 between layouts; the chains are
  stitched after the first global placement (`runs/release_1.2.rst`).
- `make release-1.0` was not tried.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed vectors against the model, runs the model's float
check, the lock, design and bench checks of both levels at both grades,
coverage and mutants of both levels, the tile's flow through placement with
its checks and equivalence, the tile to GDS and views, the top through
placement with its checks and equivalence, and the early sign-off of both
levels.

`make signoff` builds both levels from a clean checkout to GDS at 6.667 ns,
runs the whole sign-off of the tile and the top against the 150 MHz grade's
limits (`nse_tile_150`, `nse_top_150`) and then against the specification's
(`nse_tile`, `nse_top`) with `--record`, then the own checks at both
periods, the release checks (flow-to-sign-off correlation, spare report,
area and power by class), the abstract check against release 1.2's pins,
the hand-off views of release 1.4 with their checks, and last
`signoff run --release` on all four configurations. `make release-1.3`
rebuilds release 1.3 in a work tree of its commit. `make help` lists the
other targets.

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
| `tests/faults/` | planted faults of release 1.3's new bits, for sign-off's faults check |
| `flow/` | constraints and the layout hooks of each level |
| `scripts/` | our own checks (floorplan, flow, flat timing, correlation, spares, cell classes, masks, abstracts), the ECO's splice and picture, and the hand-off view scripts |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `eco/` | release 1.3: the patch of the RTL and top bench, and the layout's difference patch |
