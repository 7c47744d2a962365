R26: the four-lane derivative compared with release 1.2
=======================================================

This record sets the derivative ``drava_l4`` (the layout of R25) beside the
1.0 GHz layout of release 1.2 (R16, rebuilt byte for byte in this session,
final DEF b9f09e3d...). Sign-off figures come from R16 and from the sign-off
run of R27 on the derivative. The other figures come from the project's
scripts on the two final databases:

::

    make vt-mix; make DRAVA_LANES=4 vt-mix
    make DRAVA_LANES=4 path-classes CLASS_LAYOUT=build/flow_l4/final.odb FIX_FLOPS=
    make DRAVA_LANES=4 power-corners
    make DRAVA_LANES=4 clock-report CLOCK_LAYOUT=build/flow_l4/final.odb
    make DRAVA_LANES=4 hold-buffers

The release 1.2 figures of path classes and power are those of R21, on the
same layout.

Size
----

=====================================  ==================  ==================
Figure                                 release 1.2         ``drava_l4``
=====================================  ==================  ==================
cells after synthesis                  45,369              34,776
registers                              10,674              8,274
standard cells placed                  53,134              40,313
cell area                              8,465 um2           6,408 um2
die                                    224.64 x 170.64 um  212.976 x 162.0 um
die area                               38,333 um2          34,502 um2
core                                   216.0 x 162.0 um    204.336 x 153.36 um
utilization (cells, taps, macros)      48.95%              48.08%
hold buffers                           4,440               2,308
spare cells                            510 (10 used)       525, 35 groups
=====================================  ==================  ==================

Cells and area by unit (``scripts/vt_mix.py``; a gate counts with the
registers that its output reaches first):

=============================================  ==================  ==================
Unit                                           release 1.2         ``drava_l4``
=============================================  ==================  ==================
filter lanes, horizontal and vertical          17,891, 3,005 um2   8,882, 1,509 um2
SATD                                           5,117, 898 um2      2,588, 471 um2
shuffle                                        2,000, 380 um2      1,672, 331 um2
sequencer and lane clock gate                  1,344, 223 um2      1,254, 219 um2
window and original fill queues, SRAM ports    6,250, 858 um2      6,264, 864 um2
builder                                        4,547, 695 um2      4,133, 671 um2
collocated store                               3,952, 571 um2      3,922, 569 um2
scaler                                         3,317, 488 um2      3,226, 482 um2
register file and tables                       4,278, 699 um2      4,270, 686 um2
job queue                                      1,592, 218 um2      1,434, 215 um2
cost and result queue                          1,296, 202 um2      1,226, 195 um2
AHB slave and reset                            462, 63 um2         430, 61 um2
paths to output ports                          252, 22 um2         239, 22 um2
clock tree                                     337, 89 um2         248, 57 um2
other, mostly spare cells                      499, 53 um2         525, 56 um2
total                                          53,134, 8,465 um2   40,313, 6,408 um2
=============================================  ==================  ==================

The lanes and SATD halve, as planned. The units that do not depend on the
lane count keep their size within a few percent, but for the builder and the
job queue, which have 9% and 10% fewer cells. The count by unit does not say
which cells they lost.

Timing
------

Worst slack by class of path in ps, from ``make path-classes`` with the
flow's own extraction, and the sign-off figures in the last rows.

====================================  ==========  ==========  ==========  ==========
Class                                 1.2         l4          1.2         l4
                                      setup SS    setup SS    hold FF     hold FF
====================================  ==========  ==========  ==========  ==========
``clk`` registers to registers        +40.6       +26.2       +12.0       +7.7
inputs to ``clk`` registers           +62.1       +76.5       +10.8       +12.4
``clk`` registers to outputs          +73.7       +47.1       +46.4       +56.9
``hclk`` registers to registers       +1,909.5    +1,874.2    +14.9       +12.2
``hclk`` inputs and outputs           +872.3      +857.3      +16.2       +8.3
``hclk`` to ``clk``, bounded          +29.8       +125.9      -           -
``clk`` to ``hclk``, bounded          +735.5      +733.0      -           -
into the read-data register           +29.8       +125.9      +14.9       +9.9
sign-off, all paths                   +46.4       +32.4       +9.9        +7.2
sign-off, scan shift                  +52.5       +148.2      +9.9        +7.2
====================================  ==========  ==========  ==========  ==========

The derivative's worst setup path at sign-off runs inside a horizontal
filter lane, from ``u_predictor.g_lane[1].u_hfilter.tap5[1]`` to its
``negative[12]`` register, and its worst hold is the scan input of the
``hclk`` chain into ``u_ahb.phase_address[10]``. Port registers lie within
18.2 ps of the mean ``clk`` arrival at SS (15.6 ps in release 1.2).

Clock tree, power and drop
--------------------------

=========================================  ===============  ===============
Figure                                     release 1.2      ``drava_l4``
=========================================  ===============  ===============
``clk`` mean arrival at SS                 222.9 ps         219.7 ps
``clk`` largest insertion delay, SS        245.4 ps         240.8 ps
``clk`` skew, SS / TT / FF                 28.4 / 24.4 /    28.6 / 24.4 /
                                           23.5 ps          24.4 ps
sign-off power, workload at TT             78.65 mW         70.62 mW
  of it SRAMs (with the allowance)         51.6 mW          51.6 mW
sign-off drop, VDD / VSS                   1.01% / 1.22%    1.01% / 1.30%
cells, dynamic at TT, 0.2 activity         33.63 mW         25.70 mW
cells, leakage at TT                       36.8 uW          27.3 uW
=========================================  ===============  ===============

The SRAMs' allowance sets most of the block's power at both lane counts, so
the derivative draws 10% less with a quarter fewer cells. The worst VSS
drop, 1.30%, lies at collocated bank 0 as in release 1.2, at y = 136.5 um,
16.4 um below the VSS pad row at y = 152.82 um, where release 1.2's lay
7.7 um below it: the macro row moved 8.64 um down and the pads kept their
place against the block's lower-left corner. It stays within the 3% limit.

Congestion at global route
--------------------------

``make DRAVA_LANES=4 congestion-map`` counts the track demand of the global
route's guides by 5 um tile on the derivative's clock-tree database, and
``make congestion-map`` on that of release 1.0, which the layout of release
1.2 keeps (picture
``runs/r26_congestion_l4.png``, drawn by ``scripts/congestion_map.py``).
The busiest tile of the derivative is in the channel between window banks 1
and 3 at its north end, 68.1% of the vertical tracks, against 65.8% there
in release 1.2. The band under the four window banks, which feed the filter
array at either lane count, takes 18.0% of the horizontal and 11.6% of the
vertical tracks (21.0% and 13.6% in release 1.2). The south centre, where
the register file and the job logic meet the lanes, peaks at 66.2% of the
horizontal tracks (57.2% in release 1.2). No tile passes 100%, and the
router reported no overflow. The map counts the tracks over the macros as
capacity, so values over the macros read low.

Layout
------

.. image:: ../doc/layout_l4.png
   :alt: final layout of the four-lane derivative, cells coloured by unit,
         spare cells marked

``make doc/layout_l4.png`` draws the derivative's final DEF with its spare
groups marked. The macro row stands as in release 1.2, 8.64 um lower, and the
filter lanes and SATD take the east of centre, the register file and jobs
logic the south centre, and the builder, scaler and collocated store the
west.
