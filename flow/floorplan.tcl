source flow/settings.tcl
source flow/kit.tcl
set_thread_count $threads

read_verilog $netlist
link_design $top
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# area after scan insertion
proc master_area {master} {
    expr {[$master getWidth] * [$master getHeight]}
}
set cell_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set name [$master getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set master [$db findMaster [string map [list $plain $scan] $name]]
            break
        }
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set cell_area [expr {$cell_area / double($dbu * $dbu)}]
set macro_area [expr {$macro_area / double($dbu * $dbu)}]
puts [format "floorplan: cells after scan %.0f um2, macros %.0f um2" $cell_area $macro_area]

# core and die
set sized_height [expr {sqrt(($cell_area + $macro_area) / $utilization * $aspect_height / $aspect_width)}]
set sized_height [expr {round($sized_height / $core_step_y) * $core_step_y}]
puts [format "floorplan: %.0f%% utilization would give a core %.3f um high, the frozen outline is %.3f um" \
    [expr {100 * $utilization}] $sized_height $core_height]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
puts [format "floorplan: core %.3f x %.3f um, %.1f%% utilization" $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $kit/openRoad/make_tracks.tcl

# macros by role
proc bank_number {inst} {
    set found [regexp -all -inline {(\d+)\\?\]} [$inst getName]]
    lindex $found end
}
set collocated {}
set window {}
set original {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match $collocated_pattern $name]} {
        dict set collocated [bank_number $inst] $inst
    } elseif {[string match $window_pattern $name]} {
        dict set window [bank_number $inst] $inst
    } elseif {[string match $original_pattern $name]} {
        set original $inst
    }
}
if {[dict size $collocated] != 4 || [dict size $window] != 4 || $original eq ""} {
    error "floorplan: expected 4 collocated, 4 window and 1 original bank, found [dict keys $collocated] / [dict keys $window] / $original"
}

proc micron {value} {
    upvar dbu dbu
    expr {round($value * $dbu)}
}
proc put_macro {inst x y orientation} {
    upvar dbu dbu
    $inst setOrient $orientation
    $inst setLocation [micron $x] [micron $y]
    $inst setPlacementStatus FIRM
}
proc macro_width {inst} {
    upvar dbu dbu
    expr {[[$inst getMaster] getWidth] / double($dbu)}
}
proc macro_height {inst} {
    upvar dbu dbu
    expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# collocated banks, bank = {ey[0], ex[0]}: ex parity by column, ey parity by row, pins facing the shared channel
set x $core_left
foreach column {0 1} orientation {MY R0} {
    foreach row {0 1} {
        set inst [dict get $collocated [expr {$row * 2 + $column}]]
        set y [expr {$core_top - ($row + 1) * [macro_height $inst] - $row * $collocated_row_gap}]
        put_macro $inst $x $y $orientation
    }
    set x [expr {$x + [macro_width $inst]}]
    if {$column == 0} {
        set x [expr {$x + $collocated_channel}]
    }
}
set x [expr {$x + $macro_gap}]

# original bank beside them, pins toward the centre
put_macro $original $x [expr {$core_top - [macro_height $original]}] MY
set x [expr {$x + [macro_width $original] + $original_channel}]

# window pairs by word-column parity, bank = {row[0], word_column[0]}, row parities facing a channel
foreach parity {0 1} {
    foreach row {0 1} orientation {MY R0} {
        set inst [dict get $window [expr {$row * 2 + $parity}]]
        put_macro $inst $x [expr {$core_top - [macro_height $inst]}] $orientation
        set x [expr {$x + [macro_width $inst]}]
        if {$row == 0} {
            set x [expr {$x + $window_channel}]
        }
    }
    if {$parity == 0} {
        set x [expr {$x + $macro_gap}]
    }
}
set macro_row_east $x
set macro_row_south [tcl::mathfunc::min {*}[lmap inst $macros { expr {[[$inst getBBox] yMin] / double($dbu)} }]]
foreach inst $macros {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: macro row from %.3f to %.3f um, south edge at %.3f um" $core_left $macro_row_east $macro_row_south]

# no routing below m5 over the macros
foreach inst $macros {
    set box [$inst getBBox]
    foreach layer $macro_route_block {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# registers out of the north-east corner
# a register farther from the clock corner than the farthest sram clock pin, in x + y, would lengthen the tree, so
# cells stay out of that triangle east of the macro row, in steps of eight rows, and the rows stop at its edge
set reach 0
foreach inst $macros {
    set box [[$inst findITerm $macro_clock_pin] getBBox]
    set reach [expr {max($reach, [$box xMax] + [$box yMax])}]
}
puts [format "floorplan: farthest sram clock pin at x + y = %.3f um" [expr {$reach / double($dbu)}]]
set step [micron $core_step_y]
set corner_east [micron $core_right]
set corner_north [micron $core_top]
set corner_south [micron [expr {$macro_row_south - $macro_halo}]]
set corner_west [micron [expr {$macro_row_east + $macro_halo}]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keep_out {}
for {set band_top $corner_north} {$band_top > $corner_south} {incr band_top -$step} {
    set band_bottom [expr {max($band_top - $step, $corner_south)}]
    set band_west [expr {max($corner_west, ($reach - $band_top) / $site_width * $site_width)}]
    if {$band_west >= $corner_east} break
    dict set keep_out $band_bottom [list $band_west $band_top]
    create_blockage -region [lmap value [list $band_west $band_bottom $corner_east $band_top] { expr {$value / double($dbu)} }]
}
set keep_out_area 0.0
dict for {band_bottom edges} $keep_out {
    lassign $edges band_west band_top
    set keep_out_area [expr {$keep_out_area + ($corner_east - $band_west) * double($band_top - $band_bottom) / $dbu / $dbu}]
}
puts [format "floorplan: north-east keep-out of %d steps, %.0f um2" [dict size $keep_out] $keep_out_area]

# rows end at the keep-out, so no tap or cell stands there
foreach row [$block getRows] {
    set box [$row getBBox]
    set west ""
    dict for {band_bottom edges} $keep_out {
        lassign $edges band_west band_top
        if {[$box yMin] < $band_top && [$box yMax] > $band_bottom} {
            set west [expr {$west eq "" ? $band_west : min($west, $band_west)}]
        }
    }
    if {$west eq "" || [$box xMax] <= $west} continue
    set site_master [$row getSite]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($west - $origin_x) / $spacing}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site_master $origin_x $origin_y $orientation HORIZONTAL $sites $spacing
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins of a released layout, shape for shape, where the settings name them
if {$pin_shapes ne ""} {
    source $pin_shapes
    foreach pin $release_pins {
        lassign $pin name layer left bottom right top
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
            error "floorplan: pin $name of $pin_shapes is no port or has a shape already"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
        $bpin setPlacementStatus PLACED
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "floorplan: port [$bterm getName] has no pin in $pin_shapes"
        }
    }
    puts "floorplan: [llength $release_pins] pins from $pin_shapes"
} else {
    # pins by side, every interface one group in bit order
    source flow/pin_groups.tcl
    set die_width [expr {$core_right + $die_margin}]
    set die_height [expr {$core_top + $die_margin}]
    set edge_spans [list \
        north top 0 $macro_row_east \
        west left [expr {$core_bottom + $corner_pin_span}] [expr {$macro_row_south - $macro_halo}] \
        east right 0 [expr {$macro_row_south - $macro_halo}] \
        south bottom [expr {$core_left + $corner_pin_span}] $die_width]
    set_io_pin_constraint -pin_names [interface_pins $block $pins_corner] -region bottom:0-[expr {$core_left + $corner_pin_span}]

    # each interface takes a share of its edge in proportion to its pins, in the order listed
    foreach {edge side begin end} $edge_spans {
        set groups [lmap interface [set pins_$edge] { interface_pins $block $interface }]
        set total [tcl::mathop::+ {*}[lmap names $groups { llength $names }]]
        set start $begin
        foreach names $groups {
            set stop [expr {$start + ($end - $begin) * [llength $names] / double($total)}]
            set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $start $stop]
            set_io_pin_constraint -pin_names $names -group -order
            puts [format "floorplan: %s pins %s to %s on the %s edge from %.3f to %.3f um" \
                [llength $names] [lindex $names 0] [lindex $names end] $edge $start $stop]
            set start $stop
        }
    }
    place_pins -hor_layers $layers_horizontal_pins -ver_layers $layers_vertical_pins -min_distance $pin_pitch
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
