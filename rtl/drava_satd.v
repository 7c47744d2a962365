module drava_satd #(
    parameter LANES = 8,
    parameter SELECT_BITS = (LANES == 8) ? 1 : 2
) (
    input                  clk,
    input                  lane_clk,
    input                  core_reset,

    input  [LANES*8-1:0]   predicted,
    input  [127:0]         original_word,
    input  [SELECT_BITS-1:0] original_select,

    input                  tag_valid,
    input                  tag_end,
    input                  tag_group_end,
    input                  tag_first,
    input                  tag_last,
    input                  tag_temporal,
    input  [5:0]           tag_candidate,
    input                  tag_no_temporal,
    input                  tag_job,

    output                 cost_end,
    output                 cost_last,
    output                 cost_temporal,
    output [5:0]           cost_candidate,
    output                 cost_no_temporal,
    output                 cost_job,
    output reg [22:0]      total,
    output                 busy
);

    localparam GROUPS = LANES / 4;
    localparam DEPTH = 6;

    // c9 original capture
    reg [LANES*8-1:0] original;

    always @(posedge lane_clk) begin
        original <= original_word[original_select * (LANES * 8) +: LANES*8];
    end

    // c10 residual
    reg [LANES*9-1:0] residual;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_residual
            always @(posedge lane_clk) begin
                residual[lane*9 +: 9] <= {1'b0, original[lane*8 +: 8]} - {1'b0, predicted[lane*8 +: 8]};
            end
        end
    endgenerate

    // c11 to c14 per 4x4 group
    wire [GROUPS*15-1:0] group_satd;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
            wire [8:0] d0 = residual[(group*4+0)*9 +: 9];
            wire [8:0] d1 = residual[(group*4+1)*9 +: 9];
            wire [8:0] d2 = residual[(group*4+2)*9 +: 9];
            wire [8:0] d3 = residual[(group*4+3)*9 +: 9];

            wire [9:0] sum01 = {d0[8], d0} + {d1[8], d1};
            wire [9:0] sum23 = {d2[8], d2} + {d3[8], d3};
            wire [9:0] difference01 = {d0[8], d0} - {d1[8], d1};
            wire [9:0] difference23 = {d2[8], d2} - {d3[8], d3};

            // c11 row transform, three earlier rows kept
            reg [43:0] row_now;
            reg [43:0] row_back1;
            reg [43:0] row_back2;
            reg [43:0] row_back3;

            always @(posedge lane_clk) begin
                row_now[10:0] <= {sum01[9], sum01} + {sum23[9], sum23};
                row_now[21:11] <= {difference01[9], difference01} + {difference23[9], difference23};
                row_now[32:22] <= {sum01[9], sum01} - {sum23[9], sum23};
                row_now[43:33] <= {difference01[9], difference01} - {difference23[9], difference23};
                row_back1 <= row_now;
                row_back2 <= row_back1;
                row_back3 <= row_back2;
            end

            // c12 column transform, kept as (c xor s) and s so that |c| = (c xor s) + s
            reg [191:0] magnitude;
            reg [15:0]  sign;

            genvar column;
            for (column = 0; column < 4; column = column + 1) begin : g_column
                wire [10:0] v0 = row_back3[column*11 +: 11];
                wire [10:0] v1 = row_back2[column*11 +: 11];
                wire [10:0] v2 = row_back1[column*11 +: 11];
                wire [10:0] v3 = row_now[column*11 +: 11];

                wire [11:0] upper_sum = {v0[10], v0} + {v1[10], v1};
                wire [11:0] lower_sum = {v2[10], v2} + {v3[10], v3};
                wire [11:0] upper_difference = {v0[10], v0} - {v1[10], v1};
                wire [11:0] lower_difference = {v2[10], v2} - {v3[10], v3};

                wire [12:0] c0 = {upper_sum[11], upper_sum} + {lower_sum[11], lower_sum};
                wire [12:0] c1 = {upper_difference[11], upper_difference} + {lower_difference[11], lower_difference};
                wire [12:0] c2 = {upper_sum[11], upper_sum} - {lower_sum[11], lower_sum};
                wire [12:0] c3 = {upper_difference[11], upper_difference} - {lower_difference[11], lower_difference};

                always @(posedge lane_clk) begin
                    magnitude[column*48 +: 12] <= c0[11:0] ^ {12{c0[12]}};
                    magnitude[column*48+12 +: 12] <= c1[11:0] ^ {12{c1[12]}};
                    magnitude[column*48+24 +: 12] <= c2[11:0] ^ {12{c2[12]}};
                    magnitude[column*48+36 +: 12] <= c3[11:0] ^ {12{c3[12]}};
                    sign[column*4 +: 4] <= {c3[12], c2[12], c1[12], c0[12]};
                end
            end

            // c13 magnitudes in fours
            reg [55:0] partial;

            genvar quad;
            for (quad = 0; quad < 4; quad = quad + 1) begin : g_quad
                wire [11:0] m0 = magnitude[quad*48 +: 12];
                wire [11:0] m1 = magnitude[quad*48+12 +: 12];
                wire [11:0] m2 = magnitude[quad*48+24 +: 12];
                wire [11:0] m3 = magnitude[quad*48+36 +: 12];
                wire [3:0]  s = sign[quad*4 +: 4];

                always @(posedge lane_clk) begin
                    partial[quad*14 +: 14] <= {2'd0, m0} + {2'd0, m1} + {2'd0, m2} + {2'd0, m3} + {13'd0, s[0]} + {13'd0, s[1]} + {13'd0, s[2]} + {13'd0, s[3]};
                end
            end

            // c14 rounded half sum of the block
            wire [15:0] block_sum = {2'd0, partial[13:0]} + {2'd0, partial[27:14]} + {2'd0, partial[41:28]} + {2'd0, partial[55:42]} + 16'd1;
            reg  [14:0] block_satd;

            always @(posedge lane_clk) begin
                block_satd <= block_sum[15:1];
            end

            assign group_satd[group*15 +: 15] = block_satd;
        end
    endgenerate

    // tag pipeline, c10 to c15
    reg [DEPTH-1:0]   valid_pipe;
    reg [DEPTH-1:0]   end_pipe;
    reg [DEPTH-1:0]   group_end_pipe;
    reg [DEPTH-1:0]   first_pipe;
    reg [DEPTH-1:0]   last_pipe;
    reg [DEPTH-1:0]   temporal_pipe;
    reg [DEPTH*6-1:0] candidate_pipe;
    reg [DEPTH-1:0]   no_temporal_pipe;
    reg [DEPTH-1:0]   job_pipe;

    always @(posedge clk) begin
        if (core_reset) begin
            valid_pipe <= {DEPTH{1'b0}};
            end_pipe <= {DEPTH{1'b0}};
            group_end_pipe <= {DEPTH{1'b0}};
            first_pipe <= {DEPTH{1'b0}};
            last_pipe <= {DEPTH{1'b0}};
        end else begin
            valid_pipe <= {valid_pipe[DEPTH-2:0], tag_valid};
            end_pipe <= {end_pipe[DEPTH-2:0], tag_end};
            group_end_pipe <= {group_end_pipe[DEPTH-2:0], tag_group_end};
            first_pipe <= {first_pipe[DEPTH-2:0], tag_first};
            last_pipe <= {last_pipe[DEPTH-2:0], tag_last};
        end
    end

    always @(posedge clk) begin
        temporal_pipe <= {temporal_pipe[DEPTH-2:0], tag_temporal};
        candidate_pipe <= {candidate_pipe[(DEPTH-1)*6-1:0], tag_candidate};
        no_temporal_pipe <= {no_temporal_pipe[DEPTH-2:0], tag_no_temporal};
        job_pipe <= {job_pipe[DEPTH-2:0], tag_job};
    end

    // c15 candidate accumulation
    wire [22:0] strip_satd;
    wire        accumulate;

    generate
        if (GROUPS == 2) begin : g_two_groups
            assign strip_satd = {8'd0, group_satd[14:0]} + {8'd0, group_satd[29:15]};
        end else begin : g_one_group
            assign strip_satd = {8'd0, group_satd[14:0]};
        end
    endgenerate

    assign accumulate = group_end_pipe[DEPTH-1];

    always @(posedge lane_clk) begin
        if (accumulate) begin
            total <= (first_pipe[DEPTH-1] ? 23'd0 : total) + strip_satd;
        end
    end

    assign cost_end = end_pipe[DEPTH-1];
    assign cost_last = last_pipe[DEPTH-1];
    assign cost_temporal = temporal_pipe[DEPTH-1];
    assign cost_candidate = candidate_pipe[DEPTH*6-1 -: 6];
    assign cost_no_temporal = no_temporal_pipe[DEPTH-1];
    assign cost_job = job_pipe[DEPTH-1];
    assign busy = |valid_pipe;

endmodule
