source flow/eco_settings.tcl
source flow/kit.tcl
source flow/eco_start.tcl
set_thread_count $threads
read_db $build/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $eco_reports

remove_fillers

# release 1.0 as routed
write_start $block $eco

# cones of the new netlist, written as calls to the procedures below
set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lefs $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    lappend lefs $kit/lef/$master.lef
}
puts [exec python3 scripts/eco_patch.py --netlist $eco_netlist --layout $build/final.v --lef {*}$lefs \
    --changed {*}$eco_changed_registers --prefix $eco_prefix --out $eco/patch.tcl 2>@1]

set patch_nets {}
set new_cells {}
set new_flops {}
set old_inputs {}

proc patch_net {name} {
    global block patch_nets
    if {![dict exists $patch_nets $name]} {
        if {[$block findNet $name] ne "NULL"} {
            error "patch: net $name is in the layout already"
        }
        dict set patch_nets $name [odb::dbNet_create $block $name]
    }
    dict get $patch_nets $name
}

proc bind_net {name net what} {
    global patch_nets
    if {$net eq "NULL"} {
        error "patch: no net for $name at $what"
    }
    dict set patch_nets $name $net
}

proc patch_port {name port} {
    global block
    bind_net $name [[$block findBTerm $port] getNet] $port
}

proc patch_leaf {name inst pin} {
    global block
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
        error "patch: no cell $inst in the layout"
    }
    bind_net $name [[$found findITerm $pin] getNet] $inst/$pin
}

proc patch_reuse {name net} {
    global block
    bind_net $name [$block findNet $net] $net
}

proc new_cell {name master pins} {
    global block db new_cells
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "patch: $name of $master could not be made"
    }
    foreach {pin net} $pins {
        [$cell findITerm $pin] connect [patch_net $net]
    }
    lappend new_cells $cell
    return $cell
}

proc patch_cell {name master pins} {
    global db eco_flavour
    set flavoured [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$eco_flavour]
    if {[$db findMaster $flavoured] ne "NULL"} {
        set master $flavoured
    }
    new_cell $name $master $pins
}

# new flops are made as their scan twins, like those of the scan stage
proc patch_register {name master d qn} {
    global scan_flop_map new_flops
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $master]} {
            lappend new_flops [new_cell $name [string map [list $plain $scan] $master] [list D $d QN $qn]]
            return
        }
    }
    error "patch: no scan flop for $name of $master"
}

proc patch_input {inst pin net} {
    global block old_inputs
    set iterm [[$block findInst $inst] findITerm $pin]
    lappend old_inputs [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [patch_net $net]
}

source $eco/patch.tcl
puts "patch: [llength $new_cells] cells added, [llength $new_flops] of them flops, [llength $old_inputs] register inputs moved"

# the old next-state logic that now drives nothing
proc loads {net} {
    expr {[llength [$net getBTerms]] + [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]}
}
set swept {}
set pending $old_inputs
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [loads $net]} continue
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    if {[tcl::mathop::+ {*}[lmap output $outputs { loads $output }]]} continue
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [[$iterm getNet] getName]
        }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        odb::dbNet_destroy $output
    }
}
puts "patch: [llength $swept] cells of the old logic swept"

# places: each new cell at the mean of the nets it joins, each net at the mean of its other pins, new cells
# following the old ones over a few rounds
set dbu [$block getDbUnitsPerMicron]
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set is_new {}
foreach cell $new_cells {
    dict set is_new [$cell getName] 1
}
set position {}
for {set round 0} {$round < 40} {incr round} {
    foreach cell $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $cell} continue
                if {[dict exists $position [$inst getName]]} {
                    lassign [dict get $position [$inst getName]] x y
                } elseif {[dict exists $is_new [$inst getName]]} {
                    continue
                } else {
                    lassign [centre $inst] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
            if {$count} {
                lappend xs [expr {$sum_x / $count}]
                lappend ys [expr {$sum_y / $count}]
            }
        }
        if {[llength $xs]} {
            dict set position [$cell getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        }
    }
}
set core [$block getCoreArea]
foreach cell $new_cells {
    if {![dict exists $position [$cell getName]]} {
        error "patch: no place for [$cell getName], which joins no placed cell"
    }
    lassign [dict get $position [$cell getName]] x y
    set master [$cell getMaster]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x - [$master getWidth] / 2.0)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y - [$master getHeight] / 2.0)))}]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
}

# legal sites for the new cells alone
hold_start_cells $block $eco LOCKED
detailed_placement
hold_start_cells $block $eco PLACED
check_placement
lassign [moved_start_cells $block $eco] moved resized removed
if {[llength $moved] || [llength $resized] || $removed != [llength $swept]} {
    error "patch: [llength $moved] cells of release 1.0 moved, such as [lindex $moved 0], and $removed removed, of which [llength $swept] swept"
}
set distance 0.0
foreach cell $new_cells {
    lassign [dict get $position [$cell getName]] x y
    lassign [centre $cell] placed_x placed_y
    set distance [expr {max($distance, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "patch: new cells placed, none of release 1.0 moved; legalizing moved a new cell up to %.1f um" [expr {$distance / $dbu}]]

# ungated clk leaves of each module, by the flops that they clock
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc from_clock_port {net} {
    while {![llength [$net getBTerms]]} {
        set inst [driver_of $net]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}
proc module_of {name} {
    lindex [split $name .] 0
}
set leaves {}
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$inst findITerm SI] eq "NULL" || $inst in $new_flops} continue
    set net [$iterm getNet]
    set module [module_of [$inst getName]]
    if {[dict exists $leaves $module [$net getName]]} continue
    if {[from_clock_port $net]} {
        dict set leaves $module [$net getName] [list $net [centre [driver_of $net]] [llength [$net getITerms]]]
    }
}

# each new flop on the nearest leaf of its module that has taken fewer than the limit
set added {}
foreach flop $new_flops {
    set module [module_of [$flop getName]]
    if {![dict exists $leaves $module]} {
        error "patch: no ungated clk leaf clocks a flop of $module"
    }
    lassign [centre $flop] x y
    set best ""
    dict for {name leaf} [dict get $leaves $module] {
        lassign $leaf net place
        if {[dict exists $added $name] && [dict get $added $name] >= $eco_clock_loads_per_leaf} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $name
            set nearest $distance
        }
    }
    [$flop findITerm CLK] connect [$block findNet $best]
    dict incr added $best
}
dict for {name count} $added {
    set net [$block findNet $name]
    puts "patch: clock leaf $name, [expr {[llength [$net getITerms]] - $count - 1}] sinks and $count new"
}

# scan enable from the nearest leaf of its tree that has room
set enable_leaves {}
foreach net [$block getNets] {
    if {[string match scan_enable_1_* [$net getName]]} {
        lappend enable_leaves $net [centre [driver_of $net]]
    }
}
foreach flop $new_flops {
    lassign [centre $flop] x y
    set best ""
    foreach {net place} $enable_leaves {
        if {[llength [$net getITerms]] > $scan_enable_fanout} continue
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < $nearest} {
            set best $net
            set nearest $distance
        }
    }
    # the tree is dont_touch since the scan stage, which also bars a new load
    $best setDoNotTouch 0
    [$flop findITerm SE] connect $best
    $best setDoNotTouch 1
}

# chains as stitched: the scan input of each flop in shift order, then the scan output buffer
# repair left buffers and inverters between some flops
proc chain_sinks {index} {
    global block
    set sink [[$block findInst scan_out_buffer_$index] findITerm A]
    set sinks [list $sink]
    while 1 {
        set net [$sink getNet]
        while {![llength [$net getBTerms]]} {
            set inst [driver_of $net]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} break
            set net [[$inst findITerm A] getNet]
        }
        if {[llength [$net getBTerms]]} break
        set sink [[driver_of $net] findITerm SI]
        if {$sink eq "NULL"} {
            error "patch: chain $index runs into [[driver_of $net] getName]"
        }
        set sinks [linsert $sinks 0 $sink]
    }
    return $sinks
}
proc sink_place {sink} {
    centre [$sink getInst]
}
proc chain_in_place {index} {
    global block
    set box [[$block findBTerm scan_in\[$index\]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc span {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
# cheapest place in a chain: the extra wire and the index of the sink to stand before
# the scan output buffers are dont_touch, so the last flop of each chain stays last
proc cheapest {places flop_place} {
    set best ""
    for {set i 1} {$i < [llength $places] - 1} {incr i} {
        set before [lindex $places [expr {$i - 1}]]
        set after [lindex $places $i]
        set cost [expr {[span $before $flop_place] + [span $flop_place $after] - [span $before $after]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost [expr {$i - 1}]]
        }
    }
    return $best
}
proc chain_places {index sinks} {
    concat [list [chain_in_place $index]] [lmap sink $sinks { sink_place $sink }]
}

set chains $scan_chains_core
set total [llength $new_flops]
for {set index 0} {$index < $chains} {incr index} {
    set stitched($index) [chain_sinks $index]
    set route($index) [chain_places $index $stitched($index)]
    set flops_in($index) [expr {[llength $stitched($index)] - 1}]
    incr total $flops_in($index)
}

# balance: every chain ends with the floor or the ceiling of the mean, the ceilings going where they cost least
set floor [expr {$total / $chains}]
set ceilings [expr {$total % $chains}]
set full 0
for {set index 0} {$index < $chains} {incr index} {
    set taken($index) 0
    set least($index) [expr {$floor - $flops_in($index)}]
    if {$least($index) < 0} {
        error "patch: chain $index has $flops_in($index) flops, over the balanced $floor"
    }
}
foreach flop $new_flops {
    set flop_place [centre $flop]
    for {set index 0} {$index < $chains} {incr index} {
        set cost($flop,$index) [lindex [cheapest $route($index) $flop_place] 0]
    }
}
set free $new_flops
while {[llength $free]} {
    set pick ""
    foreach flop $free {
        set options {}
        for {set index 0} {$index < $chains} {incr index} {
            if {$taken($index) < $least($index) || ($taken($index) == $least($index) && $full < $ceilings)} {
                lappend options [list $cost($flop,$index) $index]
            }
        }
        set options [lsort -real -index 0 $options]
        set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1e12}]
        if {$pick eq "" || $regret > [lindex $pick 0]} {
            set pick [list $regret $flop [lindex $options 0 1]]
        }
    }
    lassign $pick -> flop index
    if {$taken($index) == $least($index)} {
        incr full
    }
    incr taken($index)
    lappend assigned($index) $flop
    set free [lsearch -all -inline -not -exact $free $flop]
}

# stitch each new flop ahead of the sink where its chain passes nearest
for {set index 0} {$index < $chains} {incr index} {
    if {![info exists assigned($index)]} continue
    set extra 0.0
    foreach flop $assigned($index) {
        lassign [cheapest $route($index) [centre $flop]] detour at
        set extra [expr {$extra + $detour}]
        set sink [lindex $stitched($index) $at]
        set net [$sink getNet]
        $sink disconnect
        [$flop findITerm SI] connect $net
        $sink connect [[$flop findITerm QN] getNet]
        set stitched($index) [chain_sinks $index]
        set route($index) [chain_places $index $stitched($index)]
    }
    puts [format "patch: chain %d takes %d new flops for %.1f um more scan wire" $index [llength $assigned($index)] [expr {$extra / $dbu}]]
}
for {set index 0} {$index < $chains + $scan_chains_fabric} {incr index} {
    set flops [lmap sink [lrange [chain_sinks $index] 0 end-1] { $sink getInst }]
    set last [[lindex $flops end] getName]
    if {[string match $synchronizer_first_stage $last]} {
        error "patch: chain $index ends on $last, the first stage of a synchronizer"
    }
    puts "scan: chain $index, [llength $flops] flops, from [[lindex $flops 0] getName] to $last"
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# what the patch added and swept, for the sign-off exceptions
set file [open $eco_reports/1_patch_cells.txt w]
foreach cell $new_cells {
    puts $file "added [$cell getName] [[$cell getMaster] getName]"
}
foreach cell $swept {
    puts $file "swept [join $cell]"
}
close $file

write_db $eco/1_patch.odb
