set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out

set kit /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
    set kit $env(PLATFORM_DIR)
}
set libs $kit/lib/NLDM

set_thread_count 8

# standard cells at ss, the first file sets the time unit
foreach vt {RVT LVT} {
    read_liberty -dont_use {*xp*_ASAP7* *x1p*_ASAP7*} [list \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# srams last, their files are in ns
read_liberty [list $libs/fakeram_256x128.lib $libs/fakeram7_256x34.lib]

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/fakeram_256x128.lef \
    $kit/lef/fakeram7_256x34.lef]

# flops in lvt with a scan twin of the same polarity, clock gates from the rtl only
set_dont_use {DFF*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN*_* DFFASRHQNx1_* SDF*_* DHL*_* DLL*_* ICG*_*}

# the lane count is the rtl's, unless the build defines it, and the low-power level adds its clock gates
if {[info exists env(DRAVA_LANES)] && $env(DRAVA_LANES) ne ""} {
    read_rtl -define DRAVA_LANES=$env(DRAVA_LANES)
}
if {[info exists env(DRAVA_LOW_POWER)] && $env(DRAVA_LOW_POWER) ne ""} {
    read_rtl -define DRAVA_LOW_POWER
}
read_rtl -top drava $sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_cell_usage -flat > $out/cell_usage_flat.txt
report_estimate > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/drava.v
write_cell_counts -netlist $out/drava.v -top drava $out/cell_counts.txt
