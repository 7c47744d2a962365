source flow/settings.tcl
set corners [list SS FF $ir_corner]
source flow/corners.tcl
read_db $build/hold_eco/1_hold.odb
set_thread_count $threads
set out $build/hold_eco
set reports $out/reports

source flow/final_steps.tcl
