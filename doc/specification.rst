Drava specification
===================

Drava is the UMVE and enhanced temporal (ETMVP) motion-vector predictor of an
AVS3 encoder core. For each coding-unit (CU) job it builds 40 UMVE candidates
and up to five temporal candidates, interpolates the prediction of each from a
reference tile held in SRAM, measures the SATD against the original block and
adds a rate term. It returns the best UMVE and the best temporal candidate of
the job. The SoC holds two encoder cores with one Drava each.

Drava is one flat hardened block, ``drava``, in ASAP7 at 1.0 GHz in the slow
corner (SS, 0.63 V, 100 C). It holds about 52,000 placed cells and nine SRAM
macros. A second speed grade, ``drava_1200``, hardens the same RTL at 1.2 GHz
inside the same outline and pins (section Speed grade of 1.2 GHz). The RTL is
Verilog-2005 with one module per file. The parameter
``LANES`` sets the number of interpolation lanes. It is 8, and 4 is the area
fallback. Any other value stops elaboration.

The ports, data formats, registers and the bit-exact rules of the result are
given in the Drava interface specification. This document describes how the
block meets them, and derives its sizes and margins.

Data flow
---------

A job enters the job queue (two entries) and captures LAMBDA and COL_DIST. The
candidate builder turns it into a stream of items for the predictor datapath.
There is one item for each UMVE candidate that is present and in the tile,
one for each subblock of each temporal candidate that is present and wholly in
the tile, and an end-of-job item. The sequencer walks each item's block
through the window store, the shuffle, the horizontal and vertical filters,
the SATD stage and the cost stage. The best-of stage closes the job on the
end-of-job tag and writes its result into the result queue (two entries).

The datapath is the module ``drava_predictor``. It owns the window and
original stores, the sequencer, the filter lanes, SATD, cost and the result
queue. The rest of the block (top level, job queue, candidate builder,
collocated store, scaler, AHB slave and register file) forms the other unit.
The builder hands a job to the datapath on a start channel, which the
sequencer accepts only when the previous job's end item has been issued, the
window and original fill queues are empty and a result slot is free. Items
follow on a second valid/ready channel.

Stores
~~~~~~

Every SRAM is a single-port macro behind a wrapper (``drava_sram_256x128``,
``drava_sram_256x34``) with read data one cycle after the enable.

==========  ===========================  ==================  ======================
Store       Macros                       Bank                Bank address
==========  ===========================  ==================  ======================
window      four ``fakeram_256x128``     {row[0], wc[0]}     {row[6:1], wc[2:1]}
original    one ``fakeram_256x128``      single bank         ``org_addr``
collocated  four ``fakeram7_256x34``     {ey[0], ex[0]}      {ey[4:1], ex[4:1]}
==========  ===========================  ==================  ======================

In the table wc is the window word column. The 15 samples that one filter
strip needs start at any column and span two adjacent words of one row. The
two words differ in word-column parity and share the row parity, so they
always lie in two different banks. Each cycle of filtering therefore reads one
bank of each word-column pair, and the two banks of the other row parity are
free. Rows alternate in parity, so every window bank is free at least every
other cycle during filtering.

Reads have priority over fills. Each fill port has a queue of four beats, and
the head beat is written in the first cycle in which its bank is not read, in
acceptance order. The original bank is read in every cycle that produces an
output row, so original beats are written in the seven lead-in rows of each
strip or between jobs. A job starts only after every fill beat
accepted before it has been written. ``col_ready`` is low in every cycle
after one in which a job is queued while the builder is idle, having issued
the end item of the job before it (``job_waiting``), whether or not the
collocated queue holds beats. ``win_ready`` and ``org_ready`` are low only in
the cycles in which the sequencer could take the start but for the window
and original queues, and in the cycle in which it takes it
(``job_startable``). This keeps a steady stream of beats from delaying the
job.

Candidates
~~~~~~~~~~

UMVE candidate u offsets one of the two base MVs in one of four directions by
one of five distances (1, 2, 4, 8 and 16 quarter samples). Temporal candidate
t takes the CU footprint in the collocated region, unshifted or shifted by
eight samples in one of four directions. Each of its 8x8 subblocks takes the
collocated entry of the 16x16 block that holds the subblock's top-left sample,
and scales that MV by the ratio of picture distances through the reciprocal
table (AVS3, motion vector scaling).

A candidate whose interpolation footprint leaves the tile costs all ones and
takes no filter cycles. For a temporal candidate this is known only after
every subblock MV has been scaled. The builder therefore runs a pre-pass in
which each subblock of each present temporal candidate is fetched and scaled
once, and only one in-tile flag a candidate is kept. It then fetches and
scales the in-tile candidates again into a short MV queue that the sequencer
reads. The pre-pass costs one cycle a subblock (20 cycles for a 16x16 CU, 320
for 64x64) and runs while the UMVE candidates are filtered, so the MV queue
never holds a candidate that will be dropped. The pre-pass is hidden only
while UMVE filtering lasts longer, so a job with few UMVE candidates in the
tile waits for it.

The builder issues UMVE candidates 0 to 39, then temporal candidates 0 to 4
as their subblocks in raster order, then the end-of-job item. A job with no
candidate to filter still sends its end-of-job item, so it always produces a
result.

Collocated fetch
~~~~~~~~~~~~~~~~

The fetch has eight subblock lanes, enough for one row of subblocks of a
64-wide CU. Each lane presents one entry index a cycle to a crossbar onto the
four collocated banks. A bank serves one address a cycle. Lanes that ask one
bank for the same address are served together, and a lane that asks a busy
bank for another address waits, lowest lane first. The builder stalls until
all eight lanes are served. One shared scaler (two 16x21 multipliers,
pipelined) turns one entry a cycle into a scaled MV pair. A row of eight
subblocks spans 64 samples, so it touches at most three addresses of one bank
and needs at most three fetch cycles against eight scaler cycles. Bank
conflicts therefore stay hidden behind the scaler.

The lanes take the subblocks of a temporal candidate in raster order, eight at
a time. Group g holds subblocks 8g to 8g + 7, so a group of a CU narrower than
64 samples spans several subblock rows, and a CU of fewer than eight subblocks
uses only that many lanes. Both passes fetch every group of every candidate
that they walk, the pre-pass every present candidate and the main pass every
candidate in the tile.

In each cycle a bank serves the address of the lowest pending lane that asks
it, together with every pending lane that asks it for that address. A group
therefore takes as many fetch cycles as the largest number of distinct
addresses that its lanes ask of one bank, and every fetch cycle of a group
after its first is a conflict cycle, whether the scaler hides it or not. In
``drava_col_store`` the flag ``fetching`` holds whether a lane was pending in
the last clock, and ``fetch_conflict`` is registered from ``fetching`` and a
lane pending now. A group is loaded only after the one before has been handed
on, three clocks after its last fetch cycle at the earliest, so two pending
clocks in a row always belong to one group, and ``fetch_conflict`` is 1 in
the clock after each conflict cycle.

Interpolation
~~~~~~~~~~~~~

The sequencer walks each block in strips of ``LANES`` columns, strip s covering
columns s*LANES to s*LANES+LANES-1. It reads rows -3 to h+3 of a strip from top
to bottom, one window read a cycle, with no gap between strips or blocks.
The shuffle rotates the two words of a read to the LANES+7 samples of the
strip. Each lane computes the horizontal 8-tap sum at full 16-bit precision
and keeps its last seven horizontal outputs in a shift register, which is the
line store of the vertical pass. The vertical 8-tap pass rounds and clips to 8
bits. With the AVS3 luma filters this one path is exact for whole, horizontal,
vertical and two-dimensional fractions. The zero-fraction filter is a single
tap of 64, and (64 s + 2048) >> 12 equals the one-dimensional rounding
(s + 32) >> 6.

Nothing in the datapath stalls. Every pipeline register carries the tag of
its data, made of kind and candidate, subblock, strip index (4 bits), rotate
offset (5 bits), fraction, row, first and last flags and the end-of-job flag.

SATD and cost
~~~~~~~~~~~~~

Each lane subtracts its prediction from the original sample. The 4x4 Hadamard
transform works on rows as they arrive and on columns after four rows. The
SATD of each 4x4 block is accumulated per candidate, across subblocks for a
temporal candidate. The cost stage adds the rate term, lambda times the index
bits, and clamps to 24 bits. The best-of stage keeps the best UMVE and the
best temporal candidate, the lower index on a tie. Strips of 4 or 8 columns
hold whole 4x4 blocks, which is why ``LANES`` is limited to those values.

Read latency
~~~~~~~~~~~~

The horizontal output follows the window read address by seven cycles, c0 to
c6. The estimates are at SS and include the 5% derate, the 10% derate on the
typical-only SRAM view and 30 ps of setup uncertainty. They assume ``LANES`` =
8.

=====  ==================================================  ======================  ==========
Cycle  Work                                                Place                   Estimate
=====  ==================================================  ======================  ==========
c0     bank address and enable registers drive the macro   beside each macro       160 ps
       pins (60 ps clock to output, 20 ps wire, 50 ps
       macro setup)
c1     macro read (218 ps, 240 ps derated), row-parity     channel of each bank    350 ps
       select of each bank pair, capture register          pair
c2     two 128-bit words travel about 60 um to the         buffered wire to the    250 ps
       transport register at the filter array              centre
c3     rotate of two words to LANES+7 samples, four        filter array            550 ps
       levels of 2:1 selection under a select that fans
       out to 120 bits
c4     coefficient select by the horizontal fraction       each lane               350 ps
c5     partial sums                                        each lane               350 ps
c6     final 16-bit sum                                    each lane               350 ps
=====  ==================================================  ======================  ==========

The vertical pass adds three stages of the same kind, and the residual,
Hadamard, accumulation, cost and best-of stages follow.

Throughput
~~~~~~~~~~

A block of w x h samples takes w/LANES strips of h+7 rows. For a 16x16 CU at
``LANES`` = 8 a UMVE candidate takes 2 x 23 = 46 cycles and a temporal subblock
takes 1 x 15 = 15 cycles. With all 45 candidates filtered:

* UMVE, 40 x 2 x 23 = 1,840 cycles,
* temporal, 5 x 4 x 15 = 300 cycles,
* total 2,140 cycles against the limit of 2,300, a margin of 160 cycles a CU.

The limit scales as 2,300 x 8 / LANES. At ``LANES`` = 4 the same CU takes
40 x 4 x 23 + 20 x 2 x 15 = 4,280 cycles against 4,600. At 5, 6 and 7 lanes a
16-wide block needs 4, 3 and 3 strips and an 8-wide subblock needs 2, which
gives 4,280, 3,360 and 3,360 cycles against 3,680, 3,067 and 2,629. Those
widths also cut 4x4 Hadamard blocks across strips.

Window and collocated fills overlap filtering. The original fill of the next
CTU does not, because the original bank is read in every filter cycle. Its 256
beats cost at least 16 cycles a CU of a 16-CU CTU, and the pipeline drain
before the fill adds about 2 more (estimate), so the sustained figure is
expected near 2,160. The margin of 160 cycles a CU is 2,560 cycles a CTU, so
the original fill may arrive at one beat every 9 cycles on average before the
limit is reached.

Statistics registers
~~~~~~~~~~~~~~~~~~~~

Two read-only counters in the register file give the encoder's firmware the
load of the block. Each is a 32-bit register that wraps, is cleared by
``core_reset`` and adds 1 at every ``clk`` edge at which its flag is 1. The
read multiplexer loads it into the read-data holding register in the execute
cycle of a read, like STATUS. The counters include a busy cycle one edge
after it and a conflict cycle two edges after it. The interface
specification gives what a read returns.

===============  ======  =============================  ==================================
Register         Offset  Counter                        Flag
===============  ======  =============================  ==================================
BUSY_CYCLES      0x010   ``u_regs.busy_cycles``         ``u_regs.busy``, that is
                                                        ``jobs_open`` not 0 (STATUS.BUSY)
CONFLICT_CYCLES  0x014   ``u_regs.conflict_cycles``     ``u_col_store.fetch_conflict``
===============  ======  =============================  ==================================

Refused-write flag
~~~~~~~~~~~~~~~~~~

STATUS.RECIP_REFUSED is the register ``u_regs.recip_refused_flag`` of the
RTL. It is cleared at every ``clk`` edge at which ``core_reset`` is 1, whether
or not an access is under way. At any other edge it is set by the set term,
cleared by the clear term, and held when neither is 1. Both terms contain
``execute``, so outside a core reset the flag changes only at the edge that
ends the execute cycle of an access.

================  ===============================================  ==========
Term              Expression                                       Flag
================  ===============================================  ==========
reset             ``core_reset``                                   0
set               ``write_recip & recip_refused``, with             1
                  ``write_recip`` = ``execute & request_write &
                  select_recip & (recip_slot != 0)`` and
                  ``recip_refused`` = ``busy``, a word write to
                  0x104 to 0x1FF executed while ``busy`` is 1
clear             ``clear_recip_refused`` = ``execute &             0
                  request_write & select_status &
                  request_wdata[1]``
================  ===============================================  ==========

The set term is also the input of ``response_error``, which loads in every
execute cycle, so the flag is set exactly when the register file answers a
write with ERROR. The request holding registers keep an access after it has
ended, and the ``execute`` in the set term keeps a job accepted later from
setting the flag from them. The ERROR for a non-word size or for the core in
reset comes from the AHB slave, and such an access never reaches the register
file. The set and clear terms decode different addresses in an execute cycle,
so they are never 1 together and have no priority between them. The RTL lists
the set term first, which decides nothing. The read multiplexer returns the
flag as bit 1 of STATUS.

Clocks, resets and test
-----------------------

======  ========  ==================================================================
Clock   Period    Use
======  ========  ==================================================================
clk     1.0 ns    core, every store and the datapath
hclk    2.5 ns    AHB slave and the fabric side of the register handshake,
                  asynchronous to clk
both    10 ns     scan shift (mode ``shift``, ``scan_en`` = 1, ``test_mode`` = 1)
======  ========  ==================================================================

The timing modes are ``func``, with both clocks at speed, and ``shift``.

Core reset
~~~~~~~~~~

``rst_n`` enters the reset synchronizer ``drava_reset_sync``. It is built from
two ``DFFASRHQNx1`` flops that assert asynchronously and release over two
edges, and it stays out of scan because ASAP7 scan flops have no asynchronous
reset. Its output ``rst_async_n`` drives one ordinary flop, and that flop's
output ``core_reset`` is the synchronous reset of every other core register.
Reset assertion is therefore synchronous inside the core too. No asynchronous
reset edge reaches data logic, SRAM enables or clock-gate enables, so a reset
arriving between edges cannot write part of an SRAM word or glitch a gate.

Only the readies and output valids of the valid/ready ports see the
asynchronous reset.

===============  =================================================================
Output           Expression
===============  =================================================================
``job_ready``    ``rst_async_n & queue_open``
``col_ready``    ``rst_async_n & fill_open``
``win_ready``    ``rst_async_n & window_accept & ~job_startable & ~core_reset``
``org_ready``    ``rst_async_n & original_accept & ~job_startable & ~core_reset``
``res_valid``    ``rst_async_n & result_valid``
===============  =================================================================

The ``rst_async_n`` term drops each of them as soon as ``rst_n`` falls. In the
cycle after release in which ``core_reset`` is still high a beat would be
cleared by the reset, so every one of them is also low then. ``win_ready``
and ``org_ready`` take the inverse of ``core_reset`` for that. ``queue_open``
and ``fill_open`` are flops that ``core_reset`` clears, and ``result_valid``
decodes the result queue's count, which it clears too. The two open flags
load 1 only at the first edge after ``core_reset`` falls, so ``job_ready`` and
``col_ready`` rise one edge after ``win_ready`` and ``org_ready``.

Every clock gate (``drava_clock_gate``, an ASAP7 ICG cell with ``SE`` on
``scan_en``) in front of registers that reset has its enable ORed with
``core_reset``, so gated registers reset like the rest even when their lanes
are idle. A core reset alone drops every job, fill beat and result in flight
and clears the registers. SRAM contents are kept. The register crossing stays
in reset for 12 cycles more (``crossing_reset``, see Fabric reset and the
register handshake), and the readies and output valids do not wait for it.

Fabric reset and the register handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hclk domain uses ``hresetn`` as a synchronous reset and serves a transfer
in the first cycle after release. AHB-Lite allows the assertion to be
asynchronous and requires a synchronous release, and the release is timed as
an AHB input. The request rises only at an ``hclk`` edge at which the holding
registers load (``raise`` in ``drava_ahb_slave``), and their load term takes
no ``hresetn``, so an assertion between edges can cut a request but never send
one with bits of another access. Every other hclk register with a reset takes
``hresetn`` synchronously. At an edge close to an asynchronous assertion the
fabric side's flops can see the reset differently, and a request flop that
missed it while the state machine took it would stay raised for good, so the
interface specification asks for two edges with ``hresetn`` low. The request
that rises at such an edge carries the write data of that edge, which
``ahb_hwdata`` must hold. While ``hresetn`` is low, ``ahb_hreadyout`` is
forced high and ``ahb_hresp`` to OKAY.

All registers sit in the core domain. An AHB access reaches them through one
four-phase handshake. The fabric side raises a request level, and the core
answers with an acknowledge level. Each level crosses through a two-flop
``drava_sync``. The address, write-data and write-flag holding registers on
the fabric side, and the read-data and error holding register on the core
side, have no reset and load only when a request or an acknowledge is
launched. A reset on one side while the other samples therefore never turns
into a write of zero or an OKAY read of zero. Only the request, the
acknowledge and the core's armed flag are reset.

=========================  =============  ============================================
Signal                     Crossing       Method
=========================  =============  ============================================
``rst_n``                  pin to clk     ``drava_reset_sync``
request                    hclk to clk    ``drava_sync``
acknowledge                clk to hclk    ``drava_sync``, not reset
core in reset              clk to hclk    ``drava_sync`` of ``crossing_reset``
address, write data, flag  hclk to clk    held stable while the request is high
read data, error           clk to hclk    held stable while the acknowledge is high
=========================  =============  ============================================

After a core reset the core ignores the request until it has sampled it low
(armed), so a request left from before the reset is never executed late. The
armed flag is cleared by ``crossing_reset`` in ``drava``, which rises one
cycle after ``core_reset`` and falls 12 ``clk`` cycles after it. The same
level is the core-in-reset flag that the fabric side synchronizes. Twelve
cycles are 10 ns at 0.833 ns, three ``hclk`` periods for the fabric side to
see the reset (one of them for metastability) and three cycles of the request
synchronizer. A request that the fabric side raised before it saw the core
reset therefore reaches the core while it cannot arm, and is never executed.
The fabric side watches the synchronized flag during the whole access. An
access that starts while the flag is set, or that is waiting when the flag
rises, ends with ERROR and drops its request, but where the acknowledge
reaches the fabric side at the same edge as the flag, which ends OKAY as a
core reset after the execution does. The flag falls at the fabric side at most
16 ``clk`` edges and three ``hclk`` periods after ``rst_n`` rises, 23.5 ns at
1.0 GHz and 20.8 ns at 1.2 GHz. The count holds for ``hclk`` at 2.5 ns or
faster. With a slower ``hclk`` a request raised before the fabric side saw the
reset can reach the core after the crossing has left reset.

After a fabric reset the fabric side raises its first request only once the
synchronized acknowledge has stayed low for eight consecutive ``hclk`` cycles.
The acknowledge synchronizer is not reset, so it keeps tracking the core
through the fabric reset. The hold-off covers a request cut short by the
reset. The core can still execute such a request a few ``clk`` cycles after it
falls, and its acknowledge reaches the synchronizer output at most about four
``hclk`` cycles after the release edge when the reset lasts one ``hclk``
cycle. Any acknowledge seen during the hold-off restarts the count. A fabric
reset alone leaves the core running, and an access already handed to the core
completes whole or not at all.

Scan
~~~~

Scan is full. Every flop except the two of the reset synchronizer is replaced
by an ``SDFH`` scan flop after the floorplan and stitched by location after the
first global placement, the flops of each clock branch together (see Hold
repair). Seven chains run on ``clk`` (``scan_in[6:0]``, ``scan_out[6:0]``) and
one on ``hclk`` (``scan_in[7]``, ``scan_out[7]``), so no chain crosses a domain.
The clk chains hold 1,512 or 1,513 flops each at eight lanes and 1,169 or
1,170 at four, and the hclk chain 88 (run R42). The spare flops, one in each
spare group, are the only other flops outside the chains, because their scan
enable and clock stay on their group's tie (see Spare cells).
``test_mode`` makes ``rst_async_n`` follow ``rst_n`` directly, and ``scan_en``
opens every clock gate. The scan ports stand in the RTL with ``scan_out`` tied
low.

Floorplan
---------

The data flow runs from the north edge, where the fills arrive and the
macros stand, to the centre, where the filter array works, and from the
west, where jobs arrive, to the east, where results leave.

Area and outline
~~~~~~~~~~~~~~~~

The plan started from about 12,000 flops and 40,000 other cells, some
9,000 um2 after scan insertion, which gave a core near 225 x 169 um. The
outline was fixed at RTL freeze from the measured area instead. Synthesis
of the frozen RTL gives 44,655 cells, and with every flop but the reset
synchronizer's swapped for its scan twin the cells take 7,661 um2.

=======================================  ===========
Item                                     Area (um2)
=======================================  ===========
5 x ``fakeram_256x128``, 16.72 x 84.00   7,022.4
4 x ``fakeram7_256x34``, 8.93 x 42.00    1,500.2
standard cells after scan insertion      7,661
total                                    16,184
core at 46% utilization                  35,183
=======================================  ===========

The RTL is frozen, and from here on the floorplan keeps the outline below.
An RTL change now needs a reason from a report, a review or a failing test.

A 4:3 core of that area is 216.6 um wide and 162.4 um high. Rounded to the
0.432 um step that both the 0.054 um site and the 0.048 um M4 pitch divide,
and to whole groups of eight 0.27 um rows, the frozen core is 216.0 x
162.0 um (34,992 um2, 46.2%). The die adds 4.32 um on every side and is
224.64 x 170.64 um. The core's lower-left corner is at (4.32, 4.32) um. After
clock tree, repair and routing the cells, taps and macros take about 48% of
the core, fill aside (48.3% in the 1.0 GHz layout of run R42). Utilization is
low because the centre is wire-dominated.

Macro placement
~~~~~~~~~~~~~~~

Every macro stands with its pin edge running north to south, and all
macro pins lie on one long edge in M4, so macros are never turned by 90
degrees. In ``R0`` the pins face west and in ``MY`` they face east. Facing
macros share a channel. The upper row touches the north core edge. The two
rows of collocated banks stand 0.432 um apart, because the lowest pin of an
upper bank lies 48 nm above its edge and M4 needs 72 nm from it to the
obstruction of the bank below. Banks that meet back to back without pins
stand 0.864 um apart. Coordinates are the lower-left corner in um in die
coordinates, as placed by the floorplan script.

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 24

   * - Object
     - Position (x, y)
     - Orientation
     - Pins face
   * - collocated banks 0 and 2 (ex even)
     - (4.32, 124.32) and (4.32, 81.888)
     - MY
     - east, channel 13.25 to 22.25
   * - collocated banks 1 and 3 (ex odd)
     - (22.25, 124.32) and (22.25, 81.888)
     - R0
     - west, same channel
   * - original bank
     - (32.044, 82.32)
     - MY
     - east, channel 48.764 to 56.764
   * - window bank 0 (row even, wc even)
     - (56.764, 82.32)
     - MY
     - east, channel 73.484 to 88.484
   * - window bank 2 (row odd, wc even)
     - (88.484, 82.32)
     - R0
     - west, same channel
   * - window bank 1 (row even, wc odd)
     - (106.068, 82.32)
     - MY
     - east, channel 122.788 to 137.788
   * - window bank 3 (row odd, wc odd)
     - (137.788, 82.32)
     - R0
     - west, same channel

The macro row ends at x = 154.508 um. The rest of the block is placed by
timing-driven placement, which puts the logic as follows.

===========================================  ===========================================
Logic                                        Region
===========================================  ===========================================
bank address and enable registers, capture   the channel of their bank or pair
registers, row-parity select
window and original fill queues              just south of the macro row, under their
                                             channels
job queue, candidate builder, crossbar,      west, below the collocated banks
scaler, MV queue
sequencer, shuffle, filter lanes, SATD       centre, under the window channels
cost, best-of and result queue               east of centre, south half
AHB slave, handshake, register file and      south-west, between the AHB pins and the
tables                                       scaler
===========================================  ===========================================

Registers are kept out of the north-east corner, the farthest point from the
clock pin. What matters is the length of the tree, so the keep-out covers
only the part of the core that lies farther from the south-west corner, in
x + y, than the farthest SRAM clock pin. The SRAM clock pins lie near the
north end of each bank's pin edge, and the farthest is that of window bank 3
at (137.8, 165.9) um, x + y = 303.7 um. East of the macro row and its halo,
a placement blockage covers every point beyond that line, in steps of eight
rows (2.16 um), and the rows end at its edge. It covers 3,326 um2, 9.5% of
the core. The placer has no keep-out for one kind of cell, so the blockage
holds every cell out of the triangle. A register inside the line adds no
insertion delay, and the floorplan script derives the line from the macros'
clock pins, so it follows any change of the macro row.

Channel widths
~~~~~~~~~~~~~~

A ``fakeram_256x128`` has 269 pins (267 signal pins and two supply pins) on its
84 um edge in M4. At the M4 pitch of 0.048 um that edge offers 1,750 tracks,
so pin access does not set the channel width. The width is set by the wires
that leave the channel at its south end and by the capture registers.

A window channel passes the 128 selected read bits, the 128 write-data nets
shared by both banks and about 14 address and control nets, about 270 wires
running north to south. Half of the M3 and M5 tracks (27.8 and 20.8 tracks a
um) give about 24 wires a um, so the wires need 11 um. Wires may cross the
2 um halos, which only keep cells out. The window channel is 15 um, which
leaves room for the M4 pin stubs that enter from both sides. The capture
register with its select (128 scan flops and 128 2:1 cells, about 60 um2) and
the 20 address and enable flops fill under 10% of the 11 um strip between the
halos. The original channel carries about as many wires from pins on one side
only. The floorplan script sizes it from one pin edge at one M5 and one M7
track a pitch each, which gives 8 um. The collocated channel carries four
34-bit read buses, 34 write-data nets and 40 address and enable nets, about
210 wires needing 9 um, and is 9 um.

Pins
~~~~

Each interface is one group of pins in bit order: its valid and ready, then
each bus from bit 0 up, so that the encoder can route it as one ordered bus.
The floorplan script gives every interface a share of its edge in proportion
to its pins, in the order of the settings (west to east, south to north), and
the pin placer puts the group inside that share at a spacing of 0.32 um.
Unread inputs stand in their buses like the other bits. Pins on the north and
south edges are on M5 or M7, and on the east and west edges on M4 or M6.
The 1.0 GHz block, the grade and the low-power level take the pin shapes of
the release 1.2 layout, which this rule placed, one for one, and the
derivative those of its layout of releases 1.5 to 1.7 (see Floorplan of the
derivative), because the pin placer spreads each interface by the netlist
that it sees and moved 312 pins of the grade by up to 7.4 um (run R19).
Signals route on M2 to M7, and M1 holds the cells' pins and the rails. M1 to
M4 are blocked over the macros, and M5 to M7 cross them. M8 and M9 carry power
only.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Interface
     - Pins
     - Span and layer
   * - north
     - original fill, ``org_*``
     - 138
     - x 32.66 to 76.50 um, M7
   * - north
     - window fill, ``win_*``
     - 140
     - x 104.02 to 148.50 um, M7
   * - west
     - CU job, ``job_*``
     - 130
     - y 15.70 to 56.98 um, M6
   * - west
     - collocated fill, ``col_*``
     - 66
     - y 58.90 to 79.70 um, M6
   * - east
     - result, ``res_*``
     - 66
     - y 19.22 to 40.02 um, M6
   * - south
     - scan, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 18
     - x 24.98 to 30.42 um, M7
   * - south
     - AHB-Lite with ``hclk`` and ``hresetn``
     - 88
     - x 75.86 to 103.70 um, M7
   * - south-west corner
     - ``clk``, ``rst_n``
     - 2
     - x 12.16 um (M5) and 12.18 um (M7)

The block has 648 signal pins. The floorplan check holds every group to its
edge and layers, and fails a group whose bits are out of order or split by
another pin. Every port meets a buffer of its own before any logic, and setup
repair takes out no buffer, so that no port loses its own. In the grade,
buffer removal takes the buffer of ``res_ready``, which the sign-off
electrical check refuses.

Power grid
----------

The grid has M1 and M2 rails on every row, a lower mesh that carries the via
stacks from the rails, M7 straps, and M8 horizontal and M9 vertical straps at
a 6.0 um pitch, which divides the bump pitch so that every bump lands on three
straps of its own net. The M9 straps are the block's supply pins.

==========  =====================  ========  ==========================================
Layer       Width and spacing, um  Pitch     Purpose
==========  =====================  ========  ==========================================
M1, M2      0.018 rails            each row  cell rails
M5          0.12 / 0.072           5.4       via stacks from the rails
M6          0.288 / 0.096          5.4       lower mesh
M7          0.544 / 0.096          21.6      up to M8, and in every channel between banks
M8, M9      2.0 / 1.0              6.0       spread from the bumps, block pins on M9
SRAM M5     0.12 / 0.072           2.16      across the SRAMs' M4 supply stripes
SRAM M6     0.288 / 0.096          5.4       mesh over the banks
SRAM M7     0.544 / 0.096          5.4       takes each bank's current straight to M8
==========  =====================  ========  ==========================================

M8 and M9 are as wide as the kit allows, because M8 carries the ground current
of the west banks about 30 um sideways from the nearest VSS bumps. The SRAM
mesh and M7 at 5.4 um give each collocated bank two M7 straps a net and 16 vias
from M6 to M7. The rows of the collocated channel, which the mesh meets only at
their west end, have a second M5 pair just inside their east end.

The SRAM grids have no halo above and below, so the two stacked collocated
banks, 0.432 um apart, do not trim each other's M5 straps and every supply
stripe of every bank is joined. The M6 to M7 and M8 to M9 vias use cut
pitches of 0.078 and 0.114 um, which keep the kit's cut spacing.

The static IR drop must stay within 3% of the supply on each rail, 21 mV at
the typical 0.70 V. This is the block's share. The encoder's grid above the
block adds its own drop, which the integration notes budget, and the analysis
feeds the block at the bump positions that those notes list. Each rail has a
square array of bumps at a 54 um pitch, the VSS array offset by half a pitch
in x and y from the VDD array, so that the 216 x 162 um core holds 4 x 3
bumps of each rail. VDD bumps stand at x = 17.82, 71.82, 125.82 and 179.82 um
and y = 17.82, 71.82 and 125.82 um, VSS bumps at x = 44.82, 98.82, 152.82 and
206.82 um and y = 44.82, 98.82 and 152.82 um, in die coordinates (the core
starts 4.32 um in from the die edge). Each bump is a pad of about 16 um, entered as the
nine points where its net's M8 and M9 straps cross under it. Inside the block
the 21 mV was planned as follows.

==============================================  ========
Part                                            Share
==============================================  ========
M9 and M8 straps from the feed points           6 mV
via stacks and the M5 and M6 mesh               8 mV
M1 and M2 rails to the cells                    7 mV
==============================================  ========

Each SRAM draws its Liberty power on the workload and, on top of that, 4 mW
for each ``fakeram_256x128`` and 1.5 mW for each ``fakeram7_256x34``, 51.5 mW
for the nine macros in all. These SRAM power and IR figures are estimates,
because the SRAM views are typical only. Cell power comes from the activity
of the sustained workload run.

Clock tree
----------

``clk`` enters at the south-west corner. A ``BUFx24`` root at the pin drives
one trunk wire on M6 and M7 (M6 is horizontal and M7 vertical in ASAP7) to a
hub near the centre of the register mass, from which four branches and a
balanced tree spread. The tree builder balances the two gated branches (the
lanes with SATD, and the builder with the scaler) against the free one. The
SRAM clock pins are taken off the net before the tree is built, and each then
gets a buffer beside the macro, fed from the parent net of the nearest
ungated leaf buffer, so the SRAMs sit on the register tree. Clock buffers and
gates are LVT cells (``BUFx4`` to ``BUFx16f`` and the ``BUFx24`` root, about
300 buffers), the tree builder uses the wire RC of M6 and M7, and its skew
bound is 40 ps. No cell of the block is SLVT. ``hclk`` has a small tree of its
own.

Insertion delay must stay within 350 ps and skew within 80 ps at every corner,
to balance with the encoder's other blocks. The farthest sink is the clock pin
of window bank 3 at (137.8, 165.9) um, about 290 um of wire from the clock
pin. Its budget at SS, with the 5% derate, is as follows (estimates).

=============================================  ========
Segment                                        Delay
=============================================  ========
repeated trunk and branch, about 290 um        150 ps
clock gate                                     30 ps
two leaf levels                                90 ps
total                                          270 ps
margin to 350 ps                               80 ps
=============================================  ========

With RVT clock cells and the default clock wire RC the same path takes about
460 ps. The routed tree measures well inside both limits at every corner; the
figures and their run are in the repository's table of targets. The port budgets count from the mean clock arrival, so registers on
port paths must be clocked close to that mean (the sign-off bound for ASAP7 is
5% of the period or 30 ps).

Spare cells
-----------

Every level carries spare cells, so that a later fix can be made in the metal
layers alone. They stand in groups of 15 cells, spread over the core and
denser beside the control logic. The clock-tree stage adds them after its
hold repair, before routing, so the router lays its wires around them. Every
input of a group is tied low by the group's own ``TIELOx1``, the outputs are
open, and every spare cell and tie net is marked dont_touch. The stage writes
a report of every group's place, spread and nearest leaf clock nets, and the
integration notes give that of the 1.0 GHz block.

Count and mix
~~~~~~~~~~~~~

The spares are planned at about 1% of the some 52,000 placed standard cells of
the block (taps, fill and macros aside), about 35 groups of 15. The placement
rule below gives 34 groups and 510 cells at both lane counts. The 510 spares
of the 1.0 GHz layout are 1.0% of its 50,155 standard cells and take 55 um2,
which raises the utilization of its placement from 48.2% to 48.4% (run R42).

================  =====  ================================================================
Cell              Count  Use in a fix
================  =====  ================================================================
``INVx1``         2      inversion, the complement of a mux select, Q from the flop's QN
``BUFx2``         1      delay for hold, splitting a load
``BUFx4``         1      driving a net that the fix makes longer
``NAND2x1``       2      AND and OR terms, and an inverter with one input on the TIEHI
``NOR2x1``        2      the same terms in the other polarity
``AOI21x1``       1      an AND-OR term in one stage, such as a register's enable
``OAI21x1``       1      the OR-AND term
``XOR2x1``        1      compare, parity, a counter bit, XNOR with an inverter
``AO22x1``        1      2:1 mux, with an inverter on its select
``SDFHx1``        1      a register
``TIELOx1``       1      holds every input of the group low
``TIEHIx1``       1      a high level for a fix, its output open until then
================  =====  ================================================================

The gates are RVT, like most of the logic. The flop is the LVT ``SDFHx1`` that
every register of the block is, because the flow bars the RVT scan flops.
ASAP7 has no mux cell, so ``AO22x1`` with one of the inverters takes its place.
Every function is taken at x1, the smallest drive that synthesis may use
(the flow bars the ``xp`` and ``x1p`` sizes), so the spares belong to the
cells that synthesis and the repair steps already use.

Placement
~~~~~~~~~

The core is cut into tiles, eight across and six high, from its lower-left
corner. They are 27 um square at eight lanes and 25.54 x 25.56 um at four. A
tile whose centre lies on a row, outside the macro row and within 20 um, in x
plus y, of a pin of a ``clk`` leaf net, gated or not, gets a group at its
centre. A tile farther from every leaf net holds no register that a fix could
change, and its flop could not be clocked (see Clock of a spare flop). The
macro row is the box of the nine macros with their 2 um halos, from (2.32,
79.888) to (156.508, 168.32) um at eight lanes, so it takes in the channels,
whose rows are full of capture and address registers. The north-east keep-out
has no rows. This gives 25 groups at eight lanes, 24 in the three tile rows
south of the macro row and one east of it. At four lanes the tile in the east
of the third row has no ``clk`` leaf pin within reach, so the tiles give 24
groups. Every site of such a tile lies within 27 um, in x plus y, of its
centre.

The control logic gets groups of its own. Its registers keep their module's
name in the flat netlist, so the names locate the module. Each module gets one
group for every 400 of its named cells or part of that, at the medians of equal
slices of those cells taken in order of x. A median in the macro row is moved
2 um south of it. The table gives the named cells of the 1.0 GHz block in run
R42. At four lanes the sequencer has 402 named cells and two groups.

=============================  ===========  ======
Module                         Named cells  Groups
=============================  ===========  ======
``u_ahb``                      88           1
``u_regs``                     1,054        3
``u_builder``                  902          3
``u_predictor.u_sequencer``    391          1
``u_predictor.u_cost``         298          1
=============================  ===========  ======

The cells of a group are set at its centre and legalized by the detailed
placer into free sites around it, which moves no cell of the 1.0 GHz layout,
spare or other, by more than 1.9 um (run R42). The stage then checks the mix
of every group and the count of spares, a legal placement, no spare in the
macro row and the clock reach of every spare flop.

Clock of a spare flop
~~~~~~~~~~~~~~~~~~~~~

The spare flop has CLK, D, SE and SI on the tie, so it never toggles. A fix
clocks it from a leaf net of ``clk``, which the router can reach in metal. The
flop of every group lies within 20 um, in x plus y, of a pin of a leaf net of
``clk``. An ungated leaf net reaches the clock pin through buffers alone, so a
flop on it is clocked in every cycle. A gated one lies below a clock gate and
clocks only while that gate is open, as the registers behind it do. A fix in
logic behind a gate can use that gate's net, and a fix that needs a free
clock takes the flop of a group near an ungated net.

In the 1.0 GHz layout 28 groups lie within 20 um of one of the 99 ungated
leaf nets. The six groups in the east of the core (``spare_g13``,
``spare_g14`` and ``spare_g21`` to ``spare_g24``) lie 22.2 to 51.8 um from the
nearest ungated leaf net and within 11.8 um of a leaf net of the lane clock
gate. The group of ``u_ahb`` lies 3.3 um from a leaf net of ``hclk``. Every
level has the same rule and its own distances, as the spare reports of run
R42 give them (distances in x plus y).

==============  ======  =====  ====================  ======================  ===========
Level           Groups  Cells  Groups within 20 um   Farthest flop from      Largest
                               of an ungated net     a ``clk`` leaf net      spread
==============  ======  =====  ====================  ======================  ===========
``drava``       34      510    28                    11.9 um                 1.9 um
``drava_1200``  34      510    26                    15.2 um                 2.0 um
``drava_l4``    34      510    31                    15.9 um                 1.6 um
``drava_lp``    34      510    26                    15.3 um                 2.0 um
==============  ======  =====  ====================  ======================  ===========

The fix moves CLK from the tie net to the leaf net, whose wires are then laid
again with the new pin. That pin loads one leaf buffer, so the clock report is
taken again on the fixed layout. SE and SI stay on the tie, so the flop
loads D in both modes and stays outside the scan chains, like the two flops of
the reset synchronizer, and the chains keep their lengths and inversions. To
put it into a chain instead, the fix connects SE to the nearest scan enable
net and links the flop between two flops of one chain. That chain then grows
by one flop and changes its inversion, because ``SDFHx1`` has only QN. The
flop's output is QN, which a spare inverter turns into Q where the fix needs
it.

Freeing an input
~~~~~~~~~~~~~~~~

A fix clears dont_touch on the spares it uses and on their group's tie net
(``spare_gNN_low``), because the database refuses to disconnect a pin of a
dont_touch cell (ODB-0370). It disconnects each input that it needs from the
tie net and connects it to its new net, or, for a high level, to a new net
from the group's ``TIEHIx1``. Inputs that it does not need stay on the tie. It
destroys the wires of every net whose pins changed, routes them again by
incremental global routing and detailed routing, and marks the spares
dont_touch again. No cell moves, and the router lays signals on M2 to M7 only,
so such a fix changes V1 and the layers above it, up to the highest layer
that the new wires or the removed wires of a touched net reach. M1 and the
layers below belong to the cells and rails and stay as they are, because a
via from M1 lands inside the pin that it joins.

Speed grade of 1.2 GHz
----------------------

The grade ``drava_1200`` is the RTL of ``rtl/`` hardened with ``clk`` at
0.833 ns (1.2 GHz) at SS, for the encoder's faster product bin. ``hclk`` stays
at 2.5 ns and scan shift at 10 ns, and every other target of this
specification holds unchanged. The grade has the outline, ports, pin shapes,
pin layers and pin order of release 1.2, as the 1.0 GHz block has (see Pins),
so it takes the same place in the encoder. Its floorplan, power grid, scan,
clock tree, spare groups and the other flow stages are those of the 1.0 GHz
block, run from ``rtl/`` with the grade's settings in a build folder of its
own. The settings add the period and the SLVT budget below to those of the
1.0 GHz block, and nothing else.

The grade differs from the 1.0 GHz block where a layout of its own must. Its
scan chains are stitched by its own placement, so chain order and the flops
at the chain ends are its own, while the chains have the lengths of Scan.
Its clock tree, insertion delays and the places of its spare groups are its
own. The integration notes state them.

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

The figures are at SS with the 5% derate on cells and nets. Those of the
SRAM rest on its typical-only view and are estimates.

====================================================  ==========  ==========
Item                                                  1.0 GHz     1.2 GHz
====================================================  ==========  ==========
period less setup uncertainty                         970 ps      803 ps
register-to-register logic, clock to output and       about       about
setup included, after the 5% late derate              920 ps      765 ps
c1, SRAM read (218 ps, 240 ps with the 10% late       350 ps      350 ps
derate of its typical view), select, capture
c3, rotate of two words                               550 ps      550 ps
enable of the lane clock gate, which is clocked       about       about
about 150 ps ahead of its registers                   820 ps      650 ps
input share of ``job_*``, ``col_*``, ``res_ready``    570 ps      403 ps
input share of ``win_*`` and ``org_*``                520 ps      353 ps
output share of every ``clk`` port                    470 ps      303 ps
AHB share, each way, at ``hclk``                      1,220 ps    1,220 ps
====================================================  ==========  ==========

A port's share is the period less its budget and the setup uncertainty,
counted from the mean clock arrival at the registers. The budgets are the
same absolute delays as at 1.0 GHz, so the block keeps a smaller share of
each port path.

Hold is repaired at SS and FF with a margin of 15 ps, by the same stages as
at 1.0 GHz. The repair inserts buffers of the Vts that it may use (RVT and
LVT, never SLVT) on the data side of each failing endpoint. The SLVT swaps of
a stage come before its hold repair, so the repair sees the faster cells.

The IR-drop limit is 3% a rail. At 1.2 GHz the cell power rises
with the clock while the SRAM allowance of the specification stays at 4 mW
and 1.5 mW a macro. About 27 mW besides that allowance at 1.0 GHz gives about
33 mW, so the block draws about 85 mW in place of 79 mW (estimates), and the
drop of 1.22% at 1.0 GHz grows to about 1.3%. These are plan figures. Run R42
measured 88.91 mW and a drop of 1.59% on VDD and 1.46% on VSS at sign-off, and
the flow's own drop analysis, which counts 0.2 transitions a cycle on every
net, read 2.29% on VDD and 1.99% on VSS (estimates).

SLVT plan
~~~~~~~~~

The SLVT cells are placed by plan, from the slack of the placed paths. The
first placement of the grade, without any SLVT cell (run R18), left 5
endpoints below zero, 31 below 10 ps, 185 below 25 ps and 481 below 40 ps,
with 1,485 and 2,683 logic cells on the paths of the last two sets. Those
paths end in the vertical filter tap adders, SATD, the horizontal filter,
the scaler and a few ports.

After placement, after the clock tree and after global routing, the flow
swaps every logic cell of each path below a slack of 30 ps to its SLVT twin,
the worst path first, until no path is left below 30 ps or the grade's
budget of 3,000 SLVT cells is spent. Repair and the clock tree never pick an
SLVT cell themselves, and a swapped cell is kept from later repairs, which
would otherwise size it back to RVT or LVT (run R19 lost 1,110 of its 1,338
placement swaps that way). Registers, clock gates and clock buffers keep
their Vt. The budget is 5.6% of some 53,000 placed cells, well inside the 25%
of the specification. The margin of 30 ps, 3.6% of the period, covers the
loss from placement to the clock tree seen in run R18 (-7.4 to -13.7 ps)
with room for the difference between the flow's extraction and the
sign-off's. A few paths stay below it with nothing left to swap (4 after the
clock tree in run R42), most of them at ports.

The layout of run R42 holds 2,478 SLVT cells, 4.8% of its 51,747 standard
cells, so the budget is not spent. They stand in these cones
(``scripts/vt_mix.py`` on the final netlist, a gate counted with the registers
that its output reaches first).

=============================================  ==========  ==========
Cone                                           SLVT cells  Share
=============================================  ==========  ==========
vertical filter tap adders (``u_vfilter``)     1,178       9.0%
SATD (``u_satd``)                              794         15.2%
horizontal filter (``u_hfilter``)              192         4.0%
builder and its item queue                     63          1.5%
collocated store                               49          1.3%
scaler                                         91          2.8%
cost and result queue                          65          5.1%
window and original fill queues                5           0.1%
paths to output ports                          33          12.9%
other units                                    8           0.1%
=============================================  ==========  ==========

Exceptions at 0.833 ns
~~~~~~~~~~~~~~~~~~~~~~

Every exception of the functional constraints keeps its reason at the new
period. The bounded crossings and the reset bound take the core period.

==================================  ==========  ==========  ===========================================
Exception                           1.0 GHz     1.2 GHz     Reason
==================================  ==========  ==========  ===========================================
``clk`` to ``hclk``, max delay      1.0 ns      0.833 ns    data held until the acknowledge has passed
                                                            two ``hclk`` synchronizer stages
``hclk`` to ``clk``, max delay      1.0 ns      0.833 ns    address and data held until the request
                                                            has passed two ``clk`` synchronizer stages
both crossings, hold                false       false       no hold relation between the clocks
``rst_n``, max delay                1.0 ns      0.833 ns    asynchronous assertion, release through
                                                            the synchronizer
both crossings in scan shift,       1.0 ns      0.833 ns    no chain crosses, and the functional
max delay                                                   crossings keep their functional bound
``rst_n``, hold                     false       false       no hold relation to ``clk``
``scan_en``, ``test_mode``          0           0           functional mode
==================================  ==========  ==========  ===========================================

The bound of the ``hclk`` to ``clk`` crossing into the read-data register
follows from the handshake. The request and the held address leave on one
``hclk`` edge. ``response_rdata`` loads on the third ``clk`` edge after the
first edge at which the request synchronizer's first stage can take the
request, so the address has nearly three core periods (2.5 ns at 1.2 GHz) to
settle before it is used. One core period therefore leaves more than 1.6 ns
for the synchronizer, and keeps every crossing wire short. The register
writes of an access use the held address and data on the same edge. In the
``clk`` to ``hclk`` direction the read data and the acknowledge leave on one
``clk`` edge, and the data is used after the acknowledge has passed two
``hclk`` stages, about 5 ns later.

Four-lane derivative
--------------------

The derivative ``drava_l4`` is the RTL of ``rtl/`` with four interpolation
lanes, hardened at 1.0 GHz at SS for a lower-cost encoder product that needs
about half the interpolation throughput. The ``DRAVA_LANES`` define sets the
lane count for the RTL, the testbench, synthesis, the equivalence jobs and the
project's own checks. With the define unset, ``LANES`` is 8. Every target of
this specification holds for the derivative, except that the cycle figure of a
16x16 CU is 4,600 (2,300 x 8 / 4) and the outline is its own, fixed by the
rule of Area and outline at the derivative's first synthesis. Ports, port
names, clocks, modes, budgets, scan, clock gating, the power grid and the flow
stages are those of the 1.0 GHz layout, run from ``rtl/`` with the
derivative's settings in a build folder of its own.

Units and registers
~~~~~~~~~~~~~~~~~~~

The lane count changes the filter lanes, SATD, shuffle and sequencer. The
other units are the same at both lane counts. The counts are the registers
that synthesis keeps, from the synthesis of ``rtl/`` at both lane counts in
run R42, the two flops of the reset synchronizer aside.

=====================================  =========  =========  ==============================================
Unit                                   8 lanes    4 lanes    Change at four lanes
=====================================  =========  =========  ==============================================
filter lanes (``g_lane``), 456 each    3,648      1,824      four lanes in place of eight
SATD (``u_satd``)                      1,153      630        one 4x4 Hadamard group in place of two
shuffle (``u_shuffle``)                616        552        transport of 26 samples and a segment of 11
sequencer (``u_sequencer``)            391        402        column counter one bit wider, a 2-bit select
                                                             pipeline
window store                           1,110      1,110
register file and tables (``u_regs``)  1,054      1,054
builder                                902        902
collocated store                       640        640
scaler                                 444        444
job queue                              324        324
cost and best-of                       298        298
AHB slave                              88         88
top (resets, job queue count)          9          9
total                                  10,677     8,277
=====================================  =========  =========  ==============================================

Synthesis of ``rtl/`` gives 45,021 standard cells at 1.0 GHz, 45,892 at 1.2 GHz,
34,554 at four lanes and 45,489 with the ``DRAVA_LOW_POWER`` define (run R42).

Read path at four lanes
~~~~~~~~~~~~~~~~~~~~~~~

The window read path keeps the seven cycles c0 to c6 of Read latency. At four
lanes the c3 rotate takes the same two words and the same 4-bit offset
through four levels of 2:1 selection, but it drives a segment of 11 samples
(88 bits) in place of 15, so its select fans out to 88 bits in place of 120.
The lanes, c4 to c6, are the same lanes.

The original block's word holds 16 samples, of which SATD takes ``LANES``
for each row of a strip. At eight lanes one select bit picks one of two
halves. At four lanes two select bits pick one of four quarters, a 4:1
selection of 32 bits, two levels of 2:1 in place of one. The select leaves
the sequencer in a register pipeline beside the row's tag, and the selection
feeds the SATD's own register of the original samples, which is aligned to
the vertical filter's output. It is therefore off the window read path, and
the 7-cycle latency does not change. The project's read latency check
measures the latency at either lane count.

Cycle figure
~~~~~~~~~~~~

At four lanes a 16-wide UMVE candidate takes 4 strips of 23 rows and an
8-wide temporal subblock 2 strips of 15 rows:

* UMVE, 40 x 4 x 23 = 3,680 cycles,
* temporal, 5 x 4 x 2 x 15 = 600 cycles,
* total 4,280 cycles against the limit of 4,600, a margin of 320 cycles a CU.

The original fill of the next CTU adds at least 16 cycles a CU and the
pipeline drain before it about 2 more (estimate), as at eight lanes, so the
sustained figure is expected near 4,300.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline follows the rule of Area and outline, from the derivative's first
synthesis, with every flop but the reset synchronizer's counted as its scan
twin.

=======================================  ===========
Item                                     Area (um2)
=======================================  ===========
5 x ``fakeram_256x128``, 16.72 x 84.00   7,022.4
4 x ``fakeram7_256x34``, 8.93 x 42.00    1,500.2
standard cells after scan insertion      5,856
total                                    14,379
core at 46% utilization                  31,258
=======================================  ===========

A 4:3 core of that area is 204.2 um wide and 153.1 um high. On the 0.432 um
step and in whole groups of eight rows (2.16 um) the frozen core is 204.336 x
153.36 um (31,337 um2, 45.9%). The die adds 4.32 um on every side and is
212.976 x 162.0 um, 34,502 um2. The core's lower-left corner is at (4.32,
4.32) um, as at eight lanes.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macro row is that of Macro placement, built by the same script, and
touches the north core edge, which lies 8.64 um lower than at eight lanes. The
macros keep their x positions, orientations and channels, and every y is
8.64 um lower: the upper macros stand at y = 73.68 um (the window and original
banks) and 115.68 um (collocated banks 0 and 1), the lower collocated banks at
73.248 um. The row runs from x = 4.32 to 154.508 um. The core east of it
narrows from 65.8 um to 54.1 um, which holds the cost logic and the result
queue east of centre.

The north-east keep-out is derived again by the floorplan script from the
clock pins of the placed macros. The farthest SRAM clock pin, that of window
bank 3, lies at x + y = 295.1 um, and the keep-out east of the macro row
covers every point beyond that line in steps of eight rows: 33 steps and
2,413 um2, 7.7% of the core (3,326 um2 and 9.5% at eight lanes).

Pins stay on the same edges, in the same order and on the same layers as in
release 1.2. The west edge below the collocated banks is 58.93 um long, too
short for 196 pins at the 0.32 um spacing of Pins, so the pins of the
derivative stand 0.256 um apart, four M6 tracks. The derivative takes the
648 pin shapes of its layout of releases 1.5 to 1.7, one for one, and the
project's release pin check holds its final DEF to them and to that die.
The spans below are those of the layout of run R42.

=============  =======================================  =====  ==============================
Edge           Interface                                Pins   Span and layer
=============  =======================================  =====  ==============================
north          original fill, ``org_*``                 138    x 41.42 to 76.50 um, M7
north          window fill, ``win_*``                   140    x 106.70 to 142.29 um, M7
west           CU job, ``job_*``                        130    y 18.13 to 51.15 um, M6
west           collocated fill, ``col_*``               66     y 54.48 to 71.12 um, M6
east           result, ``res_*``                        66     y 13.52 to 30.16 um, M6
south          scan                                     18     x 32.72 to 37.07 um, M7
south          AHB-Lite with ``hclk`` and ``hresetn``   88     x 92.88 to 115.15 um, M7
south-west     ``clk``, ``rst_n``                       2      x 12.24 um (M7), 12.25 um (M5)
=============  =======================================  =====  ==============================

The power grid has the layers, widths and pitches of Power grid, on the
smaller core. The encoder's bump array keeps its pitch and its place against
the block's lower-left corner, so the 12 VDD pads keep their nine strap
crossings each (108 points). Of the 12 VSS pads, the east column and the
north row lie partly beyond the grid, and they are taken at the crossings of
their straps that lie inside it, 88 points in all. The SRAM allowance of the
specification is the same 26 mW, and the standard cells draw about three
quarters of the eight-lane figure (estimate), so the drop is expected below
that of the 1.0 GHz layout.

The spare groups follow Spare cells on the smaller core. The layout holds 34
groups and 510 cells, 24 groups on tiles of 25.54 x 25.56 um and 10 beside
the control logic, two of them in the sequencer.

Hold repair
~~~~~~~~~~~

Every level repairs hold by the rules of this section. In the layouts of
releases 1.2 and 1.3, 2,536 and 2,551 hold buffers feed the scan data inputs
of ``clk`` flops, more than half of the 4,440 and 4,501 hold buffers
(``scripts/hold_buffers.py``). Each of these inputs is fed by its chain
neighbour, a median 1.9 um away. At FF the neighbour's clock-to-QN and wire
give about 27 to 31 ps, while the repair asks 6.9 ps of hold time, 8 ps of
uncertainty and the repair's 15 ps margin, about 30 ps, so 2,210 of the 2,426
such endpoints of release 1.2 would meet hold without any buffer at sign-off's
bar. The margin guards against the long wires that placement and global route
estimate, and a chain hop is too short for that. The scan data inputs are
therefore repaired with a margin of their own, after the other endpoints have
been repaired with 15 ps, in the clock-tree, route and ECO stages. A further
959 buffers of release 1.2 sit on chain hops between flops of different clock
branches (the ungated tree and the two clock gates), whose median skew is 14.7
ps. The flops of each branch are therefore stitched together, each branch in
strips of about a chain's length, and the whole order is cut into seven chains
of equal length, so that a chain passes from one branch to another only at a
cut or a branch's end.

An input port's hold check at FF counts from the early clock arrival of the
reference register, and the capture registers of the fill ports, the window
and original fill queues on the ungated tree, are clocked about 28 ps after
it with the derate. With 8 ps of uncertainty and the flop's hold time such a
path needs about 43 ps, and the port, its input buffer and the queue's
multiplexer give about 30, so one hold buffer serves most fill ports. Release
1.4's grade held 1,307 buffers behind its input ports, two to six on such a
path. The route stage's global-route estimate puts these registers' clock up
to 18 ps later than it is once routed, and its repair added buffers that
routing made needless, and the repair pads by default ends that already meet
its margin. No input port's hold path is therefore repaired on global routes,
only in the clock-tree stage and on the extracted routes of the ECO stage,
and every hold repair pads only the ends that miss its margin. The scan data
inputs get a margin of 5 ps, since sign-off's extraction reads their hold up
to 2.2 ps below the flow's (run R38).

The layouts of run R42 hold these hold buffers, counted on each final
netlist.

==============  ============  ===================  ==================
Level           Hold buffers  On scan data inputs  Behind input ports
==============  ============  ===================  ==================
``drava``       1,484         111                  525
``drava_1200``  1,948         61                   618
``drava_l4``    1,589         45                   575
``drava_lp``    2,104         49                   671
==============  ============  ===================  ==================

Measured figures of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload measured 4,295 cycles a 16x16 CU against 4,600, and the read
latency check seven cycles. The layout of run R42 holds 39,379 standard cells
in 6,317 um2, 47.8% of the core with taps and macros, met setup at SS by
+38.8 ps and hold at FF by +3.3 ps at sign-off, and has 241.4 ps of largest
insertion delay and 31.8 ps of skew at SS. The sign-off drop is 0.70% on VDD
and 1.30% on VSS with 70.57 mW of workload power at TT (estimates).

Power-recovery level
--------------------

The level ``drava_lp`` is the 1.0 GHz block with its workload power brought
to 58 mW or less at TT, SRAM allowance included, from the 78.65 mW of
release 1.2 (run R29). It keeps every other target of this specification,
the outline, ports, pin shapes, pin layers and pin order of release 1.2, and
the cycle figure and read latency of the RTL. The ``DRAVA_LOW_POWER`` define
adds the clock gates below to ``rtl/``, and synthesis, the testbench, the
equivalence jobs, the layout and the project's own checks (the four-state
reset check, the read latency and the scan shift through every chain) take
it from the build. Without it the RTL is that of the other levels.

Run R29 found where the power goes. The kit's SRAM view charges 1.345 pJ on
every clock edge whether ``ce_in`` is high or not, so the nine SRAM clock pins
draw 24.2 mW, 17.1 mW of it on cycles without an access. The register clock
pins draw 12.5 mW, 4.5 mW of it in ungated storage that is written on under
1% of the cycles, and the clock buffers 5.9 mW. The logic draws 5.0 mW and
leakage 1.2 mW.

Clock gates
~~~~~~~~~~~

Every gate is a ``drava_clock_gate``, an ICG cell whose enable is latched
while the clock is low, with ``SE`` on ``scan_en`` so that every gate is open
during scan shift. The define adds 27 gates to the two of the RTL, nine in
front of the SRAMs and 18 in front of 4,074 registers, which makes 29 ICG
cells in the netlist. The gated registers keep their own load conditions,
and the enable of each gate covers every load condition of the registers
behind it, so a gated register loads on exactly the edges on which it loaded
before. Most enables are the OR of those conditions. The best-of gate opens
on every finished candidate (``candidate_done``) while its registers load
only on a better cost, and the RECIP gate on every executed access. The scaler stages after the first are the one exception,
described below the table.

A gate in front of registers that have a reset has ``core_reset`` in its
enable, as the two gates of the RTL have. A gate in front of an SRAM or of
storage without a reset has no reset term. Each such enable is qualified by
a register that the reset clears (a valid, a queue count or the flop of an
access), so the gate is closed from the second cycle of a reset on. In the first cycle it passes only the edge on which
the RTL without the define loads the storage or accesses the SRAM anyway.

The FIFO gates belong to ``drava_fifo``. Its parameter ``ENTRY_GATE`` and its
port ``scan_en`` exist only under the define, and every instance sets the
parameter to 1. The gate's enable is the FIFO's push (``in_valid &
in_ready``), and only the entries stand behind it. The pointers and the
count, which move on a pop too, stay on the free clock, as do every valid
bit, ``fetching``, ``fetch_conflict`` and the lane pending bits of the
collocated fetch. The RECIP gate opens on every executed register access,
not on the decoded RECIP write, because that decode starts at the address
and data held on the fabric side, and a path from them into a gate enable
would be a crossing that the constraints do not bound.

.. list-table::
   :header-rows: 1
   :widths: 38 34 28

   * - Gate
     - Registers or SRAM behind it
     - Enable
   * - ``u_predictor.u_window_store.g_bank[k].u_sram_gate``, k = 0 to 3
     - window bank k (``g_bank[k].u_sram``)
     - the bank's ``ce``, ``read_here | write_here``
   * - ``u_predictor.u_window_store.u_original_sram_gate``
     - original bank (``u_original_sram``)
     - ``ce``, ``original_enable | original_write``
   * - ``u_col_store.macro[b].u_sram_gate``, b = 0 to 3
     - collocated bank b (``macro[b].u_sram``)
     - ``ce``, the flop ``macro_enable[b]``
   * - ``u_regs.u_recip_gate``
     - ``recip`` (882)
     - ``core_reset | execute``
   * - ``u_regs.u_register_gate``
     - ``job_count`` (32), ``lambda_value`` (16), ``dist1`` to ``dist3``
       (18), ``response_rdata`` (32), ``response_error`` (1)
     - ``core_reset | execute | job_done``
   * - ``u_jobs.g_entry_gate.u_entry_gate``
     - ``u_jobs.entries`` (320)
     - push, ``job_valid & queue_open`` with the queue not full
   * - ``u_predictor.u_window_store.u_window_fifo.g_entry_gate.u_entry_gate``
     - ``entries`` (552)
     - push, ``win_valid`` with the port's internal ready and the queue not
       full
   * - ``u_predictor.u_window_store.u_original_fifo.g_entry_gate.u_entry_gate``
     - ``entries`` (544)
     - push, ``org_valid`` with the port's internal ready and the queue not
       full
   * - ``u_col_store.u_fill.g_entry_gate.u_entry_gate``
     - ``entries`` (176)
     - push, ``col_valid & fill_open`` with the queue not full
   * - ``u_col_store.u_index_gate``
     - ``lane_index`` (80)
     - ``group_valid & group_ready``
   * - ``u_col_store.u_entry_gate``
     - ``lane_entry`` (272)
     - ``|served_read``
   * - ``u_col_store.u_pins_gate``
     - ``macro_address`` (32), ``macro_wdata`` (34)
     - ``(|bank_read) | fill_write``
   * - ``u_predictor.u_cost.u_context_gate``
     - ``context_tag`` (12), ``context_rate`` (34)
     - ``job_fire``
   * - ``u_predictor.u_cost.u_best_gate``
     - ``best_umve_index`` (6), ``best_umve_cost`` (24),
       ``best_temporal_index`` (3), ``best_temporal_cost`` (24)
     - ``core_reset | finish | candidate_done``
   * - ``u_predictor.u_cost.u_result_fifo.g_entry_gate.u_entry_gate``
     - ``entries`` (128)
     - push, ``finish`` with the queue not full
   * - ``u_builder.u_buffer_gate``, behind the builder gate
     - ``buffer_entry`` (272)
     - ``entry_valid & entry_ready``
   * - ``u_builder.u_items.g_entry_gate.u_entry_gate``, behind the builder
       gate
     - ``entries`` (140)
     - push, ``queue_push`` with the queue not full
   * - ``u_scaler.g_stage[0].u_stage_gate``, behind the builder gate
     - ``tag_stage1`` (34), and in ``u_x`` and ``u_y`` ``negative``,
       ``magnitude_bits`` and ``ratio_in`` (74)
     - ``in_valid``
   * - ``u_scaler.g_stage[1].u_stage_gate``, behind the builder gate
     - ``tag_stage2`` (34), and in ``u_x`` and ``u_y`` ``sum_saved``,
       ``carry_saved`` and ``negative_saved`` (150)
     - ``valid_stage[0]``
   * - ``u_scaler.g_stage[2].u_stage_gate``, behind the builder gate
     - ``tag_stage3`` (34), and in ``u_x`` and ``u_y`` ``rounded`` and
       ``negative_rounded`` (48)
     - ``valid_stage[1]``
   * - ``u_scaler.g_stage[3].u_stage_gate``, behind the builder gate
     - ``tag_stage4`` (34), and ``scaled`` in ``u_x`` and ``u_y`` (32)
     - ``valid_stage[2]``

Without the define the scaler stages after the first load on every cycle.
Behind their gates they load only in the cycle after the stage before has
held a valid item, and hold their value otherwise. Nothing reads them except
under ``out_valid``, which travels with them, so whenever ``out_valid`` is high
the scaler's outputs are those of the ungated RTL and the block's outputs stay
bit for bit the same.

The arrays below stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Array (registers)
     - Reason
   * - tag pipes of ``u_sequencer`` (``candidate_pipe`` 60, ``offset_pipe``
       16, ``fraction_y_pipe`` 14, ``fraction_x_pipe`` 8 and the pipes of
       10 single bits), of ``u_satd`` (``candidate_pipe`` 36 and the pipes of
       6) and of ``u_cost``
     - They shift on every cycle and have no load condition.
   * - ``u_cost.cost`` (24), ``u_cost.rate`` (15)
     - They load on every cycle and have no load condition.
   * - ``u_regs.conflict_cycles`` (32)
     - It adds ``fetch_conflict`` on every cycle in the same block as
       ``busy_cycles``, and a gate of its own would need that block split
       outside the define.
   * - ``u_regs.busy_cycles`` (32)
     - It changes on 98% of the cycles.
   * - ``u_col_store.pending``, ``served_issue``, ``served_read`` (8 each)
     - They load on every cycle, and R29 puts each below the cost of a gate.
   * - job context of ``u_sequencer`` (24 registers loaded on ``job_fire``)
     - R29 puts each of them below the cost of a gate. Together their clock
       pins draw 28 uW.
   * - pointers, counts and flags of one to seven bits
     - A gate draws more than their clock pins.
   * - job, ratio and candidate registers of ``u_builder`` behind the builder
       gate (483 registers)
     - They are not among the ten arrays of the plan. R29's estimate for
       the 367 of them that would gain is 0.24 mW.
   * - shuffle and SATD arrays behind the lane gate
     - They change on 43 to 100% of the cycles.

Fill and job queues are pushed from an input port's valid, so the enable of
their gate starts at the port. The enable is the queue's push, the port's
valid ANDed with a term that comes from registers alone. The port's budget
(400 ps for ``job_*`` and ``col_*``, 450 ps for ``win_*`` and ``org_*``)
counts from the mean clock arrival at the registers, while the gate's clock
pin stands above the tree that the builder grows below it for 128 to 552
registers, up to about 120 ps earlier than the registers (the gate and a leaf
level of the budget in Clock tree). The enable must reach the latch before
that earlier edge, with the gate's setup time (about 20 ps at SS). At 1.0
GHz this leaves about 1,000 - 450 - 30 - 120 - 20 = 380 ps, less about 13 ps
of derate, for the port's input buffer, the wire to the queue and one AND
gate, against about 100 ps that these take at the fill queues (estimate).
The early clock helps the enable's hold at FF. Sign-off's skew bound at
port registers applies to the registers behind the gates, which sit on the
tree like the others, and the layout's port paths are read from its report.

SRAM read data between gated edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ungated SRAM sees an edge with ``ce_in`` low on every idle cycle, and the
kit's behavioural model then drives ``rd_out`` unknown, while a gated one sees
no edge and its ``rd_out`` holds the last word read. The collocated lane
entries load read data only in the cycle after their read. The shuffle's
capture register and the SATD's register of original samples load on every
edge of the lane clock, so on an idle cycle they take the bank output too, an
unknown word without the define (on 200 and 22,600 edges of the workload in
release 1.2) and the held word with the gates. No tag that travels with such a
word is valid, so no result uses it. An unknown word does not prove this on
its own, because a condition on an unknown value takes its else branch in
simulation. The level's clock-gate check therefore compares every output of
the block on every edge of the bench's runs with the RTL without the define,
and an equivalence proof of the gated RTL of release 1.6 against release 1.2
from reset, with the SRAM clock pins left out of the comparison and the scaler
stages held open, found no difference at any output (an experiment, not one of
the make targets).

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

The SRAM gates take the place of the buffer that the ungated levels put beside
each macro: the tree stage takes each gate's clock pin off the net before the
tree is built, then places the gate beside its macro's clock pin and feeds it
from the parent net of the nearest ungated leaf buffer, so each SRAM is
clocked at the depth of the registers around it, one ICG delay in place of one
buffer delay. The tree stage sizes each SRAM gate to ``ICGx8DC``, about the
drive of the leaf buffer that it replaces, because the ``ICGx1`` of the
wrapper drives the 25 fF macro clock pin at a 240 ps slew (run R34). Clock
gates stay LVT, and repair may not size them to their RVT twins. The other
gates are sinks of the tree builder, which builds a tree below each gate and
balances the gated branches against the free ones, as it does for the two
gates of the RTL. Gates behind the builder gate are gates of the second level.
The insertion delay bound of 350 ps and the skew bound of 80 ps hold for every
sink, SRAM clock pins included, and the project's clock report measures them
over every register and SRAM clock pin of the gated branches.

After the tree is built, the leaf buffers larger than ``BUFx8`` are sized to
``BUFx8``, which run R29 timed on the release 1.2 tree at +8.6 ps of hold at
FF and 33.7 ps of skew at SS, before hold is repaired. The stages then take
the measures of Hold repair, as every level does: scan chains within one
clock branch, scan data inputs repaired with a 5 ps margin, no repair of
input-port hold on global routes, and a hold repair that pads only ends that
miss its margin.
Sizing down cells on paths with setup slack was planned for the route
stage, before its hold repair. The repair stage's power recovery gave away
the slack of the worst paths too (+25.8 to +10.2 ps on global routes), and
with a setup margin it changed no cell (run R34), so the level sizes down no
cell beyond what setup repair does. No SLVT cell is used. The level has the
34 spare groups of Spare cells, placed by the same stage as at every level.

Hold and IR drop
~~~~~~~~~~~~~~~~

A gated register is clocked one gate delay later than it would be from the
leaf of a free branch, unless the tree builder balances the branch. The
hold checks at FF of paths from free registers into gated ones and from
gated registers into free ones therefore move by up to the gate delay in
each direction, and the hold repair covers them. The SRAM's input pins see
their clock one ICG delay later than the buffer of the ungated levels gives,
which adds about 10 ps to their hold requirement at FF (estimate). Lower power
lowers the static drop of the grid, which is unchanged.

Power plan
~~~~~~~~~~

===========================================================  =========
Step (run R29's estimates)                                   Saving
===========================================================  =========
a gate on each SRAM clock                                    17.09 mW
gates on rarely written ungated arrays                       3.86 mW
finer gates behind the builder gate                          0.74 mW
leaf clock buffers at ``BUFx8``                              0.81 mW
scan and hold repair of releases 1.4 and 1.5                 0.14 mW
sizing down on paths with slack                              0.18 mW
total, from 78.65 mW                                         55.8 mW
===========================================================  =========

These are gross savings. The new gates cost power of their own (27 ICG
cells clocked on every cycle), and the leaves of the gated arrays, which
R29's leaf trial resized while they ran on every cycle, are counted in both
the array row and the leaf row (about 0.3 mW). Against that, the leaf
buffers and nets below the new gates stop with their registers, about
1.9 mW that R29 did not count. The arrays behind the lane gate change on
too many cycles for a gate of their own, so the finer gates all stand behind
the builder gate. The measured figure of each row is in the run record of
the level's power breakdown.

The SRAM figures and the saving of the SRAM gates rest on the kit's typical
view, which charges an idle edge as much as an access, so they are
estimates. A compiled SRAM's view would charge an idle edge less, and the
gates would save less on silicon than in the sign-off figure.

Measured figures of the level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of run R42 holds 51,016 standard cells in 8,304 um2, 48.5% of the
core with taps and macros, none of them SLVT, and 2,104 hold buffers. At
sign-off it met setup at SS by +35.4 ps and hold at FF by +4.6 ps, drew
54.16 mW on the workload at TT against the limit of 58 mW, and dropped 0.71%
on VDD and 0.87% on VSS (estimates). Its largest insertion delay is 280.4 ps
and its skew 56.4 ps at SS, the SRAM clock pins at 267 to 279 ps. The
workload measured 2,155 cycles a 16x16 CU and the read latency check seven
cycles, as at the other eight-lane levels.

Verification
------------

The specification and a bit-exact reference model come before the RTL. The
model writes stimulus and expected results into ``tests/cases``, and the
conflict cycles of each job beside them. The
self-checking testbench was written from the interface specification,
separately from the RTL. It drives the ports and compares every
result bit for bit. Its runs are selected by ``+test=NAME``.

=============  =====================================================================
Run            Checks
=============  =====================================================================
workload       two CTUs of sixteen 16x16 jobs with the second CTU's fills, the
               cycle figure ``FIGURE cu_cycles``, and at the end BUSY_CYCLES
               and CONFLICT_CYCLES, exactly
random         random CU sizes, positions and MVs with gaps on every valid
backpressure   random back-pressure on ``res_ready`` and gaps on every fill valid
conflicts      collocated bank conflicts in the fetch crossbar, BUSY_CYCLES and
               CONFLICT_CYCLES read while the jobs run, each within the bounds
               that the interface specification gives from the jobs accepted
               and the results seen, then exactly at the end, after writes to
               both and after a core reset
outoftile      candidates out of the tile, a temporal candidate whose last
               subblock alone leaves it, a job with every candidate out, and
               footprints exactly on every tile edge (case ``edges``), under a
               watchdog on job completion
fills          original beats beyond the queue's depth during a job, and a
               steady collocated fill while jobs wait to start
frac40         fractional horizontal MVs at tile column 40, and back-to-back
               jobs of different sizes
tables         register reset values (the statistics too) and read-back, writes
               to the read-only registers, RECIP write while busy with
               STATUS.RECIP_REFUSED after it, LAMBDA and COL_DIST writes
               during a job, non-word sizes and unmapped offsets, then the
               checks of the recip_refused run
recip_refused  STATUS.RECIP_REFUSED set by a RECIP write refused during a job
               and read in the next transfer, and by a word write to 0x1FD,
               kept over other accesses, a write of 0 to bit 1, byte and
               halfword writes of 1 to bit 1 (ERROR), an accepted RECIP
               write and a fabric reset, cleared by a write of 1 (also in
               consecutive transfers with a refusal, in both orders), by a
               core reset and by a three-cycle core reset with the bus idle,
               and left clear by non-word writes, RECIP[0], RECIP reads, a
               RECIP write in core reset, a RECIP write while a result waits
               with ``res_ready`` low, and a job accepted while the core still
               holds an accepted RECIP write or, after that short core reset,
               the refused one. RECIP writes back to back around short jobs
               accepted at 20 offsets check that the flag is set exactly by
               the writes that end with ERROR
core_reset     ``rst_n`` between edges with valids high, core reset in
               mid-traffic with every register cleared after it (the
               statistics too), AHB access during core reset (a word write of
               1 to STATUS bit 1 among them, ERROR), a short core reset
               with a request pending, a window beat at the reset edge, a job
               in the first cycle after reset, ``rst_n`` swept over the ``hclk``
               phase before an address phase, also in the first ``hclk`` cycle
               after ``hresetn``, and a release with ``test_mode`` high compared
               with one through the synchronizer
fabric_reset   ``hresetn`` alone in mid-traffic, accesses in the first and
               second ``hclk`` cycle after release, ``hresetn`` swept over the
               ``clk`` phase shortly after a write launch, and after a read
               launch followed by a read of another register in the first
               ``hclk`` cycle after release
=============  =====================================================================

The workload run also gives the switching activity for power. The sign-off
command checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, the clock-domain crossings, timing in both modes at the
slow and fast corners, port budgets, the layout, the power grid and IR drop,
and DRC and LVS. The project's own scripts cover the rest:

* a scan shift simulation through all eight chains,
* a four-state simulation in which no control output is unknown after reset,
  also with ``clk`` stopped during reset,
* a check of the placed design against this floorplan (utilization, halos,
  the register-free corner, pin sides, macro orientation, chains and routing
  layers),
* insertion delay and skew at every corner after clock tree synthesis,
* the SLVT share and utilization,
* the read latency from the c0 bank address register to the horizontal
  filter output, measured on the RTL on data checked against a hand sum,
* in the spare stage, the mix of every group and the count of spares, a legal
  placement, no spare in the macro row, and every spare flop within 20 um of a
  leaf net of ``clk``.

The testbench compares BUSY_CYCLES exactly only where the interface
specification makes it known at the ports, once every result is taken with
``res_ready`` high at every edge, and it compares CONFLICT_CYCLES with the sum
of the model's figures over the jobs accepted.

The measured figures, each with the run that made it, are in the table of
targets of the repository's readme and in the run records. Figures in this
document that are not limits or measurements are marked as estimates.

Change record
-------------

Release 1.0 froze the RTL. Release 1.1 opens it for one request of the
encoder's firmware, which asks each Drava instance for the cycles in which it
was busy and for the cycles that collocated bank conflicts cost the fetch, to
balance the candidate load between the two encoder cores. Release 1.1 adds the
read-only registers BUSY_CYCLES and CONFLICT_CYCLES for it, as a functional
ECO on the routed database of release 1.0. Nothing else in the RTL changes.
The change is kept as a patch of the release 1.0 RTL and testbench, applied to
a copy. The equivalence checker compares the copy with release 1.0 at every
output of the block, with accesses to 0x010 to 0x017 taken by the copy's
register file as accesses to the unmapped 0x018 to 0x01F, so the proof covers
everything but the data that the two new registers return. Simulation covers
that data. Run R13 records these checks.

The request counts the conflict cycles of each row of subblocks. The builder
presents the crossbar with groups of up to eight subblocks in raster order,
which is one subblock row of a 64-wide CU but several rows of a narrower one,
and the crossbar fetches and stalls by group. CONFLICT_CYCLES therefore counts
the fetch cycles of each group after its first, which are the cycles that the
fetch loses. For a narrow CU this differs from a count by rows. An 8x64 job
has one subblock a row, so a count by rows would be 0, while its groups can
ask one bank for three entries and lose two cycles.

Release 1.2 opens the RTL again for a second request of the encoder's
firmware. The fabric bridge of the SoC posts writes, so the firmware never
sees the ERROR of a RECIP write that the block refused because STATUS.BUSY was
1, and it asks for a sticky flag that it can read after loading a table.
Release 1.2 adds STATUS.RECIP_REFUSED for it, as given under Refused-write
flag. Nothing else in the RTL changes. The change is kept as a patch of the
release 1.1 RTL and testbench in ``eco/1.2``. Its layout change uses ten spare
cells of release 1.1 and the metal layers alone.

Release 1.3 adds the speed grade of 1.2 GHz for the encoder's faster product
bin and changes neither the RTL nor the 1.0 GHz layout.

Release 1.6 adds the low-power level for an encoder that needs the
throughput of the 1.0 GHz block at less power. Its clock gates stand in
``rtl/`` behind the ``DRAVA_LOW_POWER`` define, kept as a patch in
``eco/1.6``, and change nothing without the define.

Release 1.8 holds the register crossing in reset until 12 ``clk`` cycles after
the core and raises the request only where the holding registers load (see
Fabric reset and the register handshake), a change kept as a patch in
``eco/1.8``. Every level is laid out again from ``rtl/``, the 1.0 GHz block on
the pin shapes of release 1.2 with the spare groups of Spare cells and the
hold repair of Hold repair, and the derivative on the pin shapes of its
layout of releases 1.5 to 1.7. The stages of releases 1.0 to 1.7 run at
commit 7db3fa4.
