# core clock, 1.0 GHz unless the speed grade sets its period
set core_period 1000
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram models are typical only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34}]

# test controls
# scan shift is off in functional mode, so every flop captures its functional data
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizer is in the reset path in functional mode
set_case_analysis 0 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# cu job
set_input_delay {*}$core -max 400 [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {job_valid job_data[*]}]
set_output_delay {*}$core -max 500 [get_ports job_ready]
set_output_delay {*}$core -min 0 [get_ports job_ready]

# collocated fill
set_input_delay {*}$core -max 400 [get_ports {col_valid col_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {col_valid col_data[*]}]
set_output_delay {*}$core -max 500 [get_ports col_ready]
set_output_delay {*}$core -min 0 [get_ports col_ready]

# window and original fills
set_input_delay {*}$core -max 450 [get_ports {win_valid win_addr[*] win_data[*] org_valid org_addr[*] org_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {win_valid win_addr[*] win_data[*] org_valid org_addr[*] org_data[*]}]
set_output_delay {*}$core -max 500 [get_ports {win_ready org_ready}]
set_output_delay {*}$core -min 0 [get_ports {win_ready org_ready}]

# result
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 500 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# core scan chains
set_input_delay {*}$core -max 400 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ahb-lite slave, with hresetn timed as an ahb input
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# fabric scan chain
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# crossings
# the register handshake holds address and data until the two-flop synchronizers return the acknowledge, so only the
# wire and cell delay of a crossing is bounded, to one core period, and hold does not apply
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
# same reason, core to fabric hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the request and the held address and data enter the core domain the same way
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
# same reason, fabric to core hold
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# core reset
# rst_n is asserted asynchronously and released through the synchronizer, so its spread is bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# an asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
