# CONNECTIVITY DUMP
# One line per instance (I name master x y status), per instance pin on a
# signal net (P instance pin net direction) and per port (T port net
# direction), read by eco_patch.py. Coordinates are in database units.
if {[info exists ::env(ECO_DUMP_DB)] && $::env(ECO_DUMP_DB) ne ""} {
    read_db $::env(ECO_DUMP_DB)
} else {
    foreach lef $::env(ECO_DUMP_LEFS) {
        read_lef $lef
    }
    foreach lib $::env(ECO_DUMP_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(ECO_DUMP_NETLIST)
    link_design nse_top
}

set block [ord::get_db_block]
set out [open $::env(ECO_DUMP_OUT) w]
puts $out "U [$block getDbUnitsPerMicron]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set location [$inst getLocation]
    puts $out "I [$inst getName] [$master getName] [lindex $location 0] [lindex $location 1] [$inst getPlacementStatus] [$master getWidth] [$master getHeight]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        puts $out "P [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$iterm getIoType]"
    }
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $out "T [$bterm getName] [$net getName] [$bterm getIoType]"
}
close $out

# Without the scan outputs, for the equivalence checker, since the RTL ties
# them low and the routed chains drive them.
if {[info exists ::env(ECO_DUMP_VERILOG)]} {
    foreach port [$block getBTerms] {
        if {[string match "scan_out*" [$port getName]]} {
            $port disconnect
            odb::dbBTerm_destroy $port
        }
    }
    write_verilog $::env(ECO_DUMP_VERILOG)
}
