source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl
source flow/slvt.tcl
source flow/hold.tcl
read_db $build/4_place.odb
set_thread_count $threads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc $sdc_func
source $kit/setRC.tcl
set_wire_rc -clock -layers {M6 M7}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock M6-M7

# scan enable tree, kept as built
proc scan_enable_cells {} {
    upvar block block
    llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] scan_enable_*]
}
set scan_enable_before [scan_enable_cells]

# the clock gate that drives a macro's clock pin alone, or nothing where the pin is not behind a gate
proc sram_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    set gate ""
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} {
            set gate [$pin getInst]
        }
    }
    set macro [[$iterm getInst] getName]
    if {$gate eq ""} {
        if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] clk] < 0} {
            error "cts: the clock pin of $macro is neither on clk nor behind a clock gate of its own"
        }
        return ""
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "cts: the clock gate [$gate getName] of $macro drives more than the macro's clock pin"
    }
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL" || [lsearch -exact [lmap bterm [$clock getBTerms] { $bterm getName }] clk] < 0} {
        error "cts: the clock gate [$gate getName] of $macro is not clocked by clk itself"
    }
    return $gate
}

# sram clock pins off the net, so that the tree sees registers alone; a macro behind a clock gate of its own keeps
# the gate's net, and the gate's clock pin comes off instead
set sram_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        set gate [sram_gate $iterm]
        if {$gate ne ""} {
            dict set sram_gates $iterm $gate
            lappend sram_pins $iterm
            [$gate findITerm CLK] disconnect
            continue
        }
        lappend sram_pins $iterm
        $iterm disconnect
    }
}

# trees of clk and hclk
# the tree builder repeats the wire from the corner pin up to a root near the centre of the registers, and it
# balances the two clock gates (5,333 and 1,346 registers) against the free branches, which trees built below a
# trunk of our own would not be
estimate_parasitics -placement
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -root_buf BUFx24_ASAP7_75t_L -max_skew 40

# trunk from the pin to the first branching
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}
proc loads_of {net} {
    lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? "" : $iterm} }] {}
}
set net [$block findNet clk]
while {[llength [set loads [loads_of $net]]] == 1} {
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    puts [format "cts: trunk %s %s at (%.1f, %.1f) um" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set net [[$inst findITerm Y] getNet]
}
puts "cts: trunk ends in [llength $loads] branches"

# leaf buffers of the ungated clk tree
proc reaches_port {net port} {
    while {[llength [$net getBTerms]] == 0} {
        set inst [driver_of $net]
        if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq $port}
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers && [reaches_port [[$inst findITerm A] getNet] clk]} {
        lappend leaves $inst
    }
}
puts "cts: [llength $leaves] ungated leaf buffers on clk"

# leaf clock buffers above the settings' size sized down to it, before any buffer is copied from a leaf
if {$clock_leaf_master ne ""} {
    regexp {^BUFx(\d+)} $clock_leaf_master -> leaf_drive
    set resized {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUFx(\d+)} [[$inst getMaster] getName] -> drive] || $drive <= $leaf_drive} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK clk} && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                dict incr resized [[$inst getMaster] getName]
                replace_cell [$inst getName] $clock_leaf_master
                break
            }
        }
    }
    puts "cts: [tcl::mathop::+ 0 {*}[dict values $resized]] leaf clock buffers sized to $clock_leaf_master ($resized)"
}

# each sram gets a buffer of its own beside the nearest leaf and fed from the same net, so that it is clocked at
# the depth of the registers around it; a macro behind a gate of its own has the gate there in place of the buffer
set count 0
set halo [expr {round($macro_halo * $dbu)}]
foreach iterm $sram_pins {
    set macro [$iterm getInst]
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {[dict exists $sram_gates $iterm]} {
        set cell [dict get $sram_gates $iterm]
        set name "its gate [$cell getName]"
        [$cell findITerm CLK] connect [[$nearest findITerm A] getNet]
        [$iterm getNet] setSigType CLOCK
        if {$sram_gate_master ne ""} {
            replace_cell [$cell getName] $sram_gate_master
        }
    } else {
        set name clock_sram_$count
        incr count
        set cell [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$cell findITerm A] connect [[$nearest findITerm A] getNet]
        [$cell findITerm Y] connect $net
        $iterm connect $net
    }
    set box [$macro getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
        set x [expr {[$box xMax] + $halo}]
    } else {
        set x [expr {[$box xMin] - $halo - [[$cell getMaster] getWidth]}]
    }
    $cell setLocation $x $pin_y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$macro getName] $name [$nearest getName] [expr {$best / double($dbu)}]]
}
detailed_placement

if {[scan_enable_cells] != $scan_enable_before} {
    error "cts: the scan enable tree had $scan_enable_before buffers and has [scan_enable_cells]"
}

# port budgets from the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_func
report_clock_latency -digits 1

# setup, then hold with a margin at both corners
repair_timing -setup -skip_buffer_removal
if {$slvt_budget > 0} {
    swap_to_slvt cts $slvt_margin $slvt_budget
}
repair_hold 15
detailed_placement
check_placement

# spare groups on the built tree, where the settings ask for them, legalized and checked against the clock leaf nets
# as in the eco of release 1.1
if {$spare_groups} {
    set db [ord::get_db]
    source flow/spare_leaves.tcl
    source flow/spare_groups.tcl
    detailed_placement
    check_placement
    global_connect
    file mkdir $build/reports
    set spare_report $build/reports/5_spares.txt
    source flow/spare_report.tcl
}

estimate_parasitics -placement
foreach scene $corners {
    puts "cts: $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
}
report_tns -digits 1
report_tns -min -digits 1
report_design_area

write_db $build/5_cts.odb
write_def $build/5_cts.def
