R20: the 1.2 GHz grade on the pins of release 1.2, and its sign-off
===================================================================

The third layout of ``drava_1200`` took the two fixes of R19: the floorplan
places the pins of the release 1.2 layout shape for shape, and each cell that
the SLVT plan swaps is kept from later repairs. ``make GRADE=1200 final``
built it, and ``make GRADE=1200 signoff-1200 SIGNOFF_FLAGS=--record`` on the
tree of commit f61c785 judged it with the sign-off command, wrote the grade's
rows of ``runs/signoff.csv`` and ran the project's own checks on the same
database.
The layout was built twice, in two build folders, with the same final DEF
(sha256 4a2ed6ec...).

The swaps
---------

::

    floorplan: 648 pins from flow/pins_release_1_2.tcl
    slvt: place round 2, 6 paths under 30 ps, 102 cells swapped, 1492 slvt cells of a budget of 3000
    slvt: cts round 1, 228 paths under 30 ps, 1281 cells swapped, 2773 slvt cells of a budget of 3000
    slvt: cts round 3, 6 paths under 30 ps, 0 cells swapped, 2791 slvt cells of a budget of 3000
    slvt: route round 1, 2 paths under 30 ps, 18 cells swapped, 2809 slvt cells of a budget of 3000

Every placement swap stayed, so the clock-tree stage needed 1,299 more
swaps where R19 had needed 2,222, and the budget was spent once. After the
clock tree, six paths stayed under 30 ps with no cell left to swap, all of
them at ports or behind the lane clock gate.

=========================  ==========  ==========  ==========  ==========
Stage (flow, ps)           R19 setup   R19 hold    R20 setup   R20 hold
                           SS          FF          SS          FF
=========================  ==========  ==========  ==========  ==========
clock tree and repair      +9.1        +15.0       +4.0        +15.0
global route               +12.5       +0.5        +22.5       +2.7
repaired on global routes  +16.7       +15.0       +30.4       +15.0
extracted after routing    +16.6       +12.7       +32.3       +10.5
final                      +15.2       +12.7       +32.6       +10.7
=========================  ==========  ==========  ==========  ==========

Global routing ended with no overflow, after 1,167 tracks of overflow in its
first routes. The layers are as lightly used
as at 1.0 GHz, and the tightest gcell lies in the channel north of the
filter array between window banks 1 and 3::

    M2             1040789         62933            6.05%             0 /  0 /  0
    M3             1397972        150124           10.74%             0 /  0 /  0
    M4             1044507        141013           13.50%             0 /  0 /  0
    M6              913541        101022           11.06%             0 /  0 /  0
    Total          6588578        566469            8.60%             0 /  0 /  0
    Tightest area (126.5, 161.9) (128.8, 164.2) um: 89% of what detailed routing can fill; 0.0% of the die is above 100%.

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed, 188 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  rtl          7 of 7 items passed, 776 s
    PASS  ir           2 of 2 items passed, 866 s
    PASS  drc          3 of 3 items passed, 1016 s
    PASS  mutants      2 of 2 items passed, 1066 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS drava_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ===============  ===============
Figure                             R19              R20
=================================  ===============  ===============
setup, SS                          +17.7 ps         +46.3 ps
hold, SS / FF                      - / +10.6 ps     +30.5 / +7.7 ps
scan shift setup, SS               -                +71.2 ps
power, workload at TT (estimate)   89.1 mW          89.0 mW
IR drop VDD / VSS (estimate)       -                1.07% / 1.36%
frozen pins of release 1.2         312 moved        all kept
SLVT cells                         2,531 (4.7%)     2,809 (5.2%)
standard cells                     54,352           53,790
hold buffers                       5,086            4,501
=================================  ===============  ===============

The worst setup path at SS runs through SATD, from
``u_satd.g_group[0].row_back1[22]`` to ``u_satd.g_group[0].magnitude[108]``
behind the lane clock gate, a carry chain of eleven full adders with no SLVT
cell, because the flow's extraction had put it above 30 ps. The worst hold
path at FF ends at a data pin of collocated bank 0, from
``u_col_store.macro_wdata[18]``. ``runs/signoff/drava_1200/`` holds the worst
path of each mode, corner and clock pair (``make timing-excerpts``).

Every own check passed: the final netlist proved equal to ``rtl/``
(EQUIVALENT), the views written and checked, the grade's LEF equal to release
1.2's in outline and every pin (``check-lef-pins``), all eight chains shifted
without error, SLVT 5.22% and utilization 49.01% (``check-targets``), the
clock within 350 and 80 ps at every corner, and the floorplan check on the
placed DEF.

The first run of R20's sign-off, on the same layout, bounded the crossings of
scan shift to 1 ns, as at 1.0 GHz, while the shift constraints say that those
crossings keep the functional bound. It passed, with +238.2 ps of shift setup
at SS. The shift constraints now take the core period of the grade too, and
the sign-off ran again (20.7 minutes with its own checks) and wrote the rows
of ``runs/signoff.csv`` that are committed. Its figures are above. Only the
shift setup (+71.2 ps, the same crossing into the read-data register) and
the sum of the distinct maximum delays (5.833 ns against 6.833) moved.

Not checked
-----------

The sign-off DRC checks sampled windows of the die. No spare cells were
placed, no pattern generation was run, and no flat timing at an encoder level
with the grade's views.
