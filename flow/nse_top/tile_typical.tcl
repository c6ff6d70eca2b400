# TILE TYPICAL VIEW
# Sign-off times the top at the typical corner too, and the tile's flow
# writes only its slow and fast views from the routed tile. The typical one
# is written the same way: one corner in the session, the tile's extraction,
# its tree propagated, and the SDC without input drivers.
foreach library $::env(TILE_TYPICAL_LIBS) {
    read_liberty $library
}
read_db $::env(TILE_DB)
read_spef $::env(TILE_SPEF)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(TILE_SDC)

write_timing_model -library_name nse_tile_typ $::env(TILE_TYPICAL_VIEW)
