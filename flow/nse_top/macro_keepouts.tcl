# KEEP-OUTS
# Hard placement blockages around every macro. On the SRAMs' pin edge the
# keep-out is narrow, so the read-capture flops can sit next to the pins;
# between two back edges and between tiles the keep-outs meet and leave no
# stranded rows.
proc add_blockage {block x0 y0 x1 y1} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x0 [expr {max(int(round($x0 * $dbu)), [$core xMin])}]
    set y0 [expr {max(int(round($y0 * $dbu)), [$core yMin])}]
    set x1 [expr {min(int(round($x1 * $dbu)), [$core xMax])}]
    set y1 [expr {min(int(round($y1 * $dbu)), [$core yMax])}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    set bottom $keepout
    set top $keepout
    if {[[$inst getMaster] getName] ne "nse_tile"} {
        if {[$inst getOrient] eq "MX"} {
            set top $pin_keepout
        } else {
            set bottom $pin_keepout
        }
    }
    add_blockage $block [expr {$x0 - $keepout}] [expr {$y0 - $bottom}] [expr {$x1 + $keepout}] [expr {$y1 + $top}]
}
