--- a/rtl/drava_regs.v
+++ b/rtl/drava_regs.v
@@ -164,6 +164,22 @@
         end
     endgenerate
 
+    // refused table write, sticky until a core reset or a one written to its status bit
+    reg  recip_refused_flag;
+    wire clear_recip_refused;
+
+    assign clear_recip_refused = execute & request_write & select_status & request_wdata[1];
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            recip_refused_flag <= 1'b0;
+        end else if (write_recip & recip_refused) begin
+            recip_refused_flag <= 1'b1;
+        end else if (clear_recip_refused) begin
+            recip_refused_flag <= 1'b0;
+        end
+    end
+
     assign lambda = lambda_value;
     assign col_dist = {dist3, dist2, dist1};
 
@@ -185,7 +201,7 @@
     // response holding register, loaded with the acknowledge
     wire [31:0] read_data;
 
-    assign read_data = select_status ? {31'd0, busy}
+    assign read_data = select_status ? {30'd0, recip_refused_flag, busy}
                      : select_count ? job_count
                      : select_lambda ? {16'd0, lambda_value}
                      : select_dist ? {10'd0, dist3, 2'd0, dist2, 2'd0, dist1}
