name,figure,value
drava,bench_cu_cycles,2155
drava,cell_area_um2,8226.76
drava,core_area_um2,34992
drava,die_area_um2,38332.6
drava,excepted_endpoints,3986
drava,exceptions,16
drava,hold_slack_ns,0.009892
drava,max_delays_ns,6
drava,period_ns,1
drava,power_mw,78.654
drava,setup_slack_ns,0.04638
drava,synth_cells,45021
drava,timed_endpoints,44635
drava,wire_length_um,325371
drava_1200,bench_cu_cycles,2155
drava_1200,cell_area_um2,8371
drava_1200,core_area_um2,34992
drava_1200,die_area_um2,38332.6
drava_1200,excepted_endpoints,3986
drava_1200,exceptions,16
drava_1200,hold_slack_ns,0.000865
drava_1200,max_delays_ns,5.833
drava_1200,period_ns,0.833
drava_1200,power_mw,89.0588
drava_1200,setup_slack_ns,0.036474
drava_1200,synth_cells,45892
drava_1200,timed_endpoints,44637
drava_1200,wire_length_um,330171
drava_l4,bench_cu_cycles,4295
drava_l4,cell_area_um2,6327.02
drava_l4,core_area_um2,31337
drava_l4,die_area_um2,34502.1
drava_l4,excepted_endpoints,3986
drava_l4,exceptions,16
drava_l4,hold_slack_ns,0.007228
drava_l4,max_delays_ns,6
drava_l4,period_ns,1
drava_l4,power_mw,70.617
drava_l4,setup_slack_ns,0.032361
drava_l4,synth_cells,34554
drava_l4,timed_endpoints,35037
drava_l4,wire_length_um,279720
drava_lp,bench_cu_cycles,2155
drava_lp,cell_area_um2,8304.35
drava_lp,core_area_um2,34992
drava_lp,die_area_um2,38332.6
drava_lp,excepted_endpoints,3986
drava_lp,exceptions,16
drava_lp,hold_slack_ns,0.003132
drava_lp,max_delays_ns,6
drava_lp,period_ns,1
drava_lp,power_mw,54.1124
drava_lp,setup_slack_ns,0.034505
drava_lp,synth_cells,45489
drava_lp,timed_endpoints,44691
drava_lp,wire_length_um,330580
