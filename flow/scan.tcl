source flow/settings.tcl
source flow/kit.tcl
set_thread_count $threads
read_db $build/2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {name} {
    upvar block block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    upvar block block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# scan flops
# the scan twin has two more pins than the flop, so each flop is made again under its own name
set scan_enable [port_net scan_en]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_keep_out [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    foreach {plain scan} $scan_flop_map {
        if {[string match ${plain}_* $name]} {
            set instance_name [$inst getName]
            set pins {}
            foreach pin {CLK D QN} {
                set net [[$inst findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    dict set pins $pin $net
                }
            }
            odb::dbInst_destroy $inst
            set inst [odb::dbInst_create $block [$db findMaster [string map [list $plain $scan] $name]] $instance_name]
            dict for {pin net} $pins {
                [$inst findITerm $pin] connect $net
            }
            [$inst findITerm SE] connect $scan_enable
            lappend scan_flops $inst
            break
        }
    }
}
puts "scan: [llength $scan_flops] flops replaced"

# first placement, to stitch by location
global_placement -density $place_density -random_seed $place_seed

# clock domain of each flop, through clock gates and buffers back to a port
proc clock_port {net} {
    upvar block block
    global clock_root
    set key [$net getName]
    if {[info exists clock_root($key)]} {
        return $clock_root($key)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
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
set domain(clk) {}
set domain(hclk) {}
foreach inst $scan_flops {
    set root [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists domain($root)]} {
        error "scan: [$inst getName] is clocked from '$root'"
    }
    lappend domain($root) $inst
}
puts "scan: [llength $domain(clk)] flops on clk, [llength $domain(hclk)] on hclk"

# order: up the west half of a strip and down its east half, so both chain ends face the south pins
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc strip_order {insts} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set half [expr {[llength $placed] / 2}]
    set west [lsort -integer -index 2 [lrange $placed 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
    lmap item [concat $west $east] { lindex $item 0 }
}
proc split_strips {insts count} {
    set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
    set strips {}
    for {set i 0} {$i < $count} {incr i} {
        set first [expr {$i * [llength $placed] / $count}]
        set last [expr {($i + 1) * [llength $placed] / $count - 1}]
        lappend strips [lmap item [lrange $placed $first $last] { lindex $item 0 }]
    }
    return $strips
}
set chains {}
if {!$scan_chains_by_branch} {
    foreach strip [split_strips $domain(clk) $scan_chains_core] {
        lappend chains [strip_order $strip]
    }
} else {
    # flops of one clock branch (the net on their CLK pins: the clock itself or a gate's output) stand together, each
    # branch in strips of about a chain's length, and the whole order is cut into chains of equal length, so that a
    # chain crosses from one branch to another only at a cut
    # neighbours on different branches see the skew between the ungated tree and a gate's subtree, which needed hold
    # buffers on most such stitches
    set branches {}
    foreach inst $domain(clk) {
        dict lappend branches [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set length [expr {double([llength $domain(clk)]) / $scan_chains_core}]
    set order {}
    foreach name [lsort [dict keys $branches]] {
        set flops [dict get $branches $name]
        set strips [expr {max(1, round([llength $flops] / $length))}]
        puts "scan: branch $name, [llength $flops] flops in $strips strips"
        foreach strip [split_strips $flops $strips] {
            lappend order {*}[strip_order $strip]
        }
    }
    for {set i 0} {$i < $scan_chains_core} {incr i} {
        set first [expr {$i * [llength $order] / $scan_chains_core}]
        set last [expr {($i + 1) * [llength $order] / $scan_chains_core - 1}]
        lappend chains [lrange $order $first $last]
    }
}
foreach strip [split_strips $domain(hclk) $scan_chains_fabric] {
    lappend chains [strip_order $strip]
}

# a chain must not end on the first stage of a synchronizer
set ordered {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i > 0} {incr i -1} {
        if {![string match $synchronizer_first_stage [[lindex $chain $i] getName]]} break
    }
    if {$i != $last} {
        set tail [lindex $chain $i]
        set chain [lreplace $chain $i $i]
        lappend chain $tail
    }
    lappend ordered $chain
}

# stitch
set buffer [$db findMaster $scan_buffer]
set index 0
set replaced {}
foreach chain $ordered {
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
    }
    set out_net [port_net scan_out\[$index\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend replaced [[$iterm getInst] getName]
            $iterm disconnect
        }
    }
    set out_buffer [odb::dbInst_create $block $buffer scan_out_buffer_$index]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $out_net
    set box [[$block findBTerm scan_out\[$index\]] getBBox]
    $out_buffer setLocation [$box xMin] [expr {[$box yMin] + 2000}]
    $out_buffer setPlacementStatus PLACED
    $out_buffer setDoNotTouch 1
    puts "scan: chain $index, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    incr index
}

# the tied drivers that scan_out had before
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}
set removed 0
while {[llength $replaced]} {
    set inst [$block findInst [lindex $replaced 0]]
    set replaced [lrange $replaced 1 end]
    if {$inst eq "NULL" || ![unloaded $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    lappend replaced [[$driver getInst] getName]
                }
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            $iterm disconnect
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}
puts "scan: $removed tied drivers removed"

# scan enable tree: split the loads by location until each group fits one buffer
proc bisect {loads fanout} {
    if {[llength $loads] <= $fanout} {
        return [list $loads]
    }
    set points [lmap iterm $loads { list $iterm {*}[centre [$iterm getInst]] }]
    set xs [lmap p $points { lindex $p 1 }]
    set ys [lmap p $points { lindex $p 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap p [lsort -integer -index $axis $points] { lindex $p 0 }]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $fanout] [bisect [lrange $sorted $half end] $fanout]
}
set loads [lmap iterm [$scan_enable getITerms] { set iterm }]
set level 0
set tree {}
while {[llength $loads] > $scan_enable_fanout} {
    incr level
    set next {}
    set count 0
    foreach group [bisect $loads $scan_enable_fanout] {
        set name scan_enable_${level}_$count
        set inst [odb::dbInst_create $block $buffer ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        [$inst findITerm Y] connect $net
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [centre [$iterm getInst]] x y
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $net
        }
        [$inst findITerm A] connect $scan_enable
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        lappend tree $inst $net
        lappend next [$inst findITerm A]
        incr count
    }
    puts "scan: enable level $level, $count buffers"
    set loads $next
}
foreach {inst net} $tree {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}

detailed_placement
write_db $build/3_scan.odb
write_def $build/3_scan.def
