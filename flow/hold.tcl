# scan data input checks of every scan flop, off or on
proc scan_data_checks {state} {
    set flops [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFH*"]]
    if {$state eq "off"} {
        set_disable_timing $flops -from CLK -to SI
    } else {
        unset_disable_timing $flops -from CLK -to SI
    }
}

# hold checks of the input ports' paths, off or on
# rst_n is left out: the constraints cut its hold paths already, and unset_path_exceptions would take that back
proc port_hold_checks {state} {
    set ports [lmap port [all_inputs -no_clocks] { expr {[get_full_name $port] eq "rst_n" ? [continue] : $port} }]
    if {$state eq "off"} {
        set_false_path -hold -from $ports
    } else {
        unset_path_exceptions -hold -from $ports
    }
}

# the layout tool's own options for a repair that pads only the ends that miss its margin, where the make include
# names a file of them
set hold_misses_options {}
if {[info exists env(HOLD_REPAIR_HOOK)]} {
    source $env(HOLD_REPAIR_HOOK)
}

# hold repair with a margin, and where the settings give the scan data inputs a margin of their own, the other
# endpoints first with their scan checks off, then the scan data inputs
# a scan data input is fed by its chain neighbour a few um away, whose wire routing hardly changes, so the margin
# that guards long wires against the placement and global-route estimates is not needed there
# by default the repair also pads ends that meet the margin; where the settings say so, it pads only the ends that
# miss it
proc repair_hold {margin args} {
    global scan_hold_margin hold_repair_misses_only hold_misses_options
    if {$hold_repair_misses_only} {
        if {![llength $hold_misses_options]} {
            error "repair_hold: the settings ask to repair only missed ends, and no hook gives the options for it"
        }
        lappend args {*}$hold_misses_options
    }
    if {$scan_hold_margin eq ""} {
        repair_timing -hold -hold_margin $margin {*}$args
        return
    }
    scan_data_checks off
    repair_timing -hold -hold_margin $margin {*}$args
    scan_data_checks on
    repair_timing -hold -hold_margin $scan_hold_margin {*}$args
}
