source flow/settings.tcl
source flow/kit.tcl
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
