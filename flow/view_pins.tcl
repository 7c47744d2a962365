source flow/settings.tcl
set corner $env(VIEW_CORNER)
set mode func
if {[info exists env(VIEW_MODE)]} {
    set mode $env(VIEW_MODE)
}
set pass $env(VIEW_PINS_PASS)
set corners [list $corner]
source flow/corners.tcl
read_db $env(VIEW_LAYOUT)

set views $views_folder
set work $views/work
set corner_name [string tolower $corner]
set name [expr {$mode eq "func" ? $corner_name : "shift_$corner_name"}]
set nets_file $work/port_nets_$name.txt

# the input pins' smallest capacitance
# a model lumps each input's net on its pin, while a driver into the extracted net sees part of the wire behind its
# resistance and is faster, which made the model's input hold up to 3.6 ps optimistic against flat timing (run R39);
# each pin's smallest capacitance becomes the lumped load that gives the constraints' port driver its early delay into
# the extracted net, interpolated between the pins alone and pins and whole wire, where the driver's delay is near
# linear in its load, while the largest stays the whole net, for setup
# the first pass times the driver into the extracted nets, the second into lumped loads, and writes the model again

set ::clock_tree_built 1
read_sdc $work/${mode}_$corner_name.sdc
set file [open [set sdc_$mode]]
set port_driver [lindex [regexp -inline -line {^\s*set_driving_cell -lib_cell (\S+)} [read $file]] 1]
close $file
if {$port_driver eq ""} {
    error "view pins: no set_driving_cell in [set sdc_$mode]"
}

# early delay of the driver into a port's net, rising and falling, from the port's row of its earliest path
proc driver_delays {port} {
    set name [get_full_name $port]
    set delays {}
    foreach edge {-rise_from -fall_from} {
        with_output_to_variable text {
            report_checks -path_delay min $edge $port -digits 4
        }
        set delay ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[v^]\s+(\S+) \(in\)$} $line -> step time pin] && $pin eq $name} {
                set delay $step
            }
        }
        if {$delay eq ""} {
            return {}
        }
        lappend delays $delay
    }
    return $delays
}

if {$pass eq "extracted"} {
    read_spef $views/drava_$corner_name.spef
    set inputs [lmap port [all_inputs -no_clocks] {
        expr {[get_full_name $port] in {scan_en test_mode} ? [continue] : $port}
    }]
    set_driving_cell -lib_cell $port_driver -pin Y $inputs
    set file [open $nets_file w]
    foreach port $inputs {
        set net [get_nets -quiet -of_objects $port]
        set delays [driver_delays $port]
        # inputs without a net or a timed path have no driver to model
        if {![llength $net] || ![llength $delays]} continue
        with_output_to_variable text {
            report_net -digits 6 $net
        }
        if {![regexp {Pin capacitance: ([0-9.]+)} $text -> pins] || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]} {
            error "view pins: no capacitance of the net of [get_full_name $port]"
        }
        puts $file [list [get_full_name $port] $pins $wire {*}$delays]
    }
    close $file
    exit
} elseif {$pass ne "lumped"} {
    error "view pins: unknown pass $pass"
}

set file [open $nets_file]
set nets [split [string trim [read $file]] "\n"]
close $file
if {[llength $nets] < 100} {
    error "view pins: [llength $nets] input nets in $nets_file"
}
set ports [lmap entry $nets { get_ports [lindex $entry 0] }]
set_driving_cell -lib_cell $port_driver -pin Y $ports
proc lumped_delays {ports wires} {
    foreach port $ports wire $wires {
        set_load $wire [get_nets -of_objects $port]
    }
    return [lmap port $ports { driver_delays $port }]
}
set bare [lumped_delays $ports [lmap entry $nets { expr 0.0 }]]
set full [lumped_delays $ports [lmap entry $nets { lindex $entry 2 }]]
set smallest {}
foreach entry $nets low $bare high $full {
    lassign $entry port pins wire rise_delay fall_delay
    if {[llength $low] != 2 || [llength $high] != 2} {
        error "view pins: no lumped delay of the driver of $port"
    }
    set loads {}
    foreach target [list $rise_delay $fall_delay] lower $low upper $high {
        set share 1.0
        if {$upper - $lower > 0.001} {
            set share [expr {min(1.0, max(0.0, ($target - $lower) / ($upper - $lower)))}]
        }
        lappend loads [expr {$pins + $share * $wire}]
    }
    dict set smallest $port $loads
}

# the model written again with those capacitances as the lower ends of its pins' ranges
set model $views/drava_$name.lib
set file [open $model]
set lines [split [read $file] "\n"]
close $file
set pin ""
set changed 0
set written {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {$pin ne "" && [dict exists $smallest $pin] && \
            [regexp {^(\s*)(rise|fall)_capacitance_range \(([0-9.]+), ([0-9.]+)\);$} $line -> indent edge low high]} {
        set load [lindex [dict get $smallest $pin] [expr {$edge eq "rise" ? 0 : 1}]]
        set line [format "%s%s_capacitance_range (%.6f, %s);" $indent $edge [expr {min($load, $high)}] $high]
        incr changed
    }
    lappend written $line
}
if {$changed != 2 * [dict size $smallest]} {
    error "view pins: $changed capacitance ranges changed in $model for [dict size $smallest] pins"
}
set file [open $model w]
puts -nonewline $file [join $written "\n"]
close $file
puts "view pins: $changed capacitance ranges of [dict size $smallest] input pins in $model"
