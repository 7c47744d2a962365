# the layout that the eco starts from: each cell's place and each signal net's pins, kept in the build folder so
# that later stages can tell what they or the stages before them touched
proc net_key {net} {
    set key {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend key [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
    }
    foreach bterm [$net getBTerms] {
        lappend key [$bterm getName]
    }
    lsort $key
}

proc cell_key {inst} {
    list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]
}

proc write_start {block folder} {
    set file [open $folder/start_cells.txt w]
    foreach inst [$block getInsts] {
        puts $file [list [$inst getName] [cell_key $inst]]
    }
    close $file
    set file [open $folder/start_nets.txt w]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            puts $file [list [$net getName] [net_key $net]]
        }
    }
    close $file
}

proc read_start {path} {
    set file [open $path]
    set start {}
    while {[gets $file line] >= 0} {
        dict set start {*}$line
    }
    close $file
    return $start
}

# signal nets that are new or whose pins or their cells changed since the start
proc touched_nets {block folder} {
    set start [read_start $folder/start_nets.txt]
    set touched {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $start $name] || [dict get $start $name] ne [net_key $net]} {
            lappend touched $net
        }
    }
    return $touched
}

# start cells are LOCKED while the placer legalizes, so that only new and resized cells move
proc hold_start_cells {block folder status} {
    dict for {name key} [read_start $folder/start_cells.txt] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [lindex $key 3] eq "PLACED"} {
            $inst setPlacementStatus $status
        }
    }
}

# start cells that moved, that were resized, and how many are gone
proc moved_start_cells {block folder} {
    set moved {}
    set resized {}
    set removed 0
    dict for {name key} [read_start $folder/start_cells.txt] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        set now [cell_key $inst]
        if {[lrange $now 0 3] ne [lrange $key 0 3]} {
            lappend moved $name
        }
        if {[lindex $now 4] ne [lindex $key 4]} {
            lappend resized $name
        }
    }
    list $moved $resized $removed
}
