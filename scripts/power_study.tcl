source flow/settings.tcl
set layout $env(POWER_DEF)
set run $env(POWER_RUN)
set out $env(POWER_OUT)
file mkdir $out
set spef $run/parasitics/TT.spef
set activity $run/activity/activity.tcl
foreach file [list $layout $spef $activity] {
    if {![file exists $file]} {
        error "power study: $file is missing"
    }
}

# the macros' read arc is clocked in the kit's views, and the power engine then takes rd_out and every pin on its nets
# for register outputs and drops their annotated activity, so the macros are read with that arc made combinational
set srams $macro_masters
set macro_masters {}
set corners [list TT]
source flow/corners.tcl
foreach master $srams {
    read_lef $kit/lef/$master.lef
    set file [open $kit/lib/NLDM/$master.lib]
    set view [read $file]
    close $file
    if {[regsub -all {timing_type\s*:\s*rising_edge\s*;} $view {timing_type : combinational;} view] != 1} {
        error "power study: $master.lib has no single clocked read arc"
    }
    set file [open $out/$master.lib w]
    puts $file "/* written by scripts/power_study.tcl from the kit's view, with the read arc combinational */"
    puts -nonewline $file $view
    close $file
    read_liberty -corner TT $out/$master.lib
}
set_thread_count 4

read_def $layout

# parasitics and activity of the sign-off run, on the same layout
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# the boundary of the functional constraints, without clocks, as the activity gives every pin its own
set_cmd_units -time ns -capacitance pF -resistance kOhm
set inputs [lmap port [all_inputs] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in {VDD VSS}} continue
    set port
}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y -input_transition_rise 0 -input_transition_fall 0 $inputs
set_load -pin_load 0.010 [all_outputs]

# the activity file keeps its values in this namespace, then sets every pin and port it names
namespace eval ::so {}
source $activity

# every pin left at the tool's default activity
set count 0
set missing [open $out/unannotated.txt w]
puts $missing "# written by scripts/power_study.tcl: cell pins without the run's activity"
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr count
        if {[lindex [get_property $pin activity] 2] ne "user"} {
            puts $missing [get_full_name $pin]
        }
    }
}
close $missing
puts "power study: $count pins read"

# power of every cell in watts
proc write_power {path cells} {
    set table [open $path w]
    puts $table "# written by scripts/power_study.tcl"
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst $cells {
        set name [string map {\\ {}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    close $table
}
write_power $out/instances.tsv [get_cells *]

# registers and clock gates once more with no data toggling, which leaves what the clock alone costs them
# the duties are read before any is set, because each change makes the next read propagate the activity again
set registers [get_cells -filter "ref_name =~ *DFF*_ASAP7* || ref_name =~ SDF*_ASAP7* || ref_name =~ ICG*_ASAP7*" *]
set quiet {}
foreach inst $registers {
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin lib_pin_name] eq "CLK"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
write_power $out/clock_only.tsv $registers
puts "power study: [llength $registers] registers, wrote $out"

# leaf clock buffers one size down, as annotated before
source scripts/clock_leaves.tcl
set leaf_master BUFx8_ASAP7_75t_L
set resized {}
foreach inst [clock_leaves] {
    if {[regexp {BUFx(\d+)} [get_property $inst ref_name] -> drive] && $drive > 8} {
        replace_cell $inst $leaf_master
        lappend resized $inst
    }
}
foreach inst $resized {
    foreach pin [get_pins -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set name [string map {\\ {} / .} [get_full_name $pin]]
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
    }
}
# their drivers too, whose load falls with the smaller input pins
set cells [dict create]
foreach inst $resized {
    dict set cells [get_full_name $inst] $inst
    set input [get_pins -of_objects $inst -filter "direction == input"]
    foreach pin [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"] {
        set driver [get_cells -of_objects $pin]
        dict set cells [get_full_name $driver] $driver
    }
}
write_power $out/leaves_resized.tsv [dict values $cells]
puts "power study: [llength $resized] leaf clock buffers at $leaf_master"
