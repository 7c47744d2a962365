module drava_scaler_component (
    input             clk,
`ifdef DRAVA_LOW_POWER
    input      [3:0]  stage_clk,
`endif
    input             load,
    input      [15:0] mv,
    input      [20:0] ratio,
    output reg [15:0] scaled
);

    // input register
    // a negative mv enters as its complement plus one extra ratio row, so no negation stage is needed
    reg        negative;
    reg [14:0] magnitude_bits;
    reg [20:0] ratio_in;

`ifdef DRAVA_LOW_POWER
    always @(posedge stage_clk[0]) begin
`else
    always @(posedge clk) begin
`endif
        if (load) begin
            negative <= mv[15];
            magnitude_bits <= mv[15] ? ~mv[14:0] : mv[14:0];
            ratio_in <= ratio;
        end
    end

    // partial products of the magnitude
    wire [36:0] row [0:16];

    genvar i;
    generate
        for (i = 0; i < 15; i = i + 1) begin : partial
            assign row[i] = magnitude_bits[i] ? ({16'd0, ratio_in} << i) : 37'd0;
        end
    endgenerate

    assign row[15] = negative ? {16'd0, ratio_in} : 37'd0;
    assign row[16] = 37'd8192;

    // carry-save tree, 17 rows to 2
    wire [36:0] level1_sum   [0:4];
    wire [36:0] level1_carry [0:4];

    generate
        for (i = 0; i < 5; i = i + 1) begin : level1
            assign level1_sum[i] = row[3*i] ^ row[3*i+1] ^ row[3*i+2];
            assign level1_carry[i] = ((row[3*i] & row[3*i+1]) | (row[3*i] & row[3*i+2]) | (row[3*i+1] & row[3*i+2])) << 1;
        end
    endgenerate

    wire [36:0] level2_in [0:11];

    assign level2_in[0] = level1_sum[0];
    assign level2_in[1] = level1_carry[0];
    assign level2_in[2] = level1_sum[1];
    assign level2_in[3] = level1_carry[1];
    assign level2_in[4] = level1_sum[2];
    assign level2_in[5] = level1_carry[2];
    assign level2_in[6] = level1_sum[3];
    assign level2_in[7] = level1_carry[3];
    assign level2_in[8] = level1_sum[4];
    assign level2_in[9] = level1_carry[4];
    assign level2_in[10] = row[15];
    assign level2_in[11] = row[16];

    wire [36:0] level2_sum   [0:3];
    wire [36:0] level2_carry [0:3];

    generate
        for (i = 0; i < 4; i = i + 1) begin : level2
            assign level2_sum[i] = level2_in[3*i] ^ level2_in[3*i+1] ^ level2_in[3*i+2];
            assign level2_carry[i] = ((level2_in[3*i] & level2_in[3*i+1]) | (level2_in[3*i] & level2_in[3*i+2]) | (level2_in[3*i+1] & level2_in[3*i+2])) << 1;
        end
    endgenerate

    wire [36:0] level3_sum   [0:1];
    wire [36:0] level3_carry [0:1];

    assign level3_sum[0] = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    assign level3_carry[0] = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;
    assign level3_sum[1] = level2_carry[1] ^ level2_sum[2] ^ level2_carry[2];
    assign level3_carry[1] = ((level2_carry[1] & level2_sum[2]) | (level2_carry[1] & level2_carry[2]) | (level2_sum[2] & level2_carry[2])) << 1;

    wire [36:0] level4_sum   [0:1];
    wire [36:0] level4_carry [0:1];

    assign level4_sum[0] = level3_sum[0] ^ level3_carry[0] ^ level3_sum[1];
    assign level4_carry[0] = ((level3_sum[0] & level3_carry[0]) | (level3_sum[0] & level3_sum[1]) | (level3_carry[0] & level3_sum[1])) << 1;
    assign level4_sum[1] = level3_carry[1] ^ level2_sum[3] ^ level2_carry[3];
    assign level4_carry[1] = ((level3_carry[1] & level2_sum[3]) | (level3_carry[1] & level2_carry[3]) | (level2_sum[3] & level2_carry[3])) << 1;

    wire [36:0] level5_sum;
    wire [36:0] level5_carry;

    assign level5_sum = level4_sum[0] ^ level4_carry[0] ^ level4_sum[1];
    assign level5_carry = ((level4_sum[0] & level4_carry[0]) | (level4_sum[0] & level4_sum[1]) | (level4_carry[0] & level4_sum[1])) << 1;

    wire [36:0] tree_sum;
    wire [36:0] tree_carry;

    assign tree_sum = level5_sum ^ level5_carry ^ level4_carry[1];
    assign tree_carry = ((level5_sum & level5_carry) | (level5_sum & level4_carry[1]) | (level5_carry & level4_carry[1])) << 1;

    // carry-save register
    reg [36:0] sum_saved;
    reg [36:0] carry_saved;
    reg        negative_saved;

`ifdef DRAVA_LOW_POWER
    always @(posedge stage_clk[1]) begin
`else
    always @(posedge clk) begin
`endif
        sum_saved <= tree_sum;
        carry_saved <= tree_carry;
        negative_saved <= negative;
    end

    // final add and rounding shift
    wire [36:0] product;

    assign product = sum_saved + carry_saved;

    reg [22:0] rounded;
    reg        negative_rounded;

`ifdef DRAVA_LOW_POWER
    always @(posedge stage_clk[2]) begin
`else
    always @(posedge clk) begin
`endif
        rounded <= product[36:14];
        negative_rounded <= negative_saved;
    end

    // sign and saturation
    wire        positive_overflow;
    wire        negative_overflow;
    wire [15:0] negated;

    assign positive_overflow = |rounded[22:15];
    assign negative_overflow = (|rounded[22:16]) | (rounded[15] & (|rounded[14:0]));
    assign negated = ~rounded[15:0] + 16'd1;

`ifdef DRAVA_LOW_POWER
    always @(posedge stage_clk[3]) begin
`else
    always @(posedge clk) begin
`endif
        if (negative_rounded) begin
            scaled <= negative_overflow ? 16'h8000 : negated;
        end else begin
            scaled <= positive_overflow ? 16'h7fff : rounded[15:0];
        end
    end

endmodule
