R17: release 1.2, clean checkout of commit 68c4ae2
==================================================

Release 1.2 is commit 68c4ae2. On a clean clone of it, with an empty
``build/`` and an empty home folder, ``make signoff SIGNOFF_FLAGS=--release``
rebuilt release 1.0 from the RTL of its commit, ran the ECO of release 1.1 on
it, checked the 1.1 final DEF against that of R14 and R15, ran the metal fix
of release 1.2 and judged the result with the release bars. It took
35 minutes. The sign-off command gave SIGNOFF PASS with nothing open
and the frozen check applicable, and every own check passed on the same
database. The summary is in ``runs/signoff/drava_summary.txt``::

    build/flow/final.def: OK
    build/eco/final.def: OK
    PASS  frozen       16 of 16 items passed, 186 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cu_cycles=2155 synth_cells=45369 die_area_um2=38333 core_area_um2=34992 cell_area_um2=8464.5 wire_length_um=3.2537e+05 power_mw=78.654 period_ns=1 setup_slack_ns=0.04638 hold_slack_ns=0.009892 timed_endpoints=44635 exceptions=16 excepted_endpoints=3986 max_delays_ns=6
    SIGNOFF PASS drava: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs of releases 1.0 and 1.1 had the checksums of R10 and R14, and
the final DEF of the fix was byte-identical to that of R16 (``b9f09e3d...``), so
every figure of R17 equals R16's, and the record check found them within its
bounds. The frozen figures were 0 cells added, removed, resized or moved and
21 nets rerouted, and the layers V5 to M9 were unchanged in the DEF. The
streams of 1.1 and 1.2 differ on V1 to V4 and M2 to M5 only
(``build/metal/reports/gds_layers.txt``, as in R16).

The own checks of ``make signoff`` all passed:

=======================================  ==================================================
Check                                    Result
=======================================  ==================================================
equivalence-metal                        final netlist equal to ``rtl/`` (1.2)
equivalence-eco                          1.1 final netlist equal to the 1.1 RTL
release-rtl-equivalence                  1.2 RTL equal to the 1.1 RTL, STATUS reads
                                         excepted in bit 1
release-rtl-equivalence-control          not equivalent, as required
eco-rtl-equivalence, its control         1.1 RTL equal to the 1.0 RTL of cce4249, reads of
                                         the new registers excepted; control not equivalent
eco-mutants                              11 of 11 caught, the unmutated RTL passes
views, check-views                       written from the fixed layout, every port
                                         constrained, both bad inputs refused, ``rtl/``
                                         and its checksums in the views
scan-shift                               8 chains, 1,511 to 1,512 and 88 flops, 0 bits
                                         wrong; the flag's flop named off the chains; a
                                         flop without scan and an unnamed clocked flop off
                                         the chains refused
reset-x, read-latency (1.2 RTL)          pass, read latency 7
check-targets                            SLVT 0%, utilization 48.95%
clock-report                             245.4 ps and 28.4 ps at SS, within bounds at
                                         SS, TT and FF
check-floorplan                          pass, turned macro and split bus refused
=======================================  ==================================================

``runs/signoff/`` holds excerpts of R17's reports, taken from the run's
folder by hand: the sign-off summary, and the first path of the functional
setup report at SS, the functional hold report at FF and the shift setup
report at SS. The last is the crossing into the read-data register, 1.7 ps
shorter of slack than in release 1.1 (``runs/r16_metal_fix.rst``).

The release commit of 1.1, ab27b66, still rebuilds its layout: ``make
eco-final`` on a clean clone of it gave the final DEFs of R10 and R14 byte for
byte in 3.5 minutes.

Runs that failed first
----------------------

A clean clone of 3300e5e, with the first fix of R16, stopped at the sign-off
command, which refused ``--release`` and ``--record`` in one run, while the own
checks passed. A clean clone of 5b1d65b, with the final fix, failed gatesim,
size, equiv and record: the sign-off command read the synthesized netlist of
the 1.2 RTL before anything had built it, since only the equivalence job
after it asked for that netlist. Commit ebb9355 has ``make metal-final`` build
it, and a clean clone of ebb9355 then passed as this run did, with the same
final DEF. Its LEF listed the supply pins first, where the 1.1 LEF lists them
last, and commit 68c4ae2 has the splice step list them last. This run's LEF
equals, byte for byte, the LEF that ``flow/views.tcl`` writes from the 1.1
database.

DRC windows of the fix
----------------------

The drc check runs the deck on a draw of 83 of the die's 414 windows. The
wiring of the 21 nets that the fix routed again lies in 12 windows (``make
drc-windows DRC_NETS=build/metal/touched_nets.txt``, from the final DEF). The
default seed of R16 checked 4 of them. Seeds 49 and 22 had checked the
neighbouring windows of the 1.1 layout (``runs/r15_release.rst``), and two
runs of the drc check alone on the R16 GDS, ``signoff run --only drc --seed
N`` with the output folders ``build/signoff/drc49`` and
``build/signoff/drc22``, checked the other 8. Every run was clean. A run of
seed 38 was stopped once the windows were covered. The streams of R16 and
R17 are the same on every layer (``scripts/gds_layers.py``, 0 of 44 layers
differ), and their DEFs are byte-identical.

=====================  =======  ===========  ===============  ===================
Run                    Windows  New          Checked so far   Windows of the fix
=====================  =======  ===========  ===============  ===================
default seed (R16)     83       83           83               4 of 12
seed 49                83       49           132              8 of 12
seed 22                83       29           161              12 of 12
=====================  =======  ===========  ===============  ===================

The map has north at the top and gives the first run that checked each window
(0 for the default seed, 1 for seed 49, 2 for seed 22) or a dot. The fix lies
in columns 8 to 11 of the four southern rows::

    .....1......00.........
    .....2..1.1..0.........
    ..0.........02...21....
    ..0.....2...0..........
    .11.01..0...10.........
    .2...0.......1.........
    ...0.1.......0...1...1.
    .....0..........2.1....
    .2...0.......1...0.....
    .1..00..2.200..1001....
    00000....10.2010101.0..
    .0000..0.00.10.001.11..
    ..1010200.10220000.1...
    0000100201...101.200...
    1.00222.11111212100220.
    ...0120000020220..1000.
    .1..1...10220...0......
    ........211..100....0..

253 of the die's 414 windows were not checked on the 1.2 GDS. The fix laid
no wire in them, and where it took old wires of the touched nets away, it
added no shape.
