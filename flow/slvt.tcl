# slvt twins for the logic of the setup paths under the margin, the worst path first, until no path is under it
# or the grade's budget of slvt cells is spent
# registers, clock cells and cells without a twin keep their threshold voltage, so the tree and hold stay as built
# a swapped cell is kept from later repairs, which may not pick slvt and would size it back to rvt or lvt
proc slvt_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

proc clock_cell {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# module path of the register that a path ends at, without generate blocks and indices
proc endpoint_unit {end} {
    set pin [[$end path] pin]
    set cell [$pin instance]
    if {$cell eq "NULL" || [get_full_name $cell] eq ""} {
        return ports
    }
    set name [regsub -all {\[[0-9]+\]} [get_full_name $cell] {}]
    set parts [lsearch -all -inline -not -glob [lrange [split $name .] 0 end-1] g_*]
    if {$parts eq ""} {
        return top
    }
    return [join $parts .]
}

proc swap_to_slvt {stage margin budget} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set total [slvt_cells]
    set units [dict create]
    for {set round 1} {$round <= 8 && $total < $budget} {incr round} {
        set swapped 0
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        if {[llength $ends] == 0} break
        foreach end $ends {
            set unit [endpoint_unit $end]
            foreach pin [[$end path] pins] {
                set cell [$pin instance]
                if {$cell eq "NULL" || [get_property $cell is_sequential]} continue
                set inst [$block findInst [get_full_name $cell]]
                if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
                set master [[$inst getMaster] getName]
                if {![regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL twin]} continue
                if {[clock_cell $inst]} continue
                set twin_master [$db findMaster $twin]
                if {$twin_master eq "NULL"} continue
                replace_cell $cell [get_lib_cells */$twin]
                $inst setDoNotTouch 1
                incr swapped
                incr total
                dict incr units $unit
                if {$total >= $budget} break
            }
            if {$total >= $budget} break
        }
        puts [format "slvt: %s round %d, %d paths under %.0f ps, %d cells swapped, %d slvt cells of a budget of %d" \
            $stage $round [llength $ends] $margin $swapped $total $budget]
        if {$swapped == 0} break
    }
    dict for {unit count} $units {
        puts [format "slvt: %s, %d cells swapped on paths to %s" $stage $count $unit]
    }
}
