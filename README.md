# Melilot-NSE

Melilot-NSE is the null-steering engine of one antenna panel, which finds
the dominant eigenvectors of a 16x16 Hermitian steering matrix by cyclic
Jacobi and projects 128 beams of 16 complex weights onto their orthogonal
complement. It is built on IHP SG13G2 from a rotation tile (`nse_tile`),
hardened once and placed four times, and a top in three layouts: `nse_top`
with 20 SRAMs, the compact derivative `nse_top_wide` of the same netlist,
and the memory derivative `nse_top_wb512`, whose weight sets use 512-word
banks (16 SRAMs) and which runs at 133.33 MHz only.

![Routed memory derivative](runs/nse_top_wb512.png)

*`nse_top_wb512` as routed, 3373.44 x 2245.32 um, with four tiles along the
south edge and three SRAM stacks above them (`make top-wb512-picture`).*

## Current release

Release 1.8 mends the west port's `up_ready`, which never took the
1,024th word of an upload from a sender offering one word at every second
edge, and lays out all three tops again, with release 1.4's tile. It is
signed off at commit `1bd8f5e`: `make -k signoff THREADS=8` in a clean
clone of it ended with exit 0 (00:13:49 to 05:25:22 UTC on 2026-12-27,
`runs/release_1.8.rst`), with SIGNOFF PASS for all seven configurations
with `--record` and then `--release`, and the own checks (flat timing with
its probe included), release checks, abstract checks and the views of
release 1.8 with their checks passing. The commits after it change the
documents, the pictures and the run records. The figures below come from
that run.

| Target | Limit | `nse_top` | `nse_top_wide` | `nse_top_wb512` |
|---|---|---|---|---|
| core_clk setup at 6.667 / 7.5 ns | period | +0.356 / +1.189 ns | +0.216 / +1.049 ns | -- / +0.362 ns |
| core_clk hold | 0 | +0.095 ns | +0.105 ns | +0.092 ns |
| flat setup at 6.667 / 7.5 ns, both levels | period | +0.245 / +1.078 ns | +0.216 / +1.049 ns | -- / +0.387 ns |
| tile loops A / B at 7.5 ns, every tile | period | +1.101 / +1.141 ns | +1.101 / +1.141 ns | +1.101 / +1.141 ns |
| full update at 7.5 ns | 36,000 cycles | 32,160 | 32,160 | 32,160 (goal exactly 32,160) |
| east port latency | 4 cycles | 4 | 4 | 4 |
| cell area | 800,000 um2 | 776,670 um2 | 777,516 um2 | 702,343 um2 |
| power at 6.667 / 7.5 ns | 129.0 / 114.7 mW; 117.5 mW for `nse_top_wb512` | 126.14 / 112.28 mW | 125.94 / 112.10 mW | -- / 112.41 mW |
| die | 1.5:1, 2:1 or 1.5:1 | 3458.88 x 2305.80 um | 3994.56 x 1999.62 um | 3373.44 x 2245.32 um (limit 7,700,000 um2) |
| IR drop at 7.5 ns, worse rail | 24 mV (2%) | 0.87 mV | 0.93 mV | 1.13 mV |
| global-route overflow after the tree | none | none | 3 tracks (miss) | none |
| DRC, LVS, antennas | clean | clean | clean | clean |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 / 17 | 27 / 17 | 29 / 16 |

The tile is release 1.4's layout, byte for byte. Its figures, the remaining
targets and the runs behind each figure are in `runs/release_1.8.rst`; the
history of releases 1.0 to 1.7 is in `doc/releases.rst`. No ECO or metal
change of an earlier release applies to these layouts; each earlier
release's own scripts run at its commit (`make release-1.0` to
`make release-1.4`; release 1.3's metal-only change at `d205ee6`).

## Closed and open

Closed in release 1.8:

- With 1,023 words of an upload taken, `up_ready` stays high until the
  1,024th is taken, so senders offering at every second edge, at either
  phase, or at random edges complete their uploads, and START goes through
  (top bench, run `upload`, which failed on release 1.7's RTL).
- The main top's global route after the tree has no overflow.

Open in `signoff/pending`:

- Three tracks of global-route overflow after the tree on `nse_top_wide`.
  Detailed routing is clean.

Also open or thin:

- The bench's runs took 43 s and 41 s in sign-off's bench checks of
  `nse_top_150` and `nse_top_wide_150` with three configurations side by
  side, over the 40 s after which sign-off notes that gatesim and mutants
  grow slow.
- That a rise of `bist_start` sampled at the third `core_clk` edge after a
  core reset ends starts BIST, and one sampled earlier does not, is read
  from the RTL; the bench raises the pin well inside the reset and well
  after it, not at that edge.
- The memory derivative has no 150 MHz grade.
- Mutant survivors with reasons: 0, 10, 23, 95, 101 and 102 on both layouts
  of `nse_top`, 4, 90, 103, 105 and 108 on `nse_top_wb512`; the tile's 97,
  102 and 110.
- The projection of `nse_top_wide` is not fenced, and no step places the
  feeders' tile-side registers on its own.

## Building and testing

CI runs `.ci/run`, which installs make, rsync, patch and NumPy where they
are missing, sets `FLOW_HOME` and `PDK_ROOT` when they are unset, and runs
the test command from the top of the checkout:

    make ci THREADS=8

It checks the committed vectors against the model and runs the model's float
check, the lock, design and bench checks of both levels and of the memory
derivative, and coverage and mutants of both levels. It places the tile and
the three tops with their flow, floorplan and equivalence checks (the memory
derivative from its own synthesis), takes the tile to GDS and views, and
runs the early sign-off of all four. `make signoff` builds every layout to
GDS and signs off all seven configurations with the own checks, release
checks, abstract checks and views. `make help` lists the other targets.
Build results go to `build/`, which should be a link to a folder outside the
checkout.

## Required tools

- `signoff`, the machine's sign-off command. Only SIGNOFF PASS is signed off.
- The synthesis, the router, the simulator and the equivalence checker.
  `tools/README.rst` gives their versions and which tool runs each step.
- OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
  OpenROAD, KLayout and Verilator.
- Python 3 with NumPy.

## Folders

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration and release notes |
| `rtl/`, `tb/` | SystemVerilog and testbenches |
| `model/`, `tests/` | reference model, vectors and planted faults |
| `designs/`, `flow/` | design files, constraints, pins and layout hooks |
| `scripts/` | our own checks and the hand-off view scripts |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run records, layout pictures, report excerpts |
| `tools/` | everything that names the tools |
