module drava_hfilter (
    input             clk,
    input      [63:0] samples,
    input      [1:0]  fraction_ahead,
    output reg [15:0] sum
);

    wire [7:0] sample0 = samples[7:0];
    wire [7:0] sample1 = samples[15:8];
    wire [7:0] sample2 = samples[23:16];
    wire [7:0] sample3 = samples[31:24];
    wire [7:0] sample4 = samples[39:32];
    wire [7:0] sample5 = samples[47:40];
    wire [7:0] sample6 = samples[55:48];
    wire [7:0] sample7 = samples[63:56];

    // lane copy of the fraction, loaded with the samples, keeps the select fan-out local
    reg [1:0] fraction;

    always @(posedge clk) begin
        fraction <= fraction_ahead;
    end

    // tap magnitudes, taps 0, 2, 5 and 7 are negative
    reg [7:0]  tap0_next;
    reg [9:0]  tap1_next;
    reg [11:0] tap2_next;
    reg [13:0] tap3_next;
    reg [13:0] tap4_next;
    reg [11:0] tap5_next;
    reg [9:0]  tap6_next;
    reg [7:0]  tap7_next;

    always @(*) begin
        case (fraction)
            2'd0: begin
                tap0_next = 8'd0;
                tap1_next = 10'd0;
                tap2_next = 12'd0;
                tap3_next = {sample3, 6'd0};
                tap4_next = 14'd0;
                tap5_next = 12'd0;
                tap6_next = 10'd0;
                tap7_next = 8'd0;
            end
            2'd1: begin
                tap0_next = sample0;
                tap1_next = {sample1, 2'd0};
                tap2_next = {4'd0, sample2} * 12'd10;
                tap3_next = {6'd0, sample3} * 14'd57;
                tap4_next = {6'd0, sample4} * 14'd19;
                tap5_next = {4'd0, sample5} * 12'd7;
                tap6_next = {2'd0, sample6} * 10'd3;
                tap7_next = sample7;
            end
            2'd2: begin
                tap0_next = sample0;
                tap1_next = {sample1, 2'd0};
                tap2_next = {4'd0, sample2} * 12'd11;
                tap3_next = {6'd0, sample3} * 14'd40;
                tap4_next = {6'd0, sample4} * 14'd40;
                tap5_next = {4'd0, sample5} * 12'd11;
                tap6_next = {sample6, 2'd0};
                tap7_next = sample7;
            end
            default: begin
                tap0_next = sample0;
                tap1_next = {2'd0, sample1} * 10'd3;
                tap2_next = {4'd0, sample2} * 12'd7;
                tap3_next = {6'd0, sample3} * 14'd19;
                tap4_next = {6'd0, sample4} * 14'd57;
                tap5_next = {4'd0, sample5} * 12'd10;
                tap6_next = {sample6, 2'd0};
                tap7_next = sample7;
            end
        endcase
    end

    // c4 coefficient select
    reg [7:0]  tap0;
    reg [9:0]  tap1;
    reg [11:0] tap2;
    reg [13:0] tap3;
    reg [13:0] tap4;
    reg [11:0] tap5;
    reg [9:0]  tap6;
    reg [7:0]  tap7;

    always @(posedge clk) begin
        tap0 <= tap0_next;
        tap1 <= tap1_next;
        tap2 <= tap2_next;
        tap3 <= tap3_next;
        tap4 <= tap4_next;
        tap5 <= tap5_next;
        tap6 <= tap6_next;
        tap7 <= tap7_next;
    end

    // c5 partial sums
    reg [14:0] positive;
    reg [12:0] negative;

    always @(posedge clk) begin
        positive <= {5'd0, tap1} + {1'b0, tap3} + {1'b0, tap4} + {5'd0, tap6};
        negative <= {5'd0, tap0} + {1'b0, tap2} + {1'b0, tap5} + {5'd0, tap7};
    end

    // c6 final sum, signed
    always @(posedge clk) begin
        sum <= {1'b0, positive} - {3'd0, negative};
    end

endmodule
