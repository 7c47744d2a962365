R5: supply pins off the grid
============================

The placement gate (``flow/check_place.tcl``) found 22,318 supply pins not
connected to VDD or VSS on the placed database. They belonged to the flops
that the scan stage swapped after the grid was built and to the buffers of
timing repair. ``place.tcl`` now ends with ``global_connect``, and the gate
runs in continuous integration with the check for constraints that match
nothing and for unconstrained endpoints.

The same run gave the scan-enable buffers instance names of their own,
after the scan-shift simulation showed that Verilog simulators refuse a
netlist in which an instance and a net share one name, and set the macro
gaps of R3.

Figures of this run: placed WNS +43.7 ps, routed and extracted SS setup
+48.6 ps, FF hold +13.6 ps after the ECO, 0 router violations, 49%
utilization. The clock report on the final database gave insertion delay
209 ps mean and 234 ps at most with 30.5 ps skew at SS, 175 ps and 22.9 ps
at TT, 144 ps and 20.7 ps at FF, SRAM clock pins included.

The gate was seen to fail on a bad input: with a copy of the functional
constraints that adds a false path from a port that does not exist, the
layout tool's log holds the messages that the gate refuses.
