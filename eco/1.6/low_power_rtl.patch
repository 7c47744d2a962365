--- a/rtl/drava.v
+++ b/rtl/drava.v
@@ -119,6 +119,9 @@
     drava_regs u_regs (
         .clk             (clk),
         .core_reset      (core_reset),
+`ifdef DRAVA_LOW_POWER
+        .scan_en         (scan_en),
+`endif
         .request         (request),
         .request_address (request_address),
         .request_write   (request_write),
@@ -162,6 +165,10 @@
     drava_fifo #(
         .WIDTH (162),
         .DEPTH (2)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_jobs (
         .clk       (clk),
         .reset     (core_reset),
@@ -172,6 +179,10 @@
         .out_ready (queue_pop),
         .out_data  (queue_entry),
         .empty     ()
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     // builder clock
@@ -200,6 +211,9 @@
         .clk         (clk),
         .core_reset  (core_reset),
         .rst_async_n (rst_async_n),
+`ifdef DRAVA_LOW_POWER
+        .scan_en     (scan_en),
+`endif
         .col_valid   (col_valid),
         .col_ready   (col_ready),
         .col_data    (col_data),
@@ -252,6 +266,9 @@
     drava_builder u_builder (
         .clk            (builder_clk),
         .core_reset     (core_reset),
+`ifdef DRAVA_LOW_POWER
+        .scan_en        (scan_en),
+`endif
         .clock_enable   (builder_enable),
         .job_valid      (queue_valid),
         .job_pop        (queue_pop),
@@ -306,6 +323,9 @@
     ) u_scaler (
         .clk        (builder_clk),
         .core_reset (core_reset),
+`ifdef DRAVA_LOW_POWER
+        .scan_en    (scan_en),
+`endif
         .in_valid   (scale_valid),
         .in_mvx     (scale_mvx),
         .in_mvy     (scale_mvy),
--- a/rtl/drava_builder.v
+++ b/rtl/drava_builder.v
@@ -1,6 +1,9 @@
 module drava_builder (
     input          clk,
     input          core_reset,
+`ifdef DRAVA_LOW_POWER
+    input          scan_en,
+`endif
     output         clock_enable,
 
     input          job_valid,
@@ -535,9 +538,24 @@
         end
     end
 
+`ifdef DRAVA_LOW_POWER
+    wire buffer_clk;
+
+    drava_clock_gate u_buffer_gate (
+        .clk       (clk),
+        .enable    (entry_valid & entry_ready),
+        .scan_en   (scan_en),
+        .gated_clk (buffer_clk)
+    );
+
+`endif
     generate
         for (k = 0; k < 8; k = k + 1) begin : buffer
+`ifdef DRAVA_LOW_POWER
+            always @(posedge buffer_clk) begin
+`else
             always @(posedge clk) begin
+`endif
                 if (entry_valid & entry_ready) begin
                     buffer_entry[k] <= entry_data[34*k+33:34*k];
                 end
@@ -668,6 +686,10 @@
     drava_fifo #(
         .WIDTH (49),
         .DEPTH (4)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_items (
         .clk       (clk),
         .reset     (core_reset),
@@ -678,6 +700,10 @@
         .out_ready (it_ready),
         .out_data  (queue_out),
         .empty     (queue_empty)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     assign queue_pop = it_valid & it_ready;
--- a/rtl/drava_col_store.v
+++ b/rtl/drava_col_store.v
@@ -2,6 +2,9 @@
     input          clk,
     input          core_reset,
     input          rst_async_n,
+`ifdef DRAVA_LOW_POWER
+    input          scan_en,
+`endif
 
     input          col_valid,
     output         col_ready,
@@ -49,6 +52,10 @@
     drava_fifo #(
         .WIDTH (44),
         .DEPTH (4)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_fill (
         .clk       (clk),
         .reset     (core_reset),
@@ -59,6 +66,10 @@
         .out_ready (fill_write),
         .out_data  (fill_head),
         .empty     (fill_empty)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     // group registers
@@ -96,7 +107,20 @@
         end
     end
 
+`ifdef DRAVA_LOW_POWER
+    wire index_clk;
+
+    drava_clock_gate u_index_gate (
+        .clk       (clk),
+        .enable    (group_valid & group_ready),
+        .scan_en   (scan_en),
+        .gated_clk (index_clk)
+    );
+
+    always @(posedge index_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (group_valid & group_ready) begin
             lane_index <= group_index;
         end
@@ -176,6 +200,17 @@
     reg [7:0]  macro_address [0:3];
     reg [33:0] macro_wdata;
 
+`ifdef DRAVA_LOW_POWER
+    wire pins_clk;
+
+    drava_clock_gate u_pins_gate (
+        .clk       (clk),
+        .enable    ((|bank_read) | fill_write),
+        .scan_en   (scan_en),
+        .gated_clk (pins_clk)
+    );
+
+`endif
     generate
         for (b = 0; b < 4; b = b + 1) begin : pins
             always @(posedge clk) begin
@@ -188,7 +223,11 @@
                 end
             end
 
+`ifdef DRAVA_LOW_POWER
+            always @(posedge pins_clk) begin
+`else
             always @(posedge clk) begin
+`endif
                 if (bank_read[b]) begin
                     macro_address[b] <= bank_address[b];
                 end else if (fill_write & (fill_bank == b)) begin
@@ -198,7 +237,11 @@
         end
     endgenerate
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge pins_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (fill_write) begin
             macro_wdata <= fill_head[33:0];
         end
@@ -209,8 +252,23 @@
 
     generate
         for (b = 0; b < 4; b = b + 1) begin : macro
+`ifdef DRAVA_LOW_POWER
+            wire sram_clk;
+
+            drava_clock_gate u_sram_gate (
+                .clk       (clk),
+                .enable    (macro_enable[b]),
+                .scan_en   (scan_en),
+                .gated_clk (sram_clk)
+            );
+
+`endif
             drava_sram_256x34 u_sram (
+`ifdef DRAVA_LOW_POWER
+                .clk   (sram_clk),
+`else
                 .clk   (clk),
+`endif
                 .ce    (macro_enable[b]),
                 .we    (macro_write[b]),
                 .addr  (macro_address[b]),
@@ -223,9 +281,24 @@
     // capture of returned entries
     reg [33:0] lane_entry [0:7];
 
+`ifdef DRAVA_LOW_POWER
+    wire entry_clk;
+
+    drava_clock_gate u_entry_gate (
+        .clk       (clk),
+        .enable    (|served_read),
+        .scan_en   (scan_en),
+        .gated_clk (entry_clk)
+    );
+
+`endif
     generate
         for (k = 0; k < 8; k = k + 1) begin : capture
+`ifdef DRAVA_LOW_POWER
+            always @(posedge entry_clk) begin
+`else
             always @(posedge clk) begin
+`endif
                 if (served_read[k]) begin
                     lane_entry[k] <= bank_rdata[lane_bank[k]];
                 end
--- a/rtl/drava_cost.v
+++ b/rtl/drava_cost.v
@@ -1,6 +1,9 @@
 module drava_cost (
     input         clk,
     input         core_reset,
+`ifdef DRAVA_LOW_POWER
+    input         scan_en,
+`endif
 
     input         job_fire,
     input         job_parity,
@@ -27,7 +30,20 @@
     reg [5:0]  context_tag [0:1];
     reg [16:0] context_rate [0:1];
 
+`ifdef DRAVA_LOW_POWER
+    wire context_clk;
+
+    drava_clock_gate u_context_gate (
+        .clk       (clk),
+        .enable    (job_fire),
+        .scan_en   (scan_en),
+        .gated_clk (context_clk)
+    );
+
+    always @(posedge context_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (job_fire) begin
             context_tag[~job_parity] <= job_tag;
             context_rate[~job_parity] <= {job_both_valid, job_lambda};
@@ -91,7 +107,20 @@
     assign candidate_done = last_pipe[1];
     assign finish = end_pipe[1];
 
+`ifdef DRAVA_LOW_POWER
+    wire best_clk;
+
+    drava_clock_gate u_best_gate (
+        .clk       (clk),
+        .enable    (core_reset | finish | candidate_done),
+        .scan_en   (scan_en),
+        .gated_clk (best_clk)
+    );
+
+    always @(posedge best_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (core_reset | finish) begin
             best_umve_index <= 6'd0;
             best_umve_cost <= 24'hffffff;
@@ -117,6 +146,10 @@
     drava_fifo #(
         .WIDTH (64),
         .DEPTH (2)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_result_fifo (
         .clk       (clk),
         .reset     (core_reset),
@@ -127,6 +160,10 @@
         .out_ready (result_ready),
         .out_data  (result_data),
         .empty     ()
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     assign result_pop = result_valid & result_ready;
--- a/rtl/drava_fifo.v
+++ b/rtl/drava_fifo.v
@@ -1,6 +1,10 @@
 module drava_fifo #(
     parameter WIDTH = 8,
     parameter DEPTH = 4
+`ifdef DRAVA_LOW_POWER
+    ,
+    parameter ENTRY_GATE = 0
+`endif
 ) (
     input              clk,
     input              reset,
@@ -11,6 +15,10 @@
     input              out_ready,
     output [WIDTH-1:0] out_data,
     output             empty
+`ifdef DRAVA_LOW_POWER
+    ,
+    input              scan_en
+`endif
 );
 
     localparam POINTER_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : 4;
@@ -30,7 +38,27 @@
     assign push = in_valid & in_ready;
     assign pop = out_valid & out_ready;
 
+`ifdef DRAVA_LOW_POWER
+    // entries gate
+    wire entry_clk;
+
+    generate
+        if (ENTRY_GATE) begin : g_entry_gate
+            drava_clock_gate u_entry_gate (
+                .clk       (clk),
+                .enable    (push),
+                .scan_en   (scan_en),
+                .gated_clk (entry_clk)
+            );
+        end else begin : g_entry_free
+            assign entry_clk = clk;
+        end
+    endgenerate
+
+    always @(posedge entry_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (push) begin
             entries[write_pointer] <= in_data;
         end
--- a/rtl/drava_predictor.v
+++ b/rtl/drava_predictor.v
@@ -128,6 +128,9 @@
     drava_window_store u_window_store (
         .clk                   (clk),
         .core_reset            (core_reset),
+`ifdef DRAVA_LOW_POWER
+        .scan_en               (scan_en),
+`endif
         .window_push           (win_valid & window_ready_internal),
         .window_accept         (window_accept),
         .window_fill_address   (win_addr),
@@ -266,6 +269,9 @@
     drava_cost u_cost (
         .clk              (clk),
         .core_reset       (core_reset),
+`ifdef DRAVA_LOW_POWER
+        .scan_en          (scan_en),
+`endif
         .job_fire         (job_fire),
         .job_parity       (job_parity),
         .job_tag          (js_tag),
--- a/rtl/drava_regs.v
+++ b/rtl/drava_regs.v
@@ -1,6 +1,9 @@
 module drava_regs (
     input             clk,
     input             core_reset,
+`ifdef DRAVA_LOW_POWER
+    input             scan_en,
+`endif
 
     input             request,
     input      [11:0] request_address,
@@ -66,6 +69,18 @@
         end
     end
 
+`ifdef DRAVA_LOW_POWER
+    // gate of the job count, register writes and responses
+    wire register_clk;
+
+    drava_clock_gate u_register_gate (
+        .clk       (clk),
+        .enable    (core_reset | execute | job_done),
+        .scan_en   (scan_en),
+        .gated_clk (register_clk)
+    );
+
+`endif
     // job accounting
     reg [2:0]  jobs_open;
     reg [31:0] job_count;
@@ -81,7 +96,11 @@
         end
     end
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge register_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (core_reset) begin
             job_count <= 32'd0;
         end else if (job_done) begin
@@ -133,7 +152,22 @@
     reg [5:0]  dist3;
     reg [13:0] recip [1:63];
 
+`ifdef DRAVA_LOW_POWER
+    // the table's gate opens on every executed access, not on its decoded write, so that no path from the held
+    // address and data of the fabric side reaches a gate enable
+    wire recip_clk;
+
+    drava_clock_gate u_recip_gate (
+        .clk       (clk),
+        .enable    (core_reset | execute),
+        .scan_en   (scan_en),
+        .gated_clk (recip_clk)
+    );
+
+    always @(posedge register_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (core_reset) begin
             lambda_value <= 16'd0;
             dist1 <= 6'd0;
@@ -154,7 +188,11 @@
     genvar d;
     generate
         for (d = 1; d < 64; d = d + 1) begin : table_entry
+`ifdef DRAVA_LOW_POWER
+            always @(posedge recip_clk) begin
+`else
             always @(posedge clk) begin
+`endif
                 if (core_reset) begin
                     recip[d] <= 14'd0;
                 end else if (write_recip & ~recip_refused & (recip_slot == d)) begin
@@ -210,7 +248,11 @@
                      : select_recip ? {18'd0, recip_read}
                      : 32'd0;
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge register_clk) begin
+`else
     always @(posedge clk) begin
+`endif
         if (execute) begin
             response_rdata <= read_data;
             response_error <= write_recip & recip_refused;
--- a/rtl/drava_scaler.v
+++ b/rtl/drava_scaler.v
@@ -3,6 +3,9 @@
 ) (
     input                      clk,
     input                      core_reset,
+`ifdef DRAVA_LOW_POWER
+    input                      scan_en,
+`endif
     input                      in_valid,
     input      [15:0]          in_mvx,
     input      [15:0]          in_mvy,
@@ -15,8 +18,15 @@
     output                     busy
 );
 
+`ifdef DRAVA_LOW_POWER
+    wire [3:0] stage_clk;
+
+`endif
     drava_scaler_component u_x (
         .clk    (clk),
+`ifdef DRAVA_LOW_POWER
+        .stage_clk (stage_clk),
+`endif
         .load   (in_valid),
         .mv     (in_mvx),
         .ratio  (in_ratio),
@@ -25,6 +35,9 @@
 
     drava_scaler_component u_y (
         .clk    (clk),
+`ifdef DRAVA_LOW_POWER
+        .stage_clk (stage_clk),
+`endif
         .load   (in_valid),
         .mv     (in_mvy),
         .ratio  (in_ratio),
@@ -38,6 +51,26 @@
     reg [TAG_WIDTH-1:0] tag_stage3;
     reg [TAG_WIDTH-1:0] tag_stage4;
 
+`ifdef DRAVA_LOW_POWER
+    // stage gates, each opened by the valid of the stage before
+    // the stages after the first hold between items instead of shifting, and nothing reads them but under out_valid
+    wire [3:0] stage_enable;
+
+    assign stage_enable = {valid_stage[2:0], in_valid};
+
+    genvar stage;
+    generate
+        for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
+            drava_clock_gate u_stage_gate (
+                .clk       (clk),
+                .enable    (stage_enable[stage]),
+                .scan_en   (scan_en),
+                .gated_clk (stage_clk[stage])
+            );
+        end
+    endgenerate
+
+`endif
     always @(posedge clk) begin
         if (core_reset) begin
             valid_stage <= 4'd0;
@@ -46,6 +79,25 @@
         end
     end
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge stage_clk[0]) begin
+        if (in_valid) begin
+            tag_stage1 <= in_tag;
+        end
+    end
+
+    always @(posedge stage_clk[1]) begin
+        tag_stage2 <= tag_stage1;
+    end
+
+    always @(posedge stage_clk[2]) begin
+        tag_stage3 <= tag_stage2;
+    end
+
+    always @(posedge stage_clk[3]) begin
+        tag_stage4 <= tag_stage3;
+    end
+`else
     always @(posedge clk) begin
         if (in_valid) begin
             tag_stage1 <= in_tag;
@@ -54,6 +106,7 @@
         tag_stage3 <= tag_stage2;
         tag_stage4 <= tag_stage3;
     end
+`endif
 
     assign out_valid = valid_stage[3];
     assign out_tag = tag_stage4;
--- a/rtl/drava_scaler_component.v
+++ b/rtl/drava_scaler_component.v
@@ -1,5 +1,8 @@
 module drava_scaler_component (
     input             clk,
+`ifdef DRAVA_LOW_POWER
+    input      [3:0]  stage_clk,
+`endif
     input             load,
     input      [15:0] mv,
     input      [20:0] ratio,
@@ -12,7 +15,11 @@
     reg [14:0] magnitude_bits;
     reg [20:0] ratio_in;
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge stage_clk[0]) begin
+`else
     always @(posedge clk) begin
+`endif
         if (load) begin
             negative <= mv[15];
             magnitude_bits <= mv[15] ? ~mv[14:0] : mv[14:0];
@@ -102,7 +109,11 @@
     reg [36:0] carry_saved;
     reg        negative_saved;
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge stage_clk[1]) begin
+`else
     always @(posedge clk) begin
+`endif
         sum_saved <= tree_sum;
         carry_saved <= tree_carry;
         negative_saved <= negative;
@@ -116,7 +127,11 @@
     reg [22:0] rounded;
     reg        negative_rounded;
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge stage_clk[2]) begin
+`else
     always @(posedge clk) begin
+`endif
         rounded <= product[36:14];
         negative_rounded <= negative_saved;
     end
@@ -130,7 +145,11 @@
     assign negative_overflow = (|rounded[22:16]) | (rounded[15] & (|rounded[14:0]));
     assign negated = ~rounded[15:0] + 16'd1;
 
+`ifdef DRAVA_LOW_POWER
+    always @(posedge stage_clk[3]) begin
+`else
     always @(posedge clk) begin
+`endif
         if (negative_rounded) begin
             scaled <= negative_overflow ? 16'h8000 : negated;
         end else begin
--- a/rtl/drava_window_store.v
+++ b/rtl/drava_window_store.v
@@ -1,6 +1,9 @@
 module drava_window_store (
     input          clk,
     input          core_reset,
+`ifdef DRAVA_LOW_POWER
+    input          scan_en,
+`endif
 
     input          window_push,
     output         window_accept,
@@ -36,6 +39,10 @@
     drava_fifo #(
         .WIDTH (138),
         .DEPTH (4)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_window_fifo (
         .clk       (clk),
         .reset     (core_reset),
@@ -46,11 +53,19 @@
         .out_ready (window_write),
         .out_data  (window_head),
         .empty     (window_empty)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     drava_fifo #(
         .WIDTH (136),
         .DEPTH (4)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .ENTRY_GATE (1)
+`endif
     ) u_original_fifo (
         .clk       (clk),
         .reset     (core_reset),
@@ -61,6 +76,10 @@
         .out_ready (original_write),
         .out_data  (original_head),
         .empty     (original_empty)
+`ifdef DRAVA_LOW_POWER
+        ,
+        .scan_en   (scan_en)
+`endif
     );
 
     // head beat goes in when its bank pair is not read; none in reset, so beats in flight are dropped
@@ -81,8 +100,23 @@
             assign write_here = window_write & (window_head[131] == INDEX[1]) & (window_head[128] == INDEX[0]);
             assign address = read_here ? (INDEX[0] ? read_address_odd : read_address_even) : {window_head[137:132], window_head[130:129]};
 
+`ifdef DRAVA_LOW_POWER
+            wire sram_clk;
+
+            drava_clock_gate u_sram_gate (
+                .clk       (clk),
+                .enable    (read_here | write_here),
+                .scan_en   (scan_en),
+                .gated_clk (sram_clk)
+            );
+
+`endif
             drava_sram_256x128 u_sram (
+`ifdef DRAVA_LOW_POWER
+                .clk   (sram_clk),
+`else
                 .clk   (clk),
+`endif
                 .ce    (read_here | write_here),
                 .we    (write_here),
                 .addr  (address),
@@ -93,8 +127,23 @@
     endgenerate
 
     // original bank
+`ifdef DRAVA_LOW_POWER
+    wire original_sram_clk;
+
+    drava_clock_gate u_original_sram_gate (
+        .clk       (clk),
+        .enable    (original_enable | original_write),
+        .scan_en   (scan_en),
+        .gated_clk (original_sram_clk)
+    );
+
+`endif
     drava_sram_256x128 u_original_sram (
+`ifdef DRAVA_LOW_POWER
+        .clk   (original_sram_clk),
+`else
         .clk   (clk),
+`endif
         .ce    (original_enable | original_write),
         .we    (original_write),
         .addr  (original_enable ? original_address : original_head[135:128]),
