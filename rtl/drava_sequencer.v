module drava_sequencer #(
    parameter LANES = 8,
    parameter SELECT_BITS = (LANES == 8) ? 1 : 2
) (
    input                    clk,
    input                    core_reset,

    input                    job_fire,
    input  [1:0]             job_width_code,
    input  [1:0]             job_height_code,
    input  [2:0]             job_original_x,
    input  [2:0]             job_original_y,
    input  [6:0]             job_tile_x,
    input  [6:0]             job_tile_y,
    output                   job_idle,
    output                   job_parity,

    input                    item_valid,
    output                   item_ready,
    input  [1:0]             item_kind,
    input  [5:0]             item_candidate,
    input  [2:0]             item_block_x,
    input  [2:0]             item_block_y,
    input                    item_first,
    input                    item_last,
    input  [8:0]             item_mv_x,
    input  [8:0]             item_mv_y,
    input                    item_no_temporal,

    output reg               read_enable,
    output                   read_parity,
    output reg [7:0]         read_address_even,
    output reg [7:0]         read_address_odd,
    output                   capture_parity,
    output                   swap_words,
    output [3:0]             rotate_offset,
    output [1:0]             fraction_x,
    output [1:0]             fraction_y,
    output reg               original_enable,
    output reg [7:0]         original_address,
    output [SELECT_BITS-1:0] original_select,

    output                   tag_valid,
    output                   tag_end,
    output                   tag_group_end,
    output                   tag_first,
    output                   tag_last,
    output                   tag_temporal,
    output [5:0]             tag_candidate,
    output                   tag_no_temporal,
    output                   tag_job,
    output                   busy
);

    localparam LANE_SHIFT = (LANES == 8) ? 3 : 2;
    localparam [3:0] TEMPORAL_STRIPS_LAST = (8 >> LANE_SHIFT) - 1;
    localparam [6:0] WINDOW_STEP = (LANES == 8) ? 7'd8 : 7'd4;
    localparam COLUMN_BITS = SELECT_BITS + 2;
    localparam DEPTH = 10;

    // job context
    reg       job_active;
    reg       job_toggle;
    reg [1:0] width_code;
    reg [1:0] height_code;
    reg [2:0] original_x;
    reg [2:0] original_y;
    reg [6:0] tile_x;
    reg [6:0] tile_y;

    // block walk state
    reg       block_active;
    reg       end_slot;
    reg [6:0] row;
    reg [6:0] rows_last;
    reg [3:0] strip;
    reg [3:0] strips_last;
    reg [6:0] window_x;
    reg [6:0] window_y;
    reg [6:0] window_y_start;
    reg [COLUMN_BITS-1:0] original_column;
    reg [5:0] original_y_position;
    reg [5:0] original_y_start;
    reg       temporal;
    reg [5:0] candidate;
    reg       first_block;
    reg       last_block;
    reg [1:0] block_fraction_x;
    reg [1:0] block_fraction_y;
    reg       no_temporal;

    wire       row_done;
    wire       block_done;
    wire       item_fire;
    wire       item_block;
    wire       item_end;
    wire [3:0] cu_strips_last;
    wire [COLUMN_BITS-1:0] start_column;
    wire [6:0] cu_rows_last;
    wire [6:0] start_x;
    wire [6:0] start_y;
    wire [5:0] start_original_y;
    wire [1:0] column_pair;
    wire       group_end;
    wire       output_row;
    wire       first_group;
    wire       last_row;

    assign row_done = (row == rows_last);
    assign block_done = row_done & (strip == strips_last);
    assign item_ready = job_active & (~block_active | block_done);
    assign item_fire = item_valid & item_ready;
    assign item_block = item_fire & ~item_kind[1];
    assign item_end = item_fire & item_kind[1];
    assign job_idle = ~job_active;
    assign job_parity = job_toggle;

    // job capture
    always @(posedge clk) begin
        if (core_reset) begin
            job_active <= 1'b0;
            job_toggle <= 1'b0;
        end else if (job_fire) begin
            job_active <= 1'b1;
            job_toggle <= ~job_toggle;
        end else if (item_end) begin
            job_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (job_fire) begin
            width_code <= job_width_code;
            height_code <= job_height_code;
            original_x <= job_original_x;
            original_y <= job_original_y;
            tile_x <= job_tile_x;
            tile_y <= job_tile_y;
        end
    end

    // block start position
    assign cu_strips_last = ((4'd1 << width_code) << (3 - LANE_SHIFT)) - 4'd1;
    assign cu_rows_last = (7'd8 << height_code) + 7'd6;
    assign start_x = tile_x + {1'b0, item_block_x, 3'b000} + item_mv_x[8:2] - 7'd3;
    assign start_y = tile_y + {1'b0, item_block_y, 3'b000} + item_mv_y[8:2] - 7'd3;
    assign start_original_y = {original_y + item_block_y, 3'b000} - 6'd7;

    // original column in units of one strip
    generate
        if (LANES == 8) begin : g_column_eight
            assign start_column = original_x + item_block_x;
        end else begin : g_column_four
            assign start_column = {original_x + item_block_x, 1'b0};
        end
    endgenerate

    // walk rows top to bottom, then strips left to right
    always @(posedge clk) begin
        if (core_reset) begin
            block_active <= 1'b0;
            end_slot <= 1'b0;
        end else begin
            end_slot <= item_end;
            if (item_fire) begin
                block_active <= ~item_kind[1];
            end else if (block_done) begin
                block_active <= 1'b0;
            end
        end
    end

    // row and strip counters
    always @(posedge clk) begin
        if (core_reset) begin
            row <= 7'd0;
            strip <= 4'd0;
            rows_last <= 7'd0;
            strips_last <= 4'd0;
            temporal <= 1'b0;
            first_block <= 1'b0;
            last_block <= 1'b0;
        end else if (item_block) begin
            row <= 7'd0;
            strip <= 4'd0;
            rows_last <= item_kind[0] ? 7'd14 : cu_rows_last;
            strips_last <= item_kind[0] ? TEMPORAL_STRIPS_LAST : cu_strips_last;
            temporal <= item_kind[0];
            first_block <= item_first;
            last_block <= item_last;
        end else if (block_active & row_done) begin
            row <= 7'd0;
            strip <= strip + 4'd1;
        end else if (block_active) begin
            row <= row + 7'd1;
        end
    end

    // window and original positions
    always @(posedge clk) begin
        if (item_block) begin
            window_x <= start_x;
            window_y <= start_y;
            window_y_start <= start_y;
            original_column <= start_column;
            original_y_position <= start_original_y;
            original_y_start <= start_original_y;
            candidate <= item_candidate;
            block_fraction_x <= item_mv_x[1:0];
            block_fraction_y <= item_mv_y[1:0];
        end else if (block_active & row_done) begin
            window_x <= window_x + WINDOW_STEP;
            window_y <= window_y_start;
            original_column <= original_column + {{(COLUMN_BITS-1){1'b0}}, 1'b1};
            original_y_position <= original_y_start;
        end else if (block_active) begin
            window_y <= window_y + 7'd1;
            original_y_position <= original_y_position + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (item_end) begin
            no_temporal <= item_no_temporal;
        end
    end

    // row flags
    assign group_end = (row[1:0] == 2'b10) & (row[6:3] != 4'd0);
    assign output_row = (row[6:3] != 4'd0) | (row[2:0] == 3'b111);
    assign first_group = first_block & (strip == 4'd0) & (row == 7'd10);
    assign last_row = last_block & block_done;

    // c0 window read, the pair of banks of one row parity
    assign column_pair = window_x[6:5] + {1'b0, window_x[4]};

    always @(posedge clk) begin
        if (core_reset) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= block_active;
        end
    end

    always @(posedge clk) begin
        read_address_even <= {window_y[6:1], column_pair};
        read_address_odd <= {window_y[6:1], window_x[6:5]};
    end

    // tag pipeline, c0 to c9
    reg [DEPTH-1:0]               valid_pipe;
    reg [DEPTH-1:0]               end_pipe;
    reg [DEPTH-1:0]               group_end_pipe;
    reg [DEPTH-1:0]               first_pipe;
    reg [DEPTH-1:0]               last_pipe;
    reg [7:0]                     output_row_pipe;
    reg [1:0]                     parity_pipe;
    reg [2:0]                     swap_pipe;
    reg [4*4-1:0]                 offset_pipe;
    reg [4*2-1:0]                 fraction_x_pipe;
    reg [7*2-1:0]                 fraction_y_pipe;
    reg [8*8-1:0]                 original_address_pipe;
    reg [DEPTH*SELECT_BITS-1:0]   original_select_pipe;
    reg [DEPTH-1:0]               temporal_pipe;
    reg [DEPTH*6-1:0]             candidate_pipe;
    reg [DEPTH-1:0]               no_temporal_pipe;
    reg [DEPTH-1:0]               job_pipe;

    always @(posedge clk) begin
        if (core_reset) begin
            valid_pipe <= {DEPTH{1'b0}};
            end_pipe <= {DEPTH{1'b0}};
            group_end_pipe <= {DEPTH{1'b0}};
            first_pipe <= {DEPTH{1'b0}};
            last_pipe <= {DEPTH{1'b0}};
            output_row_pipe <= 8'd0;
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], block_active | end_slot};
            end_pipe <= {end_pipe[DEPTH-2:0], end_slot};
            group_end_pipe <= {group_end_pipe[DEPTH-2:0], block_active & group_end};
            first_pipe <= {first_pipe[DEPTH-2:0], block_active & first_group};
            last_pipe <= {last_pipe[DEPTH-2:0], block_active & last_row};
            output_row_pipe <= {output_row_pipe[6:0], block_active & output_row};
        end
    end

    always @(posedge clk) begin
        parity_pipe <= {parity_pipe[0], window_y[0]};
        swap_pipe <= {swap_pipe[1:0], window_x[4]};
        offset_pipe <= {offset_pipe[3*4-1:0], window_x[3:0]};
        fraction_x_pipe <= {fraction_x_pipe[3*2-1:0], block_fraction_x};
        fraction_y_pipe <= {fraction_y_pipe[6*2-1:0], block_fraction_y};
        original_address_pipe <= {original_address_pipe[7*8-1:0], original_y_position, original_column[COLUMN_BITS-1 -: 2]};
        original_select_pipe <= {original_select_pipe[(DEPTH-1)*SELECT_BITS-1:0], original_column[SELECT_BITS-1:0]};
        temporal_pipe <= {temporal_pipe[DEPTH-2:0], temporal};
        candidate_pipe <= {candidate_pipe[(DEPTH-1)*6-1:0], candidate};
        no_temporal_pipe <= {no_temporal_pipe[DEPTH-2:0], no_temporal};
        job_pipe <= {job_pipe[DEPTH-2:0], job_toggle};
    end

    // c8 original read, aligned to the residual stage
    always @(posedge clk) begin
        if (core_reset) begin
            original_enable <= 1'b0;
        end else begin
            original_enable <= output_row_pipe[7];
        end
    end

    always @(posedge clk) begin
        original_address <= original_address_pipe[8*8-1 -: 8];
    end

    assign read_parity = parity_pipe[0];
    assign capture_parity = parity_pipe[1];
    assign swap_words = swap_pipe[2];
    assign rotate_offset = offset_pipe[4*4-1 -: 4];
    assign fraction_x = fraction_x_pipe[4*2-1 -: 2];
    assign fraction_y = fraction_y_pipe[7*2-1 -: 2];
    assign original_select = original_select_pipe[DEPTH*SELECT_BITS-1 -: SELECT_BITS];

    assign tag_valid = valid_pipe[DEPTH-1];
    assign tag_end = end_pipe[DEPTH-1];
    assign tag_group_end = group_end_pipe[DEPTH-1];
    assign tag_first = first_pipe[DEPTH-1];
    assign tag_last = last_pipe[DEPTH-1];
    assign tag_temporal = temporal_pipe[DEPTH-1];
    assign tag_candidate = candidate_pipe[DEPTH*6-1 -: 6];
    assign tag_no_temporal = no_temporal_pipe[DEPTH-1];
    assign tag_job = job_pipe[DEPTH-1];
    assign busy = block_active | end_slot | (|valid_pipe);

endmodule
