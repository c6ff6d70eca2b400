# PORT REGISTERS
# Every flop that a port of PORT_REGISTER_PORTS drives, or that drives such
# a port, with nothing but buffers between, is moved beside the port's pin, one row
# step inward per flop on the same pin; detailed placement legalizes them.
# The beamformer port keeps its 4.875 ns outside at 150 MHz, and its
# registers, left to the placer, sat 1.2 mm from the east edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {int(2.0 * $dbu)}]

# A port's flops, and the buffers between them and the pin, which the
# timing-driven placement may have put in already.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc port_cells {net direction} {
    set cells {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        if {$direction eq "INPUT" && [$term isInputSignal] && [is_buffer $inst]} {
            set output [$inst findITerm X]
            if {[$output getNet] ne "NULL"} {
                set below [port_cells [$output getNet] $direction]
                if {[llength $below]} {
                    lappend cells $inst {*}$below
                }
            }
        } elseif {$direction eq "OUTPUT" && [$term isOutputSignal] && [is_buffer $inst]} {
            set input [$inst findITerm A]
            if {[$input getNet] ne "NULL"} {
                set above [port_cells [$input getNet] $direction]
                if {[llength $above]} {
                    lappend cells $inst {*}$above
                }
            }
        } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"
                  && (($direction eq "INPUT" && $pin eq "D") || ($direction eq "OUTPUT" && $pin eq "Q"))} {
            lappend cells $inst
        }
    }
    return $cells
}
proc port_flops {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    port_cells $net [$bterm getIoType]
}

set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set wanted 0
    foreach pattern $::env(PORT_REGISTER_PORTS) {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    if {!$wanted} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set step 0
    foreach flop [port_flops $bterm] {
        set master [$flop getMaster]
        set x [expr {min(max($pin_x, [$core xMin] + $inset + $step), [$core xMax] - $inset - $step - [$master getWidth])}]
        set y [expr {min(max($pin_y - [$master getHeight] / 2, [$core yMin] + $inset + $step), [$core yMax] - $inset - $step - [$master getHeight])}]
        $flop setLocation $x $y
        $flop setPlacementStatus PLACED
        incr step [$master getWidth]
        incr moved
    }
}
puts "Port registers: $moved flops and buffers moved beside their pins"
