module drava_predictor #(
    parameter LANES = 8
) (
    input          clk,
    input          core_reset,
    input          rst_async_n,
    input          scan_en,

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

    input          js_valid,
    output         js_ready,
    input  [5:0]   js_tag,
    input  [1:0]   js_wcode,
    input  [1:0]   js_hcode,
    input  [2:0]   js_org_x,
    input  [2:0]   js_org_y,
    input  [9:0]   js_tile_x,
    input  [9:0]   js_tile_y,
    input  [15:0]  js_lambda,
    input          js_both_valid,

    input          it_valid,
    output         it_ready,
    input  [1:0]   it_kind,
    input  [5:0]   it_cand,
    input  [2:0]   it_sbx,
    input  [2:0]   it_sby,
    input          it_first,
    input          it_last,
    input  [15:0]  it_mvx,
    input  [15:0]  it_mvy,
    input          it_no_temporal,

    output         fills_idle,
    output         job_done
);

    localparam SEGMENT_BITS = (LANES + 7) * 8;
    localparam SELECT_BITS = (LANES == 8) ? 1 : 2;

    // other lane counts split 4x4 blocks across strips, so they have no module
    generate
        if ((LANES != 4) && (LANES != 8)) begin : g_lanes_check
            drava_lanes_must_be_4_or_8 u_lanes_check ();
        end
    endgenerate

    wire                    lane_clk;
    wire                    job_idle;
    wire                    job_parity;
    wire                    slot_free;
    wire                    job_startable;
    wire                    job_fire;
    wire                    window_accept;
    wire                    window_empty;
    wire                    original_accept;
    wire                    original_empty;
    wire                    window_ready_internal;
    wire                    original_ready_internal;
    wire                    item_ready;
    wire                    result_valid;
    wire                    sequencer_busy;
    wire                    satd_busy;

    wire                    read_enable;
    wire                    read_parity;
    wire [7:0]              read_address_even;
    wire [7:0]              read_address_odd;
    wire                    capture_parity;
    wire                    swap_words;
    wire [3:0]              rotate_offset;
    wire [1:0]              fraction_x;
    wire [1:0]              fraction_y;
    wire                    original_enable;
    wire [7:0]              original_address;
    wire [SELECT_BITS-1:0]  original_select;
    wire [511:0]            window_words;
    wire [127:0]            original_word;
    wire [SEGMENT_BITS-1:0] segment;
    wire [LANES*16-1:0]     row_sums;
    wire [LANES*8-1:0]      predicted;

    wire                    tag_valid;
    wire                    tag_end;
    wire                    tag_group_end;
    wire                    tag_first;
    wire                    tag_last;
    wire                    tag_temporal;
    wire [5:0]              tag_candidate;
    wire                    tag_no_temporal;
    wire                    tag_job;

    wire                    cost_end;
    wire                    cost_last;
    wire                    cost_temporal;
    wire [5:0]              cost_candidate;
    wire                    cost_no_temporal;
    wire                    cost_job;
    wire [22:0]             total;

    // job start and fill flow control
    assign job_startable = js_valid & job_idle & slot_free;
    assign job_fire = job_startable & window_empty & original_empty;
    assign window_ready_internal = window_accept & ~job_startable & ~core_reset;
    assign original_ready_internal = original_accept & ~job_startable & ~core_reset;
    assign fills_idle = window_empty & original_empty;

    // port handshakes close as soon as reset is asserted; the internal ones and every push stay off the
    // asynchronous reset, which reaches no register input
    assign js_ready = job_idle & slot_free & window_empty & original_empty;
    assign it_ready = item_ready;
    assign win_ready = rst_async_n & window_ready_internal;
    assign org_ready = rst_async_n & original_ready_internal;
    assign res_valid = rst_async_n & result_valid;

    drava_window_store u_window_store (
        .clk                   (clk),
        .core_reset            (core_reset),
`ifdef DRAVA_LOW_POWER
        .scan_en               (scan_en),
`endif
        .window_push           (win_valid & window_ready_internal),
        .window_accept         (window_accept),
        .window_fill_address   (win_addr),
        .window_fill_data      (win_data),
        .window_empty          (window_empty),
        .original_push         (org_valid & original_ready_internal),
        .original_accept       (original_accept),
        .original_fill_address (org_addr),
        .original_fill_data    (org_data),
        .original_empty        (original_empty),
        .read_enable           (read_enable),
        .read_parity           (read_parity),
        .read_address_even     (read_address_even),
        .read_address_odd      (read_address_odd),
        .window_words          (window_words),
        .original_enable       (original_enable),
        .original_address      (original_address),
        .original_word         (original_word)
    );

    drava_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (clk),
        .core_reset        (core_reset),
        .job_fire          (job_fire),
        .job_width_code    (js_wcode),
        .job_height_code   (js_hcode),
        .job_original_x    (js_org_x),
        .job_original_y    (js_org_y),
        .job_tile_x        (js_tile_x[6:0]),
        .job_tile_y        (js_tile_y[6:0]),
        .job_idle          (job_idle),
        .job_parity        (job_parity),
        .item_valid        (it_valid),
        .item_ready        (item_ready),
        .item_kind         (it_kind),
        .item_candidate    (it_cand),
        .item_block_x      (it_sbx),
        .item_block_y      (it_sby),
        .item_first        (it_first),
        .item_last         (it_last),
        .item_mv_x         (it_mvx[8:0]),
        .item_mv_y         (it_mvy[8:0]),
        .item_no_temporal  (it_no_temporal),
        .read_enable       (read_enable),
        .read_parity       (read_parity),
        .read_address_even (read_address_even),
        .read_address_odd  (read_address_odd),
        .capture_parity    (capture_parity),
        .swap_words        (swap_words),
        .rotate_offset     (rotate_offset),
        .fraction_x        (fraction_x),
        .fraction_y        (fraction_y),
        .original_enable   (original_enable),
        .original_address  (original_address),
        .original_select   (original_select),
        .tag_valid         (tag_valid),
        .tag_end           (tag_end),
        .tag_group_end     (tag_group_end),
        .tag_first         (tag_first),
        .tag_last          (tag_last),
        .tag_temporal      (tag_temporal),
        .tag_candidate     (tag_candidate),
        .tag_no_temporal   (tag_no_temporal),
        .tag_job           (tag_job),
        .busy              (sequencer_busy)
    );

    // lanes and satd stop between jobs, open in reset
    drava_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (core_reset | sequencer_busy | satd_busy),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
    );

    drava_shuffle #(
        .LANES (LANES)
    ) u_shuffle (
        .clk            (lane_clk),
        .window_words   (window_words),
        .capture_parity (capture_parity),
        .swap_words     (swap_words),
        .rotate_offset  (rotate_offset),
        .segment        (segment)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            drava_hfilter u_hfilter (
                .clk            (lane_clk),
                .samples        (segment[lane*8 +: 64]),
                .fraction_ahead (fraction_x),
                .sum            (row_sums[lane*16 +: 16])
            );

            drava_vfilter u_vfilter (
                .clk            (lane_clk),
                .row_sum        (row_sums[lane*16 +: 16]),
                .fraction_ahead (fraction_y),
                .predicted      (predicted[lane*8 +: 8])
            );
        end
    endgenerate

    drava_satd #(
        .LANES (LANES)
    ) u_satd (
        .clk              (clk),
        .lane_clk         (lane_clk),
        .core_reset       (core_reset),
        .predicted        (predicted),
        .original_word    (original_word),
        .original_select  (original_select),
        .tag_valid        (tag_valid),
        .tag_end          (tag_end),
        .tag_group_end    (tag_group_end),
        .tag_first        (tag_first),
        .tag_last         (tag_last),
        .tag_temporal     (tag_temporal),
        .tag_candidate    (tag_candidate),
        .tag_no_temporal  (tag_no_temporal),
        .tag_job          (tag_job),
        .cost_end         (cost_end),
        .cost_last        (cost_last),
        .cost_temporal    (cost_temporal),
        .cost_candidate   (cost_candidate),
        .cost_no_temporal (cost_no_temporal),
        .cost_job         (cost_job),
        .total            (total),
        .busy             (satd_busy)
    );

    drava_cost u_cost (
        .clk              (clk),
        .core_reset       (core_reset),
`ifdef DRAVA_LOW_POWER
        .scan_en          (scan_en),
`endif
        .job_fire         (job_fire),
        .job_parity       (job_parity),
        .job_tag          (js_tag),
        .job_lambda       (js_lambda),
        .job_both_valid   (js_both_valid),
        .slot_free        (slot_free),
        .cost_end         (cost_end),
        .cost_last        (cost_last),
        .cost_temporal    (cost_temporal),
        .cost_candidate   (cost_candidate),
        .cost_no_temporal (cost_no_temporal),
        .cost_job         (cost_job),
        .total            (total),
        .result_valid     (result_valid),
        .result_ready     (res_ready),
        .result_data      (res_data),
        .job_done         (job_done)
    );

endmodule
