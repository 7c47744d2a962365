--- a/rtl/drava.v
+++ b/rtl/drava.v
@@ -1,5 +1,10 @@
+// interpolation lanes for the whole build, 8 unless the DRAVA_LANES define sets 4
+`ifndef DRAVA_LANES
+`define DRAVA_LANES 8
+`endif
+
 module drava #(
-    parameter LANES = 8
+    parameter LANES = `DRAVA_LANES
 ) (
     input          clk,
     input          rst_n,
