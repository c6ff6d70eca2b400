# ARRANGEMENT
# Tiles sit in one row on the south edge, flush with the east end of the
# core. The matrix banks MB0-MB5 stand beside the row at the west, their
# channels opening east toward tile 0 and the strip. Above the strip three
# stacks share the width: MB6-MB7 with the eigenvector banks, then two
# weight stacks with one bank of each set in every pair. The projection
# lies between the eigenvector banks and the weight stacks.
set tile_gap 20.0            ;# between tiles
set channel 140.0            ;# least width between the pin edges of a facing pair
set west_channel 140.0       ;# the same in the west stack
# The MB6-MB7 channel takes its nets east and down to the strip, and its
# mouth was the first place to overflow; the eigenvector channels give it
# height.
set matrix_channel_shift 0.0
set back_gap 20.0            ;# between the back edges of two pairs
set pin_keepout 4.0          ;# keep-out on the pin edge of an SRAM
set keepout 10.0             ;# keep-out on the other edges of SRAMs and tiles
set north_margin 30.0        ;# above the tallest upper stack
set west_gap 0.0             ;# west of the west stack

# Each stack is a list of pairs from bottom to top, each pair {lower upper}.
# The lower macro is mirrored so that both face the shared channel.
set west_stack {{u_mb0 u_mb1} {u_mb2 u_mb3} {u_mb4 u_mb5}}
set stacks {
    matrix      {{u_mb6 u_mb7} {u_eb0 u_eb1} {u_eb2 u_eb3}}
    weight_west {{u_wb0 u_wb4} {u_wb1 u_wb5}}
    weight_east {{u_wb2 u_wb6} {u_wb3 u_wb7}}
}

# Free width above the strip, from the west: the region over the west stack
# (APB, upload, BIST), the projection, the corridor between the weight
# stacks and the east region with the beamformer port.
set west_share 0.10
set projection_share 0.58
set corridor_share 0.16

# INSTANCES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set tiles {}
array unset ::sram
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq "nse_tile"} {
        lappend tiles $name
    } elseif {[regexp {(?:^|\.)(u_[mew]b[0-9]+)[./]u_macro$} $name -> wrapper]} {
        set ::sram($wrapper) $inst
    } else {
        error "macros.tcl: unplanned macro $name"
    }
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 4 || [array size ::sram] != 20} {
    error "macros.tcl: found [llength $tiles] tiles and [array size ::sram] SRAMs, expected 4 and 20"
}

set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set site_height [expr {[[$row getSite] getHeight] / double($dbu)}]
proc snap {value origin pitch} {
    expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}
proc width_of {inst} {
    expr {[[$inst getMaster] getWidth] / double([[$inst getBlock] getDbUnitsPerMicron])}
}
proc height_of {inst} {
    expr {[[$inst getMaster] getHeight] / double([[$inst getBlock] getDbUnitsPerMicron])}
}
proc pairs_height {pairs channel back_gap} {
    set height 0.0
    foreach pair $pairs {
        lassign $pair lower upper
        set height [expr {$height + [height_of $::sram($lower)] + $channel + [height_of $::sram($upper)]}]
    }
    expr {$height + $back_gap * ([llength $pairs] - 1)}
}

# Places a stack's pairs upward from y, with one channel width for every
# pair or a list of them.
proc place_stack {pairs x y pair_channels back_gap} {
    if {[llength $pair_channels] == 1} {
        set pair_channels [lrepeat [llength $pairs] $pair_channels]
    }
    foreach pair $pairs pair_channel $pair_channels {
        lassign $pair lower upper
        place_macro -macro_name [$::sram($lower) getName] -location [list $x $y] -orientation MX -exact
        set channel_top [expr {$y + [height_of $::sram($lower)] + $pair_channel}]
        place_macro -macro_name [$::sram($upper) getName] -location [list $x $channel_top] -orientation R0 -exact
        set y [expr {$channel_top + [height_of $::sram($upper)] + $back_gap}]
    }
    return $y
}

set stack_width 0.0
foreach inst [array names ::sram] {
    set stack_width [expr {max($stack_width, [width_of $::sram($inst)])}]
}

# TILES
set tile_width [width_of [$block findInst [lindex $tiles 0]]]
set tile_height [height_of [$block findInst [lindex $tiles 0]]]
set row_width [expr {4 * $tile_width + 3 * $tile_gap}]
set tile_x [snap [expr {$core_x1 - $row_width}] $core_x0 $site_width]
set row_west $tile_x
if {$tile_x - $core_x0 < $west_gap + $stack_width + 100.0} {
    error "macros.tcl: [format %.1f [expr {$tile_x - $core_x0}]] um beside the tile row, too little for the west stack"
}
foreach tile $tiles {
    place_macro -macro_name $tile -location [list $tile_x $core_y0] -orientation R0 -exact
    set tile_x [snap [expr {$tile_x + $tile_width + $tile_gap}] $core_x0 $site_width]
}

# WEST STACK
# The top pair's channel opens at the strip's level, so that its nets turn
# east into the strip and only the lower pairs' nets climb the corridor
# beside tile 0.
set west_x [snap [expr {$core_x0 + $west_gap}] $core_x0 $site_width]
set lower_pairs [lrange $west_stack 0 end-1]
place_stack $lower_pairs $west_x $core_y0 $west_channel $back_gap
lassign [lindex $west_stack end] top_lower top_upper
set top_y [snap [expr {$core_y0 + $tile_height + $keepout - [height_of $::sram($top_lower)]}] $core_y0 $site_height]
set west_top [place_stack [list [lindex $west_stack end]] $west_x $top_y $west_channel $back_gap]
set west_top [expr {$west_top - $back_gap}]
set west_corridor [expr {$row_west - $west_x - $stack_width}]

# UPPER STACKS
# They share their base, and the tallest sets it. A shorter stack shares
# out the height it has to spare among its own channels.
foreach {stack pairs} $stacks {
    set stack_height($stack) [pairs_height $pairs $channel $back_gap]
}
set tallest [tcl::mathfunc::max {*}[lmap {stack pairs} $stacks { set stack_height($stack) }]]
set stack_base [snap [expr {$core_y1 - $north_margin - $tallest}] $core_y0 $site_height]
set strip_height [expr {$stack_base - $core_y0 - $tile_height}]
if {$strip_height < 300.0} {
    error "macros.tcl: only [format %.1f $strip_height] um left for the strip over the tiles"
}

set free_width [expr {$core_x1 - $core_x0 - 3 * $stack_width}]
set west_width [expr {$west_share * $free_width}]
set projection_width [expr {$projection_share * $free_width}]
set corridor_width [expr {$corridor_share * $free_width}]
set stack_x(matrix) [snap [expr {$core_x0 + $west_width}] $core_x0 $site_width]
set stack_x(weight_west) [snap [expr {$stack_x(matrix) + $stack_width + $projection_width}] $core_x0 $site_width]
set stack_x(weight_east) [snap [expr {$stack_x(weight_west) + $stack_width + $corridor_width}] $core_x0 $site_width]
set east_width [expr {$core_x1 - $stack_x(weight_east) - $stack_width}]

foreach {stack pairs} $stacks {
    set stack_channel($stack) [snap [expr {$channel + ($tallest - $stack_height($stack)) / [llength $pairs]}] \
        0.0 $site_height]
    set channels [lrepeat [llength $pairs] $stack_channel($stack)]
    if {$stack eq "matrix"} {
        set channels [list [expr {$stack_channel($stack) + 2 * $matrix_channel_shift}] \
            [expr {$stack_channel($stack) - $matrix_channel_shift}] [expr {$stack_channel($stack) - $matrix_channel_shift}]]
    }
    place_stack $pairs $stack_x($stack) $stack_base $channels $back_gap
    set stack_channel($stack) $channels
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

source [file join [file dirname [info script]] .. nse_top macro_keepouts.tcl]

puts [format "Macros: core %.1f x %.1f um, strip %.1f um, west stack %.1f um tall, corridor to tile 0 %.1f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $strip_height [expr {$west_top - $core_y0}] \
    $west_corridor]
puts [format "Macros: west %.1f um, projection %.1f um, corridor %.1f um, east %.1f um" \
    $west_width [expr {$stack_x(weight_west) - $stack_x(matrix) - $stack_width}] \
    [expr {$stack_x(weight_east) - $stack_x(weight_west) - $stack_width}] $east_width]
foreach {stack pairs} $stacks {
    puts [format "Macros: %s stack at x %.1f, channels %s um" $stack $stack_x($stack) \
        [join [lmap width $stack_channel($stack) { format %.1f $width }] ", "]]
}
