# DESIGN
foreach lib $::env(LOOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(LOOP_NETLIST)
link_design nse_tile

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)
read_spef $::env(LOOP_SPEF)

# LOOPS
# The worst path of each CORDIC from its state registers back to them, with
# every stage, at the period that CORE_PERIOD_NS gives.
set flops [dict create]
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
foreach {loop patterns} {
    cordic_a {u_solver.u_cordic_phase.x* u_solver.u_cordic_phase.y*}
    cordic_b {u_solver.u_cordic_angle.x* u_solver.u_cordic_angle.y*}
} {
    set registers [lmap cell [get_cells $patterns] {
        if {![dict exists $flops [get_full_name $cell]]} continue
        set cell
    }]
    if {![llength $registers]} {
        puts "LOOP FAIL: no $loop registers"
        exit 1
    }
    puts "LOOP $loop at $::env(CORE_PERIOD_NS) ns"
    report_checks -from $registers -to $registers -path_delay max -fields {slew cap fanout} -digits 3
}
