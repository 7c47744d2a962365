R7: first whole sign-off run
============================

The first whole run of the sign-off command on the routed design failed
four checks: structure, crossings, electrical and record.

``crossings`` found ``rst_n`` reaching the inputs of 679 registers. The job
and collocated pushes used the port readies, which are gated with the
asynchronously asserted reset, and the predictor gated its internal
job-start and item readies the same way. So the reset that the
specification keeps to port gating reached the job queue, the collocated
fill queue, the builder's job registers and the busy count, the hazard of
review row S1 by another route. The pushes now use the readies before the
gating and the internal channels have none. ``structure`` listed 35 inputs
that the interface specification leaves unread, now listed with their
reasons. ``electrical`` found 152 ports meeting logic with no buffer, and
placement now buffers every port. ``record`` had no figures yet.

The second whole run, on the database that ``make final`` built from commit
f1c4f41 with the RTL frozen, gave::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS drava: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole summary is in ``signoff/drava_summary.txt`` beside this record,
and its figures in ``signoff.csv``. Some of them:

=====================================  ===================================
Item                                   Figure
=====================================  ===================================
setup slack, func, SS / TT / FF        +38.0 / +207.5 / +272.3 ps
hold slack, func, SS / TT / FF         +35.7 / +22.2 / +14.0 ps
setup slack, shift, SS                 +179.6 ps
worst setup path                       ``g_lane[2].u_vfilter`` line store to tap register
clock latency (mean, SS) and skew      231.5 ps and 17.4 ps
port register skew (SS, clk)           12.0 ps (at most 50)
clock slew at TT                       27.9 ps (at most 60)
IR drop VDD / VSS                      1.49% / 2.38% (at most 3), worst at collocated bank 0
power on the workload, TT              78.5 mW, 51.5 mW of it in the SRAMs (estimate)
coverage lines / branches              99.7% / 99.4%
mutants all / control                  30 of 30 / 19 of 20
router violations, DRC, LVS            0, 0 (54,516 markers in rules that stock blocks break), pass
placed cells and utilization           53,610 and 48.9%
=====================================  ===================================

The power and IR figures rest on typical-only SRAM views with 4 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeram7_256x34``, and are
estimates. The DRC deck ran on 83 of the die's 414 windows, as the command
samples them. The one control mutant left alive changes the original bank's
read enable only while the core is in reset, and no port can see it.

The project's own scripts then passed on the same database: scan shift
through all eight chains of the final netlist (3,286 shift cycles), the
four-state reset simulation, the SLVT share (0 of 53,610 cells) and
utilization (48.9%), the clock report (SS 223.7 to 253.0 ps with 29.2 ps
skew, TT 188.5 ps at most, FF 153.3 ps at most, SRAM clock pins included),
and the floorplan check.

The worst setup path at SS, in ``signoff/worst_setup_func_ss.txt``, runs in a
vertical filter from a line-store register through 27 cells of the tap
product (full adders) to a tap register, with 38 ps to spare. The flow's own
table of the ten worst paths after placement of this run is in
``placement/worst_paths_table.txt``. All ten lie in the vertical filters,
with 43.7 to 55.9 ps to spare.

``make signoff`` was then run once more on a clean checkout of commit
4293ea1, with an empty build folder: it rebuilt the design from the RTL to
GDS in its own build, and the sign-off command gave SIGNOFF PASS with 29
checks passed, the record check among them (every recorded figure equal to
``signoff.csv``), and every own check passed. The whole command took 30
minutes on 15 cores.
