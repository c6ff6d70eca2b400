# SCAN CHAINS
# The tiles' chains pass through the top on scan_in[15:0]. The top's own
# flops form one set of chains for each clock: three core_clk chains on
# scan_in[18:16] and one apb_clk chain on scan_in[19]. A clock's flops are cut
# into bands of equal count from west to east, one band a chain. Each band is
# climbed in its western half and descended in its eastern half, so that
# both ends of a chain lie at the south, nearest the scan pins.
set block [ord::get_db_block]
set chain_plan {
    core_clk {16 17 18}
    apb_clk  {19}
}

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {flop} {
    set pin [$flop findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan_q"]
        $pin connect $net
    }
    return $net
}

# A net that no cell and no port reads goes, with its driver if that is a
# tie cell or has one input, and so on upward.
proc remove_unread {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver NULL
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                return
            }
            set driver [$term getInst]
        }
        set next NULL
        if {$driver ne "NULL"} {
            set inputs {}
            foreach term [$driver getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            if {[llength $inputs] > 1 || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} {
                return
            }
            if {[llength $inputs]} {
                set next [[lindex $inputs 0] getNet]
            }
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# A first synchronizer stage is named so in the RTL (nse_sync), and it feeds
# only the data pin of the second stage. Either sign rules out a chain end.
proc first_stage {flop} {
    if {[string match *first_stage* [$flop getName]]} {
        return 1
    }
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return 0
    }
    set loads {}
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1} {
        return 0
    }
    set load [lindex $loads 0]
    expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}
}

# Flops of a half band in stripes of the given height, taken upward or
# downward, each stripe crossed the other way from the one before.
proc serpentine {entries stripe direction} {
    set stripes [dict create]
    foreach entry $entries {
        dict lappend stripes [expr {[lindex $entry 2] / $stripe}] $entry
    }
    set keys [lsort -integer [dict keys $stripes]]
    if {$direction eq "down"} {
        set keys [lreverse $keys]
    }
    set order {}
    set eastward 1
    foreach key $keys {
        set in_stripe [lsort -integer -index 1 [dict get $stripes $key]]
        if {!$eastward} {
            set in_stripe [lreverse $in_stripe]
        }
        lappend order {*}$in_stripe
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc wire_length {order} {
    set length 0
    set previous [lindex $order 0]
    foreach entry [lrange $order 1 end] {
        incr length [expr {abs([lindex $entry 1] - [lindex $previous 1]) + abs([lindex $entry 2] - [lindex $previous 2])}]
        set previous $entry
    }
    return $length
}

# The flops that belong beside the SRAM pins are moved there after every
# global placement. They go there now too, so that each chain enters and
# leaves a channel only a few times instead of once for each of those flops.
source [file join [file dirname [info script]] sram_registers.tcl]

# The stripe height that gives the shortest chain is picked for each band.
set dbu [$block getDbUnitsPerMicron]
set stripes_um {8 15 25 40 60 90 130}

set lines {}
foreach {clock bits} $chain_plan {
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set flop [$block findInst [get_full_name $register]]
        if {[[$flop getMaster] isBlock]} {
            continue
        }
        if {[$flop findITerm SCD] eq "NULL"} {
            error "scan_stitch.tcl: flop [$flop getName] has no scan input; run the scan swap first"
        }
        lassign [$flop getLocation] x y
        lappend flops [list $flop $x $y]
    }
    set flops [lsort -integer -index 1 $flops]
    set count [llength $bits]

    for {set index 0} {$index < $count} {incr index} {
        set bit [lindex $bits $index]
        set first [expr {$index * [llength $flops] / $count}]
        set last [expr {($index + 1) * [llength $flops] / $count - 1}]
        set band [lrange $flops $first $last]
        set middle [expr {[llength $band] / 2}]

        # ORDER
        set best {}
        foreach stripe_um $stripes_um {
            set stripe [expr {int($stripe_um * $dbu)}]
            set order [concat [serpentine [lrange $band 0 [expr {$middle - 1}]] $stripe up] \
                [serpentine [lrange $band $middle end] $stripe down]]
            set length [wire_length $order]
            if {![llength $best] || $length < [lindex $best 0]} {
                set best [list $length $order]
            }
        }
        set order [lmap entry [lindex $best 1] { lindex $entry 0 }]

        # END
        set end [expr {[llength $order] - 1}]
        while {$end > 0 && [first_stage [lindex $order $end]]} {
            incr end -1
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
            [list [lindex $order $end]]]

        # STITCH
        set previous [port_net $block "scan_in\[$bit\]"]
        foreach flop $order {
            [$flop findITerm SCD] connect $previous
            set previous [output_net $flop]
        }

        # The RTL ties the scan outputs low, through a buffer after synthesis.
        # That net keeps the port's name, so it must go with its cells, or
        # a netlist written later has two drivers on scan_out.
        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            remove_unread $old
        }
        $port connect $previous

        puts [format "Scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\], %s, %.0f um" \
            $bit [llength $order] $bit $bit $clock [expr {[lindex $best 0] / double($dbu)}]]
        lappend lines "chain $bit clock $clock length [llength $order]"
        foreach flop $order {
            lappend lines [$flop getName]
        }
    }
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file
