# CORNER
# One corner a session, so that each view keeps its own clock-to-output. The
# SDC's port drivers stay in, so each arc of the model includes the
# driver's delay (about 25 ps).
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# TIMING MODEL
write_timing_model -library_name nse_top_$corner $views/nse_top_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/nse_top.lef
}
