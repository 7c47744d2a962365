source flow/settings.tcl
source flow/kit.tcl
read_db $build/4_place.odb
set block [ord::get_db_block]

# scan outputs are not part of the function
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $env(EQUIVALENCE_NETLIST)
