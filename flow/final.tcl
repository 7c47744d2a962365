source flow/settings.tcl
set corners [list SS FF $ir_corner]
source flow/corners.tcl
read_db $build/7_eco.odb
set_thread_count $threads
set reports $build/reports

set out $build
source flow/final_steps.tcl
