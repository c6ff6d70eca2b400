include = ["signoff/nse_tile.limits.toml", "signoff/nse_tile_impl.toml"]
design = "designs/nse_tile.json"

# The rotation tile at the specification's 7.5 ns, on the layout built at 6.667 ns. Goals set before the first whole run of release 1.4.
# Cell area with the spare cells: release 1.2's 296,315 um2 and 6% for the
# faster logic of the 150 MHz grade.
[[goal]]
figure = "cell_area_um2"
max = 314000

# Power on the bench's workload at 7.5 ns: release 1.2's 17.00 mW with the area allowance of 6% as sizing allowance.
[[goal]]
figure = "power_mw"
max = 18.0

[[mode]]
name = "func"
sdc = ["flow/constraints/nse_tile.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc = ["flow/constraints/nse_tile.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }
