source flow/eco_settings.tcl
set corners {SS FF}
source flow/corners.tcl
source flow/eco_start.tcl
read_db $eco/2_spares.odb
set_thread_count $threads
set block [ord::get_db_block]

# the layout tool's own options for this stage, where the make include names a file of them
set eco_setup_options {}
set eco_hold_options {}
if {[info exists env(ECO_ROUTE_HOOK)]} {
    source $env(ECO_ROUTE_HOOK)
}

source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M6-M7

# cells and nets that repair added take the prefix of the patch
proc object_names {objects} {
    set names {}
    foreach object $objects {
        dict set names [$object getName] 1
    }
    return $names
}
proc name_new_objects {objects before} {
    global eco_prefix
    foreach object $objects {
        set name [$object getName]
        if {![dict exists $before $name] && ![string match $eco_prefix* $name]} {
            $object rename $eco_prefix$name
        }
    }
}

# one round: repair, legalize what is new, clear the wires of every net touched since the start, route again
# cells of release 1.0 and the nets that the eco has not touched are dont_touch, so that repair stays on the new
# paths, and the cells are LOCKED too, since the repair's own legalizing shifts neighbours
proc route_round {round} {
    global block eco eco_reports eco_prefix eco_setup_margin eco_hold_margin eco_setup_options eco_hold_options
    global_route -start_incremental
    hold_start_cells $block $eco LOCKED
    if {$round == 1} {
        estimate_parasitics -global_routing
    }
    set held {}
    dict for {name key} [read_start $eco/start_cells.txt] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
            lappend held $inst
        }
    }
    set touched {}
    foreach net [touched_nets $block $eco] {
        dict set touched [$net getName] 1
    }
    foreach net [$block getNets] {
        if {![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND CLOCK} && ![dict exists $touched [$net getName]]} {
            lappend held $net
        }
    }
    foreach object $held {
        $object setDoNotTouch 1
    }
    set cells [object_names [$block getInsts]]
    set nets [object_names [$block getNets]]
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning {*}$eco_setup_options
    repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap {*}$eco_hold_options
    foreach object $held {
        $object setDoNotTouch 0
    }
    name_new_objects [$block getInsts] $cells
    name_new_objects [$block getNets] $nets
    detailed_placement
    hold_start_cells $block $eco PLACED
    check_placement
    set touched [touched_nets $block $eco]
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco route: round $round, [llength $touched] nets touched since the start"
    global_route -end_incremental
    detailed_route -output_drc $eco_reports/3_route_drc_$round.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# worst slack at each corner from extracted wires
proc extracted_slack {round} {
    global kit corners eco eco_hold_margin
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules
    write_spef $eco/3_route.spef
    read_spef $eco/3_route.spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set misses 0
    foreach scene $corners {
        set setup [corner_slack $scene max]
        set hold [corner_slack $scene min]
        puts "eco route: round $round, $scene setup $setup ps, hold $hold ps"
        if {$setup < 0 || $hold < $eco_hold_margin} {
            incr misses
        }
    }
    return $misses
}

# the first repair on global routes, where repair may size, buffer and rebuild the new logic as a whole; later
# ones on extracted wires change a few cells
set ::clock_tree_built 1
read_sdc constraints/func.sdc
route_round 1
set round 1
while {[extracted_slack $round] && $round < 2} {
    incr round
    route_round $round
}

# release 1.0 stays in place; a resized cell would be counted here
lassign [moved_start_cells $block $eco] moved resized removed
foreach name [concat $moved $resized] {
    set inst [$block findInst $name]
    puts "eco route: $name now [cell_key $inst]"
}
puts "eco route: cells of release 1.0 moved [llength $moved], resized [llength $resized], removed $removed"
if {[llength $moved]} {
    error "eco route: [llength $moved] cells of release 1.0 moved"
}

write_db $eco/3_route.odb
