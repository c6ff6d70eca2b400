include = ["signoff/nse_top.limits.toml", "signoff/nse_top_impl.toml", "signoff/nse_top_crossings.toml"]
design = "design.json"
patience = 4

# The top at the specification's 7.5 ns, on the layout built at 6.667 ns. Goals set before the first whole run of release 1.4.
# Cell area with the spare cells: release 1.2's 768,845 um2 and 4% for the
# east port registers at their pins and the faster logic of the 150 MHz grade.
[[goal]]
figure = "cell_area_um2"
max = 800000

# Power on the bench's workload at 7.5 ns with the four tiles: release 1.2's 108.9 mW with 4% at the top's own cells and 6% at the tiles as sizing allowance.
[[goal]]
figure = "power_mw"
max = 114.7

# The layout's GDS is the one that nse_top_150's whole run checks with the
# kit's extra rules; this run checks it with the main rules, as a release run
# does.
[decks]
extra_rules = false

[files]
synth = "build/nse_top/synth/nse_top.v"
def = "build/nse_top/final/nse_top.def"
gds = "build/nse_top/final/nse_top.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_top.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_top.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# The SRAMs of this netlist, from the platform.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The four tiles, by the views written from the tile's routed layout; their
# power and verdict come from the tile's whole run at this grade.
[[macro]]
name = "nse_tile"
lef = "build/nse_top/tile_views/nse_tile.lef"
gds = "build/nse_top/tile_views/nse_tile.gds"
lib = { slow = "build/nse_top/tile_views/nse_tile_slow.lib", typical = "build/nse_top/tile_views/nse_tile_typ.lib", fast = "build/nse_top/tile_views/nse_tile_fast.lib" }
report = "build/signoff/nse_tile/report.json"
