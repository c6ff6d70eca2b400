# Writes the netlist of a layout database for eqcheck, without the scan
# outputs, which the reference lacks once gatesyn ref has removed them.
read_db $::env(EQCHECK_DESIGN)
set block [ord::get_db_block]

foreach port [$block getBTerms] {
    if {[string match "scan_out*" [$port getName]]} {
        $port disconnect
        odb::dbBTerm_destroy $port
    }
}

write_verilog $::env(EQCHECK_NETLIST)
