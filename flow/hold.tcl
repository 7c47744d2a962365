# scan data input checks of every scan flop, off or on
proc scan_data_checks {state} {
    set flops [get_lib_cells -of_objects [get_cells -filter "ref_name =~ SDFH*"]]
    if {$state eq "off"} {
        set_disable_timing $flops -from CLK -to SI
    } else {
        unset_disable_timing $flops -from CLK -to SI
    }
}

# hold repair with a margin, and where the settings give the scan data inputs a margin of their own, the other
# endpoints first with their scan checks off, then the scan data inputs
# a scan data input is fed by its chain neighbour a few um away, whose wire routing hardly changes, so the margin
# that guards long wires against the placement and global-route estimates is not needed there
proc repair_hold {margin args} {
    global scan_hold_margin
    if {$scan_hold_margin eq ""} {
        repair_timing -hold -hold_margin $margin {*}$args
        return
    }
    scan_data_checks off
    repair_timing -hold -hold_margin $margin {*}$args
    scan_data_checks on
    repair_timing -hold -hold_margin $scan_hold_margin {*}$args
}
