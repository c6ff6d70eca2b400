# DESIGN
# Release 1.0's routed top at both corners, in func mode.
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The routing layers and adjustments of route_layers.tcl, without its antenna
# cells, which the routed top already has.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4-Metal5 0.05
set_routing_layers -signal Metal2-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_block $block
set ::eco_cells {}
set ::eco_touched [dict create]
set ::eco_fill_prefix ECOFILL_
set ::eco_start [dict create]
foreach inst [$block getInsts] {
    dict set ::eco_start [$inst getName] [$inst getLocation]
}

# Start cells that left their place, by step
proc eco_moved {step} {
    set moved 0
    foreach inst [$::eco_block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_start $name] && [dict get $::eco_start $name] ne [$inst getLocation]} {
            incr moved
        }
    }
    puts "ECO: $moved start cells moved after $step"
}

# EDIT COMMANDS
# The patch that eco_patch.py writes is a list of these calls.
proc eco_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} {
        error "eco: net $name exists"
    }
    odb::dbNet_create $::eco_block $name
}

proc eco_cell {name master_name x y group} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $::eco_block $master $name]
    if {$inst eq "NULL"} {
        error "eco: cell $name exists"
    }
    set dbu [$::eco_block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $inst
}

proc eco_touch {net} {
    if {$net ne "NULL"} {
        dict set ::eco_touched [$net getName] 1
    }
}

proc eco_connect {inst_name pin net_name} {
    set inst [$::eco_block findInst $inst_name]
    set net [$::eco_block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "eco: cannot connect $inst_name/$pin to $net_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [[$::eco_block findInst $inst_name] findITerm $pin]
    eco_touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove {inst_name} {
    set inst [$::eco_block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name to remove"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            eco_touch $net
        }
    }
    odb::dbInst_destroy $inst
}

# Fill cells in the listed bins make room for the added cells.
proc eco_clear_fill {bin_size bins} {
    set wanted [dict create]
    foreach bin $bins {
        dict set wanted $bin 1
    }
    set removed 0
    foreach inst [$::eco_block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set ix [expr {[$box xMin] / $bin_size}]
        set iy [expr {[$box yMin] / $bin_size}]
        if {[dict exists $wanted "$ix,$iy"]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "ECO: $removed fill cells removed"
}

# PATCH
global_route -start_incremental
source $::env(ECO_PATCH_TCL)
global_connect

# Nets left with no pins were only joined to removed cells.
set dropped 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched [$net getName]
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "ECO: [llength $::eco_cells] cells added, $dropped nets dropped, [dict size $::eco_touched] nets touched"

if {[info exists ::env(ECO_NETLIST_ONLY)] && $::env(ECO_NETLIST_ONLY) ne ""} {
    foreach port [$block getBTerms] {
        if {[string match "scan_out*" [$port getName]]} {
            $port disconnect
            odb::dbBTerm_destroy $port
        }
    }
    write_verilog $::env(ECO_NETLIST_ONLY)
    exit
}

# LEGALIZATION
# Only the added cells move: every other cell is locked meanwhile.
proc eco_legalize {} {
    set saved {}
    foreach inst [$::eco_block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED FIRM}} {
            lappend saved $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    foreach inst [$::eco_block getInsts] {
        if {![dict exists $::eco_start [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach {inst status} $saved {
        if {[dict exists $::eco_start [$inst getName]]} {
            $inst setPlacementStatus $status
        }
    }
}
eco_legalize
check_placement -verbose
eco_moved "legalization"

# Nets that gained or lost a pin are routed again.
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
eco_moved "global routing"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -digits 3

# REPAIR
# Only the added cells and the nets of the ECO may change. Every other cell
# and net is dont_touch, so that no start cell is resized or moved.
set held_cells {}
set new_names [dict create]
foreach inst $::eco_cells {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
        lappend held_cells $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $::eco_touched [$net getName]] && ![string match eco* [$net getName]]} {
        lappend held_nets $net
    }
}
# The repair also moves cells to make room for its buffers: start cells and
# fill are locked for it, fill included, so that only the added cells move.
set held_status {}
foreach inst [$block getInsts] {
    if {[dict exists $::eco_start [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend held_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

proc eco_record_new {before} {
    foreach inst [$::eco_block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                eco_touch [$iterm getNet]
            }
        }
    }
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental

# CROSSING NETS
# A routed driver keeps its size, so where its net gains added loads farther
# than eco_crossing_um away (the sweep's energy from the accumulator, about
# 2 mm, and the sweep count's decode, about 500 um), those loads are driven
# through one buffer beside it, which carries the whole length within the
# kit's slew limit. repair_design then cuts a wire only where that buffer
# cannot carry it.
set eco_crossing_um 400
set eco_crossing_cell sg13g2_buf_8
set crossing_buffers 0
foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![dict exists $::eco_start [[$driver getInst] getName]]} {
        continue
    }
    set origin [$driver getAvgXY]
    set far {}
    set loads 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal]} {
            incr loads
        }
        if {![$iterm isInputSignal] || [dict exists $::eco_start [$load getName]]} {
            continue
        }
        set point [$iterm getAvgXY]
        set gap [expr {(abs([lindex $point 1] - [lindex $origin 1]) + abs([lindex $point 2] - [lindex $origin 2])) / double($dbu)}]
        if {$gap > $eco_crossing_um} {
            lappend far [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        }
    }
    # A net that the buffer would take over the fanout limit is left to
    # repair_design.
    if {[llength $far] > 0 && $loads - [llength $far] + 1 <= 8} {
        set cell [insert_buffer -buffer_cell $eco_crossing_cell -load_pins $far \
            -location [list [expr {[lindex $origin 1] / double($dbu)}] [expr {[lindex $origin 2] / double($dbu)}]] \
            -buffer_name eco_crossing -net_name eco_crossing]
        # The routed net now ends at the buffer beside its driver: it is held,
        # so that repair_design buffers the long net after the buffer rather
        # than the routed driver's own loads.
        $net setDoNotTouch 1
        lappend held_nets $net
        if {$crossing_buffers < 3} {
            if {[catch {$cell getName} cell_name]} {
                set cell_name [get_full_name $cell]
            }
            set placed [[$block findInst $cell_name] getLocation]
            puts "ECO: crossing buffer $cell_name at [expr {[lindex $placed 0] / double($dbu)}] [expr {[lindex $placed 1] / double($dbu)}] for a driver at [expr {[lindex $origin 1] / double($dbu)}] [expr {[lindex $origin 2] / double($dbu)}]"
        }
        incr crossing_buffers
    }
}
puts "ECO: $crossing_buffers crossing buffers"

# FANOUT OF ROUTED DRIVERS
# Where a routed driver has no other copy of its signal to share, its net
# can end with more loads than the kit's fanout limit of eight. Its added
# loads then go behind one buffer at their centre, and the routed loads stay
# as they were.
set fanout_buffers 0
foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
        continue
    }
    set driver ""
    set loads 0
    set added {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            incr loads
            set load [$iterm getInst]
            if {![dict exists $::eco_start [$load getName]]} {
                lappend added [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
                set point [$iterm getAvgXY]
                set sum_x [expr {$sum_x + [lindex $point 1]}]
                set sum_y [expr {$sum_y + [lindex $point 2]}]
            }
        }
    }
    if {$driver eq "" || ![dict exists $::eco_start [[$driver getInst] getName]]} {
        continue
    }
    if {$loads > 8 && [llength $added] > 1} {
        set count [llength $added]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $added \
            -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
            -buffer_name eco_fanout -net_name eco_fanout
        $net setDoNotTouch 1
        lappend held_nets $net
        incr fanout_buffers
    }
}
puts "ECO: $fanout_buffers buffers for the fanout of routed drivers"

# PARASITICS AND MARGINS
# The repair reads wires estimated from the placement. On the first layouts
# of this ECO, the estimate from the incremental global routes read the
# added paths up to 0.9 ns kinder than sign-off's extraction, and the
# placement's estimate within 0.13 ns of it on all but a few paths, which it
# read worse (runs/nse_top_eco.rst). Sizing aims at eco_size_margin, since a
# resized added cell adds nothing; buffers and rebuilt logic only where
# sizing leaves a path under eco_buffer_margin.
set eco_size_margin 0.35
set eco_buffer_margin 0.15
estimate_parasitics -placement

# Every other touched net of a routed driver is held as the patch left it
# where the paths through its driver have eco_hold_above of slack or more:
# repair_design would otherwise rebuild the buffering of the routed loads
# too (the reset tree, whose paths have over 3 ns in func, and in shift mode
# get test_mode's direct path from core_rst_n). Nets on paths with less are
# left to repair, which may buffer the added loads apart from the routed
# ones. The limits of all touched nets are reported after repair.
set eco_hold_above 1.0
set routed_driver_nets {}
set routed_driver_free {}
foreach name [lsort [dict keys $::eco_touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [dict exists $::eco_start [[$iterm getInst] getName]]} {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $eco_hold_above} {
                lappend routed_driver_free $name
            } else {
                $net setDoNotTouch 1
                lappend held_nets $net
                lappend routed_driver_nets $name
            }
        }
    }
}
puts "ECO: [llength $routed_driver_nets] touched nets of routed drivers held,\
    [llength $routed_driver_free] left to repair"

repair_design -verbose
repair_timing -setup -setup_margin $eco_size_margin -skip_buffering -skip_gate_cloning -skip_remap -verbose
repair_timing -setup -setup_margin $eco_buffer_margin -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Shift mode, where test_mode passes the reset pins to the reset logic, and
# for the hold of the chains through the new registers
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
report_worst_slack -max
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 3
repair_timing -setup -setup_margin $eco_size_margin -skip_buffering -skip_gate_cloning -skip_remap -verbose
repair_timing -setup -setup_margin $eco_buffer_margin -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)

eco_moved "repair"
foreach {inst status} $held_status {
    $inst setPlacementStatus $status
}
eco_record_new $before
eco_legalize
eco_moved "legalization after repair"
foreach name [dict keys $::eco_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
eco_moved "global routing after repair"
estimate_parasitics -global_routing
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $::eco_start [$inst getName]]} {
        incr added
    }
}
puts "ECO: $added cells added after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/eco_groute.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
eco_moved "detailed routing"
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
    repair_antennas
    eco_legalize
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
    incr antenna_rounds
    eco_moved "antenna repair $antenna_rounds"
}

# FILL
filler_placement -prefix $::eco_fill_prefix $::env(FILL_CELLS)
eco_moved "fill"
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc

# RECORD
set record [open $::env(REPORTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $::eco_start [$inst getName]] && ![[$inst getMaster] isFiller]} {
        puts $record "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $record
set record [open $::env(REPORTS_DIR)/eco_nets.txt w]
foreach name [lsort [dict keys $::eco_touched]] {
    puts $record $name
}
close $record
