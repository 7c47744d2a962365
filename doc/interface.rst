Drava interface
===============

The encoder core drives Drava through five valid/ready ports on the core clock
``clk`` and an AHB-Lite slave on the fabric clock ``hclk``. A coding-unit (CU)
job enters on the job port, and one result for it leaves on the result port.
Three fill ports load the reference tile, the original block and the collocated
motion field into the block's SRAM stores. Software reads the status and loads
the rate weight and the temporal scaling tables over AHB. The scan ports serve
production test and are driven by scan insertion.

Ports
-----

Budgets are the part of the period spent outside the block. They count from
the mean clock arrival at the block's registers, and the shortest delay
outside is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 9 12 22

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - west, south-west corner
     - clock, 1.0 ns (0.833 ns in the grade ``drava_1200``)
   * - ``rst_n``
     - in
     - 1
     -
     - west, south-west corner
     - asynchronous
   * - ``job_valid``
     - in
     - 1
     - clk
     - west
     - input 400 ps
   * - ``job_ready``
     - out
     - 1
     - clk
     - west
     - output 500 ps
   * - ``job_data``
     - in
     - 128
     - clk
     - west
     - input 400 ps
   * - ``col_valid``
     - in
     - 1
     - clk
     - west
     - input 400 ps
   * - ``col_ready``
     - out
     - 1
     - clk
     - west
     - output 500 ps
   * - ``col_data``
     - in
     - 64
     - clk
     - west
     - input 400 ps
   * - ``win_valid``
     - in
     - 1
     - clk
     - north
     - input 450 ps
   * - ``win_ready``
     - out
     - 1
     - clk
     - north
     - output 500 ps
   * - ``win_addr``
     - in
     - 10
     - clk
     - north
     - input 450 ps
   * - ``win_data``
     - in
     - 128
     - clk
     - north
     - input 450 ps
   * - ``org_valid``
     - in
     - 1
     - clk
     - north
     - input 450 ps
   * - ``org_ready``
     - out
     - 1
     - clk
     - north
     - output 500 ps
   * - ``org_addr``
     - in
     - 8
     - clk
     - north
     - input 450 ps
   * - ``org_data``
     - in
     - 128
     - clk
     - north
     - input 450 ps
   * - ``res_valid``
     - out
     - 1
     - clk
     - east
     - output 500 ps
   * - ``res_ready``
     - in
     - 1
     - clk
     - east
     - input 400 ps
   * - ``res_data``
     - out
     - 64
     - clk
     - east
     - output 500 ps
   * - ``hclk``
     - in
     - 1
     -
     - south
     - clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_haddr``
     - in
     - 12
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_htrans``
     - in
     - 2
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hsize``
     - in
     - 3
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hwdata``
     - in
     - 32
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - south
     - input 1.25 ns
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - south
     - output 1.25 ns
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - south
     - output 1.25 ns
   * - ``ahb_hrdata``
     - out
     - 32
     - hclk
     - south
     - output 1.25 ns
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - static, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - static, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk (0 to 6), hclk (7)
     - south
     - shift mode, 10 ns
   * - ``scan_out``
     - out
     - 8
     - clk (0 to 6), hclk (7)
     - south
     - shift mode, 10 ns

After 30 ps of setup uncertainty the block keeps 570 ps of the period for the
job, collocated and ``res_ready`` inputs, 520 ps for the window and original
fill inputs, 470 ps for every ``clk`` output and 1,220 ps each way for the AHB
ports. The 1.2 GHz grade ``drava_1200`` has the same ports, budgets and
behaviour with ``clk`` at 0.833 ns, and keeps 403 ps, 353 ps, 303 ps and
1,220 ps of the period. Apart from the reset gating of readies, output valids and
``ahb_hreadyout``, no output depends combinationally on an input. In the RTL
``scan_out`` is tied low and ``scan_in`` is unused until scan insertion
connects them.

Transfers
---------

A beat moves at a rising edge of ``clk`` at which valid and ready are both
high. Once valid is high, it stays high with its data unchanged until the beat
moves. The block keeps this rule for ``res_valid``. Ready can rise and fall in
any cycle and never waits for valid.

Every accepted job produces exactly one result, and results leave in the order
in which their jobs were accepted. The tag is returned unchanged and need not
be unique. A job starts only when a result slot is free for it, so
``res_ready`` can stay low for any time without loss or stall of the datapath.
The job queue and the result queue have two entries each. A result is on
``res_valid`` from the cycle after the edge at which it entered the result
queue, or at which the result ahead of it moved, whichever is later. The
latency from job to result is not fixed, and the testbench must not rely on
the number of jobs accepted while ``res_ready`` is low.

Data formats
------------

Samples are unsigned 8-bit values (the top 8 bits of the source). In every
128-bit fill word, sample k (k = 0 to 15) occupies bits 8k+7:8k, so bits 7:0
hold the leftmost sample.

Job
~~~

Sizes are w = 8 << width code and h = 8 << height code, so every CU from 8x8
to 64x64 is allowed, square or not.

=========  =================  ===================================================
Bits       Field              Meaning
=========  =================  ===================================================
5:0        tag                returned in the result
7:6        reserved           ignored
9:8        width code         0, 1, 2, 3 for 8, 16, 32, 64 samples
11:10      height code        same coding
14:12      org_x              CU left edge in the original block, units of 8
17:15      org_y              CU top edge in the original block, units of 8
27:18      tile_x             signed, tile column of the CU's zero-motion
                              top-left sample
37:28      tile_y             signed, tile row of that sample
46:38      col_x              CU left edge in the collocated region, 0 to 511
55:47      col_y              CU top edge in the collocated region, 0 to 511
71:56      mv0_x              base MV 0, signed, quarter samples
87:72      mv0_y              base MV 0, signed, quarter samples
88         mv0 valid          base MV 0 is present
104:89     mv1_x              base MV 1, signed, quarter samples
120:105    mv1_y              base MV 1, signed, quarter samples
121        mv1 valid          base MV 1 is present
127:122    dist_cur           current picture distance, unsigned
=========  =================  ===================================================

The original block wraps in both directions. Sample (x, y) of the CU is
original sample ((8 org_x + x) mod 64, (8 org_y + y) mod 64).

Window fill
~~~~~~~~~~~

The window store holds a 128x128 reference tile, eight words to a row. The
sample at column c and row r of the tile is written as T[r][c].

==================  ===========================================================
Bits                Field
==================  ===========================================================
``win_addr[9:3]``   row r, 0 to 127
``win_addr[2:0]``   word column, 0 to 7
``win_data``        sample k is T[r][16 word column + k]
==================  ===========================================================

Original fill
~~~~~~~~~~~~~

The original store holds the 64x64 original block, four words to a row, in
the same sample order.

==================  ===========================================================
Bits                Field
==================  ===========================================================
``org_addr[7:2]``   row, 0 to 63
``org_addr[1:0]``   word column, 0 to 3
``org_data``        sample k is original sample (16 word column + k, row)
==================  ===========================================================

Collocated fill
~~~~~~~~~~~~~~~

The collocated store holds one entry for each 16x16 block of a 512x512
collocated region. Entry (ex, ey) belongs to the block whose top-left sample
is (16 ex, 16 ey). Bits 33:0 are stored.

==========  =========  ==========================================================
Bits        Field      Meaning
==========  =========  ==========================================================
15:0        mv_x       signed, quarter samples
31:16       mv_y       signed, quarter samples
33:32       ref        reference code, 0 for no motion, 1 to 3 select COL_DIST
38:34       ex         block column, 0 to 31
43:39       ey         block row, 0 to 31
63:44       reserved   ignored
==========  =========  ==========================================================

Store contents are undefined after power-up and are kept over every reset.

Result
~~~~~~

==========  ==================  ================================================
Bits        Field               Meaning
==========  ==================  ================================================
5:0         tag                 tag of the job
11:6        UMVE index          best UMVE candidate, 0 to 39
35:12       UMVE cost           its cost, 24-bit unsigned
38:36       temporal index      best temporal candidate, 0 to 4
62:39       temporal cost       its cost, 24-bit unsigned
63          no_temporal         1 when no temporal candidate is present
==========  ==================  ================================================

Result computation
------------------

The result is bit-exact to the rules below. sat16(v) clamps v to -32768 to
32767, and ALL_ONES is 2^24 - 1. Shifts of signed values are arithmetic.

UMVE candidates
~~~~~~~~~~~~~~~

Candidate u = 20 base + 4 step + dir, with base 0 or 1, step 0 to 4 and dir 0
to 3. The step gives the distance d = 1, 2, 4, 8 or 16 quarter samples, and dir
gives the offset (d, 0), (-d, 0), (0, d) or (0, -d). Each MV component is
sat16(base component + offset component). A candidate is present when its
base MV is valid.

Temporal candidates
~~~~~~~~~~~~~~~~~~~

Candidate t = 0 to 4 shifts the CU by (sx, sy) = (0, 0), (0, +8), (+8, 0),
(0, -8) or (-8, 0) samples. It is present when 0 <= col_x + sx,
col_x + sx + w <= 512, 0 <= col_y + sy and col_y + sy + h <= 512.

A present candidate has one MV for each 8x8 subblock at (bx, by), bx = 0, 8,
... w-8, by = 0, 8, ... h-8, taken in raster order (by outer, bx inner). The
subblock reads entry (ex, ey) = ((col_x + sx + bx) >> 4, (col_y + sy + by) >> 4).
An entry with ref 0 gives the MV (0, 0). For ref 1 to 3 the block computes

* dist_col = COL_DIST field of that ref, R = RECIP[dist_col] (RECIP[0] = 0),
* ratio = (R * dist_cur) << 1, 21 bits unsigned,
* for each component m, p = m * ratio, mag = (\|p\| + 2^13) >> 14, and the
  scaled component is sat16(sign(m) * mag).

Interpolation
~~~~~~~~~~~~~

A UMVE candidate is one block of w x h samples at its MV with bx = by = 0. A
temporal candidate is one 8x8 block for each subblock at that subblock's MV.
For a block at MV (mvx, mvy), ix = mvx >> 2, iy = mvy >> 2, fx = mvx & 3,
fy = mvy & 3, x0 = tile_x + bx + ix and y0 = tile_y + by + iy. The block is in
the tile when x0 - 3 >= 0, x0 + w + 3 <= 127, y0 - 3 >= 0 and
y0 + h + 3 <= 127, whatever the fraction, where w and h are the size of the
block, 8 x 8 for a temporal subblock. A UMVE candidate out of the tile, or
a temporal candidate with any subblock out of the tile, costs ALL_ONES.

The filter rows are

::

   C[0] = {  0, 0,   0, 64,  0,   0, 0,  0 }
   C[1] = { -1, 4, -10, 57, 19,  -7, 3, -1 }
   C[2] = { -1, 4, -11, 40, 40, -11, 4, -1 }
   C[3] = { -1, 3,  -7, 19, 57, -10, 4, -1 }

The horizontal pass keeps the full signed sum for rows r = -3 to h+3 and
columns c = 0 to w-1, and the vertical pass gives the prediction for rows
y = 0 to h-1, with k running from 0 to 7 in both sums.

::

   H[r][c] = sum C[fx][k] * T[y0 + r][x0 + c + k - 3]
   P[y][c] = clip(0, 255, (sum C[fy][k] * H[y + k - 3][c] + 2048) >> 12)

SATD and cost
~~~~~~~~~~~~~

The residual is D = O - P, where O is the original sample at CU position
(bx + c, by + y) with the wrap given under Job. Each block is cut into 4x4
blocks aligned to its own origin. For each, the coefficients are
Hd * D4 * Hd^T with

::

   Hd = | 1  1  1  1 |
        | 1 -1  1 -1 |
        | 1  1 -1 -1 |
        | 1 -1 -1  1 |

and satd4 = (sum of \|coefficient\| + 1) >> 1. The SATD of a candidate is the
sum of satd4 over all its blocks.

The index bits are (1 when both base MVs are valid, else 0) + TU[step] + 2 for
UMVE and TU[t] for temporal, with TU = {1, 2, 3, 4, 4}. The cost is
min(ALL_ONES, SATD + ((lambda * bits) >> 4)), where lambda is the job's LAMBDA
(unsigned 12.4). Absent and out-of-tile candidates cost ALL_ONES.

The best UMVE candidate is the lowest u whose cost equals the minimum over
u = 0 to 39, so a job without a filtered UMVE candidate returns index 0 and
cost ALL_ONES. The best temporal candidate is chosen the same way over t = 0
to 4. When no temporal candidate is present, no_temporal is 1 and the temporal
index and cost are 0 and ALL_ONES.

Registers
---------

Registers are 32 bits wide at byte offsets of ``ahb_haddr``. Bits 1:0 of the
address are ignored, so a word access to 0x1FD, for example, is an access to
RECIP[63]. Reserved bits read 0 and ignore writes. Every register
belongs to the core domain, so a core reset clears it and a fabric reset keeps
it.

==============  ===============  =======  =======  ====================================
Offset          Name             Access   Reset    Fields
==============  ===============  =======  =======  ====================================
0x000           STATUS           RO,      0        [0] BUSY, an accepted job has no
                                 W1C [1]           result in the result queue yet

                                                   [1] RECIP_REFUSED, a RECIP write
                                                   was refused since the flag was
                                                   last cleared
0x004           JOB_COUNT        RO       0        [31:0] results that entered the
                                                   result queue since core reset,
                                                   wrapping
0x008           LAMBDA           RW       0        [15:0] lambda, unsigned 12.4
0x00C           COL_DIST         RW       0        [5:0] distance of ref 1,
                                                   [13:8] ref 2, [21:16] ref 3
0x010           BUSY_CYCLES      RO       0        [31:0] ``clk`` cycles in which
                                                   STATUS.BUSY was 1 since core
                                                   reset, wrapping
0x014           CONFLICT_CYCLES  RO       0        [31:0] collocated fetch cycles
                                                   lost to bank conflicts since
                                                   core reset, wrapping
0x100           RECIP[0]         RO       0        reads 0
0x100 + 4d      RECIP[d]         RW       0        [13:0] reciprocal for distance
                                                   d = 1 to 63, used as written
                                                   (software loads
                                                   floor(2^13 / d))
other           unmapped         RO       0        reads 0
==============  ===============  =======  =======  ====================================

A job captures LAMBDA and COL_DIST when it is accepted. RECIP is not
captured. It cannot change while any accepted job is unfinished, because the
block refuses RECIP writes while STATUS.BUSY is 1. A job is unfinished from
its acceptance until its result enters the result queue. A result that waits
in the queue while ``res_ready`` is low leaves its job finished, and a RECIP
write is then accepted.

Refused RECIP writes
~~~~~~~~~~~~~~~~~~~~

The fabric bridge of the SoC posts writes, so the firmware never sees the
ERROR of a refused RECIP write. STATUS.RECIP_REFUSED records the refusal
instead, and the firmware reads it after loading a table. The flag is set when
a word write to RECIP[1] to RECIP[63] (offsets 0x104 to 0x1FF) is refused
because STATUS.BUSY is 1. It is set at the end of the core cycle in which that
write executes and at no other time, so a write that ended OKAY never sets it
later, when a job is accepted. The other ERROR responses, for a transfer size
other than word and for an access while the core is in reset, leave it as it
is. A non-word write to STATUS therefore ends with ERROR and keeps the flag,
whatever its data.

Once set, the flag stays set until a core reset or a word write to STATUS
with bit 1 at 1 (write one to clear, W1C). A write to STATUS with bit 1 at 0
changes nothing. Outside a core reset every word write to STATUS ends OKAY
and leaves BUSY as it is. A core reset clears the flag whether or not an
access is under way. A fabric reset keeps it, like every register.

A word write to 0x104 to 0x1FF that no reset cut, and whose address phase
starts later than 24 ns after ``rst_n`` rises, leaves the flag at 1 when it
ends with ERROR, and as it was when it ends OKAY. This holds also when the
write meets a job's acceptance or the entry of the last unfinished job's
result, where the response itself is free (see Requests that meet).

Register accesses execute one at a time, each in one cycle of the core, so a
refusal and a clearing write never execute in the same cycle, and the later of
the two decides the flag. No read executes in the cycle of a refusal. A read
of STATUS whose address phase is taken at or after the ``hclk`` edge that
completes the refused write's response returns RECIP_REFUSED at 1, unless a
clearing write or a core reset came between them. This includes a read in the
transfer right after the refused write, whose address phase is taken at that
edge.

Statistics
~~~~~~~~~~

The two statistics registers let the encoder's firmware balance the candidate
load between its two cores. Both count at the rising edges of ``clk`` and
wrap from 2^32 - 1 to 0. In the rules below, cycle n is the ``clk`` period
that ends at edge n + 1, and a register access executes in one cycle of the
core, at some point between its address phase and its response.

STATUS.BUSY rises in the cycle after the edge at which a job is accepted while
every earlier job has its result in the result queue, and falls in the cycle
after the edge at which a result enters the queue and leaves no accepted job
without one. BUSY_CYCLES counts the cycles in which STATUS.BUSY is 1, so a
busy interval from the acceptance at edge a to the result's entry at edge e
adds e - a. With ``res_ready`` high at every edge, each result is on
``res_valid`` for exactly the one cycle after the edge at which it entered the
queue, so every interval can be counted at the ports.

CONFLICT_CYCLES counts the fetch cycles that collocated bank conflicts cost,
whether or not the scaler hides them. The fetch takes the 8x8 subblocks of a
temporal candidate in raster order, eight at a time, and presents each group
to the crossbar at once: group g holds subblocks 8g to 8g + 7, so a group of a
CU narrower than 64 samples spans several subblock rows, and a CU of fewer
than eight subblocks forms one smaller group. Each subblock asks for the
collocated entry (ex, ey) of the 16x16 block that holds its top-left sample,
in the collocated region of the job. The entry lies in bank {ey[0], ex[0]} at
address {ey[4:1], ex[4:1]}. In each fetch cycle a bank serves the address of
the lowest-numbered pending subblock that asks it, together with every
pending subblock that asks it for that address. A group therefore takes as
many fetch cycles as the largest number of distinct addresses that its
subblocks ask of one bank, and every fetch cycle after its first counts. The
pre-pass and the main pass both fetch, so a temporal candidate that is present
and in the tile counts its conflict cycles twice, and one that is present but
leaves the tile counts them once. Candidates that are not present are not
fetched.

A read executed in cycle n returns the following.

===============  =================================================================
Register         Value
===============  =================================================================
BUSY_CYCLES      the busy cycles up to cycle n - 1. When cycle n is the first
                 busy cycle of a job the read does not count it, and when it is
                 the last (the result enters the queue at the edge that ends it)
                 the read counts every earlier busy cycle but not that one.
CONFLICT_CYCLES  the conflict cycles up to cycle n - 2, since the count follows
                 a conflict cycle by two edges. The fetch of a job ends many
                 cycles before its result, so once the result is on
                 ``res_valid`` every conflict cycle of the job is counted.
===============  =================================================================

The lag of CONFLICT_CYCLES is not visible at the ports. What a read can rely
on is that it returns at least the conflict cycles of every job whose result
was on ``res_valid`` before the read's address phase, and at most those of
every job accepted before its response. A read while no job is open returns
the totals, exactly. A write to either register ends OKAY and changes nothing.
A core reset clears both, and a fabric reset keeps them.

AHB-Lite slave
~~~~~~~~~~~~~~

A transfer is taken when ``ahb_hsel`` and ``ahb_hready`` are high and
``ahb_htrans`` is NONSEQ or SEQ. The slave handles one transfer at a time. SEQ
beats are treated as single transfers. The outcome of a taken transfer is the
first matching row below.

=================================================  =========  =====================================
Transfer                                           Response   Effect
=================================================  =========  =====================================
``ahb_htrans`` IDLE or BUSY                        OKAY       none, no wait state
``ahb_hsize`` other than 2 (word)                  ERROR      none
core in reset                                      ERROR      none
write to 0x104 to 0x1FF while STATUS.BUSY is 1     ERROR      sets STATUS.RECIP_REFUSED
write to STATUS                                    OKAY       clears STATUS.RECIP_REFUSED when
                                                              bit 1 is 1, else none
write to a read-only or unmapped offset            OKAY       none
read of an unmapped offset                         OKAY       data 0
any other read or write                            OKAY       register read or written
=================================================  =========  =====================================

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high and the second with both high. An OKAY access to a
register crosses to the core clock, so it has wait states. There are normally
about five and never more than 16 (a design bound, not a measured figure). The
testbench must accept any number up to that bound. ``ahb_hrdata`` is defined
only in the last cycle of a read that ends OKAY.

From the first ``hclk`` edge at which ``hresetn`` is low until it is released,
``ahb_hreadyout`` is high and ``ahb_hresp`` is OKAY, and no transfer is taken.
Both outputs come from registers, because a path from ``hresetn`` to them
would take the whole ``hclk`` period with the 1.25 ns budgets at each end.

Requests that meet
------------------

Where two requests meet on one address or resource, the outcome is as
follows. "Free" means that either order can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A fill beat and a job read of one bank in one cycle
     - The read is served. The beat waits in its port's queue and is written in
       the first cycle in which its bank is not read. Which content the job
       sees follows the next rows.
   * - Two fill beats to one address
     - They are written in acceptance order, so the word holds the later beat.
       A word is never written in part.
   * - Fill beats accepted before a job, or at the same clock edge, on any of
       the three fill ports
     - Every such beat is written before the job starts, so the job sees all of
       them.
   * - A fill beat accepted after a job was accepted
     - Free. The job reads each word whole, either before or after the beat is
       written. The encoder must not overwrite words that an accepted,
       unfinished job uses. A job uses the window words of rows y0 - 3 to
       y0 + h + 3 and word columns (x0 - 3) >> 4 to (x0 + w + 3) >> 4 of each
       block that it filters, the original words that hold its CU and the
       collocated entries of its present temporal candidates.
   * - An original fill beat while a job is filtering
     - The beat waits for a cycle in which the original store is not read,
       which is one of the seven lead-in rows of each strip or a gap between
       jobs. ``org_ready`` stays low while the original queue is full.
   * - A job waiting to start while a fill queue holds beats
     - A job waits to start from the cycle after the edge at which it is
       accepted, or at which the block has built every candidate of the job
       ahead of it, whichever is later, to the edge at which it starts. It
       starts once the collocated queue has emptied, every block of the job
       ahead of it has entered the filters, a result slot is free and the
       window and original queues are empty. ``col_ready`` is low in every
       cycle after one in which a job waits, whether or not the collocated
       queue holds beats, so also while the job waits only for a result slot.
       ``win_ready`` and ``org_ready`` are low only in the cycles in which the
       job could start but for beats in the window and original queues, and
       in the cycle in which it starts. The queues therefore drain, and a
       steady stream of beats cannot hold a job off. The encoder must not
       hold ``res_ready`` low until a collocated beat is taken, because
       ``col_ready`` then stays low once a job waits for a result slot.
   * - A LAMBDA or COL_DIST write and a job
     - A job accepted after the write's response uses the new value. A job
       accepted before the write's address phase uses the old value. A job
       accepted in between uses either (free).
   * - A RECIP write while STATUS.BUSY is 1 from its address phase to its
       response
     - ERROR, and the table keeps its entry. STATUS.RECIP_REFUSED is set.
   * - A RECIP write and a job acceptance, or the entry of the last
       unfinished job's result, between the write's address phase and its
       response
     - Free. Either the write ends OKAY and writes the entry, or it ends
       ERROR, keeps the entry and sets STATUS.RECIP_REFUSED. The core holds
       ``job_ready`` low in the cycle in which it executes a register access,
       so a write and a job acceptance never fall in one cycle.
   * - A refused RECIP write and a write to STATUS with bit 1 at 1
     - They execute in different core cycles, in the order of their
       transfers. A refusal after the clearing write leaves the flag at 1,
       and a clearing write after the refusal leaves it at 0.
   * - A write to STATUS with bit 1 at 1 and a job
     - The write clears RECIP_REFUSED whether or not a job is unfinished, and
       it changes neither BUSY nor the job. A job neither sets nor clears the
       flag.
   * - A STATUS, JOB_COUNT, BUSY_CYCLES or CONFLICT_CYCLES read and a job
       event
     - The value is sampled when the core executes the read, at some cycle
       between the address phase and the response (free within that window).
       BUSY_CYCLES and CONFLICT_CYCLES then hold the counts given under
       Statistics.
   * - A read after a write to one register
     - For LAMBDA, COL_DIST and a RECIP write that ended OKAY, the read
       returns the written fields. A write to a read-only register changes
       nothing. After a write to STATUS with bit 1 at 1, the read returns
       RECIP_REFUSED at 0 unless a refusal came between them.
   * - ``res_ready`` low
     - The datapath never stalls. Jobs stop starting when both result slots
       are taken, and ``job_ready`` falls when the job queue is full.

Resets
------

The core reset ``rst_n`` and the fabric reset ``hresetn`` act alone. The core
reset may be asserted at any time. It must stay low for at least three ``clk``
cycles with ``clk`` running. ``hresetn`` may be asserted asynchronously, as
AHB-Lite allows, and must be released synchronously after a rising edge of
``hclk``, as AHB-Lite requires. An asynchronous assertion must keep
``hresetn`` low through at least two rising edges of ``hclk``, and
``ahb_hwdata`` must hold its value through the first of them. ``hclk`` may stay stopped from power-up with
``hresetn`` low until a fabric reset. The core works meanwhile with its
registers at their reset values. Every ready and every output valid of a
valid/ready port is low from the moment ``rst_n`` falls, without waiting for a
clock edge, so no beat moves at an edge while ``rst_n`` is low.

Reset in the middle of a transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Transfer
     - Core reset
     - Fabric reset
   * - Job
     - Every accepted job is dropped and produces no result. A job offered but
       not accepted is not taken during the reset, and it can be accepted as a
       new job afterwards.
     - No effect.
   * - Window, original or collocated fill
     - Each beat accepted before the reset is either written whole or dropped.
       Words that no beat addresses keep their contents.
     - No effect.
   * - Result
     - A result that moved before ``rst_n`` fell is delivered. Results not yet
       moved are lost.
     - No effect, and results stay bit-exact.
   * - AHB access to a register
     - The access ends with ERROR and has no effect, or it ends OKAY when the
       core executed it before the reset reached the fabric side (a read then
       returns the value before the reset). In both cases every register holds
       its reset value after the reset. An access that starts while the core
       is in reset ends with ERROR and has no effect. The core counts as in
       reset from the moment ``rst_n`` falls, even where the fabric side sees
       the reset only after it has taken the address phase.
     - The response is lost. A write that was cut is executed whole or not at
       all, never twice. A read that was cut has no effect.
   * - Register contents
     - Cleared to the reset values, STATUS.RECIP_REFUSED included, whether or
       not an access is under way.
     - Kept, STATUS.RECIP_REFUSED included.
   * - Store contents
     - Kept.
     - Kept.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` rises, readies and output valids stay low until after the third
rising edge of ``clk``, or the fourth when ``rst_n`` rises close to an edge,
and ``job_ready`` and ``col_ready`` one edge later. From the first cycle in
which a ready is high, that port works normally. A job accepted in that
cycle gives a bit-exact result with the registers at their reset values,
unless software wrote them first. A fill beat accepted in that cycle is
written, and the stores keep what they held before the reset. An AHB access
whose address phase starts later than 24 ns after ``rst_n`` rises completes
normally, with ``hclk`` at 2.5 ns or faster. An earlier one can still end with ERROR and then has no effect,
unless it is a RECIP write that the core refused because STATUS.BUSY was 1
(see Refused RECIP writes).

With ``test_mode`` high the reset synchronizer is bypassed. Readies and output
valids still fall with ``rst_n``, and after ``rst_n`` rises they stay low only
until after the first rising edge of ``clk``, two edges earlier than with
``test_mode`` low, and ``job_ready`` and ``col_ready`` one edge later. Scan
shift uses this, and the functional mode keeps ``test_mode`` low.

After ``hresetn`` is released, a transfer whose address phase is in the first
``hclk`` cycle with ``hresetn`` high is taken and completes normally. The
fabric side raises no request until the acknowledge has stayed low for eight
``hclk`` cycles after the release, so an access that starts within them waits
for the rest of them.
