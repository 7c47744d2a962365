diff --git a/rtl/drava.v b/rtl/drava.v
index f51a5a7..7999ea2 100644
--- a/rtl/drava.v
+++ b/rtl/drava.v
@@ -76,6 +76,22 @@ module drava #(
         core_reset <= ~rst_async_n;
     end
 
+    // the register crossing stays in reset until twelve cycles after the core, 10 ns at 1.2 ghz: three hclk periods for
+    // the fabric side to see the reset, one of them for metastability, and three cycles of the request synchronizer,
+    // so that a request raised before the fabric side saw the reset reaches the core while it still cannot arm
+    reg [3:0] crossing_count;
+    reg       crossing_reset;
+
+    always @(posedge clk) begin
+        if (core_reset) begin
+            crossing_count <= 4'd0;
+            crossing_reset <= 1'b1;
+        end else if (crossing_reset) begin
+            crossing_count <= crossing_count + 4'd1;
+            crossing_reset <= (crossing_count != 4'd11);
+        end
+    end
+
     // register file and its crossing
     wire        request;
     wire [11:0] request_address;
@@ -106,7 +122,7 @@ module drava #(
         .ahb_hreadyout   (ahb_hreadyout),
         .ahb_hresp       (ahb_hresp),
         .ahb_hrdata      (ahb_hrdata),
-        .core_reset      (core_reset),
+        .core_reset      (crossing_reset),
         .acknowledge     (acknowledge),
         .response_rdata  (response_rdata),
         .response_error  (response_error),
@@ -119,6 +135,7 @@ module drava #(
     drava_regs u_regs (
         .clk             (clk),
         .core_reset      (core_reset),
+        .crossing_reset  (crossing_reset),
 `ifdef DRAVA_LOW_POWER
         .scan_en         (scan_en),
 `endif
diff --git a/rtl/drava_ahb_slave.v b/rtl/drava_ahb_slave.v
index 7563d50..369e3f3 100644
--- a/rtl/drava_ahb_slave.v
+++ b/rtl/drava_ahb_slave.v
@@ -53,12 +53,17 @@ module drava_ahb_slave (
     wire transfer;
     wire size_error;
     wire launch;
+    wire raise;
 
     assign accepting = (state == STATE_IDLE) | (state == STATE_OKAY) | (state == STATE_ERROR_UP);
     assign transfer = accepting & ahb_hsel & ahb_hready & ahb_htrans[1];
     assign size_error = (ahb_hsize != 3'd2);
     assign launch = settled & ~acknowledge_sync;
 
+    // the request rises only at an edge at which the holding registers load, and their load term takes no hresetn,
+    // so a reset asserted between edges can cut a request but never send one with bits of another access
+    assign raise = (state == STATE_LAUNCH) & ~core_in_reset & launch;
+
     // an acknowledge of a request cut short by hresetn can still be on its way, so the first request after reset
     // waits until the acknowledge has stayed low for eight hclk cycles, longer than a full round trip
     always @(posedge hclk) begin
@@ -85,7 +90,7 @@ module drava_ahb_slave (
                 STATE_LAUNCH: begin
                     if (core_in_reset) begin
                         state <= STATE_ERROR;
-                    end else if (launch) begin
+                    end else if (raise) begin
                         request <= 1'b1;
                         state <= STATE_WAIT;
                     end
@@ -128,9 +133,9 @@ module drava_ahb_slave (
         end
     end
 
-    // holding registers load only when the request is raised
+    // holding registers
     always @(posedge hclk) begin
-        if (hresetn & (state == STATE_LAUNCH) & ~core_in_reset & launch) begin
+        if (raise) begin
             request_address <= phase_address;
             request_write <= phase_write;
             request_wdata <= ahb_hwdata;
diff --git a/rtl/drava_regs.v b/rtl/drava_regs.v
index 28e8b3c..ea05207 100644
--- a/rtl/drava_regs.v
+++ b/rtl/drava_regs.v
@@ -1,6 +1,7 @@
 module drava_regs (
     input             clk,
     input             core_reset,
+    input             crossing_reset,
 `ifdef DRAVA_LOW_POWER
     input             scan_en,
 `endif
@@ -37,7 +38,7 @@ module drava_regs (
     );
 
     always @(posedge clk) begin
-        if (core_reset) begin
+        if (crossing_reset) begin
             armed <= 1'b0;
         end else if (~request_sync) begin
             armed <= 1'b1;
