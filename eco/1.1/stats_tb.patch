diff -ru a/tb/drava_tb.sv b/tb/drava_tb.sv
--- a/tb/drava_tb.sv
+++ b/tb/drava_tb.sv
@@ -17,6 +17,8 @@
     localparam logic [11:0] REG_JOB_COUNT = 12'h004;
     localparam logic [11:0] REG_LAMBDA = 12'h008;
     localparam logic [11:0] REG_COL_DIST = 12'h00c;
+    localparam logic [11:0] REG_BUSY_CYCLES = 12'h010;
+    localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h014;
     localparam logic [11:0] REG_RECIP = 12'h100;
 
     localparam logic [7:0] FLAG_ALLOUT = 8'h01;
@@ -428,6 +430,49 @@
                               job_ready, col_ready, win_ready, org_ready, res_valid));
     end
 
+    // job statistics expected from the port events
+    // With res_ready high at every edge a result leaves the queue at the edge after the one that pushed it, so
+    // res_valid high before an edge means that the result entered the queue at the edge before.
+    logic [31:0] job_conflicts [int];
+    int          open_conflicts[$];
+    int          stats_open = 0;
+    longint      expected_busy = 0;
+    longint      expected_conflicts = 0;
+    longint      finished_conflicts = 0;
+    bit          busy_exact = 1'b1;
+
+    function automatic logic [31:0] conflicts_of(input logic [7:0] case_number, input logic [7:0] index);
+        int key;
+        key = int'(case_number) * 256 + int'(index);
+        return job_conflicts.exists(key) ? job_conflicts[key] : 32'h0;
+    endfunction
+
+    always @(posedge clk_sample) begin
+        if (rst_n !== 1'b1) begin
+            open_conflicts.delete();
+            stats_open = 0;
+            expected_busy = 0;
+            expected_conflicts = 0;
+            finished_conflicts = 0;
+        end else if (checks_on) begin
+            if (res_ready !== 1'b1) begin
+                busy_exact = 1'b0;
+            end
+            if (res_valid === 1'b1 && stats_open > 0) begin
+                stats_open--;
+                finished_conflicts += open_conflicts.pop_front();
+            end
+            if (stats_open != 0) begin
+                expected_busy++;
+            end
+            if (job_valid === 1'b1 && job_ready === 1'b1) begin
+                stats_open++;
+                open_conflicts.push_back(conflicts_of(job_beat[207:200], job_beat[199:192]));
+                expected_conflicts += conflicts_of(job_beat[207:200], job_beat[199:192]);
+            end
+        end
+    end
+
     // fabric-side monitor
     bit ahb_checks_on = 1'b0;
     logic hresetn_sampled = 1'b1;
@@ -634,6 +679,7 @@
     logic [127:0] case_job [0:255];
     logic [63:0]  case_result [0:255];
     logic [43:0]  case_table [0:255];
+    logic [31:0]  case_conflicts [0:255];
     logic [127:0] held_window [0:1023];
     logic [127:0] held_original [0:255];
     logic [33:0]  held_collocated [0:1023];
@@ -643,10 +689,10 @@
     int case_number = 0;
 
     task automatic load_case(input string name, output bit ok);
-        string kinds[7];
+        string kinds[8];
         string path;
         int handle;
-        kinds = '{"info", "tab", "win", "org", "col", "job", "res"};
+        kinds = '{"info", "tab", "win", "org", "col", "job", "res", "stats"};
         ok = 1'b1;
         foreach (kinds[i]) begin
             path = $sformatf("tests/cases/%s.%s.hex", name, kinds[i]);
@@ -679,14 +725,18 @@
         if (case_tables > 0) begin
             $readmemh($sformatf("tests/cases/%s.tab.hex", name), case_table, 0, case_tables - 1);
         end
+        $readmemh($sformatf("tests/cases/%s.stats.hex", name), case_conflicts, 0, case_jobs - 1);
         for (int i = 0; i < case_jobs; i++) begin
-            if ($isunknown(case_job[i]) || $isunknown(case_result[i])) begin
-                fail("cases", $sformatf("%s: job %0d or its result did not load", name, i));
+            if ($isunknown(case_job[i]) || $isunknown(case_result[i]) || $isunknown(case_conflicts[i])) begin
+                fail("cases", $sformatf("%s: job %0d, its result or its statistics did not load", name, i));
                 ok = 1'b0;
             end
         end
         case_names.push_back(name);
         case_number = case_names.size() - 1;
+        for (int i = 0; i < case_jobs; i++) begin
+            job_conflicts[case_number * 256 + i] = case_conflicts[i];
+        end
         pass("cases");
         $display("case %s: %0d jobs, %0d table writes", name, case_jobs, case_tables);
     endtask
@@ -881,6 +931,61 @@
         end
     endtask
 
+    // statistics once the core is idle, every result taken
+    task automatic check_statistics(input string what);
+        logic [31:0] busy;
+        logic [31:0] conflicts;
+        int busy_response;
+        int conflict_response;
+        ahb_read(REG_BUSY_CYCLES, busy, busy_response);
+        ahb_read(REG_CONFLICT_CYCLES, conflicts, conflict_response);
+        $display("statistics %s: BUSY_CYCLES %0d, expected %0d; CONFLICT_CYCLES %0d, expected %0d", what, busy,
+                 expected_busy, conflicts, expected_conflicts);
+        expect_true("statistics", busy_exact, $sformatf("%s: res_ready fell, so BUSY_CYCLES is not known", what));
+        expect_true("statistics", busy_response == AHB_OKAY && conflict_response == AHB_OKAY,
+                    $sformatf("%s: reads ended %s and %s", what, response_name(busy_response),
+                              response_name(conflict_response)));
+        expect_true("statistics", busy === 32'(expected_busy),
+                    $sformatf("%s: BUSY_CYCLES %0d, expected %0d", what, busy, expected_busy));
+        expect_true("statistics", conflicts === 32'(expected_conflicts),
+                    $sformatf("%s: CONFLICT_CYCLES %0d, expected %0d", what, conflicts, expected_conflicts));
+    endtask
+
+    // reads while jobs run return a value of some cycle between the address phase and the response
+    bit polls_done = 1'b0;
+
+    task automatic poll_statistics(input string what);
+        logic [31:0] value;
+        longint low;
+        longint high;
+        int response;
+        int polls;
+        polls = 0;
+        while (!polls_done) begin
+            low = expected_busy;
+            ahb_read(REG_BUSY_CYCLES, value, response);
+            high = expected_busy;
+            if (response != AHB_OKAY) begin
+                fail("ahb", $sformatf("%s: BUSY_CYCLES poll ended %s", what, response_name(response)));
+            end else begin
+                expect_true("statistics", value >= low && value <= high,
+                            $sformatf("%s: BUSY_CYCLES %0d outside %0d..%0d", what, value, low, high));
+            end
+            low = finished_conflicts;
+            ahb_read(REG_CONFLICT_CYCLES, value, response);
+            high = expected_conflicts;
+            if (response != AHB_OKAY) begin
+                fail("ahb", $sformatf("%s: CONFLICT_CYCLES poll ended %s", what, response_name(response)));
+            end else begin
+                expect_true("statistics", value >= low && value <= high,
+                            $sformatf("%s: CONFLICT_CYCLES %0d outside %0d..%0d", what, value, low, high));
+            end
+            polls++;
+            repeat (int'(bench_random() % 200)) @(posedge clk);
+        end
+        $display("%s: %0d polls of the statistics", what, polls);
+    endtask
+
     // workload
     task automatic test_workload();
         bit ok;
@@ -908,6 +1013,7 @@
         expect_true("figure", cu_cycles <= 2300, $sformatf("cu_cycles %0d exceeds 2300", cu_cycles));
         ahb_read_check(REG_JOB_COUNT, jobs[31:0], "JOB_COUNT after the workload");
         ahb_read_check(REG_STATUS, 32'h0, "STATUS after the workload");
+        check_statistics("after the workload");
     endtask
 
     task automatic test_random();
@@ -988,8 +1094,32 @@
         u_col_source.gap_percent = 50;
         u_org_source.gap_percent = 50;
         push_same_fills(96, 24, 96);
-        wait_results("conflicts");
+        polls_done = 1'b0;
+        fork
+            begin
+                wait_results("conflicts");
+                polls_done = 1'b1;
+            end
+            poll_statistics("conflicts");
+        join
         wait_fills("rewrites");
+        check_statistics("after the conflicts case");
+
+        // read-only
+        ahb_write(REG_BUSY_CYCLES, 32'hffff_ffff, AHB_OKAY, "BUSY_CYCLES");
+        ahb_write(REG_CONFLICT_CYCLES, 32'h0, AHB_OKAY, "CONFLICT_CYCLES");
+        check_statistics("after writes to them");
+
+        // cleared by a core reset
+        @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b1;
+        wait_ready_after_reset("statistics");
+        wait_core_visible("statistics");
+        check_statistics("after a core reset");
     endtask
 
     task automatic test_outoftile();
@@ -1138,6 +1268,8 @@
         ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after reset");
         ahb_read_check(REG_LAMBDA, 32'h0, "LAMBDA after reset");
         ahb_read_check(REG_COL_DIST, 32'h0, "COL_DIST after reset");
+        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after reset");
+        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after reset");
         for (int d = 0; d < 64; d++) begin
             ahb_read_check(REG_RECIP + 12'(4 * d), 32'h0, $sformatf("RECIP[%0d] after reset", d));
         end
@@ -1165,7 +1297,7 @@
         // unmapped offsets
         for (int i = 0; i < 7; i++) begin
             logic [11:0] address;
-            address = (i == 0) ? 12'h010 : (i == 1) ? 12'h014 : (i == 2) ? 12'h0fc : (i == 3) ? 12'h200 :
+            address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01c : (i == 2) ? 12'h0fc : (i == 3) ? 12'h200 :
                       (i == 4) ? 12'h400 : (i == 5) ? 12'h800 : 12'hffc;
             ahb_write(address, 32'hffff_ffff, AHB_OKAY, "unmapped write");
             ahb_read_check(address, 32'h0, "unmapped read");
@@ -1176,8 +1308,12 @@
         ahb_run(1, 1'b0);
         ahb_setup(0, 1'b1, REG_JOB_COUNT, 32'h0000_1234, 3'd2, HTRANS_NONSEQ);
         ahb_run(1, 1'b0);
+        ahb_write(REG_BUSY_CYCLES, 32'h0000_5678, AHB_OKAY, "BUSY_CYCLES");
+        ahb_write(REG_CONFLICT_CYCLES, 32'hffff_ffff, AHB_OKAY, "CONFLICT_CYCLES");
         ahb_read_check(REG_STATUS, 32'h0, "STATUS after a write");
         ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after a write");
+        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after a write");
+        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after a write");
 
         // non-word transfers
         ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_0101, 3'd0, "byte write");
@@ -1350,6 +1486,8 @@
         wait_core_visible("after the mid-traffic reset");
         ahb_read_check(REG_STATUS, 32'h0, "STATUS after core reset");
         ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after core reset");
+        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after core reset");
+        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after core reset");
         ahb_read_check(REG_LAMBDA, 32'h0, "LAMBDA after core reset");
         ahb_read_check(REG_COL_DIST, 32'h0, "COL_DIST after core reset");
         ahb_read_check(REG_RECIP + 12'd8, 32'h0, "RECIP[2] after core reset");
