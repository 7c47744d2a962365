source flow/settings.tcl
set corners {SS FF}
source flow/corners.tcl

set layout $env(LAYOUT)
read_db $layout
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef [file rootname $layout]_classes.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_func

# worst slack of one class of paths at one corner, in ps, or a dash where the class has no path
proc class_slack {scene side ends} {
    with_output_to_variable text {
        report_checks -path_delay $side -scene $scene {*}$ends -format end -group_path_count 1
    }
    set worst "-"
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack] && ($worst eq "-" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# classes by the ends of their paths
set core [all_registers -clock clk]
set fabric [all_registers -clock hclk]
set new_registers [get_cells -quiet {u_regs.busy_cycles* u_regs.conflict_cycles* u_col_store.fetch*}]
set read_data [get_cells {u_regs.response_rdata*}]
set classes [list \
    "clk registers to clk registers" [list -from $core -to $core] \
    "inputs to clk registers" [list -from [all_inputs] -to $core] \
    "clk registers to outputs" [list -from $core -to [all_outputs]] \
    "hclk registers to hclk registers" [list -from $fabric -to $fabric] \
    "inputs and outputs of hclk" [list -from [all_inputs] -to $fabric] \
    "hclk to clk (bounded crossings)" [list -from $fabric -to $core] \
    "clk to hclk (bounded crossings)" [list -from $core -to $fabric] \
    "into the read-data register" [list -to $read_data] \
]
if {[llength $new_registers]} {
    lappend classes "into the new registers" [list -to $new_registers]
}

puts [format "path classes: %-36s %10s %10s %10s %10s" "class (ps)" "SS setup" "SS hold" "FF setup" "FF hold"]
foreach {name ends} $classes {
    set row {}
    foreach scene {SS FF} {
        foreach side {max min} {
            lappend row [class_slack $scene $side $ends]
        }
    }
    puts [format "path classes: %-36s %10s %10s %10s %10s" $name {*}$row]
}
puts "path classes: $layout, [llength $new_registers] new registers"
