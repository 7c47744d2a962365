# the patch is small against the block, so repair may spend area on speed more freely than the place stage
set_opt_config -area_per_period 30
# repair moves cells along late paths by default, dont_touch cells of release 1.0 among them
# the counters come from synthesis as ripple incrementers 24 gates deep, so setup repair may rebuild new cones
set eco_setup_options {-skip_cell_moves -remap}
set eco_hold_options {-skip_cell_moves}
