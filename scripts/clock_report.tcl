source flow/settings.tcl
set corners {SS TT FF}
source flow/corners.tcl

set layout $build/5_cts.odb
if {[info exists env(LAYOUT)]} {
    set layout $env(LAYOUT)
}
set max_insertion 350
if {[info exists env(MAX_INSERTION)]} {
    set max_insertion $env(MAX_INSERTION)
}
set max_skew 80
if {[info exists env(MAX_SKEW)]} {
    set max_skew $env(MAX_SKEW)
}

read_db $layout
source $kit/setRC.tcl
set_wire_rc -clock -layers {M6 M7}

# extracted once routed, else estimated from the placement
if {[[[ord::get_db_block] findNet clk] getWire] ne "NULL"} {
    extract_parasitics -ext_model_file $kit/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $sdc_func

# every rising-edge sink of clk, the sram clock pins among them
set sinks [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins]
set srams [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
if {[llength $sinks] < $clock_sinks_least || [llength $srams] != 9} {
    error "clock report: [llength $sinks] sinks and [llength $srams] sram clock pins, expected over $clock_sinks_least and 9"
}
set sink_names [lmap sink $sinks {get_full_name $sink}]
foreach pin $srams {
    if {[lsearch -exact $sink_names [get_full_name $pin]] < 0} {
        error "clock report: [get_full_name $pin] is not clocked by clk"
    }
}

# the clock pins that clk reaches in the netlist through buffers and clock gates, each with the number of gates on
# its way, must be the sinks above, so that no branch behind a gate that timing does not pass drops out of the figures
set reached {}
set gates {}
set nets [list [list [get_nets -of_objects [get_ports clk]] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net depth
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[string match BUF* $master]} {
            lappend nets [list [get_nets -of_objects $output] $depth]
        } elseif {[string match ICG* $master]} {
            if {[get_property $pin lib_pin_name] eq "CLK"} {
                dict set gates [get_full_name $cell] [expr {$depth + 1}]
                lappend nets [list [get_nets -of_objects $output] [expr {$depth + 1}]]
            }
        } elseif {[get_property $pin lib_pin_name] in {CLK clk}} {
            dict set reached [get_full_name $pin] $depth
        }
    }
}
set timed {}
foreach name $sink_names {
    dict set timed $name 1
}
set missing [lmap name [dict keys $reached] { expr {[dict exists $timed $name] ? [continue] : $name} }]
set unreached [lmap name $sink_names { expr {[dict exists $reached $name] ? [continue] : $name} }]
if {[llength $missing] || [llength $unreached]} {
    error "clock report: [llength $missing] clock pins behind clk are no timed sinks ([lindex $missing 0]), and\
        [llength $unreached] sinks lie on no branch of buffers and gates ([lindex $unreached 0])"
}
set gated [llength [lsearch -all -not [dict values $reached] 0]]
set second [llength [lsearch -all -regexp [dict values $reached] {^([2-9]|[1-9][0-9]+)$}]]
set gated_srams [llength [lmap pin $srams { expr {[dict get $reached [get_full_name $pin]] ? 1 : [continue]} }]]
puts "clock report: [dict size $reached] sinks on clk, $gated behind [dict size $gates] clock gates ($gated_srams sram\
    clock pins), $second behind gates of the second level"

# latency of a sink is the midpoint of its early and late arrival, as sign-off takes it
set failed 0
puts [format "%-6s %6s %9s %9s %9s %9s %9s" corner sinks min_ps mean_ps max_ps skew_ps sram_ps]
foreach scene $corners {
    set latencies {}
    set sram_latencies {}
    foreach pin $sinks {
        with_output_to_variable text {
            report_arrival -scene $scene -digits 3 $pin
        }
        if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            error "clock report: no rising clk arrival at [get_full_name $pin] in $scene"
        }
        set latency [expr {($early + $late) / 2.0}]
        lappend latencies $latency
        if {[string match *u_macro/clk [get_full_name $pin]]} {
            lappend sram_latencies $latency
        }
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {$high - $low}]
    puts [format "%-6s %6d %9.1f %9.1f %9.1f %9.1f %4.0f-%-4.0f" $scene [llength $latencies] $low $mean $high $skew \
        [tcl::mathfunc::min {*}$sram_latencies] [tcl::mathfunc::max {*}$sram_latencies]]
    if {$high > $max_insertion} {
        puts "clock report: $scene insertion delay [format %.1f $high] ps over $max_insertion ps"
        set failed 1
    }
    if {$skew > $max_skew} {
        puts "clock report: $scene skew [format %.1f $skew] ps over $max_skew ps"
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts "clock report: insertion delay and skew within $max_insertion and $max_skew ps at [join $corners {, }]"
