include = ["signoff/nse_top_wide.limits.toml", "signoff/nse_top_impl.toml", "signoff/nse_top_crossings.toml"]
design = "designs/nse_top_wide.json"
patience = 4

# The compact derivative at the specification's 7.5 ns, on the layout built
# at 6.667 ns. Goals set before its first whole run.
# Cell area with the spare cells: release 1.4's goal, not eased for the new
# outline.
[[goal]]
figure = "cell_area_um2"
max = 800000

# Power on the bench's workload at 7.5 ns with the four tiles: release 1.4's
# goal, not eased for the new outline.
[[goal]]
figure = "power_mw"
max = 114.7

# The layout's GDS is the one that nse_top_wide_150's whole run checks with
# the kit's extra rules; this run checks it with the main rules, as a release
# run does.
[decks]
extra_rules = false

[files]
synth = "build/nse_top/synth/nse_top.v"
def = "build/nse_top_wide/final/nse_top.def"
gds = "build/nse_top_wide/final/nse_top.gds"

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
