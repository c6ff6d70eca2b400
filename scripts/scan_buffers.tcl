# INPUTS
# SCAN_DEF names a layout and SCAN_LEFS its libraries. Counts the buffers
# and inverters that serve only the scan chains: those that lead, one load
# after another, to a flop's scan input, a block's scan_in pin or a
# scan_out port. Hold buffers (hold*) are also counted apart.
foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
}
read_def $::env(SCAN_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input {inst} {
    if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm SCD] ne "NULL"} {
        return NULL
    }
    set inputs {}
    set outputs 0
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
            lappend inputs $pin
        } elseif {[$pin isOutputSignal]} {
            incr outputs
        }
    }
    if {[llength $inputs] != 1 || $outputs != 1} {
        return NULL
    }
    return [lindex $inputs 0]
}

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
            incr count
        }
    }
    return $count
}

# SCAN ENDS
set ends {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
        lappend ends [[$inst findITerm SCD] getNet]
    } elseif {[[$inst getMaster] isBlock]} {
        foreach pin [$inst getITerms] {
            if {[string match scan_in* [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
                lappend ends [$pin getNet]
            }
        }
    }
}
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]] && [$port getNet] ne "NULL"} {
        lappend ends [$port getNet]
    }
}

# BUFFERS
set counted [dict create]
foreach net $ends {
    while {$net ne "NULL" && [loads $net] == 1} {
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL" || [dict exists $counted $driver]} {
            break
        }
        set input [single_input $driver]
        if {$input eq "NULL"} {
            break
        }
        dict set counted $driver 1
        set net [$input getNet]
    }
}

set total 0
set area 0.0
set hold 0
set hold_area 0.0
foreach inst [dict keys $counted] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    incr total
    set area [expr {$area + $cell_area}]
    if {[string match hold* [$inst getName]]} {
        incr hold
        set hold_area [expr {$hold_area + $cell_area}]
    }
}
puts [format "scan buffers: %d cells, %.1f um2; hold buffers among them: %d cells, %.1f um2" $total $area $hold $hold_area]
