source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl
source flow/hold.tcl
read_db $build/6_route.odb
set_thread_count $threads
set block [ord::get_db_block]
set reports $build/reports

source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M6-M7

# extracted wires first, then the constraints, so that port budgets count from the routed tree
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_eco_before.spef
read_spef $build/7_eco_before.spef
set ::clock_tree_built 1
read_sdc $sdc_func

# hold under 10 ps counts as missed too: placement and global-route estimates overrate long wires, so the ports'
# hold paths come out of routing thinner than repaired, and sign-off picks the ports' reference register afresh
set hold_margin 10
set misses 0
if {$scan_hold_margin ne ""} {
    scan_data_checks off
}
foreach scene $corners {
    set setup [corner_slack $scene max]
    set hold [corner_slack $scene min]
    puts "eco: before, $scene setup $setup ps, hold $hold ps"
    if {$setup < 0 || $hold < $hold_margin} {
        incr misses
    }
}

# scan data inputs with their own margin, counted apart where the settings give one
if {$scan_hold_margin ne ""} {
    scan_data_checks on
    foreach scene $corners {
        set hold [corner_slack $scene min]
        puts "eco: before, $scene hold $hold ps with the scan data inputs"
        if {$hold < $scan_hold_margin} {
            incr misses
        }
    }
    scan_data_checks off
}

# a routed design that meets timing with that margin passes unchanged
if {$scan_hold_margin ne ""} {
    scan_data_checks on
}
if {!$misses} {
    puts "eco: nothing to repair"
    write_db $build/7_eco.odb
    write_def $build/7_eco.def
    exit
}

# pins, places and cells of every net, to find the nets that the repair touches
proc net_keys {} {
    upvar block block
    set keys {}
    foreach net [$block getNets] {
        set key {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend key [$iterm getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
        }
        dict set keys [$net getName] [lsort $key]
    }
    return $keys
}
set before [net_keys]

# repair on the extracted routes, logic and pins as they are
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_hold $hold_margin -skip_pin_swap
detailed_placement
check_placement

# wires of the touched nets go, the router lays them again
set touched 0
dict for {name key} [net_keys] {
    if {[dict exists $before $name] && [dict get $before $name] eq $key} continue
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# database before extraction, which drops the router's patches
write_db $build/7_eco.odb
write_def $build/7_eco.def

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef $build/7_eco.spef
foreach scene $corners {
    puts "eco: after, $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
    report_checks -path_delay max -scene $scene -group_path_count 5 -digits 1 > $reports/7_eco_setup_$scene.txt
    report_checks -path_delay min -scene $scene -group_path_count 5 -digits 1 > $reports/7_eco_hold_$scene.txt
}
report_tns -digits 1
report_tns -min -digits 1
report_design_area
