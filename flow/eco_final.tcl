source flow/eco_settings.tcl
set corners [list SS FF $ir_corner]
source flow/corners.tcl
read_db $eco/3_route.odb
set_thread_count $threads
set reports $eco_reports
set out $eco
source flow/final_steps.tcl
