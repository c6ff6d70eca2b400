# An environment variable, or the default if one is given.
proc setting {name args} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {![llength $args]} {
        error "synth.tcl: $name is not set"
    }
    return [lindex $args 0]
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

# LIBRARIES
# The standard cells come first, since the first library sets the units.
# Macro and block views follow.
read_liberty [setting SYNTH_STDCELL_LIB]
foreach library [setting SYNTH_MACRO_LIBS {}] {
    read_liberty $library
}
read_lef [setting SYNTH_TECH_LEF]
set_thread_count [setting SYNTH_THREADS 4]

# CELLS
# Scan flops are swapped in after the floorplan, so synthesis maps to plain
# flops only. Pads, physical cells, hold delays and the cells that the
# platform bars are left out as well.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlygate4sd* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_dont_use -quiet {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner}

# SOURCES
set sources {}
set list_file [open [setting SYNTH_FILE_LIST] r]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file

set blackboxes {}
foreach module [setting SYNTH_BLACKBOXES {}] {
    lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$sources

# REGISTERS
# Registers keep their names and polarity, also constant or equal ones, so
# that the RTL check of sign-off and the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [setting SYNTH_RESETS]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# CLOCK GATES
# nse_clock_gate instantiates them. An always-enabled gate would be dropped
# without dont_touch, and scan needs every one.
set clock_gates [get_cells -hierarchical -filter "is_hierarchical == false && ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# TEST SELECTS
# nse_test_mux instantiates the reset bypass selects, which must stay whole.
set test_selects [get_cells -hierarchical -filter "is_hierarchical == false && ref_name == sg13g2_mux2_1"]
if {[llength $test_selects]} {
    set_dont_touch $test_selects
}

# BUILD
synthesize -effort [setting SYNTH_EFFORT medium] -stages [setting SYNTH_STAGES]

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $output
