# SRAM CLOCK TAPS
# The SRAMs ask 0.31 to 0.39 ns of hold on their inputs at the fast corner,
# which the tree's balance leaves to hold buffers, two or three on every
# address and data bit. Each SRAM's clock pin is moved instead from its leaf
# net up the tree, to the first net of the same polarity whose earlier edge
# covers the input that misses hold most, with the hold margin. The read path
# gains the same time and the write path, with about 5 ns to spare, loses it.
# A net with a full fanout of eight is passed over, and the walk stops at a
# clock gate.
set block [ord::get_db_block]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set max_fanout 8

proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc net_loads {net} {
    set count [llength [$net getBTerms]]
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc pin_name {term} {
    return "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc early_arrival {name} {
    set pin [get_pins $name]
    return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

estimate_parasitics -placement

set moved 0
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} continue
    set clock_pin [$macro findITerm A_CLK]
    set leaf [$clock_pin getNet]

    # HOLD NEED
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -to $inputs] 0]
    if {$path eq ""} continue
    set need [expr {$hold_margin - [get_property $path slack]}]
    if {$need <= 0} continue

    # WALK UP
    set here [early_arrival [pin_name $clock_pin]]
    set net $leaf
    set inverted 0
    set target NULL
    set gain 0
    for {set level 0} {$level < 12} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        }
        set input NULL
        foreach term [$cell getITerms] {
            if {[$term isInputSignal]} {
                set input $term
            }
        }
        set net [$input getNet]
        if {$net eq "NULL" || $inverted} continue
        if {[net_loads $net] >= $max_fanout} continue
        set upper [net_driver $net]
        if {$upper eq "NULL"} break
        set gain [expr {$here - [early_arrival [pin_name $input]]}]
        set target $net
        if {$gain >= $need} break
    }
    if {$target eq "NULL"} {
        puts [format "SRAM clock: %s keeps its leaf, %.3f ns short of hold" [$macro getName] $need]
        continue
    }

    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
    puts [format "SRAM clock: %s moved to %s, %.3f ns earlier for a need of %.3f ns" \
        [$macro getName] [$target getName] $gain $need]
}
utl::info FLW 16 "Moved $moved SRAM clock pins up the tree."
estimate_parasitics -placement
