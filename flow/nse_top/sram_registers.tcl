# SRAM READ CAPTURE
# The macro's 5.3 ns clock-to-output leaves the read-capture flops about a
# nanosecond, so they belong beside the macro's data pins. After global
# placement, every flop that is the only load of a macro output is moved to
# its pin at the channel side of the macro; detailed placement legalizes it.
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

# REQUEST REGISTERS
# Every flop whose output goes only to input pins of one macro (address,
# write data, mask, BIST data), besides the next scan flop, is moved to the
# middle of those pins, two rows behind the capture flops. Where banks share
# their write data, as the weight banks do, one net per bit then enters each
# channel in place of one per macro.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set request_gap [expr {$pin_gap + 2 * $row_height}]

set requests 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set pin_x [dict create]

    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$pin isInputSignal] || [llength [$net getBTerms]]} continue
        set flop NULL
        set own 1
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set flop [$term getInst]
            } elseif {[$term getInst] ne $macro && [[$term getMTerm] getName] ne "SCD"} {
                set own 0
            }
        }
        if {!$own || $flop eq "NULL" || ![is_flop $flop]} continue
        dict lappend pin_x $flop [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
    }

    dict for {flop xs} $pin_x {
        set master [$flop getMaster]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2}]
        if {$pins_up} {
            set y [expr {[$box yMax] + $request_gap}]
        } else {
            set y [expr {[$box yMin] - $request_gap - [$master getHeight]}]
        }
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr requests
    }
}
puts "SRAM requests: $requests flops moved beside their macro pins"
