# SCAN CHAINS
# Stitched anew on the detailed placement.
source [file join [file dirname [info script]] scan_stitch.tcl]

# CAPTURE FLOPS
# The read-capture flops were moved to their SRAM pins after global
# placement. They are locked there, with any buffer between pin and flop, so
# that setup repair mends their other side by sizing and buffering instead of
# pulling them away from the pins.
proc single_load {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
        return NULL
    }
    return [[lindex $loads 0] getInst]
}

set locked 0
foreach macro [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    foreach pin [$macro getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        set chain {}
        set load [single_load [$pin getNet]]
        while {$load ne "NULL" && [$load findITerm CLK] eq "NULL" && [llength $chain] < 4} {
            lappend chain $load
            set output NULL
            foreach term [$load getITerms] {
                if {[$term isOutputSignal]} {
                    set output $term
                }
            }
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                set load NULL
                break
            }
            set load [single_load [$output getNet]]
        }
        if {$load eq "NULL" || [$load findITerm CLK] eq "NULL"} continue
        foreach inst [concat $chain [list $load]] {
            $inst setPlacementStatus FIRM
        }
        incr locked
    }
}
utl::info FLW 14 "Locked $locked read-capture flops beside their SRAM pins."

# SETUP REPAIR
# None here. Repair on the placement's ideal clocks rebuilt and buffered the
# long paths from the tiles to the SRAM request registers for slack that the
# tree gives them anyway: without it the routed top kept +0.44 ns of setup
# and 6,800 um2 less of repair buffers. Setup is repaired after the tree
# (cts.tcl) and on the global routes.
estimate_parasitics -placement
