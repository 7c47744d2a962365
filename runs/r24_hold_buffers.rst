R24: hold buffers by endpoint class, and the first layouts with spares
======================================================================

The review of release 1.3 asked where the 4,440 hold buffers of the 1.0 GHz
layout and the 4,501 of the 1.2 GHz grade sit, and why. This run counted them
by endpoint class, read the paths of the largest class, and laid the grade
and the derivative out twice with spare groups and the fix that the paths
justify.

Counts of the released layouts
------------------------------

``scripts/hold_buffers.py`` (``make hold-buffers``) follows every hold buffer
of a final netlist forward through buffers and logic to the first endpoints
and gives it their class, or ``mixed`` where they differ. On the final
netlists of release 1.2 and of the grade of release 1.3 (run R22's build):

===================================  ====================  ====================
Class                                1.0 GHz, release 1.2  1.2 GHz, release 1.3
===================================  ====================  ====================
scan data inputs of ``clk`` flops    2,536                 2,551
scan data inputs of ``hclk`` flops   22                    23
data inputs of ``clk`` registers     876                   935
data inputs of ``hclk`` registers    32                    32
SRAM inputs                          942                   857
output ports                         0                     0
mixed                                32                    103
total                                4,440                 4,501
===================================  ====================  ====================

Of them, 743 and 718 sit right behind input ports, mostly on ``win_data``,
``org_data`` and ``job_data``, whose minimum input delay is 0.

Cause of the largest class
--------------------------

``scripts/hold_paths.tcl`` timed the hold path at FF into every scan data
input of both layouts (2,426 and 2,428 endpoints) on the final database and
its SPEF. A typical stitch, 1.5 um long, from a flop of the ungated tree to a
flop under the lane clock gate::

   28.10  147.97 v u_predictor.u_sequencer.no_temporal_pipe[9]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   13.74  161.71 v hold4272/Y (BUFx2_ASAP7_75t_R)
   16.09  177.81 v hold4273/Y (BUFx4_ASAP7_75t_R)
    0.04  177.84 v u_predictor.g_lane[0].u_vfilter.tap5[14]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
    2.75  148.02 ^ u_predictor.g_lane[0].u_vfilter.tap5[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    8.00  156.02   clock uncertainty
   -6.32  149.70   clock reconvergence pessimism
    6.91  156.61   library hold time
          21.23   slack (MET)

Without the two buffers the slack would be -8.6 ps. Two causes stand out:

* The repair's margin. A hop between chain neighbours (median 1.9 um) takes
  27 to 31 ps at FF, and the check asks 6.9 ps of hold time and 8 ps of
  uncertainty, so it meets hold, but not the 15 ps margin on top. 2,210 of
  the 2,426 endpoints of release 1.2 (2,235 buffers) would meet hold with no
  buffer at all.
* Stitches between clock branches. The chains are stitched by location
  alone, so 1,008 of the 10,605 stitches of release 1.2 join a flop of the
  ungated tree to one under a clock gate or the reverse. Their median skew is
  14.7 ps against 4.3 ps within a branch, they hold 959 buffers, and 206 of
  the 216 endpoints that fail without buffers are such stitches.

The SI check cannot simply be dropped in functional mode: the same endpoints
timed with the shift constraints gave the same slack, and sign-off times the
shift mode. The margin guards against long wires, whose placement and
global-route estimates run short of the extraction, and a chain hop is no
such wire.

First layouts with spares
-------------------------

The grade and the derivative were laid out with spare groups in the
clock-tree stage and the scan data inputs repaired without the margin in the
clock-tree and ECO stages. The derivative's clock-tree stage stopped on its
own spare check::

    spares: spare_g25 flop lies farther than 20.0 um from every clk leaf net
    spares: spare_g26 flop lies farther than 20.0 um from every clk leaf net

Their tiles lie east of the macro row, where no register stands. A tile now
takes a group only where a ``clk`` leaf pin lies within 20 um of its centre.
The groups of release 1.1 were at most 11.2 um from a leaf net, so its spare
stage gave the same layout (2_spares.def checksum da81658e...). The second try
placed 35 groups (525 cells) in the derivative and 34 (510) in the grade.

The global-route stage still repaired with the 15 ps margin everywhere and
put 1,957 and 2,114 buffers back, most on scan data inputs, so the first
layouts kept 2,013 and 2,476 buffers on that class. The hold repair is now one
procedure (``flow/hold.tcl``) that the clock-tree, route and ECO stages call.

=================================  ===========  ===========  ===========  ===========
Hold buffers, final netlist        grade,       grade,       derivative,  derivative,
                                   margin at    margin       margin at    margin
                                   route        split        route        split
=================================  ===========  ===========  ===========  ===========
scan data inputs, ``clk``          2,476        1,428        2,013        782
scan data inputs, ``hclk``         20           0            32           1
data inputs, ``clk``               885          1,014        1,077        1,077
data inputs, ``hclk``              32           32           33           33
SRAM inputs                        777          1,020        1,014        1,051
mixed                              20           20           101          101
total                              4,210        3,514        4,270        3,045
=================================  ===========  ===========  ===========  ===========

The flow's own figures of the second layouts, setup at SS and hold at FF:

==================================  =================  =================
Stage                               grade              derivative
==================================  =================  =================
clock tree                          +3.8 / +6.4        +18.9 / +6.0
global route, repaired              +26.3 / +7.4       +23.6 / +7.9
extracted after routing             +31.2 / +4.3       +28.7 / -5.0
ECO                                 nothing to repair  +28.7 / +7.7
final                               +31.2 / +4.4       +28.6 / +7.7
==================================  =================  =================

The derivative's routed scan data inputs came out of extraction up to
7.5 ps short, and its ECO stage buffered them to zero margin on 911 nets.
The remaining scan buffers sit mostly on stitches between clock branches,
which run R25 takes up.
