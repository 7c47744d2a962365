# port names of an interface in pin order: each listed name, its bits from 0 up
proc interface_pins {block names} {
    set pins {}
    foreach name $names {
        set bits {}
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
                lappend bits [list $bit $port]
            }
        }
        if {$bits eq ""} {
            error "no port $name"
        }
        foreach item [lsort -integer -index 0 $bits] {
            lappend pins [lindex $item 1]
        }
    }
    return $pins
}
