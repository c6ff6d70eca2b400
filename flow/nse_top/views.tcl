# CORNER
# One corner a session, so that each view keeps its own clock-to-output. The
# SDC is read without its port drivers (SDC_NO_DRIVERS): the model counts the
# clock port's driver into every arc, and leaves a data input's out, whose
# delay into the pin's capacitance the reader adds with its own driver (0.31
# ns at bist_start of release 1.2, whose pin carries 0.22 pF of wire).
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
file mkdir $views

foreach library $::env(VIEW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(TOP_SDC)

# TIMING MODEL
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
