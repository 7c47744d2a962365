proc micron {value} {
    upvar dbu dbu
    expr {$value / double($dbu)}
}
proc distance {x0 y0 x1 y1} {
    expr {abs($x1 - $x0) + abs($y1 - $y0)}
}

# leaf nets of clk and hclk, the nets that clock registers, and whether a clock gate lies above them
proc clock_source {net} {
    set gated 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
            set gated 1
        } else {
            return ""
        }
    }
    set port [[lindex [$net getBTerms] 0] getName]
    expr {$gated ? "$port gated" : $port}
}
set leaf_pins {clk {} {clk gated} {} hclk {}}
foreach net [$block getNets] {
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {!$registers} continue
    set source [clock_source $net]
    if {![dict exists $leaf_pins $source]} continue
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] -> x y
        dict lappend leaf_pins $source [list [$net getName] $x $y]
    }
}
dict for {clock pins} $leaf_pins {
    puts "spares: [llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] leaf nets on $clock"
}
proc nearest_pin {pins x y} {
    set best ""
    foreach pin $pins {
        lassign $pin net pin_x pin_y
        set length [distance $x $y $pin_x $pin_y]
        if {$best eq "" || $length < [lindex $best 1]} {
            set best [list $net $length]
        }
    }
    return $best
}

# the farthest that a spare flop may lie from a clk leaf net, in x plus y
set clock_limit 20.0
