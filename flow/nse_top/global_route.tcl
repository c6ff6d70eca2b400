# DESIGN
# One global route of the placed top, to measure the congestion in the SRAM
# channels before the clock tree exists.
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TOP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ROUTE
set congestion $::env(REPORTS_DIR)/global_route_congestion.rpt
global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $congestion -verbose
write_db $::env(RESULTS_DIR)/global_route.odb
write_guides $::env(RESULTS_DIR)/global_route.guide

# CHANNELS
# A channel is the space between the pin edges of a facing pair. Each
# congestion marker of the report (one gcell edge over its adjusted capacity)
# is counted in the channel that holds its centre, with the tracks it lacks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pins_up {}
set pins_down {}
foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    if {[$inst getOrient] eq "MX"} {
        lappend pins_up $inst
    } else {
        lappend pins_down $inst
    }
}
set channels {}
foreach lower $pins_up {
    set low [$lower getBBox]
    foreach upper $pins_down {
        set high [$upper getBBox]
        if {[$high xMin] == [$low xMin] && [$high yMin] > [$low yMax] && [$high yMin] - [$low yMax] < 300 * $dbu} {
            lappend channels [list "[$lower getName] [$upper getName]" [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
        }
    }
}

set markers {}
if {[file exists $congestion]} {
    set file [open $congestion r]
    set over 0
    foreach line [split [read $file] "\n"] {
        regexp {congestion:([0-9]+)} $line -> over
        if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
            lappend markers [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}] $over]
        }
    }
    close $file
}

set total 0
foreach marker $markers {
    incr total [lindex $marker 2]
}
set lines [list "whole design: [llength $markers] gcell edges over, by $total tracks"]
foreach channel $channels {
    lassign $channel names x0 y0 x1 y1
    set count 0
    set tracks 0
    set worst 0
    foreach marker $markers {
        lassign $marker x y over
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            incr count
            incr tracks $over
            set worst [expr {max($worst, $over)}]
        }
    }
    lappend lines "channel of $names: $count gcell edges over, by $tracks tracks, at most $worst"
}
set summary $::env(REPORTS_DIR)/global_route_channels.txt
set file [open $summary w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
