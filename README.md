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

## Releases

Release 1.1 is commit `e331c40`. `make signoff` from a clean clone of it
rebuilt release 1.0's levels, applied the ECO and gave SIGNOFF PASS at the
tile and at the ECO top in whole runs with `--record` (the kit's extra DRC
rules in), the own checks passed on the same layouts, the hand-off views of
both levels were built and the ECO top's passed their pin and timing
checks, and `signoff run --release` passed at
both levels (`runs/release_1.1.rst`).

Release 1.1 adds the sweep-energy registers LAST_ENERGY (0x02C) and
MIN_ENERGY (0x030) and the RESULT fields MIN_SWEEP and CONVERGED (the
interface, Registers). It is a functional ECO of release 1.0's routed top;
the tile does not change. `rtl/`, `tb/` and the flow of release 1.0 are
unchanged, and the RTL and bench changes are the patch
`eco/release_1.1.patch`, which `make eco-source` applies to a copy in
`build/eco/src`. The ECO adds 871 cells (at most 900) and reroutes 1,467
nets (at most 1,500), moves no start cell, and joins its 138 scan flops to
chain 18, now 2,355 flops (`runs/nse_top_eco.rst`).

![Register-file channel of the ECO top](runs/nse_top_eco.png)

*The channel between the SRAM columns of the ECO top, 900 to 1600 um by
1050 to 2250 um, with the cells that the ECO added in red: the published
values above, the running record below (`make eco-picture`).*

Release 1.0 is commit `8f88d0a` (`runs/release_1.0.rst`). It is still
built from this checkout: `make top-final` lays out its top, and
`make signoff-release-1.0` signs it off.

## Targets and results

Figures are from the whole sign-off runs of `make signoff` in a clean clone
of release 1.1, commit `e331c40` (`runs/release_1.1.rst`): the tile and the
ECO top. Bench figures come from those runs' bench checks, flat timing from
the own checks on the same layouts.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, top, all modes and corners | 7.5 ns | +0.093 ns slack | ECO top sign-off |
| hold, top | 0 | +0.090 ns slack | ECO top sign-off |
| setup, flat over both levels | 7.5 ns | +0.099 (hold +0.074) ns slack | own checks, flat timing |
| core_clk setup / hold, tile | 7.5 ns / 0 | +0.297 / +0.056 ns | tile sign-off |
| angle-solver loops, flat, each of four instances (A / B) | one cycle, no exception | +0.464 / +0.379 ns in every instance | own checks, flat timing |
| angle-solve latency, scaled to 16 micro-rotations | 20 cycles | 18.3 (16 cycles at 14) | tile sign-off, bench |
| full update (8 sweeps, rank 4, 128 beams) | 36,000 cycles | 32,160 | ECO top sign-off, bench (workload) |
| east port latency | 4 cycles | 4 | ECO top sign-off, bench (workload) |
| tile size (planned size; the size check allows 1.5 times) | 34,000 cells | 20,227 cells | tile sign-off |
| top's own size (planned size) | 26,000 cells | 27,631 cells (26,957 in release 1.0) | ECO top sign-off |
| die area, tile / top | 506,000 / 7,990,000 um2 | 505,009 / 7,975,486 um2 | sign-off goals |
| static IR drop, tile / top | 1% / 2% | 0.415 mV (0.03%) / 1.27 mV (0.11%) | sign-off ir |
| ECO: cells added / start cells moved / nets rerouted | 900 / 0 / 1,500 (goals) | 871 / 0 / 1,467 | ECO top sign-off, frozen and goals |
| DRC (with the kit's extra rules), LVS, antennas | clean | clean at both levels | sign-off |
| power, top with four tiles | | 119.8 mW | ECO top sign-off, power |
| global route overflow after the clock tree, top | none | 13 tracks on 12 gcell edges (release 1.0) | `runs/nse_top_congestion.rst` |
| scan chains | full scan | 20 chains, all shifted through (chain 18 at 2,355) | own checks |
| mutants caught, tile / top | per the limits | pass / 26 of 30 (26 needed), 17 of 20 control | sign-off mutants |

## RTL freeze

The RTL was frozen at commit `cdc39d4`. Since then it changed once, in
`5dca1a7`: BIST ignores its pin while a window access is pending, as the
specification says, after the top bench's windows run failed on it
(`runs/nse_top_mutants.rst`). Any further change needs a reason from a
report, a review finding or a failing test, written in its commit message.

## Closed and open

Closed:

- Release 1.1's levels signed off: SIGNOFF PASS in whole runs with
  `--record` on the layouts that `make signoff` builds from a clean clone of
  `e331c40` (the tile, 28 checks; the ECO top, 31 checks), with the kit's
  extra DRC rules, and `--release` runs of both; `signoff/pending` is empty.
  The ECO top's [frozen] check (placement, pins, pin order, outline, ports)
  and its goals on cells added, cells moved and nets rerouted pass, and its
  equiv and rtl checks prove the final netlist against the resynthesized
  patched RTL.
- Own checks on those layouts: flat timing with the loop slack of all four
  tiles, scan shift through all 20 chains, four-state reset.
- Hand-off views of both levels in one folder a level (`make views`, which
  also writes release 1.1's top into `build/handoff/release_1.1`; its pin
  and timing checks pass; after `make signoff`, release 1.0's top needs
  `make top-views` first), with
  standalone SDCs by mode and corner that time exactly as the flow's
  constraints, corner parasitics, and models within 2.1% of the period of
  flat timing (`make views-check`, `doc/integration.rst`,
  `runs/handoff_views.rst`).
- CI places the top on the tile's views and checks its floorplan, macros,
  constraints, supplies, scan chains and equivalence, besides the tile's own
  flow and the early sign-off of both levels.

Open:

- The ECO's margins to its goals are thin: 871 cells added of 900 and
  1,467 nets rerouted of 1,500. The ECO round's settings (crossing buffers
  from 400 um, nets held on paths with 1 ns of slack, repair on placement
  estimates to 0.35 and 0.15 ns) were found on this layout
  (`runs/nse_top_eco.rst`) and are not known to serve another ECO.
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
1.1's patched bench, coverage and mutants of both levels, the tile's flow
through global placement with its checks and equivalence, the tile to GDS
and views, the top through placement with its checks and equivalence, and
the early sign-off of both levels. From a clean clone of commit `1a59315`
with an empty `HOME`, `.ci/run` passed in 10 min 14 s on eight threads
(and from `779b31f` in 10 min 54 s, while the whole sign-off of release 1.1
shared the machine).

`make signoff` rebuilds release 1.0's levels from a clean checkout to GDS,
applies the ECO, runs the whole sign-off of the released levels (the tile
and the ECO top) with `--record`, then the own checks and the hand-off
views; for release 1.1 it took 124 minutes on eight threads, 102 of them in
the ECO top's DRC decks (`runs/release_1.1.rst`).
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
