name,figure,value
drava,bench_cu_cycles,2155
drava,cell_area_um2,8464.54
drava,core_area_um2,34992
drava,die_area_um2,38332.6
drava,excepted_endpoints,3986
drava,exceptions,16
drava,hold_slack_ns,0.009892
drava,max_delays_ns,6
drava,period_ns,1
drava,power_mw,78.654
drava,setup_slack_ns,0.04638
drava,synth_cells,45369
drava,timed_endpoints,44635
drava,wire_length_um,325371
