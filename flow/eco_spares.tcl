source flow/settings.tcl
source flow/kit.tcl
set eco $build_root/eco
set input $eco/1_patch.odb
if {[info exists env(SPARES_INPUT)]} {
    set input $env(SPARES_INPUT)
}
read_db $input
set_thread_count $threads
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $eco/reports
file mkdir $reports

# fill returns after routing
remove_fillers

# places of the cells before, to show that none moved
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# leaf nets of the clocks, for the spare flops
source flow/spare_leaves.tcl

# spare groups by unit and over the core
source flow/spare_groups.tcl

# legal sites for the spares alone
set held {}
set unplaced 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} continue
    switch [$inst getPlacementStatus] {
        PLACED {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
        NONE - UNPLACED {
            incr unplaced
        }
    }
}
if {$unplaced} {
    error "spares: $unplaced cells of $input are not placed"
}
detailed_placement

# spares whose m2 meets the routed wires give way
# XOR2 and the scan flop have pins on m2, which can touch a wire that the router laid over the gap they fill; such a
# spare leaves a locked copy of itself in its place and is legalised again, until none touches, and the copies go
set copies {}
set rounds 20
for {set round 1} {1} {incr round} {
    drt::check_drc -output_file $reports/2_spares_drc.rpt
    set report [open $reports/2_spares_drc.rpt]
    set violations [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} [read $report]]
    close $report
    set touching {}
    foreach {-> sources west south east north} $violations {
        foreach spare $spares {
            lassign $spare group rule cells
            foreach inst $cells {
                set box [$inst getBBox]
                if {([string first "inst:[$inst getName] " "$sources "] >= 0 || [string first "net:${group}_low " "$sources "] >= 0)
                    && [micron [$box xMin]] <= $east && [micron [$box xMax]] >= $west
                    && [micron [$box yMin]] <= $north && [micron [$box yMax]] >= $south} {
                    lappend touching $inst
                }
            }
        }
    }
    set touching [lsort -unique $touching]
    puts "spares: round $round, [llength $touching] spares touch routed wires"
    if {![llength $touching]} break
    if {$round == $rounds} {
        error "spares: [llength $touching] spares still touch routed wires"
    }
    foreach inst $touching {
        set copy [odb::dbInst_create $block [$inst getMaster] held_site_[llength $copies]]
        $copy setOrient [$inst getOrient]
        $copy setLocation {*}[$inst getLocation]
        $copy setPlacementStatus LOCKED
        lappend copies $copy
    }
    detailed_placement
}
foreach copy $copies {
    odb::dbInst_destroy $copy
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# no cell but the spares moved, and none went
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    incr kept
    if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        puts "spares: $name moved from [dict get $before $name]"
        incr moved
    }
}
if {$moved || $kept != [dict size $before]} {
    error "spares: $moved cells moved, [expr {[dict size $before] - $kept}] removed"
}

# mix, count and place of every group
set spare_report $reports/2_spares.txt
source flow/spare_report.tcl

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $eco/2_spares.odb
write_def $eco/2_spares.def
