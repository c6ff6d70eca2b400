# LIBRARIES
foreach lef $::env(VIEW_LEFS) {
    read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}

# NETLIST
read_def $::env(VIEW_DEF)
write_verilog $::env(VIEW_NETLIST)

# ESTIMATED PARASITICS
# These stand in for extracted ones only in dry runs of the flat timing.
source $::env(VIEW_RC)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
