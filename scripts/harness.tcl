# flat timing of one level in an encoder harness, one corner and mode a session
#
# modelled: the two encoder cores' units as two instances of the level's final netlist, each with the parasitics of
# its own SPEF read under its instance path; clk and hclk from the end of the encoder's spine through a BUFx24 of the
# kit and an M6 wire for each instance, whose length gives the largest transition that the integration notes allow at
# the pin at SS, the same wire at every corner; every other port brought out to a harness port with the block's
# driver and load and the specification's budget, counted from encoder registers that are clocked at the instance's
# mean register arrival, early and late, as this harness measures it; the derates, uncertainties, case analysis and
# the crossing and reset exceptions of the block's constraints
#
# left out: the encoder's logic and wires between the units and their neighbours, for which the budgets stand;
# crosstalk; the encoder's clock tree ahead of the spine end, which every path here shares; and any spread between
# the encoder's registers and the balance point
#
# HARNESS_KIND picks the session: alone times the block by its own constraints with the delivered netlist and SPEF,
# wire finds the clock wires' lengths, flat times the harness with the netlists, and model with the delivered timing
# models in their place

source flow/settings.tcl
set logic_vts {RVT LVT SLVT}
set kind $env(HARNESS_KIND)
set corner $env(HARNESS_CORNER)
set mode $env(HARNESS_MODE)
set views $env(HARNESS_VIEWS)
set out $env(HARNESS_OUT)
set run $env(HARNESS_RUN)
set instances {u_drava_0 u_drava_1}
set corner_name [string tolower $corner]
set max_pin_slew 50.0

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "harness: $path is missing or empty"
    }
    return $path
}

# kit libraries of the corner, with the srams' typical views, which fail the session where one is missing, and the
# abstracts where the timer links to a layout database
set layout_timer [expr {[info commands read_lef] ne ""}]
if {$layout_timer} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $kit/lef/$master.lef
    }
}
define_corners $corner
set libs $kit/lib/NLDM
foreach vt $logic_vts {
    foreach group {INVBUF_${vt}_${corner}_nldm_220122.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib} {
        read_liberty -corner $corner $libs/asap7sc7p5t_[subst $group]
    }
}
foreach master $macro_masters {
    read_liberty -corner $corner $libs/$master.lib
}
file delete -force $out
file mkdir $out

# design of the session
set netlist [need $views/drava.v]
if {$kind eq "model"} {
    set model_name [expr {$mode eq "func" ? "drava_$corner_name" : "drava_shift_$corner_name"}]
    if {$layout_timer} {
        read_lef [need $views/drava.lef]
    }
    read_liberty -corner $corner [need $views/$model_name.lib]
    read_verilog [need $run/harness.v]
    link_design drava_harness
} elseif {$kind eq "alone"} {
    read_verilog $netlist
    link_design drava
} elseif {$kind in {wire flat}} {
    read_verilog $netlist
    read_verilog [need $run/harness.v]
    if {$layout_timer} {
        link_design -hier drava_harness
    } else {
        link_design drava_harness
    }
} else {
    error "harness: unknown kind $kind"
}

# every leaf instance linked to a library cell, and in the harness two instances of the block of one size
# a timer may make a black box of an unknown cell, which is no instance of the block either
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell liberty_cell] in {"" NULL} && [get_full_name $cell] ni $instances} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    error "harness: [llength $unlinked] instances without a library cell, [lindex $unlinked 0] first"
}
if {$kind ne "alone"} {
    set sizes {}
    foreach instance $instances {
        if {[llength [get_cells -quiet $instance]] != 1} {
            error "harness: no instance $instance"
        }
        lappend sizes [llength [get_cells -quiet $instance/*]]
    }
    if {$kind ne "model" && ([lindex $sizes 0] != [lindex $sizes 1] || [lindex $sizes 0] < 1000)} {
        error "harness: instances of [join $sizes { and }] cells"
    }
}

# m6 resistance and capacitance per um, from the kit's wire settings, for the clock wires
set file [open [need $kit/setRC.tcl]]
set rc [read $file]
close $file
if {![regexp -line {^set_layer_rc -layer M6 -resistance (\S+) -capacitance (\S+)} $rc -> m6_kohm m6_ff]} {
    error "harness: no M6 line in $kit/setRC.tcl"
}

# parasitics above the instances: each port joined to its instance pin without a wire, the clock ports to the
# spine buffers likewise, and each spine buffer to its instance's clock pin through its wire in 20 segments
proc write_top_spef {path wires} {
    global instances m6_kohm m6_ff
    set file [open $path w]
    puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"drava_harness\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"harness\""
    puts $file "*VERSION \"\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :"
    puts $file "*BUS_DELIMITER \[\]\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach clock {clk hclk} {
        puts $file "*D_NET $clock 0\n*CONN\n*P $clock I"
        foreach index {0 1} {
            puts $file "*I spine_${clock}_$index:A I"
        }
        puts $file "*RES"
        foreach index {0 1} {
            puts $file "[expr {$index + 1}] $clock spine_${clock}_$index:A 0"
        }
        puts $file "*END\n"
        set segments 20
        set ohms [expr {$m6_kohm * 1000.0 * [dict get $wires $clock] / $segments}]
        set farads [expr {$m6_ff * [dict get $wires $clock] / $segments}]
        foreach instance $instances index {0 1} {
            set net ${clock}_$index
            puts $file "*D_NET $net [expr {$farads * $segments}]\n*CONN\n*I spine_${clock}_$index:Y O\n*I $instance:$clock I\n*CAP"
            for {set node 1} {$node <= $segments} {incr node} {
                puts $file "$node $net:$node $farads"
            }
            puts $file "*RES"
            set from spine_${clock}_$index:Y
            for {set node 1} {$node <= $segments} {incr node} {
                puts $file "$node $from $net:$node $ohms"
                set from $net:$node
            }
            puts $file "[expr {$segments + 1}] $from $instance:$clock 0\n*END\n"
        }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk hclk}} continue
        if {![regexp {^u(\d+)_(.*)$} $name -> index pin]} {
            error "harness: port $name belongs to no instance"
        }
        set instance [lindex $instances $index]
        set direction [expr {[get_property $port direction] eq "input" ? "I" : "O"}]
        set inside [expr {$direction eq "I" ? "I" : "O"}]
        puts $file "*D_NET $name 0\n*CONN\n*P $name $direction\n*I $instance:$pin $inside\n*RES\n1 $name $instance:$pin 0\n*END\n"
    }
    close $file
}

# largest transition at the clock pins of instance u_drava_0, the loads of its clock net inside
proc clock_loads {clock} {
    global kind
    if {$kind eq "alone"} {
        set net [get_nets $clock]
    } else {
        set net [get_nets [expr {$kind eq "model" ? "${clock}_0" : "u_drava_0/$clock"}]]
    }
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_full_name $pin] ne $clock && ![get_property $pin is_hierarchical]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        error "harness: no load on the $clock net of u_drava_0"
    }
    return $loads
}
proc pin_slew {clock} {
    set worst 0.0
    foreach pin [clock_loads $clock] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# clock wires: the wire session finds each length that gives the largest allowed transition at the pin at SS,
# halving the interval until it is within 0.1 ps, on the instances' parasitics and a harness's own read after them
set wire_file $run/clock_wires.txt
if {$kind eq "wire"} {
    if {$corner ne "SS"} {
        error "harness: the clock wires are found at SS"
    }
    foreach instance $instances {
        read_spef -path $instance [need $views/drava_$corner_name.spef]
    }
    set wires {clk 0.0 hclk 0.0}
    set ::clock_tree_built 1
    read_sdc [need scripts/harness_$mode.sdc]
    foreach clock {clk hclk} {
        set low 0.0
        set high 1000.0
        while {$high - $low > 0.05} {
            dict set wires $clock [expr {($low + $high) / 2}]
            write_top_spef $out/harness.spef $wires
            read_spef $out/harness.spef
            set slew [pin_slew $clock]
            if {$slew > $max_pin_slew} {
                set high [dict get $wires $clock]
            } else {
                set low [dict get $wires $clock]
            }
        }
        dict set wires $clock $low
        write_top_spef $out/harness.spef $wires
        read_spef $out/harness.spef
        set slew [pin_slew $clock]
        if {abs($slew - $max_pin_slew) > 0.1} {
            error "harness: $clock wire of $low um gives [format %.2f $slew] ps at the pin, not $max_pin_slew"
        }
        puts "harness: $clock wire [format %.2f $low] um, [format %.2f $slew] ps at the pin at $corner"
    }
    set file [open $wire_file w]
    puts $file $wires
    close $file
    exit
}

# the harness's parasitics, then the instances' own, which the timer joins at the instance pins in that order only
if {$kind ne "alone"} {
    set file [open [need $wire_file]]
    set wires [string trim [read $file]]
    close $file
    write_top_spef $out/harness.spef $wires
    read_spef $out/harness.spef
}
if {$kind eq "alone"} {
    read_spef [need $views/drava_$corner_name.spef]
} elseif {$kind eq "flat"} {
    foreach instance $instances {
        read_spef -path $instance [need $views/drava_$corner_name.spef]
    }
}

# every driver annotated but those that the block alone leaves so, the same in each instance
with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial 0
foreach line [split $text "\n"] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
        lappend unannotated $pin
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
        if {$partial} {
            error "harness: $partial drivers not joined to all their loads by parasitics"
        }
    } elseif {![regexp {^(Found \d+ unannotated drivers\.)?$} $line]} {
        error "harness: unread line of the annotation report: $line"
    }
}
set file [open $out/unannotated.txt w]
puts $file [join [lsort $unannotated] "\n"]
close $file
if {$kind eq "alone"} {
    foreach pin $unannotated {
        set net [expr {[string first / $pin] < 0 ? [get_nets -quiet $pin] : [get_nets -quiet -of_objects [get_pins $pin]]}]
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            error "harness: $pin drives loads without parasitics"
        }
    }
} elseif {$kind eq "model"} {
    if {[llength $unannotated]} {
        error "harness: [llength $unannotated] drivers without parasitics, [lindex $unannotated 0] first"
    }
} elseif {$kind eq "flat"} {
    # the block's own ports are harness nets here, which the harness's parasitics join
    set file [open [need $run/alone_${mode}_$corner_name/unannotated.txt]]
    set alone [lsort [lsearch -all -inline [split [string trim [read $file]] "\n"] */*]]
    close $file
    foreach instance $instances {
        set own [lsort [lmap pin $unannotated {
            expr {[string match $instance/* $pin] ? [string range $pin [string length $instance/] end] : [continue]}
        }]]
        if {$own ne $alone} {
            error "harness: $instance has [llength $own] drivers without parasitics, the block alone [llength $alone]"
        }
    }
    set top [lmap pin $unannotated { expr {[string match u_drava_* $pin] ? [continue] : $pin} }]
    if {[llength $top]} {
        error "harness: harness drivers without parasitics: $top"
    }
}

# constraints: the block's own alone, else the harness's, whose port budgets count from the mean register arrival
puts "harness: constraints"
set ::clock_tree_built 1
if {$kind eq "alone"} {
    read_sdc [need [set sdc_$mode]]
} else {
    read_sdc [need scripts/harness_$mode.sdc]
}

# clock arrival of every clock sink of instance u_drava_0, or of the block alone, as the midpoint of early and late:
# registers and clock gates' own registers out, sram clock pins counted apart
set scope [expr {$kind eq "alone" ? "" : "u_drava_0/"}]
set arrivals {}
if {$kind ne "model"} {
    foreach clock {clk hclk} {
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            if {$scope ne "" && ![string match $scope* $name]} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match ICG* $master]} continue
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} {
                error "harness: no $clock arrival at $name"
            }
            lappend arrivals [list $clock [string range $name [string length $scope] end] $master $early $late]
        }
    }
    set file [open $out/clock_arrivals.txt w]
    puts $file [join $arrivals "\n"]
    close $file
}

# the mean early and the mean late register arrival of each clock, macros left out as the block's own constraints
# leave them: the encoder clocks the registers on the block's ports at that point, with the same derates, and the
# model sessions take the figures from the flat session of their corner and mode
proc mean_arrivals {arrivals clock} {
    set early_sum 0.0
    set late_sum 0.0
    set count 0
    foreach entry $arrivals {
        lassign $entry name pin master early late
        if {$name ne $clock || [string match fakeram* $master]} continue
        set early_sum [expr {$early_sum + $early}]
        set late_sum [expr {$late_sum + $late}]
        incr count
    }
    if {!$count} {
        error "harness: no register on $clock"
    }
    return [list [expr {$early_sum / $count}] [expr {$late_sum / $count}]]
}
set means_file $run/flat_${mode}_$corner_name/means.txt
if {$kind eq "flat"} {
    lassign [mean_arrivals $arrivals clk] harness_clk_early harness_clk_late
    lassign [mean_arrivals $arrivals hclk] harness_hclk_early harness_hclk_late
    set file [open $means_file w]
    puts $file "$harness_clk_early $harness_clk_late $harness_hclk_early $harness_hclk_late"
    close $file
} elseif {$kind eq "model"} {
    set file [open [need $means_file]]
    lassign [read $file] harness_clk_early harness_clk_late harness_hclk_early harness_hclk_late
    close $file
}

# registers behind a clock gate of the block, by the clock net from each gate's output through buffers and gates
set gated {}
if {$kind ne "model"} {
    set nets {}
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" $scope*] {
        lappend nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[string match BUF* $master] || ([string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK")} {
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {![string match ICG* $master]} {
                lappend gated [string range [get_full_name $cell] [string length $scope] end]
            }
        }
    }
    set file [open $out/gated.txt w]
    puts $file [join [lsort -unique $gated] "\n"]
    close $file
}

# paths inside the block: from every register and sram clock pin, the worst path to each endpoint
if {$kind ne "model"} {
    set starts [all_registers -clock_pins]
    foreach {check side} {setup max hold min} {
        report_checks -path_delay $side -from $starts -format end -group_path_count 1000000 -endpoint_path_count 1 \
            -digits 3 > $out/internal_$check.txt
        report_checks -path_delay $side -from $starts -group_path_count 3 -endpoint_path_count 1 -digits 2 \
            -format full_clock_expanded -fields {slew cap} > $out/internal_${check}_paths.txt
    }
}

# port budgets, then the slack of every port and the worst paths over all
if {$kind ne "alone"} {
    puts "harness: constraints"
    read_sdc [need scripts/harness_${mode}_ports.sdc]
}
# a port with no timed path, such as an input that the block leaves unread, has no slack
set file [open $out/ports.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk hclk}} continue
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        report_checks -from $port -path_delay min_max -format end > $out/port_paths.txt
    } else {
        report_checks -to $port -path_delay min_max -format end > $out/port_paths.txt
    }
    set paths [open $out/port_paths.txt]
    set timed [regexp {\((MET|VIOLATED)\)} [read $paths]]
    close $paths
    if {$timed} {
        puts $file [list $name $direction [get_property $port slack_max] [get_property $port slack_min]]
    } else {
        puts $file [list $name $direction INF INF]
    }
}
close $file
file delete $out/port_paths.txt
foreach {check side} {setup max hold min} {
    report_checks -path_delay $side -format end -group_path_count 1000000 -endpoint_path_count 1 -digits 3 \
        > $out/all_$check.txt
}

# the clock pins' transitions and the instances' clock pin arrivals
set file [open $out/summary.txt w]
foreach clock {clk hclk} {
    set pins [clock_loads $clock]
    set slew 0.0
    set early ""
    set late ""
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
    }
    puts $file "${clock}_pin_slew $slew"
    puts $file "${clock}_pin_early $early"
    puts $file "${clock}_pin_late $late"
}
if {$kind ne "alone"} {
    puts $file "clk_encoder_early $harness_clk_early"
    puts $file "clk_encoder_late $harness_clk_late"
    puts $file "hclk_encoder_early $harness_hclk_early"
    puts $file "hclk_encoder_late $harness_hclk_late"
    puts $file "clk_wire_um [dict get $wires clk]"
    puts $file "hclk_wire_um [dict get $wires hclk]"
}
puts $file "complete 1"
close $file
