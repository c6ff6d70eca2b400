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

Release 1.6 is commit `9e922a6`. Every figure below comes from
`make -k signoff THREADS=8` in a clean clone of it (`runs/release_1.6.rst`):
SIGNOFF PASS for all seven configurations with `--record` and then
`--release`, three of those runs made again by hand in the same clone.
`nse_top` and `nse_top_wide` are built at 6.667 ns (150 MHz) and signed off
there and at 7.5 ns; `nse_top_wb512` is built and signed off at 7.5 ns.

| Target | Limit | `nse_top` | `nse_top_wide` | `nse_top_wb512` |
|---|---|---|---|---|
| core_clk setup at 6.667 / 7.5 ns | period | +0.181 / +1.014 ns | +0.178 / +1.011 ns | -- / +0.252 ns |
| core_clk hold | 0 | +0.105 ns | +0.098 ns | +0.086 ns |
| flat setup at 6.667 / 7.5 ns, both levels | period | +0.184 / +1.017 ns | +0.213 / +1.046 ns | -- / +0.261 ns |
| tile loops A / B at 7.5 ns, every tile | period | +1.101 / +1.141 ns | +1.101 / +1.141 ns | +1.101 / +1.141 ns |
| full update at 7.5 ns | 36,000 cycles | 32,160 | 32,160 | 32,160 (goal exactly 32,160) |
| east port latency | 4 cycles | 4 | 4 | 4 |
| cell area | 800,000 um2 | 771,543 um2 | 784,989 um2 | 711,539 um2 |
| power at 6.667 / 7.5 ns | 129.0 / 114.7 mW; 117.5 mW for `nse_top_wb512` | 125.62 / 111.82 mW | 127.11 / 113.15 mW | -- / 112.68 mW |
| die | 1.5:1, 2:1 or 1.5:1 | 3458.88 x 2305.80 um | 3994.56 x 1999.62 um | 3373.44 x 2245.32 um (limit 7,700,000 um2) |
| IR drop at 7.5 ns | 24 mV (2%) | 0.87 mV | 2.99 mV | 1.33 mV |
| global-route overflow after the tree | none | 1 track (miss) | 1 track (miss) | 1 track (miss) |
| DRC, LVS, antennas | clean | clean | clean | clean |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 / 17 | 27 / 17 | 29 / 16 |

The tile is release 1.4's layout, byte for byte. Its figures, the remaining
targets and the runs behind each figure are in `runs/release_1.6.rst`; the
history of releases 1.0 to 1.5 is in `doc/releases.rst`.

## Closed and open

Closed in release 1.6:

- `nse_top_wb512` signed off at 7.5 ns within its area, power, outline and
  cycle goals, with its own checks, views and CI steps
  (`runs/nse_top_wb512.rst`).
- Every SRAM's clock tap is taken from its read-capture flops' branch, and
  the clock-tree stage fails otherwise; both of release 1.4's tops were laid
  out again for it (`runs/nse_top_clock.rst`).
- The four-state X reads in the windows run were the bench reading a weight
  set never written; the bench now fails on X from a written set, and the
  four-state windows run is one of the own checks on every top.
- Mutant survivors 1 and 12 of the memory derivative are caught by new tests
  (`runs/nse_top_mutants.rst`).

Open in `signoff/pending`:

- One track of global-route overflow after the tree on each of the three
  tops. Detailed routing is clean.

Also open or thin:

- The memory derivative's SRAM read path keeps +0.987 ns at 7.5 ns and
  it has no 150 MHz grade.
- Mutant survivors with reasons: 0, 10, 23, 95, 101 and 102 on both layouts
  of `nse_top`, 4, 90, 103, 105 and 108 on `nse_top_wb512`; the tile's 97,
  102 and 110.
- The projection of `nse_top_wide` is not fenced, and no step places the
  feeders' tile-side registers on its own.
- `make -k signoff` itself ended with exit 2: memory ran short with three
  tops side by side, so the memory derivative's whole run and two release
  runs were stopped and run again by hand in the same clone, where they
  passed (`runs/release_1.6.rst`). The Makefile now runs the memory
  derivative's whole run after the other two tops, as was done by hand; that
  order has not yet run end to end in `make signoff`.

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
