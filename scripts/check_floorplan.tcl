# INPUTS
# CHECK_DESIGN names a placed DEF or database, CHECK_TARGETS the level's
# targets file. With a DEF, TECH_LEF, SC_LEF and ADDITIONAL_LEFS give the
# libraries. MIN_ROUTING_LAYER, MAX_ROUTING_LAYER and CORE_UTILIZATION, where
# set, are the flow's settings and are held to the targets too.

# TARGETS
# The targets file sets these Tcl variables, lengths in um:
#   utilization_pct            cells over core at the floorplan, with scan
#   utilization_tolerance_pct  how far the design may lie below it
#   utilization_growth_pct     how far repair may take it above
#   die_aspect                 die width over height
#   aspect_tolerance           allowed difference of that ratio
#   keepouts                   placement blockages, each {llx lly urx ury}
#   macro_halo_um              least halo of every macro, 0 for none
#   macro_orientations         pairs of cell pattern and allowed orientations,
#                              where a macro that no pattern matches misses
#   pin_sides                  pairs of edge (north, south, east, west) and
#                              port patterns, the first match giving the edge
#   pin_windows                pairs of port and {start end}, as fractions of
#                              its edge from the west or south end
#   pin_layers                 layers of signal pins
#   supply_pin_layers          layers of supply pins
#   signal_layers              {lowest highest} routing layer of signals
#   scan_first_chain           first chain of the level's own flops, 0 if unset
#   scan_chains                chains of its own flops, chain k from scan_in[k]
#                              to scan_out[k]
#   scan_chain_clocks          clock of each of those chains, if they differ
#   scan_through               pairs of block instance and the chains below
#                              scan_first_chain that pass through it, the
#                              block's chain j on the j-th of them
#   scan_through_clock         clock of the top flops that follow a block's
#                              chain, whose lengths then count with that clock
#   scan_block_logs            pairs of block cell and its stitch log or
#                              chain file, for the lengths of its chains
#   scan_length_spread         longest minus shortest chain of one clock, in
#                              flops, blocks' parts included
#   scan_longest               pairs of clock and the most flops a chain of
#                              it may hold, blocks' parts included
#   scan_mean_hop_um           mean distance between flops that follow each
#                              other on a chain
set misses 0
proc miss {text} {
    puts "MISS $text"
    incr ::misses
}
proc pass {text} {
    puts "ok   $text"
}

foreach name {CHECK_DESIGN CHECK_TARGETS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "MISS $name does not name a file"
        exit 1
    }
}
source $::env(CHECK_TARGETS)

set design $::env(CHECK_DESIGN)
if {[file extension $design] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
    expr {double($value) / $::dbu}
}

# UTILIZATION
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
set lowest [expr {$utilization_pct - $utilization_tolerance_pct}]
set highest [expr {$utilization_pct + $utilization_growth_pct}]
if {$utilization < $lowest || $utilization > $highest} {
    miss [format "utilization %.1f%% outside %.1f%% to %.1f%%" $utilization $lowest $highest]
} else {
    pass [format "utilization %.1f%% (%.0f um2 of cells in %.0f um2 of core)" $utilization $cell_area $core_area]
}
if {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) != $utilization_pct} {
    miss "the flow's CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target $utilization_pct"
}

# OUTLINE
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - $die_aspect) > $aspect_tolerance} {
    miss [format "die aspect %.4f, target %.4f" $aspect $die_aspect]
} else {
    pass [format "die %.2f x %.2f um, aspect %.4f" [microns [$die dx]] [microns [$die dy]] $aspect]
}

# KEEP-OUTS
set found {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend found [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
}
foreach wanted $keepouts {
    set hit 0
    foreach box $found {
        set close 1
        foreach a $box b $wanted {
            if {abs($a - $b) > 0.01} {
                set close 0
            }
        }
        set hit [expr {$hit || $close}]
    }
    if {!$hit} {
        miss "keep-out $wanted is missing"
    }
}
if {[llength $found] != [llength $keepouts]} {
    miss "[llength $found] placement blockages, target [llength $keepouts]"
} else {
    pass "[llength $found] placement blockages"
}

# MACROS
foreach inst $macros {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set allowed {}
    foreach {pattern orientations} $macro_orientations {
        if {[string match $pattern $cell]} {
            set allowed $orientations
            break
        }
    }
    if {[$inst getOrient] ni $allowed} {
        miss "macro $name ($cell) is [$inst getOrient], allowed: $allowed"
    }
    set halo [$inst getHalo]
    if {$macro_halo_um > 0} {
        if {$halo eq "NULL"} {
            miss "macro $name has no halo"
        } else {
            set least [microns [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
            if {$least < $macro_halo_um} {
                miss "macro $name has a halo of $least um, target $macro_halo_um"
            }
        }
    }
}
pass "[llength $macros] macros checked"

# PINS
proc side_of {box} {
    global die
    if {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box xMin] == [$die xMin]} {
        return west
    }
    return inside
}

set before $misses
set checked 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set type [$port getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
                    miss "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set wanted ""
    foreach {side patterns} $pin_sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    set pins [$port getBPins]
    if {![llength $pins]} {
        miss "pin $name is not placed"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side [side_of $box]
    set layer [[$box getTechLayer] getName]
    if {$wanted eq ""} {
        miss "pin $name has no side in the targets"
    } elseif {$side ne $wanted} {
        miss "pin $name is on the $side side, target $wanted"
    }
    if {$layer ni $pin_layers} {
        miss "pin $name is on $layer"
    }
    if {[dict exists $pin_windows $name]} {
        lassign [dict get $pin_windows $name] start end
        if {$side in {north south}} {
            set place [expr {double(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / [$die dx]}]
        } else {
            set place [expr {double(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / [$die dy]}]
        }
        if {$place < $start || $place > $end} {
            miss [format "pin %s at %.3f of its edge, target %.2f to %.2f" $name $place $start $end]
        }
    }
    incr checked
}
if {$misses == $before} {
    pass "$checked signal pins on their sides, windows and layers"
}

# ROUTING LAYERS
lassign $signal_layers lowest_layer highest_layer
foreach {setting wanted} [list MIN_ROUTING_LAYER $lowest_layer MAX_ROUTING_LAYER $highest_layer] {
    if {[info exists ::env($setting)] && $::env($setting) ne $wanted} {
        miss "the flow's $setting is $::env($setting), target $wanted"
    }
}
set top_level [[[ord::get_db_tech] findLayer $highest_layer] getRoutingLevel]
set wired 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set step [$decoder next]
    while {$step != $odb::dbWireDecoder_END_DECODE} {
        if {$step == $odb::dbWireDecoder_PATH || $step == $odb::dbWireDecoder_JUNCTION} {
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                miss "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
        set step [$decoder next]
    }
}
pass "signal layers $lowest_layer to $highest_layer ($wired nets routed)"

# SCAN CHAINS
# A chain is traced from scan_in[k] through the scan inputs of the flops to
# scan_out[k]. Buffers and inverters that repair put on the way are followed,
# and so is a block's own chain, from its scan_in[j] pin to its scan_out[j].
# The order of the flops is held to the placement by the mean distance
# between flops that follow each other. Spare flops (spare_*) belong to no
# chain.
proc passes_through {inst} {
    set inputs 0
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            incr inputs
        } elseif {[$pin isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1 && [$inst findITerm SCD] eq "NULL"}
}

proc next_stage {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend found [list port [$port getName]]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set pin_name [[$pin getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[([0-9]+)\]$} $pin_name -> bit]} {
                    lappend found [list block $inst $bit]
                }
            } elseif {$pin_name eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[passes_through $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc first_stage {flop} {
    set net [[$flop findITerm Q] getNet]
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

# A flop's clock is the input port that its clock pin leads back to, through
# buffers, inverters and the CLK pin of clock gates. Each net is looked at
# once, since a clock net before the tree can hold thousands of pins.
set net_clocks [dict create]
proc clock_of {flop} {
    set pin [$flop findITerm CLK]
    if {$pin eq "NULL"} {
        return ""
    }
    set net [$pin getNet]
    set path {}
    set clock ""
    while {$net ne "NULL" && [llength $path] < 64} {
        if {[dict exists $::net_clocks $net]} {
            set clock [dict get $::net_clocks $net]
            break
        }
        lappend path $net
        set next NULL
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} {
                set clock [$port getName]
            }
        }
        if {$clock ne ""} {
            break
        }
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} {
                continue
            }
            set driver [$pin getInst]
            set input [$driver findITerm CLK]
            if {$input eq "NULL"} {
                set inputs [lmap term [$driver getITerms] {
                    if {![$term isInputSignal]} continue
                    set term
                }]
                if {[llength $inputs] == 1} {
                    set input [lindex $inputs 0]
                }
            }
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
        }
        set net $next
    }
    foreach net $path {
        dict set ::net_clocks $net $clock
    }
    return $clock
}

proc flop_count {count} {
    expr {$count == 1 ? "1 flop" : "$count flops"}
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend scan_flops [$inst getName]
    }
}

# Chains below scan_first_chain pass through blocks, as scan_through lists,
# and then through top flops of scan_through_clock, if that is set.
foreach {name default} {scan_first_chain 0 scan_through {} scan_chain_clocks {} scan_through_clock ""
        scan_block_logs {} scan_longest {}} {
    if {![info exists $name]} {
        set $name $default
    }
}
set through [dict create]
foreach {instance chains} $scan_through {
    set bit 0
    foreach chain $chains {
        dict set through $chain [list $instance $bit]
        incr bit
    }
}

# A block's own chain lengths, keyed by its cell, from its stitch log
# ("Scan: chain J has N flops") or its chain file ("chain J clock C length N").
set block_lengths [dict create]
foreach {cell path} $scan_block_logs {
    if {![file exists $path]} {
        miss "no chain lengths of $cell: $path does not exist"
        continue
    }
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^Scan: chain ([0-9]+) has ([0-9]+) flops} $line -> bit count]
                || [regexp {^chain ([0-9]+) clock \S+ length ([0-9]+)} $line -> bit count]} {
            dict set block_lengths $cell $bit $count
        }
    }
    close $file
    if {![dict exists $block_lengths $cell]} {
        miss "no chain lengths of $cell in $path"
    } else {
        pass "chains of $cell hold [join [dict values [dict get $block_lengths $cell]]] flops ($path)"
    }
}

set chain_count [expr {$scan_first_chain + $scan_chains}]
set on_chain [dict create]
set crossed [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set before $::misses
    set own [expr {$chain >= $scan_first_chain}]
    if {!$own && ![dict exists $through $chain]} {
        miss "chain $chain is not one of the top's own and passes through no block in the targets"
        continue
    }
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        miss "scan_in\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set flops {}
    set blocks {}
    set previous ""
    set hops 0
    set wire 0.0
    set end ""
    while {1} {
        set stages [next_stage $net]
        set flop_stages [lsearch -all -inline -index 0 $stages flop]
        set block_stages [lsearch -all -inline -index 0 $stages block]
        set port_stages [lsearch -all -inline -index 0 $stages port]
        if {[llength $flop_stages] + [llength $block_stages] > 1} {
            miss "chain $chain forks after [llength $flops] flops"
            break
        }
        if {[llength $block_stages]} {
            lassign [lindex $block_stages 0] kind inst bit
            set crossing "[$inst getName]/scan_in\[$bit\]"
            if {[llength $flops]} {
                miss "chain $chain puts [flop_count [llength $flops]] of the top ahead of $crossing"
            }
            if {[dict exists $crossed $crossing]} {
                miss "chain $chain enters $crossing, which chain [dict get $crossed $crossing] entered"
                break
            }
            dict set crossed $crossing $chain
            lappend blocks [list $inst $bit]
            set previous ""
            set out [$inst findITerm "scan_out\[$bit\]"]
            if {$out eq "NULL" || [$out getNet] eq "NULL"} {
                miss "chain $chain stops at [$inst getName]/scan_out\[$bit\], which drives nothing"
                break
            }
            set net [$out getNet]
            continue
        }
        # The last flop may also drive a functional output, so the chain's
        # own scan_out is looked for among the ports.
        if {![llength $flop_stages]} {
            set end [lindex $port_stages 0 1]
            if {[lsearch -exact -index 1 $port_stages "scan_out\[$chain\]"] >= 0} {
                set end "scan_out\[$chain\]"
            }
            break
        }
        set flop [lindex $flop_stages 0 1]
        if {[dict exists $on_chain [$flop getName]]} {
            miss "flop [$flop getName] is on two chains or twice on one"
            break
        }
        if {[string match spare_* [$flop getName]]} {
            miss "spare flop [$flop getName] is on chain $chain"
        }
        dict set on_chain [$flop getName] $chain
        if {$previous ne ""} {
            lassign [$previous getLocation] x0 y0
            lassign [$flop getLocation] x1 y1
            set wire [expr {$wire + [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]
            incr hops
        }
        lappend flops $flop
        set previous $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        miss "chain $chain from scan_in\[$chain\] ends at '$end', target scan_out\[$chain\]"
    }
    if {$previous ne "" && [first_stage $previous]} {
        miss "chain $chain ends on [$previous getName], a first synchronizer stage"
    }
    set mean_hop [expr {$hops ? $wire / $hops : 0.0}]
    if {$mean_hop > $scan_mean_hop_um} {
        miss [format "chain %d has a mean hop of %.1f um, target at most %.1f" $chain $mean_hop $scan_mean_hop_um]
    }

    # Clock of the chain's top flops, and its length with the block's part
    set path [join [lmap crossing $blocks { format "%s chain %d" [[lindex $crossing 0] getName] [lindex $crossing 1] }] ", "]
    set total [llength $flops]
    set block_part 0
    if {$own} {
        if {[llength $blocks]} {
            miss "chain $chain passes through $path, target the top's flops alone"
        }
        set clock [lindex $scan_chain_clocks [expr {$chain - $scan_first_chain}]]
    } else {
        lassign [dict get $through $chain] instance bit
        set block_name ""
        if {[llength $blocks] == 1} {
            set block_name [[lindex $blocks 0 0] getName]
        }
        if {($block_name ne $instance && ![string match "*.$instance" $block_name]) || [lindex $blocks 0 1] != $bit} {
            miss "chain $chain passes through '$path', target $instance chain $bit"
        } elseif {[dict size $block_lengths]} {
            set cell [[[lindex $blocks 0 0] getMaster] getName]
            if {[dict exists $block_lengths $cell $bit]} {
                set block_part [dict get $block_lengths $cell $bit]
                incr total $block_part
            } else {
                miss "chain $chain: no length of $cell chain $bit"
            }
        }
        set clock $scan_through_clock
    }
    if {$clock ne ""} {
        set others [lmap flop $flops {
            if {[clock_of $flop] eq $clock} continue
            set flop
        }]
        if {[llength $others]} {
            set example [lindex $others 0]
            miss "chain $chain has [flop_count [llength $others]] not on $clock, such as [$example getName] on '[clock_of $example]'"
        }
    }
    if {$own || $clock ne ""} {
        dict lappend lengths $clock $total
    }

    set on_clock [expr {$clock eq "" ? "" : " on $clock"}]
    if {$::misses == $before && $own} {
        pass [format "chain %d: %d flops%s from scan_in\[%d\] to %s, mean hop %.1f um" \
            $chain [llength $flops] $on_clock $chain $end $mean_hop]
    } elseif {$::misses == $before} {
        set length_text [expr {$block_part ? " ($block_part flops)" : ""}]
        pass [format "chain %d: from scan_in\[%d\] through %s%s and %d flops of the top%s to %s, %d in all, mean hop %.1f um" \
            $chain $chain $path $length_text [llength $flops] $on_clock $end $total $mean_hop]
    }
}
if {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
    miss "more scan inputs than $chain_count chains"
}
set stray [llength [lmap name $scan_flops {
    if {[dict exists $on_chain $name]} continue
    set name
}]]
if {$stray} {
    miss "$stray of [llength $scan_flops] scan flops are on no chain"
}

# Lengths are compared among the chains of one clock, blocks' parts included.
dict for {clock counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    if {[info exists scan_length_spread] && $longest - [tcl::mathfunc::min {*}$counts] > $scan_length_spread} {
        miss "chain lengths $counts [expr {$clock eq "" ? "" : "on $clock "}]differ by more than $scan_length_spread"
    }
}
foreach {clock most} $scan_longest {
    if {![dict exists $lengths $clock]} {
        miss "no chain on $clock to hold to at most $most flops"
        continue
    }
    set counts [dict get $lengths $clock]
    set longest [tcl::mathfunc::max {*}$counts]
    if {$longest > $most} {
        miss "the longest chain on $clock has $longest flops, target at most $most"
    } else {
        pass "[llength $counts] chains on $clock, $longest flops at most, target at most $most"
    }
}

# VERDICT
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
exit 0
