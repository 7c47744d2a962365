source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl

set layout $build/5_cts.odb
if {[info exists env(LAYOUT)]} {
    set layout $env(LAYOUT)
}
set guides $build/reports/congestion/route.guide
if {[info exists env(GUIDES)]} {
    set guides $env(GUIDES)
}
set out [file dirname $guides]
file mkdir $out

read_db $layout
set_thread_count 4

# global route as the route step runs it, before any repair
source $kit/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
set_routing_layers -signal $signal_layers -clock M6-M7
global_route -congestion_report_file $out/congestion.rpt -verbose
write_guides $guides

# die, gcell lines and tracks per gcell row (horizontal layers) or column (vertical layers)
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set right [$die xMax]
set top [$die yMax]

proc tracks_per_gcell {coordinates lines end} {
    set counts {}
    set index 0
    set count [llength $coordinates]
    set bounds [concat [lrange $lines 1 end] [list [expr {$end + 1}]]]
    foreach bound $bounds {
        set inside 0
        while {$index < $count && [lindex $coordinates $index] < $bound} {
            incr inside
            incr index
        }
        lappend counts $inside
    }
    return $counts
}

set info [open [file rootname $guides].grid w]
puts $info "database $layout"
puts $info "units [$block getDbUnitsPerMicron]"
puts $info "die [$die xMin] [$die yMin] $right $top"
puts $info "gcell_x $lines_x"
puts $info "gcell_y $lines_y"
foreach track_grid [$block getTrackGrids] {
    set layer [$track_grid getTechLayer]
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set counts [tracks_per_gcell [lsort -integer -unique [$track_grid getGridY]] $lines_y $top]
        puts $info "tracks $name H $counts"
    } else {
        set counts [tracks_per_gcell [lsort -integer -unique [$track_grid getGridX]] $lines_x $right]
        puts $info "tracks $name V $counts"
    }
}
close $info
puts "congestion: guides in $guides, grid in [file rootname $guides].grid"
