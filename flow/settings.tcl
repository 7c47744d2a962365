# paths
set kit /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
    set kit $env(PLATFORM_DIR)
}
set build_root build
if {[info exists env(BUILD)]} {
    set build_root $env(BUILD)
}
set build $build_root/flow
set netlist $build/synth/drava.v
if {[info exists env(NETLIST)]} {
    set netlist $env(NETLIST)
}
set top drava
set threads 8

# constraints and sign-off configuration
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set signoff_config signoff/drava.toml
set signoff_limits signoff/drava.limits.toml
set views_folder $build_root/views

# libraries
set corner SS
set logic_vts {RVT LVT}
set macro_masters {fakeram_256x128 fakeram7_256x34}
set dont_use {*xp*_ASAP7* *x1p*_ASAP7* DFF*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN*_* DHL*_* DLL*_* SDFL*_* SDF*_ASAP7_75t_R}

# floorplan
# outline frozen with the RTL: 7,661 um2 of cells after scan and 8,523 um2 of macros at 46% make 35,183 um2, and the
# 4:3 core on the row and track steps below nearest to it is 216.0 x 162.0 um (34,992 um2, 46.2%)
set utilization 0.46
set core_width 216.0
set core_height 162.0
set aspect_width 4
set aspect_height 3
set site asap7sc7p5t
# die margin and core edges on a 0.432 um step, which both the 0.054 site and the 0.048 m4/m5 pitch divide,
# and core height in steps of 2.16 um (8 rows) so that the north edge, and the macros flush with it, sit on m4 tracks
set die_margin 4.32
set core_step_x 0.432
set core_step_y 2.16

# macro channels: every pin on an edge that faces a channel gets one vertical m5 or m7 track across it
set window_edge_pins 269
set collocated_edge_pins 81
set vertical_tracks_per_um [expr {1.0 / 0.048 + 1.0 / 0.064}]
set window_channel [expr {ceil(2 * $window_edge_pins / $vertical_tracks_per_um)}]
set original_channel [expr {ceil($window_edge_pins / $vertical_tracks_per_um)}]
set collocated_channel [expr {ceil(2 * 2 * $collocated_edge_pins / $vertical_tracks_per_um)}]
set macro_halo 2.0
set macro_clock_pin clk
# the first pin of an upper collocated bank lies 48 nm above its south edge, and m4 asks 72 nm from it to the wide
# obstruction of the bank below, so the two rows stand one 0.432 um step apart
set collocated_row_gap 0.432
# banks that meet back to back, without pins, stand apart so their obstructions keep the kit's spacing
set macro_gap 0.864
set macro_route_block {M1 M2 M3 M4}

# macro roles by instance name, the bank number being the last index in it
set collocated_pattern {*col_store*}
set window_pattern {*g_bank*}
set original_pattern {*original_sram*}

# pins by side, one ordered group an interface: its control bits, then each bus from bit 0 up
# interfaces of an edge are listed west to east or south to north
set pins_north {
    {org_valid org_ready org_addr org_data}
    {win_valid win_ready win_addr win_data}
}
set pins_west {
    {job_valid job_ready job_data}
    {col_valid col_ready col_data}
}
set pins_east {
    {res_valid res_ready res_data}
}
set pins_south {
    {scan_en test_mode scan_in scan_out}
    {hclk hresetn ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_haddr ahb_hwdata ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata}
}
set pins_corner {clk rst_n}
set corner_pin_span 8.0
# interface pins at a spacing that leaves room for their escape wires
set pin_pitch 0.32
# or, where a speed grade takes the pins of a released layout, their shapes
set pin_shapes ""
set layers_horizontal_pins {M4 M6}
set layers_vertical_pins {M5 M7}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_width 0.018
# straps as width, spacing, pitch and offset
set mesh_m5 {0.12 0.072 5.4 0.3}
set mesh_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.096 21.6 2.0}
# m8 and m9 pairs repeat every 6 um, a ninth of the bump pitch, so every 16 um bump pad lands on three straps of its net;
# they are 2 um wide, the kit's maximum, because m8 carries the ground current of the west banks 30 um from the bumps
set strap_m8 {2.0 1.0 6.0 4.5}
set strap_m9 {2.0 1.0 6.0 4.5}
set macro_strap_m5 {0.12 0.072 2.16 1.0}
# m6 and m7 over the banks at the core mesh pitch, so that a collocated bank meets m7 through 16 vias a net, not 4
set macro_mesh_m6 {0.288 0.096 5.4 0.513}
set macro_strap_m7 {0.544 0.096 5.4 1.0}
# extra m5 pair this far inside the east end of the collocated channel rows
set channel_pair_inset 0.6
# no grid halo above and below the banks: the stacked collocated banks stand 0.432 um apart, and a halo there
# cut the sram straps short of their end supply stripes
set macro_grid_halo [list $macro_halo 0 $macro_halo 0]
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# drop analysis at sign-off's typical corner and supply, with 0.2 transitions a cycle on every net but the clocks, twice
# the tools' default, in place of the workload's activity
set ir_corner TT
set ir_activity 0.2
set ir_supply 0.70

# scan
set scan_chains_core 7
set scan_chains_fabric 1
# chains on clk in strips by location, or where this is set, with the flops of each clock branch together
set scan_chains_by_branch 0
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_keep_out {*u_reset_sync*}
set synchronizer_first_stage {*stage1*}
set scan_enable_fanout 24
set scan_buffer BUFx4_ASAP7_75t_L
# hold margin of the scan data inputs, where it differs from that of the other endpoints
set scan_hold_margin ""
# hold repair pads ends that meet its margin too, unless this is set
set hold_repair_misses_only 0
# input ports' hold paths are repaired on global routes too, unless this is cleared
set port_hold_global_route 1
# leaf clock buffers keep the sizes that the tree builder gave them, unless this names a smaller buffer
set clock_leaf_master ""
# a clock gate in front of an sram keeps the netlist's cell, unless this names one to size it to
set sram_gate_master ""

# the clock report takes fewer clk sinks than this as a lost part of the tree
set clock_sinks_least 10000

# placement
set place_density 0.60
set place_seed 1
set setup_margin 0
# spare groups are added after the clock tree only where a level asks
set spare_groups 0
# no slvt cell, unless the speed grade sets a budget and the slack margin that spends it
set slvt_margin 0
set slvt_budget 0

# each level changes some of the settings above: the 1.2 GHz grade, the four-lane derivative, the low-power level, or
# else the 1.0 GHz block
if {[info exists env(GRADE)] && $env(GRADE) ne ""} {
    source flow/grade_$env(GRADE).tcl
} elseif {[info exists env(DRAVA_LANES)] && $env(DRAVA_LANES) ne ""} {
    source flow/lanes_$env(DRAVA_LANES).tcl
} elseif {[info exists env(DRAVA_LOW_POWER)] && $env(DRAVA_LOW_POWER) ne ""} {
    source flow/power_lp.tcl
} else {
    source flow/grade_1000.tcl
}
