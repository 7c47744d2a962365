module drava_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 4
`ifdef DRAVA_LOW_POWER
    ,
    parameter ENTRY_GATE = 0
`endif
) (
    input              clk,
    input              reset,
    input              in_valid,
    output             in_ready,
    input  [WIDTH-1:0] in_data,
    output             out_valid,
    input              out_ready,
    output [WIDTH-1:0] out_data,
    output             empty
`ifdef DRAVA_LOW_POWER
    ,
    input              scan_en
`endif
);

    localparam POINTER_BITS = (DEPTH <= 2) ? 1 : (DEPTH <= 4) ? 2 : (DEPTH <= 8) ? 3 : 4;

    reg [WIDTH-1:0]        entries [0:DEPTH-1];
    reg [POINTER_BITS-1:0] write_pointer;
    reg [POINTER_BITS-1:0] read_pointer;
    reg [POINTER_BITS:0]   count;

    wire push;
    wire pop;

    assign in_ready = (count != DEPTH);
    assign out_valid = (count != 0);
    assign empty = (count == 0);
    assign out_data = entries[read_pointer];
    assign push = in_valid & in_ready;
    assign pop = out_valid & out_ready;

`ifdef DRAVA_LOW_POWER
    // entries gate
    wire entry_clk;

    generate
        if (ENTRY_GATE) begin : g_entry_gate
            drava_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );
        end else begin : g_entry_free
            assign entry_clk = clk;
        end
    endgenerate

    always @(posedge entry_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (push) begin
            entries[write_pointer] <= in_data;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            write_pointer <= {POINTER_BITS{1'b0}};
            read_pointer <= {POINTER_BITS{1'b0}};
            count <= {(POINTER_BITS + 1){1'b0}};
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push & ~pop) begin
                count <= count + 1'b1;
            end else if (pop & ~push) begin
                count <= count - 1'b1;
            end
        end
    end

endmodule
