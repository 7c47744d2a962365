R31: hold buffers behind the input ports
========================================

The review of release 1.4 found 1,307 hold buffers right behind the fill
and job input ports of the 1.2 GHz grade (743 in release 1.2, 718 in the
grade of release 1.3, 771 in the derivative), and the grade's worst setup
path, +6.0 ps, was ``win_data[118]`` into
``u_window_fifo.entries[0][118]`` through six of them. This run timed a
sample of port paths in every stage that repairs hold and at sign-off, found
where the repair's view departs from sign-off's and where the margin goes,
fixed both in the flow of the grade and the derivative, and laid both out
again.

Method
------

``make GRADE=1200 port-hold-paths`` (``DRAVA_LANES=4`` for the derivative)
runs the clock-tree, route and ECO stages of a level again from its placed
database in a scratch folder, with ``scripts/port_hold_stage.tcl`` timing 48
sampled input ports before and after each call of the hold repair, and
checks that the scratch run rebuilds the level's ``7_eco.def`` byte for
byte. It then times the same ports on the final layout with the flow's
extraction, and on sign-off's layout and parasitics in OpenROAD, one corner
a session as sign-off does. For each port it records the worst hold path at
FF and setup path at SS, the reference register that ``at_mean_arrival``
picked, its early clock arrival, the capture register's late clock arrival
and the hold buffers on the path. ``scripts/port_hold_summary.py`` sums the
lines by stage. The sample is every ninth bit of ``win_data``, every 13th of
``org_data``, every 14th of ``job_data``, every tenth of ``col_data``, two
window address bits, an original address bit and the four valids and
``res_ready``. The release 1.4 columns were made by the same scripts on a
checkout of commit 9b321b9 with release 1.4's flow, whose scratch runs also
rebuilt release 1.4's ``7_eco.def`` byte for byte.

Grade of release 1.4, FF hold of the sample, ps (mean over the 48 ports of
each port's worst path; reference and capture are clock arrivals)::

   stage    view         ports hold min   mean  <0  <15 setup min reference  capture buffers
   cts      before1         48    -17.6    0.3  26   40      39.5     128.3    155.1       0
   cts      after1          48     15.5   19.0   0    0      36.5     128.3    155.1      65
   route    before1         48     -3.9    7.9   3   39      46.7     126.6    162.8      65
   route    after1          48     15.0   20.5   0    0      16.1     126.6    162.9     110
   route    after2          48     16.3   25.7   0    0      16.1     126.6    162.8     127
   final    final.spef      48     18.4   33.3   0    0       0.2     122.9    150.9     127
   signoff  FF.spef         48     16.4   32.1   0    0 -     124.7    153.4     127
   signoff  SS.spef         48 - -   0    0       6.0 - -       0

Cause
-----

The port's hold check at FF counts from the reference register's early
arrival, about 125 ps, and the capture registers of the fill ports, the
window and original fill queues on the ungated tree, are clocked late,
about 153 ps at sign-off with the 5% derate, 28 ps after the reference and
about 17 ps after the mean. With 8 ps of uncertainty and 6.5 ps of hold time
a path needs about 43 ps, and the unbuffered path from the port through its
input buffer and the queue's multiplexer gives about 30. One buffer of 12 to
17 ps is enough for most of these ports, and the paths at sign-off carried
two to six.

The margin goes in three places:

* The clock-tree stage repairs the sample from a mean of +0.3 ps to +19.0 ps
  with the 15 ps margin, 65 buffers. Its placement view matches the routed
  clock to within 5 ps at both ends of the path.
* The global-route stage departs from sign-off. On the same routed netlist
  of release 1.4, global-route estimates put the capture registers' clock at
  163.0 ps against 153.4 ps at sign-off, and the reference at 129.4 against
  124.7 ps, so the sample reads 28.5 ps of mean hold slack there against
  33.3 ps extracted and 32.1 ps at sign-off. For single registers the
  departure is larger: ``win_data[54]``'s capture register reads 175.0 ps of
  clock on global routes and 157.0 ps extracted, and its hold 20.8 against
  33.7 ps. In the flow the stage found the sample at +7.9 ps, 39 ports under
  the margin, and added 45 buffers to reach it again. Once routed, the
  sample came back to +33.3 ps.
* The router's hold repair pads ends that already meet its margin, unless
  told to pad only the ends that miss it. In release 1.4 the scan-input pass
  of the route stage (margin 0) found one missing end and inserted 596
  buffers, 17 of them on the sample's port paths, which met 15 ps already.
  On the routed database of a trial layout, a repair with a 10 ps margin
  inserted 613 buffers, and 95 when it padded only the ends that missed,
  both leaving every sampled port at 10.2 ps or more.

The flow's own view of the final layout equals sign-off's: with sign-off's
parasitics the flow's timer read the same +16.4 ps minimum and the same
paths, with a reference register 0.1 ps away in arrival. The reference
register changes from stage to stage with the mean
(``u_predictor.g_lane[7].u_hfilter.sum[11]`` at the clock tree,
``u_predictor.u_satd.g_group[1].partial[49]`` on global routes,
``u_predictor.g_lane[6].u_vfilter.tap2[3]`` routed and
``u_predictor.g_lane[7].u_vfilter.line5[3]`` at sign-off), which moves the
ports' hold by at most 2 ps.

Fix
---

In the grade and the derivative (``flow/grade_1200.tcl``,
``flow/lanes_4.tcl``), with release 1.2's 1.0 GHz flow unchanged:

* every hold repair pads only the ends that miss its margin
  (``hold_repair_misses_only``, with the layout tool's option from its
  hook in ``tools/``),
* the route stage repairs no hold path from an input port, because its
  estimate of these registers' clock departs from sign-off's
  (``port_hold_global_route``); the clock-tree stage repairs them with the
  15 ps margin and the ECO stage on the extracted routes with 10 ps, as the
  other endpoints,
* the scan data inputs get a margin of 3 ps in place of none. The first
  layout with the other two changes and no margin passed hold in the flow's
  view, and sign-off found the derivative's ``scan_in[6]`` into
  ``u_jobs.entries[1][1]`` at -1.3 ps and one chain hop of the grade at
  -0.005 ps, where sign-off's reference register and extraction read up to
  1.3 ps below the flow's.

The port budgets are those of the specification, unchanged.

Grade of release 1.5 (``make GRADE=1200 port-hold-paths``), the same sample::

   stage    view         ports hold min   mean  <0  <15 setup min reference  capture buffers
   cts      before1         48    -17.6    0.3  26   40      39.5     128.3    155.1       0
   cts      after1          48     15.1   19.0   0    0      39.8     128.3    155.1      65
   route    before1         48 - -   0    0      46.0 - -       0
   eco      before1         48      7.3   16.9   0   13      59.5     124.1    150.8      65
   eco      after1          48     10.2   17.1   0   12      59.5     124.1    150.8      66
   final    final.spef      48      9.2   16.1   0   16      56.0     123.1    150.8      66
   signoff  FF.spef         48      7.2   15.7   0   16 -     125.2    152.9      66
   signoff  SS.spef         48 - -   0    0      62.2 - -       0

Results
-------

Hold buffers by the class of endpoint that they feed (``make hold-buffers``)
on the final netlists of release 1.4 (run R28) and of this release:

=================================  =========  =========  =========  =========
Class                              grade 1.4  grade 1.5  l4 1.4     l4 1.5
=================================  =========  =========  =========  =========
scan data inputs of ``clk`` flops  463        91         259        40
data inputs of ``clk`` registers   1,454      740        912        674
data inputs of ``hclk`` registers  32         32         32         32
SRAM inputs                        751        686        1,015      855
mixed                              16         16         90         90
total                              2,716      1,565      2,308      1,691
behind input ports                 1,307      715        771        640
=================================  =========  =========  =========  =========

The grade's worst input port paths at sign-off, from OpenROAD on sign-off's
own layout and parasitics of each release, one corner a session (inputs of
``hclk``, ``rst_n`` and ``hresetn`` left out)::

   release 1.4, SS setup  win_data[118] -> u_window_fifo.entries[0][118]     +6.0 ps, 6 hold buffers
   release 1.4, FF hold   job_data[0]   -> u_jobs.entries[0][0]               +13.2 ps
   release 1.5, SS setup  org_valid     -> u_original_fifo.entries[0][133]   +62.2 ps, 1 hold buffer
   release 1.5, FF hold   org_data[3]   -> u_original_fifo.entries[3][3]      +7.2 ps

``win_data[118]`` itself now passes two hold buffers on its way to
``entries[1][118]``, with +15.1 ps of hold at FF and +131.3 ps of setup at
SS, where release 1.4 had four, +36.8 ps and +6.0 ps.

The derivative, the same sample, release 1.4 and 1.5 (``make DRAVA_LANES=4
port-hold-paths``, rows condensed)::

   stage    view         ports hold min   mean  <0  <15 setup min reference  capture buffers
   1.4 cts      after1      48     15.2   20.1   0    0      98.1     127.9    152.5      55
   1.4 route    after2      48     19.6   26.3   0    0      59.4     130.4    155.6      72
   1.4 signoff  FF.spef     48     14.7   24.2   0    1 -     124.1    150.8      72
   1.4 signoff  SS.spef     48 - -   0    0      84.1 - -       0
   1.5 cts      after1      48     15.1   20.1   0    0      98.1     127.9    152.4      55
   1.5 eco      after1      48     11.4   18.3   0   13     112.5     123.6    148.3      56
   1.5 signoff  FF.spef     48     10.7   17.7   0   17 -     124.5    149.9      56
   1.5 signoff  SS.spef     48 - -   0    0     117.3 - -       0

The derivative's route stage had added fewer port buffers in release 1.4
(17 of the sample's 72) than the grade's, so its count behind the ports fell
less, from 771 to 640. The buffers that remain are placed by the clock-tree
stage with its 15 ps margin, and at sign-off the sample's worst port keeps
7.2 ps of hold in the grade and 10.7 ps in the derivative: one buffer fewer
would miss on most of them, since a buffer gives 12 to 17 ps. The mean of
15.7 ps in the grade says that some ports still carry one buffer more than
sign-off needs, the price of the margin that guards the clock-tree stage's
placement estimates.

Sign-off of both layouts (run R32): every check passed, with the setup slack
at SS +36.5 ps in the grade (+6.0 in release 1.4) and +32.3 ps in the
derivative (+32.4), and hold at FF +0.9 ps and +3.1 ps (+5.5 and +7.2). The
hold at FF in the grade is a scan chain hop of the sequencer,
``no_temporal_pipe[8]`` to ``no_temporal_pipe[5]``, which the flow's view put
at 3 ps.

Not done
--------

* The 1.0 GHz layout of release 1.2 keeps its repair; its flow settings are
  unchanged and its final DEF rebuilds byte for byte (b9f09e3d...).
* The sample holds 48 of the 650 ports; the counts by class cover every hold
  buffer.
* The trial of the margin-free scan repair that sign-off failed was not
  kept; its figures are those quoted above.
