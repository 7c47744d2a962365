# a flow stage run again in a scratch build folder, with the sample's port paths before and after each hold repair
source scripts/port_hold_paths.tcl
set ::port_hold_round 0

proc port_hold_before {command op} {
    if {"-hold" ni $command} return
    incr ::port_hold_round
    port_hold_view $::env(PORT_HOLD_STAGE) before$::port_hold_round {SS FF}
}

proc port_hold_after {command code result op} {
    if {"-hold" ni $command} return
    port_hold_view $::env(PORT_HOLD_STAGE) after$::port_hold_round {SS FF}
}

trace add execution repair_timing enter port_hold_before
trace add execution repair_timing leave port_hold_after
source $env(PORT_HOLD_SCRIPT)
