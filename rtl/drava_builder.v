module drava_builder (
    input          clk,
    input          core_reset,
`ifdef DRAVA_LOW_POWER
    input          scan_en,
`endif
    output         clock_enable,

    input          job_valid,
    output         job_pop,
    input  [161:0] job_entry,
    input          fill_empty,
    output         job_waiting,

    output [5:0]   recip_index,
    input  [13:0]  recip_value,

    output         js_valid,
    input          js_ready,
    output [5:0]   js_tag,
    output [1:0]   js_wcode,
    output [1:0]   js_hcode,
    output [2:0]   js_org_x,
    output [2:0]   js_org_y,
    output [9:0]   js_tile_x,
    output [9:0]   js_tile_y,
    output [15:0]  js_lambda,
    output         js_both_valid,

    output         it_valid,
    input          it_ready,
    output [1:0]   it_kind,
    output [5:0]   it_cand,
    output [2:0]   it_sbx,
    output [2:0]   it_sby,
    output         it_first,
    output         it_last,
    output [15:0]  it_mvx,
    output [15:0]  it_mvy,
    output         it_no_temporal,

    output         group_valid,
    input          group_ready,
    output [7:0]   group_mask,
    output [79:0]  group_index,
    input          entry_valid,
    output         entry_ready,
    input  [271:0] entry_data,

    output         scale_valid,
    output [15:0]  scale_mvx,
    output [15:0]  scale_mvy,
    output [20:0]  scale_ratio,
    output [33:0]  scale_tag,
    input          scaled_valid,
    input  [15:0]  scaled_mvx,
    input  [15:0]  scaled_mvy,
    input  [33:0]  scaled_tag,
    input          scaler_busy
);

    localparam PHASE_SETUP      = 3'd0;
    localparam PHASE_PRE        = 3'd1;
    localparam PHASE_PRE_DRAIN  = 3'd2;
    localparam PHASE_MAIN       = 3'd3;
    localparam PHASE_MAIN_DRAIN = 3'd4;
    localparam PHASE_END        = 3'd5;

    // job start
    // the collocated fill queue must be empty, so every beat accepted before the job has been written
    // once raised, js_valid holds even if a late fill beat enters the queue, because that beat came after the job
    reg  running;
    reg  start_offered;
    wire start;

    assign js_valid = ~running & job_valid & (fill_empty | start_offered);
    assign start = js_valid & js_ready;

    always @(posedge clk) begin
        if (core_reset | start) begin
            start_offered <= 1'b0;
        end else if (js_valid) begin
            start_offered <= 1'b1;
        end
    end
    assign job_pop = start;
    assign job_waiting = ~running & job_valid;

    assign js_tag = job_entry[5:0];
    assign js_wcode = job_entry[9:8];
    assign js_hcode = job_entry[11:10];
    assign js_org_x = job_entry[14:12];
    assign js_org_y = job_entry[17:15];
    assign js_tile_x = job_entry[27:18];
    assign js_tile_y = job_entry[37:28];
    assign js_lambda = job_entry[143:128];
    assign js_both_valid = job_entry[88] & job_entry[121];

    // job registers
    reg [1:0]  width_code;
    reg [1:0]  height_code;
    reg [9:0]  tile_x;
    reg [9:0]  tile_y;
    reg [8:0]  col_x;
    reg [8:0]  col_y;
    reg [15:0] base0_x;
    reg [15:0] base0_y;
    reg [15:0] base1_x;
    reg [15:0] base1_y;
    reg        base0_valid;
    reg        base1_valid;
    reg [5:0]  dist_cur;
    reg [17:0] col_dist;

    always @(posedge clk) begin
        if (core_reset) begin
            width_code <= 2'd0;
            height_code <= 2'd0;
            base0_valid <= 1'b0;
            base1_valid <= 1'b0;
        end else if (start) begin
            width_code <= job_entry[9:8];
            height_code <= job_entry[11:10];
            base0_valid <= job_entry[88];
            base1_valid <= job_entry[121];
        end
    end

    always @(posedge clk) begin
        if (start) begin
            tile_x <= job_entry[27:18];
            tile_y <= job_entry[37:28];
            col_x <= job_entry[46:38];
            col_y <= job_entry[55:47];
            base0_x <= job_entry[71:56];
            base0_y <= job_entry[87:72];
            base1_x <= job_entry[104:89];
            base1_y <= job_entry[120:105];
            dist_cur <= job_entry[127:122];
            col_dist <= job_entry[161:144];
        end
    end

    // block sizes and limits
    wire [2:0]  subblock_shift;
    wire [6:0]  block_width;
    wire [6:0]  block_height;
    wire [6:0]  umve_x_limit;
    wire [6:0]  umve_y_limit;
    wire [2:0]  column_mask;
    wire [2:0]  last_group;
    wire [2:0]  last_lane;

    assign subblock_shift = {1'b0, width_code} + {1'b0, height_code};
    assign block_width = 7'd8 << width_code;
    assign block_height = 7'd8 << height_code;
    assign umve_x_limit = 7'd124 - block_width;
    assign umve_y_limit = 7'd124 - block_height;
    assign column_mask = ~(3'b111 << width_code);
    assign last_group = (subblock_shift > 3'd3) ? ~(3'b111 << (subblock_shift - 3'd3)) : 3'd0;
    assign last_lane = (subblock_shift > 3'd2) ? 3'd7 : ~(3'b111 << subblock_shift);

    // reciprocal reads, ratios and temporal presence
    reg [2:0]  setup_count;
    reg [13:0] recip_saved;
    reg [16:0] partial_low;
    reg [16:0] partial_high;
    reg [20:0] ratio1;
    reg [20:0] ratio2;
    reg [20:0] ratio3;
    reg [4:0]  present;
    reg [9:0]  walk_x_plus;
    reg [9:0]  walk_x_minus;
    reg [9:0]  walk_y_plus;
    reg [9:0]  walk_y_minus;

    wire        setup_done;
    wire [16:0] product_low;
    wire [16:0] product_high;
    wire [19:0] recip_product;
    wire [20:0] ratio_product;

    // the reciprocal times dist_cur takes two cycles, split on the bits of dist_cur
    assign setup_done = (setup_count == 3'd5);
    assign recip_index = (setup_count == 3'd0) ? col_dist[5:0] : (setup_count == 3'd1) ? col_dist[11:6] : col_dist[17:12];
    assign product_low = recip_saved * dist_cur[2:0];
    assign product_high = recip_saved * dist_cur[5:3];
    assign recip_product = {3'd0, partial_low} + {partial_high, 3'd0};
    assign ratio_product = {recip_product, 1'b0};

    always @(posedge clk) begin
        if (core_reset) begin
            setup_count <= 3'd5;
        end else if (start) begin
            setup_count <= 3'd0;
        end else if (~setup_done) begin
            setup_count <= setup_count + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (setup_count < 3'd3) begin
            recip_saved <= recip_value;
        end
        if ((setup_count != 3'd0) & (setup_count < 3'd4)) begin
            partial_low <= product_low;
            partial_high <= product_high;
        end
        if (setup_count == 3'd2) begin
            ratio1 <= ratio_product;
        end
        if (setup_count == 3'd3) begin
            ratio2 <= ratio_product;
        end
        if (setup_count == 3'd4) begin
            ratio3 <= ratio_product;
        end
    end

    wire [9:0] col_x_end;
    wire [9:0] col_y_end;
    wire [4:0] present_next;

    assign col_x_end = {1'b0, col_x} + {3'd0, block_width};
    assign col_y_end = {1'b0, col_y} + {3'd0, block_height};
    assign present_next[0] = (col_x_end <= 10'd512) & (col_y_end <= 10'd512);
    assign present_next[1] = (col_x_end <= 10'd512) & (col_y_end <= 10'd504);
    assign present_next[2] = (col_x_end <= 10'd504) & (col_y_end <= 10'd512);
    assign present_next[3] = (col_x_end <= 10'd512) & (col_y >= 9'd8) & (col_y_end <= 10'd520);
    assign present_next[4] = (col_x >= 9'd8) & (col_x_end <= 10'd520) & (col_y_end <= 10'd512);

    always @(posedge clk) begin
        if (setup_count == 3'd0) begin
            walk_x_plus <= {1'b0, col_x} + 10'd8;
            walk_x_minus <= {1'b0, col_x} - 10'd8;
            walk_y_plus <= {1'b0, col_y} + 10'd8;
            walk_y_minus <= {1'b0, col_y} - 10'd8;
        end
    end

    // umve issue
    reg       umve_active;
    reg [5:0] umve_index;
    reg       umve_base;
    reg [2:0] umve_step;
    reg [1:0] umve_direction;

    reg [2:0] credits;
    wire      credit_ok;

    assign credit_ok = (credits < 3'd4);

    wire        umve_present;
    wire        umve_advance;
    wire        umve_reserve;
    wire [15:0] umve_distance;
    wire [15:0] umve_offset_x;
    wire [15:0] umve_offset_y;
    wire [15:0] umve_base_x;
    wire [15:0] umve_base_y;

    assign umve_present = umve_base ? base1_valid : base0_valid;
    assign umve_advance = umve_active & (~umve_present | credit_ok);
    assign umve_reserve = umve_advance & umve_present;
    assign umve_distance = 16'd1 << umve_step;
    assign umve_offset_x = (umve_direction == 2'd0) ? umve_distance : (umve_direction == 2'd1) ? -umve_distance : 16'd0;
    assign umve_offset_y = (umve_direction == 2'd2) ? umve_distance : (umve_direction == 2'd3) ? -umve_distance : 16'd0;
    assign umve_base_x = umve_base ? base1_x : base0_x;
    assign umve_base_y = umve_base ? base1_y : base0_y;

    always @(posedge clk) begin
        if (core_reset) begin
            umve_active <= 1'b0;
        end else if (start) begin
            umve_active <= 1'b1;
        end else if (umve_advance & (umve_index == 6'd39)) begin
            umve_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset | start) begin
            umve_index <= 6'd0;
            umve_base <= 1'b0;
            umve_step <= 3'd0;
            umve_direction <= 2'd0;
        end else if (umve_advance) begin
            umve_index <= umve_index + 6'd1;
            umve_direction <= umve_direction + 2'd1;
            if (umve_direction == 2'd3) begin
                if (umve_step == 3'd4) begin
                    umve_step <= 3'd0;
                    umve_base <= 1'b1;
                end else begin
                    umve_step <= umve_step + 3'd1;
                end
            end
        end
    end

    // umve offset sum
    reg        umve1_valid;
    reg [5:0]  umve1_index;
    reg [16:0] umve1_sum_x;
    reg [16:0] umve1_sum_y;

    always @(posedge clk) begin
        if (core_reset) begin
            umve1_valid <= 1'b0;
        end else begin
            umve1_valid <= umve_reserve;
        end
    end

    always @(posedge clk) begin
        if (umve_reserve) begin
            umve1_index <= umve_index;
            umve1_sum_x <= {umve_base_x[15], umve_base_x} + {umve_offset_x[15], umve_offset_x};
            umve1_sum_y <= {umve_base_y[15], umve_base_y} + {umve_offset_y[15], umve_offset_y};
        end
    end

    // umve saturation and block position
    wire [15:0] umve1_mv_x;
    wire [15:0] umve1_mv_y;

    assign umve1_mv_x = (umve1_sum_x[16] == umve1_sum_x[15]) ? umve1_sum_x[15:0] : (umve1_sum_x[16] ? 16'h8000 : 16'h7fff);
    assign umve1_mv_y = (umve1_sum_y[16] == umve1_sum_y[15]) ? umve1_sum_y[15:0] : (umve1_sum_y[16] ? 16'h8000 : 16'h7fff);

    reg        umve2_valid;
    reg [5:0]  umve2_index;
    reg [15:0] umve2_mv_x;
    reg [15:0] umve2_mv_y;
    reg [14:0] umve2_x0;
    reg [14:0] umve2_y0;

    always @(posedge clk) begin
        if (core_reset) begin
            umve2_valid <= 1'b0;
        end else begin
            umve2_valid <= umve1_valid;
        end
    end

    always @(posedge clk) begin
        if (umve1_valid) begin
            umve2_index <= umve1_index;
            umve2_mv_x <= umve1_mv_x;
            umve2_mv_y <= umve1_mv_y;
            umve2_x0 <= {{5{tile_x[9]}}, tile_x} + {umve1_mv_x[15], umve1_mv_x[15:2]};
            umve2_y0 <= {{5{tile_y[9]}}, tile_y} + {umve1_mv_y[15], umve1_mv_y[15:2]};
        end
    end

    // umve in-tile check
    wire umve_in_tile;
    wire umve_push;
    wire umve_drop;

    assign umve_in_tile = ~umve2_x0[14] & (umve2_x0[13:0] >= 14'd3) & (umve2_x0[13:0] <= {7'd0, umve_x_limit})
                        & ~umve2_y0[14] & (umve2_y0[13:0] >= 14'd3) & (umve2_y0[13:0] <= {7'd0, umve_y_limit});
    assign umve_push = umve2_valid & umve_in_tile;
    assign umve_drop = umve2_valid & ~umve_in_tile;

    wire umve_done;

    assign umve_done = ~umve_active & ~umve1_valid & ~umve2_valid;

    // temporal walk over candidates and groups of eight subblocks
    reg [2:0] phase;
    reg [2:0] walk_candidate;
    reg [2:0] walk_group;
    reg [4:0] in_tile_flag;

    wire walking;
    wire walk_pass;
    wire walk_eligible;
    wire walk_next_candidate;
    wire temporal_idle;
    wire end_push;

    assign walking = (phase == PHASE_PRE) | (phase == PHASE_MAIN);
    assign walk_pass = (phase == PHASE_MAIN);
    wire [7:0] eligible_set;

    assign eligible_set = walk_pass ? {3'd0, in_tile_flag} : {3'd0, present};
    assign walk_eligible = eligible_set[walk_candidate];
    assign group_valid = walking & walk_eligible;
    assign walk_next_candidate = walking & (~walk_eligible | (group_ready & (walk_group == last_group)));
    assign end_push = (phase == PHASE_END) & credit_ok;

    always @(posedge clk) begin
        if (core_reset) begin
            running <= 1'b0;
            phase <= PHASE_SETUP;
        end else if (start) begin
            running <= 1'b1;
            phase <= PHASE_SETUP;
        end else begin
            case (phase)
                PHASE_SETUP: begin
                    if (running & setup_done) begin
                        phase <= PHASE_PRE;
                    end
                end
                PHASE_PRE: begin
                    if (walk_next_candidate & (walk_candidate == 3'd4)) begin
                        phase <= PHASE_PRE_DRAIN;
                    end
                end
                PHASE_PRE_DRAIN: begin
                    if (temporal_idle & umve_done) begin
                        phase <= PHASE_MAIN;
                    end
                end
                PHASE_MAIN: begin
                    if (walk_next_candidate & (walk_candidate == 3'd4)) begin
                        phase <= PHASE_MAIN_DRAIN;
                    end
                end
                PHASE_MAIN_DRAIN: begin
                    if (temporal_idle) begin
                        phase <= PHASE_END;
                    end
                end
                default: begin
                    if (end_push) begin
                        running <= 1'b0;
                        phase <= PHASE_SETUP;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (core_reset | (phase == PHASE_SETUP) | (phase == PHASE_PRE_DRAIN)) begin
            walk_candidate <= 3'd0;
            walk_group <= 3'd0;
        end else if (walk_next_candidate) begin
            walk_candidate <= walk_candidate + 3'd1;
            walk_group <= 3'd0;
        end else if (group_valid & group_ready) begin
            walk_group <= walk_group + 3'd1;
        end
    end

    // lane entry indices
    wire [9:0] walk_base_x;
    wire [9:0] walk_base_y;

    assign walk_base_x = (walk_candidate == 3'd2) ? walk_x_plus : (walk_candidate == 3'd4) ? walk_x_minus : {1'b0, col_x};
    assign walk_base_y = (walk_candidate == 3'd1) ? walk_y_plus : (walk_candidate == 3'd3) ? walk_y_minus : {1'b0, col_y};
    assign group_mask = (subblock_shift > 3'd2) ? 8'hff : ~(8'hff << (4'd1 << subblock_shift));

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lane
            wire [5:0] number;
            wire [2:0] column;
            wire [5:0] row_bits;
            wire [2:0] row;
            wire [9:0] px;
            wire [9:0] py;

            assign number = {walk_group, k[2:0]};
            assign column = number[2:0] & column_mask;
            assign row_bits = number >> width_code;
            assign row = row_bits[2:0];
            assign px = walk_base_x + {4'd0, column, 3'd0};
            assign py = walk_base_y + {4'd0, row, 3'd0};
            assign group_index[10*k+9:10*k] = {py[8:4], px[8:4]};
        end
    endgenerate

    // fetch in flight
    reg       fetch_valid;
    reg       fetch_pass;
    reg [2:0] fetch_candidate;
    reg [2:0] fetch_group;

    always @(posedge clk) begin
        if (core_reset) begin
            fetch_valid <= 1'b0;
        end else if (group_valid & group_ready) begin
            fetch_valid <= 1'b1;
        end else if (entry_valid & entry_ready) begin
            fetch_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            fetch_pass <= 1'b0;
            fetch_candidate <= 3'd0;
            fetch_group <= 3'd0;
        end else if (group_valid & group_ready) begin
            fetch_pass <= walk_pass;
            fetch_candidate <= walk_candidate;
            fetch_group <= walk_group;
        end
    end

    // group buffer feeding the scaler one entry a cycle
    reg        buffer_valid;
    reg        buffer_pass;
    reg [2:0]  buffer_candidate;
    reg [2:0]  buffer_group;
    reg [2:0]  feed_lane;
    reg [33:0] buffer_entry [0:7];

    wire feed;
    wire feed_last;

    assign feed = buffer_valid & (~buffer_pass | credit_ok);
    assign feed_last = feed & (feed_lane == last_lane);
    assign entry_ready = ~buffer_valid | feed_last;

    always @(posedge clk) begin
        if (core_reset) begin
            buffer_valid <= 1'b0;
        end else if (entry_valid & entry_ready) begin
            buffer_valid <= 1'b1;
        end else if (feed_last) begin
            buffer_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            buffer_pass <= 1'b0;
            buffer_candidate <= 3'd0;
            buffer_group <= 3'd0;
        end else if (entry_valid & entry_ready) begin
            buffer_pass <= fetch_pass;
            buffer_candidate <= fetch_candidate;
            buffer_group <= fetch_group;
        end
    end

`ifdef DRAVA_LOW_POWER
    wire buffer_clk;

    drava_clock_gate u_buffer_gate (
        .clk       (clk),
        .enable    (entry_valid & entry_ready),
        .scan_en   (scan_en),
        .gated_clk (buffer_clk)
    );

`endif
    generate
        for (k = 0; k < 8; k = k + 1) begin : buffer
`ifdef DRAVA_LOW_POWER
            always @(posedge buffer_clk) begin
`else
            always @(posedge clk) begin
`endif
                if (entry_valid & entry_ready) begin
                    buffer_entry[k] <= entry_data[34*k+33:34*k];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (core_reset) begin
            feed_lane <= 3'd0;
        end else if (feed_last) begin
            feed_lane <= 3'd0;
        end else if (feed) begin
            feed_lane <= feed_lane + 3'd1;
        end
    end

    // scaler input
    wire [33:0] feed_entry;
    wire [5:0]  feed_number;
    wire [2:0]  feed_column;
    wire [5:0]  feed_row_bits;
    wire [2:0]  feed_row;
    wire [10:0] feed_tile_x;
    wire [10:0] feed_tile_y;

    assign feed_entry = buffer_entry[feed_lane];
    assign feed_number = {buffer_group, feed_lane};
    assign feed_column = feed_number[2:0] & column_mask;
    assign feed_row_bits = feed_number >> width_code;
    assign feed_row = feed_row_bits[2:0];
    assign feed_tile_x = {tile_x[9], tile_x} + {5'd0, feed_column, 3'd0};
    assign feed_tile_y = {tile_y[9], tile_y} + {5'd0, feed_row, 3'd0};

    assign scale_valid = feed;
    assign scale_mvx = feed_entry[15:0];
    assign scale_mvy = feed_entry[31:16];
    assign scale_ratio = (feed_entry[33:32] == 2'd1) ? ratio1 : (feed_entry[33:32] == 2'd2) ? ratio2 : (feed_entry[33:32] == 2'd3) ? ratio3 : 21'd0;
    assign scale_tag = {buffer_pass, buffer_candidate, feed_column, feed_row, (feed_number == 6'd0), (buffer_group == last_group) & (feed_lane == last_lane), feed_tile_x, feed_tile_y};

    // temporal block position
    reg        check_valid;
    reg        check_pass;
    reg [2:0]  check_candidate;
    reg [2:0]  check_column;
    reg [2:0]  check_row;
    reg        check_first;
    reg        check_last;
    reg [15:0] check_mv_x;
    reg [15:0] check_mv_y;
    reg [14:0] check_x0;
    reg [14:0] check_y0;

    wire [10:0] scaled_tile_x;
    wire [10:0] scaled_tile_y;

    assign scaled_tile_x = scaled_tag[21:11];
    assign scaled_tile_y = scaled_tag[10:0];

    always @(posedge clk) begin
        if (core_reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= scaled_valid;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            check_pass <= 1'b0;
            check_candidate <= 3'd0;
            check_column <= 3'd0;
            check_row <= 3'd0;
            check_first <= 1'b0;
            check_last <= 1'b0;
        end else if (scaled_valid) begin
            check_pass <= scaled_tag[33];
            check_candidate <= scaled_tag[32:30];
            check_column <= scaled_tag[29:27];
            check_row <= scaled_tag[26:24];
            check_first <= scaled_tag[23];
            check_last <= scaled_tag[22];
        end
    end

    always @(posedge clk) begin
        if (scaled_valid) begin
            check_mv_x <= scaled_mvx;
            check_mv_y <= scaled_mvy;
            check_x0 <= {{4{scaled_tile_x[10]}}, scaled_tile_x} + {scaled_mvx[15], scaled_mvx[15:2]};
            check_y0 <= {{4{scaled_tile_y[10]}}, scaled_tile_y} + {scaled_mvy[15], scaled_mvy[15:2]};
        end
    end

    wire temporal_in_tile;
    wire temporal_push;

    assign temporal_in_tile = ~check_x0[14] & (check_x0[13:0] >= 14'd3) & (check_x0[13:0] <= 14'd116)
                            & ~check_y0[14] & (check_y0[13:0] >= 14'd3) & (check_y0[13:0] <= 14'd116);
    assign temporal_push = check_valid & check_pass;

    always @(posedge clk) begin
        if (core_reset) begin
            present <= 5'd0;
            in_tile_flag <= 5'd0;
        end else if (setup_count == 3'd0) begin
            present <= present_next;
            in_tile_flag <= present_next;
        end else if (check_valid & ~check_pass & ~temporal_in_tile) begin
            in_tile_flag[check_candidate] <= 1'b0;
        end
    end

    assign temporal_idle = ~fetch_valid & ~buffer_valid & ~scaler_busy & ~check_valid;

    // item queue
    wire        queue_push;
    wire        queue_pop;
    wire        queue_empty;
    wire [48:0] queue_in;
    wire [48:0] queue_out;

    assign queue_push = umve_push | temporal_push | end_push;
    assign queue_in = umve_push ? {2'd0, umve2_index, 3'd0, 3'd0, 1'b1, 1'b1, umve2_mv_x, umve2_mv_y, 1'b0}
                    : temporal_push ? {2'd1, 3'd0, check_candidate, check_column, check_row, check_first, check_last, check_mv_x, check_mv_y, 1'b0}
                    : {2'd2, 6'd0, 3'd0, 3'd0, 1'b0, 1'b0, 16'd0, 16'd0, ~(|present)};

    drava_fifo #(
        .WIDTH (49),
        .DEPTH (4)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_items (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (queue_push),
        .in_ready  (),
        .in_data   (queue_in),
        .out_valid (it_valid),
        .out_ready (it_ready),
        .out_data  (queue_out),
        .empty     (queue_empty)
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    assign queue_pop = it_valid & it_ready;
    assign it_kind = queue_out[48:47];
    assign it_cand = queue_out[46:41];
    assign it_sbx = queue_out[40:38];
    assign it_sby = queue_out[37:35];
    assign it_first = queue_out[34];
    assign it_last = queue_out[33];
    assign it_mvx = queue_out[32:17];
    assign it_mvy = queue_out[16:1];
    assign it_no_temporal = queue_out[0];

    // slots reserved in the item queue, held from issue to pop
    wire reserve;

    assign reserve = umve_reserve | (feed & buffer_pass) | end_push;

    always @(posedge clk) begin
        if (core_reset) begin
            credits <= 3'd0;
        end else begin
            credits <= credits + {2'd0, reserve} - {2'd0, umve_drop} - {2'd0, queue_pop};
        end
    end

    assign clock_enable = running | job_valid | ~queue_empty;

endmodule
