source flow/settings.tcl
source flow/kit.tcl
read_db $build/4_place.odb
set_thread_count $threads

read_sdc $sdc_func
source $kit/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# slack by clock
proc clock_slack {clock} {
    with_output_to_variable text {
        report_checks -path_group $clock -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end
    }
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $text "\n"] {
        if {![regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    list $worst $total $failing
}

set summary [open $reports/summary.txt w]
foreach clock {clk hclk} {
    lassign [clock_slack $clock] worst total failing
    puts $summary [format "setup %-5s wns %9.1f ps  tns %12.1f ps  failing endpoints %d" $clock $worst $total $failing]
}
puts $summary [format "setup all   wns %9.1f ps  tns %12.1f ps" [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1]]
puts $summary [format "hold  all   wns %9.1f ps  tns %12.1f ps (ideal clocks)" [sta::format_time [sta::worst_slack_cmd min] 1] [sta::format_time [sta::total_negative_slack_cmd min] 1]]
close $summary

# ten worst register and port paths of the two clocks
set table [open $reports/worst_paths_table.txt w]
puts $table [format "%-8s %-7s %-6s %-70s %s" slack_ps clock stages startpoint endpoint]
set paths {}
foreach clock {clk hclk} {
    with_output_to_variable text {
        report_checks -path_group $clock -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1
    }
    foreach path [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
        regexp {^(\S+)} $path -> start
        regexp {Endpoint: (\S+)} $path -> end
        regexp {(-?[0-9.]+)\s+slack} $path -> slack
        set stages [expr {[regexp -all -line {[\^v] \S+/\S+ \(\S+\)$} $path] - 2}]
        lappend paths [list $slack $clock $stages $start $end]
    }
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
    puts $table [format "%-8s %-7s %-6s %-70s %s" {*}$path]
}
close $table
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/worst_paths.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $reports/worst_endpoints.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1 > $reports/hold_endpoints.txt
report_design_area > $reports/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_cell_usage > $reports/cell_usage.txt

# threshold voltage mix
set flavours {R 0 L 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
        incr cells
    }
}
set summary [open $reports/summary.txt a]
dict for {flavour count} $flavours {
    puts $summary [format "cells %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary

# congestion from a global route
global_route -allow_congestion -verbose
