R22: release 1.3, clean checkout of commit 9b4b500
==================================================

Release 1.3 is commit 9b4b500. On a clean clone of it, with an empty
``build/`` and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from the RTL of its commit, ran the ECO of release 1.1
and the metal fix of release 1.2, judged that layout, then built the 1.2 GHz
grade ``drava_1200`` from ``rtl/`` and judged it, both with the release bars.
It took 113 minutes, of which the first 21 shared the machine with a CI run
of the same commit (25 steps passed, 0 failed). The sign-off command gave
SIGNOFF PASS for both grades with nothing open, and every own check passed
on each. Some lines of the log follow, and the grade's whole summary is in
``runs/signoff/drava_1200_summary.txt``::

    build/flow/final.def: OK
    build/eco/final.def: OK
    PASS  frozen       16 of 16 items passed, 472 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  frozen       4 of 4 items passed, 349 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cu_cycles=2155 synth_cells=46145 ... power_mw=88.961 period_ns=0.833
             setup_slack_ns=0.046301 hold_slack_ns=0.007666 ... max_delays_ns=5.833
    SIGNOFF PASS drava_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs were byte-identical to those of the runs that they repeat:
release 1.2's to R16 and R17 (``b9f09e3d...``) and the grade's to R20
(``4a2ed6ec...``). Every sign-off figure of both grades therefore equals
those of R16 and R20, and the record check found them within its bounds.
The worst-path excerpts of the grade, cut again from this run by ``make
timing-excerpts``, equal those cut from R20 byte for byte.

=======================================  ==========================  ==========================
Check                                    1.0 GHz, release 1.2        1.2 GHz, ``drava_1200``
=======================================  ==========================  ==========================
sign-off command, release bars           PASS, 30 checks             PASS, 30 checks
frozen                                   16 items against 1.1        4 items (ports, pins, pin
                                                                     order, outline) against 1.2
setup / hold at SS, hold at FF (ps)      +46.4 / +35.9, +9.9         +46.3 / +30.5, +7.7
scan shift setup at SS (ps)              +52.5                       +71.2
equivalence of the final netlist         equal to ``rtl/``           equal to ``rtl/``
ECO and release proofs, own mutants      pass, controls not equal,   not part of the grade
                                         11 of 11 caught
views, check-views                       pass                        pass
check-lef-pins                           the reference               outline and 650 pins equal,
                                                                     SLVTN and SLVTP obstructions
                                                                     added, bad inputs refused
scan-shift                               8 chains, 0 bits wrong      8 chains, 0 bits wrong
reset-x, read-latency                    pass, 7 cycles              not run again, same RTL
check-targets                            SLVT 0%, 48.95%             SLVT 5.22%, 49.01%
clock-report at SS (ps)                  245.4 max, 28.4 skew        256.5 max, 31.3 skew
check-floorplan                          pass, bad inputs refused    pass, bad inputs refused
=======================================  ==========================  ==========================

``runs/signoff/drava/`` holds the excerpts of the 1.0 GHz grade from this
run, which replace those cut by hand in R17. The worst functional setup path
at SS is the vertical filter's tap adder in lane 1 (+46.4 ps), and the
bounded crossing into the read-data register (+52.5 ps) is listed under its
own clock pair.

DRC windows of the grade
------------------------

The drc check of this run drew 83 of the die's 414 windows. Three runs of
the drc check alone on this run's GDS of the grade, ``signoff run
signoff/drava_1200.toml --only drc --seed N -j 4`` with the output folders
``build/signoff/drc1200_seedN``, drew others, and each took about 35 minutes.
Every run was clean. ``make drc-windows`` counted the windows:

=====================  =======  ===========  ===============
Run                    Windows  New          Checked so far
=====================  =======  ===========  ===============
default seed (R22)     83       83           83
seed 49                83       47           130
seed 22                83       26           156
seed 38                83       21           177
=====================  =======  ===========  ===============

The map has north at the top and gives the first run that checked each
window (0 for the default seed, then 1 to 3 for seeds 49, 22 and 38) or a
dot::

    .0...1......00.........
    .....2..1...30.........
    ..0..3..3...02...21....
    ........0...03.........
    ..1.01..3...10.........
    .2...0.......1.........
    .....1..........01...1.
    .2...0..........231....
    .2...0..0....1..303....
    .13.00..1.2003310013...
    00000...110.20101013.3.
    .0000.3..002103001.1...
    1.1010...100220000010..
    000020020003.1013.20...
    1.0022001111121210022..
    ...01.00003.02.031100..
    ....1..010220...00..2..
    .......1213..100.......

237 of the 414 windows of the grade were not checked by the deck. Most of
them lie in the northern rows over the SRAMs and in the eastern columns.

The grade on the final commit
-----------------------------

Commit db8a744 runs the two grades' CI steps side by side and moves the
grade's scan shift output to ``build/checks_1200``. In the same build folder,
checked out at db8a744, ``make GRADE=1200 signoff-1200
SIGNOFF_FLAGS=--release`` rebuilt nothing, gave SIGNOFF PASS for
``drava_1200`` again, and every own check passed. The 1.0 GHz part was not
run again on that commit, since the change does not reach it.

What was not run
----------------

The tags of ``make tags`` were not set in the clone. The power by corner, the
Vt mix by unit and the path classes of R21 were not run again, since the
databases are the same.
