# SRAM CLOCK TAPS
# The SRAMs ask 0.31 to 0.39 ns of hold on their inputs at the fast corner,
# which the tree's balance leaves to hold buffers, two or three on every
# address and data bit. Each SRAM's clock pin is moved instead from its leaf
# net up the tree, to the first net of the same polarity whose earlier edge
# covers the input that misses hold most, with the hold margin. The read path
# gains the same time and the write path, with about 5 ns to spare, loses it.
# A net with a full fanout of eight is passed over, and the walk stops at a
# clock gate.
#
# The tap must lie on the read-capture flops' own branch: a net that is an
# ancestor of (or equal to) the clock net of every flop that takes the
# macro's read data in its wrapper (sram_branches.tcl). Where the walk ends
# off that branch, or a pin that needs no move sits on a leaf off it, the tap
# is taken from the flops' branch instead, by the same rules: from the flops'
# own leaf (the net at their read clock gate) up, the first net of the same
# polarity, with fewer than eight loads and below the root, whose earlier
# edge covers the need.
source [file join [file dirname [info script]] sram_branches.tcl]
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

    # CAPTURE FLOPS' BRANCH
    set branch [sram_branch::flop_branch [sram_branch::capture_flops $macro]]
    set branch_names [lmap element $branch { [lindex $element 0] getName }]
    set off_branch [expr {[llength $branch] > 0 && [$leaf getName] ni $branch_names}]

    # HOLD NEED
    # With no need, a pin on a leaf off the flops' branch still moves to it,
    # to a net whose edge is no later than the margin allows.
    set inputs [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -to $inputs] 0]
    if {$path eq ""} {
        if {!$off_branch} continue
        set need -inf
    } else {
        set need [expr {$hold_margin - [get_property $path slack]}]
        if {$need <= 0 && !$off_branch} continue
    }

    # WALK UP
    set here [early_arrival [pin_name $clock_pin]]
    set net $leaf
    set inverted 0
    set target NULL
    set gain 0
    for {set level 0} {$level < 12 && $need > 0} {incr level} {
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

    # ON THE FLOPS' BRANCH
    set walk_end [expr {$target eq "NULL" ? [$leaf getName] : [$target getName]}]
    if {[llength $branch] > 0 && $walk_end ni $branch_names} {
        set target NULL
        set gain 0
        set polarity [expr {[lindex [sram_branch::chain $leaf] end 1] % 2}]
        set top [lindex $branch end 1]
        foreach element $branch {
            lassign $element net inverters gated entry
            if {[sram_branch::is_root $net]} break
            if {($top - $inverters) % 2 != $polarity} continue
            if {[net_loads $net] >= $max_fanout} continue
            set gain [expr {$here - [early_arrival [pin_name $entry]]}]
            set target $net
            if {$gain >= $need} break
        }
        puts "SRAM clock: [$macro getName] is tapped on its capture flops' branch, from [lindex $branch_names 0] up,\
            since $walk_end is off it"
    }
    set need_text [expr {$need == -Inf ? "no need" : [format "a need of %.3f ns" $need]}]
    if {$target eq "NULL"} {
        if {$need <= 0} {
            puts "SRAM clock: [$macro getName] keeps its leaf, off its capture flops' branch"
        } else {
            puts [format "SRAM clock: %s keeps its leaf, %.3f ns short of hold" [$macro getName] $need]
        }
        continue
    }

    $clock_pin disconnect
    $clock_pin connect $target
    incr moved
    puts [format "SRAM clock: %s moved to %s, %.3f ns earlier for %s" \
        [$macro getName] [$target getName] $gain $need_text]
}
utl::info FLW 16 "Moved $moved SRAM clock pins up the tree."
estimate_parasitics -placement
