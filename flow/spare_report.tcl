# mix, count and place of every group, and the leaf nets nearest to its flop, which must be near one of clk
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
set report [open $spare_report w]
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
