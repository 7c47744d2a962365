R30: the mid-traffic reset wait at four lanes
=============================================

Release 1.4 left the ``core_reset`` run failing at four lanes. Its
mid-traffic reset submits six jobs, waits a fixed 3,200 cycles and then
expects a held result and a waiting job before it asserts ``rst_n``. At four
lanes the first 16x16 result of the workload case comes after about 4,300
cycles, so the precondition failed (``res_valid`` 0, one ERROR), while every
check of the reset itself passed (run R23).

Change
------

Release 1.5 scales the wait with the lane count as the workload's cycle
bound is scaled, 3,200 x 8 / ``DRAVA_LANES`` cycles, and has the read-latency
bench name its last lane by the lane count. The change is the patch
``eco/1.5/lanes_wait_tb.patch``, and ``make check-sources`` holds. The two
files differ from commit 1ca087f (release 1.2) in these lines only, as
``git diff 1ca087f -- tb/drava_tb.sv tb/read_latency_tb.sv`` shows::

   +`ifndef DRAVA_LANES
   +`define DRAVA_LANES 8
   +`endif
   +    // cycle bound of the workload, 2,300 at eight lanes, scaled inversely with the lane count
   +    localparam longint CU_CYCLES_MAX = 2300 * 8 / `DRAVA_LANES;
   -        expect_true("figure", cu_cycles <= 2300, $sformatf("cu_cycles %0d exceeds 2300", cu_cycles));
   +        expect_true("figure", cu_cycles <= CU_CYCLES_MAX, $sformatf("cu_cycles %0d exceeds %0d", cu_cycles, CU_CYCLES_MAX));
   -        repeat (3200) @(posedge clk);
   +        repeat (3200 * 8 / `DRAVA_LANES) @(posedge clk);

   (tb/read_latency_tb.sv)
   +`ifndef DRAVA_LANES
   +`define DRAVA_LANES 8
   +`endif
   -    localparam int LANES = 8;
   +    localparam int LANES = `DRAVA_LANES;
   -            $display("edge %0d: lane 0 sum %0d, lane 7 sum %0d", edges, $signed(lane_sum[0]),
   +            $display("edge %0d: lane 0 sum %0d, lane %0d sum %0d", edges, $signed(lane_sum[0]), LANES - 1,

Eight lanes
-----------

The ``core_reset`` and ``workload`` runs were simulated at eight lanes with
the new ``tb/drava_tb.sv``, with that of release 1.4 (commit 9b321b9) and
with that of commit 1ca087f, on the same ``rtl/``. The three logs of each run
are identical line for line, so every cycle number and result line is
unchanged. The new logs read::

   core reset in traffic at cycle 6679: 4 outstanding, 2 jobs waiting, fill beats waiting 10/10/10
   check reset: 201 passed, 0 failed
   BENCH PASS

   workload: 32 jobs in 68939 cycles
   FIGURE cu_cycles 2155
   BENCH PASS

The read-latency bench prints the same lines at eight lanes as before, with
``lane 7`` in the label, and at four lanes ``lane 0 sum 11185, lane 3 sum
1638``, 7 cycles and BENCH PASS.

Four lanes
----------

At four lanes the reset now comes at cycle 12,019 with 4 results
outstanding and 2 jobs waiting, and the run passes. ``make l4-bench`` (the
sign-off command's lock, design and bench checks) passed 16 of 16 bench
items with the figure 4,295 cycles. The derivative's rows of
``tb/pending`` are dropped, which leaves the file empty, so it is removed.
``design_l4_eleven_runs.json`` and ``make four-lane-function`` counted
coverage and mutants on the eleven runs that passed at four lanes while
``core_reset`` failed. The sign-off command now counts both on all twelve
runs, so nothing needs them and both are retired.
