# SRAM READ CAPTURE
# The macro's 5.3 ns clock-to-output leaves the read-capture flops about a
# nanosecond, so they belong beside the macro's data pins. After global
# placement, every flop that is the only load of a macro output is moved to
# its pin at the channel side of the macro; detailed placement legalizes it.
# The request registers are left to the placer, since the macro's inputs
# have time to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_gap [expr {int(4.5 * $dbu)}]   ;# just beyond the 4 um keep-out on the pin edge

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

set moved 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]

    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$pin isOutputSignal]} continue
        set others [lsearch -all -inline -not -exact [$net getITerms] $pin]
        if {[llength $others] != 1 || [llength [$net getBTerms]]} continue
        set flop [[lindex $others 0] getInst]
        if {![is_flop $flop]} continue

        set master [$flop getMaster]
        set x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax] - [$master getWidth]) / 2}]
        if {$pins_up} {
            set y [expr {[$box yMax] + $pin_gap}]
        } else {
            set y [expr {[$box yMin] - $pin_gap - [$master getHeight]}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr moved
    }
}
puts "SRAM capture: $moved flops moved to their macro pins"
