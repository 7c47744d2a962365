R21: the two speed grades compared
==================================

This record sets the grade ``drava_1200`` of run R20 beside the 1.0 GHz
layout of release 1.2 (R16, rebuilt byte for byte in this session by ``make
eco-final metal-final``). Sign-off figures come from R16 and R20. The other
figures come from the project's scripts on the two final databases, run with
the commands below, each at its grade's period.

::

    make path-classes CLASS_LAYOUT=build/metal/final.odb
    make GRADE=1200 path-classes CLASS_LAYOUT=build/flow_1200/final.odb FIX_FLOPS=
    make vt-mix; make GRADE=1200 vt-mix
    make power-corners; make GRADE=1200 power-corners
    make GRADE=1200 clock-report CLOCK_LAYOUT=build/flow_1200/final.odb

Timing
------

Worst slack by class of path in ps, from ``make path-classes`` with the
flow's own extraction (the sign-off figures are in the last rows).

====================================  ==========  ==========  ==========  ==========
Class                                 1.0 GHz     1.2 GHz     1.0 GHz     1.2 GHz
                                      setup SS    setup SS    hold FF     hold FF
====================================  ==========  ==========  ==========  ==========
``clk`` registers to registers        +40.6       +41.5       +12.0       +10.7
inputs to ``clk`` registers           +62.1       +44.4       +10.8       +12.7
``clk`` registers to outputs          +73.7       +32.6       +46.4       +41.0
``hclk`` registers to registers       +1,909.5    +1,905.2    +14.9       +14.9
``hclk`` inputs and outputs           +872.3      +875.3      +16.2       +15.7
``hclk`` to ``clk``, bounded          +29.8       +56.7       -           -
``clk`` to ``hclk``, bounded          +735.5      +558.4      -           -
into the read-data register           +29.8       +56.7       +14.9       +15.7
sign-off, all paths                   +46.4       +46.3       +9.9        +7.7
sign-off, scan shift                  +52.5       +71.2       +9.9        +7.7
====================================  ==========  ==========  ==========  ==========

The port paths lose most, as the plan expected: the block keeps 167 ps less
of each port budget at 1.2 GHz. The outputs lost 41 ps and the inputs 18 ps
of slack against 167 ps of budget, because the SLVT plan and the repair
spent the rest. The bounded crossings gained, because the grade's read
multiplexer has SLVT cells and its bound shrank less than its path.

Cells, threshold voltage and hold buffers
-----------------------------------------

================================  ===============  ===============
Figure                            1.0 GHz          1.2 GHz
================================  ===============  ===============
cells after synthesis             45,369           46,145
standard cells placed             53,134           53,790
cell area, utilization            8,465 um2, 49.0% 8,485 um2, 49.0%
RVT / LVT / SLVT cells            32,772 / 20,362  31,422 / 19,559
                                  / 0              / 2,809
SLVT share                        0%               5.2%
hold buffers                      4,440            4,501
================================  ===============  ===============

The hold repair inserts buffers on the data side of each endpoint below its
margin (15 ps at the clock tree and global route, 10 ps in the ECO stage),
from the buffers that it may use. Both grades bar SLVT from repair, and the
repair took only ``BUFx2`` and ``BUFx4`` in RVT, the slowest buffers of the
allowed set (3,495 and 945 at 1.0 GHz, 3,702 and 791 at 1.2 GHz). Eight hold
buffers of the grade are SLVT, because they lay on setup paths under 30 ps at
global route and the SLVT plan swapped them; the hold repair that followed
saw them. The 1.0 GHz layout also holds ten ``eco_hold`` buffers of the
release 1.1 ECO, which the count leaves out.

SLVT by unit (``scripts/vt_mix.py``, the 1.0 GHz layout has none):

=============================================  ========  ========  ======
Unit                                           Cells     SLVT      Share
=============================================  ========  ========  ======
``u_predictor.u_vfilter``                      13,594    1,307     9.6%
``u_predictor.u_satd``                         5,704     760       13.3%
``u_predictor.u_hfilter``                      4,976     296       5.9%
``u_builder``, ``u_builder.u_items``           4,425     99        2.2%
collocated store and its fill queue           3,987     79        2.0%
``u_scaler`` and its two components            3,325     71        2.1%
``u_predictor.u_cost`` and result queue        1,403     52        3.7%
window and original fill queues                4,574     75        1.6%
paths to output ports                          272       43        15.8%
every other unit and the clock tree           11,530    27        0.2%
total                                          53,790    2,809     5.2%
=============================================  ========  ========  ======

Clock tree
----------

=======  ======================  ======================
Corner   1.0 GHz max / skew      1.2 GHz max / skew
=======  ======================  ======================
SS       245.4 / 28.4 ps         256.5 / 31.3 ps
TT       185.7 / 24.4 ps         195.0 / 25.9 ps
FF       152.9 / 23.5 ps         160.7 / 23.6 ps
=======  ======================  ======================

Both trees use the same script and LVT cells. The grade's tree is 8 ps later
on the mean at SS (231.0 against 222.9 ps), since its own placement spread
the registers differently.

Power and drop
--------------

Sign-off's power is the workload run's activity at TT, and its drop the
static drop at the bump points, both with the SRAM allowance of the
specification (estimates). ``make power-corners`` takes 0.2 transitions a
cycle on every net but the clocks and the SRAMs' typical-only Liberty at each
corner, without the allowance (estimates).

=========================================  ===============  ===============
Figure                                     1.0 GHz          1.2 GHz
=========================================  ===============  ===============
sign-off power, workload at TT             78.65 mW         88.96 mW
sign-off drop, VDD / VSS                   1.01% / 1.22%    1.07% / 1.36%
cells, dynamic at TT                       33.63 mW         40.13 mW
cells, leakage at TT                       36.8 uW          54.4 uW
  of it SLVT                               0                18.1 uW
cells, leakage at FF                       20.7 uW          31.9 uW
  of it SLVT                               0                11.6 uW
SRAMs, leakage at every corner             1,160.1 uW       1,160.1 uW
=========================================  ===============  ===============

The SLVT cells are 5.2% of the cells and a third of their leakage. The
kit's FF libraries are characterized at 0 C and TT at 25 C, which is why the
leakage at FF reads lower than at TT. The SRAMs' typical view dominates the
block's leakage in both grades.

Layout
------

.. image:: ../doc/layout_1200.png
   :alt: final layout of the 1.2 GHz grade, cells coloured by unit, SLVT
         cells marked

``make doc/layout_1200.png`` draws the grade's final DEF with its SLVT cells
marked. They lie in the filter lanes and SATD at the centre and east of
centre, with a few at the builder and the collocated store in the west and at
the ports. The floorplan, the macro row and the pins are those of release
1.2, shown in ``doc/layout.png``.
