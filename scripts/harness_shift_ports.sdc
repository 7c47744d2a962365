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

# core scan chains and the core ports held by the tester
harness_inputs clk 4000 [get_ports {u*_scan_in[0] u*_scan_in[1] u*_scan_in[2] u*_scan_in[3] u*_scan_in[4] u*_scan_in[5] u*_scan_in[6]}]
harness_outputs clk 4000 [get_ports {u*_scan_out[0] u*_scan_out[1] u*_scan_out[2] u*_scan_out[3] u*_scan_out[4] u*_scan_out[5] u*_scan_out[6]}]
harness_inputs clk 4000 [get_ports {u*_job_valid u*_job_data[*] u*_col_valid u*_col_data[*] u*_win_valid u*_win_addr[*] u*_win_data[*] u*_org_valid u*_org_addr[*] u*_org_data[*] u*_res_ready}]
harness_outputs clk 4000 [get_ports {u*_job_ready u*_col_ready u*_win_ready u*_org_ready u*_res_valid u*_res_data[*]}]

# fabric scan chain and the fabric ports held by the tester
harness_inputs hclk 4000 [get_ports {u*_scan_in[7] u*_ahb_hsel u*_ahb_haddr[*] u*_ahb_htrans[*] u*_ahb_hwrite u*_ahb_hsize[*] u*_ahb_hwdata[*] u*_ahb_hready u*_hresetn}]
harness_outputs hclk 4000 [get_ports {u*_scan_out[7] u*_ahb_hreadyout u*_ahb_hresp u*_ahb_hrdata[*]}]

# core reset, bounded to half the shift period as in the block's shift constraints, with no hold relation
# to an output the bound counts from the encoder's register, as the block's constraints count it from their reference
# register, so the early arrival that the output delay adds back is taken off
set_max_delay -ignore_clock_latency 5000 -from [get_ports u*_rst_n]
set clk_outputs [get_ports {u*_scan_out[0] u*_scan_out[1] u*_scan_out[2] u*_scan_out[3] u*_scan_out[4] u*_scan_out[5] u*_scan_out[6] u*_job_ready u*_col_ready u*_win_ready u*_org_ready u*_res_valid u*_res_data[*]}]
set hclk_outputs [get_ports {u*_scan_out[7] u*_ahb_hreadyout u*_ahb_hresp u*_ahb_hrdata[*]}]
set_max_delay -ignore_clock_latency [expr {5000 - $harness_clk_early}] -from [get_ports u*_rst_n] -to $clk_outputs
set_max_delay -ignore_clock_latency [expr {5000 - $harness_hclk_early}] -from [get_ports u*_rst_n] -to $hclk_outputs
set_false_path -hold -from [get_ports u*_rst_n]
