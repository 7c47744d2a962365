Drava integration notes
=======================

Drava is delivered to the encoder core as a hard macro in ASAP7. The encoder
places it as one block, connects its signal pins at the die edge on M4 to M7,
feeds its supplies from the bump array above on the M9 pins, and times it with
the Liberty models below. Ports, formats and registers are given in the Drava
interface specification.

Release 1.8 has four levels, each laid out from ``rtl/`` by the flow:

==============  ================================  =======================================  ===========================
Level           Layout                            Outline and pins                         Use
==============  ================================  =======================================  ===========================
``drava``       ``make final``                    release 1.2                              1.0 GHz, eight lanes
``drava_1200``  ``make GRADE=1200 final``         release 1.2                              1.2 GHz, faster product bin
``drava_l4``    ``make DRAVA_LANES=4 final``      releases 1.5 to 1.7, 212.976 x 162.0 um  four lanes, lower cost
``drava_lp``    ``make DRAVA_LOW_POWER=1 final``  release 1.2                              1.0 GHz with clock gates
==============  ================================  =======================================  ===========================

The figures come from run R42 (``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of commit 5b50d9e), which built the four layouts, judged each
with the sign-off command, wrote its views and ran the project's own checks
on it. The sections from Outline on describe ``drava``. The sections of the
other levels give what each shares with ``drava`` and what differs, and
section Changes since release 1.7 gives what an encoder integrated with
release 1.7 must redo.

Views
-----

``make views`` writes the views of ``drava`` into ``build/views`` from its
routed database (``build/flow/final.odb``), and ``make check-views`` compares
them with the layout. ``make signoff`` runs both on the database that its
sign-off run judges.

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
The SPEF is OpenROAD's extraction of the final DEF with the kit's rules
(``flow/extract.tcl``), which is the extraction that sign-off judges, and both
sessions of a corner write their model on it. The layout tool's own
extraction reads the scan hops' hold at FF up to 2.2 ps higher than sign-off
(run R38). The kit has one set of extraction rules, so the three SPEF files
hold the same parasitics.

The models are made from the constraints of their mode
(``constraints/func.sdc`` or ``constraints/shift.sdc``) without the
``set_driving_cell`` lines, because the model writer counts the driving cell
of the clock port into every arc. The encoder's own drivers take that place.
The OCV derates of the constraints (5% on cells and wires, 10% on the SRAMs)
are part of the models' setup and hold arcs and of their clock tree paths.
The clock-to-output and combinational arcs are nominal: the encoder's
cell-delay derate of 5% early and late must apply to them, as it applies to
any cell, and no check derate may apply to the model. With that derate every
port's slack with the model lies within 0.72 ps on the optimistic side of
flat timing at every level (run R42, section Flat timing in the encoder).
Read without it, the models of run R38 are up to 30 ps optimistic at the
outputs. Each
input pin's capacitance range runs from the lumped load that gives the
budgets' port driver (``BUFx4_ASAP7_75t_R``) its early delay into the
extracted port net, for hold, to the whole net, for setup
(``flow/view_pins.tcl``), because a lumped pin made the driver up to 3.6 ps
slower than flat timing does. The port budgets refer to the register nearest
the mean clock arrival at each corner, so the resolved constraints differ
between corners and are delivered once a corner. The functional models hold
``scan_en`` and ``test_mode`` at 0 and the shift models hold them at 1.

The SRAM macros have a typical Liberty view only, which every corner uses.
Every arc that passes an SRAM is therefore an estimate.

Speed grade of 1.2 GHz
----------------------

The grade ``drava_1200`` is the RTL of ``rtl/`` laid out with ``clk`` at
0.833 ns at SS, with SLVT cells on its slowest paths. ``make GRADE=1200
final`` builds it in ``build/flow_1200`` and ``make GRADE=1200 views`` writes
its views into ``build/views_1200``, under the file names of the views of
``drava``.

The encoder can put the grade in the place of ``drava`` without other change
of its floorplan. These are the same as in ``drava``:

* the outline, every pin's layer, shape and place, the pin order and the
  supply pins,
* the ports, registers and behaviour of the Drava interface specification,
  the throughput and the read latency,
* the bump positions, the supply grid and the reset scheme,
* the port budgets, the same absolute delays against the block's mean
  ``clk`` arrival, and ``hclk`` at 2.5 ns,
* the number, lengths and inversions of the scan chains, and the count and
  mix of the spare cells.

The sign-off frozen check holds the grade's ports, pins, pin order and
outline to the DEF of ``drava``. In R42 ``make GRADE=1200
check-release-pins`` found its 648 pin shapes and its die to be those of
release 1.2, and ``make GRADE=1200 check-lef-pins`` found its LEF equal to
that of ``drava`` in outline and in all 650 pins. The grade's LEF also
obstructs the SLVT layers (SLVTN and SLVTP) over the whole die, and no other
line of the macro differs.

These differ, and the encoder must time the grade with its own views:

==========================================  ===================  ===================
Figure (R42)                                ``drava``            ``drava_1200``
==========================================  ===================  ===================
``clk`` period                              1.0 ns               0.833 ns
block's share of a 400 ps input budget      570 ps               403 ps
block's share of a 450 ps input budget      520 ps               353 ps
block's share of a 500 ps output budget     470 ps               303 ps
crossing and ``rst_n`` bounds               1.0 ns               0.833 ns
``clk`` minimum period in the models, SS    966.7 ps             792.4 ps
``clk`` minimum period in the models, FF    535.0 ps             447.0 ps
mean ``clk`` arrival, SS / TT / FF          235.2 / 177.0 /      224.8 / 170.1 /
                                            144.6 ps             139.8 ps
largest insertion delay, SS                 252.2 ps             255.2 ps
skew, SS (clock report)                     23.1 ps              35.0 ps
port registers from the mean (limit)        13.9 ps (50 ps)      15.8 ps (41.65 ps)
power, workload at TT (estimate)            78.33 mW             88.91 mW
IR drop VDD / VSS (estimate)                1.04% / 1.21%        1.59% / 1.46%
standard cells, of them SLVT                50,155, none         51,747, 2,478
hold buffers                                1,484                1,948
==========================================  ===================  ===================

The SLVT share, 4.79% of the standard cells, is that of ``make
check-targets``, which counts every standard cell of the final DEF, clock
tree, hold buffers and spares included, and leaves out fill, decap and tap
cells. The hold buffers are counted by ``make hold-buffers`` on each final
netlist.

The clock report (``make GRADE=1200 clock-report
CLOCK_LAYOUT=build/flow_1200/final.odb``) measured the grade's ``clk`` tree
as follows. Its mean arrival at SS is 10.4 ps earlier than that of ``drava``,
so an encoder that places both balances each to its own mean.

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      220.2     224.8      255.2     35.0       240 to 255
TT      165.6     170.1      195.2     29.6       180 to 195
FF      133.6     139.8      162.3     28.8       146 to 162
======  ========  =========  ========  =========  ===========

The sign-off run found +40.1 ps of setup at SS and +4.7 ps of hold at FF
over all paths, the latter on a scan hop into the result queue
(``u_predictor.u_cost.u_result_fifo.entries[1][14]``). The ``hclk`` to
``clk`` crossing into the read-data register has +99.3 ps in scan shift
against its bound of 0.833 ns.

The grade's scan chains are stitched by its own placement, as in every
level, so their order and end flops are its own, and each shifted 144
pattern bits without error (``make GRADE=1200 scan-shift
SCAN_NETLIST=build/flow_1200/final.v`` in R42). Its 34 spare groups are
placed by its clock-tree stage by the rule of section Spare cells, and the
stage's report (``build/flow_1200/reports/5_spares.txt``) gives every group's
place and nearest leaf nets. Eight groups (``spare_g05``, ``spare_g12`` to
``spare_g14`` and ``spare_g21`` to ``spare_g24``) lie more than 20 um from an
ungated ``clk`` leaf net, and each of them lies within 15.2 um of a leaf net
of the lane clock gate.

Four-lane derivative
--------------------

The derivative ``drava_l4`` is the RTL of ``rtl/`` with four interpolation
lanes (the ``DRAVA_LANES`` define set to 4), laid out at 1.0 GHz at SS in its
own smaller outline, for the encoder's lower-cost product. ``make
DRAVA_LANES=4 final`` builds it in ``build/flow_l4`` and ``make DRAVA_LANES=4
views`` writes its views into ``build/views_l4``, under the file names of the
views of ``drava``. In R42 the sign-off command passed every bench run,
gate-level simulation, coverage and mutants at four lanes.

These are the same as in ``drava``:

* the ports, port names, registers and behaviour of the Drava interface
  specification, and the read latency of seven cycles,
* the clocks, modes, port budgets against the block's mean ``clk`` arrival,
  ``hclk`` at 2.5 ns and scan shift at 100 MHz,
* the pin edges, the order of every interface's pins and the pin layers, the
  macro row and its orientations, the supply layers and the reset scheme.

These differ, and the encoder must place and time the derivative with its
own views:

==========================================  ===================  ===================
Figure (R42)                                ``drava``            ``drava_l4``
==========================================  ===================  ===================
interpolation lanes                         8                    4
cycles a 16x16 CU, workload (limit)         2,155 (2,300)        4,295 (4,600)
die                                         224.64 x 170.64 um   212.976 x 162.0 um
core, from (4.32, 4.32) um                  216.0 x 162.0 um     204.336 x 153.36 um
pin spacing within an interface             0.32 um              0.256 um
mean ``clk`` arrival, SS / TT / FF          235.2 / 177.0 /      217.0 / 163.1 /
                                            144.6 ps             133.5 ps
largest insertion delay, SS                 252.2 ps             241.4 ps
skew, SS (clock report)                     23.1 ps              31.8 ps
port registers from the mean (limit)        13.9 ps (50 ps)      16.5 ps (50 ps)
power, workload at TT (estimate)            78.33 mW             70.57 mW
IR drop VDD / VSS (estimate)                1.04% / 1.21%        0.70% / 1.30%
standard cells, of them SLVT                50,155, none         39,379, none
hold buffers                                1,484                1,589
scan chains 0 to 6 / 7                      1,512 or 1,513 / 88  1,169 or 1,170 / 88
spare cells                                 510, 34 groups       510, 34 groups
bump pads VDD / VSS, crossings taken        12 / 12, 108 / 108   12 / 12, 108 / 88
==========================================  ===================  ===================

The pins lie on the same edges and layers and in the same order as in
``drava``, at their own places on the smaller edges. The outline, the 648 pin
shapes and the supply pins are those of the derivative's layout of releases
1.5 to 1.7, to which ``make DRAVA_LANES=4 check-release-pins`` holds the
final DEF and its die, so the derivative takes the place in the encoder that
it had. The spans are those of the final DEF and the LEF of R42:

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
tree as follows. Its mean arrival at SS is 18.2 ps earlier than that of
``drava``.

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      209.6     217.0      241.4     31.8       233 to 241
TT      157.2     163.1      181.9     24.7       175 to 182
FF      126.8     133.5      151.5     24.7       142 to 152
======  ========  =========  ========  =========  ===========

The sign-off run found +38.8 ps of setup at SS and +3.3 ps of hold at FF over
all paths, the latter on a scan hop in the sequencer
(``u_predictor.u_sequencer.original_select_pipe[4]``), and +156.8 ps of setup
in scan shift. The derivative's scan chains are stitched within one clock
branch each (the ungated tree and the subtrees of the two clock gates), cut
into seven chains of equal length on ``clk``. Every chain shifted 144 pattern
bits without error (``make DRAVA_LANES=4 scan-shift
SCAN_NETLIST=build/flow_l4/final.v``). Only the two flops of the reset
synchronizer and the 34 spare flops stay outside the chains.

=====================  =====  ======  =========
Chain                  Clock  Flops   Inversion
=====================  =====  ======  =========
0                      clk    1,169   odd
1 to 6                 clk    1,170   even
7                      hclk   88      even
=====================  =====  ======  =========

The derivative's 34 spare groups have the mix of section Spare cells, and
were placed by its clock-tree stage: one in each tile of an 8 x 6 cut of the
core whose centre lies on a row outside the macro row within 20 um of a
``clk`` leaf pin (24 groups), and ten more beside the control logic. The
stage's report (``build/flow_l4/reports/5_spares.txt``) gives every group's
place and the leaf nets nearest its flop. Every flop lies within 15.9 um of a
``clk`` leaf net, and three groups (``spare_g21`` to ``spare_g23``) lie more
than 20 um from an ungated one.

Low-power level
---------------

The level ``drava_lp`` is the RTL of ``rtl/`` with the clock gates of the
``DRAVA_LOW_POWER`` define, laid out at 1.0 GHz at SS on the outline, ports,
pin shapes, pin layers and pin order of ``drava``, for an encoder that needs
the throughput of ``drava`` at less power. ``make DRAVA_LOW_POWER=1 final``
builds it in ``build/flow_lp`` and ``make DRAVA_LOW_POWER=1 views`` writes
its views into ``build/views_lp``, under the file names of the views of
``drava``. In R42 its LEF was byte-identical to that of ``drava`` (``make
DRAVA_LOW_POWER=1 check-lef-pins``), the sign-off frozen check held its
ports, pins, pin order and outline to the DEF of ``drava``, and ``make
DRAVA_LOW_POWER=1 check-release-pins`` found its 648 pin shapes and its die
to be those of release 1.2. It drops into the place of ``drava``.

These are the same as in ``drava``: the ports, registers and behaviour of the
Drava interface specification, the read latency of seven cycles, the cycle
figure, the clocks, modes, port budgets and scan ports, the outline, pins,
macro row and supply pins, the reset scheme, and the number, lengths and
inversions of the scan chains. Every output of the block equals that of
``rtl/`` without the define on every edge of the bench's 13 runs (``make
DRAVA_LOW_POWER=1 clock-gates`` in R42). These differ:

==========================================  ===================  ===================
Figure (R42)                                ``drava``            ``drava_lp``
==========================================  ===================  ===================
clock gates (ICG cells)                     2                    29, nine of them in
                                                                 front of the SRAMs
``clk`` sinks behind a gate                 6,679 of 10,600      9,910 of 10,600
mean ``clk`` arrival, SS / TT / FF          235.2 / 177.0 /      234.8 / 175.8 /
                                            144.6 ps             143.3 ps
largest insertion delay, SS                 252.2 ps             280.4 ps
skew, SS (clock report)                     23.1 ps              56.4 ps
SRAM clock pins, SS                         243 to 252 ps        267 to 279 ps
port registers from the mean (limit)        13.9 ps (50 ps)      43.9 ps (50 ps)
power, workload at TT (estimate)            78.33 mW             54.16 mW
SRAMs' Liberty power (estimate)             25.55 mW             8.39 mW
IR drop VDD / VSS (estimate)                1.04% / 1.21%        0.71% / 0.87%
standard cells, of them SLVT                50,155, none         51,016, none
hold buffers                                1,484                2,104
==========================================  ===================  ===================

The encoder must balance its tree to the level's mean ``clk`` arrival, 0.4 ps
earlier at SS than that of ``drava``, because the port budgets count from it.
The 1,770 port registers lie within 43.9 ps of that mean at SS, the widest
spread of the four levels, against the sign-off bound of 50 ps (the gates are
not port registers). Most of the tree stands behind gates: below the two
gates of the RTL and the 18 gates in front of rarely loaded registers the
tree builder grows its own subtrees, and each SRAM is clocked through its own
gate, which stands beside the macro's clock pin in the place of the SRAM's
clock buffer of ``drava`` and is fed from the nearest ungated leaf net. The
clock report (``make DRAVA_LOW_POWER=1 clock-report
CLOCK_LAYOUT=build/flow_lp/final.odb``) measured every register and SRAM
clock pin, 852 of them behind the gates of the second level in the builder:

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      224.0     234.8      280.4     56.4       267 to 279
TT      166.8     175.8      208.9     42.1       197 to 209
FF      134.3     143.3      170.2     35.9       158 to 170
======  ========  =========  ========  =========  ===========

The sign-off run found +35.4 ps of setup at SS and +4.6 ps of hold at FF, and
+147.8 ps of setup in scan shift. Every gate is open in scan shift, because
its test enable is ``scan_en``, so the shift paths see the ungated tree. The
scan chains are stitched within one clock branch each and cut into seven
chains on ``clk`` and one of 88 flops on ``hclk``, with the lengths and
inversions of section Scan, and each shifted 144 pattern bits without error
(``make DRAVA_LOW_POWER=1 scan-shift SCAN_NETLIST=build/flow_lp/final.v``).
The two flops of the reset synchronizer and the 34 spare flops stay outside
the chains. A scan pattern's capture cycle clocks the gated registers only
where their gate's enable is high, as in functional mode.

The 34 spare groups have the mix and placement rule of section Spare cells,
placed by the level's clock-tree stage. Since most leaf nets are gated, the
stage's report (``build/flow_lp/reports/5_spares.txt``) gives the nearest
ungated ``clk`` leaf net of each group beside the nearest gated one. Every
spare flop lies within 15.3 um of one of the two. A metal fix that needs a
free-running clock takes a spare flop near an ungated leaf net, which 26
groups have within 20 um and the other eight only 25.9 to 88.7 um away.

The power figure rests on the kit's typical SRAM view, which charges 1.345 pJ
on every clock edge of an SRAM whether it is accessed or not. The SRAM gates
stop those edges on idle cycles and take the SRAMs' Liberty power from 25.55
mW to 8.39 mW (R42). A compiled SRAM whose view charges an idle edge less
would show a smaller saving, so this saving and the level's figure are
estimates. The specification's allowance of 4 mW for each 256x128 macro and
1.5 mW for each 256x34 macro stays in the figure unchanged.

Changes since release 1.7
-------------------------

Release 1.8 mends the register crossing after resets (Drava specification,
section Fabric reset and the register handshake) and lays every level out
again from ``rtl/``. An encoder integrated with release 1.7 finds the
following:

* Nothing changes at the pins of any level. ``drava``, ``drava_1200`` and
  ``drava_lp`` keep the ports, pin shapes, pin order, outline and supply pins
  of release 1.2, and ``drava_l4`` those of its layout of releases 1.5 to
  1.7.
* Every level has a new layout, so its GDS, netlist, SPEF, timing models and
  constraints are new and must be read again together, with its LEF.
* The clock arrivals are new, and the encoder must move each level's balance
  point to its mean (table below).
* The register crossing stays in reset for 12 ``clk`` cycles after the core,
  so an AHB access completes normally only when its address phase starts
  later than 24 ns after ``rst_n`` rises, with ``hclk`` at 2.5 ns or faster
  (section Resets).
* ``hresetn`` may be asserted asynchronously. Such an assertion must keep
  ``hresetn`` low through at least two rising edges of ``hclk``, with
  ``ahb_hwdata`` held through the first of them (section Resets).
* The scan chains of every level have a new order and new lengths, so scan
  patterns must be generated again. In ``drava`` the flop of
  STATUS.RECIP_REFUSED is an ordinary scan flop and all 510 spare cells are
  free.

==============  ===================  =================  =================
Level           mean ``clk`` at SS   from release 1.7   from release 1.2
                (R42)                                   (222.9 ps)
==============  ===================  =================  =================
``drava``       235.2 ps             +12.3 (222.9) ps   +12.3 ps
``drava_1200``  224.8 ps             +9.0 (215.8) ps    +1.9 ps
``drava_l4``    217.0 ps             -2.4 (219.4) ps    -5.9 ps
``drava_lp``    234.8 ps             -8.9 (243.7) ps    +11.9 ps
==============  ===================  =================  =================

The means are those of the clock report, with the mean of release 1.7 in
parentheses. A positive difference is later, and the encoder moves the
level's balance point later by it.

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
pin centres along the edge. The spans and shapes are those of the final DEF
of R42, whose 648 pin shapes ``make check-release-pins`` holds to release
1.2. The check of the views found 278 pins on the north edge, 108 on the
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

The clock report (``make clock-report CLOCK_LAYOUT=build/flow/final.odb``,
run by ``make signoff`` in R42) measured the latency of ``clk`` from its pin
to all 10,600 rising-edge sinks, the nine SRAM clock pins among them. The
latency of a sink is the midpoint of its early and late arrival. The report
extracts the layout with the layout tool, and on sign-off's extraction the
harness reads the arrivals a few ps otherwise (section Flat timing in the
encoder).

======  ========  =========  ========  =========  ===========
Corner  Min (ps)  Mean (ps)  Max (ps)  Skew (ps)  SRAMs (ps)
======  ========  =========  ========  =========  ===========
SS      229.1     235.2      252.2     23.1       243 to 252
TT      169.6     177.0      189.7     20.1       181 to 190
FF      136.1     144.6      154.8     18.7       147 to 155
======  ========  =========  ========  =========  ===========

The specification's limits are 350 ps of insertion delay and 80 ps of skew at
every corner. The models carry the insertion delay as a clock tree path from
the clock pin, for the encoder's tree to balance against. At a 20 ps
transition on ``clk`` the late path is 254 ps (rise) at SS and 159 ps at FF,
and on ``hclk`` 59 ps at SS and 39 ps at FF (``drava_ss.lib``,
``drava_ff.lib``). The models also give the block's own minimum period.

=====  ===========  ===========  ===========
Clock  SS (ps)      TT (ps)      FF (ps)
=====  ===========  ===========  ===========
clk    966.7        686.8        535.0
hclk   630.7        432.5        323.9
=====  ===========  ===========  ===========

Port budgets
------------

The port budgets of the interface specification count from the mean clock
arrival at the block's registers, not from the clock pin. The block was closed
with each input delay and output delay set against the register nearest that
mean (``at_mean_arrival`` in the functional constraints). At SS that mean is
about 235 ps after the ``clk`` pin (235.2 ps in the clock report above, whose
sinks include the nine SRAM clock pins). The encoder's registers on a port
path must therefore be clocked close to the block's mean arrival. The
sign-off bound on the spread of port registers around the mean is 5% of the
period, 50 ps at 1.0 GHz, and the 1,769 port registers of ``clk`` lie within
13.9 ps of it (R42).

The models give every setup, hold and clock-to-output time from the clock pin,
with the block's insertion delay included. The table lists the worst values of
each interface, read from the models of R42 at 20 ps transitions and a 10 fF
load. Setup is the largest, hold the largest and clock-to-output the range
over the interface's outputs.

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
     - 163
     - 71
     - 113
     - 473 to 485
     - 264 to 272
   * - collocated inputs, ``col_ready``
     - clk
     - 165
     - 157
     - 63
     - 111
     - 502 to 513
     - 285 to 293
   * - window inputs, ``win_ready``
     - clk
     - 136
     - 174
     - 61
     - 115
     - 549 to 578
     - 313 to 329
   * - original inputs, ``org_ready``
     - clk
     - 143
     - 175
     - 56
     - 118
     - 572 to 574
     - 325
   * - ``res_ready``, ``res_valid``, ``res_data``
     - clk
     - 61
     - 125
     - 9
     - 91
     - 461 to 575
     - 258 to 327
   * - AHB with ``hresetn``
     - hclk
     - 257
     - -10
     - 118
     - 7
     - 289 to 367
     - 150 to 192
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - clk
     - -7
     - 200
     - -27
     - 127
     - 380 to 510
     - 223 to 295
   * - ``scan_in[7]``, ``scan_out[7]``
     - hclk
     - 37
     - 14
     - 10
     - 16
     - 168 to 170
     - 97 to 98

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

Sign-off's drop analysis in R42 fed the block at those bump points, 108 for
each rail, at the typical corner and 0.70 V, with the activity of the
workload run, 78.33 mW in all. Each SRAM drew its Liberty power and, on top
of that, 4 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeram7_256x34`` (51.55 mW for the nine SRAMs). These SRAM power and IR
figures are estimates, because the SRAM views are typical only.

=====  ================  =================  ===============================
Rail   Worst drop (mV)   Share of 0.70 V    Place
=====  ================  =================  ===============================
VDD    7.29              1.04%              north end of the channel
                                            between window banks 0 and 2
                                            (76.90, 166.05 um)
VSS    8.50              1.21%              collocated bank 0, at the west
                                            edge (8.79, 145.10 um)
=====  ================  =================  ===============================

The final stage of the flow has its own analysis (``build/flow/logs/final.log``
in R42). It runs at the same corner, supply and bump points with 0.2
transitions a cycle on every net but the clocks, which gives 84.6 mW in all.
It read 12.2 mV (1.75%) on VDD and 10.7 mV (1.53%) on VSS for the same
layout. These figures are estimates too.

Resets
------

``rst_n`` may be asserted at any time, without reference to ``clk``. It must
stay low for at least three ``clk`` cycles with ``clk`` running. Its release
passes a two-stage synchronizer, and its spread into the block is bounded to
one core period. In the models ``rst_n`` has a setup check against ``clk``
(-18.4 ps at SS) and no hold check, and it reaches the five readies and output
valids (``job_ready``, ``col_ready``, ``win_ready``, ``org_ready`` and
``res_valid``) without a clock, in 207 to 307 ps at SS and 108 to 169 ps at
FF. These five outputs fall as soon as ``rst_n`` falls.

After ``rst_n`` rises, the register crossing stays in reset for 12 ``clk``
cycles more than the core. An AHB access whose address phase starts later
than 24 ns after ``rst_n`` rises completes normally, with ``hclk`` at 2.5 ns
or faster. An earlier one can end with ERROR, as section First cycle after a
reset of the Drava interface specification gives.

``hresetn`` may be asserted asynchronously, as AHB-Lite allows, and must be
released synchronously after a rising edge of ``hclk``, as AHB-Lite requires.
The block uses it as a synchronous reset. An asynchronous assertion must keep
``hresetn`` low through at least two rising edges of ``hclk``, because the
flops of the fabric side can take the first edge differently, and a request
flop that misses it would stay raised for good. ``ahb_hwdata`` must hold its
value through the first of those edges, because a request that rises at that
edge carries it. The release is timed as an AHB input with the 1.25 ns
budget, so it has setup and hold checks against ``hclk`` in the models, which
an asynchronous assertion need not meet. The two resets act independently.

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
the functional models of the same corner in 22 of 1,235 arcs at SS and in 25
at FF, so each mode must be timed with its own models. The table gives the
largest setup and hold time of the scan inputs and the range of
clock-to-output times of the scan outputs, at 20 ps transitions and a 10 fF
load, as ``make check-views`` read them from the shift models of R42.

=====================================  =====  ========  ========  ========  ========  ==============  ==============
Ports                                  Clock  Setup SS  Hold SS   Setup FF  Hold FF   Output SS       Output FF
                                              (ps)      (ps)      (ps)      (ps)      (ps)            (ps)
=====================================  =====  ========  ========  ========  ========  ==============  ==============
``scan_in[6:0]``, ``scan_out[6:0]``    clk    -7.1      199.9     -26.7     127.5     380.1 to 510.2  223.3 to 294.9
``scan_in[7]``, ``scan_out[7]``        hclk   37.2      14.3      10.3      15.9      167.6 to 169.7  96.7 to 97.9
=====================================  =====  ========  ========  ========  ========  ==============  ==============

The chains are stitched by placement within one clock branch each (the
ungated tree and the subtrees of the lane and builder clock gates). They
were traced and shifted on the delivered netlist (``make scan-shift
SCAN_NETLIST=build/flow/final.v SCAN_LOG=build/flow/logs/3_scan.log`` in
R42, on the file delivered as ``drava.v``). Every chain shifted 144 pattern
bits without error. An odd chain inverts, so its ``scan_out`` gives the
complement of the bit shifted in.

=====================  =====  ======  =========
Chain                  Clock  Flops   Inversion
=====================  =====  ======  =========
0 and 3                clk    1,512   even
1, 2 and 4 to 6        clk    1,513   odd
7                      hclk   88      even
=====================  =====  ======  =========

The two flops of the reset synchronizer and the 34 spare flops, whose scan
enable and clock are tied low, are the only flops outside the chains. The
flop of STATUS.RECIP_REFUSED is an ordinary scan flop in one of them.

Spare cells
-----------

Every level holds 510 spare cells in 34 groups of 15, so that a later fix can
be made in the metal layers alone. Each group has two ``INVx1``, a ``BUFx2``
and a ``BUFx4``, two ``NAND2x1`` and two ``NOR2x1``, one each of ``AOI21x1``,
``OAI21x1``, ``XOR2x1``, ``AO22x1`` (the 2:1 mux) and ``SDFHx1``, a
``TIELOx1`` that holds every input of the group low, and a ``TIEHIx1`` with
its output open. The specification's section on spare cells gives the plan. A
spare is named after its group, cell and index (``spare_g07_nand2x1_1``), and
the tie net of a group is ``spare_gNN_low``. The spares have no function and
add no arc to the models. The netlist contains them, and flat timing of the
netlist sees the spare flops as registers without a clock. They are outside
the scan chains, and the scan shift check (``make scan-shift``) lists them
apart from the chains because a tie cell holds their scan enable and clock
low. Any other scan flop off the chains fails that check, unless the check is
given its name as a flop that a fix clocked. Every spare is unused.

The clock-tree stage of each level places the groups. The core is cut into
tiles, eight across and six high, and a tile whose centre lies on a row
outside the macro row within 20 um of a ``clk`` leaf pin gets a group at its
centre (25 groups, 24 in ``drava_l4``). The control logic gets groups of its
own: one in ``u_ahb``, three each in ``u_regs`` and ``u_builder``, and one
each in ``u_predictor.u_sequencer`` and ``u_predictor.u_cost`` (two in the
sequencer of ``drava_l4``).

The table lists every group of ``drava`` with the rule that placed it (a
tile by its column and row from the south-west corner, or the module that it
serves), the centre of its cells in die coordinates, the farthest cell from
that centre (spread) and the leaf clock nets nearest to its flop's clock pin.
Spread and distances are in x plus y. An ungated ``clk`` leaf net reaches the
clock pin through buffers alone. A gated one lies below the lane clock gate
(``_011454_``) or the builder clock gate (``_011455_``). The table is the
report of the spare stage in R42 (``build/flow/reports/5_spares.txt``), and
the reports of the other levels lie in their own build folders. No group
spreads more than 1.9 um.

=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============
Group      Rule                     x (um)  y (um)  Cells  Spread (um)  clk leaf net        Distance (um)  Gated clk leaf net        Distance (um)  hclk leaf net       Distance (um)
=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============
spare_g00  tile 0 0                 17.87   18.01   15     0.9          clknet_leaf_74_clk  9.5            clknet_leaf_14__011455_   4.8            clknet_leaf_0_hclk  72.4
spare_g01  tile 1 0                 44.94   17.88   15     1.2          clknet_leaf_74_clk  18.7           clknet_leaf_39__011455_   1.2            clknet_leaf_0_hclk  46.4
spare_g02  tile 2 0                 72.07   17.85   15     1.3          clknet_leaf_31_clk  0.7            clknet_leaf_47__011455_   12.4           clknet_leaf_0_hclk  19.3
spare_g03  tile 3 0                 98.79   17.99   15     1.3          clknet_leaf_60_clk  0.8            clknet_leaf_58__011455_   3.6            clknet_leaf_2_hclk  9.2
spare_g04  tile 4 0                 125.86  18.03   15     1.4          clknet_leaf_63_clk  13.6           clknet_leaf_48__011454_   1.0            clknet_leaf_3_hclk  29.7
spare_g05  tile 5 0                 152.77  18.12   15     1.2          clknet_leaf_66_clk  9.2            clknet_leaf_67__011454_   1.0            clknet_leaf_3_hclk  56.8
spare_g06  tile 6 0                 179.70  18.01   15     1.4          clknet_leaf_66_clk  15.7           clknet_leaf_98__011454_   1.4            clknet_leaf_3_hclk  82.9
spare_g07  tile 7 0                 206.84  18.01   15     0.9          clknet_leaf_69_clk  3.2            clknet_leaf_98__011454_   23.8           clknet_leaf_3_hclk  109.4
spare_g08  tile 0 1                 17.94   44.88   15     1.1          clknet_leaf_78_clk  2.9            clknet_leaf_6__011455_    1.2            clknet_leaf_0_hclk  99.0
spare_g09  tile 1 1                 44.90   44.87   15     1.3          clknet_leaf_4_clk   6.4            clknet_leaf_32__011455_   0.5            clknet_leaf_0_hclk  71.5
spare_g10  tile 2 1                 71.76   45.12   15     1.3          clknet_leaf_2_clk   0.2            clknet_leaf_55__011455_   12.3           clknet_leaf_0_hclk  44.9
spare_g11  tile 3 1                 98.71   44.97   15     1.3          clknet_leaf_19_clk  4.5            clknet_leaf_1__011454_    0.4            clknet_leaf_2_hclk  35.6
spare_g12  tile 4 1                 126.03  45.19   15     1.4          clknet_leaf_14_clk  18.0           clknet_leaf_22__011454_   0.7            clknet_leaf_3_hclk  57.0
spare_g13  tile 5 1                 152.97  45.17   15     1.2          clknet_leaf_66_clk  22.2           clknet_leaf_94__011454_   0.9            clknet_leaf_3_hclk  83.6
spare_g14  tile 6 1                 179.68  45.03   15     1.4          clknet_leaf_67_clk  22.8           clknet_leaf_88__011454_   0.5            clknet_leaf_3_hclk  109.9
spare_g15  tile 7 1                 206.84  45.01   15     0.9          clknet_leaf_72_clk  11.9           clknet_leaf_106__011454_  12.4           clknet_leaf_3_hclk  136.4
spare_g16  tile 0 2                 17.86   72.14   15     1.1          clknet_leaf_41_clk  0.3            clknet_leaf_4__011455_    7.2            clknet_leaf_0_hclk  127.4
spare_g17  tile 1 2                 44.94   71.95   15     1.2          clknet_leaf_42_clk  1.7            clknet_leaf_30__011455_   12.6           clknet_leaf_0_hclk  100.3
spare_g18  tile 2 2                 71.90   71.90   15     0.9          clknet_leaf_7_clk   7.1            clknet_leaf_10__011454_   17.9           clknet_leaf_0_hclk  72.7
spare_g19  tile 3 2                 99.01   71.97   15     1.2          clknet_leaf_14_clk  9.1            clknet_leaf_12__011454_   0.5            clknet_leaf_2_hclk  63.2
spare_g20  tile 4 2                 125.86  71.88   15     1.1          clknet_leaf_14_clk  1.5            clknet_leaf_30__011454_   1.3            clknet_leaf_3_hclk  82.5
spare_g21  tile 5 2                 152.87  72.08   15     1.2          clknet_leaf_50_clk  24.8           clknet_leaf_64__011454_   1.1            clknet_leaf_3_hclk  110.3
spare_g22  tile 6 2                 179.73  72.12   15     1.5          clknet_leaf_67_clk  49.0           clknet_leaf_111__011454_  0.4            clknet_leaf_3_hclk  137.7
spare_g23  tile 7 2                 206.84  72.01   15     0.9          clknet_leaf_72_clk  38.8           clknet_leaf_112__011454_  11.8           clknet_leaf_3_hclk  163.5
spare_g24  tile 6 3                 180.09  99.15   15     1.9          clknet_leaf_50_clk  51.8           clknet_leaf_81__011454_   0.8            clknet_leaf_3_hclk  164.3
spare_g25  u_ahb                    93.00   6.62    15     0.9          clknet_leaf_25_clk  4.7            clknet_leaf_58__011455_   10.8           clknet_leaf_2_hclk  3.3
spare_g26  u_regs                   69.83   25.66   15     1.3          clknet_leaf_34_clk  1.0            clknet_leaf_47__011455_   5.4            clknet_leaf_0_hclk  29.1
spare_g27  u_regs                   82.02   27.98   15     1.1          clknet_leaf_33_clk  1.2            clknet_leaf_47__011455_   5.6            clknet_leaf_0_hclk  20.5
spare_g28  u_regs                   95.68   22.47   15     1.1          clknet_leaf_22_clk  1.7            clknet_leaf_58__011455_   0.8            clknet_leaf_2_hclk  13.4
spare_g29  u_builder                19.67   52.50   15     1.4          clknet_leaf_81_clk  5.1            clknet_leaf_5__011455_    1.9            clknet_leaf_0_hclk  106.2
spare_g30  u_builder                37.53   48.97   15     0.8          clknet_leaf_80_clk  4.2            clknet_leaf_26__011455_   0.9            clknet_leaf_0_hclk  83.2
spare_g31  u_builder                56.20   37.56   15     1.3          clknet_leaf_4_clk   2.2            clknet_leaf_56__011455_   0.4            clknet_leaf_0_hclk  54.9
spare_g32  u_predictor.u_sequencer  63.50   52.73   15     1.3          clknet_leaf_6_clk   0.8            clknet_leaf_49__011455_   6.2            clknet_leaf_0_hclk  60.9
spare_g33  u_predictor.u_cost       208.75  27.75   15     1.4          clknet_leaf_68_clk  1.1            clknet_leaf_103__011454_  25.3           clknet_leaf_3_hclk  121.1
=========  =======================  ======  ======  =====  ===========  ==================  =============  ========================  =============  ==================  =============

A metal-only fix takes spares from a group near the logic that it changes. It
clears their dont_touch and that of the group's tie net, moves the inputs
that it uses from the tie net to their new nets, and leaves the rest on the
tie. A high level comes from the group's ``TIEHIx1``. A spare flop is clocked
from the ungated ``clk`` leaf net of its row in the table, which lies within
20 um of it in every group but ``spare_g13``, ``spare_g14`` and ``spare_g21``
to ``spare_g24``. Those six lie within 12 um of a leaf net of the lane clock
gate, and a fix in lane logic clocks their flops from that net. The group in
``u_ahb`` lies 3.3 um from a leaf net of ``hclk``. SE and SI stay on the tie,
so the flop stays out of the scan chains. The wires of the changed nets are
routed again, and no cell moves, so the fix changes V1 and the metal layers
above it only. The block's outline, pins and supply pins stay as they are
unless the fix changes a port, and the encoder then takes new timing models,
netlist, parasitics and GDS with the same LEF.

Checks of the views
-------------------

``make check-views`` (``scripts/check_views.py``) compares the LEF with the
layout's DEF, reads each model with OpenSTA, and reads each SDC of the views in
OpenSTA with the delivered netlist and the SPEF of its corner. It passed in
run R42 on the views of every level, with the figures below.

* The LEF has the die size, every one of the 650 ports as a pin of the same
  direction, layer and shape as in the DEF, on the die edge of its layer's
  direction, VDD and VSS only on M9 with the DEF's straps, and obstructions
  on M1 to M8.
* Each of the five models reads in OpenSTA with the 648 signal ports, each
  with the layout's direction, and lies in the library named after its file.
  Every output has a clock-to-output arc from its clock, and 497 inputs have
  setup and hold checks against theirs. Each shift model differs from the
  functional model of its corner.
* At a 10 fF load every clock-to-output time of the fast model is 0.50 to
  0.61 times that of the slow model in ``drava``, in both modes, and 0.49 to
  0.62 times over the four levels.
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
``get_ports {scan_enable}``, each for that reason. Both were refused in R42.

In R42 the sign-off command also compared the GDS of every level
(``final.gds``, delivered as ``drava.gds``) with the routed database in its
drc and lvs checks (items ``gds/wires`` and ``gds/cells``). Both found no
wire, via or pin of the database missing from the GDS and no cell that
differs between the two. The LEF was thus checked against the DEF, and the
GDS against the database, of the layout that the sign-off run judged.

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

The figures below come from the harness reports of run R42
(``build/harness/LEVEL/report.txt``), in ps, each the worst over both modes.
Inside the block, hold flat lies at most 0.06 ps below that of the block
alone on the same SPEF at any endpoint, and the worst setup agrees to
0.01 ps, because the encoder's clock up to the block's pin is common to
launch and capture. The port paths lose to the
encoder registers' own derate, and ``make check-harness`` passed on every
level.

==============  ===========  ===========  ================  ==============  ==============
Level           setup SS,    hold SS,     hold FF, all      sign-off hold   model error,
                all paths    all paths    paths, flat       FF              largest (1)
==============  ===========  ===========  ================  ==============  ==============
``drava``       +33.35       +19.29       +1.48             +4.8            +0.42
``drava_1200``  +11.47       +18.59       +3.31             +4.7            +0.32
``drava_l4``    +38.80       +12.61       +2.72             +3.3            +0.72
``drava_lp``    +35.41       +17.19       +2.21             +4.6            +0.38
==============  ===========  ===========  ================  ==============  ==============

(1) the largest amount by which a port's slack with the timing model exceeds
its slack flat, over both modes and every modelled corner.

The worst flat hold path at FF of every level runs from a scan input into
the first flop of its chain (``scan_in[2]`` of ``drava``, ``scan_in[5]`` of
``drava_1200``, ``scan_in[6]`` of ``drava_l4`` and ``scan_in[0]`` of
``drava_lp``). The worst flat setup path at SS lies inside the block, but in
``drava_1200``, where it is the output ``org_ready`` (+51.1 ps at sign-off).

The clock reaches the registers as follows at SS with the 50 ps transition
and sign-off's parasitics, counted from the pin, which the spine buffer and
wire reach 37.0 ps after the spine end. The means of ``drava_1200``,
``drava_l4`` and ``drava_lp`` lie 12.3 ps, 17.7 ps and 4.3 ps before that of
``drava``.

==============  ==========  ===========  ==========  ==========
Level           min (ps)    mean (ps)    max (ps)    skew (ps)
==============  ==========  ===========  ==========  ==========
``drava``       232.6       238.7        256.7       24.2
``drava_1200``  222.1       226.4        257.2       35.1
``drava_l4``    214.4       221.0        245.0       30.6
``drava_lp``    223.8       234.4        280.2       56.4
==============  ==========  ===========  ==========  ==========

Not checked
-----------

* The harness stands for the encoder with budgets, a spine buffer and a
  wire. No encoder netlist was timed, no level check of the sign-off command
  has run on the models, and crosstalk was not analysed.
* The harness's hold at FF over all paths is +1.48 ps in ``drava``, +2.21 ps
  in ``drava_lp``, +2.72 ps in ``drava_l4`` and +3.31 ps in ``drava_1200``,
  each on a scan input and with the 8 ps hold uncertainty
  counted. That is all the margin left for an encoder whose clock spreads
  more between its registers and the balance point than the derate.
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
* The sign-off drc check of R42 ran the deck on 83 of the die's 414 windows
  of ``drava``, ``drava_1200`` and ``drava_lp``, and on 75 of the 374 of
  ``drava_l4``, not on the whole die.
* The sign-off rtl check of ``drava`` in R42 leaves 3 of 33,015 compare
  points (``u_predictor.g_lane[0].u_vfilter.negative[18]``,
  ``u_predictor.g_lane[1].u_vfilter.negative[18]`` and
  ``u_predictor.g_lane[2].u_vfilter.negative[18]``) to 20,000 random cycles
  instead of a proof. The project's own equivalence job (``make
  equivalence-final``) proved every output of its final netlist equal to
  ``rtl/`` with the registers unpaired and ``scan_en`` held at 0.
* The drop of the encoder's own grid and bumps was not analysed, and the
  block's figures above assume its bumps at the listed positions.
* The ``area`` of the models (16,568.4 um2 at SS) is the area of the block's
  cells, not of its outline, which only the LEF gives.
