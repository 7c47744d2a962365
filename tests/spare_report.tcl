source flow/settings.tcl
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}
read_def $env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the spare stage of a new layout on a placed design, and with BREAK set one spare of the first group in a cell of
# another drive, which the mix check must find
source flow/spare_leaves.tcl
source flow/spare_groups.tcl
if {[info exists env(BREAK)]} {
    set inst [$block findInst spare_g00_nand2x1_0]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
}
set spare_report $env(REPORT)
source flow/spare_report.tcl
