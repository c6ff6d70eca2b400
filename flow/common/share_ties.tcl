# SHARED TIE CELLS
# The floorplan gives every tied input its own tie cell. After global placement
# the loads of each tie master are grouped by location, up to the kit's
# fanout limit within TIE_SHARE_DISTANCE_UM of one tie cell at the group's
# centre, and the freed tie cells go with their nets. Ties of ports, of
# dont_touch cells and nets, and so of the spare cells, are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_reach_um 60
if {[info exists ::env(TIE_SHARE_DISTANCE_UM)]} {
    set tie_reach_um $::env(TIE_SHARE_DISTANCE_UM)
}
set tie_reach [expr {int($tie_reach_um * $dbu)}]
set tie_fanout 8   ;# max_fanout of the kit's Liberty

proc tie_output {tie} {
    foreach term [$tie getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
}

# LOADS
# A tie cell is any cell whose only signal pin is an output.
set tie_masters [dict create]
set tie_loads [dict create]
set tie_count [dict create]
foreach tie [$block getInsts] {
    set master [$tie getMaster]
    set name [$master getName]
    if {![dict exists $tie_masters $name]} {
        set signals [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            $term getIoType
        }]
        dict set tie_masters $name [expr {![$master isBlock] && $signals eq "OUTPUT"}]
    }
    if {![dict get $tie_masters $name]} continue
    dict incr tie_count $name

    set output [tie_output $tie]
    set net [$output getNet]
    if {[$tie isDoNotTouch] || $net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set entries {}
    foreach term [$net getITerms] {
        if {$term eq $output} continue
        set load [$term getInst]
        if {[$load isDoNotTouch] || ![$term isInputSignal]} {
            set entries {}
            break
        }
        set box [$term getBBox]
        lappend entries [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $tie]
    }
    if {[llength $entries]} {
        dict lappend tie_loads $name {*}$entries
    }
}

# GROUPS
# Loads are taken from west to east. Each group starts at the westmost free
# load and takes its nearest free neighbours within reach, found through
# square bins as wide as the reach. The tie then goes to the point with the
# smallest largest Manhattan distance to its loads, the centre of their
# bounding box turned by 45 degrees. That point is no farther from the loads
# than the seed is, so every load stays within reach.
set farthest 0
set removed_area 0
set lines {}
foreach name [lsort [dict keys $tie_loads]] {
    set entries [lsort -integer -index 2 [dict get $tie_loads $name]]
    set entries [lsort -integer -index 1 $entries]
    set bins [dict create]
    set index 0
    foreach entry $entries {
        dict lappend bins "[expr {[lindex $entry 1] / $tie_reach}] [expr {[lindex $entry 2] / $tie_reach}]" $index
        incr index
    }
    array unset taken
    array unset claimed
    set touched [lsort -unique [lmap entry $entries { lindex $entry 3 }]]

    for {set seed 0} {$seed < [llength $entries]} {incr seed} {
        if {[info exists taken($seed)]} continue
        lassign [lindex $entries $seed] - seed_x seed_y
        set bin_x [expr {$seed_x / $tie_reach}]
        set bin_y [expr {$seed_y / $tie_reach}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
                if {![dict exists $bins $key]} continue
                foreach other [dict get $bins $key] {
                    if {[info exists taken($other)]} continue
                    lassign [lindex $entries $other] - x y
                    set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
                    if {$distance <= $tie_reach} {
                        lappend near [list $other $distance]
                    }
                }
            }
        }
        set near [lsort -integer -index 1 [lsort -integer -index 0 $near]]
        set group [lmap item [lrange $near 0 [expr {$tie_fanout - 1}]] { lindex $item 0 }]

        # CENTRE
        set us {}
        set vs {}
        foreach member $group {
            lassign [lindex $entries $member] - x y
            lappend us [expr {$x + $y}]
            lappend vs [expr {$x - $y}]
        }
        set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
        set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
        set centre_x [expr {($u + $v) / 2}]
        set centre_y [expr {($u - $v) / 2}]

        # TIE
        # The seed's own tie is kept where it is still free, else another of
        # the group's. A new one is made only when all of them serve groups
        # already.
        set tie NULL
        foreach member $group {
            set candidate [lindex [lindex $entries $member] 3]
            if {![info exists claimed($candidate)]} {
                set tie $candidate
                break
            }
        }
        if {$tie eq "NULL"} {
            set master [[lindex [lindex $entries $seed] 3] getMaster]
            set suffix 0
            while {[$block findInst "tie_shared_$suffix"] ne "NULL"} {
                incr suffix
            }
            set tie [odb::dbInst_create $block $master "tie_shared_$suffix"]
            [tie_output $tie] connect [odb::dbNet_create $block "tie_shared_$suffix"]
        }
        set claimed($tie) 1
        set net [[tie_output $tie] getNet]
        set into_block 0
        foreach member $group {
            set taken($member) 1
            lassign [lindex $entries $member] term x y
            if {[$term getNet] ne $net} {
                $term disconnect
                $term connect $net
            }
            if {[[[$term getInst] getMaster] isBlock]} {
                set into_block 1
            }
            set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
        }

        # Repair gives every macro pin its own tie cell again (the SRAMs'
        # bit masks took 2,300 at the top), so a shared net into a macro is
        # set dont_touch.
        if {$into_block} {
            $net setDoNotTouch 1
        }
        set master [$tie getMaster]
        $tie setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
        $tie setPlacementStatus PLACED
    }

    # FREED TIES
    set freed 0
    foreach tie $touched {
        if {[info exists claimed($tie)]} continue
        set net [[tie_output $tie] getNet]
        if {[llength [$net getITerms]] > 1} continue
        set master [$tie getMaster]
        set removed_area [expr {$removed_area + [$master getWidth] * double([$master getHeight])}]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr freed
    }
    set before [dict get $tie_count $name]
    lappend lines "$name [llength $entries] loads, $before cells before, [expr {$before - $freed}] after"
}

puts [format "Ties: %s; %.0f um2 freed, farthest load %.0f um from its tie" \
    [join $lines "; "] [expr {$removed_area / $dbu / $dbu}] [expr {$farthest / double($dbu)}]]
