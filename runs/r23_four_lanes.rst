R23: four-lane RTL, bench and outline
=====================================

Release 1.4 hardens ``rtl/`` with four interpolation lanes as the level
``drava_l4``. This run decided whether the four-lane RTL works as it stands,
and fixed the derivative's outline.

Lane count
----------

The ``DRAVA_LANES`` define now sets ``LANES`` for the RTL, the testbench,
synthesis, the equivalence reference and the project's own benches, and
``make DRAVA_LANES=4 STEP`` (``make l4-STEP``) runs a step for the derivative
in its own folders. Unset, the define leaves ``LANES`` at 8. The change is kept
as the patches of ``eco/1.4``, and ``make check-sources`` passes with them.
``make lanes-rtl-equivalence`` proved ``rtl/`` with the define unset equal to
the RTL of release 1.2 (commit 68c4ae2) at every output from reset, with no
line excepted::

    Verdict: EQUIVALENT (exit 0) ... boxes, compared at their pins alone: 7

and its control, the busy bit of the STATUS read inverted, was found
(``NOT-EQUIVALENT``, exit 1). Synthesis of ``rtl/`` with and without the old
``-parameter LANES=8`` gave byte-identical netlists of release 1.0, so the
synthesis script now takes the lane count from the define alone.

The two bench files released for this job differ from commit 1ca087f only in
the define's default, the workload's bound and the read latency bench's lane
count (``git diff 1ca087f -- tb/``)::

    -        expect_true("figure", cu_cycles <= 2300, $sformatf("cu_cycles %0d exceeds 2300", cu_cycles));
    +        expect_true("figure", cu_cycles <= CU_CYCLES_MAX, $sformatf("cu_cycles %0d exceeds %0d", cu_cycles, CU_CYCLES_MAX));
    -    localparam int LANES = 8;
    +    localparam int LANES = `DRAVA_LANES;

with ``CU_CYCLES_MAX = 2300 * 8 / `DRAVA_LANES`` and the define's default of
8 at the top of each file.

Bench at four lanes
-------------------

``make l4-bench`` (the sign-off command's lock, design and bench checks with
``design_l4.json``) ran the twelve bench runs at four lanes. Eleven passed,
and the workload measured::

    FIGURE cu_cycles 4295

against the limit of 4,600 and the formula's 4,280 before the fill of the
next CTU. The ``core_reset`` run failed once::

    ERROR at 8822.000 ns (cycle 8819) [reset] traffic before the reset: res_valid 0 job_valid 1

The run submits six 16x16 jobs of the workload case with the result port
held, waits a fixed 3,200 cycles and expects a held result before it asserts
``rst_n`` in mid-traffic. A 16x16 job takes about 2,140 cycles of filtering
at eight lanes and 4,280 at four, so at four lanes no result is ready when the
wait ends and the precondition fails. Every
check of the resets that follow passed in the same run (26 pending accesses
completed and 22 ended ERROR at the core reset, 32 of 32 accesses in core
reset ended ERROR). This is a fixed wait of the bench, not a fault of the
RTL. The bench was released for the workload's bound alone, so the wait
stays as it is, and the run is listed in ``tb/pending`` for ``drava_l4``.

The own benches passed at four lanes: ``make l4-read-latency`` measured
``FIGURE read_latency_cycles 7``, and ``make l4-reset-x`` found no control
output unknown after reset. The read latency bench prints its last lane as
``lane 7`` whatever the lane count, and at four lanes that line shows lane 3.

First synthesis and outline
---------------------------

The derivative's first synthesis (``make l4-synth``) gave 34,785 cells and
8,274 registers, with 13,594.7 um2 including the SRAMs, against 45,378 cells
and 10,674 registers of ``rtl/`` at eight lanes. The floorplan script counts
5,856 um2 of cells after scan insertion and 8,523 um2 of macros, and by the
rule of the specification (section Area and outline) the outline is a 4:3
core of 204.336 x 153.36 um at 45.9% and a die of 212.976 x 162.0 um,
34,502 um2 against the ceiling of 35,500 um2. It was frozen in
``flow/lanes_4.tcl`` before the first layout.

The first floorplan placed the pins at the spacing of release 1.2 and
stopped::

    [ERROR PPL-0093] Pin group of size 66 does not fit in the constrained region 51.41-71.25 at LEFT edge on a single metal layer.

The west edge below the collocated banks is 58.93 um long for 196 pins, so
the derivative's pins stand 0.256 um apart, four M6 tracks, and every group
then fitted its share.
