source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl
source flow/slvt.tcl
source flow/hold.tcl
read_db $build/5_cts.odb
set_thread_count $threads
set reports $build/reports
file mkdir $reports

# port budgets from the tree with its wires
source $kit/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set_dont_use $dont_use

# signals on m2 to m7, clock trunks on m6 and m7, m8 and m9 for the grid alone
set_routing_layers -signal $signal_layers -clock M6-M7

# global route
# every layer keeps its full capacity: none is over 14% used, nothing passes 100% and the first detailed pass
# fails on m2 pin access, which a 0.5 adjustment on m2 left as it was
global_route -congestion_report_file $reports/6_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach scene $corners {
    puts "route: global, $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
}

# repair on the global routes
repair_timing -setup -skip_buffer_removal
if {$slvt_budget > 0} {
    swap_to_slvt route $slvt_margin $slvt_budget
}
if {!$port_hold_global_route} {
    port_hold_checks off
}
repair_hold 15
if {!$port_hold_global_route} {
    port_hold_checks on
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
foreach scene $corners {
    puts "route: repaired, $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
}
report_design_area

# the router only if setup is within 2% of the period
set setup [corner_slack SS max]
if {$setup < -20} {
    write_db $build/6_global.odb
    error "route: setup at $setup ps after global routing, so no detailed route"
}

# the kit has no antenna rules, so there is nothing for repair_antennas
check_antennas

detailed_route -output_drc $reports/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# database before extraction, which drops the router's patches
write_db $build/6_route.odb
write_def $build/6_route.def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
foreach scene $corners {
    puts "route: extracted, $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
    report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/6_route_setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/6_route_hold_$scene.txt
}
report_wns -digits 1
report_tns -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_route_electrical.txt
report_design_area
