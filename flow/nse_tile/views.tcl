# CORNER
# One corner a session: with several corners loaded, every view would get the
# slow corner's clock-to-output. The SDC is read without its input drivers
# (SDC_NO_DRIVERS), which the model would otherwise count into every arc.
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

read_liberty $::env([string toupper $corner]_LIB_FILES)
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
read_sdc $::env(TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING MODEL
write_timing_model -library_name nse_tile_$corner $views/nse_tile_$corner.lib

# ABSTRACT
# Every layer that the tile uses is closed over the whole tile, since no
# signal of the top crosses it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nse_tile.lef
}
