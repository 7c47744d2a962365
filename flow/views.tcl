source flow/settings.tcl
set corner $env(VIEW_CORNER)
set mode func
if {[info exists env(VIEW_MODE)]} {
    set mode $env(VIEW_MODE)
}
set corners [list $corner]
source flow/corners.tcl
set layout $build/final.odb
if {[info exists env(VIEW_LAYOUT)]} {
    set layout $env(VIEW_LAYOUT)
}
read_db $layout
set_thread_count 4

set views $views_folder
set work $views/work
file mkdir $work
set corner_name [string tolower $corner]
set constraints [set sdc_$mode]
if {$mode eq "func"} {
    set name $corner_name
} elseif {$mode eq "shift"} {
    set name shift_$corner_name
} else {
    error "views: unknown mode $mode"
}

# parasitics of the routed layout, extracted from its DEF as sign-off extracts them
set spef $views/drava_$corner_name.spef
if {![file isfile $spef]} {
    error "views: no parasitics $spef"
}
read_spef $spef

# constraints of the mode without the boundary driver
# write_timing_model counts the driving cell of the clock port into every arc, so the set_driving_cell lines are
# dropped here and the integrator's own drivers take their place
set file [open $constraints]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
    error "views: no set_driving_cell line in $constraints"
}
set sdc $work/${mode}_$corner_name.sdc
set file [open $sdc w]
puts $file [join $kept "\n"]
close $file
set ::clock_tree_built 1
read_sdc $sdc

puts "views: $corner $mode setup [corner_slack $corner max] ps, hold [corner_slack $corner min] ps"

write_timing_model -library_name drava_$name $views/drava_$name.lib
write_sdc $views/drava_$name.sdc

# the abstract once, with the slow view
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views/drava.lef
}
