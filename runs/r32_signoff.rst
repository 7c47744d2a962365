R32: sign-off of the grade and the derivative of release 1.5
============================================================

This run judged the layouts of R31 in this session's build folder, the
1.2 GHz grade (final DEF 63ef99c0...) and the four-lane derivative, each
with the sign-off command and the project's own checks of ``make GRADE=1200
signoff-1200`` and ``make DRAVA_LANES=4 signoff-l4``. The 1.0 GHz layout of
release 1.2 was rebuilt through its ECO chain with the new hold stages
(final DEFs 1.0 c7f37e20..., 1.1 d64a8a3a..., 1.2 b9f09e3d..., as in R16)
and not judged again here. A second build of the grade from synthesis in
another folder gave the same final DEF. It was not a clean checkout; the
release run follows.

Verdicts
--------

::

    SIGNOFF FAIL drava_1200 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS drava_l4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The grade's record check failed on the setup slack that the layout of R31
moved::

    fail setup_slack_ns: 0.036474, recorded as 0.00604 (within 0.0167)

and its figures were recorded with ``--record`` on the checks that give them
(slack, routing, power, placement and size). The derivative's figures stay
within 2% of those recorded in R27.

At four lanes the command now counts every run (run R30)::

    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
       lines 100 % (at least 90), 807 of 807 covered
       branches 100 % (at least 90), 370 of 370 covered
    PASS  mutants      2 of 2 items passed
       all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
       control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

The control survivor is the one of every level, ``rtl/drava_sequencer.v:304``
(``runs/r12_mutant_proof.rst``).

Figures
-------

========================  ================  ================  ================  ================
Figure                    grade, R27        grade, R32        derivative, R27   derivative, R32
========================  ================  ================  ================  ================
setup, SS                 +6.0 ps           +36.5 ps          +32.4 ps          +32.3 ps
hold, SS / FF             +21.9 / +5.5 ps   +18.5 / +0.9 ps   +26.1 / +7.2 ps   +13.9 / +3.1 ps
scan shift setup, SS      +70.7 ps          +69.3 ps          +148.2 ps         +150.9 ps
port skew, SS             19.0 ps           18.1 ps           18.2 ps           18.1 ps
IR drop VDD / VSS         1.07% / 1.36%     1.08% / 1.36%     1.01% / 1.30%     1.01% / 1.30%
power, workload at TT     89.11 mW          89.06 mW          70.62 mW          70.59 mW
placed cells              52,373            51,222            40,313            39,696
hold buffers              2,716             1,565             2,308             1,691
cell area, utilization    8,412 um2, 48.8%  8,322 um2, 48.5%  6,408 um2, 48.1%  6,343 um2, 47.9%
wire length               333,449 um        330,171 um        279,720 um        278,235 um
SLVT cells                3,000 (5.7%)      3,000 (5.9%)      none              none
DRC, router, LVS          0, 0, pass        0, 0, pass        0, 0, pass        0, 0, pass
========================  ================  ================  ================  ================

The clock reports at SS read 208.7 / 215.8 / 235.4 ps (least, mean and
largest insertion delay) and 26.7 ps of skew for the grade, and 212.0 /
219.4 / 241.2 ps and 29.2 ps for the derivative. The grade's worst setup
path is now inside a vertical filter lane, ``fraction[1]`` to ``tap4[20]``
of lane 2, and its worst hold at FF the scan chain hop
``u_predictor.u_sequencer.no_temporal_pipe[8]`` to ``no_temporal_pipe[5]``.
The derivative's worst hold at FF is ``original_address_pipe[5]`` into
``u_col_store.lane_index[30]``, +3.1 ps.

Both abstracts are byte for byte those of release 1.4
(``scripts/compare_lef.py`` against R28's views), and the grade's outline and
650 pins equal release 1.2's (``make GRADE=1200 check-lef-pins``).

Own checks
----------

Every own check of both levels passed: the equivalence of the final netlist
with ``rtl/`` (EQUIVALENT), the views and their check, the grade's LEF
against release 1.2's, the scan shift through every chain (the derivative's
35 spare flops off the chains), the floorplan and placement targets, the
clock report within 350 and 80 ps at SS, TT and FF, and for the derivative
the four-state reset simulation and the read latency of seven cycles.

DRC windows
-----------

The DRC deck of the sign-off command runs on a sample of 10 um windows. The
default draw of each sign-off run and further draws with ``--only drc --seed
N``, each with its own ``--out``, were counted with ``make drc-windows``.
The windows that hold a spare cell, a port buffer (``input*``) or a hold
buffer behind an input port (``scripts/hold_buffers.py --behind-ports``)
were listed with ``DRC_DEF`` and ``DRC_CELLS``. Every draw was clean.

Grade, three draws (the sign-off run's and seeds 31 and 32)::

   build/signoff/drava_1200: 83 windows, 83 not checked before, 83 of 414 so far
   build/signoff/drc_1200_s31: 83 windows, 46 not checked before, 129 of 414 so far
   build/signoff/drc_1200_s32: 83 windows, 36 not checked before, 165 of 414 so far
   drc windows: 165 of 414 windows checked

Windows (column, line from the south-west corner) that hold a spare cell, 28
of 40 checked::

   checked      (1,4) (1,7) (2,5) (3,5) (4,4) (4,5) (4,7) (5,4) (6,2) (6,5) (7,1) (7,2) (7,4) (8,0)
                (8,2) (9,0) (9,1) (9,2) (9,4) (10,4) (12,1) (12,4) (12,7) (15,4) (15,7) (18,4) (18,7) (20,2)
   not checked  (1,1) (1,5) (4,1) (7,7) (10,1) (10,7) (15,1) (18,1) (18,10) (21,1) (21,4) (21,7)

Windows that hold a port buffer or a hold buffer behind an input port (715
of them), 27 of 40 checked::

   checked      (0,4) (0,5) (0,6) (0,7) (1,3) (1,7) (2,17) (4,6) (5,11) (5,12) (5,16) (5,17) (7,0) (7,3)
                (7,17) (8,0) (8,15) (8,16) (8,17) (9,0) (12,15) (12,17) (13,14) (13,15) (13,16) (13,17) (21,2)
   not checked  (0,1) (0,2) (0,3) (1,5) (1,13) (1,14) (1,17) (2,0) (5,14) (5,15) (7,14) (7,15) (12,16)

Derivative, five draws (the sign-off run's and seeds 31 to 34)::

   build/signoff/drava_l4: 75 windows, 75 not checked before, 75 of 374 so far
   build/signoff/drc_l4_s31: 75 windows, 39 not checked before, 114 of 374 so far
   build/signoff/drc_l4_s32: 75 windows, 27 not checked before, 141 of 374 so far
   build/signoff/drc_l4_s33: 75 windows, 15 not checked before, 156 of 374 so far
   build/signoff/drc_l4_s34: 75 windows, 13 not checked before, 169 of 374 so far
   drc windows: 169 of 374 windows checked

Windows that hold a spare cell, 33 of 42 checked::

   checked      (1,4) (1,7) (2,4) (3,4) (4,1) (4,4) (4,5) (4,7) (5,5) (6,1) (6,3) (6,4) (7,1) (7,4)
                (8,4) (9,1) (9,3) (9,4) (9,7) (10,0) (10,2) (11,2) (12,1) (12,2) (12,4) (12,7) (14,4)
                (14,7) (15,4) (17,1) (17,4) (17,7) (19,2)
   not checked  (1,1) (6,7) (7,7) (14,1) (15,1) (17,9) (20,1) (20,4) (20,7)

Windows that hold a port buffer or a hold buffer behind an input port (640
of them), 25 of 33 checked::

   checked      (0,2) (0,3) (0,4) (0,5) (0,6) (1,6) (1,7) (2,5) (5,12) (5,13) (5,15) (5,16) (6,4) (7,14)
                (7,16) (8,14) (8,15) (8,16) (9,0) (10,0) (13,1) (13,14) (13,15) (13,16) (14,5)
   not checked  (0,1) (1,0) (1,2) (3,0) (5,14) (7,13) (12,16) (21,1)

The draws favour no window, so each further seed finds fewer new ones: the
derivative's fifth draw added 13. Most windows not checked lie along the
die's edges, and no run of the deck covered them. A list
of names that the DEF does not place stops ``make drc-windows`` (tried once
with a made-up name).
