# fill every gap in the rows, with fill of the threshold voltage of the cells beside it
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
check_placement

# supplies of fillers and every cell added since the grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# decap cells came after the router, so their m1 is checked against its wires
drt::check_drc -output_file $reports/final_drc.rpt
check_antennas

write_db $out/final.odb
write_def $out/final.def

# netlist without the cells that have no logic
write_verilog -remove_cells [concat $fillers $tap_master] $out/final.v

# timing of the final layout, with the port budgets from its extracted tree
source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $sdc_func
write_sdc $out/final.sdc
foreach scene $corners {
    puts "final: $scene setup [corner_slack $scene max] ps, hold [corner_slack $scene min] ps"
}
report_tns -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area

# the flow's own drop analysis, fed at sign-off's bump points with its sram power
# the kit gives m8 and m9 no resistance, which stops it, so they take m7's 0.401 ohm per square as sign-off does
set_layer_rc -layer M8 -resistance 1.0025E-02
set_layer_rc -layer M9 -resistance 1.0025E-02
set_power_activity -global -activity $ir_activity
set_pdnsim_net_voltage -net VDD -voltage $ir_supply -corner $ir_corner
set config [open $signoff_limits]
set macro_power [regexp -all -inline -line {^macro_mw\.(\S+) = ([0-9.]+)} [read $config]]
close $config
if {$macro_power eq ""} {
    error "final: no macro_mw in $signoff_limits"
}
# macro_mw is drawn on top of the sram's own Liberty power
foreach {-> master milliwatts} $macro_power {
    foreach inst [get_cells -filter "ref_name == $master"] {
        set liberty [lindex [sta::instance_power $inst [sta::find_scene $ir_corner]] 3]
        set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$liberty + $milliwatts / 1000.0}] -corner $ir_corner
    }
}
set config [open $signoff_config]
set sources [read $config]
close $config
foreach {net volts} [list VDD $ir_supply VSS 0] {
    if {![regexp [format {sources\.%s = \[(.*?)\n\]} $net] $sources -> points]} {
        error "final: no sources.$net in $signoff_config"
    }
    set vsrc [open $out/$net.vsrc w]
    foreach {-> x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $points] {
        puts $vsrc "$x, $y, 1, $volts"
    }
    close $vsrc
    analyze_power_grid -net $net -corner $ir_corner -vsrc $out/$net.vsrc \
        -voltage_file $reports/ir_$net.csv -error_file $reports/ir_${net}_errors.rpt
}
