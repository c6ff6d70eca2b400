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

# CONSTRAINTS
# Loads are set before the parasitics are read, or they are timed wrongly.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $::env(FLAT_PROPAGATED)
read_sdc $::env(FLAT_SDC)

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

# ANNOTATION
# Every driver with a load must take its parasitics from one of the files. A
# driver of a net with nothing on it (an unused input, a spare tie cell) has
# no wire and is passed.
set corner $::env(FLAT_CORNER)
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
