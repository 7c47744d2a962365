module drava_window_store (
    input          clk,
    input          core_reset,
`ifdef DRAVA_LOW_POWER
    input          scan_en,
`endif

    input          window_push,
    output         window_accept,
    input  [9:0]   window_fill_address,
    input  [127:0] window_fill_data,
    output         window_empty,

    input          original_push,
    output         original_accept,
    input  [7:0]   original_fill_address,
    input  [127:0] original_fill_data,
    output         original_empty,

    input          read_enable,
    input          read_parity,
    input  [7:0]   read_address_even,
    input  [7:0]   read_address_odd,
    output [511:0] window_words,

    input          original_enable,
    input  [7:0]   original_address,
    output [127:0] original_word
);

    wire         window_head_valid;
    wire [137:0] window_head;
    wire         window_write;
    wire         original_head_valid;
    wire [135:0] original_head;
    wire         original_write;

    // fill queues
    drava_fifo #(
        .WIDTH (138),
        .DEPTH (4)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_window_fifo (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (window_push),
        .in_ready  (window_accept),
        .in_data   ({window_fill_address, window_fill_data}),
        .out_valid (window_head_valid),
        .out_ready (window_write),
        .out_data  (window_head),
        .empty     (window_empty)
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    drava_fifo #(
        .WIDTH (136),
        .DEPTH (4)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_original_fifo (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (original_push),
        .in_ready  (original_accept),
        .in_data   ({original_fill_address, original_fill_data}),
        .out_valid (original_head_valid),
        .out_ready (original_write),
        .out_data  (original_head),
        .empty     (original_empty)
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    // head beat goes in when its bank pair is not read; none in reset, so beats in flight are dropped
    assign window_write = window_head_valid & ~core_reset & ~(read_enable & (read_parity == window_head[131]));
    assign original_write = original_head_valid & ~core_reset & ~original_enable;

    // window banks, index {row parity, word column parity}
    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            localparam [1:0] INDEX = bank;

            wire       read_here;
            wire       write_here;
            wire [7:0] address;

            assign read_here = read_enable & (read_parity == INDEX[1]);
            assign write_here = window_write & (window_head[131] == INDEX[1]) & (window_head[128] == INDEX[0]);
            assign address = read_here ? (INDEX[0] ? read_address_odd : read_address_even) : {window_head[137:132], window_head[130:129]};

`ifdef DRAVA_LOW_POWER
            wire sram_clk;

            drava_clock_gate u_sram_gate (
                .clk       (clk),
                .enable    (read_here | write_here),
                .scan_en   (scan_en),
                .gated_clk (sram_clk)
            );

`endif
            drava_sram_256x128 u_sram (
`ifdef DRAVA_LOW_POWER
                .clk   (sram_clk),
`else
                .clk   (clk),
`endif
                .ce    (read_here | write_here),
                .we    (write_here),
                .addr  (address),
                .wdata (window_head[127:0]),
                .rdata (window_words[bank*128 +: 128])
            );
        end
    endgenerate

    // original bank
`ifdef DRAVA_LOW_POWER
    wire original_sram_clk;

    drava_clock_gate u_original_sram_gate (
        .clk       (clk),
        .enable    (original_enable | original_write),
        .scan_en   (scan_en),
        .gated_clk (original_sram_clk)
    );

`endif
    drava_sram_256x128 u_original_sram (
`ifdef DRAVA_LOW_POWER
        .clk   (original_sram_clk),
`else
        .clk   (clk),
`endif
        .ce    (original_enable | original_write),
        .we    (original_write),
        .addr  (original_enable ? original_address : original_head[135:128]),
        .wdata (original_head[127:0]),
        .rdata (original_word)
    );

endmodule
