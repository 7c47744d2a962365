# low-power level of the 1.0 ghz block, in a build folder of its own
set build $build_root/flow_lp
set netlist $build/synth/drava.v
if {[info exists env(NETLIST)]} {
    set netlist $env(NETLIST)
}
set signoff_config signoff/drava_lp.toml
set signoff_limits signoff/drava_lp.limits.toml
set views_folder $build_root/views_lp

# the pins of release 1.2, so that the level takes its place in the encoder
set pin_shapes flow/pins_release_1_2.tcl

# scan chains stitched within one clock branch
set scan_chains_by_branch 1

# no slvt cell, whose leakage the level would pay for nothing at 1.0 ghz
set slvt_budget 0

# leaf clock buffers at BUFx8, which on the release 1.2 tree drew 0.81 mw less and kept hold at ff and skew at ss
# within bounds (run R29)
set clock_leaf_master BUFx8_ASAP7_75t_L

# the sram gates at about the drive of the leaf buffers that they replace: as ICGx1 they slewed the 25 ff clock pin of
# a macro at 240 ps and clocked the srams up to 380 ps late at ss, against 289 ps at ICGx8DC (placement estimates)
set sram_gate_master ICGx8DC_ASAP7_75t_L

# spare groups placed in the clock-tree stage, as many as release 1.2 holds, for a fix in metal alone
set spare_groups 1

# scan data inputs repaired for hold with 5 ps in place of the 15 ps margin of the other endpoints, since sign-off's
# extraction reads their hold up to 2.2 ps below the flow's (run R38)
set scan_hold_margin 5

# hold repair pads only the ends that miss its margin, and leaves the input ports' paths alone on global routes,
# where the capture registers' clock arrives up to 18 ps later than once routed
set hold_repair_misses_only 1
set port_hold_global_route 0

# about 10,600 clk sinks, as at release 1.2, since the gates move registers behind them and add none
set clock_sinks_least 10000

# clock gates stay lvt, as the tree's cells do, where repair would size the gates of the rtl to their rvt twins
lappend dont_use ICG*_ASAP7_75t_R
