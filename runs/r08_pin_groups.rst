R8: pin groups in bit order and a narrower north-east keep-out
==============================================================

The pin placer had been given only an edge for each interface. It placed
no bus in bit order, and it put the inputs that the block never reads where
nothing pulled them: ``job_data[7:6]`` and ``col_data[63:44]`` at the south
end of the west edge (y 12.4 to 13.5 um), ``ahb_haddr[1:0]``,
``ahb_htrans[0]`` and ``ahb_hwdata[29:22]`` at x 12.4 to 12.9 um on the south
edge, and ``ahb_hwdata[31:30]`` at x 223.2 um. The encoder routes each bus as
one ordered group and must still drive those pins. The floorplan script now
gives every interface one ordered group (valid, ready, then each bus from bit
0 up), inside a share of its edge in proportion to its pins, at 0.32 um
spacing.

The first try placed the job group on M6 and the collocated group on M4
over the same stretch of the west edge. The floorplan check, which now fails
a group that is out of bit order or split by another pin, refused it::

    FAIL west job_valid: 130 pins, y 23.38 to 64.66 um on M6, split by col_data[0] and 20 more
    FAIL west col_valid: 66 pins, y 57.85 to 79.69 um on M4, split by job_data[106] and 21 more

The shares of the edge fixed it. ``tests/split_bus.sh`` moves
``job_data[7]`` into the collocated group and expects the check to refuse
it, which it does.

The keep-out had blocked the whole rectangle east of the macro row and north
of its halo, 5,515 um2 or 15.8% of the core. Only a register farther from
the clock corner than the farthest SRAM clock pin lengthens the tree, and
that pin (window bank 3) lies at x + y = 303.7 um. The blockage now covers
the triangle beyond that line in steps of eight rows, 3,326 um2 or 9.5% of
the core, and the rows stop at its edge. The rest of the core is 52.3% used
at placement instead of 56.2%.

================================  ===================  =====================
Figure                            R7                   R8
================================  ===================  =====================
keep-out                          5,515 um2            3,326 um2
insertion delay at SS, min/max    223.7 / 253.0 ps     226.9 / 254.2 ps
skew at SS                        29.2 ps              27.3 ps
sign-off setup / hold             +38.0 / +14.0 ps     +43.1 / +10.2 ps
global route overflow             0                    0
router violations                 0                    0
================================  ===================  =====================

The R7 clock figures were read on its final database and the R8 ones after
the clock tree. The SRAM clock pins (242 to 254 ps at SS) still set the
insertion delay, so the narrower keep-out cost nothing in clock reach.

A whole sign-off run with the release bars on the final database of R8
(built at commit fddc344, with the power grid of R7) passed every check
but ``record``::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.1498e+05, recorded as 3.0388e+05 (within 6.08e+03)
    PASS  ir           2 of 2 items passed, 1736 s
    SIGNOFF FAIL drava (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The wire length grew by 3.7% with the new pin places, and the figures are
recorded again with the final layout. The IR drop was 1.55% on VDD and 2.36%
on VSS, at collocated bank 0, which R9 takes up.
