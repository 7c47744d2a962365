R14: functional ECO of release 1.1 and its sign-off
===================================================

Release 1.1 adds the statistics registers of run R13 to the routed layout of
release 1.0, together with 510 spare cells. ``make signoff
SIGNOFF_FLAGS=--record`` on commit 96d8e6d rebuilt release 1.0 from RTL to
GDS, found its final DEF equal byte for byte to that of R10 and R11
(``eco/start.sha256``), synthesized the 1.1 RTL and ran the ECO stages on the
1.0 database: patch, spares, route and repair, final and GDS. The sign-off
command then judged the ECO layout with the frozen check applicable and gave
SIGNOFF PASS, and every own check passed on the same database. The run took
24 minutes, of which the ECO stages took under 4::

    PASS  frozen       7 of 7 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  rtl          7 of 7 items passed, 501 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  ir           2 of 2 items passed, 837 s
    PASS  drc          3 of 3 items passed, 1072 s
    PASS  lvs          7 of 7 items passed, 311 s
    SIGNOFF PASS drava: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The patch
---------

The 1.1 RTL synthesizes to 45,167 cells against 44,795 for 1.0. The patch
stage took from that netlist the fan-in cones of the 66 new registers and of
the 32 bits of ``u_regs.response_rdata``, whose read multiplexer changed, and
joined their leaves to the 1.0 database by register name (958 register
outputs and 62 nets of the layout). The read multiplexer of the new synthesis
shares no structure with the old one, so it came over whole (836 gates) and
the 543 gates of the old one, unloaded after the patch, were swept. The new
cells were placed at the mean of the pins they join, with every 1.0 cell
locked, and legalizing moved none of them more than 9.1 um. The new flops are
scan flops, clocked from the ungated leaf nets of their own module, at most
three on a leaf, and stitched into the seven ``clk`` chains, nine or ten a
chain::

    patch: 902 cells added, 66 of them flops, 32 register inputs moved
    patch: 543 cells of the old logic swept
    patch: new cells placed, none of release 1.0 moved; legalizing moved a new cell up to 9.1 um
    patch: chain 0 takes 9 new flops for 118.8 um more scan wire
    scan: chain 0, 1511 flops, from u_jobs.entries\[0\]\[13\]$_DFFE_PP_ to u_scaler.u_x.carry_saved\[4\]$_DFF_P_

The spare stage placed 34 groups of 15 cells (510, 0.98% of the standard
cells) by the rule of the specification, with every other cell locked. XOR2
and scan flop pins on M2 touched wires of the 1.0 route in 14 rounds of
legalizing, until none did. The route stage rerouted the nets that the
patch and the spares touched (2,245), repaired the new paths on global
routes with the 1.0 cells locked and untouched, which rebuilt some of the
new cones and added buffers named ``eco_*``, and routed with no violation.

Figures, 1.0 against 1.1
------------------------

Sign-off figures come from R10 for release 1.0 and from R14 for 1.1. The
classes of paths come from ``make path-classes`` on each final database, with
the flow's own extraction, whose worst setup at SS is 6 to 15 ps below
sign-off's.

==========================================  ===================  ===================
Figure                                      1.0 (R10)            1.1 (R14)
==========================================  ===================  ===================
setup at SS, sign-off                       +46.4 ps             +46.4 ps
hold at SS / FF, sign-off                   +35.9 / +9.7 ps      +35.9 / +10.0 ps
shift setup at SS, sign-off                 +149.8 ps            +54.2 ps
clk insertion, SS max / mean                245.3 / 222.3 ps     245.4 / 222.9 ps
clk skew, SS / TT / FF                      28.4 / 24.7 / 23.7   28.4 / 24.4 / 23.5
clock sinks                                 10,528               10,594
IR drop VDD / VSS (estimate)                1.01% / 1.22%        1.01% / 1.22%
power at the workload (estimate)            78.5 mW              78.7 mW
cells synthesized                           44,795               45,167
placed cells (no fill, taps, decap)         52,153               53,134
cell area, utilization                      8,344 um2, 48.6%     8,465 um2, 49.0%
wire length                                 314,798 um           325,138 um
router violations, DRC, LVS                 0, pass, pass        0, pass, pass
==========================================  ===================  ===================

In R14 the worst shift-mode path at SS is the crossing from the held request
address on ``hclk`` into ``u_regs.response_rdata``, which both modes bound by
a maximum delay of 1 ns, at +54.2 ps. The new read multiplexer lengthened
it (131.8 ps to 31.5 ps in the classes below). In R10 the worst shift path
had +149.8 ps. The scan paths themselves have the 10 ns period.

Worst slack by class of path, in ps, from ``make path-classes``:

=================================  ==========================  ==========================
Class                              1.0: SS setup, FF hold      1.1: SS setup, FF hold
=================================  ==========================  ==========================
clk registers to clk registers     40.6, 12.5                  40.6, 12.0
inputs to clk registers            62.7, 10.6                  62.2, 10.8
clk registers to outputs           73.2, 46.7                  73.6, 46.5
hclk registers to hclk registers   1,912.2, 14.9               1,909.5, 14.9
inputs and outputs of hclk         872.2, 16.2                 872.3, 16.2
hclk to clk, bounded crossings     131.8, none                 31.5, none
clk to hclk, bounded crossings     741.2, none                 735.6, none
into the read-data register        131.8, 15.3                 31.5, 14.9
into the new registers             none                        64.7, 12.0
=================================  ==========================  ==========================

The new read multiplexer is the one path that lost slack. Its worst path runs
from the held request address on ``hclk`` through the read decode into
``u_regs.response_rdata``, a crossing bounded by a maximum delay, and it has
31.5 ps at SS where the old multiplexer had 131.8. The counters' own paths
have 64.7 ps.

Frozen figures
--------------

The sign-off frozen check compared the ECO layout with the 1.0 final DEF and
kept ports, pins, pin order, outline, placement and the clock tree. Its
exceptions are the new registers and spare flops on the clock tree and the
swept gates. The project's own count (``build/eco/reports/changes.txt``,
fill left out) agrees with it:

==================  =========  ============  ===================================
Figure              Sign-off   Own count     Note
==================  =========  ============  ===================================
cells added         1,490      1,524         the own count includes the 34 spare
                                             TIEHIx1, whose outputs are open
cells removed       543        543           the old read multiplexer
cells resized       0          0
cells moved         0          0
nets rerouted       3,141      3,141         1,550 nets of 1.0, 1,048 new, 543
                                             removed
==================  =========  ============  ===================================

The netlist and logic items of the check are not kept: the new loads on 1.0
nets got repair buffers and the new flops joined the scan chains, which
changes the connections of 1.0 cells. The equivalence checks judge the logic
instead: the sign-off equiv check proved all 10,673 registers' next states
equal to the 1.1 synthesis, the project's job proved the final netlist equal
to the 1.1 RTL (``make equivalence-eco``, 19 s), and ``make
eco-rtl-equivalence`` proved the 1.1 RTL equal to the 1.0 RTL with reads of
the new registers excepted (R13). The LEF written from the ECO layout is
byte-identical to that of release 1.0.

.. image:: ../doc/layout.png
   :alt: final layout of run R14 with the eco cells and the spare groups marked

The picture (``make doc/layout.png``) marks the ECO's cells and new registers
in yellow, clustered at the register file in the south and beside the
collocated store, and the 34 spare groups in magenta.

Checks of the ECO seen to fail
------------------------------

Each check that the ECO added was seen to refuse a bad input once while the
stages were written. The start check stopped on a copy of the 1.0 DEF with
one line appended. The route stage stopped when a repair without locked
cells moved six 1.0 cells by a site, and a copy of the spare stage that
shifted one existing cell by a site stopped. ``tests/unscanned_flop.sh``, run by
``make scan-shift``, shows the scan check refusing a flop without scan.
``make drc-windows`` stops on a cell pattern that names nothing, and ``make
doc/layout.png`` on a mark that names no cell.

Not done or not checked
-----------------------

* The route stage repairs hold with 10 ps of margin, the margin of the flow's
  own ECO stage. With 15 ps the repair padded paths of release 1.0 with
  1,579 hold buffers in one round.
* The repair depends on options of the layout tool that ``tools/README.rst``
  names. Without the locked cells it moved six 1.0 cells by a site, which the
  route stage's check stopped.
* Four spare groups over the filter lanes lie 33 to 58 um from an ungated
  leaf clock net, within 11 um of a leaf net behind the lane clock gate.
