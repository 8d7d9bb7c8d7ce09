# Placed netlist for the equivalence check, without the scan outputs that the RTL ties low

source flow/setup.tcl
read_db $flow_dir/place.odb

set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match scan_out* [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog $::env(EQUIV_NETLIST)
