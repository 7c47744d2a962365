source flow/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}
set placed $build/4_place.def
if {[info exists env(DEF)]} {
    set placed $env(DEF)
}
read_def $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set tolerance 0.06

proc fail {text} {
    global failures
    incr failures
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}
proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

set core [$block getCoreArea]
set die [$block getDieArea]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
set text [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.3f x %.3f um), target %.0f%%" \
    [expr {100 * $placed_utilization}] $cell_area $macro_area [um [$core dx]] [um [$core dy]] [expr {100 * $utilization}]]
if {abs($placed_utilization - $utilization) <= $tolerance} { pass $text } else { fail $text }
set ratio [expr {double([$core dx]) / [$core dy]}]
set text [format "core aspect %.3f, target %d:%d" $ratio $aspect_width $aspect_height]
if {abs($ratio - double($aspect_width) / $aspect_height) < 0.01} { pass $text } else { fail $text }

# macros: roles, orientation, flush with the north edge
proc bank_number {inst} {
    lindex [regexp -all -inline {(\d+)\\?\]} [$inst getName]] end
}
set role {}
foreach inst $macros {
    set name [$inst getName]
    if {[string match $collocated_pattern $name]} {
        set bank [bank_number $inst]
        dict set role $name [list collocated $bank [expr {$bank % 2 ? "R0" : "MY"}] [expr {$bank / 2}]]
    } elseif {[string match $window_pattern $name]} {
        set bank [bank_number $inst]
        dict set role $name [list window $bank [expr {$bank / 2 ? "R0" : "MY"}] 0]
    } elseif {[string match $original_pattern $name]} {
        dict set role $name [list original 0 MY 0]
    } else {
        fail "macro $name has no role"
    }
}
set counts {collocated 0 window 0 original 0}
foreach {name item} $role {
    dict incr counts [lindex $item 0]
}
if {[dict get $counts collocated] == 4 && [dict get $counts window] == 4 && [dict get $counts original] == 1} {
    pass "macros: 4 collocated, 4 window, 1 original"
} else {
    fail "macros: $counts"
}
set expected_order {}
foreach inst $macros {
    set name [$inst getName]
    if {![dict exists $role $name]} continue
    lassign [dict get $role $name] kind bank orientation tier
    set actual [$inst getOrient]
    set box [$inst getBBox]
    if {$actual ni {R0 MY MX R180}} {
        fail "$name is turned ($actual)"
    } elseif {$actual ne $orientation} {
        fail "$name is $actual, expected $orientation"
    } else {
        pass "$name $kind bank $bank $actual"
    }
    set top [expr {[$core yMax] - $tier * ([[$inst getMaster] getHeight] + round($collocated_row_gap * $dbu))}]
    if {[$box yMax] != $top} {
        fail [format "%s top edge at %.3f um, expected %.3f um" $name [um [$box yMax]] [um $top]]
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
        fail "$name leaves the core"
    }
}

# west to east: collocated, original, window banks 0 2 1 3
set sequence {}
foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $macros] {
    if {![dict exists $role [$inst getName]]} continue
    lassign [dict get $role [$inst getName]] kind bank
    set step [expr {$kind eq "window" ? "window$bank" : $kind}]
    if {[lindex $sequence end] ne $step} {
        lappend sequence $step
    }
}
if {$sequence eq {collocated original window0 window2 window1 window3}} {
    pass "macro row west to east: $sequence"
} else {
    fail "macro row west to east: $sequence"
}
set west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
if {$west == [$core xMin]} { pass "macro row starts at the west core edge" } else { fail "macro row starts at [um $west] um" }

# registers out of the north-east corner, beyond the farthest sram clock pin in x + y
set reach 0
foreach inst $macros {
    set box [[$inst findITerm $macro_clock_pin] getBBox]
    set reach [expr {max($reach, [$box xMax] + [$box yMax])}]
}
set row_east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
set past_reach 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $row_east && [$box xMax] + [$box yMax] > $reach} {
        incr past_reach
    }
}
set keep_out_area 0.0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $row_east} {
        set keep_out_area [expr {$keep_out_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
    }
}
set text [format "north-east keep-out: %.0f um2 of blockage, %d rows past x + y = %.3f um" $keep_out_area $past_reach [um $reach]]
if {$past_reach == 0 && $keep_out_area > 0} { pass $text } else { fail $text }
set inside 0
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} continue
    incr registers
    set box [$inst getBBox]
    if {[$box xMax] + [$box yMax] > $reach} {
        incr inside
    }
}
set text [format "registers past the farthest sram clock pin: %d of %d" $inside $registers]
if {$inside == 0 && $registers > 0} { pass $text } else { fail $text }

# pins by side and layer, every interface one group in bit order
proc side_of {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc pin_layer {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [[$box getTechLayer] getName]
        }
    }
    return none
}
proc position {bterm} {
    set box [$bterm getBBox]
    if {[side_of $bterm] in {west east}} {
        return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
source flow/pin_groups.tcl
proc interface_bterms {names} {
    global block
    if {[catch {interface_pins $block $names} pins]} {
        fail $pins
        return {}
    }
    lmap name $pins { $block findBTerm $name }
}
set expected {}
set groups {}
foreach {side interfaces layers} [list north $pins_north $layers_vertical_pins west $pins_west $layers_horizontal_pins \
        east $pins_east $layers_horizontal_pins south $pins_south $layers_vertical_pins] {
    foreach interface $interfaces {
        set pins [interface_bterms $interface]
        foreach bterm $pins {
            dict set expected [$bterm getName] [list $side $layers]
        }
        lappend groups [list $side $interface $pins]
    }
}
foreach bterm [interface_bterms $pins_corner] {
    dict set expected [$bterm getName] {corner {}}
}
set wrong 0
set checked 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr checked
    if {![dict exists $expected $name]} {
        fail "$name has no side"
        incr wrong
        continue
    }
    lassign [dict get $expected $name] expected_side allowed
    set side [side_of $bterm]
    set layer [pin_layer $bterm]
    set box [$bterm getBBox]
    if {$expected_side eq "corner"} {
        set corner_reach [expr {round(($die_margin + $corner_pin_span) * $dbu)}]
        if {$side ni {south west} || [$box xMin] > $corner_reach || [$box yMin] > $corner_reach} {
            fail "$name is not at the south-west corner"
            incr wrong
        }
    } elseif {$side ne $expected_side} {
        fail "$name on the $side side, expected $expected_side"
        incr wrong
    } elseif {$layer ni $allowed} {
        fail "$name on $layer, expected one of $allowed"
        incr wrong
    }
}
if {$wrong == 0} { pass "pins: $checked on their sides and layers" }
foreach bterm [$block getBTerms] {
    if {[side_of $bterm] eq "north" && [[$bterm getBBox] xMax] > $row_east + round($macro_halo * $dbu)} {
        fail "[$bterm getName] lies in the north-east corner"
    }
}

# a bus split or out of order can't be routed as one group
foreach group $groups {
    lassign $group side interface pins
    set positions [lmap bterm $pins { position $bterm }]
    set ordered 1
    foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] {
        if {$next <= $previous} { set ordered 0 }
    }
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    set strangers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [side_of $bterm] ne $side || $bterm in $pins} continue
        set at [position $bterm]
        if {$at > $low && $at < $high} { lappend strangers [$bterm getName] }
    }
    set layers [lsort -unique [lmap bterm $pins { pin_layer $bterm }]]
    set text [format "%s %s: %d pins, %s %.2f to %.2f um on %s" $side [lindex $interface 0] [llength $pins] \
        [expr {$side in {west east} ? "y" : "x"}] [um $low] [um $high] [join $layers ", "]]
    if {!$ordered} {
        fail "$text, not in bit order"
    } elseif {[llength $strangers]} {
        fail "$text, split by [lindex $strangers 0] and [expr {[llength $strangers] - 1}] more"
    } else {
        pass $text
    }
}

# scan chains
proc clock_port {net} {
    global clock_root
    set key [$net getName]
    if {[info exists clock_root($key)]} { return $clock_root($key) }
    set root ""
    foreach bterm [$net getBTerms] { set root [$bterm getName] }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set root [clock_port [$input getNet]]
                    break
                }
            }
        }
    }
    set clock_root($key) $root
    return $root
}
# the scan input that a net reaches, through buffers and pairs of inverters
proc repeater {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} { return 0 }
    if {[regexp {^(INV|CKINV)} $master]} { return 1 }
    return ""
}
proc next_scan_input {net {inverted 0} {depth 0}} {
    if {!$inverted} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        }
    }
    if {$depth > 16} { return "" }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inverts [repeater $inst]
        if {![$iterm isInputSignal] || $inverts eq ""} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        set found [next_scan_input $output [expr {$inverted ^ $inverts}] [expr {$depth + 1}]]
        if {$found ne ""} { return $found }
    }
    return ""
}
proc reaches_port {net port {inverted 0} {depth 0}} {
    if {!$inverted} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
    }
    if {$depth > 16} { return 0 }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inverts [repeater $inst]
        if {![$iterm isInputSignal] || $inverts eq ""} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [reaches_port $output $port [expr {$inverted ^ $inverts}] [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[regexp {^DFF} $master] && ![string match $scan_keep_out [$inst getName]]} { lappend plain_flops [$inst getName] }
}
if {[llength $plain_flops]} { fail "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]" }
set stitched 0
set domains {}
set chain_count [expr {$scan_chains_core + $scan_chains_fabric}]
for {set index 0} {$index < $chain_count} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$index\] is missing"
        continue
    }
    set iterm [next_scan_input [$bterm getNet]]
    set length 0
    set clocks {}
    set last ""
    while {$iterm ne ""} {
        set inst [$iterm getInst]
        incr length
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$clock ni $clocks} { lappend clocks $clock }
        set last $inst
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL" || $length > 100000} break
        set iterm [next_scan_input $output]
    }
    incr stitched $length
    if {$last eq "" || ![reaches_port [[$last findITerm QN] getNet] scan_out\[$index\]]} {
        fail "chain $index does not reach scan_out\[$index\]"
    } elseif {[llength $clocks] != 1} {
        fail "chain $index crosses clocks: $clocks"
    } elseif {[string match $synchronizer_first_stage [$last getName]]} {
        fail "chain $index ends on a synchronizer's first stage, [$last getName]"
    } else {
        pass "chain $index: $length flops on $clocks"
        lappend domains [lindex $clocks 0]
    }
}
set core_chains [llength [lsearch -all $domains clk]]
set fabric_chains [llength [lsearch -all $domains hclk]]
set text "chains: $core_chains on clk, $fabric_chains on hclk, $stitched of $scan_flops scan flops stitched"
if {$core_chains == $scan_chains_core && $fabric_chains == $scan_chains_fabric && $stitched == $scan_flops} { pass $text } else { fail $text }

# routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
lassign [split $signal_layers -] lowest highest
if {$highest eq $top_signal_layer && [[$tech findLayer $lowest] getRoutingLevel] >= 1} {
    pass "signal routing on $signal_layers"
} else {
    fail "signal routing on $signal_layers, top layer must be $top_signal_layer"
}
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set layer [pin_layer $bterm]
    if {$layer ne "none" && [[$tech findLayer $layer] getRoutingLevel] > $top_level} { incr high_pins }
}
# signal wires, read from the nets section of the def, since a placed design has none
set high_wires 0
set stream [open $placed]
set in_nets 0
while {[gets $stream line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (M\d)} $line] {
            if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { incr high_wires }
        }
    }
}
close $stream
if {$high_pins == 0 && $high_wires == 0} {
    pass "no signal pin or wire above $top_signal_layer"
} else {
    fail "$high_pins pins and $high_wires wires above $top_signal_layer"
}
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set layers {}
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { dict set layers [[$box getTechLayer] getName] 1 }
            }
        }
    }
    if {[dict exists $layers M8] && [dict exists $layers M9]} {
        pass "$supply straps on [lsort [dict keys $layers]]"
    } else {
        fail "$supply has no M8 and M9 straps ([dict keys $layers])"
    }
}

puts [expr {$failures ? "check_floorplan: $failures failures" : "check_floorplan: pass"}]
exit [expr {$failures ? 1 : 0}]
