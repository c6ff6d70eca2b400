# TILE ANTENNAS
# The tile's abstract has no antenna figures, so a net that crosses its edge
# can break the antenna rule in the merged GDS while the router's check
# passes. A diode goes beside each tile input that a top cell drives and
# beside each gate that a tile output drives. Nets between a port and a tile
# pin are left out: they cross only the 20 um margin of the die.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set clearance [expr {int(11.0 * $dbu)}]   ;# just beyond the tiles' 10 um keep-out

proc add_diode {block master net x y} {
    set name "tile_antenna_[llength [$block getInsts]]"
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $name
}

proc cell_driven {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && ![[[$term getInst] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

set diodes {}
foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "nse_tile"} continue
    set box [$tile getBBox]

    foreach pin [$tile getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue

        if {[$pin isInputSignal]} {
            if {![cell_driven $net]} continue
            set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
            set y [expr {[$box yMax] + $clearance}]
            lappend diodes [add_diode $block $diode $net $x $y]
        } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                lassign [$gate getLocation] x y
                lappend diodes [add_diode $block $diode $net $x $y]
            }
        }
    }
}

global_connect
set_dont_touch [get_cells $diodes]
detailed_placement
check_placement
utl::info FLW 15 "Placed [llength $diodes] antenna diodes at the tiles' pins and loads."
