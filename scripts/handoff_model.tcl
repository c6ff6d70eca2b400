# DESIGN
# Either a level linked flat from the hand-off netlists and parasitics, or
# its Liberty model alone in a wrapper. Both get the flow's derates, as the
# level that reads a model applies its own: the timer derates the model's
# clock-to-output arcs, which the model leaves underated, and not its setup
# arcs, which already hold them. Both levels' views are written without
# input drivers; where HANDOFF_MODEL_DRIVERS is set, both designs get the same
# driver on every input, as a reader of the model gives its pins.
set kind $::env(HANDOFF_MODEL_KIND)
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)

# LIBRARY CELLS
# The timer links a cell that no library gives as a black box and times no
# path through it, so a level whose SRAM library is missing stops here.
set unknown {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
        dict incr unknown [get_property $cell ref_name]
    }
}
if {[dict size $unknown]} {
    error "handoff_model.tcl: no library cell for [dict keys $unknown]"
}

# CONSTRAINTS
# Port delays count from the clock ports, so that both designs see the same
# edge. Loads are set before the parasitics are read.
foreach {clock period} $::env(HANDOFF_MODEL_CLOCKS) {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]
if {$::env(HANDOFF_MODEL_DRIVERS)} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
foreach {clock ports} $::env(HANDOFF_MODEL_PORTS) {
    foreach port $ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set_input_delay 0.0 -clock $clock $object
        } else {
            set_output_delay 0.0 -clock $clock $object
        }
    }
}

# PARASITICS
if {$kind eq "flat"} {
    read_spef $::env(HANDOFF_TOP_SPEF)
    foreach instance [expr {[info exists ::env(HANDOFF_TILE_INSTANCES)] ? $::env(HANDOFF_TILE_INSTANCES) : {}}] {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || [get_property $cell ref_name] ne "nse_tile"} {
            error "handoff_model.tcl: $instance is not a tile of $::env(HANDOFF_TOP)"
        }
        read_spef -path $instance $::env(HANDOFF_TILE_SPEF)
    }
}

# PORT PATHS
# The figure is the period less the setup slack: the port's setup time for an
# input, its clock-to-output time for an output.
foreach {clock ports} $::env(HANDOFF_MODEL_PORTS) {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            set path [lindex [find_timing_paths -from $object -path_delay max] 0]
        } else {
            set path [lindex [find_timing_paths -to $object -path_delay max] 0]
        }
        if {$path eq ""} {
            error "handoff_model.tcl: no path at $port"
        }
        puts [format "PORT %s %s %s %.1f %.4f %s" $kind $port $clock $period [expr {$period - [get_property $path slack]}] \
            [get_full_name [get_property $path [expr {[get_property $object direction] eq "input" ? "endpoint" : "startpoint"}]]]]
    }
}
