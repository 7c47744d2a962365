R10: sign-off of the closed layout
==================================

R10 is the layout that ``make final`` builds at commit 3c901ed: the pin groups
and keep-out of R8, the grid of R9, and the testbench with the directed
checks that reach the last uncovered lines. ``make signoff
SIGNOFF_FLAGS=--record`` judged it and then ran every own check on the same
database. The whole command took 37 minutes on 15 cores, with two drc runs
of other seeds beside it. The sign-off summary is in
``signoff/drava_summary.txt``, and the worst setup path at SS and hold path
at FF are in ``signoff/worst_setup_func_ss.txt`` and
``signoff/worst_hold_func_ff.txt``::

    PASS  slack        42 of 42 items passed, 357 s
    PASS  ir           2 of 2 items passed
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  drc          3 of 3 items passed, 1932 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS drava: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` was not compared because the run wrote the figures into
``signoff.csv``. Every own check in the same command passed: equivalence of
the placed and the final netlist with the RTL, the hand-off views and their
check, the scan shift through all eight chains of the final netlist, the
four-state reset simulation, the read latency, the SLVT share and
utilization, the clock report and the floorplan check.

===========================================  ====================  ====================
Figure                                       R7                    R10
===========================================  ====================  ====================
setup slack, func, SS                        +38.0 ps              +46.4 ps
hold slack, func, FF (worst corner)          +14.0 ps              +9.7 ps
setup slack, shift, SS                       +179.6 ps             +149.8 ps
clk insertion delay at SS, min / max         223.7 / 253.0 ps      216.9 / 245.3 ps
clk skew at SS / TT / FF                     29.2 / 21.4 / 18.0    28.4 / 24.7 / 23.7
port register skew at SS, clk                12.0 ps               16.0 ps
IR drop VDD / VSS (estimate)                 1.49% / 2.38%         1.01% / 1.22%
power on the workload, TT (estimate)         78.5 mW               78.5 mW
coverage, lines / branches                   99.7% / 99.4%         100% / 100%
mutants, all / control                       30 of 30 / 19 of 20   30 of 30 / 19 of 20
standard cells, SLVT share                   53,610, 0%            52,153, 0%
cell area, utilization (final)               8,450 um2, 48.9%      8,344 um2, 48.6%
signal wire length                           303,884 um            314,798 um
north-east keep-out                          5,515 um2             3,326 um2
router violations, DRC, LVS                  0, pass, pass         0, pass, pass
===========================================  ====================  ====================

The worst setup path runs in a vertical filter of lane 1, from a tap register
through the tap adders to the positive sum, as in R7. The worst hold path is
the input ``job_data[19]`` into the job queue at FF, with 9.7 ps to spare
against the 8 ps uncertainty and the 400 ps input budget. The wire length
grew 3.6% with the pin groups, which now keep every bus together at the edge
instead of spreading its bits toward their loads.

Equivalence of the final netlist
--------------------------------

The sign-off rtl check proved 10,605 of the 10,607 registers' next states and
every output, and left two compare points to 20,000 random cycles with no
difference::

    note: not a full proof: 2 of 32799 compare points rest on 20000 random cycles
          (u_predictor.g_lane[2].u_vfilter.negative[18], u_predictor.g_lane[4].u_vfilter.negative[16])

The point left open in R7, ``u_predictor.g_lane[6].u_vfilter.negative[17]``,
is proved in R10. The project's own equivalence job now runs on the final
routed netlist as well as the placed one, in ``make signoff``. Both ended
EQUIVALENT (exit 0) with the scan enable at 0. That job compares the outputs
with the registers free rather than paired, so it proves every output of the
final netlist equal to the RTL, those two registers' effect on the outputs
included, but it does not prove the two registers' next states one by one.

DRC windows
-----------

The deck of the sign-off drc check runs on a draw of 83 of the die's 414
windows (10 um, evenly cut), and the draw favours windows that hold more
wires. Eight more runs of the drc check alone, each with its own seed and
output folder, judged the same GDS of R10. Every run passed, with no marker
in a rule that stock blocks keep. ``make drc-windows`` read the windows of
each run from its window files:

=============  ========  ==========  =======================
Run            Windows   New         Checked so far
=============  ========  ==========  =======================
default seed   83        83          83
seed 3         83        54          137
seed 2         83        35          172
seed 7         83        18          190
seed 11        83        16          206
seed 28        83        16          222
seed 17        83        11          233
seed 21        83        7           240
seed 19        83        6           246
=============  ========  ==========  =======================

So 246 of the 414 windows were checked, and 168 were not. Seeds 3, 2, 7 and
11 were chosen from 14 draws on the R8 layout, and seeds 28, 17, 21 and 19
from 14 more draws on the R10 layout, in each case for the most new windows.
A draw's windows were cut and read without running the deck. The map below
has north at the top and gives the first run that checked each window (0 for
the default seed, then 1 to 8 in the order of the table) or a dot::

    ..8..1.217..00.........
    ...4.276171.60.........
    .10..1.44...055....72..
    .30..4.85...01.3.......
    .6..04.80...105.3...4..
    .1...0......325.5.1.6..
    .8...2..2....0..31.....
    .2...0..25.715..1144...
    .15..0..2...33.3302....
    .62000..2110012.0023...
    0000041.4105.01020110..
    70000.802002102005218.5
    13201010022032000001...
    00001001025112021100..1
    6100216.211603631003201
    31101200102100101.60007
    44.45.54203202110524...
    ..3.....1114..006......

Most windows left out lie over the SRAMs in the north half, where only M5 to
M7 wires cross the macros, in the north-east keep-out, and along the die
margin. Windows of the standard-cell area were drawn far more often. The
last seeds added 6 to 16 new windows each, and the best of the ten other draws
would have added 5, so full coverage would take many more runs of about 20
minutes on three cores each. It was not reached, and the rest of the die was
not checked by the deck.
