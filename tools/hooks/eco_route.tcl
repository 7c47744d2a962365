# the patch is small against the block, so repair may spend area on speed more freely than the place stage
set_opt_config -area_per_period 30
# repair moves cells along late paths by default, dont_touch cells of release 1.0 among them
set eco_repair_options {-skip_cell_moves}
