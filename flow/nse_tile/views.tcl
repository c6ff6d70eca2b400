# CORNER
# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output. The SDC is read without its input drivers
# (SDC_NO_DRIVERS), which the model would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# A routed tile is timed from the parasitics of its sign-off corner (VIEW_SPEF)
# or else the flow's extraction, with its clock tree propagated, so that the
# views carry the tree's insertion delay.
if {$::env(VIEW_SOURCE) eq "6_final"} {
    if {[info exists ::env(VIEW_SPEF)]} {
        read_spef $::env(VIEW_SPEF)
    } else {
        read_spef $::env(RESULTS_DIR)/6_final.spef
    }
    set ::clock_tree_built 1
} else {
    estimate_parasitics -placement
}
read_sdc $::env(TILE_SDC)

# TIMING MODEL
write_timing_model -library_name nse_tile_$corner $views/nse_tile_$corner.lib

# ABSTRACT
# Every layer that the tile uses is closed over the whole tile, since no
# signal of the top crosses it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nse_tile.lef
}
