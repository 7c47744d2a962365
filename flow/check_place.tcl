source flow/settings.tcl
source flow/kit.tcl
read_db $build/4_place.odb
set_thread_count $threads
set block [ord::get_db_block]
set faults 0

# constraints of both modes on the placed netlist
foreach sdc [list $sdc_func $sdc_shift] {
    read_sdc $sdc
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    set lines [llength [lsearch -all -inline -not [split [string trim $text] "\n"] {}]]
    if {$lines > 0} {
        puts "check_place: $sdc leaves $lines lines of check_setup findings"
        puts [string range $text 0 2000]
        incr faults
    } else {
        puts "check_place: $sdc constrains every endpoint"
    }
}

# macros inside the core, placed and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        puts "check_place: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
        incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check_place: macro [$inst getName] leaves the core"
        incr faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check_place: macros [$inst getName] and [$other getName] overlap"
            incr faults
        }
    }
    lappend macros $inst
}
puts "check_place: [llength $macros] macros checked"

# every supply pin on its net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "check_place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 0} {
    puts "check_place: $open_supplies supply pins are not connected"
    incr faults
} else {
    puts "check_place: every supply pin is connected"
}

check_placement -verbose

if {$faults > 0} {
    error "check_place: $faults faults"
}
puts "check_place: clean"
