--- a/tb/drava_tb.sv
+++ b/tb/drava_tb.sv
@@ -1,7 +1,14 @@
 `timescale 1ns/1ps
 
+`ifndef DRAVA_LANES
+`define DRAVA_LANES 8
+`endif
+
 module drava_tb;
 
+    // cycle bound of the workload, 2,300 at eight lanes, scaled inversely with the lane count
+    localparam longint CU_CYCLES_MAX = 2300 * 8 / `DRAVA_LANES;
+
     localparam logic [23:0] COST_MAX = 24'hffffff;
 
     localparam int AHB_OKAY = 0;
@@ -1010,7 +1017,7 @@ module drava_tb;
         cu_cycles = (span + jobs - 1) / jobs;
         $display("workload: %0d jobs in %0d cycles", jobs, span);
         $display("FIGURE cu_cycles %0d", cu_cycles);
-        expect_true("figure", cu_cycles <= 2300, $sformatf("cu_cycles %0d exceeds 2300", cu_cycles));
+        expect_true("figure", cu_cycles <= CU_CYCLES_MAX, $sformatf("cu_cycles %0d exceeds %0d", cu_cycles, CU_CYCLES_MAX));
         ahb_read_check(REG_JOB_COUNT, jobs[31:0], "JOB_COUNT after the workload");
         ahb_read_check(REG_STATUS, 32'h0, "STATUS after the workload");
         check_statistics("after the workload");
--- a/tb/read_latency_tb.sv
+++ b/tb/read_latency_tb.sv
@@ -1,8 +1,12 @@
 `timescale 1ns/1ps
 
+`ifndef DRAVA_LANES
+`define DRAVA_LANES 8
+`endif
+
 module read_latency_tb;
 
-    localparam int LANES = 8;
+    localparam int LANES = `DRAVA_LANES;
     localparam int LATENCY_LIMIT = 7;
     localparam int SEARCH_CYCLES = 20;
 
