source flow/settings.tcl
set eco $build_root/eco
set eco_reports $eco/reports

# patch
set eco_netlist $eco/synth/drava.v
set eco_prefix eco_
# the read mux of the register block gains the two statistics counters (0x010 and 0x014), so every bit of the
# response holding register has a new next-state function; no other register of release 1.0 changes
set eco_changed_registers {u_regs.response_rdata*}
# new gates start in the fast flavour, since the place stage's repair, which met the clock in release 1.0, never
# sees these cones; the route stage's repair may take them back to the slow one
set eco_flavour L
# new flops share a leaf of the clock tree with flops of their own module, at most this many on one leaf
set eco_clock_loads_per_leaf 3

# repair, with the margins of the flow's own eco stage: 15 ps of hold would pad paths of release 1.0 too, whose
# fast-corner hold starts at 10.6 ps
set eco_setup_margin 0
set eco_hold_margin 10
