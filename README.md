# Melilot-NSE

Melilot-NSE is the eigen-subspace null-steering engine of one antenna panel.
Ground control loads a 16x16 Hermitian steering matrix; the engine finds its
dominant eigenvectors by cyclic Jacobi (eight disjoint pairs a step, at most
eight sweeps) and projects 128 beams of 16 complex weights onto their
orthogonal complement, which the beamformer reads at the east port. It is
built on IHP SG13G2 at 7.5 ns in two levels: a rotation tile (`nse_tile`),
hardened once and placed four times, and the top (`nse_top`) with 20 SRAMs,
the sweep scheduler, the feeders, the projection unit and the APB register
file.

![Routed top level](runs/nse_top.png)

*The routed top of release 1.2, 3458.88 x 2305.80 um: four tiles along the
south edge, three SRAM stacks above them (`make top-picture`).*

## Releases

Release 1.2 is commit `eebd9f0`, an all-layer respin of both levels with
release 1.1's function, for area and power. `make signoff` from a clean
clone gave SIGNOFF PASS for the tile (28 checks) and the top (30 checks, DRC
with the kit's extra rules in) with `--record`; the own checks, the release
checks and the hand-off views' checks passed on the same layouts, and
`signoff run --release` passed at both levels (29 and 31 checks). One
target of the release is not met: the top keeps 6 tracks of global-route
overflow after the tree, listed in `signoff/pending` (`runs/release_1.2.rst`).

Release 1.2 takes release 1.1's sweep-energy registers into the main RTL,
clocks the SRAM wrappers' read-data registers only after a read, keeps the
reset bypass selects as kit cells, and lays both levels out again: the
flow's estimates and extraction at sign-off's RC, the tile's outputs within
0.8 ns of its clock, the top's flops on the tile chains, shared tie cells,
spare cell clusters, the SRAM clock pins taken up the tree, a tree of
buffers with spacing rules on its root nets only, and hold repaired on the
global routes. Both levels' timing views are written without input
drivers. The outlines,
pins, ports, macro and tile places and the register map are release 1.1's.

Release 1.1 is commit `e331c40` (`runs/release_1.1.rst`) and release 1.0
commit `8f88d0a` (`runs/release_1.0.rst`). `make release-1.1` and
`make release-1.0` check each out in a work tree under `build/releases` and
run its own `make signoff` there.

## Targets and results

Figures of release 1.2 are from `make signoff` in a clean clone of the
release commit `eebd9f0` (`runs/release_1.2.rst`): the whole sign-off runs
of both levels, the own checks on the same layouts, and the release checks.
Release 1.1's are from its own record.

| Target (the specification's) | Limit | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|
| core_clk setup / hold, top, all modes and corners | 7.5 ns / 0 | +0.093 / +0.090 ns | +0.606 / +0.074 ns | top sign-off |
| core_clk setup / hold, tile | 7.5 ns / 0 | +0.297 / +0.056 ns | +0.238 / +0.044 ns | tile sign-off |
| setup / hold, flat over both levels | 7.5 ns / 0 | +0.099 / +0.074 ns | +0.354 / +0.073 ns | own checks, flat timing |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.464 / +0.379 ns | +0.384 / +0.443 ns in every instance | own checks, flat timing |
| tile outputs from the tile's mean clock arrival, slow corner | 0.8 ns (output delay 6.475 ns) | not held (3.0 ns budget) | met, +0.238 ns worst of the tile | tile sign-off |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 | 18.3 (16 cycles at 14) | tile sign-off, bench |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | 32,160 | top sign-off, bench (workload) |
| east port latency | 4 cycles | 4 | 4 | top sign-off, bench (workload) |
| cell area, top (spare cells in) | 775,000 um2 (goal) | 822,981 um2 | 768,845 um2 | top sign-off, goals |
| cell area, tile (spare cells in) | 299,539 um2 (goal) | 299,539 um2 | 296,315 um2 | tile sign-off, goals |
| power, top with four tiles, workload | 116.0 mW (goal) | 119.8 mW | 108.9 mW | top sign-off, goals |
| power, tile | 17.36 mW (goal) | 17.36 mW | 17.00 mW | tile sign-off, goals |
| clock power of the top's own cells | | 12.5 mW of 50.4 | 9.2 mW of 40.9 | top sign-off, power |
| die area, tile / top | 506,000 / 7,990,000 um2 | 505,009 / 7,975,486 um2 | 505,009 / 7,975,486 um2 | sign-off goals |
| static IR drop, tile / top | 1% / 2% | 0.415 / 1.27 mV | 0.66 / 0.96 mV | sign-off ir |
| flow's final slack against sign-off's, same layout (setup / hold) | 0.10 / 0.05 ns | flow 0.33 ns above in setup (nominal RC) | 0.000 / 0.000 ns at both levels | release checks |
| global-route overflow after the tree, top | none | 13 tracks on 12 edges | 6 tracks on 6 edges (miss) | flow log, pending |
| longest core_clk scan chain | 760 flops | 2,355 | 692 | own checks, scan shift |
| spare cells, top / tile | about 450 in 28 / 200 in 10 clusters | none | 560 in 35 / 160 in 10 | release checks |
| farthest logic cell from a spare cluster, top / tile | 400 um | | 385 / 211 um | release checks |
| tie cells, top | shared to fanout 8 | 3,353 | 1,254 | cell classes |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean | clean at both levels | sign-off |
| mutants caught, top | 26 of 30, 14 of 20 control | 26, 17 | 27, 17 | sign-off mutants |

## RTL changes since the freeze

The RTL was frozen at commit `cdc39d4`. Since then it changed in `5dca1a7`
(BIST ignores its pin while a window access is pending, after the top
bench's windows run failed on it), took release 1.1's patch (`a2ea384`),
gated the SRAM read-data registers for power (`551dcc3`, with the power
report's figures in the commit) and kept the reset bypass selects as kit
cells (`5e78d84`, after sign-off's crossings check failed). Any further change
needs a reason from a report, a review finding or a failing test, written in
its commit message.

## Closed and open

Closed:

- Both levels signed off: SIGNOFF PASS in whole runs with `--record` on the
  layouts that `make signoff` builds from a clean clone of `eebd9f0` (the
  tile, 28 checks; the top, 30 checks, DRC with the kit's extra rules), with
  the release's area and power goals in the configurations and met:
  768,845 um2 against 775,000 at the top and 108.9 mW against 116.0; then
  `signoff run --release` at both levels (29 and 31 checks).
- Own checks on those layouts: reset on RTL and netlists, scan shift through
  all 20 chains (longest 692 flops), flat timing with the loop slack of all
  four tiles.
- Release checks: correlation (the flow's final timing equals sign-off's on
  the same layouts; it had read 0.33 ns optimistic in setup with the
  nominal RC), spare clusters within 400 um of every logic cell at both
  levels (385 um at the top, where the first release run had 400.4), and
  area and power by cell class.
- The hand-off views of both levels, with their pin, port-by-port timing and
  model checks (`make views`, `make views-check`). The top's model check
  failed on one candidate (3.9% of the period at `bist_start`); the cause,
  views written with input drivers, is mended (`runs/handoff_views.rst`).
- CI passed from a clean clone of `ff59879` with an empty `HOME` in 6 min
  27 s.

Open (`signoff/pending`, the project's own row):

- Global-route overflow after the tree: 6 tracks on 6 gcell edges, one
  track each and none short of real tracks, all beside the east end of the
  channel between u_mb2 and u_mb3 (release 1.1: 13; the first release run:
  15). Lower reserves, cell padding and more congestion iterations did not
  clear it; spacing rules on the tree's root nets only took it from 15 to
  6. Detailed routing is clean (`runs/nse_top_respin.rst`).

Also open or thin:

- Tie cells: 1,254 at the top. The plan's figure of about 420 took one load
  a tie; the 8,893 tied loads allow no fewer than 1,112 at a fanout of eight.
- The tree was not rebuilt for power beyond the SRAM clock taps and the
  spacing rules; the clock buffers' power fell from 12.21 to 8.83 mW, mostly
  with the read-data gating.
- The hold buffers, and with them the top's area, vary by up to 2,700
  buffers between layouts of one netlist whose settings differ a little
  (runs S1 to S5 in `runs/nse_top_respin.rst`); the release keeps 6,155 um2
  under the area goal.
- The chains are stitched after the first global placement, so chain 15's
  mean hop is 91 um; stitching after the last placement is the fix.
- The ECO stage is kept for the next ECO, which is to be metal-only on the
  spare cells; the ECO round's settings were found on release 1.0's layout
  and are not known to serve another.
- Three of the top's 30 mutants and three of its 20 control mutants
  survive, each explained in `runs/nse_top_mutants.rst`; 95 is traced there,
  and its test waits for the bench to leave the lock.
- `make release-1.0` was not tried.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed vectors against the model, runs the model's float
check, the lock, design and bench checks of both levels, coverage and
mutants of both levels, the tile's flow through global placement with its
checks and equivalence, the tile to GDS and views, the top through placement
with its checks and equivalence, and the early sign-off of both levels.
From a clean clone of `ff59879` with an empty `HOME`, `.ci/run` passed in 6 min 27 s on eight threads.

`make signoff` builds both levels from a clean checkout to GDS, runs the
whole sign-off of each with `--record`, then the own checks, the release
checks (flow-to-sign-off correlation, spare clusters, area and power by
class) and the hand-off views. `make views-check` compares the views.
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
| `flow/` | constraints and the layout hooks of each level |
| `scripts/` | our own checks (floorplan, flow, flat timing, correlation, spares, cell classes) and the hand-off view scripts |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
| `eco/` | patches of functional ECOs (none open) |
