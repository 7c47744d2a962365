source flow/settings.tcl
set layout $env(POWER_DEF)
set run $env(POWER_RUN)
set out $env(POWER_OUT)
file mkdir $out
set corner $env(POWER_CORNER)
set spef $run/parasitics/$corner.spef
if {![file exists $spef]} {
    error "power study: $spef is missing"
}
set corners [list $corner]
source flow/corners.tcl
set_thread_count 4

read_def $layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc_func

# rising clk sinks: register and sram clock pins, without the gates'
set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $pin
    }
}

# latency of a sink is the midpoint of its early and late arrival, in ps
proc tree_figures {sinks} {
    set latencies {}
    set slew 0
    foreach pin $sinks {
        lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    return [list $high [expr {$high - $low}] $slew]
}

proc worst_slack {side} {
    format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]
}

source scripts/clock_leaves.tcl

proc figures {label sinks} {
    global corner
    lassign [tree_figures $sinks] insertion skew slew
    return [list $corner $label [worst_slack max] [worst_slack min] [format %.1f $insertion] [format %.1f $skew] \
        [format %.1f $slew]]
}

# the released tree, then every leaf buffer larger than the target at the target
set table [open $out/leaves_timing_$corner.txt w]
puts $table "leaf clock buffers at a smaller size, written by scripts/power_study_leaves.tcl; ps, functional mode"
puts $table [join {corner tree setup hold insertion skew slew} \t]
puts $table [join [figures released $sinks] \t]
set leaf_master BUFx8_ASAP7_75t_L
set resized 0
foreach inst [clock_leaves] {
    if {[regexp {BUFx(\d+)} [get_property $inst ref_name] -> drive] && $drive > 8} {
        replace_cell $inst $leaf_master
        incr resized
    }
}
puts $table [join [figures "$resized leaves at $leaf_master" $sinks] \t]
close $table
puts "power study: [llength $sinks] clk sinks, $resized leaves resized, wrote $out/leaves_timing_$corner.txt"
