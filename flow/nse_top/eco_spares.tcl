# SPARE CELL ECO: CONNECTIVITY
# Maps the difference patch (ECO_CELLS) onto named spare cells of release
# 1.2's routed top and rewires them. No cell is added, removed, moved or
# resized. Writes the connected database and DEF, the netlist, the changed
# nets for the router (changes.txt), the new scan chains and the spares used.
read_db $::env(ECO_BASE_DB)
source $::env(ECO_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out

proc fail {message} {
    puts "ECO ERROR: $message"
    exit 1
}

proc inst_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc signal_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# RELEASE 1.2 NETS
# Every @INSTANCE/PIN is resolved before the first edit. A trailing "!" on an
# output moves that pin onto the new net that the output drives.
set references [dict create]
set takeovers {}
foreach entry [concat $eco_flops $eco_gates] {
    foreach {pin net} [lindex $entry 2] {
        if {[string index $net 0] ne "@"} {
            continue
        }
        set reference [string trimright [string range $net 1 end] "!"]
        set slash [string last / $reference]
        set inst [inst_of [string range $reference 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $reference [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            fail "no net on $reference"
        }
        dict set references $net [list [$iterm getNet] $iterm $inst]
        if {[string index $net end] eq "!"} {
            lappend takeovers $net
        }
    }
}

# START STATE
# The pins of every signal net, to classify each net after the edits.
set start_pins [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set start_pins [$net getName] [lsort $pins]
}

# CLUSTERS
# Free spare cells by cluster and kind, and each cluster's centre.
set clusters [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] - cluster kind index]} {
        continue
    }
    if {$kind in {tielo tiehi}} {
        continue
    }
    dict lappend clusters $cluster [list $kind [$inst getName]]
    dict lappend cluster_points $cluster [center $inst]
}
set cluster_center [dict create]
dict for {cluster points} $cluster_points {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    dict set cluster_center $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A function may take another kind of the cluster: a NAND2 is also an AOI21
# or an OAI21 with its third input left on its tie, and an inverter is a
# NAND2 or NOR2 with both inputs joined. Each maps the patch's pins onto its
# own, and the first form that a cluster has is taken.
set substitutes {
    nand2 {{nand2 {A A B B Y Y}} {o21ai {A A1 B B1 Y Y}} {a21oi {A A1 B A2 Y Y}}}
    inv {{inv {A A Y Y}} {nand2 {A {A B} Y Y}} {nor2 {A {A B} Y Y}}}
}

proc form_in {cells kind} {
    set forms [list [list $kind {}]]
    if {[dict exists $::substitutes $kind]} {
        set forms [dict get $::substitutes $kind]
    }
    foreach form $forms {
        set index [lsearch -index 0 $cells [lindex $form 0]]
        if {$index >= 0} {
            return [list $index [lindex $form 1]]
        }
    }
    return ""
}

# The nearest cluster that holds every kind in the list, as one group.
proc take_spares {kinds point} {
    set order {}
    foreach cluster [dict keys $::clusters] {
        lappend order [list [distance $point [dict get $::cluster_center $cluster]] $cluster]
    }
    foreach item [lsort -integer -index 0 $order] {
        set cluster [lindex $item 1]
        set cells [dict get $::clusters $cluster]
        set taken {}
        foreach kind $kinds {
            set form [form_in $cells $kind]
            if {$form eq ""} {
                set taken ""
                break
            }
            lassign $form index pins
            lappend taken [list [lindex $cells $index 1] $pins]
            set cells [lreplace $cells $index $index]
        }
        if {$taken ne ""} {
            dict set ::clusters $cluster $cells
            return $taken
        }
    }
    return ""
}

proc take_spare {kind point} {
    set taken [take_spares [list $kind] $point]
    if {$taken eq ""} {
        fail "no spare $kind left"
    }
    return [lindex $taken 0]
}

# PLACES
# A flop goes to the cluster nearest the mean of its clock leaf's flop and
# the release 1.2 nets that the gate on its D input reads, each net at the
# mean of its pins. A gate goes to the cluster nearest the register that its
# output serves, through other gates of the patch: a mapped new flop, or the
# release 1.2 flop whose D input it takes over.
proc net_center {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [center [$iterm getInst]] px py
        incr x $px
        incr y $py
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc reference_points {entry} {
    set points {}
    foreach {pin net} [lindex $entry 2] {
        if {[dict exists $::references $net]} {
            lappend points [net_center [lindex [dict get $::references $net] 0]]
        }
    }
    return $points
}

proc mean {points} {
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc connects {entry net} {
    foreach {pin value} [lindex $entry 2] {
        if {$value eq $net} {
            return 1
        }
    }
    return 0
}

proc served_register {entry} {
    set output [dict get [lindex $entry 2] [expr {[dict exists [lindex $entry 2] X] ? "X" : "Y"}]]
    if {[string index $output end] eq "!"} {
        return [center [lindex [dict get $::references $output] 2]]
    }
    foreach flop $::eco_flops {
        if {[dict get [lindex $flop 2] D] eq $output} {
            return [center [inst_of [dict get $::mapping [lindex $flop 0]]]]
        }
    }
    foreach gate $::eco_gates {
        if {$gate ne $entry && [connects $gate $output]} {
            return [served_register $gate]
        }
    }
    fail "[lindex $entry 0] serves no register"
}

set entries [concat $eco_flops $eco_gates]
set mapping [dict create]
set pin_maps [dict create]
proc map_cell {entry spare pins point} {
    dict set ::mapping [lindex $entry 0] $spare
    dict set ::pin_maps [lindex $entry 0] $pins
    puts "ECO: [lindex $entry 0] ([lindex $entry 1]) on $spare, [format %.0f [expr {[distance $point [center [inst_of $spare]]] / double($::dbu)}]] um from its register"
}

foreach entry $eco_flops {
    set points [list [center [inst_of [lindex $entry 3]]]]
    set driver_net [dict get [lindex $entry 2] D]
    foreach gate $eco_gates {
        if {[connects $gate $driver_net]} {
            set points [concat $points [reference_points $gate]]
        }
    }
    set point [mean $points]
    lassign [take_spare [lindex $entry 1] $point] spare pins
    map_cell $entry $spare $pins $point
}

# Gates that serve one register stay together in the nearest cluster that
# holds them all, or else each takes the nearest cell of its kind.
set groups [dict create]
foreach entry $eco_gates {
    dict lappend groups [served_register $entry] $entry
}
dict for {point group} $groups {
    set kinds {}
    foreach entry $group {
        lappend kinds [lindex $entry 1]
    }
    set taken [take_spares $kinds $point]
    foreach entry $group item $taken {
        if {$item eq ""} {
            set item [take_spare [lindex $entry 1] $point]
        }
        map_cell $entry [lindex $item 0] [lindex $item 1] $point
    }
}

# DONT_TOUCH
# Cleared on the used spares and on the tie nets that they leave.
set used_ties {}
dict for {name spare} $mapping {
    set inst [inst_of $spare]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
            lappend used_ties $net
        }
    }
}

# CONNECTIONS
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc cluster_tie {spare level} {
    regexp {^spare_(\d+)_} $spare - cluster
    set net [$::block findNet "spare_${cluster}_${level}_0"]
    if {$net eq "NULL"} {
        fail "cluster $cluster has no $level tie net"
    }
    return $net
}

foreach net $takeovers {
    lassign [dict get $references $net] old_net iterm
    set name "[$old_net getName]_eco"
    dict set references $net [list [net_named $name] $iterm [$iterm getInst]]
    $iterm disconnect
    $iterm connect [net_named $name]
}

foreach entry $entries {
    set spare [inst_of [dict get $mapping [lindex $entry 0]]]
    set pin_map [dict get $pin_maps [lindex $entry 0]]
    foreach {patch_pin net} [lindex $entry 2] {
        set cell_pins $patch_pin
        if {[dict exists $pin_map $patch_pin]} {
            set cell_pins [dict get $pin_map $patch_pin]
        }
        foreach pin $cell_pins {
            set iterm [$spare findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "[$spare getName] has no pin $pin"
            }
            if {$net in {low high}} {
                set current [$iterm getNet]
                if {$current ne "NULL" && [string match "spare_*_${net}_*" [$current getName]]} {
                    continue
                }
                set target [cluster_tie [$spare getName] $net]
            } elseif {[dict exists $references $net]} {
                set target [lindex [dict get $references $net] 0]
            } else {
                set target [net_named $net]
            }
            if {[$iterm getNet] ne $target} {
                $iterm disconnect
                $iterm connect $target
            }
        }
    }
}

# CLOCKS
# A flop takes the leaf of its named release 1.2 flop. A leaf that would
# pass the fanout limit of eight is split: a spare buffer on the leaf drives
# the new flops and the leaf's sinks nearest to it.
set max_fanout 8
set leaves [dict create]
foreach entry $eco_flops {
    set reference [inst_of [lindex $entry 3]]
    set leaf [[$reference findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] [dict get $mapping [lindex $entry 0]]
}
set tree_cells {}
dict for {leaf_name flops} $leaves {
    set leaf [$block findNet $leaf_name]
    set sinks [signal_sinks $leaf]
    if {[llength $sinks] + [llength $flops] <= $max_fanout} {
        foreach flop $flops {
            [[inst_of $flop] findITerm CLK] connect $leaf
        }
        puts "ECO: [join $flops {, }] on $leaf_name, [expr {[llength $sinks] + [llength $flops]}] sinks"
        continue
    }
    set point [center [inst_of [lindex $flops 0]]]
    set buffer [lindex [take_spare buf $point] 0]
    lappend tree_cells $buffer
    dict set mapping "${leaf_name}_split" $buffer
    set buffer_inst [inst_of $buffer]
    $buffer_inst setDoNotTouch 0
    set moved [expr {[llength $sinks] + 1 - $max_fanout}]
    set by_distance {}
    foreach sink $sinks {
        lappend by_distance [list [distance [center [$sink getInst]] [center $buffer_inst]] $sink]
    }
    set split [net_named "${leaf_name}_split"]
    foreach item [lrange [lsort -integer -index 0 $by_distance] 0 [expr {$moved - 1}]] {
        set sink [lindex $item 1]
        puts "ECO: [[$sink getInst] getName] moves from $leaf_name to the split buffer $buffer"
        $sink disconnect
        $sink connect $split
    }
    foreach iterm [$buffer_inst getITerms] {
        if {[$iterm isInputSignal]} {
            set old [$iterm getNet]
            if {$old ne "NULL" && [string match spare_* [$old getName]]} {
                $old setDoNotTouch 0
                lappend used_ties $old
            }
            $iterm disconnect
            $iterm connect $leaf
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $split
        }
    }
    foreach flop $flops {
        [[inst_of $flop] findITerm CLK] connect $split
    }
    $split setSigType CLOCK
    puts "ECO: $leaf_name split by $buffer, which drives [llength [signal_sinks $split]] sinks"
}

# SCAN CHAINS
# Each new flop joins the chain of its clock whose link it lengthens least.
# Chains that run through a tile are left out, and so is a link whose net has
# wiring above Metal4, which the router could not replace.
proc held_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via ne "NULL" && [[$via getTopLayer] getRoutingLevel] > 4} {
                return 1
            }
        } elseif {[[$shape getTechLayer] getRoutingLevel] > 4} {
            return 1
        }
    }
    return 0
}

set chains {}
set chain_file [open $::env(ECO_CHAINS_IN)]
set chain -1
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+)} $line - number clock]} {
        set chain [llength $chains]
        lappend chains [list $line $clock {}]
        continue
    }
    set members [lindex $chains $chain 2]
    lappend members [string map {\\ {}} [string trim $line]]
    lset chains $chain 2 $members
}
close $chain_file

foreach entry $eco_flops {
    set flop [inst_of [dict get $mapping [lindex $entry 0]]]
    set clock [lindex $entry 4]
    set best ""
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] header chain_clock members
        if {$chain_clock ne $clock || [string match "* block *" $header]} {
            continue
        }
        for {set link 1} {$link < [llength $members]} {incr link} {
            set before [inst_of [lindex $members [expr {$link - 1}]]]
            set after [inst_of [lindex $members $link]]
            set link_net [[$after findITerm SCD] getNet]
            set cost [expr {[distance [center $before] [center $flop]] + [distance [center $flop] [center $after]]
                            - [distance [center $before] [center $after]]}]
            if {$best ne "" && $cost >= [lindex $best 0]} {
                continue
            }
            if {[held_layers $link_net]} {
                continue
            }
            set best [list $cost $index $link]
        }
    }
    if {$best eq ""} {
        fail "no $clock chain link for [$flop getName]"
    }
    lassign $best cost index link
    lassign [lindex $chains $index] header chain_clock members
    set after [inst_of [lindex $members $link]]
    set scan_in [$after findITerm SCD]
    set link_net [$scan_in getNet]
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $link_net
    set q_net [[$flop findITerm Q] getNet]
    $scan_in disconnect
    $scan_in connect $q_net
    lset chains $index 2 [linsert $members $link [$flop getName]]
    regexp {^chain (\d+)} $header - number
    puts "ECO: [$flop getName] joins chain $number before [$after getName], [format %.0f [expr {$cost / double($dbu)}]] um more"

    # Scan enable of the next flop, or the nearest one with room.
    set enable [[$after findITerm SCE] getNet]
    if {[llength [signal_sinks $enable]] >= $max_fanout} {
        set enable ""
        set nearest ""
        foreach name $members {
            set net [[[inst_of $name] findITerm SCE] getNet]
            if {[llength [signal_sinks $net]] < $max_fanout} {
                set gap [distance [center [inst_of $name]] [center $flop]]
                if {$nearest eq "" || $gap < $nearest} {
                    set nearest $gap
                    set enable $net
                }
            }
        }
        if {$enable eq ""} {
            fail "no scan enable net with room for [$flop getName]"
        }
    }
    [$flop findITerm SCE] disconnect
    [$flop findITerm SCE] connect $enable
}

# The stitch log's chain lines, with the new lengths, for the shift check.
set log_in [open $::env(ECO_SCAN_LOG_IN)]
set log_out [open $out/scan_chains.log w]
while {[gets $log_in line] >= 0} {
    if {![regexp {^Scan: chain (\d+) has (\d+) flops(.*)$} $line - number length tail]} {
        continue
    }
    lassign [lindex $chains $number] header clock members
    if {![string match "* block *" $header] && [llength $members] != $length} {
        set line "Scan: chain $number has [llength $members] flops[regsub {, \d+ um$} $tail {}], with [expr {[llength $members] - $length}] spare flops joined"
    }
    puts $log_out $line
}
close $log_in
close $log_out

set chain_out [open $out/scan_chains.txt w]
foreach item $chains {
    lassign $item header clock members
    if {![string match "* block *" $header]} {
        regsub {length \d+} $header "length [llength $members]" header
    }
    puts $chain_out $header
    foreach name $members {
        puts $chain_out $name
    }
}
close $chain_out

# DONT_TOUCH AGAIN
# Every spare cell and tie net that the patch left unused keeps dont_touch.
set used [dict values $mapping]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getName] ni $used
        && ![string match spare_*_sdfrbp_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [llength [$net getITerms]] > 1} {
        $net setDoNotTouch 1
    }
}

# CHANGED NETS
# new: every pin is new; tapped: pins added only, the wiring is kept and a
# branch joins the pin nearest to the new ones; rerouted: a pin left.
set changes [open $out/changes.txt w]
set counts [dict create new 0 tapped 0 rerouted 0]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set pins [lsort $pins]
    set name [$net getName]
    set before {}
    if {[dict exists $start_pins $name]} {
        set before [dict get $start_pins $name]
    }
    if {$pins eq $before} {
        continue
    }
    set added {}
    set lost 0
    foreach pin $pins {
        if {$pin ni $before} {
            lappend added $pin
        }
    }
    foreach pin $before {
        if {$pin ni $pins} {
            set lost 1
        }
    }
    if {![llength $before]} {
        set kind new
    } elseif {$lost} {
        set kind rerouted
        if {[held_layers $net]} {
            fail "$name loses a pin and has wiring above Metal4"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    } else {
        set kind tapped
    }
    if {[llength $pins] < 2 && $kind ne "tapped"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        puts "ECO: $name is left with [llength $pins] pin"
        continue
    }
    dict incr counts $kind
    set anchor ""
    if {$kind eq "tapped"} {
        set x 0
        set y 0
        foreach pin $added {
            lassign [center [inst_of [file dirname $pin]]] px py
            incr x $px
            incr y $py
        }
        set point [list [expr {$x / [llength $added]}] [expr {$y / [llength $added]}]]
        foreach pin $before {
            set gap [distance [center [inst_of [file dirname $pin]]] $point]
            if {$anchor eq "" || $gap < [lindex $anchor 0]} {
                set anchor [list $gap $pin]
            }
        }
        set anchor [lindex $anchor 1]
    }
    puts $changes [list $kind $name $anchor $added]
}
close $changes
puts "ECO: changed nets: [dict get $counts new] new, [dict get $counts tapped] tapped, [dict get $counts rerouted] rerouted"

# SPARES USED
set report [open $out/spares_used.txt w]
dict for {name spare} $mapping {
    set inst [inst_of $spare]
    lassign [$inst getLocation] x y
    puts $report [format "%-28s %-22s %-18s %8.2f %8.2f" $name $spare [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
set tree_out [open $out/tree_cells.txt w]
puts $tree_out [join $tree_cells \n]
close $tree_out

write_db $out/connected.odb
write_def $out/connected.def
write_verilog $out/connected.v
puts "ECO: connected"
