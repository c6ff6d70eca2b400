# LAYOUT
# The DEF is read with the technology LEF, so every cut keeps the LEF's own
# resistance, as sign-off's extraction has it.
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set name $::env(HANDOFF_NAME)
set folder $::env(HANDOFF_DIR)

# NETLIST
# Cells without a signal pin (fill, taps, decap) are left out. Antenna
# diodes stay, since the parasitics connect to them.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
    set signals [lmap term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set term
    }]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $folder/$name.v

# PARASITICS
# One extraction at the rules' nominal model. Sign-off scales every
# capacitance by 1.12 for the slow corner and 0.88 for the fast one and keeps
# the resistance. adjust_rc scales from the extracted values, not from the
# last adjustment.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $folder/${name}_typ.spef

foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $folder/${name}_$corner.spef
}
