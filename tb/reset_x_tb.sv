`timescale 1ns/1ps

module reset_x_tb;

    logic          clk = 1'b0;
    logic          hclk = 1'b0;
    logic          rst_n = 1'b1;
    logic          hresetn = 1'b1;
    logic          clk_running = 1'b0;
    logic          hclk_running = 1'b0;

    wire           job_ready;
    wire           col_ready;
    wire           win_ready;
    wire           org_ready;
    wire           res_valid;
    wire  [63:0]   res_data;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire  [31:0]   ahb_hrdata;
    wire  [7:0]    scan_out;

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
        .res_ready     (1'b1),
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // clk 1 ns, hclk 2.5 ns, each stopped low
    always #0.5 if (clk_running) clk = ~clk;
    always #1.25 if (hclk_running) hclk = ~hclk;

    wire [4:0]  gated = {job_ready, col_ready, win_ready, org_ready, res_valid};
    wire [14:0] control = {gated, ahb_hreadyout, ahb_hresp, scan_out};
    int failures = 0;
    int clk_edges = 0;
    bit watching = 1'b0;

    always @(posedge clk) clk_edges++;

    task automatic expect_gated_low(input string when);
        if (gated !== 5'b0) begin
            $error("%s: job, col, win, org ready and res_valid are %b, not 00000", when, gated);
            failures++;
        end
    endtask

    // every control output known at every edge once both resets are released
    always @(negedge clk or negedge hclk) begin
        if (watching && $isunknown(control)) begin
            $error("at %0.3f ns: control outputs unknown: ready/valid %b, hreadyout %b, hresp %b, scan_out %b",
                   $realtime, gated, ahb_hreadyout, ahb_hresp, scan_out);
            failures++;
        end
    end

    initial begin
        logic [4:0] previous;

        // unknown start, clocks stopped
        #1;
        $display("start: ready/valid %b, hreadyout %b, hresp %b, scan_out %b", gated, ahb_hreadyout, ahb_hresp,
                 scan_out);
        rst_n = 1'b0;
        #0.2;
        expect_gated_low("rst_n low from the unknown start, clocks stopped");

        // three clk cycles of reset, two hclk cycles of fabric reset
        hresetn = 1'b0;
        #0.3;
        clk_running = 1'b1;
        hclk_running = 1'b1;
        repeat (3) begin
            @(posedge clk);
            #0.1;
            expect_gated_low("while rst_n is low");
        end
        @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge hclk);
        #0.1;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
            $error("while hresetn is low: hreadyout %b, hresp %b, not 1 and 0", ahb_hreadyout, ahb_hresp);
            failures++;
        end
        @(negedge hclk);
        hresetn = 1'b1;
        watching = 1'b1;
        repeat (40) @(posedge clk);
        $display("after reset: ready/valid %b, hreadyout %b, hresp %b, scan_out %b", gated, ahb_hreadyout,
                 ahb_hresp, scan_out);

        // asynchronous gating with both clocks stopped
        @(negedge clk);
        clk_running = 1'b0;
        @(negedge hclk);
        hclk_running = 1'b0;
        watching = 1'b0;
        #2;
        previous = gated;
        if (previous === 5'b0) begin
            $error("no ready or valid is high before the second reset, so its gating goes unchecked");
            failures++;
        end
        clk_edges = 0;
        rst_n = 1'b0;
        #0.2;
        $display("clocks stopped: ready/valid %b before rst_n falls, %b 0.2 ns after, %0d clk edges", previous,
                 gated, clk_edges);
        expect_gated_low("rst_n low with the clocks stopped");

        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

    initial begin
        #2000;
        $error("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
