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

# spare groups from this layout on, and scan data inputs repaired for hold without the 15 ps margin of the other
# endpoints
set spare_groups 1
set scan_hold_margin 0

# scan chains stitched within one clock branch
set scan_chains_by_branch 1
