source flow/settings.tcl
source flow/kit.tcl
source flow/slvt.tcl
read_db $build/3_scan.odb
set_thread_count $threads

read_sdc $sdc_func
source $kit/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed
estimate_parasitics -placement

# every port meets a buffer of its own before any logic
buffer_ports -inputs -outputs
repair_design
# setup repair here and in the later stages takes out no buffer, so that no port loses its own
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
if {$slvt_budget > 0} {
    swap_to_slvt place $slvt_margin $slvt_budget
}
detailed_placement
check_placement

# swapped scan flops and repair buffers join the supplies
global_connect

write_db $build/4_place.odb
write_def $build/4_place.def
write_verilog $build/4_place.v
