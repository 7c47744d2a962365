source flow/settings.tcl
set metal $build_root/metal
set corners [list SS FF $ir_corner]
source flow/corners.tcl
read_def $metal/2_route.def
set_thread_count $threads
set reports $metal/reports
file mkdir $reports

# the rows are full already, so the fill step of the shared final steps adds no cell
set out $metal
source flow/final_steps.tcl
