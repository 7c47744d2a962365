module drava_vfilter (
    input            clk,
    input     [15:0] row_sum,
    input     [1:0]  fraction_ahead,
    output reg [7:0] predicted
);

    // line store, line1 is the row above row_sum
    reg [15:0] line1;
    reg [15:0] line2;
    reg [15:0] line3;
    reg [15:0] line4;
    reg [15:0] line5;
    reg [15:0] line6;
    reg [15:0] line7;

    always @(posedge clk) begin
        line1 <= row_sum;
        line2 <= line1;
        line3 <= line2;
        line4 <= line3;
        line5 <= line4;
        line6 <= line5;
        line7 <= line6;
    end

    // lane copy of the fraction, loaded with the row, keeps the select fan-out local
    reg [1:0] fraction;

    always @(posedge clk) begin
        fraction <= fraction_ahead;
    end

    // sign extension to product widths
    wire [16:0] wide0 = {line7[15], line7};
    wire [17:0] wide1 = {{2{line6[15]}}, line6};
    wire [19:0] wide2 = {{4{line5[15]}}, line5};
    wire [21:0] wide3 = {{6{line4[15]}}, line4};
    wire [21:0] wide4 = {{6{line3[15]}}, line3};
    wire [19:0] wide5 = {{4{line2[15]}}, line2};
    wire [17:0] wide6 = {{2{line1[15]}}, line1};
    wire [16:0] wide7 = {row_sum[15], row_sum};

    // tap products by coefficient magnitude, taps 0, 2, 5 and 7 are negative
    reg [16:0] tap0_next;
    reg [17:0] tap1_next;
    reg [19:0] tap2_next;
    reg [21:0] tap3_next;
    reg [21:0] tap4_next;
    reg [19:0] tap5_next;
    reg [17:0] tap6_next;
    reg [16:0] tap7_next;

    always @(*) begin
        case (fraction)
            2'd0: begin
                tap0_next = 17'd0;
                tap1_next = 18'd0;
                tap2_next = 20'd0;
                tap3_next = {wide3[15:0], 6'd0};
                tap4_next = 22'd0;
                tap5_next = 20'd0;
                tap6_next = 18'd0;
                tap7_next = 17'd0;
            end
            2'd1: begin
                tap0_next = wide0;
                tap1_next = {wide1[15:0], 2'd0};
                tap2_next = wide2 * 20'd10;
                tap3_next = wide3 * 22'd57;
                tap4_next = wide4 * 22'd19;
                tap5_next = wide5 * 20'd7;
                tap6_next = wide6 * 18'd3;
                tap7_next = wide7;
            end
            2'd2: begin
                tap0_next = wide0;
                tap1_next = {wide1[15:0], 2'd0};
                tap2_next = wide2 * 20'd11;
                tap3_next = wide3 * 22'd40;
                tap4_next = wide4 * 22'd40;
                tap5_next = wide5 * 20'd11;
                tap6_next = {wide6[15:0], 2'd0};
                tap7_next = wide7;
            end
            default: begin
                tap0_next = wide0;
                tap1_next = wide1 * 18'd3;
                tap2_next = wide2 * 20'd7;
                tap3_next = wide3 * 22'd19;
                tap4_next = wide4 * 22'd57;
                tap5_next = wide5 * 20'd10;
                tap6_next = {wide6[15:0], 2'd0};
                tap7_next = wide7;
            end
        endcase
    end

    // c7 coefficient select
    reg [16:0] tap0;
    reg [17:0] tap1;
    reg [19:0] tap2;
    reg [21:0] tap3;
    reg [21:0] tap4;
    reg [19:0] tap5;
    reg [17:0] tap6;
    reg [16:0] tap7;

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

    // c8 partial sums
    reg [22:0] positive;
    reg [22:0] negative;

    always @(posedge clk) begin
        positive <= {{5{tap1[17]}}, tap1} + {tap3[21], tap3} + {tap4[21], tap4} + {{5{tap6[17]}}, tap6};
        negative <= {{6{tap0[16]}}, tap0} + {{3{tap2[19]}}, tap2} + {{3{tap5[19]}}, tap5} + {{6{tap7[16]}}, tap7};
    end

    // c9 round, shift and clip
    wire [22:0] total = positive - negative + 23'd2048;

    always @(posedge clk) begin
        if (total[22]) begin
            predicted <= 8'd0;
        end else if (total[21:20] != 2'd0) begin
            predicted <= 8'd255;
        end else begin
            predicted <= total[19:12];
        end
    end

endmodule
