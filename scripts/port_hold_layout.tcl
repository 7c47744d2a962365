# the sample's port paths on a saved layout, with placement or global-route estimates or a parasitics file
source flow/settings.tcl
set corners $env(PORT_HOLD_CORNERS)
source flow/corners.tcl
source scripts/port_hold_paths.tcl
set_thread_count 4
read_db $env(PORT_HOLD_LAYOUT)

set parasitics $env(PORT_HOLD_PARASITICS)
if {$parasitics eq "placement"} {
    source $kit/setRC.tcl
    set_wire_rc -clock -layers {M6 M7}
    estimate_parasitics -placement
} elseif {$parasitics eq "global"} {
    source $kit/setRC.tcl
    set_routing_layers -signal $signal_layers -clock M6-M7
    global_route
    estimate_parasitics -global_routing
} else {
    read_spef $parasitics
}
set ::clock_tree_built 1
read_sdc $sdc_func

port_hold_view $env(PORT_HOLD_STAGE) [file tail $parasitics] $corners
file delete $::port_hold_scratch
