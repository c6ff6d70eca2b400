include = ["signoff/nse_tile_150.limits.toml", "signoff/nse_tile_impl.toml"]
design = "designs/nse_tile_150.json"

# The rotation tile at the 150 MHz grade's 6.667 ns. Goals set before the first whole run of release 1.4.
# Cell area with the spare cells: release 1.2's 296,315 um2 and 6% for the
# faster logic of the 150 MHz grade.
[[goal]]
figure = "cell_area_um2"
max = 314000

# Power on the bench's workload at 6.667 ns: 18.0 mW at 7.5 ns scaled by the frequency (7.5 / 6.667).
[[goal]]
figure = "power_mw"
max = 20.3

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_tile.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_tile.sdc"]
vars = { CORE_PERIOD_NS = "6.667" }
