--- a/tb/drava_tb.sv
+++ b/tb/drava_tb.sv
@@ -1693,7 +1693,7 @@
         for (int i = 0; i < 6; i++) begin
             submit_job(i, 8'h00, 1'b0);
         end
-        repeat (3200) @(posedge clk);
+        repeat (3200 * 8 / `DRAVA_LANES) @(posedge clk);
         push_same_fills(12, 12, 12);
         repeat (3) @(posedge clk);
         expect_true("reset", res_valid === 1'b1 && job_valid === 1'b1,
--- a/tb/read_latency_tb.sv
+++ b/tb/read_latency_tb.sv
@@ -148,7 +148,7 @@
             for (int lane = 0; lane < LANES; lane++) begin
                 if (lane_sum[lane] !== expected[lane]) all_match = 1'b0;
             end
-            $display("edge %0d: lane 0 sum %0d, lane 7 sum %0d", edges, $signed(lane_sum[0]),
+            $display("edge %0d: lane 0 sum %0d, lane %0d sum %0d", edges, $signed(lane_sum[0]), LANES - 1,
                      $signed(lane_sum[LANES-1]));
             if (all_match) output_edge = edges;
         end
