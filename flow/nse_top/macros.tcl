# ARRANGEMENT
# Tiles sit in one row on the south edge of the core. Above them a strip holds
# the feeders, the crossbar and the scheduler. The SRAMs stand above the strip
# in three stacks of facing pairs: matrix banks, eigenvector banks with one
# weight pair, and the other weight pairs toward the east edge. The regions
# beside and between the stacks are left for the other logic.
set tile_gap 20.0            ;# between tiles
set channel 130.0            ;# least width between the pin edges of a facing pair
set back_gap 20.0            ;# between the back edges of two pairs
set pin_keepout 4.0          ;# keep-out on the pin edge of an SRAM
set keepout 10.0             ;# keep-out on the other edges of SRAMs and tiles
set north_margin 30.0        ;# above the tallest stack
set stack_limit 1200.0

# Each stack is a list of pairs from bottom to top, each pair {lower upper}.
# The lower macro is mirrored so that both face the shared channel. SRAMs are
# named by their wrapper, whatever scope holds it. A derivative that sources
# this script sets its own stacks and shares first.
if {![info exists stacks]} {
    set stacks {
        matrix      {{u_mb0 u_mb1} {u_mb2 u_mb3} {u_mb4 u_mb5} {u_mb6 u_mb7}}
        eigenvector {{u_eb0 u_eb1} {u_eb2 u_eb3} {u_wb0 u_wb4}}
        weight      {{u_wb1 u_wb5} {u_wb2 u_wb6} {u_wb3 u_wb7}}
    }
}

# Every channel has to be left at its ends, since the macros close Metal1 to
# Metal4 above them, and its nets then run down to the strip beside the
# stacks. The corridor between the matrix and eigenvector stacks takes the
# ends of seven channels and the logic between them, so it gets half of the
# free width; the west region gets 13%, the east region 10% and the
# projection region the rest, 27%.
if {![info exists west_share]} {
    set west_share 0.13
    set corridor_share 0.50
    set east_share 0.10
}

# INSTANCES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set tiles {}
array unset sram
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[$master getName] eq "nse_tile"} {
        lappend tiles $name
    } elseif {[regexp {(?:^|\.)(u_[mew]b[0-9]+)[./]u_macro$} $name -> wrapper]} {
        set sram($wrapper) $inst
    } else {
        error "macros.tcl: unplanned macro $name"
    }
}
set tiles [lsort -dictionary $tiles]
set planned [llength [concat {*}[concat {*}[dict values $stacks]]]]
if {[llength $tiles] != 4 || [array size sram] != $planned} {
    error "macros.tcl: found [llength $tiles] tiles and [array size sram] SRAMs, expected 4 and $planned"
}

# Positions are snapped down to the site grid, so that rows and tracks line
# up with the macro edges.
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

# STACK SIZES
set stack_width 0.0
foreach {stack pairs} $stacks {
    set height 0.0
    foreach pair $pairs {
        lassign $pair lower upper
        set stack_width [expr {max($stack_width, [width_of $sram($lower)], [width_of $sram($upper)])}]
        set height [expr {$height + [height_of $sram($lower)] + $channel + [height_of $sram($upper)]}]
    }
    set height [expr {$height + $back_gap * ([llength $pairs] - 1)}]
    if {$height > $stack_limit} {
        error "macros.tcl: the $stack stack is [format %.1f $height] um tall, over $stack_limit um"
    }
    set stack_height($stack) $height
}
set tallest [tcl::mathfunc::max {*}[lmap {stack pairs} $stacks { set stack_height($stack) }]]

# The stacks share their base, and the tallest one sets it. A shorter stack
# shares out the height it has to spare among its own channels, so that all
# three reach the same top edge.
foreach {stack pairs} $stacks {
    set stack_channel($stack) [snap [expr {$channel + ($tallest - $stack_height($stack)) / [llength $pairs]}] \
        0.0 $site_height]
    set stack_height($stack) [expr {$stack_height($stack) + ($stack_channel($stack) - $channel) * [llength $pairs]}]
}

# TILES
set tile_width [width_of [$block findInst [lindex $tiles 0]]]
set tile_height [height_of [$block findInst [lindex $tiles 0]]]
set row_width [expr {4 * $tile_width + 3 * $tile_gap}]
set tile_x [snap [expr {$core_x1 - $row_width}] $core_x0 $site_width]
if {$tile_x < $core_x0} {
    error "macros.tcl: the tile row is [format %.1f $row_width] um wide, the core only [format %.1f [expr {$core_x1 - $core_x0}]]"
}
foreach tile $tiles {
    place_macro -macro_name $tile -location [list $tile_x $core_y0] -orientation R0 -exact
    set tile_x [snap [expr {$tile_x + $tile_width + $tile_gap}] $core_x0 $site_width]
}

# STACKS
set stack_base [snap [expr {$core_y1 - $north_margin - $tallest}] $core_y0 $site_height]
set strip_height [expr {$stack_base - $core_y0 - $tile_height}]
if {$strip_height < 100.0} {
    error "macros.tcl: only [format %.1f $strip_height] um left for the strip over the tiles"
}
set free_width [expr {$core_x1 - $core_x0 - 3 * $stack_width}]
if {$free_width < 300.0} {
    error "macros.tcl: only [format %.1f $free_width] um left beside the stacks"
}
set west_width [expr {$west_share * $free_width}]
set corridor_width [expr {$corridor_share * $free_width}]
set east_width [expr {$east_share * $free_width}]
set stack_x(matrix) [snap [expr {$core_x0 + $west_width}] $core_x0 $site_width]
set stack_x(eigenvector) [snap [expr {$stack_x(matrix) + $stack_width + $corridor_width}] $core_x0 $site_width]
set stack_x(weight) [snap [expr {$core_x1 - $east_width - $stack_width}] $core_x0 $site_width]

foreach {stack pairs} $stacks {
    set y $stack_base
    foreach pair $pairs {
        lassign $pair lower upper
        set lower_height [height_of $sram($lower)]
        set upper_height [height_of $sram($upper)]
        place_macro -macro_name [$sram($lower) getName] -location [list $stack_x($stack) $y] -orientation MX -exact
        set channel_y [expr {$y + $lower_height}]
        set channel_top [expr {$channel_y + $stack_channel($stack)}]
        place_macro -macro_name [$sram($upper) getName] -location [list $stack_x($stack) $channel_top] -orientation R0 -exact
        set y [expr {$channel_top + $upper_height + $back_gap}]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

source [file join [file dirname [info script]] macro_keepouts.tcl]

puts [format "Macros: core %.1f x %.1f um, strip %.1f um, west %.1f um, corridor %.1f um, projection %.1f um, east %.1f um" \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $strip_height $west_width $corridor_width \
    [expr {$stack_x(weight) - $stack_x(eigenvector) - $stack_width}] [expr {$core_x1 - $stack_x(weight) - $stack_width}]]
foreach {stack pairs} $stacks {
    puts [format "Macros: %s stack %.1f um tall at x %.1f, channels %.1f um" $stack $stack_height($stack) \
        $stack_x($stack) $stack_channel($stack)]
}
