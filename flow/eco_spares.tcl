source flow/eco_settings.tcl
source flow/kit.tcl
read_db $eco/1_patch.odb

# no spare cells yet, the patched layout passes through
write_db $eco/2_spares.odb
