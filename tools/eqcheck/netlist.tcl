source flow/settings.tcl
source flow/kit.tcl
read_db $env(EQUIVALENCE_LAYOUT)
set block [ord::get_db_block]

# scan outputs are not part of the function
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# fill and decap cells have no function
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $env(EQUIVALENCE_NETLIST)
