Drava releases
==============

Every release of Drava after 1.0 is the release before it with the patches
of its folder in ``eco/``. ``rtl/`` and ``tb/`` hold the newest release, and
``make check-sources`` checks that they equal release 1.0 with every later
patch applied in order. Release 1.0 is built from ``rtl/`` of its own
commit, which make extracts with ``git archive``, so a clone needs the
history. ``runs/releases.csv`` names the commit, RTL, layout and runs of each
release, and ``make tags`` sets the annotated tags ``v1.0`` and up from it
where a clone lacks them.

A release is made on a clean checkout of its commit with ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilds every layout that the release
holds, runs the sign-off command with the release bars on each level and
runs the project's own checks. The ECO of release 1.1 and the fix of release
1.2 each start only from the final DEF of the release before them, whose
checksum is in their folder of ``eco/``. Release 1.8 lays out every level
again from ``rtl/``, so the layouts of releases 1.0 to 1.7, their ECO stages
and the commands given with those releases below run at commit 7db3fa4,
whose Makefile holds their recipes.

=======  =======  =============================================  ===========  =================================
Release  Commit   Change                                         Release run  Result of the release run
=======  =======  =============================================  ===========  =================================
1.0      cce4249  first layout at 1.0 GHz                        R11          SIGNOFF PASS
1.1      ab27b66  statistics registers and spare cells (ECO)     R15          SIGNOFF PASS
1.2      68c4ae2  refused-write flag (metal-only fix)            R17          SIGNOFF PASS
1.3      9b4b500  1.2 GHz grade ``drava_1200``                   R22          SIGNOFF PASS for both grades
1.4      883882f  four-lane derivative ``drava_l4``              R28          PASS for ``drava`` and
                                                                              ``drava_1200``, FAIL for
                                                                              ``drava_l4``
1.5      d2dd5fa  derivative signed off, fewer hold buffers      R33          SIGNOFF PASS for the three levels
1.6      79696df  low-power level ``drava_lp``                   R37          SIGNOFF PASS for the four levels
1.7      7db3fa4  flat timing in an encoder harness, views on    R40          SIGNOFF PASS for the four levels;
                  sign-off's extraction, grade's hold ECO                     one own check failed (below)
1.8      5b50d9e  register handshake across resets, every        R42          SIGNOFF PASS for the four levels
                  level laid out again
=======  =======  =============================================  ===========  =================================

Release 1.0
-----------

Release 1.0 is the block at 1.0 GHz with eight interpolation lanes. ``make
final`` rebuilds its database in ``build/flow`` byte for byte from the RTL of
commit cce4249, and the ECO of release 1.1 checks this each time it runs.
Its sign-off figures are those of run R10, and run R11 is its release run.

Runs R8 to R10 closed the following items:

* Every bus is one ordered pin group on its edge, and the floorplan check
  fails a split or unordered group.
* The north-east keep-out is narrowed to the part beyond the clock reach of
  the farthest SRAM clock pin.
* The supply grid at the north-west banks is strengthened, and the flow's
  drop analysis uses the sign-off's corner, supply and SRAM power. A trace of
  the drop by layer on the R9 layout read 6.9 mV on M8 and M9 alone at
  collocated bank 0, above the 6 mV that the specification plans for those
  layers, while the whole drop stays within the limit.
* The testbench covers every line and branch of the RTL.
* The final netlist is proved equal to the RTL by the project's own
  equivalence job.
* The views come from the signed database, with scan shift models and a
  check of their constraints.

One item stays open from this release:

* One control mutant survives the sign-off count
  (``rtl/drava_sequencer.v:304``, the original bank's read enable inverted
  while the core is in reset). ``make mutant-proof`` proves with the
  equivalence checker that it changes no output of the predictor from reset
  on, and so none of the block, with the SRAM's read data taken to hold
  between reads and scan mode left out (run R12).

Release 1.1
-----------

Release 1.1 adds two read-only statistics registers, BUSY_CYCLES and
CONFLICT_CYCLES, and 510 spare cells for later metal-only fixes. Both are a
functional ECO on the routed layout of release 1.0 (``eco/1.1/`` and
``flow/eco_*.tcl``). ``make eco-final`` checks the 1.0 layout against run
R10, synthesizes the patched RTL and runs the ECO stages and the GDS merge in
``build/eco``. ``make eco-rtl-equivalence`` proves the 1.1 RTL equal to the
1.0 RTL of commit cce4249 with the reads of the new registers excepted, and
``make eco-mutants`` runs the own mutants of the new registers, each of which
the testbench must catch.

Run R13 records the registers' testbench, their mutants and the proof that
nothing else in the RTL changed. Run R14 compares 1.1 with 1.0 and gives the
figures of release 1.1. In the release run R15, the release 1.0 layout was
rebuilt, the ECO ran and the sign-off command gave SIGNOFF PASS with the
release bars, the frozen check applicable and nothing open.

The sign-off DRC checks sampled 10 um windows. ``make drc-windows`` lists the
windows that the sign-off runs named in ``DRC_RUNS`` checked, and with
``DRC_NETS`` those of the listed nets. Eight runs on the 1.1 layout checked
235 windows, all clean, among them 59 of the 60 windows that hold an ECO cell
or a spare group. The window of spare group ``spare_g07``, in the sparse
south-east corner, was in none of the 73 draws (run R15).

The following stay open from this release:

* No sign-off mutant was drawn in the new counters, so their mutant evidence
  is the four own mutants of ``make eco-mutants``. The counters' upper bits
  and their wrap are never reached in simulation, and a longer lag of
  CONFLICT_CYCLES is not visible at the ports, so mutants of either would
  survive the testbench (design review rows E3 and E6).
* The proof against the 1.0 RTL redirects accesses to the two new offsets in
  the copy's register file, so the data that the new registers return is
  covered by simulation only (run R13).

Release 1.2
-----------

Release 1.2 adds STATUS[1] RECIP_REFUSED, a sticky flag of the RECIP writes
that the block refused while a job was open. It is a metal-only fix on the
routed layout of release 1.1 with ten of its spare cells (``eco/1.2/`` and
``flow/metal_*.tcl``), and it starts only from the 1.1 final DEF of runs R14
and R15, whose checksum is in ``eco/1.2/start.sha256``. ``make metal-final``
checks the 1.1 layout against run R14, runs the fix and the GDS merge, and
compares the mask layers with those of 1.1 in ``build/metal``. ``make
release-rtl-equivalence`` proves the 1.2 RTL equal to the 1.1 RTL with bit 1
of STATUS reads excepted, and ``make eco-mutants`` runs the own mutants of
the flag beside those of release 1.1.

No cell was added, removed, moved or resized. 21 nets were routed again, and
the mask layers V1 to V4 and M2 to M5 changed, while every base layer, M1 and
V5 to M9 are unchanged. The pins and the LEF are those of release 1.1.

The worst shift-mode setup path is the crossing from the held AHB request
address into the read-data register, which both modes bound by a maximum
delay of one core period (1 ns, and 0.833 ns in the 1.2 GHz grade). The read
multiplexer of release 1.1 lengthened it, and the wires of the fix took
1.7 ps more.

Run R16 (commit 1f530e3) compares 1.2 with 1.1, and ``make signoff`` gave
SIGNOFF PASS with the frozen check applicable and every own check passing.
Its figures are the 1.0 GHz figures of the README. In the release run R17,
releases 1.0 and 1.1 were rebuilt, the fix ran, and the sign-off command gave
SIGNOFF PASS with the release bars, the frozen check applicable and nothing
open, with every own check passing. Three DRC runs with different seeds
checked all 12 windows that hold wiring of the fix and 161 of the die's 414
windows, all clean (run R17).

Runs R16 and R17 closed the refused-write flag with its testbench checks,
own mutants and the proof against the 1.1 RTL, the metal-only fix with the
frozen check applicable and the mask layers compared, the newest RTL in
``rtl/`` and in the views, and the release table with ``make tags``.

The following stay open from this release:

* The proof against the 1.1 RTL reads STATUS bit 1 as 0 in its copy, so the
  flag's value is covered by simulation and by the equivalence of the layout
  with ``rtl/``.
* A mutant that swaps the order of the flag's set and clear terms survives
  every run, because the two terms never coincide (design review row E15).
* The flag's flop stays outside the scan chains, and about 44 stuck-at
  faults of its logic need patterns of two or more capture cycles. This is
  an estimate, and no pattern generation was run.
* The fix routed every net whose pins changed again as a whole, so three nets
  whose old wires reached M5 changed M5 and V4 as well. Routing only a branch
  to a net's new pin was tried once, and the router took up the whole net.

Release 1.3
-----------

Release 1.3 adds the speed grade ``drava_1200``, which hardens the RTL of
release 1.2, unchanged, at 1.2 GHz for the encoder's faster product bin. It
is a new layout in ``build/flow_1200`` (``make GRADE=1200 final``) with the
core period at 0.833 ns, a budget of 3,000 SLVT cells spent on the paths
below 30 ps of slack, and the pin shapes of the release 1.2 layout, which
``make pins-release-1.2`` writes again. ``make GRADE=1200 views`` writes the
grade's views in ``build/views_1200``, and ``check-lef-pins`` compares its LEF
with that of release 1.2.

Runs R18 and R19 record the grade's first two layouts. In run R20 the
sign-off command gave SIGNOFF PASS with its frozen check holding the ports,
pins, pin order and outline to release 1.2, and every own check passed. Its
figures are those of the grade in release 1.3. Run R21 compares the two
grades on their final databases and shows the grade's layout, with these
reports:

===========================  ===========================================================================
Command                      Report
===========================  ===========================================================================
``make path-classes``        worst setup and hold by class of path at SS and FF, on ``CLASS_LAYOUT``
``make vt-mix``              cells by unit and threshold voltage, and the hold buffers, of a final
                             netlist (``GRADE=1200`` for the grade)
``make power-corners``       power by part and threshold voltage at TT and FF of a final layout
                             (estimates)
``make timing-excerpts``     the worst path of each mode, corner and clock pair, cut from the sign-off
                             run ``EXCERPT_RUN`` into ``EXCERPT_OUT``
===========================  ===========================================================================

The 1.0 GHz layout of release 1.2 stays as released: ``make eco-final
metal-final`` rebuilds its final DEF byte for byte, and ``make signoff`` signs
off both grades.

In the release run R22, release 1.2 was rebuilt through its ECO chain and the
grade from ``rtl/``, both final DEFs byte for byte as in runs R16 and R20, and
the sign-off command gave SIGNOFF PASS for both grades with the release bars
and nothing open, with every own check passing. Four DRC runs checked 177 of
the grade's 414 windows, all clean (run R22).

Runs R18 to R22 closed the grade with its SLVT plan on the pins of release
1.2, signed off with every own check, its views checked and its LEF compared
with that of release 1.2. They also replaced the worst-path excerpts cut by
hand with those of ``make timing-excerpts`` for both grades.

Release 1.4
-----------

Release 1.4 adds the four-lane derivative ``drava_l4``, for a lower-cost
encoder that needs about half the throughput, and lays the 1.2 GHz grade out
again with spare cells. The ``DRAVA_LANES`` define sets the lane count for the
RTL, the testbench, synthesis, the equivalence jobs and the own checks, and
``make DRAVA_LANES=4 STEP`` (or ``make l4-STEP``) builds a step of the
derivative in folders of its own. With the define unset every file is
release 1.2. ``make lanes-rtl-equivalence`` proves ``rtl/`` equal to the RTL
of release 1.2 with no line excepted (run R23), and the 1.0 GHz layout of
release 1.2 rebuilds byte for byte (run R27).

The derivative's outline was fixed from its first synthesis at 46% by the
rule of the specification, and its plan was reviewed before its first
placement (design review rows F1 to F3). The hold repair of the grade and the
derivative leaves the scan data inputs without the repair margin, and their
scan chains are stitched within one clock branch (runs R24 and R25). In the
grade the setup slack fell from +46.3 ps to +6.0 ps, on the input
``win_data[118]`` into the window fill queue through six hold buffers behind
the port (run R25).

==============  =======================  ==============================
Hold buffers    Before runs R24 and R25  Release 1.4 (runs R24 and R25)
==============  =======================  ==============================
``drava_1200``  4,501                    2,716
``drava_l4``    4,619                    2,308
==============  =======================  ==============================

``make hold-buffers`` counts the hold buffers of a level's final netlist by
the class of endpoint that they feed. Run R26 compares the derivative with
release 1.2, with ``make congestion-map``, which draws the track demand of the
global route by 5 um tile on a level's clock-tree database. Run R27 records
the sign-off of the three levels and gives the figures of release 1.4. The
derivative was not signed off in release 1.4, because its ``core_reset``
bench run waited a fixed 3,200 cycles for a result that four lanes deliver
after about 4,300 (run R23). In the release run R28 the three levels were
rebuilt with the final DEFs of R27. The sign-off command gave SIGNOFF PASS
for ``drava`` and ``drava_1200`` with the release bars and nothing open, and
SIGNOFF FAIL for ``drava_l4`` on its ``core_reset`` run alone. Every own check
of the three levels passed.

Runs R23 to R27 closed the lane-count define with the proof that ``rtl/``
without it is release 1.2, the derivative with its outline, pins, bump
points, spare cells, views and own checks, and the review of its plan. They
also closed the hold buffers counted by endpoint class with the fix of their
largest class in the grade and the derivative, spare cells in the grade, the
shared part of the sign-off configurations in ``signoff/common.toml``, and a
CI lane for the derivative.

Release 1.5
-----------

Release 1.5 signs off the four-lane derivative and lays the grade and the
derivative out again with fewer hold buffers. The 1.0 GHz layout of release
1.2 does not change.

The testbench's wait before the mid-traffic reset of the ``core_reset`` run
now scales with the lane count, as the cycle bound does (``eco/1.5/``, run
R30). Every bench run passes at four lanes, and the sign-off command counts
gate-level simulation, coverage and mutants on all of them.

Run R31 traced the hold buffers behind the input ports through every stage
that repairs hold. ``make port-hold-paths`` times a sample of input port
paths before and after each hold repair of a level's stages, run again, and
at sign-off. The route stage's global-route estimate puts the fill queues'
clock up to 18 ps later than routing does, and the repair padded ends that
already met its margin. The grade and the derivative now leave the input
ports' hold paths alone on global routes and repair only the ends that miss
the margin. The grade's ``win_data[118]`` path rose to +131.3 ps, and its
worst path is now inside a vertical filter lane. Its hold at FF, +0.9 ps, is
on a scan chain hop of the sequencer, whose scan data inputs are repaired
with a margin of 3 ps.

=============================================  ==========================  =====================
Figure                                         Release 1.4 (R24 and R25)   Release 1.5 (R31)
=============================================  ==========================  =====================
hold buffers, ``drava_1200``                   2,716                       1,565
hold buffers, ``drava_l4``                     2,308                       1,691
setup of the worst input port, ``drava_1200``  +6.0 ps                     +62.2 ps
=============================================  ==========================  =====================

Run R32 records the sign-off of both layouts and further DRC draws on them.
Three draws checked 165 of the grade's 414 windows and five draws 169 of the
derivative's 374, all clean. Among them were 28 of 40 and 33 of 42 windows
that hold spare cells, and 27 of 40 and 25 of 33 that hold port buffers.

Run R29 splits the sign-off power of the 1.0 GHz layout, 78.65 mW, by class
with ``make power-study``, which also reads its clock gating and SRAM enables
from the sign-off run ``POWER_RUN``. It estimates that a power-recovery
release could reach about 55.8 mW with every target kept, 17.1 mW of the
saving from clock gates on the SRAMs, whose typical view charges every clock
edge. These are estimates, and no candidate was laid out.

In the release run R33 the three levels were rebuilt with the final DEFs of
R16 and R32, and the sign-off command gave SIGNOFF PASS for ``drava``,
``drava_1200`` and ``drava_l4`` with the release bars and nothing open, with
every own check passing on each.

Runs R29 to R32 closed the derivative's sign-off with every bench run,
gate-level simulation, coverage and mutants at four lanes, the read-latency
bench's lane label, the cause of the hold buffers behind the input ports with
its fix in the grade and the derivative, further DRC draws on both new
layouts, and the power breakdown of the 1.0 GHz layout with the candidates
for a power-recovery release.

Release 1.6
-----------

Release 1.6 adds the low-power level ``drava_lp``, the 1.0 GHz block with its
workload power brought under 58 mW on the outline and pins of release 1.2.
The clock gates stand in ``rtl/`` behind the ``DRAVA_LOW_POWER`` define
(``eco/1.6/``): one on each of the nine SRAM clocks, enabled by the macro's
access, twelve in front of rarely written storage outside the two gates of
the RTL, and six behind the builder gate. Without the define, ``rtl/`` is
proved equal to release 1.2 from reset with no line excepted (``make
low-power-rtl-equivalence``), and the layouts of releases 1.2, 1.3 and 1.5
rebuild byte for byte. The plan of the change was reviewed before the first
placement of the gated RTL (rows P1 to P10 of the design review).

``make DRAVA_LOW_POWER=1 clock-gates`` holds each gate's clock pulses to the
access or load that it stands for on every edge of 13 bench runs, and every
output of the block to release 1.2's RTL. Run R34 records the first layouts:
the SRAM gates sized to ``ICGx8DC``, the leaf buffers at ``BUFx8``, and the
repair stage's power recovery left out, since it gave away the worst paths'
slack. In run R35 the level met every target at sign-off, and run R36 split
its power by class against release 1.2.

==========================================  ===============  ===============
Figure                                      Release 1.2      ``drava_lp``
==========================================  ===============  ===============
power, workload at TT (estimate)            78.65 mW         54.11 mW
SRAMs' Liberty power                        24.39 mW         7.23 mW
register clock pins, clock buffers          12.52, 5.91 mW   7.78, 3.23 mW
registers behind a clock gate               6,679 (62.4%)    9,901 (92.5%)
setup at SS, hold at FF                     +46.4, +9.9 ps   +34.5, +3.1 ps
largest insertion delay, skew, SS           245.4, 28.4 ps   268.3, 37.5 ps
hold buffers                                4,440            1,947
==========================================  ===============  ===============

In the release run R37 the four levels were rebuilt with the final DEFs of
R16, R32 and R35, and the sign-off command gave SIGNOFF PASS for ``drava``,
``drava_1200``, ``drava_l4`` and ``drava_lp`` with the release bars and
nothing open, with every own check passing on each.

Release 1.7
-----------

Release 1.7 times every level flat in a harness of the encoder side and
mends what that showed, with no RTL change. ``make harness`` holds two
instances of a level's delivered netlist with their own parasitics, clocks
fed through a spine buffer and a wire that gives 50 ps of transition at the
pins, and the specification's budgets from encoder registers at the mean
register arrival, and compares the timing models with flat timing port by
port (section Flat timing in the encoder of the integration notes). The
harness was reviewed before its first recorded run (rows A1 to A9 of the
design review), and ``make check-harness`` holds it to refusing a missing
SPEF or Liberty, an unlinked cell, a partial SPEF, an unread report and a
port left untimed.

Run R38 found inside the block no loss against the block alone on the same
parasitics, but three faults. The delivered SPEF came from the layout
tool's extraction, which read up to 2.2 ps more hold than sign-off's. The
models' delay arcs are nominal while the notes said every arc carried the
derates, so read as the notes said they were up to 30 ps optimistic at the
outputs. And the layout tool gave the second of two identical instances
other delays on full-adder carry arcs. Run R39 records the fixes: the views
take OpenROAD's extraction of the final DEF and give the model's input pins
the capacitance that the port driver sees, the notes state the derate, OpenSTA
times the harness's functional sessions, and ``drava_1200`` takes a hold ECO
stage (``make GRADE=1200 hold-eco``) that adds four hold buffers on its
routed layout of release 1.6. The layouts of releases 1.2 to 1.6 are its
starting points and rebuild byte for byte.

==============  ===================  ===================  ===================
Level           flat hold FF, ps     sign-off hold FF     model error, ps
==============  ===================  ===================  ===================
``drava``       +7.42                +9.9                 +1.79
``drava_1200``  +3.12                +0.9, then +3.2      +0.62
``drava_l4``    +3.06                +3.1                 +0.53
``drava_lp``    +1.19                +3.1                 +0.41
==============  ===================  ===================  ===================

In the release run R40 of commit 71e205b the four levels were rebuilt, the
grade through its hold ECO, with the earlier final DEFs byte for byte, and
the sign-off command gave SIGNOFF PASS for ``drava``, ``drava_1200``,
``drava_l4`` and ``drava_lp`` with the release bars and nothing open. Every
own check passed, the harness among them, but the grade's scan shift check,
which looked for the scan stage's log beside the hold ECO's netlist. Commit
7db3fa4 gives it that log, and the check then passed on R40's build. A whole
release run of commit 7db3fa4 is the item that this release leaves open.

Release 1.8
-----------

Release 1.8 mends two faults of the register handshake between ``hclk`` and
``clk`` (``eco/1.8/``) and lays out every level again from its RTL.

* A write whose address phase fell in a core reset of three cycles executed
  after the reset. The fabric side raised its request up to three ``hclk``
  periods after the core reset rose, and the core armed before that request
  reached it. The register crossing now stays in reset until 12 ``clk``
  cycles after the core (``crossing_reset``), which covers the fabric side's
  synchronizer with a period of metastability and the request synchronizer
  at 1.2 GHz. An access completes normally when its address phase starts
  later than 24 ns after ``rst_n`` rises, with ``hclk`` at 2.5 ns or faster.
* An ``hresetn`` asserted between ``hclk`` edges could send a request with
  the bits of an earlier access, because the holding registers took
  ``hresetn`` as a term of their load apart from the request flop. The
  request now rises only at an edge at which the holding registers load, and
  their load takes no ``hresetn``.

``make handshake`` runs ``tb/drava_handshake_tb.sv``, a sweep of writes
around short core resets at 1.0 and 0.833 ns with LAMBDA, a RECIP entry and
STATUS read back, and ``tb/drava_handshake_force_tb.sv``, which forces the
request flop high for the ``hclk`` period after ``hresetn`` falls just before
its edge. ``make handshake-control`` runs both on ``rtl/`` with the release
1.8 patch taken back, where every run fails. ``make
handshake-rtl-equivalence`` proves ``rtl/`` equal to the RTL of release 1.7
from reset, with the crossing's reset and the load term taken back, and its
control is found.

The 1.0 GHz block is a layout of its own from ``rtl/`` in ``build/flow``, on
the pins of release 1.2 (``make check-release-pins``), with spare groups,
chains by clock branch and the hold repair of the later levels. Every level
repairs its scan data inputs for hold with 5 ps, since sign-off's extraction
reads their hold up to 2.2 ps below the flow's (run R38), and the grade needs
no hold ECO. Setup repair takes out no buffer, so that every port keeps a
buffer of its own. The derivative takes the pin shapes of its layout of
releases 1.5 to 1.7, since its new layout in run R41, the release run of
commit d28f4fa, had placed four pin groups elsewhere along their edges, and
``make check-release-pins`` holds every level to the pins and die of its
released layout. The review of the change (rows H1 to H3 of the design review)
asks an asynchronous ``hresetn`` to cover two ``hclk`` edges and
``ahb_hwdata`` to hold through the first. The interface specification, the
specification and the integration notes state eight rules that they had left
open or misstated, among them the readies after a core reset, the wait states
after a fabric reset and which fill readies fall while a job waits.

In the release run R42 of commit 5b50d9e the four levels were built from a
clean checkout, and the sign-off command gave SIGNOFF PASS for ``drava``,
``drava_1200``, ``drava_l4`` and ``drava_lp`` with the release bars and
nothing open. Every own check passed on each.

==============  =====================  ====================  ==========================
Level           setup SS, release 1.7  hold FF, sign-off     hold FF, flat in the
                and 1.8 (ps)           1.7 and 1.8 (ps)      harness, 1.7 and 1.8 (ps)
==============  =====================  ====================  ==========================
``drava``       +46.4, +33.4           +9.9, +4.8            +7.42, +1.48
``drava_1200``  +36.5, +40.1           +3.2, +4.7            +3.12, +3.31
``drava_l4``    +32.3, +38.8           +3.1, +3.3            +3.06, +2.72
``drava_lp``    +34.5, +35.4           +3.1, +4.6            +1.19, +2.21
==============  =====================  ====================  ==========================

