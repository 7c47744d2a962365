R25: scan chains within one clock branch
========================================

After run R24 the scan data inputs of the grade and the derivative still held
1,428 and 782 hold buffers, most of them on stitches between a flop of the
ungated ``clk`` tree and one under a clock gate. The scan stage of these two
levels now stitches the flops of each clock branch together (the net on their
CLK pins before the tree is built: ``clk`` itself or a gate's output), each
branch in strips of about a chain's length, and cuts the whole order into
seven chains of equal length, so that a chain passes from one branch to
another only where a cut or a branch ends. Release 1.2 keeps its chains. The
scan stage of the derivative reported::

    scan: branch _09049_, 2922 flops in 2 strips
    scan: branch _09050_, 1346 flops in 1 strips
    scan: branch clk, 3916 flops in 3 strips
    scan: chain 0, 1169 flops, from u_predictor.g_lane\[3\].u_vfilter.tap3\[0\]$_DFF_P_ to ...

and the grade 5,333, 1,346 and 3,905 flops in 4, 1 and 3 strips. The chains
keep their lengths (1,169 or 1,170 flops in the derivative, 1,512 in the
grade, 88 on ``hclk``), and the scan shift check passed on both placed
netlists. The chain ends no longer all face the south pins, so a few scan
ports have longer wires.

Hold buffers
------------

The derivative was also laid out once without any of the fixes (in a copy of
the tree with ``scan_hold_margin`` unset), so that its counts before and
after come from the same RTL and outline. The grade's ``before`` is the
released grade of release 1.3.

==================================  ============  ============  ============  ============
Hold buffers, final netlist         grade,        grade,        derivative,   derivative,
                                    release 1.3   release 1.4   no fix        release 1.4
==================================  ============  ============  ============  ============
scan data inputs, ``clk``           2,551         463           2,417         259
scan data inputs, ``hclk``          23            0             35            0
data inputs, ``clk``                935           1,454         1,062         912
data inputs, ``hclk``               32            32            33            32
SRAM inputs                         857           751           963           1,015
mixed                               103           16            109           90
total                               4,501         2,716         4,619         2,308
standard cells                      53,790        52,373        42,371        40,313
==================================  ============  ============  ============  ============

The derivative's buffers fell by half, 2,158 of them on scan data inputs. The
grade's fell by 1,785, though its data inputs of ``clk`` registers took 519
more buffers than in R24's second layout, 1,314 of its 1,454 reaching their
registers through logic, most behind the ``win_data``, ``org_data`` and
``job_data`` input ports, whose minimum input delay is 0.

Timing
------

The flow's own figures, setup at SS and hold at FF, in ps:

==================================  =================  =================  =================
Stage                               grade              derivative         derivative,
                                                                          no fix
==================================  =================  =================  =================
clock tree                          -3.5 / +6.3        +31.9 / +6.3
extracted after routing             +0.8 / +6.5        +26.3 / +7.6
final                               +0.3 / +6.4        +26.2 / +7.7       +27.5 / +8.5
==================================  =================  =================  =================

The grade's worst setup path after routing is now an input port, from
``win_data[118]`` into the window fill queue at +0.8 ps, where R24's second
layout had +31.2 ps over all paths; the SLVT plan spent its whole budget of
3,000 cells (2,809 before). The port's share is 353 ps at 0.833 ns, and the
hold buffers behind the same port eat into it. The derivative keeps its
setup slack.
