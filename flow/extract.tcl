source flow/settings.tcl
set corner $env(VIEW_CORNER)
source flow/kit.tcl
read_def $env(EXTRACT_DEF)

source $kit/setRC.tcl
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $env(EXTRACT_SPEF)
