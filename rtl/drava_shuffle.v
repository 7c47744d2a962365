module drava_shuffle #(
    parameter LANES = 8
) (
    input                        clk,
    input  [511:0]               window_words,
    input                        capture_parity,
    input                        swap_words,
    input  [3:0]                 rotate_offset,
    output reg [(LANES+7)*8-1:0] segment
);

    localparam SEGMENT_BITS = (LANES + 7) * 8;
    localparam TRANSPORT_BITS = (LANES + 22) * 8;

    reg  [255:0]              capture;
    reg  [TRANSPORT_BITS-1:0] transport;
    wire [255:0]              selected;

    // c1 row parity select
    assign selected = capture_parity ? window_words[511:256] : window_words[255:0];

    always @(posedge clk) begin
        capture <= selected;
    end

    // c2 transport toward the lanes, first word of the strip moved to the bottom
    always @(posedge clk) begin
        if (swap_words) begin
            transport <= {capture[(LANES+6)*8-1:0], capture[255:128]};
        end else begin
            transport <= capture[TRANSPORT_BITS-1:0];
        end
    end

    // c3 shift within the first word
    always @(posedge clk) begin
        segment <= transport[{1'b0, rotate_offset, 3'b000} +: SEGMENT_BITS];
    end

endmodule
