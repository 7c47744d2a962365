source flow/settings.tcl
set corner $env(POWER_CORNER)
set corners [list $corner]
source flow/corners.tcl
set_thread_count 4

set layout $env(LAYOUT)
set out $env(POWER_OUT)
file delete $out
file mkdir [file dirname $out]
read_db $layout

# every logic master needs a liberty model here, or its power would be left out without a word
set block [ord::get_db_block]
set masters [dict create]
set srams {}
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
        continue
    }
    dict set masters $name 1
    if {[$master isBlock]} {
        lappend srams [string map {[ \\[ ] \\]} [$inst getName]]
    } else {
        incr cell_count
    }
}
foreach name [dict keys $masters] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        error "power: $name has no liberty model at $corner"
    }
}
if {[llength $srams] != 9} {
    error "power: [llength $srams] macros in $layout, expected the 9 srams"
}

# parasitics of the routed layout
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef [file rootname $out].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func
set_power_activity -global -activity $ir_activity

# groups of the design, in watts
with_output_to_variable text {
    report_power -scene $corner -digits 6
}
puts $text
set number {[-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?}
set groups [dict create]
foreach line [split $text "\n"] {
    if {[regexp "^(\\w+)\\s+($number)\\s+($number)\\s+($number)\\s+($number)\\s+$number%\$" $line -> group \
            internal switching leakage total]} {
        dict set groups $group [list $internal $switching $leakage $total]
    } elseif {[regexp {[0-9]} $line] && ![regexp {^(\s+[0-9.]+%){3}$} $line]} {
        error "power: cannot parse the report_power line '$line'"
    }
}
set known {Sequential Combinational Clock Macro Pad Total}
if {[lsort [dict keys $groups]] ne [lsort $known]} {
    error "power: report_power gave the groups {[dict keys $groups]}, expected {$known}"
}

# sums over cells reported one by one, and the count of their rows
proc instance_power {scene cells} {
    global number
    with_output_to_variable text {
        report_power -scene $scene -digits 6 -instances $cells
    }
    set sums {0 0 0 0}
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*($number)\\s+($number)\\s+($number)\\s+($number)\\s+\\S+\$" $line -> internal switching \
                leakage total]} {
            set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
            incr rows
        } elseif {[regexp {[0-9]} $line]} {
            error "power: cannot parse the report_power line '$line'"
        }
    }
    return [list $sums $rows]
}

# each sram on its own, which must add up to the macro group
lassign [instance_power $corner [get_cells $srams]] sram_power sram_rows
if {$sram_rows != 9} {
    error "power: report_power -instances gave $sram_rows sram rows, expected 9"
}

# standard cells by threshold voltage, fill and decap cells among them with no power
set vt_power [dict create]
foreach vt {R L SL} {
    set vt_cells [get_cells -quiet -filter "ref_name =~ *_ASAP7_75t_$vt" *]
    if {[llength $vt_cells] == 0} {
        dict set vt_power $vt {0 0 0 0}
        continue
    }
    dict set vt_power $vt [lindex [instance_power $corner $vt_cells] 0]
}

# the standard cells are the other groups, and the groups must add up to the total
proc close_to {a b} {
    return [expr {abs($a - $b) <= 1e-3 * max(abs($a), abs($b)) + 1e-12}]
}
set cells {0 0 0 0}
foreach group {Sequential Combinational Clock} {
    set cells [lmap sum $cells value [dict get $groups $group] {expr {$sum + $value}}]
}
foreach column {0 1 2 3} {
    set macro [lindex [dict get $groups Macro] $column]
    set sum [expr {[lindex $cells $column] + $macro + [lindex [dict get $groups Pad] $column]}]
    if {![close_to $sum [lindex [dict get $groups Total] $column]]} {
        error "power: the groups add up to $sum W, not to the total of [lindex [dict get $groups Total] $column] W"
    }
    if {![close_to [lindex $sram_power $column] $macro]} {
        error "power: the srams add up to [lindex $sram_power $column] W, not to the macro group of $macro W"
    }
    set vt_sum [expr {[lindex [dict get $vt_power R] $column] + [lindex [dict get $vt_power L] $column] + \
        [lindex [dict get $vt_power SL] $column]}]
    if {![close_to $vt_sum [lindex $cells $column]]} {
        error "power: the threshold voltages add up to $vt_sum W, not to the standard cells' [lindex $cells $column] W"
    }
}
if {[lindex [dict get $groups Pad] 3] != 0} {
    error "power: the pad group is not empty"
}

# table in mW, leakage in uW
set period [get_property [get_clocks clk] period]
set table [open $out w]
puts $table "estimate only, from the srams' typical-only liberty at every corner and $ir_activity transitions a cycle\
    on every net but the clocks"
puts $table "layout $layout, corner $corner, clk period [format %.0f $period] ps,\
    $cell_count standard cells and 9 srams"
puts $table [format "%-16s %12s %12s %12s %12s" part internal_mW switching_mW leakage_uW total_mW]
foreach {part power} [list "standard cells" $cells "  RVT" [dict get $vt_power R] "  LVT" [dict get $vt_power L] \
        "  SLVT" [dict get $vt_power SL] "srams" $sram_power "design" [dict get $groups Total]] {
    lassign $power internal switching leakage total
    puts $table [format "%-16s %12.3f %12.3f %12.2f %12.3f" $part [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {$leakage * 1e6}] [expr {$total * 1e3}]]
}
close $table
puts "power: wrote $out"
