# SPARE CELLS
# Clusters of spare cells for metal-only changes, added after global
# placement. SPARE_CLUSTERS is the least number of clusters, and more are
# added until every logic cell, and every point of the free row area where
# repair may add more, has a cluster centre within SPARE_DISTANCE_UM
# (Manhattan). Every spare instance and net is named spare_<cluster>_*.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_clusters 1
if {[info exists ::env(SPARE_CLUSTERS)]} {
    set spare_clusters $::env(SPARE_CLUSTERS)
}
set spare_reach_um 400
if {[info exists ::env(SPARE_DISTANCE_UM)]} {
    set spare_reach_um $::env(SPARE_DISTANCE_UM)
}
set spare_reach [expr {int($spare_reach_um * $dbu)}]
# A port counts where its buffer will stand, which is placed after this hook
# and legalized away from the pin: SPARE_PORT_ALLOWANCE_UM holds the ports
# that much inside the bound (none by default).
set spare_port_allowance_um 0
if {[info exists ::env(SPARE_PORT_ALLOWANCE_UM)]} {
    set spare_port_allowance_um $::env(SPARE_PORT_ALLOWANCE_UM)
}
set spare_port_allowance [expr {int($spare_port_allowance_um * $dbu)}]

# CLUSTER
# Master, count and the inputs tied high; all other inputs are tied low.
# RESET_B is held high so that the flops rest in a defined state. The NAND
# and AND inputs go high as well, so that four tie cells serve the 29 inputs
# and a cluster holds 16 cells.
set spare_mix {
    sg13g2_sdfrbp_1 2 {RESET_B}
    sg13g2_nand2_1  1 {A B}
    sg13g2_nor2_1   1 {}
    sg13g2_and2_1   1 {A B}
    sg13g2_inv_1    1 {}
    sg13g2_inv_2    1 {}
    sg13g2_buf_1    1 {}
    sg13g2_buf_2    1 {}
    sg13g2_a21oi_1  1 {}
    sg13g2_o21ai_1  1 {}
    sg13g2_mux2_1   1 {}
}
set spare_ties {low sg13g2_tielo high sg13g2_tiehi}
set spare_tie_fanout 8   ;# max_fanout of the kit's Liberty

# KEEP-OUTS
# Macros and hard blockages, and the soft ones (the macro halos) besides.
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set blocked {}
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set keepouts [concat $blocked $keepouts]

proc spare_inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# FREE SPOTS
# A point over a keep-out moves to free row area: just beyond an edge of a
# box that holds it, or else to the nearest free point on diamonds of
# growing radius in steps of 10 um.
set step [expr {10 * $dbu}]
proc spare_free_spot {x y step boxes core_box} {
    lassign $core_box x0 y0 x1 y1
    set candidates [list [list 0 $x $y]]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
            lappend candidates [list [expr {$x - $bx0 + $step}] [expr {$bx0 - $step}] $y] \
                [list [expr {$bx1 - $x + $step}] [expr {$bx1 + $step}] $y] \
                [list [expr {$y - $by0 + $step}] $x [expr {$by0 - $step}]] \
                [list [expr {$by1 - $y + $step}] $x [expr {$by1 + $step}]]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate - px py
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 && ![spare_inside $px $py $boxes]} {
            return [list $px $py]
        }
    }
    for {set ring 1} {$ring <= 200} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            set dy [expr {$ring - abs($dx)}]
            foreach sign [expr {$dy ? {-1 1} : {1}}] {
                set px [expr {$x + $dx * $step}]
                set py [expr {$y + $sign * $dy * $step}]
                if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 && ![spare_inside $px $py $boxes]} {
                    return [list $px $py]
                }
            }
        }
    }
    error "spare_cells.tcl: no free row area within 2 mm of ($x, $y)"
}

# LOGIC
# A logic cell is a placed standard cell with input and output signal
# pins, which leaves out the tie cells, so that the clusters do not depend on
# where shared ties were put. The signal ports count as well, because repair
# puts their buffers and hold cells beside them. A cell that global placement
# left over a macro or a hard blockage, and a port behind one (under the
# tiles at the top), count at the nearest free row area, where legalization
# and repair put them.
set logic_masters [dict create]
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $logic_masters $name]} {
        set directions [lsort -unique [lmap term [$master getMTerms] {
            if {[$term getSigType] in {POWER GROUND}} continue
            $term getIoType
        }]]
        dict set logic_masters $name [expr {![$master isBlock] && "INPUT" in $directions && "OUTPUT" in $directions}]
    }
    if {![dict get $logic_masters $name] || ![$inst isPlaced] || [string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend points [spare_free_spot $x $y $step $blocked $core_box]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set port_start [llength $points]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, $core_x0), $core_x1)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, $core_y0), $core_y1)}]
    lappend points [spare_free_spot $x $y $step $blocked $core_box]
}
set port_end [llength $points]
if {![llength $points]} {
    error "spare_cells.tcl: no placed logic cells"
}
set logic_count [llength $points]

# FREE ROW AREA
# Repair puts buffers where global placement left no logic (a scan_en branch
# crossed the empty south-west corner of the top), so the free row area is
# sampled every 10 um as well. The cover aims one sample pitch inside the
# bound, since no point of the core lies farther from a sample.
set pitch [expr {10 * $dbu}]
for {set x $core_x0} {$x <= $core_x1} {incr x $pitch} {
    for {set y $core_y0} {$y <= $core_y1} {incr y $pitch} {
        if {![spare_inside $x $y $blocked]} {
            lappend points [list $x $y]
        }
    }
}
set spare_target [expr {$spare_reach - $pitch}]

# BINS
# The points are counted in bins of one pitch, which keeps the clustering quick
# at tens of thousands of cells.
set bin_size $pitch
set bins [dict create]
foreach point $points {
    lassign $point x y
    set key "[expr {$x / $bin_size}] [expr {$y / $bin_size}]"
    if {[dict exists $bins $key]} {
        lassign [dict get $bins $key] count sum_x sum_y
        dict set bins $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
        dict set bins $key [list 1 $x $y]
    }
}
set sites {}
foreach key [lsort -dictionary [dict keys $bins]] {
    lassign [dict get $bins $key] count sum_x sum_y
    lappend sites [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# CENTRES
# Farthest-point seeds from the heaviest bin. Each round then gives every
# bin to its nearest centre and moves the centre to the point with the
# smallest largest Manhattan distance to its bins, the middle of their
# bounding box turned by 45 degrees (u = x + y, v = x - y), and on to free
# row area. Means, as in k-means, follow the density and left the sparse
# corners of the top uncovered. While a point lies beyond the target, a
# centre is added at the farthest one and the rounds run again.
#
# With SPARE_CHANNEL_CENTRES set to 1, every channel between a facing pair
# of SRAMs holds two clusters that stay put, at a quarter and three quarters
# of its length. The far end of a channel of 784 um macros is reached from
# neither its mouth nor its middle within 400 um, and the rounds rarely
# settle a centre inside a channel. The halos of a 130 um channel meet in
# its middle, so these centres keep clear of the macros and hard keep-outs
# only.
set fixed_centres {}
if {[info exists ::env(SPARE_CHANNEL_CENTRES)] && $::env(SPARE_CHANNEL_CENTRES)} {
    set srams [lmap inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
        set inst
    }]
    foreach low $srams {
        if {[$low getOrient] ne "MX"} continue
        set low_box [$low getBBox]
        foreach high $srams {
            set high_box [$high getBBox]
            if {[$high getOrient] eq "R0" && [$high_box xMin] == [$low_box xMin] && [$high_box yMin] > [$low_box yMax]
                && [$high_box yMin] - [$low_box yMax] < 300 * $dbu} {
                foreach quarter {1 3} {
                    lappend fixed_centres [spare_free_spot [expr {[$low_box xMin] + $quarter * [$low_box getDX] / 4}] \
                        [expr {([$low_box yMax] + [$high_box yMin]) / 2}] $step $blocked $core_box]
                }
            }
        }
    }
}
set fixed_count [llength $fixed_centres]
set centres [concat $fixed_centres [list [lrange [lindex [lsort -integer -decreasing -index 2 $sites] 0] 0 1]]]
set nearest [lmap site $sites {
    tcl::mathfunc::min {*}[lmap centre $centres { expr {abs([lindex $site 0] - [lindex $centre 0]) + abs([lindex $site 1] - [lindex $centre 1])} }]
}]
while {[llength $centres] < min($spare_clusters, [llength $sites])} {
    set best 0
    set index 0
    foreach distance $nearest {
        if {$distance > [lindex $nearest $best]} {
            set best $index
        }
        incr index
    }
    lassign [lindex $sites $best] new_x new_y
    lappend centres [list $new_x $new_y]
    set nearest [lmap site $sites distance $nearest {
        expr {min($distance, abs([lindex $site 0] - $new_x) + abs([lindex $site 1] - $new_y))}
    }]
}

for {set added 0} {$added <= 50} {incr added} {
    for {set round 0} {$round < 30} {incr round} {
        set bounds [lrepeat [llength $centres] {}]
        foreach site $sites {
            lassign $site x y
            set best 0
            set best_distance -1
            set index 0
            foreach centre $centres {
                set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set u [expr {$x + $y}]
            set v [expr {$x - $y}]
            set bound [lindex $bounds $best]
            if {![llength $bound]} {
                lset bounds $best [list $u $v $u $v]
            } else {
                lassign $bound u0 v0 u1 v1
                lset bounds $best [list [expr {min($u0, $u)}] [expr {min($v0, $v)}] [expr {max($u1, $u)}] [expr {max($v1, $v)}]]
            }
        }
        set index -1
        set moved [lmap centre $centres bound $bounds {
            if {[incr index] < $fixed_count} {
                set centre
            } else {
                if {[llength $bound]} {
                    lassign $bound u0 v0 u1 v1
                    set u [expr {($u0 + $u1) / 2}]
                    set v [expr {($v0 + $v1) / 2}]
                    set centre [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
                }
                spare_free_spot {*}$centre $step $keepouts $core_box
            }
        }]
        if {$moved eq $centres} break
        set centres $moved
    }

    set farthest -1
    set farthest_logic -1
    set index 0
    foreach point $points {
        lassign $point x y
        set distance [tcl::mathfunc::min {*}[lmap centre $centres { expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])} }]]
        if {$index < $logic_count} {
            set farthest_logic [expr {max($farthest_logic, $distance)}]
        }
        if {$index >= $port_start && $index < $port_end} {
            set distance [expr {$distance + $spare_port_allowance}]
        }
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_point $point
        }
        incr index
    }
    if {$farthest <= $spare_target} break
    lappend centres [spare_free_spot {*}$farthest_point $step $keepouts $core_box]
}
if {$farthest > $spare_target} {
    utl::warn FLW 41 [format "Spare cells: free row area at (%.0f, %.0f) lies %.0f um from the nearest cluster, beyond %s um." \
        {*}[lmap value $farthest_point { expr {$value / double($dbu)} }] [expr {($farthest + $pitch) / double($dbu)}] \
        $spare_reach_um]
}

# INSTANCES
# The cells of a cluster are laid in rows as a block round its centre, and
# detailed placement legalizes them. Inputs go to shared tie cells of the
# cluster, at most eight loads each, and outputs stay open. Logic and ties
# get dont_touch so that repair keeps them. The flops do not, because the
# clock tree builder stops on a flop under dont_touch (ODB-0370); their CLK
# on a tie keeps them out of the tree.
set row [lindex [$block getRows] 0]
set row_x [lindex [$row getOrigin] 0]
set row_y [lindex [$row getOrigin] 1]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set spare_cells 0
set tie_cells 0
set spare_area 0
set cluster 0
foreach centre [lsort -integer -index 0 [lsort -integer -index 1 $centres]] {
    set prefix [format "spare_%02d" $cluster]
    set members {}
    set loads {low {} high {}}
    array unset used
    set fixed {}
    foreach {master_name count high_pins} $spare_mix {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare_cells.tcl: no master $master_name"
        }
        regsub {_[0-9]+$} [regsub {^[^_]+_} $master_name {}] {} function
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block $master "${prefix}_${function}_[expr {[incr used($function)] - 1}]"]
            lappend members $inst
            set flop 0
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getSigType] eq "CLOCK"} {
                    set flop 1
                }
                dict lappend loads [expr {[$mterm getName] in $high_pins ? "high" : "low"}] $term
            }
            if {!$flop} {
                lappend fixed $inst
            }
            incr spare_cells
        }
    }

    foreach {level master_name} $spare_ties {
        set master [[ord::get_db] findMaster $master_name]
        set terms [dict get $loads $level]
        for {set first 0} {$first < [llength $terms]} {incr first $spare_tie_fanout} {
            set number [expr {$first / $spare_tie_fanout}]
            set tie [odb::dbInst_create $block $master "${prefix}_[regsub {^[^_]+_} $master_name {}]_$number"]
            set net [odb::dbNet_create $block "${prefix}_${level}_$number"]
            foreach term [$tie getITerms] {
                if {[$term isOutputSignal]} {
                    $term connect $net
                }
            }
            foreach term [lrange $terms $first [expr {$first + $spare_tie_fanout - 1}]] {
                $term connect $net
            }
            lappend fixed $tie $net
            lappend members $tie
            incr tie_cells
        }
    }

    foreach object $fixed {
        $object setDoNotTouch 1
    }

    # BLOCK
    set width 0
    foreach inst $members {
        incr width [[$inst getMaster] getWidth]
    }
    set rows [expr {max(1, round(sqrt($width / double($row_height))))}]
    set row_width [expr {$width / $rows}]
    lassign $centre centre_x centre_y
    set left [expr {$row_x + ($centre_x - $row_width / 2 - $row_x) / $site_width * $site_width}]
    set y [expr {$row_y + ($centre_y - $rows * $row_height / 2 - $row_y) / $row_height * $row_height}]
    set x $left
    foreach inst $members {
        set master [$inst getMaster]
        if {$x > $left && $x + [$master getWidth] > $left + $row_width} {
            set x $left
            incr y $row_height
        }
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight])}]
    }
    incr cluster
}

global_connect

puts [format "Spares: %d cells in %d clusters (%d logic, %d ties), %.0f um2, farthest logic cell %.0f um and free row area %.0f um from a cluster" \
    [expr {$spare_cells + $tie_cells}] $cluster $spare_cells $tie_cells [expr {$spare_area / $dbu / $dbu}] \
    [expr {$farthest_logic / double($dbu)}] [expr {($farthest + $pitch) / double($dbu)}]]
