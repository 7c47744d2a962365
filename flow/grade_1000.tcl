# 1.0 ghz block, laid out from rtl/

# the pins of release 1.2, so that the block keeps its place in the encoder
set pin_shapes flow/pins_release_1_2.tcl

# scan chains stitched within one clock branch
set scan_chains_by_branch 1

# spare groups placed in the clock-tree stage, for a fix in metal alone
set spare_groups 1

# scan data inputs repaired for hold with 5 ps in place of the 15 ps margin of the other endpoints, since sign-off's
# extraction reads their hold up to 2.2 ps below the flow's (run R38)
set scan_hold_margin 5

# hold repair pads only the ends that miss its margin, and leaves the input ports' paths alone on global routes,
# where the capture registers' clock arrives up to 18 ps later than once routed
set hold_repair_misses_only 1
set port_hold_global_route 0
