// interpolation lanes for the whole build, 8 unless the DRAVA_LANES define sets 4
`ifndef DRAVA_LANES
`define DRAVA_LANES 8
`endif

module drava #(
    parameter LANES = `DRAVA_LANES
) (
    input          clk,
    input          rst_n,

    input          job_valid,
    output         job_ready,
    input  [127:0] job_data,

    input          col_valid,
    output         col_ready,
    input  [63:0]  col_data,

    input          win_valid,
    output         win_ready,
    input  [9:0]   win_addr,
    input  [127:0] win_data,

    input          org_valid,
    output         org_ready,
    input  [7:0]   org_addr,
    input  [127:0] org_data,

    output         res_valid,
    input          res_ready,
    output [63:0]  res_data,

    input          hclk,
    input          hresetn,
    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output         ahb_hreadyout,
    output         ahb_hresp,
    output [31:0]  ahb_hrdata,

    input          scan_en,
    input          test_mode,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // lane count check
    // any lane count but 4 or 8 names a module that does not exist, so elaboration stops
    generate
        if ((LANES != 4) && (LANES != 8)) begin : lanes_check
            drava_lanes_must_be_4_or_8 u_lanes_check ();
        end
    endgenerate

    assign scan_out = 8'd0;

    // core reset
    // an ordinary flop after the synchronizer, so the reset reaches core logic, SRAM enables and clock-gate enables only at a clock edge
    wire rst_async_n;
    reg  core_reset;

    drava_reset_sync u_reset_sync (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .rst_async_n (rst_async_n)
    );

    always @(posedge clk) begin
        core_reset <= ~rst_async_n;
    end

    // the register crossing stays in reset until twelve cycles after the core, 10 ns at 1.2 ghz: three hclk periods for
    // the fabric side to see the reset, one of them for metastability, and three cycles of the request synchronizer,
    // so that a request raised before the fabric side saw the reset reaches the core while it still cannot arm
    reg [3:0] crossing_count;
    reg       crossing_reset;

    always @(posedge clk) begin
        if (core_reset) begin
            crossing_count <= 4'd0;
            crossing_reset <= 1'b1;
        end else if (crossing_reset) begin
            crossing_count <= crossing_count + 4'd1;
            crossing_reset <= (crossing_count != 4'd11);
        end
    end

    // register file and its crossing
    wire        request;
    wire [11:0] request_address;
    wire        request_write;
    wire [31:0] request_wdata;
    wire        acknowledge;
    wire [31:0] response_rdata;
    wire        response_error;
    wire        register_claim;
    wire        job_accept;
    wire        job_done;
    wire        fetch_conflict;
    wire [15:0] lambda;
    wire [17:0] col_dist;
    wire [5:0]  recip_index;
    wire [13:0] recip_value;

    drava_ahb_slave u_ahb (
        .hclk            (hclk),
        .hresetn         (hresetn),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp),
        .ahb_hrdata      (ahb_hrdata),
        .core_reset      (crossing_reset),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata)
    );

    drava_regs u_regs (
        .clk             (clk),
        .core_reset      (core_reset),
        .crossing_reset  (crossing_reset),
`ifdef DRAVA_LOW_POWER
        .scan_en         (scan_en),
`endif
        .request         (request),
        .request_address (request_address),
        .request_write   (request_write),
        .request_wdata   (request_wdata),
        .acknowledge     (acknowledge),
        .response_rdata  (response_rdata),
        .response_error  (response_error),
        .claim_next      (register_claim),
        .job_accept      (job_accept),
        .job_done        (job_done),
        .fetch_conflict  (fetch_conflict),
        .lambda          (lambda),
        .col_dist        (col_dist),
        .recip_index     (recip_index),
        .recip_value     (recip_value)
    );

    // job queue, with lambda and distances captured at acceptance
    // job_ready comes from a flop, gated only by the asynchronous reset, and is low in every cycle where a register access executes
    wire         queue_valid;
    wire         queue_pop;
    wire [161:0] queue_entry;
    reg  [1:0]   queue_count;
    reg          queue_open;
    wire [1:0]   queue_count_next;

    assign job_ready = rst_async_n & queue_open;
    assign job_accept = job_valid & queue_open;
    assign queue_count_next = queue_count + {1'b0, job_accept} - {1'b0, queue_pop};

    always @(posedge clk) begin
        if (core_reset) begin
            queue_count <= 2'd0;
            queue_open <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            queue_open <= (queue_count_next != 2'd2) & ~register_claim;
        end
    end

    drava_fifo #(
        .WIDTH (162),
        .DEPTH (2)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_jobs (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (job_accept),
        .in_ready  (),
        .in_data   ({col_dist, lambda, job_data}),
        .out_valid (queue_valid),
        .out_ready (queue_pop),
        .out_data  (queue_entry),
        .empty     ()
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    // builder clock
    wire builder_clk;
    wire builder_enable;

    drava_clock_gate u_builder_gate (
        .clk       (clk),
        .enable    (builder_enable | core_reset),
        .scan_en   (scan_en),
        .gated_clk (builder_clk)
    );

    // collocated store
    wire         fill_hold;
    wire         fill_empty;
    wire         group_valid;
    wire         group_ready;
    wire [7:0]   group_mask;
    wire [79:0]  group_index;
    wire         entry_valid;
    wire         entry_ready;
    wire [271:0] entry_data;

    drava_col_store u_col_store (
        .clk         (clk),
        .core_reset  (core_reset),
        .rst_async_n (rst_async_n),
`ifdef DRAVA_LOW_POWER
        .scan_en     (scan_en),
`endif
        .col_valid   (col_valid),
        .col_ready   (col_ready),
        .col_data    (col_data),
        .fill_hold   (fill_hold),
        .fill_empty  (fill_empty),
        .group_valid (group_valid),
        .group_ready (group_ready),
        .group_mask  (group_mask),
        .group_index (group_index),
        .entry_valid (entry_valid),
        .entry_ready (entry_ready),
        .entry_data  (entry_data),
        .fetch_conflict (fetch_conflict)
    );

    // builder and scaler
    wire        js_valid;
    wire        js_ready;
    wire [5:0]  js_tag;
    wire [1:0]  js_wcode;
    wire [1:0]  js_hcode;
    wire [2:0]  js_org_x;
    wire [2:0]  js_org_y;
    wire [9:0]  js_tile_x;
    wire [9:0]  js_tile_y;
    wire [15:0] js_lambda;
    wire        js_both_valid;
    wire        it_valid;
    wire        it_ready;
    wire [1:0]  it_kind;
    wire [5:0]  it_cand;
    wire [2:0]  it_sbx;
    wire [2:0]  it_sby;
    wire        it_first;
    wire        it_last;
    wire [15:0] it_mvx;
    wire [15:0] it_mvy;
    wire        it_no_temporal;
    wire        scale_valid;
    wire [15:0] scale_mvx;
    wire [15:0] scale_mvy;
    wire [20:0] scale_ratio;
    wire [33:0] scale_tag;
    wire        scaled_valid;
    wire [15:0] scaled_mvx;
    wire [15:0] scaled_mvy;
    wire [33:0] scaled_tag;
    wire        scaler_busy;

    drava_builder u_builder (
        .clk            (builder_clk),
        .core_reset     (core_reset),
`ifdef DRAVA_LOW_POWER
        .scan_en        (scan_en),
`endif
        .clock_enable   (builder_enable),
        .job_valid      (queue_valid),
        .job_pop        (queue_pop),
        .job_entry      (queue_entry),
        .fill_empty     (fill_empty),
        .job_waiting    (fill_hold),
        .recip_index    (recip_index),
        .recip_value    (recip_value),
        .js_valid       (js_valid),
        .js_ready       (js_ready),
        .js_tag         (js_tag),
        .js_wcode       (js_wcode),
        .js_hcode       (js_hcode),
        .js_org_x       (js_org_x),
        .js_org_y       (js_org_y),
        .js_tile_x      (js_tile_x),
        .js_tile_y      (js_tile_y),
        .js_lambda      (js_lambda),
        .js_both_valid  (js_both_valid),
        .it_valid       (it_valid),
        .it_ready       (it_ready),
        .it_kind        (it_kind),
        .it_cand        (it_cand),
        .it_sbx         (it_sbx),
        .it_sby         (it_sby),
        .it_first       (it_first),
        .it_last        (it_last),
        .it_mvx         (it_mvx),
        .it_mvy         (it_mvy),
        .it_no_temporal (it_no_temporal),
        .group_valid    (group_valid),
        .group_ready    (group_ready),
        .group_mask     (group_mask),
        .group_index    (group_index),
        .entry_valid    (entry_valid),
        .entry_ready    (entry_ready),
        .entry_data     (entry_data),
        .scale_valid    (scale_valid),
        .scale_mvx      (scale_mvx),
        .scale_mvy      (scale_mvy),
        .scale_ratio    (scale_ratio),
        .scale_tag      (scale_tag),
        .scaled_valid   (scaled_valid),
        .scaled_mvx     (scaled_mvx),
        .scaled_mvy     (scaled_mvy),
        .scaled_tag     (scaled_tag),
        .scaler_busy    (scaler_busy)
    );

    drava_scaler #(
        .TAG_WIDTH (34)
    ) u_scaler (
        .clk        (builder_clk),
        .core_reset (core_reset),
`ifdef DRAVA_LOW_POWER
        .scan_en    (scan_en),
`endif
        .in_valid   (scale_valid),
        .in_mvx     (scale_mvx),
        .in_mvy     (scale_mvy),
        .in_ratio   (scale_ratio),
        .in_tag     (scale_tag),
        .out_valid  (scaled_valid),
        .out_mvx    (scaled_mvx),
        .out_mvy    (scaled_mvy),
        .out_tag    (scaled_tag),
        .busy       (scaler_busy)
    );

    // interpolation, SATD and cost
    drava_predictor #(
        .LANES (LANES)
    ) u_predictor (
        .clk            (clk),
        .core_reset     (core_reset),
        .rst_async_n    (rst_async_n),
        .scan_en        (scan_en),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_addr       (win_addr),
        .win_data       (win_data),
        .org_valid      (org_valid),
        .org_ready      (org_ready),
        .org_addr       (org_addr),
        .org_data       (org_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .js_valid       (js_valid),
        .js_ready       (js_ready),
        .js_tag         (js_tag),
        .js_wcode       (js_wcode),
        .js_hcode       (js_hcode),
        .js_org_x       (js_org_x),
        .js_org_y       (js_org_y),
        .js_tile_x      (js_tile_x),
        .js_tile_y      (js_tile_y),
        .js_lambda      (js_lambda),
        .js_both_valid  (js_both_valid),
        .it_valid       (it_valid),
        .it_ready       (it_ready),
        .it_kind        (it_kind),
        .it_cand        (it_cand),
        .it_sbx         (it_sbx),
        .it_sby         (it_sby),
        .it_first       (it_first),
        .it_last        (it_last),
        .it_mvx         (it_mvx),
        .it_mvy         (it_mvy),
        .it_no_temporal (it_no_temporal),
        .fills_idle     (),
        .job_done       (job_done)
    );

endmodule
