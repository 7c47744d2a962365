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
    [expr {$row_west / double($dbu)}] [expr {$row_south / double($dbu)}] [expr {$row_east / double($dbu)}] \
    [expr {$row_north / double($dbu)}]]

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

# a tile with no clk leaf pin within reach of its centre holds no register that a fix could change, and its flop
# could not be clocked, so it takes no group
proc clock_reach {x y} {
    upvar leaf_pins leaf_pins clock_limit clock_limit dbu dbu
    foreach clock {clk {clk gated}} {
        set nearest [nearest_pin [dict get $leaf_pins $clock] $x $y]
        if {$nearest ne "" && [lindex $nearest 1] <= $clock_limit * $dbu} {
            return 1
        }
    }
    return 0
}

# group sites
# one group at the centre of every tile of an 8 x 6 cut of the core that takes spares (27 um tiles at eight lanes),
# and more beside the control logic, one for each 400 of its named cells or part of that, at the medians of equal
# slices of them in x
set tile_columns 8
set tile_rows 6
set control_patterns {u_ahb.* u_regs.* u_builder.* u_predictor.u_sequencer.* u_predictor.u_cost.*}
set cells_per_group 400
set core [$block getCoreArea]
set sites {}
set tile_width [expr {([$core xMax] - [$core xMin]) / double($tile_columns)}]
set tile_height [expr {([$core yMax] - [$core yMin]) / double($tile_rows)}]
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $tile_columns} {incr column} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $tile_width)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $tile_height)}]
        if {[open_point $x $y] && [clock_reach $x $y]} {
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
