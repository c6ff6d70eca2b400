# SCAN CHAIN TRACING
# Procedures shared by the stitch hooks of both levels. A chain is followed
# from scan_in[k] through buffers and inverters, a block's own chain (from
# its scan_in[j] pin to its scan_out[j]) and the scan inputs of the flops, to
# scan_out[k].
proc scan_passes_through {inst} {
    if {[[$inst getMaster] isBlock] || [$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# The chain's next stages after a net, each as {kind object term net}: kind
# flop, block (object {inst bit}) or port, term the pin or port on the given
# net through which it is reached, and net the one that it sits on.
proc scan_next_stages {net} {
    set found {}
    set queue [list [list $net {}]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net origin
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                set term $origin
                if {$term eq ""} {
                    set term $port
                }
                lappend found [list port [$port getName] $term $net]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set name [[$pin getMTerm] getName]
            set term $origin
            if {$term eq ""} {
                set term $pin
            }
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[([0-9]+)\]$} $name -> bit]} {
                    lappend found [list block [list $inst $bit] $term $net]
                }
            } elseif {$name eq "SCD"} {
                lappend found [list flop $inst $term $net]
            } elseif {[scan_passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [list [$out getNet] $term]
                    }
                }
            }
        }
    }
    return $found
}

# The pin or port where the path to scan_out[bit] leaves the nets that
# also serve other loads. The repair may have put a buffer on the last
# flop's output that drives functional loads and the port's buffer alike,
# and that buffer must stay on its flop.
proc scan_tail {block bit last} {
    set term [$block findBTerm "scan_out\[$bit\]"]
    set net [$term getNet]
    while {[llength [$net getITerms]] + [llength [$net getBTerms]] == 2} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || ![scan_passes_through $driver]} {
            break
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set term $pin
            }
        }
        set net [$term getNet]
    }

    # The net left must come from the last flop, through buffers alone.
    set source $net
    while {1} {
        set driver NULL
        foreach pin [$source getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq $last} {
            return $term
        }
        if {$driver eq "NULL" || ![scan_passes_through $driver]} {
            error "scan_out\[$bit\] is not driven from [$last getName]"
        }
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} {
                set source [$pin getNet]
            }
        }
    }
}

# Chain bit as a dict: head (the net on which the first flop of the level
# reads its scan input), flops in order, and tail (from scan_tail). A chain
# with no flop of the level gives an empty flop list.
proc scan_trace {block bit} {
    set port [$block findBTerm "scan_in\[$bit\]"]
    set chain [dict create head NULL flops {} tail NULL]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        return $chain
    }
    set net [$port getNet]
    set flops {}
    while {1} {
        set stages [scan_next_stages $net]
        set next [lsearch -all -inline -regexp -index 0 $stages {^(flop|block)$}]
        if {[llength $next] > 1} {
            error "scan chain $bit forks after [llength $flops] flops"
        }
        if {![llength $next]} {
            if {[llength $flops] && [lsearch -exact -index 1 $stages "scan_out\[$bit\]"] >= 0} {
                dict set chain tail [scan_tail $block $bit [lindex $flops end]]
            }
            break
        }
        lassign [lindex $next 0] kind object term found
        if {$kind eq "block"} {
            lassign $object inst block_bit
            set net [[$inst findITerm "scan_out\[$block_bit\]"] getNet]
            if {$net eq "NULL"} {
                break
            }
            continue
        }
        if {![llength $flops]} {
            dict set chain head $found
        }
        if {[llength $flops] > 100000} {
            error "scan chain $bit loops"
        }
        lappend flops $object
        set net [[$object findITerm Q] getNet]
    }
    dict set chain flops $flops
    return $chain
}

# Mean and longest Manhattan distance between flops that follow each other,
# in um, from their placed origins.
proc scan_hops {flops} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set longest 0
    set previous ""
    foreach flop $flops {
        lassign [$flop getLocation] x y
        if {$previous ne ""} {
            set hop [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
            incr total $hop
            set longest [expr {max($longest, $hop)}]
        }
        set previous [list $x $y]
    }
    set hops [expr {max(1, [llength $flops] - 1)}]
    list [expr {$total / double($dbu) / $hops}] [expr {$longest / double($dbu)}]
}

# ORDER
# A band's order is shortened by reversing stretches of up to 40 flops
# wherever that shortens the chain, until no reversal helps. Both ends stay
# where the band order put them, beside the scan pins.
proc scan_untangle {flops} {
    set count [llength $flops]
    set xs {}
    set ys {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set reach 40
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set first 1} {$first < $count - 2} {incr first} {
            set before [expr {$first - 1}]
            set last_limit [expr {min($count - 2, $first + $reach)}]
            for {set last [expr {$first + 1}]} {$last <= $last_limit} {incr last} {
                set after [expr {$last + 1}]
                set xb [lindex $xs $before]; set yb [lindex $ys $before]
                set xf [lindex $xs $first]; set yf [lindex $ys $first]
                set xl [lindex $xs $last]; set yl [lindex $ys $last]
                set xa [lindex $xs $after]; set ya [lindex $ys $after]
                set gain [expr {abs($xb - $xf) + abs($yb - $yf) + abs($xl - $xa) + abs($yl - $ya)
                    - abs($xb - $xl) - abs($yb - $yl) - abs($xf - $xa) - abs($yf - $ya)}]
                if {$gain > 0} {
                    set flops [lreplace $flops $first $last {*}[lreverse [lrange $flops $first $last]]]
                    set xs [lreplace $xs $first $last {*}[lreverse [lrange $xs $first $last]]]
                    set ys [lreplace $ys $first $last {*}[lreverse [lrange $ys $first $last]]]
                    set improved 1
                }
            }
        }
        if {!$improved} {
            break
        }
    }
    return $flops
}

# Each chain's line for the log, with its hops on the present placement.
proc scan_report {chain_lines} {
    foreach item $chain_lines {
        lassign $item line flops
        lassign [scan_hops $flops] mean longest
        puts [format "%s, mean hop %.1f um, longest hop %.1f um" $line $mean $longest]
    }
}

# UNSTITCH
# Every chain from scan_in[0] on is traced and reported, then taken apart:
# the flops' scan inputs and each tail are disconnected. Returns a dict of
# bit to {head tail} for the new stitch, and leaves in ::scan_loose_nets the
# names of the nets that lost a scan input, for scan_remove_loose.
proc scan_unstitch {block} {
    set ends [dict create]
    set ::scan_loose_nets {}
    for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
        set chain [scan_trace $block $bit]
        set flops [dict get $chain flops]
        if {![llength $flops] || [dict get $chain tail] eq "NULL"} {
            error "scan chain $bit has no flops or does not reach scan_out\[$bit\]"
        }
        lassign [scan_hops $flops] mean longest
        puts [format "Scan: stitched after global placement, chain %d: %d flops, mean hop %.1f um, longest hop %.1f um" \
            $bit [llength $flops] $mean $longest]
        foreach flop $flops {
            set pin [$flop findITerm SCD]
            lappend ::scan_loose_nets [[$pin getNet] getName]
            $pin disconnect
        }
        set tail [dict get $chain tail]
        lappend ::scan_loose_nets [[$tail getNet] getName]
        $tail disconnect
        dict set ends $bit [list [dict get $chain head] $tail]
    }
    return $ends
}

# A net that nothing reads goes, and with it a buffer or inverter that
# drives it, and so on upward. Flops, blocks and ports stay.
proc scan_remove_loose {block} {
    set removed 0
    foreach name [lsort -unique $::scan_loose_nets] {
        set net [$block findNet $name]
        while {$net ne "NULL" && ![llength [$net getBTerms]]} {
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    set driver READ
                    break
                }
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq "READ"} {
                break
            }
            set next NULL
            if {$driver ne "NULL"} {
                if {![scan_passes_through $driver]} {
                    break
                }
                foreach term [$driver getITerms] {
                    if {[$term isInputSignal]} {
                        set next [$term getNet]
                    }
                }
                odb::dbInst_destroy $driver
                incr removed
            }
            odb::dbNet_destroy $net
            set net $next
        }
    }
    set ::scan_loose_nets {}
    return $removed
}

# REPAIR
# The new links have not been through the repair that followed global
# placement. The long ones are buffered now, so that no flop goes into the
# tree with a slow output that its functional loads would share, and the
# buffers are legalized.
proc scan_repair_links {block} {
    puts "Scan: [scan_remove_loose $block] buffers of the old chains removed"
    estimate_parasitics -placement
    repair_design_helper
    detailed_placement
    estimate_parasitics -placement
}
