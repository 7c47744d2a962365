source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl
set_thread_count 4

set layout $env(LAYOUT)
set spef [file rootname $layout].spef
if {[info exists env(HOLD_SPEF)]} {
    set spef $env(HOLD_SPEF)
}
set mode func
if {[info exists env(HOLD_MODE)]} {
    set mode $env(HOLD_MODE)
}
set class scan_clk
if {[info exists env(HOLD_CLASS)]} {
    set class $env(HOLD_CLASS)
}
set sample 200
if {[info exists env(HOLD_SAMPLE)]} {
    set sample $env(HOLD_SAMPLE)
}
set out $env(HOLD_OUT)
file delete $out
file mkdir [file dirname $out]

read_db $layout
read_spef $spef
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_sdc $sdc_func
} else {
    read_sdc $sdc_shift
}

# endpoints of the class from the hold buffer count, evenly spaced through the list
set ends {}
set file [open $env(HOLD_ENDPOINTS)]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 3 && [lindex $line 1] eq $class && [lsearch -exact $ends [lindex $line 2]] < 0} {
        lappend ends [lindex $line 2]
    }
}
close $file
if {[llength $ends] == 0} {
    error "hold paths: no endpoint of class $class in $env(HOLD_ENDPOINTS)"
}
set step [expr {max(1, [llength $ends] / $sample)}]
set picked {}
for {set i 0} {$i < [llength $ends] && [llength $picked] < $sample} {incr i $step} {
    lappend picked [lindex $ends $i]
}

# clock leaf net and centre of a register, or a dash for a port
proc leaf_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [set iterm [$inst findITerm CLK]] eq "NULL" || [$iterm getNet] eq "NULL"} {
        return -
    }
    return [[$iterm getNet] getName]
}
proc branch_of {name} {
    regsub {^clknet_leaf_[0-9]+_} [leaf_of $name] {} branch
    return $branch
}
proc centre_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return {}
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# one hold path at FF, read from its full report
set table [open $out w]
puts $table "layout $layout, mode $mode, class $class, [llength $picked] of [llength $ends] endpoints, FF hold, ps"
puts $table [format "%-60s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s %6s %-22s %s" endpoint launch capture crpr skew \
    data buffers hold_time required slack unbuffered same_leaf branches distance_um]
set shown 0
foreach end $picked {
    set pin [get_pins [string map {[ \\[ ] \\]} $end]]
    with_output_to_variable text {
        report_checks -path_delay min -scene FF -to $pin -format full_clock_expanded -digits 2
    }
    if {$shown < 3} {
        puts $text
        incr shown
    }
    set start ""
    set clock_lines {}
    set buffers 0.0
    set arrival ""
    set hold_time ""
    set required ""
    set slack ""
    set crpr 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/CLK \((SDF|DFF)} $line -> delay time where]} {
            lappend clock_lines $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(hold[0-9]+)/Y } $line -> delay]} {
            set buffers [expr {$buffers + $delay}]
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+data arrival time} $line -> value] && $arrival eq ""} {
            set arrival $value
        } elseif {[regexp {^\s+(-?[0-9.]+)\s+data required time} $line -> value] && $required eq ""} {
            set required $value
        } else {
            regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> hold_time
            regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack
            regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> crpr
        }
    }
    if {$start eq "" || [llength $clock_lines] != 2 || $arrival eq "" || $slack eq ""} {
        puts $table [format "%-60s unparsed report (start '%s', %d clock pins)" $end $start [llength $clock_lines]]
        continue
    }
    lassign $clock_lines launch capture
    set end_inst [file dirname $end]
    set distance -
    set same_leaf port
    set branches port>[branch_of $end_inst]
    if {[llength [centre_of $start]]} {
        lassign [centre_of $start] x0 y0
        lassign [centre_of $end_inst] x1 y1
        set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set same_leaf [expr {[leaf_of $start] eq [leaf_of $end_inst] ? "yes" : "no"}]
        set branches [branch_of $start]>[branch_of $end_inst]
    }
    puts $table [format "%-60s %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %8.2f %6s %-22s %s" $end $launch \
        $capture $crpr [expr {$capture + $crpr - $launch}] [expr {$arrival - $launch}] $buffers $hold_time $required $slack \
        [expr {$slack - $buffers}] $same_leaf $branches $distance]
}
close $table
puts "hold paths: wrote $out"
