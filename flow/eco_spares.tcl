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

proc micron {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}
proc distance {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# places of the cells before, to show that none moved
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# macros with their halo
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
lassign [lindex $macro_boxes 0] row_west row_south row_east row_north
foreach box $macro_boxes {
    lassign $box west south east north
    set row_west [expr {min($row_west, $west)}]
    set row_south [expr {min($row_south, $south)}]
    set row_east [expr {max($row_east, $east)}]
    set row_north [expr {max($row_north, $north)}]
}
puts [format "spares: macro row with halo from (%.3f, %.3f) to (%.3f, %.3f) um" \
    [micron $row_west] [micron $row_south] [micron $row_east] [micron $row_north]]

# a point takes spares if a row covers it and it lies outside the macro row and its channels
set rows [lmap row [$block getRows] { $row getBBox }]
proc open_point {x y} {
    upvar rows rows row_west row_west row_south row_south row_east row_east row_north row_north
    if {$x >= $row_west && $x <= $row_east && $y >= $row_south && $y <= $row_north} {
        return 0
    }
    foreach box $rows {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}

# leaf nets of clk and hclk, the nets that clock registers, and whether a clock gate lies above them
proc clock_source {net} {
    set gated 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            set gated 1
        } else {
            return ""
        }
    }
    set port [[lindex [$net getBTerms] 0] getName]
    expr {$gated ? "$port gated" : $port}
}
set leaf_pins {clk {} {clk gated} {} hclk {}}
foreach net [$block getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    set source [clock_source $net]
    if {![dict exists $leaf_pins $source]} continue
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        dict lappend leaf_pins $source [list [$net getName] $x $y]
    }
}
dict for {clock pins} $leaf_pins {
    puts "spares: [llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] leaf nets on $clock"
}
proc nearest_pin {pins x y} {
    set best ""
    foreach pin $pins {
        lassign $pin net pin_x pin_y
        set length [distance $x $y $pin_x $pin_y]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $net $length]
        }
    }
    return $best
}

# group sites
# one group at the centre of every 27 um tile of the core that takes spares, and more beside the control logic,
# one for each 400 of its named cells or part of that, at the medians of equal slices of them in x
set tile 27.0
set control_patterns {u_ahb.* u_regs.* u_builder.* u_predictor.u_sequencer.* u_predictor.u_cost.*}
set cells_per_group 400
set core [$block getCoreArea]
set sites {}
set tile_rows [expr {int(([$core yMax] - [$core yMin]) / ($tile * $dbu))}]
set tile_columns [expr {int(([$core xMax] - [$core xMin]) / ($tile * $dbu))}]
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $tile_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile * $dbu)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $tile * $dbu)}]
        if {[open_point $x $y]} {
            lappend sites [list "tile $column $row" $x $y]
        }
    }
}
foreach pattern $control_patterns {
    set places {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend places [$inst getLocation]
        }
    }
    set places [lsort -integer -index 0 $places]
    set groups [expr {int(ceil([llength $places] / double($cells_per_group)))}]
    set module [string range $pattern 0 end-2]
    puts "spares: $module has [llength $places] named cells, $groups groups"
    for {set group 0} {$group < $groups} {incr group} {
        set slice [lrange $places [expr {$group * [llength $places] / $groups}] [expr {($group + 1) * [llength $places] / $groups - 1}]]
        set middle [expr {[llength $slice] / 2}]
        set x [lindex [lsort -integer [lmap place $slice { lindex $place 0 }]] $middle]
        set y [lindex [lsort -integer [lmap place $slice { lindex $place 1 }]] $middle]
        # control logic in the channels gets its group just south of the macro row
        if {![open_point $x $y]} {
            set y [expr {$row_south - 2 * $dbu}]
        }
        lappend sites [list $module $x $y]
    }
}

# spare mix of a group
# gates are RVT, as most of the logic; the flop is the flow's scan flop, and ASAP7 has no 2:1 mux, so AO22 with a
# spare inverter on its select takes that place
set spare_mix {
    INVx1_ASAP7_75t_R 2
    BUFx2_ASAP7_75t_R 1
    BUFx4_ASAP7_75t_R 1
    NAND2x1_ASAP7_75t_R 2
    NOR2x1_ASAP7_75t_R 2
    AOI21x1_ASAP7_75t_R 1
    OAI21x1_ASAP7_75t_R 1
    XOR2x1_ASAP7_75t_R 1
    AO22x1_ASAP7_75t_R 1
    SDFHx1_ASAP7_75t_L 1
}
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R

# spares and ties, every input on the group's TIELO, outputs and the TIEHI open
proc add_cell {master name x y} {
    upvar block block db db
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    return $inst
}
set spares {}
set number 0
foreach site $sites {
    lassign $site rule x y
    set group [format spare_g%02d $number]
    incr number
    set low [add_cell $tie_low ${group}_tielox1 $x $y]
    set high [add_cell $tie_high ${group}_tiehix1 $x $y]
    set net [odb::dbNet_create $block ${group}_low]
    [$low findITerm L] connect $net
    set cells [list $low $high]
    foreach {master count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            set inst [add_cell $master ${group}_[string tolower [lindex [split $master _] 0]]_$index $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $net
                }
            }
            lappend cells $inst
        }
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    $net setDoNotTouch 1
    lappend spares [list $group $rule $cells]
}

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

# mix, count and place of every group, and the leaf nets nearest to its flop, which must be near one of clk
set clock_limit 20.0
set expected [expr {2 + [tcl::mathop::+ {*}[dict values $spare_mix]]}]
set table [list {Group Rule {x (um)} {y (um)} Cells {Spread (um)} {clk leaf net} {Distance (um)} {Gated clk leaf net} {Distance (um)} {hclk leaf net} {Distance (um)}}]
set faults 0
foreach spare $spares {
    lassign $spare group rule cells
    set mix {}
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
        dict incr mix [[$inst getMaster] getName]
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        if {[$box xMax] > $row_west && [$box xMin] < $row_east && [$box yMax] > $row_south && [$box yMin] < $row_north} {
            puts "spares: [$inst getName] lies in the macro row"
            incr faults
        }
    }
    dict for {master count} [dict create $tie_low 1 $tie_high 1 {*}$spare_mix] {
        if {![dict exists $mix $master] || [dict get $mix $master] != $count} {
            puts "spares: $group holds $mix"
            incr faults
            break
        }
    }
    set centre_x [expr {$sum_x / [llength $cells]}]
    set centre_y [expr {$sum_y / [llength $cells]}]
    set spread 0
    foreach inst $cells {
        set box [$inst getBBox]
        set spread [expr {max($spread, [distance $centre_x $centre_y \
            [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]])}]
    }
    lassign [[[$block findInst ${group}_sdfhx1_0] findITerm CLK] getAvgXY] -> clock_x clock_y
    set clocks {}
    dict for {clock pins} $leaf_pins {
        lassign [nearest_pin $pins $clock_x $clock_y] net length
        lappend clocks $net [format %.1f [micron $length]]
    }
    if {min([lindex $clocks 1], [lindex $clocks 3]) > $clock_limit} {
        puts "spares: $group flop lies farther than $clock_limit um from every clk leaf net"
        incr faults
    }
    lappend table [list $group $rule [format %.2f [micron $centre_x]] [format %.2f [micron $centre_y]] [llength $cells] \
        [format %.1f [micron $spread]] {*}$clocks]
}

# report as a simple table of the documents
set widths [lmap heading [lindex $table 0] { string length $heading }]
foreach line $table {
    set widths [lmap width $widths value $line { expr {max($width, [string length $value])} }]
}
set border [join [lmap width $widths { string repeat = $width }] "  "]
set report [open $reports/2_spares.txt w]
foreach line [linsert [linsert $table 1 $border] 0 $border] {
    puts $report [string trimright [join [lmap width $widths value $line { format %-*s $width $value }] "  "]]
}
puts $report $border
close $report
set total [expr {[llength $spares] * $expected}]
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] spare_g*]]
puts "spares: [llength $spares] groups of $expected cells, $count spare cells"
if {$count != $total} {
    error "spares: $count spare cells, $total planned"
}
if {$faults} {
    error "spares: $faults faults, see above"
}

# supplies of the new cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $eco/2_spares.odb
write_def $eco/2_spares.def
