# CORE METAL5 STRAPS, AS BLOCKAGES
# Used only to record what Metal5 straps of the top's own would cost the
# router (runs/nse_top_grid.rst); the released flow does not source it.
# The grid generator cannot lay such straps, since the macros' halos cut
# them into pieces that it cannot join (PDN-0179), so each strap is drawn as
# a Metal5 blockage of its width between the macros: 2.2 um every 75.6 um,
# as the TopMetal straps.
source [file join [file dirname [info script]] route_layers.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]
set width [expr {int(2.2 * $dbu)}]
set pitch [expr {int(75.6 * $dbu)}]
set halo [expr {int(4.0 * $dbu)}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set count 0
set length 0
for {set y [expr {[$core yMin] + int(13.6 * $dbu)}]} {$y + $width <= [$core yMax]} {incr y $pitch} {
    set cuts {}
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$y + $width > $y0 && $y < $y1} {
            lappend cuts [list $x0 $x1]
        }
    }
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut x0 x1
        if {$x0 > $x} {
            odb::dbObstruction_create $block $layer $x $y $x0 [expr {$y + $width}]
            incr count
            incr length [expr {$x0 - $x}]
        }
        set x [expr {max($x, $x1)}]
    }
    if {$x < [$core xMax]} {
        odb::dbObstruction_create $block $layer $x $y [$core xMax] [expr {$y + $width}]
        incr count
        incr length [expr {[$core xMax] - $x}]
    }
}
utl::info FLW 17 [format "Metal5 strap blockages: %d pieces, %.0f um in all." $count [expr {double($length) / $dbu}]]
