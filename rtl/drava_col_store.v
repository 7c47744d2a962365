module drava_col_store (
    input          clk,
    input          core_reset,
    input          rst_async_n,
`ifdef DRAVA_LOW_POWER
    input          scan_en,
`endif

    input          col_valid,
    output         col_ready,
    input  [63:0]  col_data,
    input          fill_hold,
    output         fill_empty,

    input          group_valid,
    output         group_ready,
    input  [7:0]   group_mask,
    input  [79:0]  group_index,

    output         entry_valid,
    input          entry_ready,
    output [271:0] entry_data,

    output reg     fetch_conflict
);

    // fill queue
    // col_ready comes from a flop, gated only by the asynchronous reset
    // it stays low while a job waits to start, so the queue drains and the job cannot be held off by a steady fill
    wire        fill_out_valid;
    wire [43:0] fill_head;
    wire        fill_write;
    wire        fill_push;
    reg  [2:0]  fill_count;
    reg         fill_open;
    wire [2:0]  fill_count_next;

    assign col_ready = rst_async_n & fill_open;
    assign fill_push = col_valid & fill_open;
    assign fill_count_next = fill_count + {2'd0, fill_push} - {2'd0, fill_write};

    always @(posedge clk) begin
        if (core_reset) begin
            fill_count <= 3'd0;
            fill_open <= 1'b0;
        end else begin
            fill_count <= fill_count_next;
            fill_open <= (fill_count_next != 3'd4) & ~fill_hold;
        end
    end

    drava_fifo #(
        .WIDTH (44),
        .DEPTH (4)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_fill (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (fill_push),
        .in_ready  (),
        .in_data   (col_data[43:0]),
        .out_valid (fill_out_valid),
        .out_ready (fill_write),
        .out_data  (fill_head),
        .empty     (fill_empty)
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    // group registers
    reg        active;
    reg [7:0]  pending;
    reg [79:0] lane_index;
    reg [7:0]  served_issue;
    reg [7:0]  served_read;

    wire [7:0] served;
    wire       handoff;

    assign entry_valid = active & (pending == 8'd0) & (served_issue == 8'd0) & (served_read == 8'd0);
    assign handoff = entry_valid & entry_ready;
    assign group_ready = ~active | handoff;

    always @(posedge clk) begin
        if (core_reset) begin
            active <= 1'b0;
            pending <= 8'd0;
            served_issue <= 8'd0;
            served_read <= 8'd0;
        end else begin
            served_issue <= served;
            served_read <= served_issue;
            if (group_valid & group_ready) begin
                active <= 1'b1;
                pending <= group_mask;
            end else begin
                if (handoff) begin
                    active <= 1'b0;
                end
                pending <= pending & ~served;
            end
        end
    end

`ifdef DRAVA_LOW_POWER
    wire index_clk;

    drava_clock_gate u_index_gate (
        .clk       (clk),
        .enable    (group_valid & group_ready),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    always @(posedge index_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (group_valid & group_ready) begin
            lane_index <= group_index;
        end
    end

    // lane bank and bank address
    wire [1:0] lane_bank    [0:7];
    wire [7:0] lane_address [0:7];

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : lane
            assign lane_bank[k] = {lane_index[10*k+5], lane_index[10*k]};
            assign lane_address[k] = {lane_index[10*k+9:10*k+6], lane_index[10*k+4:10*k+1]};
        end
    endgenerate

    // per bank arbitration, lowest pending lane first
    wire [7:0] bank_request [0:3];
    wire [7:0] bank_first   [0:3];
    wire [7:0] bank_address [0:3];
    wire [7:0] bank_served  [0:3];
    wire [3:0] bank_read;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : bank
            for (k = 0; k < 8; k = k + 1) begin : request
                assign bank_request[b][k] = pending[k] & (lane_bank[k] == b);
            end

            assign bank_first[b] = bank_request[b] & ~(bank_request[b] - 8'd1);
            assign bank_read[b] = |bank_request[b];

            assign bank_address[b] = ({8{bank_first[b][0]}} & lane_address[0])
                                   | ({8{bank_first[b][1]}} & lane_address[1])
                                   | ({8{bank_first[b][2]}} & lane_address[2])
                                   | ({8{bank_first[b][3]}} & lane_address[3])
                                   | ({8{bank_first[b][4]}} & lane_address[4])
                                   | ({8{bank_first[b][5]}} & lane_address[5])
                                   | ({8{bank_first[b][6]}} & lane_address[6])
                                   | ({8{bank_first[b][7]}} & lane_address[7]);

            for (k = 0; k < 8; k = k + 1) begin : match
                assign bank_served[b][k] = bank_request[b][k] & (lane_address[k] == bank_address[b]);
            end
        end
    endgenerate

    assign served = bank_served[0] | bank_served[1] | bank_served[2] | bank_served[3];

    // conflict cycles: a group stays pending after its first fetch cycle only while a bank conflict holds a lane
    // a group loads only once the last one has gone, so two pending cycles in a row belong to one group
    reg fetching;

    always @(posedge clk) begin
        if (core_reset) begin
            fetching <= 1'b0;
            fetch_conflict <= 1'b0;
        end else begin
            fetching <= (pending != 8'd0);
            fetch_conflict <= fetching & (pending != 8'd0);
        end
    end

    // fill write when its bank is not read
    wire [1:0] fill_bank;
    wire [7:0] fill_address;

    assign fill_bank = {fill_head[39], fill_head[34]};
    assign fill_address = {fill_head[43:40], fill_head[38:35]};
    assign fill_write = fill_out_valid & ~bank_read[fill_bank];

    // macro pin registers
    reg [3:0]  macro_enable;
    reg [3:0]  macro_write;
    reg [7:0]  macro_address [0:3];
    reg [33:0] macro_wdata;

`ifdef DRAVA_LOW_POWER
    wire pins_clk;

    drava_clock_gate u_pins_gate (
        .clk       (clk),
        .enable    ((|bank_read) | fill_write),
        .scan_en   (scan_en),
        .gated_clk (pins_clk)
    );

`endif
    generate
        for (b = 0; b < 4; b = b + 1) begin : pins
            always @(posedge clk) begin
                if (core_reset) begin
                    macro_enable[b] <= 1'b0;
                    macro_write[b] <= 1'b0;
                end else begin
                    macro_enable[b] <= bank_read[b] | (fill_write & (fill_bank == b));
                    macro_write[b] <= ~bank_read[b] & fill_write & (fill_bank == b);
                end
            end

`ifdef DRAVA_LOW_POWER
            always @(posedge pins_clk) begin
`else
            always @(posedge clk) begin
`endif
                if (bank_read[b]) begin
                    macro_address[b] <= bank_address[b];
                end else if (fill_write & (fill_bank == b)) begin
                    macro_address[b] <= fill_address;
                end
            end
        end
    endgenerate

`ifdef DRAVA_LOW_POWER
    always @(posedge pins_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (fill_write) begin
            macro_wdata <= fill_head[33:0];
        end
    end

    // banks
    wire [33:0] bank_rdata [0:3];

    generate
        for (b = 0; b < 4; b = b + 1) begin : macro
`ifdef DRAVA_LOW_POWER
            wire sram_clk;

            drava_clock_gate u_sram_gate (
                .clk       (clk),
                .enable    (macro_enable[b]),
                .scan_en   (scan_en),
                .gated_clk (sram_clk)
            );

`endif
            drava_sram_256x34 u_sram (
`ifdef DRAVA_LOW_POWER
                .clk   (sram_clk),
`else
                .clk   (clk),
`endif
                .ce    (macro_enable[b]),
                .we    (macro_write[b]),
                .addr  (macro_address[b]),
                .wdata (macro_wdata),
                .rdata (bank_rdata[b])
            );
        end
    endgenerate

    // capture of returned entries
    reg [33:0] lane_entry [0:7];

`ifdef DRAVA_LOW_POWER
    wire entry_clk;

    drava_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (|served_read),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

`endif
    generate
        for (k = 0; k < 8; k = k + 1) begin : capture
`ifdef DRAVA_LOW_POWER
            always @(posedge entry_clk) begin
`else
            always @(posedge clk) begin
`endif
                if (served_read[k]) begin
                    lane_entry[k] <= bank_rdata[lane_bank[k]];
                end
            end

            assign entry_data[34*k+33:34*k] = lane_entry[k];
        end
    endgenerate

endmodule
