Design review
=============

Before design work the plan was reviewed against the requirements by working
concrete cases through it, in ordinary operation, at limits and resets, and
against its budgets. Each row below is a fault that was shown with a failing
case, with its severity, the change made to the plan and the test or run that
covers it. Rows S1 to S4 come from a second reading of the plan. Rows D1 to D3
come from working the reset and handshake cases through the design while the
specification was written, and row D4 from the first sign-off run. The recomputed budgets (cycle figure, read latency
stages, port budgets, core area and pin counts) held, and the specification
derives them again.

Release 1.1 opened the frozen RTL for the statistics registers. Its
specification and interface specification were given, with the requirements
and the change request, to a reviewer who had no part in them, and rows E1 to
E6 are the faults shown then, with the change that followed. Release 1.2 was
reviewed the same way from its change request, the requirements and the two
specifications, and rows E7 to E19 take its findings one to a row, with the
change that followed or the reason for none. Release 1.3 adds the 1.2 GHz
speed grade. Its plan (the grade's budgets, SLVT plan and exceptions in the
specification) was given with the requirements and the specification to a
reviewer who had no part in it, after the grade's first two layouts, and
rows G1 to G7 are the faults shown. Rows G8 to G10 are the faults that the
review of release 1.3 found in its layouts and configuration. Release 1.4 adds
the four-lane derivative. Its plan (outline, macro placement, pins on the
shorter edges, the read path at two select bits, the cycle figure, IR on the
new grid and spares) was given with the requirements and the specification to
a reviewer who had no part in it, before the derivative's first placement,
and rows F1 to F3 are the faults shown. The reviewer recomputed the outline,
the macro row and keep-out, the pin spans, the read path, the cycle figure,
the bump points and the clock reach, and found them correct. Rows H1 to H4
are the faults that the review of release 1.4 found in its bench and
layouts. Release 1.6 adds the low-power level ``drava_lp``, whose clock gates
change the clock structure. Its plan (section Power-recovery level of the
specification) was given with the requirements and the specification to a
reviewer who had no part in it, before the first placement of the gated RTL, and rows
P1 to P10 are the faults shown. The reviewer found the port enables' setup
and hold, the reset of gated registers, scan through the gates, the
insertion delay with a gate of the second level, hold at the SRAM pins, IR
drop and the power arithmetic to hold.

Release 1.7 times each level flat in an encoder harness (section Flat timing
in the encoder of the integration notes). The harness script, with its
constraints and report, was given with the requirements, the specification
and the integration notes to a reviewer who had no part in it, after trial
sessions on the four-lane derivative and before the first recorded run, to
find where it is kinder than an encoder. Rows A1 to A9 are the faults shown.
The reviewer found the clock wires, the reading of both instances'
parasitics, the derates, uncertainties, case analysis and crossing
exceptions, the set of registers that the balance point is taken from and
the refusal of missing inputs sound.

Release 1.8 mends the register handshake across resets (section Fabric reset
and the register handshake of the specification). The change, with the
requirements, the interface specification and the specification, was given
to a reviewer who had no part in it. Rows H1 to H3 are the faults shown. The
reviewer found the 12 cycles of the crossing's reset sound at both clock
periods, in back-to-back core resets, in fabric resets around a core reset
and with ``test_mode`` high, and every synchronizer input a flop output.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A 64x64 CU whose temporal candidate 0 has only its last subblock out of
       the tile. Whether it is in the tile is known after all 64 subblock MVs
       are scaled, but the short MV queue fills after a few, and the sequencer
       cannot start the candidate. The job deadlocks.
     - high
     - A pre-pass through fetch and scaler keeps one in-tile flag a candidate,
       and a second pass fills the MV queue with in-tile candidates only (320
       cycles at 64x64, hidden under UMVE filtering).
     - outoftile (lastsub at 32x32 and 64x64, watchdog)
   * - O2
     - A 16x16 candidate at 8 lanes with a fractional mv_x at tile column 40.
       The second strip's rows follow the first strip's, the shuffle and SATD
       need each row's strip and rotate offset, and the cost stage needs the
       job's last row to release the result.
     - medium
     - The pipeline tag carries the strip index (4 bits), the rotate offset
       (5 bits) and an end-of-job flag.
     - workload, frac40
   * - O3
     - ``LANES`` = 6 on a 16x16 CU needs 3 strips a UMVE candidate and 2 a
       temporal subblock, 3,360 cycles against 3,067, and 6-column strips cut
       4x4 Hadamard blocks in two.
     - medium
     - ``LANES`` is 4 or 8, checked at elaboration.
     - trial synthesis at 8 lanes (4 if the cell count needs it), workload
       figure against 2,300
   * - L1
     - Reset asserted while the lanes are idle and their clock gate is off.
       The synchronous reset never reaches the MV queue pointers, and the first
       job after reset reads garbage.
     - high
     - Every gate enable is ORed with its domain's reset, and ``rst_n`` is held
       at least three ``clk`` cycles with ``clk`` running.
     - four-state reset simulation, core_reset (first job after reset
       bit-exact)
   * - L2
     - ``rst_n`` falls between edges while ``job_ready`` and ``res_valid`` are
       high. With a synchronous reset they stay high until the next edge, or
       for good with ``clk`` stopped, so a port takes a beat in reset. A
       synchronizer of scan flops has no asynchronous clear.
     - high
     - The synchronizer uses ``DFFASRHQNx1`` flops out of scan with a
       ``test_mode`` bypass. Readies and output valids are gated with the
       asynchronous reset, and ``ahb_hreadyout`` is high with OKAY during a
       fabric reset.
     - core_reset (``rst_n`` between edges, release with ``test_mode``
       high), four-state reset simulation with ``clk`` stopped
   * - L3
     - A two-stage synchronizer on ``hresetn`` holds the fabric side in reset
       for two cycles after release, and the master's first transfer is lost.
     - high
     - ``hresetn`` is a synchronous reset used directly, timed as an AHB input.
     - fabric_reset (accesses in the first and second ``hclk`` cycle)
   * - L4
     - ``hresetn`` asserted 0.1 ns after a register write is launched. The
       fabric-side address and data registers clear while the core samples
       them, giving a write of zero to the wrong register. The mirror case,
       ``rst_n`` during a read, gives an OKAY read of zero.
     - high
     - The holding registers have no reset and load only on launch. Only the
       request and acknowledge are reset.
     - fabric_reset (``hresetn`` swept after a write launch), core_reset
       (access during core reset ends with ERROR)
   * - B1
     - The O3 fault recomputed. 40 x ceil(16/L) x 23 + 20 x ceil(8/L) x 15
       gives 3,360 at L = 7 and 6 against 2,629 and 3,067, and 4,280 at L = 5
       against 3,680.
     - high
     - As O3, with 4 lanes as the area fallback (4,280 against 4,600).
     - workload figure at the chosen ``LANES``
   * - B2
     - The original bank's clock pin at the north-east end of the macro row,
       near (162, 169) um, lies 331 um from the clock pin. With RVT
       ``BUFx12f`` repeaters on the default clock wire RC the path takes about
       466 ps against 350. M7 is vertical only, so a trunk on M7 cannot run
       east.
     - medium
     - The original bank moves to the west end of the row, no clock sink sits
       in the north-east corner, the trunk runs on M6 and M7, and clock cells
       are LVT or SLVT. The farthest SRAM is budgeted at about 270 ps.
     - placement run, clock tree run (own insertion-delay script), SLVT share
   * - S1
     - An asynchronously asserted reset feeds synchronous registers, clock
       gates and SRAM enables. ``rst_n`` falling just before an edge while a
       window beat is written reaches some enable and data bits in time and
       others not, which can corrupt an SRAM word or glitch a gate.
     - high
     - Registers, gates and SRAM enables take ``core_reset``, a flop after the
       synchronizer, so assertion is synchronous too. The asynchronous reset
       only gates port readies and valids.
     - core_reset (window beat at the reset edge), four-state reset simulation
   * - S2
     - A job whose candidates all leave the tile. The last-of-job flag only
       travelled with sample data, so the job never produced a result.
     - high
     - Every job ends with an end-of-job item that carries no samples. UMVE
       index 0 with cost all ones and a temporal cost of all ones are returned.
     - outoftile (allout)
   * - S3
     - A short core reset with an AHB request pending. The core executes the
       stale request after the reset, and its acknowledge completes the next
       access.
     - high
     - The core ignores the request after reset until it samples it low. The
       fabric side waits for a low acknowledge, and its acknowledge
       synchronizer is not reset.
     - core_reset, fabric_reset
   * - S4
     - A RECIP write between the temporal pre-pass and the second pass of a
       job. The in-tile flags no longer match the scaled MVs, so a candidate
       can be filtered outside the tile.
     - high
     - LAMBDA and COL_DIST are captured at job acceptance. A RECIP write while
       a job is unfinished ends with ERROR and has no effect.
     - tables
   * - D1
     - ``rst_n`` rises and ``rst_async_n`` follows two edges later, one cycle
       before ``core_reset`` falls. In that cycle ``job_ready`` (job queue not
       full, gated with ``rst_async_n``) is high, and a job taken at the next
       edge is cleared by the queue's synchronous reset. The job never gets a
       result.
     - high
     - Readies and output valids are gated with ``rst_async_n`` and with the
       inverse of ``core_reset``.
     - core_reset (job in the first cycle after reset)
   * - D2
     - A read of register A is launched, ``hresetn`` is low for one ``hclk``
       cycle right after, and the master reads register B in the first cycle
       after release. With ``clk`` edges 40 ps after the launching ``hclk``
       edge, the core executes A about 3 ns after launch. Its acknowledge is
       still in the first synchronizer stage when the fabric side finds the
       acknowledge low and raises B's request, and B then completes with A's
       data.
     - high
     - After a fabric reset the fabric side raises its first request only
       once the synchronized acknowledge has stayed low for eight ``hclk``
       cycles, which is longer than a full round trip.
     - fabric_reset (``hresetn`` swept after a read launch, then a read of
       another register in the first ``hclk`` cycle after release)
   * - D3
     - A read is waiting for its acknowledge when ``rst_n`` is asserted for
       three cycles, before the core has seen the request. After the reset the
       core ignores the request until it is low. A fabric side that checks the
       core-reset flag only when an access starts keeps the request high, so
       ``ahb_hreadyout`` stays low and the bus hangs.
     - high
     - The fabric side watches the flag for the whole access. A waiting access
       ends with ERROR and drops its request.
     - core_reset (short core reset with a request pending, ``rst_n`` swept
       before an address phase)
   * - D4
     - ``rst_n`` falls while ``job_valid`` is high. The job queue's push used
       ``job_ready``, which is gated with the asynchronously asserted reset,
       so the asynchronous edge reached the queue's pointer and entry
       registers (and, through the internal job-start and item readies, the
       builder's job registers) ahead of the synchronous reset, the hazard of
       S1 by another route. The sign-off crossing check found 679 such
       register inputs.
     - high
     - Pushes use the readies before the reset gating, and the internal
       channels have none, so the asynchronous reset reaches only the port
       readies and valids.
     - the sign-off crossing check (run R7), core_reset
   * - E1
     - The request counts conflict cycles for each row of subblocks. The
       builder hands the crossbar groups of up to eight subblocks in raster
       order, which are one row of a 64-wide CU but several rows of a
       narrower one. An 8x64 job of the conflicts case has one subblock a
       row, so a count by rows is 0, while its groups ask one bank for three
       entries and lose 2 cycles.
     - medium
     - CONFLICT_CYCLES counts by crossbar group, because the crossbar fetches
       and stalls by group, so that is where the cycles are lost. The change
       record says how the request's row of subblocks is read.
     - conflicts (exact against the reference model), check-model
   * - E2
     - The interface specification referred to the specification for the
       bank mapping and the crossbar's service rule, so CONFLICT_CYCLES could
       not be computed from it alone.
     - medium
     - The interface specification states the lane grouping, the bank and
       address of an entry and the service rule.
     - conflicts, check-model
   * - E3
     - The count lags the crossbar by two clocks, which no port can see. A
       third register in the flag's path changes no figure at the end of a
       run and no read between jobs, and the workload's 16x16 jobs never
       conflict, so its figure is always 0.
     - low
     - The interface specification gives what a read can rely on (the
       conflicts of jobs whose result is queued at least, those of accepted
       jobs at most, exact when no job is open). The lag stays in the
       specification as implementation detail. A mutant with a longer lag
       is not caught by the testbench and is listed as such.
     - conflicts (bounds during traffic, exact when idle)
   * - E4
     - The change record said the 1.1 RTL was proved equal to 1.0 at every
       output, which cannot hold: after one job a read of 0x010 returns 0 in
       1.0 and the busy count in 1.1.
     - low
     - The record says that the proof redirects reads of the two new offsets
       to unmapped ones in both designs, and that the new registers are
       covered by simulation.
     - make eco-rtl-equivalence
   * - E5
     - The plan did not say how the 66 new flops join scan. Placed as plain
       flops they would stand outside every chain, and the shift through the
       chains would still pass.
     - medium
     - The layout ECO makes them scan flops on the seven clk chains, kept
       balanced, and the scan check fails a flop without scan outside the
       reset synchronizer.
     - scan-shift on the final netlist, tests/unscanned_flop.sh
   * - E6
     - The runs are shorter than 2^19 cycles, so bits 31 to 19 of
       BUSY_CYCLES, most of CONFLICT_CYCLES and the wrap are never reached. A
       counter stuck at 0 in bit 31, or one that saturates, passes every run.
     - low
     - None in the design. The testbench cannot preload the counters, and a
       wrap needs 2^32 clocks. The upper bits and the wrap are listed as not
       covered.
     - not covered
   * - E7
     - The set term was written as ``write_recip & recip_refused`` and called
       the term that loads ``response_error``, with nothing to show that it
       contains ``execute``. Taken as the input of a register that loads only
       in execute cycles, it could be built without it. An idle RECIP write
       ends OKAY, a job is accepted, the request holding registers still
       decode the write, and the flag is set with nothing refused. The RTL's
       ``write_recip`` contains ``execute``, and so do the layout's nets.
     - high
     - The specification writes ``write_recip`` out with ``execute`` and says
       why the holding registers need it. The interface specification sets
       the flag only in the cycle in which the refused write executes.
     - recip_refused (a job accepted after an accepted RECIP write, and after
       a refusal and a short core reset), mutant recip_set_held_address in
       make eco-mutants
   * - E8
     - The flag changed only at the edge that ends an execute cycle, and no
       access executes in a core reset, so the reset term could never act. A
       refusal, ``rst_n`` low for three cycles with the bus idle, and STATUS
       would read bit 1 at 1. The RTL clears the flag at every edge of the
       reset.
     - medium
     - The specification clears the flag at every edge at which
       ``core_reset`` is 1, whether or not an access is under way, and keeps
       the execute rule for the other edges.
     - recip_refused (three-cycle core reset with the bus idle after a
       refusal), mutant recip_reset_lost
   * - E9
     - A RECIP write whose address phase comes before a job's acceptance and
       whose response comes after it, or one that meets the last result's
       entry into the queue, had no outcome, so a STATUS read after it could
       not be checked. "Unfinished" was not defined for a result held in the
       queue by ``res_ready`` low.
     - medium
     - The interface specification makes the response free in both races,
       lets the flag follow the response (1 after ERROR, as it was after
       OKAY) and defines an unfinished job as one whose result has not
       entered the result queue.
     - recip_refused (RECIP writes back to back around short jobs accepted
       at 20 offsets, a RECIP write with a result waiting)
   * - E10
     - The metal plan did not show which netlist nets the fix taps, that its
       cells fit the spare groups, or how the input of the read-data
       register's bit 1 is moved.
     - medium
     - The specification's section Fix of release 1.2 lists the ten spares of
       three groups, the tapped nets of release 1.1 and the join at input B of
       the AND of t1 in the read mux of bit 1.
     - layout record R16, equivalence-metal, sign-off equiv and rtl
   * - E11
     - The spare flop that holds the flag stays outside the scan chains,
       while the specification said that scan is full with two flops out.
     - medium
     - The scan section of the specification now counts the flag's flop
       outside the chains, as the spare-cell plan gives, and the section Fix
       of release 1.2 gives the cost, about 44 of some 426,000 stuck-at
       faults (an estimate). The scan check must be told of the flop.
     - scan-shift with the flop named, tests/off_chain_flop.sh, layout record
       R16
   * - E12
     - "Every word write to STATUS ends OKAY" contradicted the ERROR for an
       access while the core is in reset.
     - low
     - The interface specification says "outside a core reset".
     - core_reset and recip_refused (a word write of 1 to STATUS bit 1 in
       core reset ends ERROR)
   * - E13
     - "A read after a write returns the written value" gave 0x3 after a
       write of 0x3 to STATUS, where the W1C bit reads 0.
     - low
     - The row covers LAMBDA, COL_DIST and RECIP writes that ended OKAY, and
       gives the STATUS case apart.
     - recip_refused (STATUS written with every bit at 1 reads 0x1)
   * - E14
     - The read-after-refusal rule counted from after the response, which
       leaves out the next transfer of a back-to-back sequence, whose address
       phase is taken at the edge that completes the response.
     - low
     - The rule counts from that edge and names the next transfer.
     - recip_refused (refusal and STATUS read in consecutive transfers)
   * - E15
     - The specification gave set a priority over clear, which the change
       request asked it not to do.
     - low
     - The reset term comes first, and set and clear are given as exclusive
       terms without an order. A mutant that swaps their order in the RTL
       survives every run, because the two terms never coincide, and it is
       left out of the mutant set for that reason.
     - recip_refused (refusal and clear in consecutive transfers, both
       orders), the order itself not covered
   * - E16
     - The specification named the flag ``u_regs.recip_refused_flag``, while
       a metal-only fix keeps the spare flop's own instance name.
     - low
     - The specification names it as the register of the RTL, and the section
       Fix of release 1.2 gives the instance, ``spare_g28_sdfhx1_0``, and its
       output net ``u_regs.recip_refused_flag_n``. The proofs pair the two.
     - sign-off equiv, equivalence-metal, layout record R16
   * - E17
     - The fix was said to change no M1 shape, while the pins section lets
       signals route on M1.
     - low
     - The pins section now says that signals route on M2 to M7. The GDS of
       release 1.2 is compared with that of 1.1 layer by layer, and M1 is
       the same.
     - gds_layers.txt of make metal-final, layout record R16
   * - E18
     - A word write to 0x1FD to 0x1FF while busy is a refused write to
       RECIP[63], because bits 1:0 of the address are ignored, but the
       refusal range ended at 0x1FC.
     - low
     - The range is 0x104 to 0x1FF in both specifications, and the register
       section gives 0x1FD as its example.
     - recip_refused (word write to 0x1FD while busy), mutant
       recip_refused_aligned
   * - E19
     - The run table listed no STATUS write of another size with bit 1 at 1
       while the flag is set. The recip_refused run already made the byte
       write, and the halfword one was missing.
     - low
     - The halfword write is added, both are listed, and the interface
       specification says that such a write ends with ERROR and keeps the
       flag.
     - recip_refused (byte and halfword writes of 0x2 to STATUS)
   * - G1
     - The plan said that the grade's settings change only the period and the
       SLVT budget, but the pin placer spreads each interface by the netlist:
       the sign-off frozen check of the grade's second layout found 312 pins
       moved from their release 1.2 places, up to 7.4 um (``ahb_haddr[0]``
       from x = 78.72 to 72.0 um).
     - high
     - The grade's floorplan takes the pin shapes of the release 1.2 layout
       one for one (``flow/pins_release_1_2.tcl``, written from its final
       DEF), and the plan says so.
     - sign-off frozen (ports, pins, pin order, outline against the 1.2
       layout), check-lef-pins, runs R19 and R20
   * - G2
     - The clock-tree stage's setup repair sized 1,110 of the 1,338 cells that
       the placement stage had swapped to SLVT back to RVT or LVT, because
       SLVT is barred from repair, so the plan's cones did not describe the
       layout.
     - medium
     - A swapped cell is kept from later repairs (dont_touch), and the plan's
       table gives the SLVT cells of the final layout by cone.
     - vt-mix on the final netlist, run R20
   * - G3
     - The grade's clock tree is its own, and its mean arrival at SS is 8 ps
       later than release 1.2's (R20). An encoder balanced to release 1.2
       would see the grade's outputs late and its input hold shorter by that
       much.
     - medium
     - The integration notes give the grade's own insertion delays and mean
       arrival at every corner and ask the encoder to balance to the grade
       that it places. The grade's layout of release 1.4 arrives 7.4 ps
       earlier than release 1.2's (R27).
     - clock report of the grade's final layout, runs R20 and R27,
       integration notes
   * - G4
     - The grade's scan chains differ from release 1.2's (1,512 flops in each
       core chain, the RECIP_REFUSED flop in a chain, order from its own
       placement), and it had no spare cells until release 1.4, so release
       1.2's chain table and spare list do not apply to it.
     - medium
     - The specification and the integration notes state the grade's chains
       and that it has no spares.
     - scan-shift on the grade's final netlist, run R20
   * - G5
     - The plan's figures were not the runs' (power 85 against 89.1 mW at
       sign-off, drop 1.3 against 1.86% in the flow's analysis), the 30 ps
       margin was not reached on every path, runs R18 and R19 had no record,
       and the budget table had no row for the lane clock gate's enable,
       which the clock-tree stage repaired from -67 ps.
     - low
     - The plan quotes the measured figures and their runs, adds the gate
       enable's budget, and says which paths stay under the margin. The runs
       have records.
     - run records R18 to R21
   * - G6
     - The interface specification and the integration notes gave only
       1.0 GHz figures (clock period, port shares, the ``rst_n`` bound, the
       clock table).
     - low
     - The integration notes have a section for the grade, and the interface
       specification names both periods.
     - views check of the grade, integration notes
   * - G7
     - The grade's final layout depended on the 1.0 GHz sign-off files, and
       no layout stage on the SLVT script or the pin file, so an edit of them
       left the grade's layout stale.
     - low
     - The stages depend on ``flow/slvt.tcl``, the grade's settings and pin
       file, and the final stage on the grade's sign-off configuration.
     - make -n -W FILE GRADE=1200 final for each of the files
   * - G8
     - The 1.2 GHz grade has no spare cells, so a bug found in that product
       bin needs new base layers.
     - medium
     - The grade is laid out again with spare groups placed in its
       clock-tree stage, its pins still those of release 1.2.
     - spare report of the grade's clock-tree stage, frozen pins at sign-off
   * - G9
     - ``signoff/drava_1200.toml`` repeated the shared parts of
       ``signoff/drava.toml``, so a change of them had to be made twice, and a
       third level would repeat them again.
     - low
     - The parts that the levels share are in ``signoff/common.toml``, which
       each level includes beside its limits.
     - sign-off of the three levels
   * - G10
     - 4,440 and 4,501 hold buffers, about 8% of the cells, and no record of
       where they sit. 2,536 and 2,551 of them feed scan data inputs whose
       chain neighbour meets hold without them, short only of the repair's
       15 ps margin.
     - medium
     - Scan data inputs are repaired without the margin in the grade and the
       derivative. Stitching each chain within one clock branch would save
       about 800 more and is not done.
     - hold-buffers on the three final netlists
   * - F1
     - Spare flops added at placement have their clock on a tie net, and the
       placement gate's ``check_setup`` reports each as an unclocked register,
       so CI fails on every landing of the derivative.
     - high
     - The spares are added in the clock-tree stage, after the placement
       gate, as release 1.1 added them after routing.
     - check-place of the derivative in CI
   * - F2
     - Tiles of a fixed 27 um cut the smaller core into 7 x 5, the third tile
       row falls into the macro row, and 12.8% of the open core lies more than
       27 um from any group (at (85.3, 71.0) um, 39.7 um).
     - medium
     - The core is cut into 8 x 6 tiles, 25.54 x 25.56 um at four lanes and
       27 um at eight, so release 1.1's groups are unchanged.
     - spare report of the derivative's clock-tree stage
   * - F3
     - No check covered spares placed in a new layout. The checks of mix,
       count, place and distance to a ``clk`` leaf net ran only in release
       1.1's spare stage.
     - medium
     - The clock-tree stage runs the same checks on the spares that it adds
       and fails on a fault.
     - spare report of the derivative's clock-tree stage
   * - H1
     - The ``core_reset`` run waits a fixed 3,200 cycles for a held result
       before its mid-traffic reset. At four lanes the first 16x16 result
       comes after about 4,300 cycles, so the run fails its own precondition
       and the derivative cannot be signed off.
     - high
     - The wait scales with the lane count as the cycle bound does,
       3,200 x 8 / ``DRAVA_LANES``, as a patch of release 1.5.
     - core_reset at four and eight lanes, run R30
   * - H2
     - The read-latency bench prints its last lane as ``lane 7`` at four
       lanes, where it shows lane 3.
     - low
     - The label follows the lane count.
     - read-latency at four lanes, run R30
   * - H3
     - 1,307 hold buffers behind the input ports of the grade, and its worst
       setup path (+6.0 ps) through six of them, where one buffer meets hold
       at sign-off. The route stage's estimate puts the fill queues' clock up
       to 18 ps later than routing does, and the repair pads ends that meet
       its margin.
     - medium
     - The grade and the derivative repair no input port's hold on global
       routes, and their hold repair pads only ends that miss its margin;
       scan data inputs keep 3 ps.
     - port-hold-paths and hold-buffers of both levels, run R31
   * - H4
     - The grade's and the derivative's layouts had one sign-off DRC run each,
       75 of 374 windows for the derivative, against 161 of 414 for the
       1.0 GHz layout.
     - low
     - Further seeds until each layout has at least 161 windows checked, with
       the windows of spare groups and port buffers listed.
     - drc-windows, run R32
   * - P1
     - A gate fed from a port valid stands above the tree that the builder
       grows below it, up to about 120 ps before its registers, not 30 ps,
       and the plan put 470 ps where about 380 ps remain; the gate's clock
       pin is 90 to 150 ps from the mean arrival, against sign-off's 30 ps
       bound at port registers if a gate counted as one.
     - medium
     - The plan gives 380 ps (still about 260 ps of slack). The port paths,
       their registers and the gates' arrivals are read from the level's
       sign-off run.
     - sign-off ports and timing of ``drava_lp``, run R35
   * - P2
     - The table named whole queues behind push-only gates; gated pointers or
       counts would repeat a job or a result, a gated scaler valid would
       repeat an MV, and a gated ``fetching`` would count a conflict that
       did not happen.
     - medium
     - Only the entries stand behind a FIFO gate, and the pointers, counts,
       valid bits, ``fetching``, ``fetch_conflict`` and the pending bits stay
       on the free clock; the table lists the registers behind each gate.
     - clock-gates (backpressure, conflicts, workload against release 1.2)
   * - P3
     - Gated scaler stages hold where release 1.2 loaded, and nothing showed
       that a held value or an SRAM word held between gated edges is never
       used; an unknown word in release 1.2's simulation does not show it.
     - medium
     - Every output of the block is compared on every edge of all 13 bench
       runs with release 1.2's RTL, and a proof from reset with the SRAM clock
       pins left out and the scaler stages open was run as an experiment
       (EQUIVALENT).
     - clock-gates; the experiment in the specification
   * - P4
     - The own checks were not said to take the define, so the four-state
       reset check and the scan shift would have run on release 1.2's enables.
     - medium
     - The define reaches the reset check, the read latency and the scan shift
       of the level's netlist.
     - reset-x, read-latency and scan-shift of ``drava_lp``, run R35
   * - P5
     - The reset rules contradicted each other: every gate ORed with
       ``core_reset`` in section Core reset, storage gates closed in reset in
       the plan, and a queue gate open in reset with its valid high.
     - low
     - Only gates in front of registers that reset take ``core_reset``, and
       the others are closed from the second cycle of a reset on; the table
       gives each enable.
     - clock-gates (the reset rule at every edge), reset-x
   * - P6
     - The RECIP write decode starts at the fabric side's held address and
       data, so a gate enabled by it would take an unbounded crossing into a
       gate enable.
     - low
     - The RECIP gate opens on ``core_reset | execute``, both core registers.
     - sign-off crossings of ``drava_lp``, run R35
   * - P7
     - The fallback of a registered enable delays each beat by a cycle, and a
       job accepted with a beat on the same edge could start before the beat
       is written.
     - low
     - The fallback was dropped; the port enables have hundreds of ps of slack.
     - sign-off timing of ``drava_lp``, run R35
   * - P8
     - The power plan gives gross savings only: the gates' own power, the
       leaf trial counted twice with the array gates, and no gate behind the
       lane gate for the row that named it.
     - low
     - The plan says so, and the power breakdown measures every row on the
       new layout.
     - power breakdown of ``drava_lp``, run R36
   * - P9
     - With the RECIP table behind a gate, a spare flop near the register
       file may find only gated leaf nets, and a fix like release 1.2's would
       have no free-running clock.
     - low
     - The spare report of the level's clock-tree stage gives each group's
       nearest leaf net; a fix takes a spare near a free leaf.
     - spare report of ``drava_lp``, run R34
   * - P10
     - Sizing down after the last hold repair can shorten a scan hop with 3 ps
       of margin below zero at FF.
     - low
     - Sizing runs on global routes before that stage's hold repair, and the
       ECO stage repairs hold again on extracted routes.
     - sign-off hold of ``drava_lp`` at FF, run R35
   * - A1
     - The encoder's registers on the port paths are clocked at an ideal
       point with no derate, where the block's own constraints take a derated
       reference register: the four-lane derivative's ``clk`` inputs read
       11.35 ps more setup and hold at FF than with the reference register.
     - high
     - The budgets count from the mean early and the mean late register
       arrival, launching late and capturing early for setup and the reverse
       for hold.
     - encoder harness, run R38
   * - A2
     - The delivered SPEF is kinder than the extraction that sign-off judges:
       ``drava_1200`` reads 3.10 ps of hold at FF on it and 0.87 ps on
       sign-off's, at ``u_sequencer.no_temporal_pipe[5]`` (SI), and only the
       former passes the 1 ps kept above the flat loss.
     - high
     - The views' SPEF is extracted from the final DEF as sign-off extracts
       it, and the timing models are written on it.
     - encoder harness, runs R38 and R39
   * - A3
     - The ``rst_n`` bound to an output grows by the mean arrival that the
       output delay takes off: ``win_ready`` at FF has 663.9 ps required
       where the block's constraints give 500 ps.
     - medium
     - The bound to each output is the period less the early arrival that
       its output delay adds back.
     - encoder harness, run R38
   * - A4
     - The balance point is measured in the harness itself, while an
       encoder balances to the figures of the integration notes, which were
       taken with the block's own clock driver and lie 2.1 to 3.4 ps before
       it in the four-lane derivative.
     - medium
     - The integration notes give each level's mean register arrival after
       the pin at the allowed transition, as the harness measures it.
     - integration notes, run R39
   * - A5
     - The model check keeps one difference a group, the largest in size,
       so a port 5 ps pessimistic hides another 3 ps optimistic.
     - medium
     - The report keeps the most optimistic and the most pessimistic port of
       each group apart, and fails on the optimistic one.
     - encoder harness, run R38
   * - A6
     - A port whose budget matches nothing (``res_rdy`` for ``res_ready``)
       passes untimed, with a warning only.
     - medium
     - A session whose constraints match nothing fails, and so does a port
       timed by the block alone and not in the harness.
     - ``make check-harness`` (``untimed_port``)
   * - A7
     - The two identical instances differ at some endpoints, by up to 18 ps
       of setup at ``u_builder.umve1_sum_x[15]`` in the four-lane derivative
       and 1.76 ps of hold at ``u_builder.recip_saved[2]`` in ``drava_1200``,
       while the report compares only their worst slacks.
     - medium
     - The report fails where the instances' worst slacks differ, or an
       endpoint with under 10 ps of hold differs by more than 0.1 ps between
       the instances or from the block alone. It failed in run R38 on the
       layout tool's delays, and OpenSTA, which gives both instances the same
       delays, times the functional sessions since.
     - encoder harness, runs R38 and R39
   * - A8
     - The typical timing model is delivered and never compared.
     - low
     - A model session at TT was added.
     - encoder harness, run R38
   * - A9
     - The transition at the clock pins is printed and not checked, and a
       session run again by hand keeps an older summary.
     - low
     - The report fails on a transition at SS other than 50 ps within 0.1 ps,
       and each session empties its folder first.
     - encoder harness, run R38
   * - H1
     - ``hresetn`` asserted between ``hclk`` edges and released after the
       next one: at that edge the request flop can miss the reset that the
       state machine takes, and the request then stays high, the bus hangs and
       no core reset clears it.
     - medium
     - The interface specification asks an asynchronous assertion to keep
       ``hresetn`` low through two rising edges of ``hclk``; the second edge
       clears every flop.
     - ``make handshake`` (``hresetn_split``, rounds with two edges); one edge
       hung the bus in a scratch copy, run R42
   * - H2
     - The fabric clears ``ahb_hwdata`` with the same asynchronous
       ``hresetn`` just before the edge at which the request rises: the
       holding registers load the cleared data and the core writes a value
       that no access wrote.
     - medium where the fabric resets its write data asynchronously
     - ``ahb_hwdata`` must hold through the first ``hclk`` edge after
       ``hresetn`` falls (interface specification, Resets). A data-phase
       register and a later request would cost one ``hclk`` on every access
       and change the wait states, and were not built.
     - none; a scratch simulation of the reviewer showed the fault
   * - H3
     - The specification gave ERROR for every access waiting when the
       crossing's flag rises, while an acknowledge that reaches the fabric
       side at the same edge ends the access OKAY.
     - low
     - The specification states the OKAY case, which the interface already
       allows for an access that the core executed before the reset.
     - none (wording)
