# DESIGN
# The routed top with the parasitics that the open OpenROAD extracted from it
# and scaled to sign-off's slow and fast corners, in func mode. Nets that the
# repair makes new are estimated from the platform's layer values.
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYER_ADJUSTMENTS_TCL)]} {
    source $::env(LAYER_ADJUSTMENTS_TCL)
} else {
    source [file join [file dirname [info script]] layer_adjustments.tcl]
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_$corner)
}

proc report_eco_slack {when} {
    foreach corner {slow fast} {
        puts [format "ECO %s %s: setup %.3f ns, hold %.3f ns" $when $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
}
report_eco_slack before

# NET SNAPSHOT
# A net keeps its wires only if it still joins the same pins in the same
# places after the repair and legalization.
set block [ord::get_db_block]
proc net_pins {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    foreach term [$net getBTerms] {
        lappend pins [$term getName]
    }
    lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_pins $net]
}

# SRAM CLOCK SLEW
# A tap high in the tree can reach an SRAM's clock pin only round a macro,
# and its driver, sized for the buffers beside it, then misses the pin's
# slew limit (0.5952 ns at the slow corner in the SRAM's Liberty views).
# Such a driver is swapped for a stronger buffer and its nets are routed
# again; 10% of the limit is kept for sign-off's extraction.
set sram_clock_slew_limit 0.536
set clock_driver_cell sg13g2_buf_8
set forced {}
remove_fillers
foreach pin [get_pins -hierarchical */A_CLK] {
    set slew [get_property $pin slew_max]
    if {$slew <= $sram_clock_slew_limit} continue
    set net [[$block findITerm [get_full_name $pin]] getNet]
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} continue
        set driver [$term getInst]
        puts [format "ECO: %s slew %.3f ns, its driver %s from %s to %s" [get_full_name $pin] $slew \
            [$driver getName] [[$driver getMaster] getName] $clock_driver_cell]
        replace_cell [$driver getName] $clock_driver_cell
        foreach driver_term [$driver getITerms] {
            if {[$driver_term getNet] ne "NULL" && [[$driver_term getNet] getSigType] ni {POWER GROUND}} {
                lappend forced [[$driver_term getNet] getName]
            }
        }
    }
}

# REPAIR
# Setup first, then hold, each to a small margin over sign-off's figures;
# only cells with slack to spare are sized down.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement

# WIRES
# Nets whose pins changed or moved lose their wires and are routed again; the
# rest keep theirs.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {$name ni $forced && [dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "ECO: $changed nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas
filler_placement $::env(FILL_CELLS)
check_placement

estimate_parasitics -global_routing
report_eco_slack after
write_db $::env(ECO_OUTPUT)
