# Melilot-NSE

Melilot-NSE is the null-steering engine of one antenna panel, which finds
the dominant eigenvectors of a 16x16 Hermitian steering matrix by cyclic
Jacobi and projects 128 beams of 16 complex weights onto their orthogonal
complement. It is built on IHP SG13G2 from a rotation tile (`nse_tile`),
hardened once and placed four times, and a top with 20 SRAMs, laid out as
`nse_top` and as the compact derivative `nse_top_wide`. Release 1.6 adds a
third top, `nse_top_wb512`, with 512-word weight banks.

![Routed top](runs/nse_top.png)

*`nse_top` as routed, 3458.88 x 2305.80 um, with four tiles along the south
edge and three SRAM stacks above them (`make top-picture`).*

## Current release

Release 1.5 is commit `fe58633`, and every figure below comes from
`make signoff` in a clean clone of it (`runs/release_1.5.rst`), which gave
SIGNOFF PASS for all six configurations. Each top is built at 6.667 ns (the
150 MHz grade) and signed off there and at the specification's 7.5 ns.
Release 1.6 is not built yet.

| Target | Limit | `nse_top` | `nse_top_wide` | `nse_top_wb512` |
|---|---|---|---|---|
| core_clk setup at 6.667 / 7.5 ns | period | +0.098 / +0.931 ns | +0.230 / +1.064 ns | pending |
| core_clk hold | 0 | +0.102 ns | +0.094 ns | pending |
| flat setup at 6.667 / 7.5 ns, both levels | period | +0.106 / +0.939 ns | +0.245 / +1.078 ns | pending |
| flat hold, both levels | 0 | +0.077 ns | +0.094 ns | pending |
| full update at 6.667 / 7.5 ns | 36,000 cycles | 32,159 / 32,160 | 32,159 / 32,160 | pending |
| east port latency | 4 cycles | 4 | 4 | pending |
| cell area | 800,000 um2 | 787,232 um2 | 788,261 um2 | pending |
| power at 6.667 / 7.5 ns | 129.0 / 114.7 mW | 126.3 / 112.4 mW | 126.9 / 113.0 mW | pending |
| die | 1.5:1 or 2:1 | 3458.88 x 2305.80 um | 3994.56 x 1999.62 um | pending |
| IR drop at 6.667 / 7.5 ns | 24 mV (2%) | 1.06 / 0.94 mV | 1.21 / 1.07 mV | pending |
| global-route overflow | none | 1 track (miss) | 1 track (miss) | pending |
| DRC, LVS, antennas | clean | clean | clean | pending |
| mutants caught (all / control) | 26 of 30 / 14 of 20 | 27 / 18 | 27 / 18 | pending |

The tile, the remaining targets and the runs behind each figure are in the
release notes (`doc/releases.rst`).

## Closed and open

Closed in release 1.5:

- `nse_top_wide` signed off at both grades on one layout, beside release
  1.4's unchanged layouts, within release 1.4's area and power goals.
- Its floorplan follows the data flow and took global-route overflow from
  638 tracks to 1 (`runs/nse_top_wide.rst`).
- Its own checks, correlation, spare and abstract checks pass, and it is in CI.
- BIST's length (28,281 cycles) is in the specification and held by the
  top bench.

Open in `signoff/pending`:

- 1 track of global-route overflow after the tree on each top. Detailed
  routing is clean.
- On `nse_top_wide`, `u_mb4`'s clock pin meets its capture flops only at the
  tree's root. Its read path keeps +1.778 ns.

Also open or thin:

- `nse_top` has +0.098 ns of setup slack at 6.667 ns, on the east inputs.
- Power at 6.667 ns is within 1.6% of the goal on `nse_top_wide` and 2.1%
  on `nse_top`. The tile meets its area goal by 2,023 um2 and its power
  goals by about 2%.
- Mutants 0, 10, 23, 95 and 101 survive at both tops, and 97, 102 and 110
  at the tile.
- The four-state simulator reads X on four APB reads (0x4140 to 0x4158) in
  the top bench's windows run. This was not investigated.
- The projection of `nse_top_wide` is not fenced.
- `make release-1.0`, `make release-1.3` and `make release-1.4` were tried
  through their tiles' sign-off only.

The release notes give each item in full.

## Building and testing

CI runs `.ci/run`, which installs make, rsync, patch and NumPy where they
are missing, sets `FLOW_HOME` and `PDK_ROOT` when they are unset, and runs
the test command from the top of the checkout:

    make ci THREADS=8

It checks the committed vectors against the model and runs the model's float
check, the lock, design and bench checks at both grades, and coverage and
mutants. It places the tile, `nse_top` and `nse_top_wide` with their flow,
floorplan and equivalence checks, takes the tile to GDS and views, and runs
the early sign-off of all three. `make signoff` builds all three layouts to
GDS and signs off all six configurations. `make release-1.0` to
`make release-1.4` rebuild those releases in work trees of their commits,
and `make help` lists the other targets. Build results go to `build/`, which
should be a link to a folder outside the checkout.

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
