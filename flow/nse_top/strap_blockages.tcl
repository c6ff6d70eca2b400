# STRAP COLUMNS, AS PLACEMENT BLOCKAGES
# Used only to record what keeping cells off the core straps does to the
# router ("Top level, overflow after the clock tree in release 1.4", Runs);
# the released flow does not source it.
# Sourced at the end of POST_GLOBAL_PLACE_TCL, it keeps cells out of the
# gcell column under each TopMetal1 strap, whose via stack to every Metal1
# rail takes about nine of the 21 vertical tracks there. The router's gcells
# are 6.3 um (15 Metal2 tracks) from the die origin, and the straps repeat
# every 37.8 um, six gcells, so each strap lies inside exactly one column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set gcell [expr {round(6.3 * $dbu)}]

set columns {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
            if {[$wire getWireShapeType] ne "STRIPE" || [$wire getDY] < [$core dy]} continue
            set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
            lappend columns [expr {$center / $gcell * $gcell}]
        }
    }
}

# SRAM CHANNELS
# The columns stop at the channels between facing pairs, where the request
# and capture registers stand in rows along the pins.
set pins_up {}
set pins_down {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] eq "MX"} {
        lappend pins_up [$inst getBBox]
    } else {
        lappend pins_down [$inst getBBox]
    }
}
set channels {}
foreach low $pins_up {
    foreach high $pins_down {
        if {[$high xMin] == [$low xMin] && [$high yMin] > [$low yMax] && [$high yMin] - [$low yMax] < 300 * $dbu} {
            lappend channels [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
        }
    }
}

set columns [lsort -integer -unique $columns]
set count 0
foreach x $columns {
    set x0 [expr {max($x, [$core xMin])}]
    set x1 [expr {min($x + $gcell, [$core xMax])}]
    if {$x1 <= $x0} continue
    set gaps {}
    foreach channel $channels {
        lassign $channel cx0 cy0 cx1 cy1
        if {$x1 > $cx0 && $x0 < $cx1} {
            lappend gaps [list $cy0 $cy1]
        }
    }
    set y [$core yMin]
    foreach gap [lsort -integer -index 0 $gaps] {
        lassign $gap y0 y1
        if {$y0 > $y} {
            odb::dbBlockage_create $block $x0 $y $x1 $y0
            incr count
        }
        set y [expr {max($y, $y1)}]
    }
    if {$y < [$core yMax]} {
        odb::dbBlockage_create $block $x0 $y $x1 [$core yMax]
        incr count
    }
}
utl::info FLW 16 "Kept cells out of [llength $columns] gcell columns under the core straps ($count blockages)."
