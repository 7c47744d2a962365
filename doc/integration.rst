Drava integration notes
=======================

Drava is delivered to the encoder core as a hard macro in ASAP7. The encoder
places it as one block, connects its signal pins at the die edge on M4 to M7,
feeds its supplies from the bump array above on the M9 pins, and times it with
the Liberty models below. Ports, formats and registers are given in the Drava
interface specification. These notes describe release 1.2, a metal-only fix
on the routed layout of release 1.1, which is a functional ECO on the routed
layout of release 1.0. Section Changes since release 1.1 gives what the fix
changed, with figures from run R16 (``make signoff SIGNOFF_FLAGS=--record`` on
commit 1f530e3), which built the three layouts, judged the fixed one with the
sign-off command, wrote the views from it and ran the project's own checks on
it. The other sections were written for release 1.1 and give figures of run
R14 (``make signoff`` at commit 96d8e6d) on the ECO's routed database
(``build/eco/final.odb``), or of the run that they name. R16 found the same
values for the clock report, the drop, the port budgets to 0.1 ps and the
pins, and a paragraph says where release 1.2 differs. A figure that neither
release changed may name run R10, the release 1.0 layout built by ``make
final`` at commit 3c901ed. Release 1.0 (commit cce4249, run R11) rebuilt that
layout with the same final DEF and sign-off figures.

Release 1.3 adds a second speed grade, ``drava_1200``, the same RTL hardened
with ``clk`` at 1.2 GHz for the encoder's faster product bin, and release 1.4
lays it out again with spare cells and adds the four-lane derivative
``drava_l4``. Release 1.5 lays both out again with fewer hold buffers, on
the same outlines and pins, and signs off the derivative. Their netlists,
SPEF and timing models change, their LEF does not, and the 1.0 GHz layout of
release 1.2 is unchanged. The sections Speed grade of 1.2 GHz and Four-lane
derivative give what each shares with release 1.2 and what differs, and every
other section describes the 1.0 GHz layout of release 1.2.

Release 1.7 times every level flat in a harness of the encoder side (section
Flat timing in the encoder), writes the SPEF and timing models of every level
from the extraction that sign-off judges, states how the models are derated,
and lays the grade out again with four hold buffers. The layouts of the other
three levels and every LEF are unchanged.

Views
-----

``make views`` writes the views into ``build/views`` from the routed database
of the newest release (``build/metal/final.odb``), and ``make check-views``
compares them with the layout. ``make signoff`` runs both on the database that its sign-off
run judges.

==========================  ==========================================================
File                        Content
==========================  ==========================================================
``drava.gds``               layout, the flow's merged GDS (``final.gds``)
``drava.lef``               abstract with pins, supply pins and obstructions
``drava_ss.lib``            functional timing model at SS, 0.63 V, 100 C
``drava_tt.lib``            functional timing model at TT, 0.70 V, 25 C
``drava_ff.lib``            functional timing model at FF, 0.77 V, 0 C
``drava_shift_ss.lib``      scan shift timing model at SS
``drava_shift_ff.lib``      scan shift timing model at FF
``drava.v``                 netlist without fill, decap and tap cells (``final.v``)
``drava_CORNER.spef``       parasitics of the routed layout, one file a corner
``drava_CORNER.sdc``        functional constraints as read at that corner
``drava_shift_CORNER.sdc``  scan shift constraints as read at SS and at FF
``rtl/``                    the RTL of the release, ``rtl/`` of the repository, with
                            ``SHA256SUMS``
==========================  ==========================================================

Each model lies in a library named after its file (``drava_ss`` to
``drava_shift_ff``), and every model describes the cell ``drava``. The views
are written by ``flow/views.tcl``, once for each corner and mode
(``VIEW_CORNER`` = ``SS``, ``TT`` or ``FF``, ``VIEW_MODE`` = ``func`` or
``shift``), in a session that loads only that corner's cell libraries. A model
written with several corners loaded can take the slow corner's
clock-to-output into the fast view, which hides hold violations at the top.
Since release 1.7 the SPEF is OpenROAD's extraction of the final DEF with the
kit's rules (``flow/extract.tcl``), which is the extraction that sign-off
judges, and both sessions of a corner write their model on it. The layout
tool's own extraction, which earlier releases delivered, read the scan hops'
hold at FF up to 2.2 ps higher than sign-off (run R38). The kit has one set
of extraction rules, so the three SPEF files hold the same parasitics.

The models are made from the constraints of their mode
(``constraints/func.sdc`` or ``constraints/shift.sdc``) without the
``set_driving_cell`` lines, because the model writer counts the driving cell
of the clock port into every arc. The encoder's own drivers take that place.
The OCV derates of the constraints (5% on cells and wires, 10% on the SRAMs)
are part of the models' setup and hold arcs and of their clock tree paths.
The clock-to-output and combinational arcs are nominal: the encoder's
cell-delay derate of 5% early and late must apply to them, as it applies to
any cell, and no check derate may apply to the model. With that derate every
port's slack with the model lies within 2 ps on the optimistic side of flat
timing (run R39), where without it the outputs were up to 30 ps optimistic
(run R38). Each input pin's capacitance range runs from the lumped load that
gives the budgets' port driver (``BUFx4_ASAP7_75t_R``) its early delay into
the extracted port net, for hold, to the whole net, for setup
(``flow/view_pins.tcl``), because a lumped pin made the driver up to 3.6 ps
slower than flat timing does. The port budgets refer to the register nearest the
mean clock arrival at each corner, so the resolved constraints differ between
corners and are delivered once a corner. The functional models hold
``scan_en`` and ``test_mode`` at 0 and the shift models hold them at 1.

The SRAM macros have a typical Liberty view only, which every corner uses.
Every arc that passes an SRAM is therefore an estimate.

Speed grade of 1.2 GHz
----------------------

The grade ``drava_1200`` is the RTL of release 1.2 laid out afresh with
``clk`` at 0.833 ns at SS. ``make GRADE=1200 final`` builds it in
``build/flow_1200`` and ``make GRADE=1200 views`` writes its views into
``build/views_1200``, under the same file names as the 1.0 GHz views. Release
1.4 laid the grade out again with spare groups and with the hold repair and
scan chains of section Hold repair of the specification, and release 1.5
lays it out again with the port hold repair of that section. The figures
below come from the sign-off run of the release 1.5 layout and its own checks
in run R32 (``runs/r32_signoff.rst``), or from the run that they name. The
layouts of releases 1.3 (runs R20 and R22) and 1.4 (R27 and R28) are
replaced.

Release 1.7 delivers the grade's layout after a hold ECO on the layout of
releases 1.5 and 1.6 (``make GRADE=1200 hold-eco``, in
``build/flow_1200/hold_eco``). On sign-off's parasitics the grade's worst
scan hop had 0.87 ps of hold at FF, less than the 1 ps that the block keeps
above its loss in flat timing at the encoder. The stage repaired every
endpoint to 3 ps on those parasitics with four ``BUFx2_ASAP7_75t_R`` on four
scan hops, moved no cell, and left the pins, outline, spares, clock tree and
every other figure below as they were, but for 51,226 standard cells and
1,569 hold buffers (run R39). The views, netlist, SPEF and GDS of release 1.7
come from that layout, and the LEF is unchanged.

The encoder can put the grade in the place of release 1.2 without other
change of its floorplan. These are the same as in release 1.2:

* the outline, every pin's layer, shape and place, the pin order and the
  supply pins: the sign-off frozen check holds the grade's DEF to the release
  1.2 layout, and ``make GRADE=1200 check-lef-pins`` found the two LEFs equal
  in outline and in all 650 pins, with no other line of the macro differing
  (R32),
* the ports, registers and behaviour of the Drava interface specification,
  the throughput and the read latency,
* the bump positions, the supply grid and the reset scheme,
* the port budgets, the same absolute delays against the block's mean
  ``clk`` arrival, and ``hclk`` at 2.5 ns.

These differ, and the encoder must time the grade with its own views:

==========================================  ===================  ===================
Figure                                      Release 1.2          ``drava_1200``
==========================================  ===================  ===================
``clk`` period                              1.0 ns               0.833 ns
block's share of a 400 ps input budget      570 ps               403 ps
block's share of a 450 ps input budget      520 ps               353 ps
block's share of a 500 ps output budget     470 ps               303 ps
crossing and ``rst_n`` bounds               1.0 ns               0.833 ns
``clk`` minimum period in the models, SS    959.4 ps             791.5 ps
``clk`` minimum period in the models, FF    531.8 ps             443.7 ps
mean ``clk`` arrival, SS / TT / FF          222.9 / 167.4 /      215.8 / 163.2 /
                                            136.8 ps             134.3 ps
largest insertion delay, SS                 245.4 ps             235.4 ps
skew, SS (clock report)                     28.4 ps              26.7 ps
power, workload at TT (estimate)            78.65 mW             89.06 mW
IR drop VDD / VSS (estimate)                1.01% / 1.22%        1.08% / 1.36%
standard cells, of them SLVT                53,134, none         51,222, 3,000
hold buffers                                4,440                1,565
scan chains 0 to 6 / 7                      1,511 or 1,512 / 88  1,512 / 88
spare cells                                 500 unused           510, 34 groups
==========================================  ===================  ===================

The clock report (``make GRADE=1200 clock-report
CLOCK_LAYOUT=build/flow_1200/final.odb``) measured the grade's ``clk`` tree
as follows. Its mean arrival is 7.1 ps earlier than release 1.2's at SS, so
an encoder balanced to release 1.2 must move its balance point to the grade's
mean when it places the grade.

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      208.7     215.8      235.4     26.7       229 to 235
TT      156.7     163.2      179.7     23.1       175 to 180
FF      127.2     134.3      149.3     22.1       144 to 149
======  ========  =========  ========  =========  ===========

The block's share of each port path is smaller at 1.2 GHz. The worst port
paths by class, from ``make path-classes CLASS_LAYOUT=build/flow_1200/final.odb``
on the R32 database with its own extraction, are +56.0 ps from the inputs to
``clk`` registers and +31.5 ps from ``clk`` registers to the outputs at SS,
and +8.6 ps and +40.4 ps of hold at FF. The sign-off run found +36.5 ps of
setup at SS and +0.9 ps of hold at FF over all paths, the latter on a scan
chain hop of the sequencer, the port registers within 18.1 ps of the mean
arrival, and the ``hclk`` to ``clk`` crossing into the read-data register at
+69.3 ps in scan shift against its bound of 0.833 ns. The worst input port
path is +62.2 ps at SS, from ``org_valid`` into the original fill queue,
where release 1.4 had +6.0 ps from ``win_data[118]`` through six hold
buffers.

The grade's scan chains are stitched by its own placement, the flops of each
clock branch together, so their order and end flops differ from release
1.2's, and the STATUS.RECIP_REFUSED flop is an ordinary scan flop in one of
them. Every chain shifted 144 pattern bits
without error (``make GRADE=1200 scan-shift SCAN_NETLIST=build/flow_1200/final.v``
in R32). Only the two flops of the reset synchronizer stay outside the
chains.

=====================  =====  ======  =========
Chain                  Clock  Flops   Inversion
=====================  =====  ======  =========
0 to 6                 clk    1,512   even
7                      hclk   88      even
=====================  =====  ======  =========

Since release 1.4 the grade holds 510 spare cells in 34 groups, with the mix
of section Spare cells, placed by its clock-tree stage by the rule of the
four-lane derivative below, so that a later fix of the grade can be made in
metal alone. The stage's report (``build/flow_1200/reports/5_spares.txt``)
gives every group's place and nearest leaf nets.

Four-lane derivative
--------------------

The derivative ``drava_l4`` is the RTL of ``rtl/`` with four interpolation
lanes (the ``DRAVA_LANES`` define set to 4), laid out at 1.0 GHz at SS in its
own smaller outline, for the encoder's lower-cost product. ``make
DRAVA_LANES=4 final`` builds it in ``build/flow_l4`` and ``make DRAVA_LANES=4
views`` writes its views into ``build/views_l4``, under the file names of the
1.0 GHz views. Release 1.5 lays it out again with the port hold repair of
section Hold repair of the specification, on the same outline and pins. The
figures below come from the derivative's sign-off run and own checks in run
R32 (``runs/r32_signoff.rst``), or from the run that they name. With the
testbench's mid-traffic reset wait scaled to the lane count (run R30), the
sign-off command passed every bench run, gate-level simulation, coverage and
mutants at four lanes.

These are the same as in release 1.2:

* the ports, port names, registers and behaviour of the Drava interface
  specification, and the read latency of seven cycles,
* the clocks, modes, port budgets against the block's mean ``clk`` arrival,
  ``hclk`` at 2.5 ns and scan shift at 100 MHz,
* the pin edges, the order of every interface's pins and the pin layers, the
  macro row and its orientations, the supply layers and the reset scheme.

These differ, and the encoder must place and time the derivative with its
own views:

==========================================  ===================  ===================
Figure                                      Release 1.2          ``drava_l4``
==========================================  ===================  ===================
interpolation lanes                         8                    4
cycles a 16x16 CU, workload (limit)         2,155 (2,300)        4,295 (4,600)
die                                         224.64 x 170.64 um   212.976 x 162.0 um
core, from (4.32, 4.32) um                  216.0 x 162.0 um     204.336 x 153.36 um
pin spacing within an interface             0.32 um              0.256 um
mean ``clk`` arrival, SS / TT / FF          222.9 / 167.4 /      219.4 / 163.9 /
                                            136.8 ps             133.4 ps
largest insertion delay, SS                 245.4 ps             241.2 ps
skew, SS (clock report)                     28.4 ps              29.2 ps
power, workload at TT (estimate)            78.65 mW             70.59 mW
IR drop VDD / VSS (estimate)                1.01% / 1.22%        1.01% / 1.30%
standard cells, of them SLVT                53,134, none         39,696, none
hold buffers                                4,440                1,691
scan chains 0 to 6 / 7                      1,511 or 1,512 / 88  1,169 or 1,170 / 88
spare cells                                 500 unused           525, 35 groups
bump pads VDD / VSS, crossings taken        12 / 12, 108 / 108   12 / 12, 108 / 88
==========================================  ===================  ===================

The pins lie on the same edges and layers and in the same order as in
release 1.2, at their own places on the smaller edges:

=============  =======================================  =====  ==============================
Edge           Interface                                Pins   Span and layer
=============  =======================================  =====  ==============================
north          original fill, ``org_*``                 138    x 41.42 to 76.50 um, M7
north          window fill, ``win_*``                   140    x 106.70 to 142.29 um, M7
west           CU job, ``job_*``                        130    y 18.13 to 51.15 um, M6
west           collocated fill, ``col_*``               66     y 54.48 to 71.12 um, M6
east           result, ``res_*``                        66     y 13.52 to 30.16 um, M6
south          scan                                     18     x 32.72 to 37.07 um, M7
south          AHB-Lite with ``hclk`` and ``hresetn``   88     x 92.88 to 115.15 um, M7
south-west     ``clk``, ``rst_n``                       2      x 12.24 um (M7), 12.25 um (M5)
=============  =======================================  =====  ==============================

The bump array keeps its pitch and its place against the block's lower-left
corner, at the pad centres of section Power that fall on the smaller grid:
VDD at x = 17.82, 71.82, 125.82 and 179.82 um and y = 17.82, 71.82 and
125.82 um, VSS at x = 44.82, 98.82, 152.82 and 206.82 um and y = 44.82, 98.82
and 152.82 um. The VSS pads of the east column and the north row lie partly
beyond the grid, and the analysis took them at the crossings of their straps
inside it, 88 points in all. The drop figures hold only with the bumps there.

The clock report (``make DRAVA_LANES=4 clock-report
CLOCK_LAYOUT=build/flow_l4/final.odb``) measured the derivative's ``clk``
tree as follows. Its mean arrival at SS is 3.5 ps earlier than release 1.2's.

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      212.0     219.4      241.2     29.2       236 to 241
TT      157.4     163.9      181.8     24.3       176 to 182
FF      125.6     133.4      150.0     24.4       143 to 150
======  ========  =========  ========  =========  ===========

The sign-off run found +32.3 ps of setup at SS and +3.1 ps of hold at FF
over all paths, +150.9 ps of setup in scan shift, and the port registers
within 18.1 ps of the mean arrival. The derivative's scan chains are stitched
within one clock branch each (the ungated tree and the subtrees of the two
clock gates), cut into seven chains of equal length on ``clk``. Every chain
shifted 144 pattern bits without error (``make DRAVA_LANES=4 scan-shift
SCAN_NETLIST=build/flow_l4/final.v``). Only the two flops of the reset
synchronizer and the 35 spare flops stay outside the chains.

=====================  =====  ======  =========
Chain                  Clock  Flops   Inversion
=====================  =====  ======  =========
0 to 5                 clk    1,169   odd
6                      clk    1,170   even
7                      hclk   88      even
=====================  =====  ======  =========

The derivative's 35 spare groups have the mix of section Spare cells, and
were placed by its clock-tree stage: one in each tile of an 8 x 6 cut of the
core whose centre lies on a row outside the macro row within 20 um of a
``clk`` leaf pin (25 groups), and ten more beside the control logic. The
stage's report (``build/flow_l4/reports/5_spares.txt``) gives every group's
place and the leaf nets nearest its flop, each within 20 um of a ``clk``
leaf net.

Low-power level
---------------

The level ``drava_lp`` is the RTL of ``rtl/`` with the clock gates of the
``DRAVA_LOW_POWER`` define, laid out at 1.0 GHz at SS on the outline, ports,
pin shapes, pin layers and pin order of release 1.2, for an encoder that
needs the throughput of release 1.2 at less power. ``make DRAVA_LOW_POWER=1
final`` builds it in ``build/flow_lp`` and ``make DRAVA_LOW_POWER=1 views``
writes its views into ``build/views_lp``, under the file names of the 1.0 GHz
views. Its LEF has the outline and the 650 pins of release 1.2 (``make
DRAVA_LOW_POWER=1 check-lef-pins``), so it drops into the place of release
1.2. The figures below come from the level's sign-off run and own checks in
run R35 (``runs/r35_low_power_signoff.rst``).

These are the same as in release 1.2: the ports, registers and behaviour of
the Drava interface specification, the read latency of seven cycles, the
cycle figure, the clocks, modes, port budgets and scan ports, the outline,
pins, macro row and supply pins, and the reset scheme. Every output of the
block equals that of release 1.2 on every edge of the bench's runs (``make
DRAVA_LOW_POWER=1 clock-gates``). These differ:

==========================================  ===================  ===================
Figure                                      Release 1.2          ``drava_lp``
==========================================  ===================  ===================
clock gates (ICG cells)                     2                    29, nine of them in
                                                                 front of the SRAMs
``clk`` sinks behind a gate                 6,679 of 10,595      9,910 of 10,595
mean ``clk`` arrival, SS / TT / FF          222.9 / 167.4 /      243.7 / 183.4 /
                                            136.8 ps             149.8 ps
largest insertion delay, SS                 245.4 ps             268.3 ps
skew, SS (clock report)                     28.4 ps              37.5 ps
SRAM clock pins, SS                         235 to 245 ps        261 to 267 ps
power, workload at TT (estimate)            78.65 mW             54.11 mW
IR drop VDD / VSS (estimate)                1.01% / 1.22%        0.82% / 0.63%
standard cells, of them SLVT                53,134, none         51,312, none
hold buffers                                4,440                1,947
spare cells                                 500 unused           510, 34 groups
==========================================  ===================  ===================

The encoder must balance its tree to the level's mean ``clk`` arrival, 20.8
ps later at SS than release 1.2's, because the port budgets count from it.
Most of the tree now stands behind gates: below the two gates of the RTL and
the 18 gates in front of rarely loaded registers the tree builder grows its
own subtrees, and each SRAM is clocked through its own gate, which stands
beside the macro's clock pin in the place of the buffer of release 1.2 and is
fed from the nearest ungated leaf net. The clock report (``make
DRAVA_LOW_POWER=1 clock-report CLOCK_LAYOUT=build/flow_lp/final.odb``)
measured every register and SRAM clock pin, 852 of them behind the gates of
the second level in the builder:

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      230.8     243.7      268.3     37.5       261 to 267
TT      171.2     183.4      207.4     36.2       196 to 207
FF      137.3     149.8      174.7     37.5       159 to 175
======  ========  =========  ========  =========  ===========

The sign-off run found +34.5 ps of setup at SS and +3.1 ps of hold at FF,
+169.3 ps of setup in scan shift, and the 1,770 port registers within
21.9 ps of the mean arrival (the gates are not port registers). Every gate
is open in scan shift, because its test enable is ``scan_en``, so the shift
paths see the ungated tree. The scan chains are stitched within one clock
branch each and cut into seven chains of 1,512 flops on ``clk`` and one of
88 on ``hclk``, and each shifted 144 pattern bits without error (``make
DRAVA_LOW_POWER=1 scan-shift SCAN_NETLIST=build/flow_lp/final.v``). The two
flops of the reset synchronizer and the 34 spare flops stay outside the
chains. A scan pattern's capture cycle clocks the gated registers only where
their gate's enable is high, as in functional mode.

The 34 spare groups have the mix and places of release 1.2's, placed by the
level's clock-tree stage. Since most leaf nets are now gated, the stage's
report (``build/flow_lp/reports/5_spares.txt``) gives the nearest ungated
``clk`` leaf net of each group beside the nearest gated one. A metal fix that
needs a free-running clock takes a spare flop near an ungated leaf net, of
which some groups have one within 2 um and others only within 47 um.

The power figure rests on the kit's typical SRAM view, which charges 1.345 pJ
on every clock edge of an SRAM whether it is accessed or not. The SRAM gates
stop those edges on idle cycles and take the SRAMs' Liberty power from 25.55
mW to about 8.4 mW. A compiled SRAM whose view charges an idle edge less
would show a smaller saving, so this saving and the level's figure are
estimates. The specification's allowance of 4 mW for each 256x128 macro and
1.5 mW for each 256x34 macro stays in the figure unchanged.

Changes since release 1.1
-------------------------

Release 1.2 adds STATUS[1] RECIP_REFUSED, a sticky flag of RECIP writes that
the block refused while a job was open, cleared by writing 1 to it. The
Drava interface specification defines it in its Registers section. The
firmware reads it after loading a table, because the fabric bridge posts
writes and hides their ERROR. Nothing else in the function changed.

The fix is made in the metal layers alone with ten spare cells of release
1.1, listed in the specification's section Fix of release 1.2: the spare flop
of ``spare_g28`` holds the flag, and gates of ``spare_g03``, ``spare_g26`` and
``spare_g28`` form its next state and its read path. No cell was added,
removed, moved or resized, and 21 nets were routed again on M2 to M4 (the
frozen check of R16). The mask layers V1 to V4 and M2 to M5 changed, and
every base layer, M1, V5 to V9 and M6 to M9 are the same as in release 1.1.

============================================  =========================================================
View                                          Release 1.2 against release 1.1
============================================  =========================================================
``drava.gds``                                 new, V1 to V4 and M2 to M5 changed
``drava.lef``                                 byte-identical to the LEF of release 1.1
``drava.v``                                   new, ten spare cells connected, nets named
                                              ``u_regs.recip_refused_*``
``drava_CORNER.spef``                         new, 21 nets changed
``drava_*.lib``                               new, the same 2,470 timing tables, values moved by at most
                                              0.07 ps
``drava_CORNER.sdc``, ``drava_shift_*.sdc``   new, the clk reference register of the port budgets moved
``rtl/``                                      new in the views, the RTL of release 1.2
============================================  =========================================================

The encoder must take the GDS, netlist, parasitics, models and constraints of
release 1.2 together. The outline, pins, pin order and supply pins are those
of release 1.1, and the LEF written from the 1.2 database in R17 equals, byte
for byte, the one written from the 1.1 database. The models were compared at every corner and mode with models
written by ``flow/views.tcl`` from the 1.1 database (``build/eco/final.odb``)
in R16. The port budgets refer to the register nearest the mean ``clk``
arrival, and the one more sink moved that register at each corner (at SS from
``u_predictor.g_lane[2].u_vfilter.tap1[0]`` to ``u_builder.umve1_sum_x[7]``),
while the budgets moved by less than 0.1 ps.

The flag's flop keeps its spare instance name, ``spare_g28_sdfhx1_0``, because
a metal-only fix cannot rename a cell. Its output net is
``u_regs.recip_refused_flag_n`` and it pairs with the register
``u_regs.recip_refused_flag`` of the RTL. It is clocked from
``clknet_leaf_75_clk`` and stays outside the scan chains. Flat timing of the
netlist sees it as a register of ``clk`` and times it, and the other 33 spare
flops still as registers without a clock.

Changes since release 1.0
-------------------------

Release 1.1 adds two read-only statistics registers, BUSY_CYCLES at offset
0x010 and CONFLICT_CYCLES at 0x014. The Drava interface specification defines
them in its Registers section. The release also adds 510 spare cells in 34
groups for later metal-only fixes, which are listed under Spare cells below.
The read mux of the register file was built anew for the two registers, and
the 543 gates of the old one were removed.

The block's outline, signal pins, pin order and supply pins are those of
release 1.0, and the LEF is byte-identical to the LEF of release 1.0. The
frozen check of the sign-off command compared the R14 layout with the final
DEF of release 1.0. It found no change of ports, pins, pin order, outline,
placement or clock tree except at the cells that it was told to pass over,
which are the new registers, the spare cells and the 543 removed gates. No
cell of release 1.0 moved or changed size. The ECO stage's own count
(``build/eco/reports/changes.txt``, fill cells left out) gives 1,524 cells
added, the spares among them, and 543 removed. The frozen check counts 1,490
added, 34 fewer, which is the number of the spares' ``TIEHIx1`` cells, whose
outputs are open.

===================================  ===========  ===========
Figure                               Release 1.0  Release 1.1
===================================  ===========  ===========
placed standard cells                52,153       53,134
standard cell area (um2)             8,344        8,465
utilization                          48.61%       48.95%
``clk`` sinks in the clock report    10,528       10,594
flops in the scan chains             10,605       10,671
===================================  ===========  ===========

The release 1.0 column is from runs R10 and R11, which built the same layout.
The release 1.1 column is from R14, with the cell count and utilization from
``make check-targets`` on ``build/eco/final.def`` and the cell area from the
sign-off report.

The netlist, the parasitics, the GDS and the timing models are new, and the
encoder must take all of them together with the unchanged LEF. The 1.0 models
were written again from the release 1.0 layout and give the figures that
these notes quoted from R10. Compared with them at 20 ps transitions and a
10 fF load, each of the five 1.1 models has the same 648 pins and the same
1,235 arcs as its 1.0 model, and only the values of the arcs moved. The table
gives the change from 1.0 to 1.1 in the functional model at SS, over every
setup, hold and clock-to-output time of each interface.

==========================================  =============  =============  ============
Ports                                       Setup (ps)     Hold (ps)      Output (ps)
==========================================  =============  =============  ============
job inputs, ``job_ready``                   -1.6 to +7.0   -5.9 to +8.9   +0.3 to +2.3
collocated inputs, ``col_ready``            -0.1           +0.1 to +0.2   +0.1 to +0.3
window inputs, ``win_ready``                -0.1           +0.1 to +0.2   +0.2 to +2.9
original inputs, ``org_ready``              -0.1           +0.1 to +0.2   +0.2 to +3.0
``res_ready``, ``res_valid``, ``res_data``  -1.3 to -0.3   +0.4           +0.5 to +4.8
AHB with ``hresetn``                        -0.5 to 0.0    0.0 to +0.5    -0.7 to +2.8
``scan_in[6:0]``, ``scan_out[6:0]``         -7.3 to +20.8  -23.2 to +6.8  +0.1 to +8.3
``scan_in[7]``, ``scan_out[7]``             0.0            0.0            +0.7 to +0.8
==========================================  =============  =============  ============

The arcs from ``rst_n`` grew by 0.1 to 0.2 ps, or by 4.2 to 4.7 ps to
``res_valid``. The minimum period of ``hclk`` grew by 2.7 ps, and the clock
tree paths of ``clk`` by 0.1 to 0.2 ps. The inputs of scan chains 4 to 6
moved most, up to 23.2 ps on ``scan_in[5]``, and these chains now begin at
flops of the new registers. At FF every change is smaller, at most 13.7 ps,
and the shift models changed as the functional ones did.

Outline
-------

The origin is the lower-left corner of the die. The LEF has the die size and
no offset.

=============  ==================================  =====================
Item           Extent (um)                         Size (um)
=============  ==================================  =====================
die            (0, 0) to (224.64, 170.64)          224.64 x 170.64
core           (4.32, 4.32) to (220.32, 166.32)    216.00 x 162.00
=============  ==================================  =====================

Every routing layer from M1 to M9 is obstructed over the whole die, as are the
threshold-voltage layers. Nothing of the encoder may be routed across the
block. Its signals end at the pins on the die edge, and its supplies connect
from above to the M9 pins.

Pins
----

The 648 signal pins lie on the die edge. Every interface is one group in bit
order, its valid and ready first and then each bus from bit 0 up, so that the
encoder can route each bus as one ordered group. Bit 0 is the southernmost
pin of a group on the west and east edges and the westernmost on the north and
south edges. Pins on the north and south edges are on M5 or M7, and pins on
the east and west edges on M4 or M6. Each pin shape is the router's own,
0.024 to 0.032 um wide and 0.069 to 0.084 um deep, so the encoder's wire must
meet it at the edge on the same layer. Pins stand 0.32 um apart. Spans are the
pin centres along the edge. The spans and shapes were read on the release 1.0
layout in run R10, and they hold for release 1.1, whose LEF is the same. In
R14 the check of the views found 278 pins on the north edge, 108 on the
south, 66 on the east and 196 on the west, with ``clk``, ``rst_n`` and
``hclk`` where the table places them.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 40

   * - Edge
     - Interface
     - Pins
     - Span (um) and layer
   * - north
     - original fill, ``org_valid``, ``org_ready``, ``org_addr``, ``org_data``
     - 138
     - x 32.66 to 76.50, M7
   * - north
     - window fill, ``win_valid``, ``win_ready``, ``win_addr``, ``win_data``
     - 140
     - x 104.02 to 148.50, M7
   * - west
     - CU job, ``job_valid``, ``job_ready``, ``job_data``
     - 130
     - y 15.70 to 56.98, M6
   * - west
     - collocated fill, ``col_valid``, ``col_ready``, ``col_data``
     - 66
     - y 58.90 to 79.70, M6
   * - east
     - result, ``res_valid``, ``res_ready``, ``res_data``
     - 66
     - y 19.22 to 40.02, M6
   * - south
     - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - x 24.98 to 30.42, M7
   * - south
     - AHB-Lite, ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hwdata``,
       ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, in
       that order
     - 88
     - x 75.86 to 103.70, M7
   * - south-west corner
     - ``clk``, ``rst_n``
     - 2
     - x 12.16 (M5) and 12.18 (M7) on the south edge

The inputs that the block never reads stand in their buses like the other
bits and must still be driven at the top. They are the reserved fields
``job_data[7:6]`` and ``col_data[63:44]``, the ignored address bits
``ahb_haddr[1:0]``, ``ahb_htrans[0]`` (NONSEQ and SEQ are served alike) and
``ahb_hwdata[31:22]``, which no register holds.

Clocks
------

``clk`` enters on the south edge 12.16 um from the south-west corner, where the
encoder's clock spine ends. ``hclk`` enters on the south edge at x = 75.86 um.
The two clocks are asynchronous to each other. The encoder must deliver each
clock at its pin with a transition of at most 50 ps (10 to 90%) at SS. The
block was timed flat with exactly that transition at every level (section
Flat timing in the encoder).

The clock report on the ECO layout (``make clock-report
CLOCK_LAYOUT=build/eco/final.odb``, run by ``make signoff`` in R14) measured
the latency of ``clk`` from its pin to all 10,594 rising-edge sinks, the nine
SRAM clock pins and the new registers among them. On the layout of release
1.2 (R16) it found 10,595 sinks, the flag's flop among them, and the same
figures. The latency of a sink is
the midpoint of its early and late arrival.

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      217.0     222.9      245.4     28.4       235 to 245
TT      161.3     167.4      185.7     24.4       175 to 186
FF      129.3     136.8      152.9     23.5       143 to 153
======  ========  =========  ========  =========  ===========

The specification's limits are 350 ps of insertion delay and 80 ps of skew at
every corner. The models carry the insertion delay as a clock tree path from
the clock pin, for the encoder's tree to balance against. At a 20 ps
transition on ``clk`` the late path is 246 ps (rise) at SS and 155 ps at FF,
and on ``hclk`` 59 ps at SS and 39 ps at FF (``drava_ss.lib``,
``drava_ff.lib``). The models also give the block's own minimum period.

=====  ===========  ===========  ===========
Clock  SS (ps)      TT (ps)      FF (ps)
=====  ===========  ===========  ===========
clk    959.4        681.1        531.8
hclk   590.7        405.2        302.5
=====  ===========  ===========  ===========

Port budgets
------------

The port budgets of the interface specification count from the mean clock
arrival at the block's registers, not from the clock pin. The block was closed
with each input delay and output delay set against the register nearest that
mean (``at_mean_arrival`` in the functional constraints). At SS that mean is
about 223 ps after the ``clk`` pin (222.9 ps in the clock report above, whose
sinks include the nine SRAM clock pins). The encoder's registers on a port
path must therefore be clocked close to the block's mean arrival. The
sign-off bound on the spread of port registers around the mean is 5% of the
period or 30 ps.

The models give every setup, hold and clock-to-output time from the clock pin,
with the block's insertion delay included. The table lists the worst values of
each interface, read from the models at 20 ps transitions and a 10 fF load.
Setup is the largest, hold the largest and clock-to-output the range over the
interface's outputs.

.. list-table::
   :header-rows: 1
   :widths: 26 8 11 11 11 11 11 11

   * - Interface
     - Clock
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
     - Output SS (ps)
     - Output FF (ps)
   * - job inputs, ``job_ready``
     - clk
     - 165
     - 142
     - 79
     - 103
     - 425 to 483
     - 237 to 268
   * - collocated inputs, ``col_ready``
     - clk
     - 127
     - 139
     - 50
     - 102
     - 394 to 515
     - 226 to 289
   * - window inputs, ``win_ready``
     - clk
     - 151
     - 129
     - 62
     - 94
     - 475 to 576
     - 270 to 325
   * - original inputs, ``org_ready``
     - clk
     - 215
     - 156
     - 87
     - 106
     - 439 to 580
     - 254 to 322
   * - ``res_ready``, ``res_valid``, ``res_data``
     - clk
     - 136
     - 47
     - 47
     - 54
     - 372 to 519
     - 210 to 294
   * - AHB with ``hresetn``
     - hclk
     - 283
     - -12
     - 137
     - 6
     - 216 to 369
     - 117 to 192
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - -26
     - 158
     - -36
     - 102
     - 330 to 424
     - 196 to 247
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 61
     - -12
     - 24
     - 3
     - 208 to 220
     - 118 to 122

Apart from the clocks, the inputs without arcs are ``scan_en`` and
``test_mode``, held at 0 in the functional mode, and the 35 unread inputs
listed above. Inputs on a ``clk`` interface may switch no earlier than the
hold time after the ``clk`` edge at the block's pin, which the encoder's
registers meet when they are clocked near the block's mean arrival.

Power
-----

The supply pins are the block's M9 straps, 2.0 um wide and running the full
core height (y = 4.311 to 166.329 um). VDD has 35 straps from x = 10.82 to
216.82 um and VSS 36 straps from x = 7.82 to 219.82 um, every strap of a net
6.0 um from the next, with the two nets alternating 3.0 um apart. M8 holds the
crossing straps below them and is part of the obstruction.

The block is fed by the encoder's bumps above it. Each rail has a square array
at a 54 um pitch, and the VSS array is offset by half a pitch in x and y. The
positions below are the pad centres in the block's own coordinates. The
analysis took each pad of about 16 um as the nine crossings of its net's M8
and M9 straps within 6 um of the centre (the ``[power]`` sources of the
sign-off configuration). The drop figures below hold only with the bumps at
these positions relative to the block's origin.

=====  ===================================  ============================
Rail   x (um)                               y (um)
=====  ===================================  ============================
VDD    17.82, 71.82, 125.82, 179.82         17.82, 71.82, 125.82
VSS    44.82, 98.82, 152.82, 206.82         44.82, 98.82, 152.82
=====  ===================================  ============================

The static IR drop limit of the block is 3% of the supply on each rail,
counted from the bump points on M9 to the cell rails (21 mV at the typical
0.70 V). The specification's power grid section shares it out inside the
block. The drop of the encoder's grid and bumps above M9 adds to the block's
own and must be budgeted at the encoder level.

Sign-off's drop analysis in R14 fed the block at those bump points at the
typical corner and 0.70 V, with the activity of the workload run, 78.7 mW in
all. Each SRAM drew its Liberty power and, on top of that, 4 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeram7_256x34`` (51.6 mW for the
nine SRAMs). These SRAM power and IR figures are estimates, because the SRAM
views are typical only. The worst drops on both rails are the same as in
R10.

=====  ================  =================  ===============================
Rail   Worst drop (mV)   Share of 0.70 V    Place
=====  ================  =================  ===============================
VDD    7.04              1.01%              north end of the channel
                                            between window banks 0 and 2
                                            (76.36, 166.05 um)
VSS    8.51              1.22%              collocated bank 0, at the west
                                            edge (8.79, 145.10 um)
=====  ================  =================  ===============================

The final stage of the ECO has its own analysis (``build/eco/logs/final.log``
in R14). It runs at the same corner, supply and bump points with 0.2
transitions a cycle on every net but the clocks, which gives 85.2 mW in all.
It read 10.9 mV (1.56%) on VDD and 9.43 mV (1.35%) on VSS for the same
layout. These figures are estimates too.

Resets
------

``rst_n`` may be asserted at any time, without reference to ``clk``. It must
stay low for at least three ``clk`` cycles with ``clk`` running. Its release
passes a two-stage synchronizer, and its spread into the block is bounded to
one core period. In the models ``rst_n`` has a setup check against ``clk``
(16 ps at SS) and no hold check, and it reaches the five readies and output
valids (``job_ready``, ``col_ready``, ``win_ready``, ``org_ready`` and
``res_valid``) without a clock, in 207 to 320 ps at SS and 102 to 170 ps at
FF. These five outputs fall as soon as ``rst_n`` falls.

``hresetn`` may be asserted asynchronously, as AHB-Lite allows, and must be
released synchronously after a rising edge of ``hclk``, as AHB-Lite requires.
The block uses it as a synchronous reset. Its release is timed as an AHB
input with the 1.25 ns budget, so it has setup and hold checks against
``hclk`` in the models, and an asynchronous assertion need not meet them.
The two resets act independently.

Scan
----

Scan is full, with eight chains that each stay in one clock domain. The
functional views hold ``scan_en`` and ``test_mode`` at 0. In scan shift both
are 1, both clocks run at 10 ns (100 MHz), and the shift constraints
(``constraints/shift.sdc``) give every port 4.0 ns of the period on each side.
``rst_n`` has no input delay in either mode. It is bounded by a maximum delay
from the port, 1 ns in the functional mode and 5 ns in scan shift, and has no
hold requirement.

The encoder times its scan ports in shift with ``drava_shift_ss.lib`` and
``drava_shift_ff.lib``, and a flat run with the netlist takes
``drava_shift_ss.sdc`` or ``drava_shift_ff.sdc``. The shift models differ from
the functional models of the same corner in 260 of 1,235 arcs at SS and in 232
at FF, so each mode must be timed with its own models. The table gives the
largest setup and hold time of the scan inputs and the range of
clock-to-output times of the scan outputs, at 20 ps transitions and a 10 fF
load, as ``make check-views`` read them from the shift models.

=====================================  =====  ========  ========  ========  ========  ==============  ==============
Ports                                  Clock  Setup SS  Hold SS   Setup FF  Hold FF   Output SS       Output FF
                                              (ps)      (ps)      (ps)      (ps)      (ps)            (ps)
=====================================  =====  ========  ========  ========  ========  ==============  ==============
``scan_in[6:0]``, ``scan_out[6:0]``    clk    -25.8     158.4     -36.5     102.3     351.1 to 424.2  206.7 to 247.3
``scan_in[7]``, ``scan_out[7]``        hclk   61.4      -11.8     23.8      2.6       213.7 to 220.0  120.6 to 121.8
=====================================  =====  ========  ========  ========  ========  ==============  ==============

The chains were traced and shifted on the delivered netlist
(``make scan-shift SCAN_NETLIST=build/eco/final.v
SCAN_LOG=build/eco/logs/1_patch.log`` in R14, on the file delivered as
``drava.v``). Every chain shifted 144 pattern bits without error. An odd chain
inverts, so its ``scan_out`` gives the complement of the bit shifted in. The
ECO stitched the 66 new flops into chains 0 to 6, nine or ten to a chain,
which changed their lengths and the inversion of chains 0, 2, 4 and 6.

=====================  =====  ======  =========
Chain                  Clock  Flops   Inversion
=====================  =====  ======  =========
0                      clk    1,511   odd
1 to 6                 clk    1,512   even
7                      hclk   88      even
=====================  =====  ======  =========

The two flops of the reset synchronizer and the 34 spare flops, whose scan
enable is tied low, are the only flops outside the chains. In release 1.2
one of those spare flops, ``spare_g28_sdfhx1_0``, holds STATUS.RECIP_REFUSED
and is clocked, with its scan enable still tied low, so it stays outside the
chains, and the chains keep the lengths and inversions above (R16, ``make
scan-shift`` on ``build/metal/final.v``, which names the flop).

Spare cells
-----------

Release 1.1 holds 510 spare cells in 34 groups, so that a later fix can be
made in the metal layers alone. Each group has two ``INVx1``, a ``BUFx2`` and a
``BUFx4``, two ``NAND2x1`` and two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``XOR2x1``, ``AO22x1`` (the 2:1 mux) and ``SDFHx1``, a ``TIELOx1``
that holds every input of the group low, and a ``TIEHIx1`` with its output
open. The specification's section on spare cells gives the plan. A spare is
named after its group, cell and index (``spare_g07_nand2x1_1``), and the tie
net of a group is ``spare_gNN_low``. The spares have no function and add no
arc to the models. The netlist contains them, and flat timing of the netlist
sees the 34 spare flops as registers without a clock. They are outside the
scan chains, and the scan shift check (``make scan-shift``) lists them apart
from the chains because a tie cell holds their scan enable low. Any other scan
flop off the chains fails that check, unless the check is given its name as a
flop that a fix clocked.

Release 1.2 used ten spares, and 500 remain. The groups ``spare_g00`` to
``spare_g02``, ``spare_g04`` to ``spare_g25`` and ``spare_g27`` and
``spare_g29`` to ``spare_g33`` are whole. The three groups that the fix used
keep these cells free:

=============  ===================================================  =============================================
Group          Used by the fix of release 1.2                       Still free
=============  ===================================================  =============================================
``spare_g03``  ``bufx2_0``, ``invx1_0``, ``nor2x1_0``,              ``invx1_1``, ``bufx4_0``, ``nand2x1_0``,
               ``aoi21x1_0``                                        ``nand2x1_1``, ``nor2x1_1``, ``oai21x1_0``,
                                                                    ``xor2x1_0``, ``ao22x1_0``, ``sdfhx1_0``
``spare_g26``  ``nor2x1_0``                                         every other cell
``spare_g28``  ``sdfhx1_0``, ``invx1_0``, ``nor2x1_0``,             ``invx1_1``, ``bufx2_0``, ``bufx4_0``,
               ``nor2x1_1``, ``aoi21x1_0``                          ``nand2x1_0``, ``nand2x1_1``, ``oai21x1_0``,
                                                                    ``xor2x1_0``, ``ao22x1_0``
=============  ===================================================  =============================================

The tie cells of the three groups still hold every input that the fix left
alone. The tie net of ``spare_g27`` climbs to M6 and that of ``spare_g03`` to
M5, so a later fix that must leave those layers whole takes its cells from
other groups.

The table lists every group with the rule that placed it (a tile of 27 um by
its column and row from the south-west corner, or the module that it serves),
the centre of its cells in die coordinates, the farthest cell from that centre
(spread) and the leaf clock nets nearest to its flop's clock pin. Spread and
distances are in x plus y. An ungated
``clk`` leaf net reaches the clock pin through buffers alone. A gated one lies
below the lane clock gate (``_011382_``) or the builder clock gate
(``_011383_``). The table is the report of the spare stage in R14
(``build/eco/reports/2_spares.txt``), which placed the groups on the patched
layout. Six groups (``spare_g03``, ``spare_g10``, ``spare_g26`` to
``spare_g28`` and ``spare_g32``) stand a little apart from where the same
stage placed them on the release 1.0 layout before the patch (commit
c8c5ef9). ``spare_g03`` spreads 16.1 um, the most of any group, where it
spread 1.4 um on the 1.0 layout.

=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============
Group      Rule                     x (um)  y (um)  Cells  Spread (um)  clk leaf net        Distance (um)  Gated clk leaf net        Distance (um)  hclk leaf net       Distance (um)
=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============
spare_g00  tile 0 0                 17.78   17.99   15     0.9          clknet_leaf_16_clk  9.9            clknet_leaf_15__011383_   8.8            clknet_leaf_0_hclk  70.5
spare_g01  tile 1 0                 44.85   17.56   15     1.7          clknet_leaf_55_clk  8.0            clknet_leaf_27__011383_   0.5            clknet_leaf_0_hclk  44.8
spare_g02  tile 2 0                 71.64   17.83   15     1.5          clknet_leaf_42_clk  1.3            clknet_leaf_31__011383_   2.0            clknet_leaf_0_hclk  16.2
spare_g03  tile 3 0                 100.30  17.61   15     16.1         clknet_leaf_31_clk  0.6            clknet_leaf_54__011382_   20.1           clknet_leaf_2_hclk  5.7
spare_g04  tile 4 0                 125.77  17.86   15     2.4          clknet_leaf_66_clk  1.4            clknet_leaf_76__011382_   1.3            clknet_leaf_2_hclk  33.4
spare_g05  tile 5 0                 152.73  17.65   15     2.7          clknet_leaf_57_clk  14.1           clknet_leaf_81__011382_   0.3            clknet_leaf_2_hclk  57.6
spare_g06  tile 6 0                 179.83  18.06   15     3.3          clknet_leaf_58_clk  16.6           clknet_leaf_124__011382_  0.6            clknet_leaf_2_hclk  91.0
spare_g07  tile 7 0                 206.78  17.99   15     0.9          clknet_leaf_59_clk  6.5            clknet_leaf_130__011382_  6.9            clknet_leaf_2_hclk  114.4
spare_g08  tile 0 1                 18.24   45.19   15     1.3          clknet_leaf_20_clk  1.1            clknet_leaf_5__011383_    0.5            clknet_leaf_0_hclk  98.9
spare_g09  tile 1 1                 44.72   44.92   15     1.9          clknet_leaf_55_clk  3.4            clknet_leaf_21__011383_   0.4            clknet_leaf_0_hclk  69.1
spare_g10  tile 2 1                 71.73   44.95   15     1.7          clknet_leaf_56_clk  1.2            clknet_leaf_9__011382_    0.6            clknet_leaf_0_hclk  43.3
spare_g11  tile 3 1                 98.78   44.95   15     1.0          clknet_leaf_41_clk  3.0            clknet_leaf_16__011382_   2.1            clknet_leaf_2_hclk  37.0
spare_g12  tile 4 1                 125.79  44.95   15     1.5          clknet_leaf_78_clk  10.4           clknet_leaf_46__011382_   0.9            clknet_leaf_2_hclk  61.6
spare_g13  tile 5 1                 152.88  44.92   15     1.7          clknet_leaf_57_clk  19.5           clknet_leaf_57__011382_   0.6            clknet_leaf_2_hclk  87.2
spare_g14  tile 6 1                 179.65  45.03   15     1.6          clknet_leaf_58_clk  11.9           clknet_leaf_114__011382_  1.0            clknet_leaf_2_hclk  115.7
spare_g15  tile 7 1                 206.78  44.99   15     0.9          clknet_leaf_62_clk  11.2           clknet_leaf_130__011382_  12.2           clknet_leaf_2_hclk  141.4
spare_g16  tile 0 2                 18.27   72.06   15     8.8          clknet_leaf_3_clk   2.8            clknet_leaf_11__011383_   6.8            clknet_leaf_0_hclk  120.3
spare_g17  tile 1 2                 44.69   71.97   15     3.5          clknet_leaf_25_clk  2.7            clknet_leaf_0__011382_    4.4            clknet_leaf_0_hclk  99.3
spare_g18  tile 2 2                 71.82   71.94   15     0.9          clknet_leaf_52_clk  6.8            clknet_leaf_1__011382_    1.2            clknet_leaf_0_hclk  70.5
spare_g19  tile 3 2                 98.78   72.08   15     1.7          clknet_leaf_41_clk  12.7           clknet_leaf_21__011382_   1.0            clknet_leaf_2_hclk  62.7
spare_g20  tile 4 2                 125.69  71.83   15     3.6          clknet_leaf_41_clk  9.6            clknet_leaf_28__011382_   0.4            clknet_leaf_2_hclk  83.8
spare_g21  tile 5 2                 152.39  71.78   15     8.0          clknet_leaf_65_clk  32.7           clknet_leaf_63__011382_   1.2            clknet_leaf_2_hclk  106.1
spare_g22  tile 6 2                 179.92  72.14   15     2.6          clknet_leaf_58_clk  36.0           clknet_leaf_117__011382_  1.0            clknet_leaf_2_hclk  141.0
spare_g23  tile 7 2                 206.78  71.99   15     0.9          clknet_leaf_62_clk  38.2           clknet_leaf_112__011382_  10.7           clknet_leaf_2_hclk  168.4
spare_g24  tile 6 3                 179.33  99.19   15     3.5          clknet_leaf_87_clk  58.2           clknet_leaf_104__011382_  0.4            clknet_leaf_2_hclk  169.8
spare_g25  u_ahb                    87.20   6.65    15     1.4          clknet_leaf_29_clk  3.9            clknet_leaf_31__011383_   15.6           clknet_leaf_1_hclk  1.3
spare_g26  u_regs                   83.63   22.69   15     5.8          clknet_leaf_44_clk  0.4            clknet_leaf_31__011383_   6.3            clknet_leaf_0_hclk  17.8
spare_g27  u_regs                   97.11   26.43   15     6.3          clknet_leaf_73_clk  0.9            clknet_leaf_16__011382_   12.4           clknet_leaf_1_hclk  22.7
spare_g28  u_regs                   109.34  22.22   15     3.1          clknet_leaf_75_clk  0.6            clknet_leaf_54__011382_   9.2            clknet_leaf_2_hclk  23.7
spare_g29  u_builder                18.78   49.44   15     1.3          clknet_leaf_11_clk  1.0            clknet_leaf_4__011383_    1.6            clknet_leaf_0_hclk  100.2
spare_g30  u_builder                36.87   48.32   15     2.2          clknet_leaf_12_clk  5.0            clknet_leaf_0__011383_    0.3            clknet_leaf_0_hclk  80.7
spare_g31  u_builder                59.02   37.48   15     1.5          clknet_leaf_55_clk  2.2            clknet_leaf_20__011383_   0.8            clknet_leaf_0_hclk  49.8
spare_g32  u_predictor.u_sequencer  61.18   52.03   15     4.7          clknet_leaf_53_clk  1.6            clknet_leaf_23__011383_   0.6            clknet_leaf_0_hclk  60.1
spare_g33  u_predictor.u_cost       207.30  27.46   15     4.7          clknet_leaf_62_clk  0.9            clknet_leaf_130__011382_  6.1            clknet_leaf_2_hclk  129.3
=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============

A metal-only fix takes spares from a group near the logic that it changes. It
clears their dont_touch and that of the group's tie net, moves the inputs
that it uses from the tie net to their new nets, and leaves the rest on the
tie. A high level comes from the group's ``TIEHIx1``. A spare flop is clocked
from the ungated ``clk`` leaf net of its row in the table, which lies within
20 um of it in every group but ``spare_g21`` to ``spare_g24``. Those four stand
over the filter lanes, and a fix in lane logic clocks their flops from the
gated net. SE and SI stay on the tie, so the flop stays out of the scan
chains. The wires of the changed nets are routed again, and no cell moves, so
the fix changes V1 and the metal layers above it only. The block's outline,
pins and supply pins stay as they are unless the fix changes a port, and the
encoder then takes new timing models, netlist, parasitics and GDS with the
same LEF.

Checks of the views
-------------------

``make check-views`` (``scripts/check_views.py``) compares the LEF with the
layout's DEF, reads each model with OpenSTA, and reads each SDC of the views in
OpenSTA with the delivered netlist and the SPEF of its corner. It passed in
run R14 on the views that ``make signoff`` wrote from the ECO layout, with
the figures below, and in R16 and R17 on the views of the fixed layout. They
are the same as in R10.

* The LEF has the die size, every one of the 650 ports as a pin of the same
  direction, layer and shape as in the DEF, on the die edge of its layer's
  direction, VDD and VSS only on M9 with the DEF's straps, and obstructions
  on M1 to M8.
* Each of the five models reads in OpenSTA with the 648 signal ports, each
  with the layout's direction, and lies in the library named after its file.
  Every output has a clock-to-output arc from its clock, and 497 inputs have
  setup and hold checks against theirs. Each shift model differs from the
  functional model of its corner.
* At a 10 fF load every clock-to-output time of the fast model is 0.51 to
  0.59 times that of the slow model, in both modes.
* Each of the five SDC files reads without a warning or an error, so every
  port, pin, cell and library cell that it names exists. An object that
  matches nothing gives a warning such as STA-0363 to STA-0367 or STA-0471,
  and fails the check. Every port is constrained as the table shows, the same
  in every file, and ``check_setup`` finds no other port without an input or
  output delay.

=========================================================  =====  ======================================================
Ports                                                      Count  Constraint
=========================================================  =====  ======================================================
``clk``, ``hclk``                                          2      clock
``scan_en``, ``test_mode``                                 2      case analysis, 0 in the functional mode and 1 in shift
``rst_n``                                                  1      maximum delay from the port, no hold
every other input, with ``hresetn`` and the unread inputs  532    minimum and maximum input delay, rising and falling
every output                                               111    minimum and maximum output delay, rising and falling
=========================================================  =====  ======================================================

The check was seen to fail on a copy of the LEF without the pin ``job_valid``,
on a typical model with ``res_ready`` turned into an output, on the slow model
given as the fast one, and on a truncated fast model. It failed on the
functional SS model given as the shift one, first for its library name and,
once renamed, for having the functional arcs. After the check,
``make check-views`` runs ``tests/view_constraints.sh``, which expects the
constraint check to refuse a copy of ``drava_ss.sdc`` without the maximum
output delay of ``res_valid``, and a copy of ``drava_shift_ff.sdc`` with
``get_ports {scan_enable}``, each for that reason.

In runs R14 and R16 the sign-off command also compared the GDS
(``final.gds``, delivered as ``drava.gds``) with the routed
database in its drc and lvs checks
(items ``gds/wires`` and ``gds/cells``). Both found no wire, via or pin of the
database missing from the GDS and no cell that differs between the two. The
LEF was thus checked against the DEF, and the GDS against the database, of the
layout that the sign-off run judged.

Flat timing in the encoder
--------------------------

``make harness`` (``scripts/harness.tcl``, with the level's variables as for
its views) times each level flat in a harness of the encoder side: two
instances of the level's delivered netlist, one for each encoder core, each
with the delivered SPEF read under its instance path. ``clk`` and ``hclk``
come from the end of the encoder's spine through a ``BUFx24_ASAP7_75t_L`` and
an M6 wire for each instance, whose length (101 to 111 um) gives 50 ps of
transition at the pin at SS. Every other port is a harness port with the
budgets' driver and load and the specification's budget, counted from
encoder registers clocked at the instance's mean register arrival, late for
their launch and early for their capture in setup, and the reverse in hold.
The derates, uncertainties, case analysis and the crossing and reset
exceptions are those of the block's constraints. The harness also times the
block alone with its own constraints on the delivered netlist and SPEF, and
the harness again with the timing models in place of the netlists, and fails
where a hold or setup slack is negative, where hold at FF is under 1 ps,
where the two instances or flat and alone disagree near the hold margin, and
where a model is more than 2 ps optimistic at a port. It leaves out the
encoder's own logic and wires, for which the budgets stand, and crosstalk.
OpenSTA times the functional sessions and the layout tool those of scan
shift (run R39 gives the reasons).

An encoder can time the block flat the same way. It links the netlist with
its hierarchy kept, reads its own parasitics first and then the block's SPEF
with ``read_spef -path`` for each instance, which joins the two at the block's
pins, and loads one corner a session. The block's port nets are part of the
block's SPEF.

The figures below come from run R39, on the views of release 1.7, in ps.
Inside the block flat timing equals the block alone on the same SPEF to
within 0.07 ps at every endpoint, because the encoder's clock up to the
block's pin is common to launch and capture. The port paths lose to the
encoder registers' own derate. The block keeps in its own sign-off at FF at
least that loss plus 1 ps.

==============  ===========  ===========  ================  ==============  ==============
Level           setup SS,    hold SS,     hold FF, all      sign-off hold   model error,
                all paths    all paths    paths, flat       FF              largest (1)
==============  ===========  ===========  ================  ==============  ==============
``drava``       +46.38       +35.94       +7.42             +9.9            +1.79
``drava_1200``  +14.13       +15.32       +3.12             +3.2 (2)        +0.62
``drava_l4``    +30.86       +13.87       +3.06             +3.1            +0.53
``drava_lp``    +34.51       +11.45       +1.19             +3.1            +0.41
==============  ===========  ===========  ================  ==============  ==============

(1) the largest amount by which a port's slack with the timing model exceeds
its slack flat, over both modes and every modelled corner. (2) the sign-off
run of the grade after its hold ECO, run R40 (+0.9 ps before it).

The worst flat paths are scan hops inside the block, but for ``drava``'s
original-fill input into ``u_jobs.entries[0][19]`` at FF, ``drava_lp``'s
fabric scan input into ``u_ahb.phase_address[10]`` at FF in scan shift
(+4.1 ps at sign-off), and the outputs ``org_ready`` of ``drava_1200``
(+36.5 ps at sign-off) and ``win_ready`` of ``drava_l4`` in setup at SS.

The clock reaches the registers as follows at SS with the 50 ps transition,
counted from the pin. An encoder balanced to release 1.2 must move its
balance point by the difference of a level's mean from ``drava``'s: 5.6 ps
earlier for ``drava_1200``, 3.2 ps earlier for ``drava_l4`` and 20.9 ps later
for ``drava_lp``.

==============  ==========  ===========  ==========  ==========
Level           min (ps)    mean (ps)    max (ps)    skew (ps)
==============  ==========  ===========  ==========  ==========
``drava``       220.7       225.7        247.5       26.9
``drava_1200``  213.4       220.1        240.0       26.7
``drava_l4``    215.2       222.5        245.5       30.3
``drava_lp``    234.1       246.6        274.2       40.1
==============  ==========  ===========  ==========  ==========

Not checked
-----------

* The harness stands for the encoder with budgets, a spine buffer and a
  wire. No encoder netlist was timed, no level check of the sign-off command
  has run on the models, and crosstalk was not analysed.
* The harness's hold at FF over all paths is +1.19 ps in ``drava_lp`` and
  +3.06 ps to +3.12 ps in ``drava_l4`` and ``drava_1200``, with the 8 ps
  hold uncertainty counted: all the margin left for an encoder whose clock
  spreads more between its registers and the balance point than the derate.
* The timing models at TT in scan shift are not delivered and not compared,
  and a model's input hold can be up to 15 ps pessimistic at ports with tens
  of ps of slack.
* The models of both modes leave out path exceptions with ``-through`` or
  ``-to``. In the constraints of both modes these are the exceptions between
  ``clk`` and ``hclk`` that bound the crossings inside the block.
* Scan shift has models and constraints at SS and FF only.
* The constraint check shows that every port is constrained and every named
  object exists. It does not compare the budgets with the interface
  specification, and it does not time the block with them.
* Every arc through an SRAM rests on its typical view, and the three SPEF
  files come from one set of extraction rules.
* The sign-off drc check of R14 ran the deck on 83 of the die's 414 windows,
  not on the whole die. On the release 1.0 layout, eight more runs of other
  seeds on the GDS of R10 checked 246 windows, all clean. The run record
  "R10: sign-off of the closed layout" maps the windows covered.
* The sign-off rtl check of R16 leaves 3 of 33,000 compare points
  (``u_predictor.g_lane[2].u_vfilter.negative[18]``,
  ``u_predictor.g_lane[4].u_vfilter.negative[16]`` and
  ``u_predictor.g_lane[6].u_vfilter.negative[17]``) to 20,000 random cycles
  instead of a proof. The project's own equivalence job on the fixed layout
  (``make equivalence-metal``) proved every output of its final netlist equal
  to ``rtl/`` with the registers unpaired and ``scan_en`` held at 0.
* The drop of the encoder's own grid and bumps was not analysed, and the
  block's figures above assume its bumps at the listed positions.
* The ``area`` of the models (16,806.2 um2 at SS) is the area of the block's
  cells, not of its outline, which only the LEF gives.
