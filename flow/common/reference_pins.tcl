# REFERENCE PINS
# Every signal pin goes where release 1.2's abstract has it (PIN_REFERENCE,
# written by scripts/lef_compare.py --write-pins), and is fixed there, so the
# level drops into release 1.2's place on the die. Supply pins come from the
# grid and are left out.
set reference [open $::env(PIN_REFERENCE)]
set pin ""
set use SIGNAL
set layer ""
set shapes {}
set reference_pins {}
while {[gets $reference line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        PIN {
            set pin [lindex $words 1]
            set use SIGNAL
            set shapes {}
        }
        USE {
            set use [lindex $words 1]
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            lappend shapes [list $layer {*}[lrange $words 1 4]]
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$use ni {POWER GROUND}} {
                    if {[llength $shapes] != 1} {
                        error "reference_pins: pin $pin has [llength $shapes] shapes"
                    }
                    lappend reference_pins [list $pin {*}[lindex $shapes 0]]
                }
                set pin ""
            }
        }
    }
}
close $reference

set block [ord::get_db_block]
set signal_pins [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
}]
set named [lmap entry $reference_pins { lindex $entry 0 }]
foreach name $signal_pins {
    if {$name ni $named} {
        error "reference_pins: port $name has no pin in $::env(PIN_REFERENCE)"
    }
}
foreach name $named {
    if {$name ni $signal_pins} {
        error "reference_pins: $::env(PIN_REFERENCE) has pin $name, which is no port"
    }
}

foreach entry $reference_pins {
    lassign $entry name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
        -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        $bpin setPlacementStatus FIRM
    }
}
puts "Pins: [llength $reference_pins] signal pins placed as in $::env(PIN_REFERENCE)"
