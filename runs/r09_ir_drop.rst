R9: drop at the north-west banks
================================

Sign-off's drop analysis of R7 read 2.38% on VSS and 1.49% on VDD of 0.70 V,
where the final stage's own analysis had read 1.36% and 1.45% of 0.63 V.
Both worst points were at collocated bank 0, at the west edge of the die::

    drop/VDD  1.4931 % (at most 3), 10.5 mV at u_col_store.macro[0].u_sram.u_macro (8.785, 145.488)
    drop/VSS  2.3771 % (at most 3), 16.6 mV at u_col_store.macro[0].u_sram.u_macro (8.785, 145.104)

Bank 2 below it came next on VSS (15.8 mV), then the cells at the east end of
the collocated channel rows (``clkbuf_5_2__f_clk`` at x = 19.66 um, 14.2 mV).
The drop was traced by layer in the layout tool's analysis of the R7 database,
with sign-off's instance powers, layer resistances and sources, solved from
the tool's SPICE deck of the net. At bank 0 the mean VSS node reads 10.0 mV on
M9, 10.3 on M8, 10.9 on M7, 14.1 on M6 and 17.2 on the bank's M4 stripes. So
10 mV was lost on M8 between the VSS pads (x = 36.8 to 52.8 um) and the bank
(x = 4.3 to 13.3 um), because no VSS bump lies west of x = 36.8 um, while a VDD
pad sits over the bank's south end (VDD reads 3.5 mV on M9 there). A further
7 mV was lost in the SRAM grid, which met M7 through one strap and four via
arrays a net over the 8.9 um wide bank. The channel cells hung on rails that
ran 4.8 um east of the only M5 pair in the channel.

The two analyses were compared on the R7 database in the layout tool, with
sign-off's inputs taken in turn, each row keeping the changes above it (worst
node, mV):

=====================================================  =====  =====
Inputs                                                 VDD    VSS
=====================================================  =====  =====
final stage of R7: SS, 0.63 V, activity 0.2, SRAMs     9.10   8.59
26 mW, M8 and M9 at 0.336 and 0.356 ohm per square
M8 and M9 at sign-off's 0.401 ohm per square           9.46   9.27
current at 0.70 V instead of 0.63 V                    8.48   8.32
sign-off's cell powers (workload, TT)                  7.90   8.59
sign-off's SRAM powers (Liberty plus macro_mw)         19.7   21.8
sign-off, R7                                           10.5   16.6
=====================================================  =====  =====

The SRAM power made the difference. Sign-off adds ``macro_mw`` to each SRAM's
Liberty power on the workload, 51.5 mW for the nine, where the stage took
``macro_mw`` alone, 26 mW. The cells came to 27 mW either way and moved the
drop by under 0.7 mV. The gap left between 21.8 and 16.6 mV lies in how the
solvers treat a macro. Sign-off joins each M4 supply stripe of a bank at the
bank's centre line (its current file has a node at x = 8.785 um on each of 55
stripes of bank 0) and reports the bank there. The layout tool spreads the
bank's current over 1,980 nodes along the stripes and reports the worst of
them. Its own solution reads 15.9 mV on VSS and 11.4 mV on VDD at the centre
node. Both analyses feed the same 108 points a net, sign-off as 1.6 um squares
and the stage as 1 um ones, which changed the drop by 0.1 mV.

The grid now has M8 and M9 2.0 um wide with 1.0 um spacing (the kit's maximum
width, at the same 6 um pitch and strap centres), SRAM M6 and M7 at 5.4 um
instead of 10.8 um (two M7 straps and 16 vias from M6 a net over each
collocated bank), and a second M5 pair just inside the east end of the
collocated channel rows. The bump array and its source points are unchanged,
and they match it: each point is a crossing of its net's M8 and M9 straps under
the pad. R9a rebuilt R7's grid from the same netlist with the flow pinned to
four threads, as R9 was. Its DEF was identical to R7's, and sign-off read the
same figures on it, so R9a stands for R7 below. The final stage's drops are
VDD / VSS in mV.

==============================================  =============  =============
Figure                                          R9a (R7 grid)  R9
==============================================  =============  =============
sign-off VDD drop                               1.49%,         0.90%,
                                                10.5 mV        6.27 mV
sign-off VSS drop                               2.38%,         1.23%,
                                                16.6 mV        8.58 mV
sign-off power, of it SRAMs (mW)                78.5, 51.5     78.5, 51.5
final stage's analysis as in R7 (SS, 0.63 V)    9.10 / 8.59    not run
final stage's analysis now (TT, 0.70 V)         20.1 / 22.4    10.6 / 9.33
SS setup / FF hold at the final stage (ps)      +32.8 / +14.3  +31.8 / +13.9
router violations, final DRC check              0, 0           0, 0
M6 / M7 tracks for the global router            931,071 /      913,541 /
                                                961,877        939,769
signal wire length (um)                         302,973        303,326
==============================================  =============  =============

On R9 the worst VSS point is still collocated bank 0, and the worst VDD point
is the north end of the channel between window banks 0 and 2::

    drop/VDD  0.89514 % (at most 3), 6.27 mV at clock_sram_4_buffer (75.87, 166.05)
    drop/VSS  1.2254 % (at most 3), 8.58 mV at u_col_store.macro[0].u_sram.u_macro (8.785, 145.104)

The final stage's analysis was then brought to sign-off's inputs where they
were the flow's own choice: the typical corner and 0.70 V, M8 and M9 at
0.401 ohm per square, and each SRAM at its Liberty power plus ``macro_mw``.
The activity stays at 0.2, because the workload's activity comes from a run
of the bench on the final netlist, which this stage writes. At TT it gives the
cells 33.3 mW against the workload's 27.0 mW in R7, and with the macro
reading above it keeps the stage's figure over sign-off's (R9: 10.6 against
6.27 mV on VDD, 9.33 against 8.58 mV on VSS). On the R7 grid the stage now
reads 3.20% on VSS, which sign-off read as 2.38%.

Sign-off's grid, macros, routing and drc checks also passed on R9. Its
deck's unjudged markers rose from 54,516 (R7) to 61,659, mostly in
V7.M8.AUX.2 (20,877 to 26,930), a rule on the M7 to M8 cuts, of which R9
has 954 arrays of 26 by 7 against 758 of 21 by 7 in R7. Its LVS, timing and record checks were not run on R9, and
R9a ran only power and ir. The hand-off views of R9 were rebuilt, and their
check passed with the 2.0 um M9 supply pins. The specification's share of
6 mV for M9 and M8 is still exceeded at bank 0: the same trace on R9 reads
6.9 mV there (10.0 mV on R7), with 8.1 mV at the bank's centre node, which
sign-off read as 8.58 mV.
