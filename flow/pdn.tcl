source flow/settings.tcl
source flow/kit.tcl
set_thread_count $threads
read_db $build/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: rails, a lower m5/m6 mesh for the via stacks, m7 to m9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $mesh_m5 M6 $mesh_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between these straps break the cut spacing rules of the kit
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

# the rows of the collocated channel run on 4.8 um east of their one mesh pair, so a second pair stands just inside
# their east end, which lies a halo west of the east column of banks
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east_column {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $collocated_pattern [$inst getName]]} {
        lappend east_column [expr {[[$inst getBBox] xMin] / double($dbu)}]
    }
}
set channel_east [expr {[tcl::mathfunc::max {*}$east_column] - $macro_halo}]
lassign $mesh_m5 width spacing
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $core_width \
    -offset [expr {$channel_east - $die_margin - $channel_pair_inset}] -number_of_straps 1

# sram grid: m5 straps across the m4 supply stripes, m6 and m7 up to the core m8
# the core m7 pitch misses the channels between banks, where pdngen adds m7 straps of its own
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $macro_grid_halo
foreach {layer strap} [list M5 $macro_strap_m5 M6 $macro_mesh_m6 M7 $macro_strap_m7] {
    lassign $strap width spacing pitch offset
    add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
