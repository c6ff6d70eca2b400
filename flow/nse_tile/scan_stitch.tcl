# SCAN CHAINS
# One chain for each scan_in bit. The flops are cut into bands from west to
# east, one band a chain, so that chain k runs from scan_in[k] to scan_out[k]
# through its own band. Within a band the chain climbs the western half row
# by row and comes back down the eastern half, and both ends lie at the
# south edge beside the scan pins. On the restitch the order is then
# shortened further.
#
# The hook runs twice: after the first global placement, and again after
# detailed placement, where the chains of the first run are taken apart and
# stitched anew on the final flop locations. Spare flops (spare_*) have
# their inputs tied and stay off the chains.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
source [file join [file dirname [info script]] .. common scan_chains.tcl]

set chain_count [llength [get_ports scan_in*]]
set flops {}
set restitch 0
foreach register [all_registers -edge_triggered -cells] {
    set flop [$block findInst [get_full_name $register]]
    if {[string match spare_* [$flop getName]]} {
        continue
    }
    if {[$flop findITerm SCD] eq "NULL"} {
        error "flop [$flop getName] has no scan input; run the scan swap first"
    }
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
        set restitch 1
    }
    lassign [$flop getLocation] x y
    lappend flops [list $flop $x [expr {$y / $row_height}]]
}
set flops [lsort -integer -index 1 $flops]

# OLD CHAINS
set chain_lines {}
if {$restitch} {
    set chain_ends [scan_unstitch $block]
}

# A first synchronizer stage feeds the data pin of one flop and nothing else.
# A chain must not end there, or the stage would also drive scan_out.
proc first_stage {flop} {
    set loads {}
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SCD"} {
            lappend loads $pin
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        return 0
    }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] ne "NULL"}]
}

# Flops of a half band, row by row up or down, each row in the opposite
# direction to the one before.
proc serpentine {entries direction} {
    set rows [dict create]
    foreach entry $entries {
        dict lappend rows [lindex $entry 2] $entry
    }
    set order {}
    set eastward 1
    set row_list [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
        set row_list [lreverse $row_list]
    }
    foreach row $row_list {
        set in_row [lsort -integer -index 1 [dict get $rows $row]]
        if {!$eastward} {
            set in_row [lreverse $in_row]
        }
        foreach entry $in_row {
            lappend order [lindex $entry 0]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc tie_cell {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            return 0
        }
    }
    return 1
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

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chain_count}]
    set last [expr {($chain + 1) * [llength $flops] / $chain_count - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]

    # ORDER
    set order [concat [serpentine [lrange $band 0 [expr {$middle - 1}]] up] \
        [serpentine [lrange $band $middle end] down]]
    if {$restitch} {
        set order [scan_untangle $order]
    }

    # END
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end]]} {
        incr end -1
    }
    set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] \
        [list [lindex $order $end]]]

    # ENDS
    # A restitch keeps the nets and buffers that the repair put between the
    # chain and its ports. On the first stitch the RTL's tie on scan_out goes,
    # with the tie cell if it drives nothing else.
    if {$restitch} {
        lassign [dict get $chain_ends $chain] previous tail
    } else {
        set previous [port_net $block "scan_in\[$chain\]"]
        set tail [$block findBTerm "scan_out\[$chain\]"]
        set old [$tail getNet]
        if {$old ne "NULL"} {
            $tail disconnect
            set pins [$old getITerms]
            if {[llength $pins] == 1 && ![llength [$old getBTerms]] && [tie_cell [[lindex $pins 0] getInst]]} {
                odb::dbInst_destroy [[lindex $pins 0] getInst]
                odb::dbNet_destroy $old
            }
        }
    }

    # STITCH
    foreach flop $order {
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
    }
    $tail connect $previous

    lappend chain_lines [list [format "Scan: chain %d has %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength $order] $chain $chain] $order]
}

# Buffers that the repair put on links of the old chains drive nothing now.
if {$restitch} {
    scan_repair_links $block
}
scan_report $chain_lines
