# 1.2 ghz speed grade, in a build folder of its own
set build $build_root/flow_1200
set netlist $build/synth/drava.v
if {[info exists env(NETLIST)]} {
    set netlist $env(NETLIST)
}
set sdc_func constraints/func.sdc
set signoff_config signoff/drava_1200.toml
set signoff_limits signoff/drava_1200.limits.toml
set views_folder $build_root/views_1200
set ::env(CORE_PERIOD_PS) 833

# slvt by plan: repair never picks it, and the logic of paths under the margin swaps to it within the budget
set logic_vts {RVT LVT SLVT}
lappend dont_use *_ASAP7_75t_SL
set slvt_margin 30
set slvt_budget 3000

# the pins of release 1.2, so that the grade takes its place in the encoder
set pin_shapes flow/pins_release_1_2.tcl

# spare groups from this layout on
set spare_groups 1

# scan data inputs repaired for hold with 5 ps in place of the 15 ps margin of the other endpoints, since sign-off's
# extraction reads their hold up to 2.2 ps below the flow's (run R38)
set scan_hold_margin 5

# hold repair pads only the ends that miss its margin, and leaves the input ports' paths alone on global routes,
# where the capture registers' clock arrives up to 18 ps later than once routed
set hold_repair_misses_only 1
set port_hold_global_route 0

# scan chains stitched within one clock branch
set scan_chains_by_branch 1
