# SPARE CELL ECO: ROUTING
# Routes the changed nets of the connected DEF on Metal1 to Metal4 in a
# scratch session, with the wiring of every other net held as fixed shapes,
# and writes only the new wiring for the splice. A tapped net keeps its
# wiring: here its old pins and shapes stand as a fixed net of their own, and
# the router joins the new pins to the old pin nearest them.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
    puts "ECO ERROR: $message"
    exit 1
}

# CHANGED NETS
set changed [dict create]
set changes [open $::env(ECO_CHANGES)]
while {[gets $changes line] >= 0} {
    lassign $line kind name anchor added
    dict set changed $name [list $kind $anchor $added]
}
close $changes

# The window that the changed nets' pins span (a tapped net's new pins and
# anchor), with a margin for detours.
set margin [expr {40 * $dbu}]
set x0 ""
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    lassign [dict get $changed $name] kind anchor added
    set pins $added
    if {$kind ne "tapped"} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    } else {
        lappend pins $anchor
    }
    foreach pin $pins {
        set box [[$block findInst [file dirname $pin]] getBBox]
        if {$x0 eq "" || [$box xMin] < $x0} { set x0 [$box xMin] }
        if {![info exists y0] || [$box yMin] < $y0} { set y0 [$box yMin] }
        if {![info exists x1] || [$box xMax] > $x1} { set x1 [$box xMax] }
        if {![info exists y1] || [$box yMax] > $y1} { set y1 [$box yMax] }
    }
}
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts "ECO: window [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] um"

# HELD WIRING
# Regular wiring becomes special wiring of the same net, which the router
# leaves in place. Nets outside the window lose their wiring here, since
# nothing of this session is written back but the changed nets.
proc hold_wiring {net} {
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}

set held 0
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $changed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
            odb::dbWire_destroy $wire
            incr cleared
        } else {
            hold_wiring $net
            incr held
        }
    }
    $net setSpecial
}
puts "ECO: $held nets held in the window, $cleared cleared outside it"

# Tapped nets: the old pins and the old wiring go to a fixed net of their
# own. A new branch ends on the net's wire segment on Metal2 to Metal4 that
# lies nearest the new pins: its middle, up to 2 um, becomes a pin of the
# net, and the fixed net keeps the rest of the segment with gaps of 0.5 um
# on either side, too narrow for another wire. The splice joins the branch
# to the whole segment again.
set gap [expr {round(0.5 * $dbu)}]
set end_room [expr {round(0.5 * $dbu)}]
set piece [expr {round(2.0 * $dbu)}]

proc anchor_segment {net point} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    set best ""
    lassign $point px py
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < 2 || $level > 4} {
            continue
        }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lassign $box x0 y0 x1 y1
        set length [expr {max($x1 - $x0, $y1 - $y0)}]
        if {$length < 2 * ($::gap + $::end_room) + $::dbu} {
            continue
        }
        set dx [expr {$px < $x0 ? $x0 - $px : ($px > $x1 ? $px - $x1 : 0)}]
        set dy [expr {$py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0)}]
        if {$best eq "" || $dx + $dy < [lindex $best 0]} {
            set best [list [expr {$dx + $dy}] [$shape getTechLayer] $box]
        }
    }
    return $best
}

proc add_box {special layer x0 y0 x1 y1} {
    odb::dbSBox_create $special $layer $x0 $y0 $x1 $y1 NONE
}

set fixed_nets {}
set anchors [open $::env(ECO_ANCHORS) w]
dict for {name change} $changed {
    lassign $change kind anchor added
    set net [$block findNet $name]
    if {$kind ne "tapped"} {
        if {[$net getWire] ne "NULL"} {
            fail "$name ($kind) still has wiring"
        }
        continue
    }
    if {[llength [$net getBTerms]]} {
        fail "$name is a port net"
    }
    set points {}
    foreach pin $added {
        set box [[$block findInst [file dirname $pin]] getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set px 0
    set py 0
    foreach point $points {
        incr px [lindex $point 0]
        incr py [lindex $point 1]
    }
    set point [list [expr {$px / [llength $points]}] [expr {$py / [llength $points]}]]
    set segment [anchor_segment $net $point]
    if {$segment eq ""} {
        fail "$name has no wire segment on Metal2 to Metal4 long enough for a branch"
    }
    lassign $segment - layer box
    lassign $box x0 y0 x1 y1

    # Wiring to the fixed net, the chosen segment cut in three.
    set fixed [odb::dbNet_create $block "${name}_held"]
    set special [odb::dbSWire_create $fixed ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } elseif {[$shape getTechLayer] ne $layer || [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $box} {
            add_box $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set low [expr {$x0 + $gap + $end_room}]
        set high [expr {$x1 - $gap - $end_room}]
        set length [expr {min($piece, $high - $low)}]
        set middle [expr {min(max([lindex $point 0], $low + $length / 2), $high - $length / 2)}]
        set a [expr {$middle - $length / 2}]
        set b [expr {$a + $length}]
        add_box $special $layer $x0 $y0 [expr {$a - $gap}] $y1
        add_box $special $layer [expr {$b + $gap}] $y0 $x1 $y1
        set pin_box [list $a $y0 $b $y1]
    } else {
        set low [expr {$y0 + $gap + $end_room}]
        set high [expr {$y1 - $gap - $end_room}]
        set length [expr {min($piece, $high - $low)}]
        set middle [expr {min(max([lindex $point 1], $low + $length / 2), $high - $length / 2)}]
        set a [expr {$middle - $length / 2}]
        set b [expr {$a + $length}]
        add_box $special $layer $x0 $y0 $x1 [expr {$a - $gap}]
        add_box $special $layer $x0 [expr {$b + $gap}] $x1 $y1
        set pin_box [list $x0 $a $x1 $b]
    }
    odb::dbWire_destroy [$net getWire]
    $fixed setSpecial
    lappend fixed_nets $fixed
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin ni $added} {
            $iterm disconnect
            $iterm connect $fixed
        }
    }

    # The segment's middle as a pin of the net.
    set bterm [odb::dbBTerm_create $net "${name}_branch"]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$pin_box
    $bpin setPlacementStatus FIRM
    puts $anchors [list $name [$layer getName] $x0 $y0 $x1 $y1]
    puts "ECO: $name branches from [$layer getName] at [format %.2f [expr {([lindex $pin_box 0] + [lindex $pin_box 2]) / 2.0 / $dbu}]] [format %.2f [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2.0 / $dbu}]] um"
}

close $anchors

# ROUTING
# Metal1 to Metal4 only: Via4 and the layers above stay as in release 1.2.
set_routing_layers -signal Metal1-Metal4
global_route -verbose
detailed_route -verbose 1
puts "ECO: routed"

# NEW WIRING
# Every other net loses its shapes, and the DEF then holds only the new
# wiring of the changed nets.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $changed [$net getName]] && [$net getWire] eq "NULL"} {
        fail "[$net getName] was not routed"
    }
    $net destroySWires
}
foreach fixed $fixed_nets {
    foreach iterm [$fixed getITerms] {
        $iterm disconnect
    }
    odb::dbNet_destroy $fixed
}
write_def $::env(ECO_ROUTED_DEF)
puts "ECO: new wiring written"
