R18: first layout of the 1.2 GHz grade
======================================

The first layout of ``drava_1200`` ran the flow of release 1.0 unchanged on
the RTL of release 1.2, with the core period at 833 ps and no SLVT cell, to
see how far implementation alone reaches. It was built with ``make GRADE=1200
final`` from the working tree before commit 5f55664, whose grade settings then
set the period and the build folder only, so that the pin placer placed the
pins from the grade's own netlist. Synthesis at 833 ps estimated -398 ps of
worst slack with ideal clocks and fan-out wires (46,154 cells), against -168 ps
at 1.0 GHz, and warned that the clock was out of its reach.

Placement
---------

Placement and its repair left five endpoints below zero (``make GRADE=1200
flow-reports``)::

    setup clk   wns      -7.4 ps  tns        -15.8 ps  failing endpoints 5
    hold  all   wns      32.0 ps  tns          0.0 ps (ideal clocks)
    cells R    32200   59.9%
    cells L    21591   40.1%
    cells SL       0    0.0%

    slack_ps clock   stages startpoint                                          endpoint
    -7.4     clk     10     u_jobs.count[1]                                     org_ready
    -4.5     clk     21     u_predictor.g_lane[3].u_vfilter.line5[2]            ...u_vfilter.tap2[17]
    -3.6     clk     16     u_predictor.g_lane[6].u_vfilter.positive[11]        ...u_vfilter.predicted[0]
    -0.3     clk     23     u_predictor.g_lane[6].u_vfilter.line2[4]            ...u_vfilter.tap5[17]
     1.2     clk     15     u_scaler.u_x.ratio_in[4]                            u_scaler.u_x.sum_saved[7]

Below 10 ps there were 31 endpoints, below 25 ps 185 with 1,485 logic cells
on their paths, and below 40 ps 481 with 2,683 cells, read with the timer on
the placed database. They end in the vertical filter tap adders, SATD, the
horizontal filter, the scaler and a few output ports.

To the end
----------

The rest of the flow ran as at 1.0 GHz, and the flow's slack at SS went as
follows.

=========================  ==========  ==========
Stage                      Setup SS    Hold FF
=========================  ==========  ==========
placement (ideal clocks)   -7.4        (+32.0 SS)
clock tree and repair      -13.7       +15.0
global route               -5.1        -0.9
repaired on global routes  +9.0        +15.0
extracted after routing    +12.5       +7.2
final                      +12.3       +14.6
=========================  ==========  ==========

The worst path after the clock tree and at global route was the output
``win_ready``, and after routing the SATD magnitude registers at +12.5 ps.
Every figure is the flow's own; no sign-off run judged this layout.

Decision
--------

Implementation alone meets 833 ps without SLVT, by 12 ps in the flow's
extraction, which is 1.5% of the period. That is too thin to carry the
difference between the flow's extraction and the sign-off's, and the record
check's 2% of the period. The plan therefore gives the flow a budget of SLVT
cells for the paths below a margin (run R19). The placed paths above are the
plan's basis.
