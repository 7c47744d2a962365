R29: power study of the release 1.2 layout at 1.0 GHz
=====================================================

The next release of the 1.0 GHz level is to draw less power at the same
frequency, throughput, pins and outline. This run splits the sign-off power
of the release 1.2 layout (``build/metal/final.def``, SHA-256 b9f09e3d...,
the layout of R16) by class of cell, reads the clock gating and the SRAM
enables from the workload's activity, and estimates what each candidate for
recovery would save. Nothing in the design was changed. The inputs are the
sign-off run of that layout in the clean clone of R28 (its
``build/signoff/drava``, ``power_mw`` 78.654)::

    make power-study POWER_RUN=<R28 clone>/build/signoff/drava

``scripts/power_study.tcl`` reads the final DEF at TT with the run's TT SPEF
and annotates every pin with the run's activity, then writes the power of
every cell, once as annotated and once for the registers and clock gates
with every pin but the clock at zero toggles, which leaves the share of
their power that follows the clock alone. It then resizes the leaf clock
buffers as a trial, which ``scripts/power_study_leaves.tcl`` times at SS and
FF with the run's SPEF and the functional constraints.
``scripts/power_study.py`` sorts the cells into classes and units on the
final netlist, takes the hold buffers' endpoint classes from
``scripts/hold_buffers.py --endpoints`` and the setup slack of every
endpoint from the run's functional SS timing, and writes the tables below
into ``build/power_study/power_study.txt``. The three OpenROAD sessions
take 9 minutes on 4 threads, the two Python steps 20 seconds.

How the sign-off figure is made
-------------------------------

The activity comes from the bench's ``workload`` run (seed 1, ``clk`` at
1.0 ns, ``hclk`` at 2.5 ns), simulated on the layout's own netlist, each cell
by its Liberty function with zero delay, and counted over the whole run:
70,213 ns, 70,212 ``clk`` cycles, ``rst_n`` low for the first 14 ns, the
first case's fills (1,024 window, 256 original and 1,024 collocated beats)
reported at cycle 1,172, and 32 jobs in 68,939 cycles at 2,155 cycles a CU.
Every pin of every cell and every port gets its own toggle rate and static
probability (214,744 cell pins, none left to the tool's default). The
simulation has no delays, so glitches are not counted. Power is then
computed by OpenROAD at TT (0.70 V, 25 C) with the TT extraction, the
boundary of the functional constraints and no clocks.

The figure is the Liberty power of every cell and macro, 52.654 mW, plus the
allowance of the specification's section on the power grid, 4 mW for each
``fakeram_256x128`` and 1.5 mW for each ``fakeram7_256x34``, 26.0 mW for the
five and four macros. The SRAMs are counted both ways: 24.390 mW dynamic and
1.160 mW leakage from the kit's typical view, and the allowance on top, which
is the 51.550 mW of ``macro_power_mw``. The kit's view charges 1.345 pJ on
each clock edge whether ``ce_in`` is high or not, so 24.21 mW of the SRAMs'
Liberty power follows the clock alone.

The kit's macro views give the read arc as a clocked one, and the power
engine then takes ``rd_out`` and every load pin of those nets for register
outputs and drops their annotated activity (2,521 pins, 0.16 mW short in a
first session). The study's session reads the views with that arc made
combinational, and then every pin keeps its annotation.

Power by class
--------------

The classes below add up to the sign-off figure with a difference of
0.000 mW. Register clock pins are the registers' power with only the clock
toggling, and the registers' data row is the rest of their power.

====================================  ======  ========  =========  =======  ==========
Class                                 Cells   Internal  Switching  Dynamic  Leakage uW
====================================  ======  ========  =========  =======  ==========
SRAMs, Liberty                        9       24.262    0.128      24.390   1,160.1
clock buffers, root to leaves         335     1.940     3.968      5.908    1.3
clock gates                           2       0.006     0.008      0.015    0.0
register clock pins                           12.517    0.000      12.517
registers, data                       10,707  2.052     1.344      3.396    27.9
combinational logic                   36,505  1.870     3.142      5.012    9.0
hold buffers (``hold<N>``)            4,440   0.148     0.062      0.210    0.5
port buffers (``input/output<N>``)    591     0.001     0.003      0.004    0.1
scan enable and scan-out buffers      554     0.000     0.002      0.002    1.3
leakage, every cell                                                1.200
SRAM allowance                                                     26.000
total                                         42.796    8.658      78.654
====================================  ======  ========  =========  =======  ==========

Power is in mW. The clock network draws 18.44 mW (23% of the figure), and
with the SRAMs' clock pins 42.65 mW of the 52.65 mW of Liberty power follows
the clock alone. The logic draws 5.0 mW, two thirds of it switching, and
nearly all of it in the filter lanes and SATD, which work on 97.8% of the
cycles. Leakage is 1.2 mW, of which the standard cells take 40 uW.

=================================  =======  ========  =========  =======
Logic by unit (first registers     Cells    Internal  Switching  Dynamic
reached)
=================================  =======  ========  =========  =======
vertical filters                   9,658    0.953     1.384      2.337
SATD                               3,540    0.425     0.813      1.238
horizontal filters                 3,669    0.318     0.527      0.845
shuffle                            1,322    0.122     0.278      0.400
window store and fill queues       3,414    0.024     0.080      0.105
sequencer                          731      0.015     0.027      0.042
every other unit                   14,171   0.013     0.033      0.045
=================================  =======  ========  =========  =======

Clock gating
------------

The layout has two clock gates, both of the RTL: ``u_predictor.u_lane_gate``
in front of the lanes, the shuffle and SATD, and ``u_builder_gate`` in front
of the builder and the scaler. Their enables are high on 97.8% of the
workload, as the sequencer and SATD are busy on 68,678 of the 70,212 cycles,
and change six times in the run. They pass 97.8% of the clock pulses and so
save about 0.25 mW.

=================  ================  ===========  ==============  =============
Gate               Registers behind  Enable high  Clock buffers   Clock pins
                                                  behind (mW)     behind (mW)
=================  ================  ===========  ==============  =============
lane gate          5,333             0.9782       2.686           6.078
builder gate       1,346             0.9778       0.694           1.599
=================  ================  ===========  ==============  =============

=============================  ======  ========  ===========  ============  =====
Unit                           Gated   Ungated   Gated clock  Ungated       Data
                                                 pins (mW)    clock pins
=============================  ======  ========  ===========  ============  =====
vertical filters               2,576   0         2.940        0             1.644
SATD                           1,069   84        1.228        0.100         0.720
horizontal filters             1,072   0         1.218        0             0.508
shuffle                        616     0         0.692        0             0.435
builder and item queue         902     0         1.065        0             0.003
scaler                         444     0         0.534        0             0.001
window store and fill queues   0       1,110     0            1.365         0.003
register file and tables       0       1,053     0            1.329         0.008
collocated store and its fill  0       640       0            0.788         0.002
sequencer                      0       391       0            0.458         0.068
job queue                      0       324       0            0.387         0.000
cost and result queue          0       298       0            0.361         0.003
AHB slave, reset, top          0       128       0            0.053         0.000
total                          6,679   4,028     7.677        4.841         3.396
=============================  ======  ========  ===========  ============  =====

The ungated registers are mostly storage that is written on few cycles. Of
the 3,907 ungated ``clk`` registers, 1,450 never change over the workload and
2,223 change on fewer than 1% of the cycles. Their clock pins draw 4.52 mW:

==================  =========  ====================
Q changes on        Registers  Clock pins (mW)
==================  =========  ====================
no cycle            1,450      1.828
under 1%            2,223      2.693
1 to 5%             121        0.143
5 to 20%            52         0.060
20% or more         61         0.072
==================  =========  ====================

A gate for each register array, opened on a write to any of its entries,
would stop most of that. The enable duty of an entry is taken as twice the
mean share of cycles on which one of its bits changes (a loaded bit of
random data changes with probability one half), and an array's as the sum
of its entries'. Each gate is charged 7.3 uW, the mean of the two gates of
the layout.

==========================================================  =========  ======  ==========  ======
Ungated array                                               Registers  Duty    Clock pins  Saving
==========================================================  =========  ======  ==========  ======
``u_regs.recip``                                            882        0.0000  1.110       1.103
``u_predictor.u_window_store.u_window_fifo.entries``        552        0.0146  0.690       0.672
``u_predictor.u_window_store.u_original_fifo.entries``      544        0.0072  0.657       0.645
``u_jobs.entries``                                          320        0.0004  0.383       0.375
``u_col_store.lane_entry``                                  272        0.0081  0.332       0.322
``u_col_store.u_fill.entries``                              176        0.0145  0.220       0.210
``u_predictor.u_cost.u_result_fifo.entries``                128        0.0004  0.154       0.146
nine more of 32 to 80 registers                             372                0.455       0.386
total, 16 arrays                                            3,246              4.001       3.859
==========================================================  =========  ======  ==========  ======

Behind the two gates, ten arrays that change on few of the pulses passed
(``u_builder.buffer_entry``, the builder's item queue, the scaler's saved
sums and carries and its four tag stages) would save 0.744 mW with gates of
their own. Five datapath arrays of the shuffle and SATD change on 43 to 64%
of the cycles by the same estimate. They would save 0.337 mW, which the
estimate cannot support, so they are left out of the figure below.

SRAM enables
------------

=================================  =======  ==========  =======  ===========  ==========
Macro                              ce high  ce toggles  we high  Liberty      Clock pin,
                                            a cycle              dynamic      ce low
=================================  =======  ==========  =======  ===========  ==========
collocated banks 0 to 3, each      0.0057   0.0114      0.0036   2.691        2.675
window banks 0 and 1, each         0.4931   0.9448      0.0036   2.720-2.740  1.364
window banks 2 and 3, each         0.4895   0.9448      0.0036   2.727-2.728  1.373
original bank                      0.6636   0.0912      0.0073   2.711        0.905
=================================  =======  ==========  =======  ===========  ==========

The enables agree with one access for each use in the RTL. The collocated
banks are enabled on 400 cycles each (256 writes of the fill and 144
reads), the two pairs of window banks are read on alternate cycles of an
active block, one row each, so that each bank's ``ce`` changes on 94% of the
cycles, and the original bank is read on each output row, 66% of the cycles.
The reads were not traced one by one to their use. The view charges nothing
for ``ce_in`` but its pin, so fewer enabled cycles would not move the
sign-off figure. What moves it is the clock pin: 17.08 mW of the SRAMs'
Liberty power falls on cycles with ``ce_in`` low, 10.70 mW of it in the four
collocated banks, which are idle on 99.4% of the cycles and take ``ce`` and
``we`` straight from flops (``macro_enable``, ``macro_write``).

Clock tree
----------

``clk`` runs through up to seven stages. The ``BUFx24`` root drives a
``BUFx16f``, which feeds the lane gate (stage 3) and, through a ``BUFx6f``,
the builder gate (stage 4), and two or three levels of branch buffers
(``BUFx4`` to ``BUFx24``) lead to 283 leaf buffers that drive the clock pins
of registers and SRAMs (271 ``BUFx12f``, 10 ``BUFx16f`` and 2 ``BUFx6f``, the
nine buffers beside the SRAMs among them). The leaves draw 1.637 mW of
internal power, 5.8 uW a ``BUFx12f``, and the nets they drive take 3.4 mW of
switching, which is wire and clock pins and does not depend on the buffer's
size. The stages above the leaves draw 0.82 mW in all, so a tree with one
level fewer would save a few tenths of a mW at most.

With the 281 leaves larger than ``BUFx8`` replaced in place by ``BUFx8``, on
the released wires, the leaves and their 36 drivers draw 0.808 mW less at
TT. The tree still meets every bound without a new tree or hold repair:

======  ========  =====  ====  =========  ====  ================
Corner  Leaves    Setup  Hold  Insertion  Skew  Slew at the sinks
======  ========  =====  ====  =========  ====  ================
SS      released  46.4   35.9  244.9      26.9  40.2
SS      BUFx8     45.8   31.3  247.7      33.7  55.3
FF      released  275.3  9.9   153.4      23.6  26.2
FF      BUFx8     273.7  8.6   152.0      24.9  33.2
======  ========  =====  ====  =========  ====  ================

Figures are in ps, functional mode: worst slack, and the largest insertion
delay (midpoint of early and late arrival), spread of insertion delays and
slew over the 10,595 ``clk`` sinks. The released rows agree with the
sign-off run's slacks.

Hold buffers
------------

=====================================  =======  =======
Class (``scripts/hold_buffers.py``)    Buffers  Dynamic
=====================================  =======  =======
scan data inputs of ``clk`` flops      2,536    0.170
scan data inputs of ``hclk`` flops     22       0.000
data inputs of ``clk`` registers       876      0.003
data inputs of ``hclk`` registers      32       0.000
SRAM inputs                            942      0.036
mixed                                  32       0.001
behind input ports, of all the above   743      0.002
=====================================  =======  =======

The hold buffers draw 0.21 mW. Those on scan data inputs toggle with the Q
of the flop before them on the chain, which the functional clock drives, and
those behind the input ports hardly toggle, because the fill and job buses
change only with their beats, on under 1% of the cycles. The fixes of
releases 1.4 and 1.5 recover area and cells, not power.

Setup slack
-----------

The run's functional timing at SS checks setup at 22,205 endpoints, 69% of
them with 400 ps of slack or more. 3,701 logic cells of drive 2 or more
reach only endpoints with 150 ps or more, and draw 0.593 mW.

============  =========
Slack         Endpoints
============  =========
25 to 50 ps   1
50 to 100 ps  412
100 to 150    675
150 to 200    1,674
200 to 300    2,294
300 to 400    1,787
400 or more   15,362
============  =========

Candidates
----------

Savings are in mW of the sign-off figure, from the breakdown above.

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Candidate
     - Saving
     - Change
     - Timing and pins
   * - a gate on each SRAM clock, enabled by the macro's ``ce``
     - 17.09
     - RTL: ``drava_clock_gate`` in the two SRAM wrappers, ``SE`` on
       ``scan_en``; layout: the gate takes the place of the buffer beside
       each macro
     - ``ce_in`` has 252 ps or more of setup slack at SS today; the gate adds
       about 30 ps to the SRAM clock, which the tree builder balances; pins
       and read latency kept; the collocated banks alone give 10.70
   * - a gate for each rarely written array outside the two gates (16
       arrays, 3,246 registers)
     - 3.86
     - RTL: enables from the FIFO pushes and register writes; a new layout
     - the fill and job FIFOs are pushed from the ``*_valid`` ports, whose
       400 to 450 ps budget leaves less for a gate's earlier clock; a gate
       opened by the write pointer alone avoids the port path and keeps
       about three quarters of the saving
   * - finer gates behind the two gates (10 arrays, 696 registers)
     - 0.74
     - RTL, new layout
     - enables from the builder's and scaler's own logic, not timed
   * - leaf clock buffers at ``BUFx8``
     - 0.81
     - layout: 281 cells resized in place, or the tree builder's buffer list
     - timed above: hold at FF 9.9 to 8.6 ps, skew at SS 26.9 to 33.7 ps,
       slew at the sinks 40 to 55 ps
   * - scan data inputs repaired without the 15 ps margin, chains stitched
       within one clock branch (release 1.4)
     - 0.14
     - layout: scan and hold stages of the grade
     - scan ports and chain lengths kept; 81.9% of these buffers went in the
       grade (2,551 to 463)
   * - no input-port hold repair on global routes, and a hold repair that
       pads only the ends that miss its margin (release 1.5), about half of
       the 743 port buffers going
     - 0.001
     - layout: hold stages of the grade
     - port budgets kept; the grade's port buffers went from 1,307 to 715
       (run R31)
   * - logic with 150 ps of setup slack one size down
     - 0.18
     - layout: repair of the cells in those cones
     - taken as 30% of their power
   * - all of the above
     - 22.82
     -
     -

A release that takes every candidate and keeps every target (1.0 GHz,
2,155 cycles a CU, the pins and outline of release 1.2, setup and hold met,
no SLVT cell, IR drop well within 3%) would reach about 55.8 mW, and
72.9 mW without the SRAM clock gates. After about 2 mW for the estimates
below, a goal of 58 mW can be set for the power-recovery release, or 75 mW
if the SRAM clocks stay ungated.

Estimates and what was not done
-------------------------------

* No RTL or layout change was made, and no candidate was laid out or
  timed. Every saving is an estimate from the breakdown of the released
  layout.
* The 17.09 mW of the SRAM gates rests on the kit's view, which charges a
  clock edge with ``ce_in`` low as much as one with it high, while the
  specification's allowance stays at 26 mW whatever the enables. A
  compiled SRAM's view would charge an idle edge less, and the gate would
  then save less on silicon than in the sign-off figure.
* The enable duty of a new gate is taken from the toggle rates of its
  registers, not from a simulation of the gated RTL. For the window,
  original, collocated fill and job FIFOs it matches their push rates (1,024,
  512, 1,024 and 32 beats in the run). A new tree under the new gates would
  also stop the leaf buffers and nets of their 3,942 registers, about
  1.9 mW more, which is not counted, while their leaves would then save
  little by resizing (about 0.3 mW of the 0.81 mW).
* The leaf trial resized cells in place on the released wires and was not
  checked for slew and capacitance limits beyond the slews above. The
  sizing estimate is a flat 30% of the power of the cells with slack, not
  run through the resizer.
* The hold-buffer savings scale the buffers' measured power by the
  grade's share removed in release 1.4 and by half for release 1.5; the
  1.0 GHz layout was not repaired again.
* Glitch power is in neither the sign-off figure nor this study, as the
  activity comes from a zero-delay simulation.
