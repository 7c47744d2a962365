# four-lane derivative, in a build folder of its own
set build $build_root/flow_l4
set netlist $build/synth/drava.v
if {[info exists env(NETLIST)]} {
    set netlist $env(NETLIST)
}
set signoff_config signoff/drava_l4.toml
set signoff_limits signoff/drava_l4.limits.toml
set views_folder $build_root/views_l4

# outline frozen at the derivative's first synthesis: 5,856 um2 of cells after scan and 8,523 um2 of macros at 46%
# make 31,259 um2, and the 4:3 core on the row and track steps nearest to it is 204.336 x 153.36 um (31,337 um2, 45.9%)
set core_width 204.336
set core_height 153.36

# the west edge below the collocated banks is 58.93 um long for 196 pins, so the pins stand four m6 tracks apart
set pin_pitch 0.256

# the pins of the derivative's layout of releases 1.5 to 1.7, so that it keeps its place in the encoder
set pin_shapes flow/pins_l4_release_1_5.tcl

# spare groups from the first layout, for a fix in metal alone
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

# about 8,200 clk sinks at four lanes
set clock_sinks_least 8000
