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

*The routed top, 3458.9 x 2305.8 um: four tiles along the south edge, three
SRAM stacks above them (`runs/nse_top_route.rst`).*

## Targets and results

Layout figures are from the whole sign-off runs of commit `417dac1`
(tile SIGNOFF PASS; top 26 checks passed, see below), bench figures from the
sign-off's bench check at the same commit.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, top (flat over both levels in own check) | 7.5 ns | +0.192 ns slack | top sign-off; `runs/own_checks.rst` |
| hold, fast corner, top | 0 | +0.078 ns slack | top sign-off |
| core_clk setup / hold, tile | 7.5 ns / 0 | +0.297 / +0.056 ns | tile sign-off |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.464 / +0.379 ns in every instance | `runs/own_checks.rst` |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 (16 cycles at 14) | tile bench, latency |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | top bench, workload |
| east port latency | 4 cycles | 4 | top bench, workload |
| micro-rotations a CORDIC | 14 to 18 | 14 | `runs/first_synthesis.rst` |
| tile size | about 17,000 cells | 20,227 cells | first synthesis |
| top's own size | about 13,000 cells | 26,935 cells | top synthesis |
| all cells, both levels | about 81,000 | 105,557 placed | top sign-off |
| tile utilization, shape | 58%, square | 57.8% at start, 60.6% routed; 710.64 um square | tile flow |
| top utilization, shape | 52%, 1.5:1 | 52% at start, 54.0% routed; 1.50:1 | top flow, sign-off |
| channels between tiles | 30 um | 19.8 um | top floorplan |
| static IR drop, tile / top | 1% / 2% | 0.41 mV (0.03%) / 1.22 mV (0.10%) | sign-off ir |
| DRC, LVS, antennas | clean | clean at both levels | sign-off |
| scan chains | full scan | 20 chains, all shifted through | `runs/own_checks.rst` |

## RTL freeze

The RTL is frozen at commit `cdc39d4`, the last change to `rtl/`. Since
then, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message; coverage runs in CI with the
mutants.

## Closed and open

Closed:

- Specification, interface, design review and integration notes (`doc/`),
  the bit-exact model and its float check, the whole RTL, both testbenches,
  constraints for both modes.
- The tile: routed to GDS, SIGNOFF PASS on its whole sign-off run.
- The top: routed to GDS; its whole sign-off run passed 26 checks, slack,
  electrical, clocks, equivalence, gate simulation, grid, IR drop, antennas,
  DRC (with the kit's extra decks) and LVS among them.
- Our own checks on the routed levels: flat timing with the loop slack of all
  four tiles, scan shift through all 20 chains, four-state reset.

Open (each with its figure in `signoff/pending`):

- The top is not signed off. Its whole run failed crossings and sdc, whose
  configuration entries were missing and now pass on their own, levels,
  which waited for the tile's PASS, and record. A whole run takes about 113
  minutes and has not been repeated since.
- The top's mutant score is 24 of 30 against 26.
- After the clock tree, global route still shows 22 tracks over in the SRAM
  channels (design review DR-10), one to three on an edge; detailed routing
  finished clean.
- The core has no Metal5 straps of its own (see the specification, section
  Floorplan, power and clock).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed vectors against the model, runs the model's float
check, the lock, design and bench checks of both levels, the tile's flow
through global placement with its constraint, floorplan and equivalence
checks, and the early sign-off of both levels. `make signoff` rebuilds every
level from a clean checkout to GDS and runs the whole sign-off. `make help`
lists the other targets.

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
| `scripts/` | our own checks: floorplan, flat timing |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
