`timescale 1ns/1ps

`ifndef DRAVA_LANES
`define DRAVA_LANES 8
`endif

module read_latency_tb;

    localparam int LANES = `DRAVA_LANES;
    localparam int LATENCY_LIMIT = 7;
    localparam int SEARCH_CYCLES = 20;

    // one 8x8 UMVE block, quarter fraction across, whole sample down
    localparam int TILE_X = 52;
    localparam int TILE_Y = 30;
    localparam int MV_X = 21;
    localparam int MV_Y = 12;
    localparam int BLOCK_ROWS = 15;
    localparam int TARGET_ROW = 5;

    localparam int FIRST_COLUMN = TILE_X + (MV_X >>> 2) - 3;
    localparam int FIRST_ROW = TILE_Y + (MV_Y >>> 2) - 3;
    localparam int FRACTION_X = MV_X & 3;
    localparam int ROW = FIRST_ROW + TARGET_ROW;

    // luma taps by quarter fraction
    localparam int TAPS [4][8] = '{
        '{ 0, 0,   0, 64,  0,   0, 0,  0},
        '{-1, 4, -10, 57, 19,  -7, 3, -1},
        '{-1, 4, -11, 40, 40, -11, 4, -1},
        '{-1, 3,  -7, 19, 57, -10, 4, -1}
    };

    logic          clk = 1'b0;
    logic          core_reset = 1'b1;
    logic          rst_async_n = 1'b0;

    logic          win_valid = 1'b0;
    logic [9:0]    win_addr = '0;
    logic [127:0]  win_data = '0;
    logic          js_valid = 1'b0;
    logic          it_valid = 1'b0;

    wire           win_ready;
    wire           org_ready;
    wire           res_valid;
    wire  [63:0]   res_data;
    wire           js_ready;
    wire           it_ready;
    wire           fills_idle;
    wire           job_done;

    drava_predictor #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .core_reset     (core_reset),
        .rst_async_n    (rst_async_n),
        .scan_en        (1'b0),
        .win_valid      (win_valid),
        .win_ready      (win_ready),
        .win_addr       (win_addr),
        .win_data       (win_data),
        .org_valid      (1'b0),
        .org_ready      (org_ready),
        .org_addr       (8'd0),
        .org_data       (128'd0),
        .res_valid      (res_valid),
        .res_ready      (1'b1),
        .res_data       (res_data),
        .js_valid       (js_valid),
        .js_ready       (js_ready),
        .js_tag         (6'd1),
        .js_wcode       (2'd0),
        .js_hcode       (2'd0),
        .js_org_x       (3'd0),
        .js_org_y       (3'd0),
        .js_tile_x      (10'(TILE_X)),
        .js_tile_y      (10'(TILE_Y)),
        .js_lambda      (16'd0),
        .js_both_valid  (1'b0),
        .it_valid       (it_valid),
        .it_ready       (it_ready),
        .it_kind        (2'd0),
        .it_cand        (6'd0),
        .it_sbx         (3'd0),
        .it_sby         (3'd0),
        .it_first       (1'b1),
        .it_last        (1'b1),
        .it_mvx         (16'(MV_X)),
        .it_mvy         (16'(MV_Y)),
        .it_no_temporal (1'b0),
        .fills_idle     (fills_idle),
        .job_done       (job_done)
    );

    always #0.5 clk = ~clk;

    // c0 read registers and the lane outputs
    wire       read_enable = dut.u_sequencer.read_enable;
    wire       read_parity = dut.u_sequencer.parity_pipe[0];
    wire [7:0] read_address_even = dut.u_sequencer.read_address_even;
    wire [7:0] read_address_odd = dut.u_sequencer.read_address_odd;
    wire [15:0] lane_sum [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
        assign lane_sum[lane] = dut.g_lane[lane].u_hfilter.sum;
    end

    function automatic logic [7:0] tile_sample(int column, int row);
        return 8'((column * 37 + row * 101 + ((column * row) >> 2)) ^ (row << 2));
    endfunction

    function automatic logic [15:0] row_sum(int row, int lane);
        int sum = 0;
        for (int tap = 0; tap < 8; tap++) begin
            sum += TAPS[FRACTION_X][tap] * int'(tile_sample(FIRST_COLUMN + lane + tap, row));
        end
        return 16'(sum);
    endfunction

    // bank addresses of the target row, from the window fill layout
    localparam int WORD = (FIRST_COLUMN >> 4) & 7;
    localparam int EVEN_WORD = (WORD & 1) ? (WORD + 1) & 7 : WORD;
    localparam int ODD_WORD = (WORD & 1) ? WORD : WORD + 1;
    localparam logic [7:0] ADDRESS_EVEN = {6'(ROW >> 1), 2'(EVEN_WORD >> 1)};
    localparam logic [7:0] ADDRESS_ODD = {6'(ROW >> 1), 2'(ODD_WORD >> 1)};

    logic [15:0] expected [LANES];
    int failures = 0;
    int edges = 0;
    int read_edge = -1;
    int output_edge = -1;

    always @(posedge clk) edges++;

    // registers are looked at between edges
    always @(negedge clk) begin
        bit all_match;

        if (read_edge < 0 && read_enable === 1'b1 && read_parity === 1'(ROW) && read_address_even === ADDRESS_EVEN
            && read_address_odd === ADDRESS_ODD) begin
            read_edge = edges;
            $display("edge %0d: c0 holds the read of tile row %0d (even bank %0d, odd bank %0d)", edges, ROW,
                     ADDRESS_EVEN, ADDRESS_ODD);
        end else if (read_edge >= 0 && output_edge < 0) begin
            all_match = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (lane_sum[lane] !== expected[lane]) all_match = 1'b0;
            end
            $display("edge %0d: lane 0 sum %0d, lane %0d sum %0d", edges, $signed(lane_sum[0]), LANES - 1,
                     $signed(lane_sum[LANES-1]));
            if (all_match) output_edge = edges;
        end
    end

    initial begin
        string samples = "";
        string taps = "";

        // hand values of the target row, which must differ from every other row of the block
        for (int lane = 0; lane < LANES; lane++) begin
            expected[lane] = row_sum(ROW, lane);
        end
        for (int tap = 0; tap < 8; tap++) begin
            samples = {samples, $sformatf(" %0d", tile_sample(FIRST_COLUMN + tap, ROW))};
            taps = {taps, $sformatf(" %0d", TAPS[FRACTION_X][tap])};
        end
        $display("row %0d, columns %0d to %0d, samples%s", ROW, FIRST_COLUMN, FIRST_COLUMN + 7, samples);
        $display("fraction %0d, taps%s, lane 0 sum %0d", FRACTION_X, taps, $signed(expected[0]));
        for (int row = FIRST_ROW; row < FIRST_ROW + BLOCK_ROWS; row++) begin
            bit same = 1'b1;
            for (int lane = 0; lane < LANES; lane++) begin
                if (row_sum(row, lane) != expected[lane]) same = 1'b0;
            end
            if (row != ROW && same) begin
                $error("rows %0d and %0d give the same lane sums, so the output edge is ambiguous", row, ROW);
                failures++;
            end
        end

        // reset
        repeat (4) @(posedge clk);
        @(negedge clk);
        core_reset = 1'b0;
        rst_async_n = 1'b1;
        repeat (2) @(negedge clk);

        // whole tile through the fill port
        for (int row = 0; row < 128; row++) begin
            for (int word = 0; word < 8; word++) begin
                win_valid = 1'b1;
                win_addr = {7'(row), 3'(word)};
                for (int sample = 0; sample < 16; sample++) begin
                    win_data[sample*8 +: 8] = tile_sample(word * 16 + sample, row);
                end
                do @(posedge clk); while (win_ready !== 1'b1);
                @(negedge clk);
            end
        end
        win_valid = 1'b0;
        while (fills_idle !== 1'b1) @(negedge clk);

        // job start, then the item
        js_valid = 1'b1;
        do @(posedge clk); while (js_ready !== 1'b1);
        @(negedge clk);
        js_valid = 1'b0;
        it_valid = 1'b1;
        do @(posedge clk); while (it_ready !== 1'b1);
        @(negedge clk);
        it_valid = 1'b0;

        repeat (BLOCK_ROWS + SEARCH_CYCLES) @(negedge clk);

        if (read_edge < 0) begin
            $error("c0 never held the read of tile row %0d", ROW);
            failures++;
        end else if (output_edge < 0) begin
            $error("no edge within %0d cycles of the read had the hand sums of row %0d in every lane",
                   SEARCH_CYCLES, ROW);
            for (int lane = 0; lane < LANES; lane++) begin
                $display("lane %0d expected %0d", lane, $signed(expected[lane]));
            end
            failures++;
        end else begin
            $display("row %0d: every lane matches its hand sum at edge %0d", ROW, output_edge);
            $display("FIGURE read_latency_cycles %0d", output_edge - read_edge);
            if (output_edge - read_edge > LATENCY_LIMIT) begin
                $error("read latency %0d cycles, more than %0d", output_edge - read_edge, LATENCY_LIMIT);
                failures++;
            end
        end

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

    initial begin
        #5000;
        $error("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
