R15: release 1.1, clean checkout of commit ab27b66
==================================================

Release 1.1 is commit ab27b66, tagged ``v1.1``. On a clean clone of it, with
an empty ``build/`` and an empty home folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt release 1.0 from RTL to GDS, checked its
final DEF against that of R10 and R11, ran the ECO of release 1.1 on it and
judged the result with the release bars. It took 32 minutes, with four runs
of the drc check beside it. The sign-off command gave SIGNOFF PASS with
nothing open and the frozen check applicable, and every own check passed on
the same database. The summary is in ``runs/signoff/drava_summary.txt``::

    build/flow/final.def: OK
    PASS  frozen       7 of 7 items passed, 268 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cu_cycles=2155 synth_cells=45167 die_area_um2=38333 core_area_um2=34992 cell_area_um2=8464.5 wire_length_um=3.2514e+05 power_mw=78.652 period_ns=1 setup_slack_ns=0.04638 hold_slack_ns=0.009955 timed_endpoints=44633 exceptions=16 excepted_endpoints=3982 max_delays_ns=6
    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEF of release 1.0 in ``build/flow`` had the checksum of R10 and
R11, and the ECO's final DEF in ``build/eco`` was byte-identical to that of
run R14 (``d64a8a3a...``), so every figure of R15 equals R14's and the record
check found them within its bounds. The frozen figures were 1,490 cells
added, 543 removed, none resized or moved, and 3,141 nets rerouted.

The own checks of ``make signoff`` all passed:

=======================================  ==================================================
Check                                    Result
=======================================  ==================================================
equivalence-eco                          final netlist equal to the 1.1 RTL
eco-rtl-equivalence                      1.1 RTL equal to the 1.0 RTL of cce4249, reads of
                                         the new registers excepted
eco-rtl-equivalence-control              not equivalent, as required
eco-mutants                              4 of 4 caught, the unmutated copy passes
views, check-views                       written from the ECO layout, every port
                                         constrained, both bad inputs refused
scan-shift                               8 chains, 1,511 to 1,512 and 88 flops, 0 bits
                                         wrong; a flop without scan refused
reset-x, read-latency (1.1 RTL)          pass, read latency 7
check-targets                            SLVT 0%, utilization 48.95%
clock-report                             245.4 ps and 28.4 ps at SS, within bounds at
                                         SS, TT and FF
check-floorplan                          pass, turned macro and split bus refused
=======================================  ==================================================

``runs/signoff/`` holds excerpts of R15's reports, taken from the run's
folder by hand: the sign-off summary, and the first path of the functional
setup report at SS, the functional hold report at FF and the shift setup
report at SS. The last is the crossing into the read-data register that the
new read multiplexer lengthened (``runs/r14_eco.rst``).

DRC windows of the ECO
----------------------

The drc check runs the deck on a draw of 83 of the die's 414 windows, and the
draw favours windows that hold more wires. 60 windows hold a cell of the
ECO or of a spare group (``make drc-windows DRC_DEF=build/eco/final.def``).
The windows of 56 further seeds were cut on the R14 GDS without running the
deck, and seeds were chosen from them for the most windows not yet checked.
Seven runs of the drc check alone then judged the same GDS, each with its own
seed and output folder, after the default seed of R14:

==================  ========  ===========  ==============  ================
Run                 Windows   New          Checked so far  ECO windows so far
==================  ========  ===========  ==============  ================
default seed (R14)  83        83           83              22 of 60
seed 49             83        49           132             39 of 60
seed 22             83        29           161             48 of 60
seed 46             83        26           187             54 of 60
seed 38             83        15           202             56 of 60
seed 8              83        7            209             57 of 60
seed 9              83        14           223             58 of 60
seed 23             83        12           235             59 of 60
==================  ========  ===========  ==============  ================

Every run passed, with no marker in a rule that stock blocks keep. The
seeds checked 59 of the 60 windows that hold an ECO cell or a spare group,
and 235 of the die's 414 windows. The one left is window (21, 1), at 205 to
215 um east and 9.5 to 19 um north, which holds spare group ``spare_g07``
alone. That corner of the core holds few other cells and wires (see the
layout picture), and none of the 73 draws made on this GDS, the default seed
and seeds 1 to 71 and 101, took it, so the deck never checked it. Seeds 56
to 71 were cut after the seven runs, to look for that window, and a longer
search stopped when the output of its runs filled the disk. The map
below has north at the top and gives the first run that checked each window
(0 for the default seed, then 1 to 7 in the order of the table) or a dot::

    .4..71.56...00.........
    .....2751.1.40.........
    ..0..3.636..0274.217...
    ..0..7..2...037........
    .11.015.03..10.........
    .26.60.......1.........
    ..30.1......60...1...1.
    ....40..7....64.231....
    .2...0..3...31..404....
    .14700..25200341001...6
    00000..7310520101013047
    300005403003104001611..
    33101020071022000031...
    00001002013431013200.6.
    1500222.111112121002203
    ..301200000202204610006
    .1.61.7310220.330.3....
    ........21146100....0..

The draws of the seeds were cut on the R14 GDS, which R15 rebuilt byte for
byte, and the windows of each run above were read from its own window files
by ``make drc-windows``.
