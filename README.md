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

*The routed top, 3458.88 x 2305.80 um: four tiles along the south edge, three
SRAM stacks above them (`runs/nse_top_congestion.rst`).*

## Release 1.0

Release 1.0 is commit `8f88d0a`. `make signoff` from a clean clone of it
gave SIGNOFF PASS at both levels in whole runs with `--record`, the own
checks passed on the same layouts, `make views` built every hand-off view,
and `signoff run --release` passed at both levels (`runs/release_1.0.rst`).

## Release 1.1, in progress

Release 1.1 adds the sweep-energy registers LAST_ENERGY (0x02C) and
MIN_ENERGY (0x030) and the RESULT fields MIN_SWEEP and CONVERGED (the
interface, Registers). It is made as a functional ECO of release 1.0's
routed top; the tile does not change. `rtl/`, `tb/` and the flow of release
1.0 are unchanged, so `make top-final` still builds release 1.0. The RTL and
bench changes are the patch `eco/release_1.1.patch`, which `make eco-source`
applies to a copy in `build/eco/src`.

What has been run, on the files of commit `30d05d4`:

- `make bench-eco`: the patched bench passes its 11 runs on the patched RTL
  (25 s), and fails every run on release 1.0's RTL. `make bench-top` still
  passes on release 1.0. A mutant run of the patched bench caught 26 of 30.
- `make cases-check` and `make model`: the model gives the new figures bit
  for bit, and every release 1.0 case file is unchanged.
- `make eco-patch`: the checker's difference of the routed netlist and the
  patched synthesis gives 82 differing points, all in the APB register file,
  plus the 32 response-data bits that read the new registers. The patch was
  proved equal to the patched synthesis before layout in round 3.
- `make eco-final`: 738 cells added by the patch, 1,330 after repair of the
  ECO's own cells and nets, 11 dead gates removed, no start cell moved,
  detailed routing with no violation and no antenna violation. The 138 new
  scan flops join chain 18, which grows from 2,217 to 2,355 flops
  (`runs/nse_top_eco.rst`).
- `signoff run signoff/nse_top_eco.toml --only slack,electrical,frozen,goals`:
  slack passes in both modes at every corner (setup +0.089 ns, hold
  +0.094 ns), electrical passes; pins, pin order, outline and ports are
  unchanged and no start cell moved; cells_added 1,330 (at most 900) and
  nets_rerouted 2,098 (at most 1,500) are missed and stand in
  `signoff/pending`.
- The own reset check (patched RTL and ECO netlist) and scan check (20
  chains, chain 18 at 2,355) pass on the ECO layout.
- `signoff run signoff/nse_top_eco.toml --only` with every check but
  coverage, mutants, gatesim, size, drc, lvs, rebuilt, faults and record:
  24 checks pass (equiv, rtl, frozen, slack, routing, power 119.9 mW among
  them), goals stay open; a second part passes size, LVS, gatesim,
  coverage and mutants, and DRC passes without the kit's extra rules (a
  scratch copy of the configuration); DRC with the extra rules has not run
  on the ECO level. Flat timing of the ECO layout passes (+0.095 ns
  setup, +0.075 ns hold), and the ECO top's hand-off views pass their pin
  and timing checks.

Open for release 1.1 (not signed off):

- A whole sign-off run of the ECO level with `--record`, with the kit's DRC
  and its extra rules, has not been run, nor the release record; the checks
  above ran as parts.
- The goals cells_added and nets_rerouted of the ECO level are missed (see
  `signoff/pending`).
- CI applies the patch and runs the patched bench (`make bench-eco`); it
  passed from a clean clone of `cce8b7d` in 10 min 49 s.

`make signoff` now targets release 1.1 (the tile and the ECO top);
`make signoff-release-1.0` signs off release 1.0's own top.

## Targets and results

Figures are from the whole sign-off runs of commit `8f88d0a` (`make signoff`
in a clean clone, `runs/release_1.0.rst`), bench figures from those runs'
bench checks, and flat timing from the own checks on the same layouts.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, top, all modes and corners | 7.5 ns | +0.093 ns slack | top sign-off |
| hold, top | 0 | +0.088 ns slack | top sign-off |
| setup, flat over both levels | 7.5 ns | +0.099 (hold +0.082) ns slack | own checks, flat timing |
| core_clk setup / hold, tile | 7.5 ns / 0 | +0.297 / +0.056 ns | tile sign-off |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.464 / +0.379 ns in every instance | own checks, flat timing |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 (16 cycles at 14) | tile sign-off, bench |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | top sign-off, bench (workload) |
| east port latency | 4 cycles | 4 | top sign-off, bench (workload) |
| tile size (planned size; the size check allows 1.5 times) | 34,000 cells | 20,227 cells | tile sign-off |
| top's own size (planned size) | 26,000 cells | 26,957 cells | top sign-off |
| die area, tile / top | 506,000 / 7,990,000 um2 | 505,009 / 7,975,487 um2 | sign-off goals |
| static IR drop, tile / top | 1% / 2% | 0.415 mV (0.03%) / 1.27 mV (0.11%) | sign-off ir |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean at both levels | sign-off |
| power, top with four tiles | | 119.5 mW | top sign-off, power |
| global route overflow after the clock tree, top | none | 13 tracks on 12 gcell edges | `runs/nse_top_congestion.rst` |
| scan chains | full scan | 20 chains, all shifted through | own checks |
| mutants caught, tile / top | per the limits | pass / 26 of 30 (26 needed), 17 of 20 control | sign-off mutants |

## RTL freeze

The RTL was frozen at commit `cdc39d4`. Since then it changed once, in
`5dca1a7`: BIST ignores its pin while a window access is pending, as the
specification says, after the top bench's windows run failed on it
(`runs/nse_top_mutants.rst`). Any further change needs a reason from a
report, a review finding or a failing test, written in its commit message.

## Closed and open

Closed:

- Both levels signed off: SIGNOFF PASS in whole runs with `--record` on the
  layouts that `make signoff` builds from a clean clone of `8f88d0a`, with
  the kit's extra DRC rules; `signoff/pending` is empty.
- Own checks on those layouts: flat timing with the loop slack of all four
  tiles, scan shift through all 20 chains, four-state reset.
- Hand-off views of both levels in one folder a level (`make views`), with
  standalone SDCs by mode and corner that time exactly as the flow's
  constraints, corner parasitics, and models within 2.1% of the period of
  flat timing (`make views-check`, `doc/integration.rst`,
  `runs/handoff_views.rst`).
- CI places the top on the tile's views and checks its floorplan, macros,
  constraints, supplies, scan chains and equivalence, besides the tile's own
  flow and the early sign-off of both levels.

Open:

- The top's setup margin is thin: +0.093 ns at sign-off, +0.099 ns flat,
  on paths from a tile output across the top to the vector feeder. The
  tile's output ports drive up to 155 fF of wire inside the tile.
- The hand-off views check now compares the worst slack of every port group
  by mode and corner (`runs/handoff_views.rst`); a budget changed on one port
  that does not bind its group still goes unseen.
- Thirteen tracks of global-route overflow stay after the clock tree on the
  top (design review DR-10); detailed routing is clean.
- The core of the top has no Metal5 straps of its own (the specification,
  Floorplan, power and clock).
- Four of the top's 30 mutants survive; each is explained in
  `runs/nse_top_mutants.rst`.
- From the review of release 1.0 (RR-1 to RR-4 in the design review), each
  for a later release that may change every layer: tile outputs driven over
  long wires inside the tile; the flow's slow-corner parasitics up to
  0.49 ns kinder than sign-off's maximum RC, which the flow could match by
  scaling capacitance by 1.12; no spare cells on the top, so no metal-only
  ECO; top chains of about 2,217 flops (2,355 for chain 18 in release 1.1),
  about 89 us a shift pattern at 25 MHz.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the committed vectors against the model, runs the model's float
check, the lock, design and bench checks of both levels and of release
1.1's patched bench, coverage and mutants of both levels, the tile's flow through global placement with its checks and
equivalence, the tile to GDS and views, the top through placement with its
checks and equivalence, and the early sign-off of both levels. From a clean clone of
commit `cce8b7d` with an empty `HOME`, `.ci/run` passed in 10 min 49 s on
eight threads, while a sign-off run of the ECO level shared the machine.

`make signoff` rebuilds release 1.0's levels from a clean checkout to GDS,
applies the ECO, runs the whole sign-off of the released levels (the tile
and the ECO top) with `--record`, then the own checks and the hand-off
views; for release 1.0 it took 115 minutes on eight threads, most of it in
the top's DRC decks, and it has not yet been run for release 1.1.
`make signoff-release-1.0` signs off release 1.0's own top as before. `make views-check` compares the
views. `make help` lists the other targets.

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
| `scripts/` | our own checks (floorplan, flow, flat timing) and the hand-off view scripts |
| `tools/` | everything that names the tools, and their versions |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | table of runs, run records, layout pictures, report excerpts |
