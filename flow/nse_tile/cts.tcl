# PORT BUDGETS ON THE TREE
# The SDC is read again once the tree is built, so that the port delays count
# from the mean clock arrival at the registers. The flow's repair after the
# tree is switched off (SKIP_CTS_REPAIR_TIMING) and runs here instead.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
