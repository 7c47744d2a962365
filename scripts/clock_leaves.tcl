# buffers that drive the clock pin of a register or an SRAM, clock gates left out
proc clock_leaves {} {
    set leaves {}
    foreach inst [get_cells -filter "ref_name =~ BUFx*_ASAP7_75t_*" *] {
        set net [[get_pins -of_objects $inst -filter "direction == output"] net]
        if {$net eq "NULL"} continue
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[get_property $pin lib_pin_name] in {CLK clk} && ![string match ICG* $master]} {
                lappend leaves $inst
                break
            }
        }
    }
    return $leaves
}
