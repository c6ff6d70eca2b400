# SCAN CHAINS
# Chain k = 4t + j runs from scan_in[k] into u_tile<t> as its chain j, and
# from the tile's scan_out[j] through a segment of the top's core_clk flops to
# scan_out[k]. The rest of the core_clk flops form chains 16 to 18, and the
# apb_clk flops chain 19. No top flop goes ahead of a tile's scan_in: the
# tile inputs would then be flop outputs where the RTL has free ports, and the
# equivalence check compares them in functional mode.
#
# The hook runs twice: after the first global placement, and again after
# detailed placement (place_repair.tcl), where the chains of the first run
# are taken apart and stitched anew on the final flop locations.
set block [ord::get_db_block]
source [file join [file dirname [info script]] .. common scan_chains.tcl]
set dbu [$block getDbUnitsPerMicron]
set segment_clock core_clk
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

# The port behind a net, through the buffers that synthesis may have put on
# the way.
proc driving_port {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                return [$port getName]
            }
        }
        set next NULL
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            set inputs [lmap pin [[$term getInst] getITerms] {
                if {![$pin isInputSignal]} continue
                set pin
            }]
            if {[llength $inputs] == 1} {
                set next [[lindex $inputs 0] getNet]
            }
        }
        set net $next
    }
    return ""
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

# A band is climbed in its western half and descended in its eastern half,
# so that both ends lie at its south. The stripe height that gives the
# shortest chain is picked, the order is shortened further on the restitch,
# and the chain is turned so that it does not end on a first synchronizer
# stage. Returns the wire length and the flops.
proc band_order {band untangle} {
    if {![llength $band]} {
        return {0 {}}
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set band [lsort -integer -index 1 $band]
    set middle [expr {[llength $band] / 2}]
    set best {}
    foreach stripe_um {8 15 25 40 60 90 130} {
        set stripe [expr {int($stripe_um * $dbu)}]
        set order [concat [serpentine [lrange $band 0 [expr {$middle - 1}]] $stripe up] \
            [serpentine [lrange $band $middle end] $stripe down]]
        set length [wire_length $order]
        if {![llength $best] || $length < [lindex $best 0]} {
            set best [list $length $order]
        }
    }
    set order [lmap entry [lindex $best 1] { lindex $entry 0 }]
    if {$untangle} {
        set order [scan_untangle $order]
    }

    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
        incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
        [list [lindex $order $end]]]
    list [expr {[lindex [scan_hops $order] 0] * max(1, [llength $order] - 1) * $dbu}] $order
}

# The flops follow the start net, and the last of them drives the tail, the
# port scan_out[bit] or the buffer in front of it.
proc stitch {start order tail} {
    set previous $start
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    $tail connect $previous
}

# The port's old net goes with the cells that only it reads. In the RTL the
# port is tied low or wired to a tile, through a buffer after synthesis, and
# the net keeps the port's name, so a netlist written later would otherwise
# have two drivers on scan_out.
proc release_port {block bit} {
    set port [$block findBTerm "scan_out\[$bit\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        remove_unread $old
    }
}

# OLD CHAINS
# A flop with a connected scan input shows that this is the restitch. The
# old chains' heads and tails, with the nets and buffers that the repair put
# there, are kept for the new chains of the same bits.
set chain_lines {}
set restitch 0
foreach inst [$block getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL" && ![string match spare_* [$inst getName]]} {
        set restitch 1
        break
    }
}
if {$restitch} {
    set chain_ends [scan_unstitch $block]
}

# The flops that belong beside the SRAM pins are moved there after every
# global placement. On the first stitch they go there now too, so that each
# chain enters and leaves a channel only a few times instead of once for
# each of those flops.
if {!$restitch} {
    source [file join [file dirname [info script]] sram_registers.tcl]
}

# TILE CHAINS
# The tile's own chain lengths come from its stitch log, beside the tile
# database that the top is built on (TOP_TILE_DB, by default the tile of the
# same build folder). SCAN_TILE_LOG names another log.
if {[info exists ::env(SCAN_TILE_LOG)] && $::env(SCAN_TILE_LOG) ne ""} {
    set tile_log $::env(SCAN_TILE_LOG)
} else {
    if {[info exists ::env(TOP_TILE_DB)] && $::env(TOP_TILE_DB) ne ""} {
        set tile_results [file dirname [file normalize $::env(TOP_TILE_DB)]]
    } else {
        set tile_results [file join [file dirname $::env(WORK_HOME)] nse_tile results ihp-sg13g2 nse_tile base]
    }
    set tile_log [file join [string map {/results/ /logs/} $tile_results] 3_5_place_dp.log]
}
if {![file exists $tile_log]} {
    error "scan_stitch.tcl: no tile stitch log $tile_log; set SCAN_TILE_LOG or TOP_TILE_DB"
}
set tile_lengths [dict create]
set file [open $tile_log]
foreach line [split [read $file] "\n"] {
    if {[regexp {^Scan: chain ([0-9]+) has ([0-9]+) flops} $line -> bit count]} {
        dict set tile_lengths $bit $count
    }
}
close $file

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_out\[0\]"] ne "NULL"} {
        lappend tiles [list $inst [[$inst getBBox] xMin]]
    }
}
set tiles [lmap entry [lsort -integer -index 1 $tiles] { lindex $entry 0 }]

# Each tile chain as {tile j k length}, k from the port that feeds the
# tile's scan_in[j].
set tile_chains {}
foreach tile $tiles {
    for {set j 0} {[$tile findITerm "scan_in\[$j\]"] ne "NULL"} {incr j} {
        set port [driving_port [[$tile findITerm "scan_in\[$j\]"] getNet]]
        if {![regexp {^scan_in\[([0-9]+)\]$} $port -> k]} {
            error "scan_stitch.tcl: [$tile getName]/scan_in\[$j\] is not fed from a scan_in port"
        }
        if {![dict exists $tile_lengths $j]} {
            error "scan_stitch.tcl: $tile_log gives no length for the tile's chain $j"
        }
        lappend tile_chains [list $tile $j $k [dict get $tile_lengths $j]]
    }
}
puts "Scan: tile chains of [join [dict values $tile_lengths]] flops, from $tile_log"

# FLOPS
# Spare flops (spare_*) have their inputs tied and stay off the chains.
set flops [dict create]
foreach {clock bits} $chain_plan {
    dict set flops $clock {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set flop [$block findInst [get_full_name $register]]
        if {[[$flop getMaster] isBlock] || [string match spare_* [$flop getName]]} {
            continue
        }
        if {[$flop findITerm SCD] eq "NULL"} {
            error "scan_stitch.tcl: flop [$flop getName] has no scan input; run the scan swap first"
        }
        lassign [$flop getLocation] x y
        dict lappend flops $clock [list $flop $x $y]
    }
}

# LENGTHS
# The core_clk chains, tile parts included, are balanced to within a flop:
# every chain gets the mean, and the remainder goes one flop a chain to the
# top's own chains first.
set core_bits [dict get $chain_plan $segment_clock]
set core_total [llength [dict get $flops $segment_clock]]
foreach chain $tile_chains {
    incr core_total [lindex $chain 3]
}
set chain_count [expr {[llength $tile_chains] + [llength $core_bits]}]
set mean [expr {$core_total / $chain_count}]
set extra [expr {$core_total % $chain_count}]
set totals [dict create]
foreach k [concat $core_bits [lmap chain $tile_chains { lindex $chain 2 }]] {
    dict set totals $k [expr {$mean + ($extra > 0)}]
    incr extra -1
}
set segments [dict create]
foreach chain $tile_chains {
    lassign $chain tile j k length
    dict set segments $k [expr {max(0, [dict get $totals $k] - $length)}]
}

# SEGMENTS
# A tile takes the core_clk flops nearest to its north edge, counted from the
# edge and from its sides, as many as its four segments hold. Nearest pairs
# of flop and tile are taken first. A tile's flops are then cut west to east,
# in the order of its chains, whose pins lie in that order on its south edge.
set want [dict create]
set bounds [dict create]
foreach chain $tile_chains {
    lassign $chain tile j k length
    dict incr want $tile [dict get $segments $k]
    set box [$tile getBBox]
    dict set bounds $tile [list [$box xMin] [$box xMax] [$box yMax]]
}
set pairs {}
foreach entry [dict get $flops $segment_clock] {
    lassign $entry flop x y
    foreach tile $tiles {
        lassign [dict get $bounds $tile] west east north
        lappend pairs [list [expr {max(0, $west - $x, $x - $east) + max(0, $y - $north)}] $entry $tile]
    }
}
set taken [dict create]
set near [dict create]
foreach tile $tiles {
    dict set near $tile {}
}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance entry tile
    set flop [lindex $entry 0]
    if {[dict exists $taken $flop] || [llength [dict get $near $tile]] >= [dict get $want $tile]} {
        continue
    }
    dict set taken $flop $tile
    dict lappend near $tile $entry
}

set lines {}
foreach tile $tiles {
    set pool [lsort -integer -index 1 [dict get $near $tile]]
    foreach chain $tile_chains {
        lassign $chain chain_tile j k length
        if {$chain_tile ne $tile} {
            continue
        }
        set count [dict get $segments $k]
        set band [lrange $pool 0 [expr {$count - 1}]]
        set pool [lrange $pool $count end]
        lassign [band_order $band $restitch] wire order

        # On the first stitch the tile's scan_out[j] gets a net of its own,
        # since the one it had may carry the port's name.
        if {$restitch} {
            lassign [dict get $chain_ends $k] start tail
        } else {
            release_port $block $k
            set out [$tile findITerm "scan_out\[$j\]"]
            set old [$out getNet]
            if {$old ne "NULL"} {
                foreach term [$old getITerms] {
                    if {[$term isInputSignal]} {
                        error "scan_stitch.tcl: [$tile getName]/scan_out\[$j\] is read by [[$term getInst] getName]"
                    }
                }
                $out disconnect
                odb::dbNet_destroy $old
            }
            set start [odb::dbNet_create $block "[$tile getName]_scan_out_$j"]
            $out connect $start
            set tail [$block findBTerm "scan_out\[$k\]"]
        }
        stitch $start $order $tail

        set total [expr {$length + [llength $order]}]
        lappend chain_lines [list [format "Scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\], %s, %d in %s chain %d and %d in the top, %.0f um" \
            $k $total $k $k $segment_clock $length [$tile getName] $j [llength $order] [expr {$wire / double($dbu)}]] $order]
        lappend lines "chain $k clock $segment_clock length $total block [$tile getName] block_chain $j block_length $length top_length [llength $order]"
        foreach flop $order {
            lappend lines [$flop getName]
        }
    }
}

# TOP CHAINS
# What the tiles left of a clock's flops is cut into bands of the planned
# counts from west to east, one band a chain.
foreach {clock bits} $chain_plan {
    set rest [lsort -integer -index 1 [lmap entry [dict get $flops $clock] {
        if {[dict exists $taken [lindex $entry 0]]} continue
        set entry
    }]]
    set count [llength $bits]
    set first 0
    for {set index 0} {$index < $count} {incr index} {
        set bit [lindex $bits $index]
        if {[dict exists $totals $bit]} {
            set size [dict get $totals $bit]
        } else {
            set size [expr {([llength $rest] - $first) / ($count - $index)}]
        }
        if {$index == $count - 1} {
            set size [expr {[llength $rest] - $first}]
        }
        set band [lrange $rest $first [expr {$first + $size - 1}]]
        incr first $size
        lassign [band_order $band $restitch] wire order

        if {$restitch} {
            lassign [dict get $chain_ends $bit] start tail
        } else {
            release_port $block $bit
            set start [port_net $block "scan_in\[$bit\]"]
            set tail [$block findBTerm "scan_out\[$bit\]"]
        }
        stitch $start $order $tail

        lappend chain_lines [list [format "Scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\], %s, %.0f um" \
            $bit [llength $order] $bit $bit $clock [expr {$wire / double($dbu)}]] $order]
        lappend lines "chain $bit clock $clock length [llength $order]"
        foreach flop $order {
            lappend lines [$flop getName]
        }
    }
}

# Buffers that the repair put on links of the old chains drive nothing now.
if {$restitch} {
    scan_repair_links $block
}
scan_report $chain_lines

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $lines "\n"]
close $file
