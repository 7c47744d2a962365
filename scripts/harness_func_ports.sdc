# every port budget counts from the encoder's registers, which the encoder clocks at the instance's mean register
# arrival with the same derates, launching late and capturing early for setup and the reverse for hold; the mean
# early and late arrivals are measured flat in this harness and given in ps as harness_clk_early, harness_clk_late,
# harness_hclk_early and harness_hclk_late
proc harness_inputs {clock budget ports} {
    set_input_delay -clock $clock -max [expr {[set ::harness_${clock}_late] + $budget}] $ports
    set_input_delay -clock $clock -min [set ::harness_${clock}_early] $ports
}
proc harness_outputs {clock budget ports} {
    set_output_delay -clock $clock -max [expr {$budget - [set ::harness_${clock}_early]}] $ports
    set_output_delay -clock $clock -min [expr {0 - [set ::harness_${clock}_late]}] $ports
}

# cu job and collocated fill
harness_inputs clk 400 [get_ports {u*_job_valid u*_job_data[*] u*_col_valid u*_col_data[*]}]
harness_outputs clk 500 [get_ports {u*_job_ready u*_col_ready}]

# window and original fills
harness_inputs clk 450 [get_ports {u*_win_valid u*_win_addr[*] u*_win_data[*] u*_org_valid u*_org_addr[*] u*_org_data[*]}]
harness_outputs clk 500 [get_ports {u*_win_ready u*_org_ready}]

# result
harness_inputs clk 400 [get_ports u*_res_ready]
harness_outputs clk 500 [get_ports {u*_res_valid u*_res_data[*]}]

# core scan chains
harness_inputs clk 400 [get_ports {u*_scan_in[0] u*_scan_in[1] u*_scan_in[2] u*_scan_in[3] u*_scan_in[4] u*_scan_in[5] u*_scan_in[6]}]
harness_outputs clk 500 [get_ports {u*_scan_out[0] u*_scan_out[1] u*_scan_out[2] u*_scan_out[3] u*_scan_out[4] u*_scan_out[5] u*_scan_out[6]}]

# ahb-lite slave with hresetn, and the fabric scan chain
harness_inputs hclk 1250 [get_ports {u*_ahb_hsel u*_ahb_haddr[*] u*_ahb_htrans[*] u*_ahb_hwrite u*_ahb_hsize[*] u*_ahb_hwdata[*] u*_ahb_hready u*_hresetn u*_scan_in[7]}]
harness_outputs hclk 1250 [get_ports {u*_ahb_hreadyout u*_ahb_hresp u*_ahb_hrdata[*] u*_scan_out[7]}]

# core reset of every instance
# rst_n is asserted asynchronously and released through the synchronizer, so its spread is bounded to one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports u*_rst_n]
# to an output the bound counts from the encoder's register, as the block's constraints count it from their reference
# register, so the early arrival that the output delay adds back is taken off
set clk_outputs [get_ports {u*_job_ready u*_col_ready u*_win_ready u*_org_ready u*_res_valid u*_res_data[*] u*_scan_out[0] u*_scan_out[1] u*_scan_out[2] u*_scan_out[3] u*_scan_out[4] u*_scan_out[5] u*_scan_out[6]}]
set hclk_outputs [get_ports {u*_ahb_hreadyout u*_ahb_hresp u*_ahb_hrdata[*] u*_scan_out[7]}]
set_max_delay -ignore_clock_latency [expr {$core_period - $harness_clk_early}] -from [get_ports u*_rst_n] -to $clk_outputs
set_max_delay -ignore_clock_latency [expr {$core_period - $harness_hclk_early}] -from [get_ports u*_rst_n] -to $hclk_outputs
# an asynchronous assertion has no hold relation to clk
set_false_path -hold -from [get_ports u*_rst_n]
