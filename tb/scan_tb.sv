`timescale 1ns/1ps

module scan_tb;

    localparam int CHAINS = 8;
    localparam int PATTERN = 144;
    localparam int LIMIT = 8192;

    logic          clk = 1'b0;
    logic          hclk = 1'b0;
    logic          rst_n = 1'b1;
    logic          hresetn = 1'b1;
    logic          scan_en = 1'b1;
    logic          test_mode = 1'b1;
    logic [7:0]    scan_in = 8'd0;
    wire  [7:0]    scan_out;

    wire           job_ready;
    wire           col_ready;
    wire           win_ready;
    wire           org_ready;
    wire           res_valid;
    wire  [63:0]   res_data;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire  [31:0]   ahb_hrdata;

    drava dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .job_valid     (1'b0),
        .job_ready     (job_ready),
        .job_data      (128'd0),
        .col_valid     (1'b0),
        .col_ready     (col_ready),
        .col_data      (64'd0),
        .win_valid     (1'b0),
        .win_ready     (win_ready),
        .win_addr      (10'd0),
        .win_data      (128'd0),
        .org_valid     (1'b0),
        .org_ready     (org_ready),
        .org_addr      (8'd0),
        .org_data      (128'd0),
        .res_valid     (res_valid),
        .res_ready     (1'b0),
        .res_data      (res_data),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'd0),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'd2),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // shift clocks, both 10 ns and in phase
    bit running = 1'b0;
    always #5 if (running) clk = ~clk;
    always #5 if (running) hclk = ~hclk;

    // pattern: alternating, then a walking one and a walking zero whose phase differs by chain
    function automatic logic pattern_bit(int chain, int k);
        int j;
        if (k < 16) begin
            return (k % 2 == 0);
        end
        if (k < 80) begin
            j = k - 16;
            return (j % 8) == ((j / 8 + chain) % 8);
        end
        j = k - 80;
        return (j % 8) != ((j / 8 + chain) % 8);
    endfunction

    int          expected_length [CHAINS];
    int          expected_parity [CHAINS];
    logic        samples [CHAINS][LIMIT * 2 + PATTERN + 8];
    int          flush;
    int          cycles;
    int          failures = 0;

    initial begin
        string key;
        int length;
        int parity;
        int first_error;
        int errors;
        logic steady;
        string measured;
        string stitched;

        flush = 4096;
        void'($value$plusargs("flush=%d", flush));
        if (flush > LIMIT) begin
            flush = LIMIT;
        end
        for (int c = 0; c < CHAINS; c++) begin
            expected_length[c] = -1;
            expected_parity[c] = -1;
            key = $sformatf("length%0d=%%d", c);
            void'($value$plusargs(key, expected_length[c]));
            key = $sformatf("parity%0d=%%d", c);
            void'($value$plusargs(key, expected_parity[c]));
        end
        cycles = flush * 2 + PATTERN + 8;

        #20 running = 1'b1;

        // drive at the falling edge, after sampling what the last rising edge shifted out
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                samples[c][n] = scan_out[c];
                if (n >= flush && n < flush + PATTERN) begin
                    scan_in[c] = pattern_bit(c, n - flush);
                end else begin
                    scan_in[c] = 1'b0;
                end
            end
        end
        running = 1'b0;

        // input bit n comes out at sample n + length
        for (int c = 0; c < CHAINS; c++) begin
            steady = samples[c][flush];
            length = -1;
            for (int n = flush + 1; n < cycles; n++) begin
                if (samples[c][n] !== steady) begin
                    length = n - flush;
                    break;
                end
            end
            if (steady !== 1'b0 && steady !== 1'b1) begin
                $display("chain %0d: output unknown after %0d flush cycles", c, flush);
                failures++;
                continue;
            end
            parity = steady;
            if (length < 0 || flush + length + PATTERN > cycles) begin
                $display("chain %0d: pattern never arrived within %0d cycles", c, cycles - flush);
                failures++;
                continue;
            end
            errors = 0;
            first_error = -1;
            for (int k = 0; k < PATTERN; k++) begin
                if (samples[c][flush + length + k] !== (pattern_bit(c, k) ^ parity[0])) begin
                    errors++;
                    if (first_error < 0) begin
                        first_error = k;
                    end
                end
            end
            measured = parity ? "odd" : "even";
            stitched = expected_parity[c] < 0 ? "unknown" : (expected_parity[c] ? "odd" : "even");
            $display("chain %0d: length %0d (netlist %0d), %s inversion (netlist %s), %0d of %0d pattern bits wrong",
                     c, length, expected_length[c], measured, stitched, errors, PATTERN);
            if (errors != 0) begin
                $display("chain %0d: first wrong pattern bit %0d", c, first_error);
                failures++;
            end
            if (expected_length[c] >= 0 && length != expected_length[c]) begin
                $display("chain %0d: length differs from the netlist", c);
                failures++;
            end
            if (expected_parity[c] >= 0 && parity != expected_parity[c]) begin
                $display("chain %0d: inversion differs from the netlist", c);
                failures++;
            end
        end

        $display("FIGURE shift_cycles %0d", cycles);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

endmodule
