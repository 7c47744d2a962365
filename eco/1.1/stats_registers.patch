--- a/rtl/drava.v
+++ b/rtl/drava.v
@@ -82,6 +82,7 @@
     wire        register_claim;
     wire        job_accept;
     wire        job_done;
+    wire        fetch_conflict;
     wire [15:0] lambda;
     wire [17:0] col_dist;
     wire [5:0]  recip_index;
@@ -123,6 +124,7 @@
         .claim_next      (register_claim),
         .job_accept      (job_accept),
         .job_done        (job_done),
+        .fetch_conflict  (fetch_conflict),
         .lambda          (lambda),
         .col_dist        (col_dist),
         .recip_index     (recip_index),
@@ -204,7 +206,8 @@
         .group_index (group_index),
         .entry_valid (entry_valid),
         .entry_ready (entry_ready),
-        .entry_data  (entry_data)
+        .entry_data  (entry_data),
+        .fetch_conflict (fetch_conflict)
     );
 
     // builder and scaler
--- a/rtl/drava_col_store.v
+++ b/rtl/drava_col_store.v
@@ -16,7 +16,9 @@
 
     output         entry_valid,
     input          entry_ready,
-    output [271:0] entry_data
+    output [271:0] entry_data,
+
+    output reg     fetch_conflict
 );
 
     // fill queue
@@ -146,6 +148,20 @@
 
     assign served = bank_served[0] | bank_served[1] | bank_served[2] | bank_served[3];
 
+    // conflict cycles: a group stays pending after its first fetch cycle only while a bank conflict holds a lane
+    // a group loads only once the last one has gone, so two pending cycles in a row belong to one group
+    reg fetching;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            fetching <= 1'b0;
+            fetch_conflict <= 1'b0;
+        end else begin
+            fetching <= (pending != 8'd0);
+            fetch_conflict <= fetching & (pending != 8'd0);
+        end
+    end
+
     // fill write when its bank is not read
     wire [1:0] fill_bank;
     wire [7:0] fill_address;
--- a/rtl/drava_regs.v
+++ b/rtl/drava_regs.v
@@ -13,6 +13,7 @@
     output            claim_next,
     input             job_accept,
     input             job_done,
+    input             fetch_conflict,
 
     output     [15:0] lambda,
     output     [17:0] col_dist,
@@ -88,11 +89,27 @@
         end
     end
 
+    // job statistics, wrapping
+    reg [31:0] busy_cycles;
+    reg [31:0] conflict_cycles;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            busy_cycles <= 32'd0;
+            conflict_cycles <= 32'd0;
+        end else begin
+            busy_cycles <= busy_cycles + {31'd0, busy};
+            conflict_cycles <= conflict_cycles + {31'd0, fetch_conflict};
+        end
+    end
+
     // address decode
     wire select_status;
     wire select_count;
     wire select_lambda;
     wire select_dist;
+    wire select_busy_cycles;
+    wire select_conflict_cycles;
     wire select_recip;
     wire [5:0] recip_slot;
     wire write_recip;
@@ -102,6 +119,8 @@
     assign select_count = (request_address[11:2] == 10'h001);
     assign select_lambda = (request_address[11:2] == 10'h002);
     assign select_dist = (request_address[11:2] == 10'h003);
+    assign select_busy_cycles = (request_address[11:2] == 10'h004);
+    assign select_conflict_cycles = (request_address[11:2] == 10'h005);
     assign select_recip = (request_address[11:8] == 4'h1);
     assign recip_slot = request_address[7:2];
     assign write_recip = execute & request_write & select_recip & (recip_slot != 6'd0);
@@ -170,6 +189,8 @@
                      : select_count ? job_count
                      : select_lambda ? {16'd0, lambda_value}
                      : select_dist ? {10'd0, dist3, 2'd0, dist2, 2'd0, dist1}
+                     : select_busy_cycles ? busy_cycles
+                     : select_conflict_cycles ? conflict_cycles
                      : select_recip ? {18'd0, recip_read}
                      : 32'd0;
 
