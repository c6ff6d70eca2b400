# DESIGN
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design [expr {[info exists ::env(FLAT_TOP)] ? $::env(FLAT_TOP) : "nse_top"}]

# LIBRARY CELLS
# A cell that no library gives is linked as a black box, and no path through
# it is timed, so a missing SRAM library fails here.
set unknown [dict create]
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq "NULL"} {
        dict incr unknown [get_property $cell ref_name]
    }
}
if {[dict size $unknown]} {
    puts "FLAT TIMING FAIL $::env(FLAT_CORNER): no library cell for [dict keys $unknown]"
    exit 1
}

# PHASES
# The top's port budgets count from the mean clock arrival at the top's own
# registers, the tiles being blocks (the interface, Port timing). Linked
# flat, the SDC's helper would average the tiles' registers in and move the
# reference. So the check runs twice a corner: FLAT_PHASE=reference reads
# the SDC as it stands, finds for each clock the top register nearest the
# mean of the top's registers and writes it to FLAT_REFERENCE; the check
# then reads the SDC with that register as the reference pin of its port
# budgets. FLAT_SDC_EXTRA, if set, is read after the SDC.
set phase [expr {[info exists ::env(FLAT_PHASE)] ? $::env(FLAT_PHASE) : "check"}]
if {$phase ni {reference check}} {
    puts "FLAT TIMING FAIL: FLAT_PHASE is $phase, not reference or check"
    exit 1
}
set corner $::env(FLAT_CORNER)

# CONSTRAINTS
# Loads are set before the parasitics are read, or they are timed wrongly.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $::env(FLAT_PROPAGATED)
set sdc $::env(FLAT_SDC)
if {$phase eq "check"} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set file [open $::env(FLAT_REFERENCE)]
    set references [read $file]
    close $file
    foreach {clock pin} $references {
        set call "\[at_mean_arrival $clock\]"
        set escaped [string map {[ \\[ ] \\]} $pin]
        set count [expr {([string length $text] - [string length [string map [list $call ""] $text]]) \
            / [string length $call]}]
        if {$count == 0} {
            puts "FLAT TIMING FAIL $corner: $sdc has no $call"
            exit 1
        }
        set text [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$escaped}\]\]"] $text]
        puts "FLAT $corner $clock port reference $pin ($count in the SDC)"
    }
    if {[regexp {at_mean_arrival [a-z_]+\]} $text call]} {
        puts "FLAT TIMING FAIL $corner: $sdc keeps $call, which no reference replaced"
        exit 1
    }
    set sdc $::env(FLAT_DIR)/$corner.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
read_sdc $sdc
if {[info exists ::env(FLAT_SDC_EXTRA)] && $::env(FLAT_SDC_EXTRA) ne ""} {
    read_sdc $::env(FLAT_SDC_EXTRA)
}

# PARASITICS
# The tiles are found by their cell, whatever scope holds them.
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nse_tile" *] { get_full_name $cell }]]
if {[llength $instances] != 4} {
    puts "FLAT TIMING FAIL: found [llength $instances] tiles ($instances), expected 4"
    exit 1
}
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
    read_spef -path $instance $::env(FLAT_TILE_SPEF)
}

# PORT REFERENCE
# Each clock's edge-triggered registers outside the tiles, macros left out
# as the sign-off helper leaves them out, each at the midpoint of its early
# and late clock arrival. A clock that reaches no register is written
# without a reference and read from the SDC as it stands.
if {$phase eq "reference"} {
    set out {}
    foreach clock [lsort [lmap c [all_clocks] { get_name $c }]] {
        set arrivals {}
        foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
            set name [get_full_name $pin]
            set cell [get_cells -of_objects $pin]
            if {[llength [lmap i $instances { if {[string first $i/ $name] != 0} continue; set i }]]} continue
            if {[string match RM_IHPSG13* [get_property $cell ref_name]]} continue
            set late [get_property $pin arrival_max_rise]
            set early [get_property $pin arrival_min_rise]
            if {![string is double -strict $late] || ![string is double -strict $early]} continue
            lappend arrivals [list [expr {($late + $early) / 2.0}] $name]
        }
        if {![llength $arrivals]} {
            puts "FLAT $corner $clock reaches no register of the top"
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}[lmap a $arrivals { lindex $a 0 }]] / [llength $arrivals]}]
        set best [lindex [lsort -real -index 0 [lmap a $arrivals {
            list [expr {abs([lindex $a 0] - $mean)}] [lindex $a 1] [lindex $a 0]
        }]] 0]
        puts [format "FLAT %s %s top registers %d, mean clock arrival %.3f ns; reference %s at %.3f ns" \
            $corner $clock [llength $arrivals] $mean [lindex $best 1] [lindex $best 2]]
        lappend out $clock [lindex $best 1]
    }
    set file [open $::env(FLAT_REFERENCE) w]
    puts $file $out
    close $file
    exit 0
}

# ANNOTATION
# Every driver with a load must take its parasitics from one of the files. A
# driver of a net with nothing on it (an unused input, a spare tie cell) has
# no wire and is passed.
set failures {}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set missing {}
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (.*) drivers} $line -> kind] || ![string match " *" $line]} {
        continue
    }
    set name [string trim $line]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
    } else {
        set net [get_nets -quiet $name]
    }
    set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    if {$kind ne "unannotated" || $others > 0} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts "FLAT $corner drivers without parasitics: [join [lrange $missing 0 19] { }]"
    lappend failures "[llength $missing] drivers without parasitics"
}

# WHOLE DESIGN
# Setup binds at the slow corner and hold at both. A slack that is no number,
# or as large as an unconstrained design gives, means no path was timed.
foreach {check kind judged} [list setup max [expr {$corner eq "slow"}] hold min 1] {
    set slack [worst_slack -$kind]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        puts "FLAT $corner ${check}_slack_ns none ($slack)"
        lappend failures "no $check path timed"
        continue
    }
    puts [format "FLAT %s %s_slack_ns %.3f%s" $corner $check $slack [expr {$judged ? "" : " (not judged)"}]]
    if {$judged && $slack < 0} {
        lappend failures [format "worst %s slack %.3f ns" $check $slack]
    }
}

# ANGLE SOLVER LOOPS
# A loop is every path from the state registers of one CORDIC back to them.
# Their setup binds at the slow corner. The name patterns also match the tie
# cells on the registers' reset pins, so only registers are kept.
set loops {
    cordic_a {u_solver.u_cordic_phase.x* u_solver.u_cordic_phase.y*}
    cordic_b {u_solver.u_cordic_angle.x* u_solver.u_cordic_angle.y*}
}
set flops [dict create]
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
foreach instance [expr {$corner eq "slow" ? $instances : {}}] {
    foreach {loop patterns} $loops {
        set registers {}
        foreach cell [get_cells -quiet [lmap pattern $patterns { string cat $instance / $pattern }]] {
            if {[dict exists $flops [get_full_name $cell]]} {
                lappend registers $cell
            }
        }
        if {![llength $registers]} {
            lappend failures "no $loop registers in $instance"
            continue
        }
        set path [lindex [find_timing_paths -from $registers -to $registers -path_delay max] 0]
        if {$path eq ""} {
            lappend failures "no $loop paths in $instance"
            continue
        }
        set slack [get_property $path slack]
        puts [format "FLAT %s %s setup_slack_ns %.3f" $instance $loop $slack]
        if {$slack < 0} {
            lappend failures [format "%s %s misses by %.3f ns" $instance $loop [expr {-$slack}]]
        }
    }
}

if {[llength $failures]} {
    puts "FLAT TIMING FAIL $corner: [join $failures {; }]"
    exit 1
}
puts "FLAT TIMING PASS $corner"
