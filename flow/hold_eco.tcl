source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl
source flow/hold.tcl
source flow/eco_start.tcl
set hold_eco $build/hold_eco
read_db $build/final.odb
set_thread_count $threads
set block [ord::get_db_block]
set reports $hold_eco/reports
file mkdir $reports

source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M6-M7

# the routed layout as signed off, so that the stage can tell what it touched
remove_fillers
write_start $block $hold_eco

# parasitics as sign-off extracts them from the final DEF, since the layout tool's own extraction reads the scan hops'
# hold up to 2.2 ps higher, which left 0.9 ps at FF where the repair asked for 3 ps (run R38)
read_spef $hold_eco/0_signoff.spef
set ::clock_tree_built 1
read_sdc $sdc_func
foreach scene $corners {
    puts "hold eco: before, $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
}

# every endpoint and scan data input to 3 ps of hold at FF on those parasitics, 1 ps for the flat loss and 2 ps for
# the new wires, padding only the ends that miss it
set hold_margin 3
set scan_hold_margin ""
global_route -start_incremental
hold_start_cells $block $hold_eco LOCKED
repair_hold $hold_margin -skip_pin_swap
detailed_placement
hold_start_cells $block $hold_eco PLACED
check_placement

# wires of the touched nets go, the router lays them again
set touched [touched_nets $block $hold_eco]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "hold eco: [llength $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/1_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

# the signed-off cells stay where they were
lassign [moved_start_cells $block $hold_eco] moved resized removed
puts "hold eco: signed-off cells moved [llength $moved], resized [llength $resized], removed $removed"
if {[llength $moved] || [llength $resized] || $removed} {
    error "hold eco: the repair changed cells of the signed-off layout"
}

write_db $hold_eco/1_hold.odb
write_def $hold_eco/1_hold.def
