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

![Routed rotation tile](runs/nse_tile.png)

*The routed rotation tile, 710.64 um square (`runs/nse_tile_route.rst`).*

## Targets and results

Figures come from the runs named, at commit `5b112d0` for the layouts and
`25164aa` for the benches, unless the run says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, tile | 7.5 ns | +0.297 ns slack | tile sign-off |
| hold, fast corner, tile | 0 | +0.056 ns slack | tile sign-off |
| angle-solver loops, tile alone (A / B) | one cycle, no exception | +0.501 / +0.468 ns | tile final |
| angle-solver loops, flat, each of four instances | one cycle, no exception | +0.465 / +0.493 ns (placed layouts, estimated parasitics) | flat timing dry run |
| core_clk setup, slow corner, top | 7.5 ns | +0.491 ns slack, placed, ideal clocks | `runs/nse_top_place.rst` |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 (16 cycles at 14) | tile bench, latency |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | top bench, workload |
| east port latency | 4 cycles | 4 | top bench, workload |
| micro-rotations a CORDIC | 14 to 18 | 14 | `runs/first_synthesis.rst` |
| tile size | about 17,000 cells | 20,227 cells | first synthesis |
| top's own size | about 13,000 cells | 26,959 cells | first synthesis |
| tile utilization, shape | 58%, square | 57.8% at start, 60.6% routed, square | tile flow |
| top utilization, shape | 52%, 1.5:1 | 52%, 1.50 | top placement |
| channels between tiles | 30 um | 19.8 um | top placement |
| static IR drop, tile | 1% (12 mV) | 0.41 mV | tile sign-off |
| static IR drop, top | 2% (24 mV) | not measured yet | |
| DRC, LVS, antennas, tile | clean | clean | tile sign-off |

## RTL freeze

The RTL is frozen at commit `cdc39d4`, the last change to `rtl/`. Since
then, an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit message; coverage runs in CI with the
mutants.

## Closed and open

Closed:

- Specification, interface and design review (`doc/`), the bit-exact model and
  its float check, the whole RTL, both testbenches, constraints for both
  modes, synthesis, both levels placed at 7.5 ns within 5% of the period.
- The tile routed to GDS; its whole sign-off run passes every layout, timing
  and deck check.

Open (each with its figure in `signoff/pending` or in the runs):

- The top's scan chains, clock tree, routing and GDS, and its sign-off run.
- Global route of the top overflows in the SRAM channels (design review
  DR-10).
- Flat timing on the routed layouts of both levels, and the scan shift check
  of the top's own chains.
- The design is not signed off: no level has a SIGNOFF PASS yet.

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
