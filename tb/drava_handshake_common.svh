// included inside the module of each register handshake bench, which declares DEFAULT_TEST before the include and
// its own run_test task for the test named in test_name

    localparam int AHB_OKAY = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_ABORTED = 2;
    localparam int AHB_TIMEOUT = 3;

    localparam logic [1:0] HTRANS_IDLE = 2'd0;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

    localparam logic [11:0] REG_STATUS = 12'h000;
    localparam logic [11:0] REG_LAMBDA = 12'h008;
    localparam logic [11:0] REG_COL_DIST = 12'h00c;
    localparam logic [11:0] REG_RECIP = 12'h100;

    localparam logic [23:0] COST_MAX = 24'hffffff;

    localparam longint HCLK_PERIOD_PS = 2500;
    localparam longint SAMPLE_LEAD_PS = 5;

    // run settings
    string test_name = "";
    int unsigned seed = 1;
    real clk_period_ns = 1.0;
    longint clk_period_ps = 1000;
    longint settled_ps = 20000;
    real drive_ns = 0.1;
    real ahb_drive_ns = 0.2;
    real time_limit_ns = 300000.0;
    bit settings_ready = 1'b0;

    // clocks
    logic clk = 1'b0;
    logic clk_sample = 1'b0;
    logic hclk = 1'b0;
    logic hclk_sample = 1'b0;
    longint clk_rise_ps = 0;
    longint hclk_stretch_ps = 0;

    // design ports
    logic          rst_n = 1'b1;
    logic          hresetn = 1'b1;

    logic          job_valid = 1'b0;
    wire           job_ready;
    logic [127:0]  job_data = 128'h0;
    wire           col_ready;
    wire           win_ready;
    wire           org_ready;
    wire           res_valid;
    wire  [63:0]   res_data;

    logic          ahb_hsel = 1'b0;
    logic [11:0]   ahb_haddr = 12'h000;
    logic [1:0]    ahb_htrans = HTRANS_IDLE;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize = 3'd2;
    logic [31:0]   ahb_hwdata = 32'h0;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire  [31:0]   ahb_hrdata;
    wire  [7:0]    scan_out;

    drava dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_data      (job_data),
        .col_valid     (1'b0),
        .col_ready     (col_ready),
        .col_data      (64'h0),
        .win_valid     (1'b0),
        .win_ready     (win_ready),
        .win_addr      (10'h0),
        .win_data      (128'h0),
        .org_valid     (1'b0),
        .org_ready     (org_ready),
        .org_addr      (8'h0),
        .org_data      (128'h0),
        .res_valid     (res_valid),
        .res_ready     (1'b1),
        .res_data      (res_data),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hreadyout),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h0),
        .scan_out      (scan_out)
    );

    // check bookkeeping
    string group_names[$];
    int group_pass[string];
    int group_fail[string];
    int messages = 0;
    bit finished = 1'b0;

    function automatic void note_group(input string group);
        if (!group_pass.exists(group)) begin
            group_names.push_back(group);
            group_pass[group] = 0;
            group_fail[group] = 0;
        end
    endfunction

    function automatic void pass(input string group);
        note_group(group);
        group_pass[group] = group_pass[group] + 1;
    endfunction

    function automatic void fail(input string group, input string message);
        note_group(group);
        group_fail[group] = group_fail[group] + 1;
        messages++;
        if (messages <= 40) begin
            $display("ERROR at %0.3f ns [%s] %s", $realtime, group, message);
        end
    endfunction

    function automatic void expect_true(input string group, input bit condition, input string message);
        if (condition) begin
            pass(group);
        end else begin
            fail(group, message);
        end
    endfunction

    task automatic finish_bench();
        int failures;
        if (!finished) begin
            finished = 1'b1;
            failures = 0;
            foreach (group_names[i]) begin
                $display("check %s: %0d passed, %0d failed", group_names[i], group_pass[group_names[i]],
                         group_fail[group_names[i]]);
                failures += group_fail[group_names[i]];
            end
            if (group_names.size() == 0) begin
                failures = 1;
            end
            if (failures == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL");
            end
            $finish;
        end
    endtask

    // through a real variable, since Verilator takes $realtime in an expression as whole ns
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic wait_until_ps(input longint target);
        if (target > now_ps()) begin
            #((target - now_ps()) / 1000.0);
        end
    endtask

    // own generator, the same sequence in every simulator
    int unsigned bench_state = 32'h9e37_79b9;

    function automatic int unsigned bench_random();
        bench_state = bench_state ^ (bench_state << 13);
        bench_state = bench_state ^ (bench_state >> 17);
        bench_state = bench_state ^ (bench_state << 5);
        return bench_state;
    endfunction

    // clocks, each sampled 5 ps before its rising edge
    initial begin
        longint high_ps;
        wait (settings_ready);
        high_ps = clk_period_ps / 2;
        forever begin
            #((clk_period_ps - high_ps - SAMPLE_LEAD_PS) / 1000.0);
            clk_sample = 1'b1;
            #(SAMPLE_LEAD_PS / 1000.0);
            clk = 1'b1;
            clk_rise_ps = now_ps();
            #(high_ps / 1000.0);
            clk = 1'b0;
            clk_sample = 1'b0;
        end
    end

    // a stretch set at a rising edge of hclk lengthens the low phase after it, so that a bench can place an hclk
    // edge at any time against clk and rst_n
    initial begin
        wait (settings_ready);
        #(0.37);
        forever begin
            hclk = 1'b1;
            #(HCLK_PERIOD_PS / 2000.0);
            hclk = 1'b0;
            hclk_sample = 1'b0;
            #((HCLK_PERIOD_PS / 2 - SAMPLE_LEAD_PS + hclk_stretch_ps) / 1000.0);
            hclk_stretch_ps = 0;
            hclk_sample = 1'b1;
            #(SAMPLE_LEAD_PS / 1000.0);
        end
    end

    function automatic longint next_clk_rise_ps(input longint after);
        longint periods;
        periods = (after - clk_rise_ps + clk_period_ps - 1) / clk_period_ps;
        return clk_rise_ps + periods * clk_period_ps;
    endfunction

    // core-side monitor
    logic [63:0] results[$];
    int jobs_accepted = 0;
    bit ready_seen = 1'b0;
    bit first_cycle_job = 1'b0;

    always @(posedge clk_sample) begin
        if (rst_n !== 1'b1) begin
            ready_seen = 1'b0;
        end else begin
            if (job_valid === 1'b1 && job_ready === 1'b1) begin
                jobs_accepted++;
                if (!ready_seen) begin
                    first_cycle_job = 1'b1;
                end
            end
            if (job_ready === 1'b1) begin
                ready_seen = 1'b1;
            end
            if (res_valid === 1'b1) begin
                results.push_back(res_data);
            end
        end
    end

    always @(posedge clk) begin
        if (job_valid === 1'b1 && job_ready === 1'b1 && rst_n === 1'b1) begin
            #(drive_ns);
            job_valid = 1'b0;
        end
    end

    // AHB-Lite master, one transfer at a time
    longint ahb_address_phases = 0;

    function automatic string response_name(input int response);
        case (response)
            AHB_OKAY: return "OKAY";
            AHB_ERROR: return "ERROR";
            AHB_ABORTED: return "aborted by hresetn";
            default: return "no response";
        endcase
    endfunction

    task automatic ahb_idle_bus();
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'h000;
    endtask

    // ready once hreadyout is sampled high; hresetn low sets response to AHB_ABORTED, and the wait gives up after
    // 401 samples
    task automatic ahb_wait_ready(output bit ready, inout int response);
        ready = 1'b0;
        for (int waits = 0; waits <= 400; waits++) begin
            @(posedge hclk_sample);
            if (hresetn !== 1'b1) begin
                response = AHB_ABORTED;
                return;
            end
            if (ahb_hreadyout === 1'b1) begin
                ready = 1'b1;
                return;
            end
        end
    endtask

    // start_now drives the address phase at once, for a caller that is already just after an hclk edge
    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value, input bit start_now,
                              output int response, output logic [31:0] rdata, output longint address_edge_ps);
        bit ready;
        response = AHB_TIMEOUT;
        rdata = 32'h0;
        address_edge_ps = -1;
        if (!start_now) begin
            @(posedge hclk);
            #(ahb_drive_ns);
        end
        ahb_hsel = 1'b1;
        ahb_haddr = address;
        ahb_htrans = HTRANS_NONSEQ;
        ahb_hwrite = write;
        ahb_hsize = 3'd2;
        ahb_wait_ready(ready, response);
        if (ready) begin
            @(posedge hclk);
            address_edge_ps = now_ps();
            ahb_address_phases++;
            #(ahb_drive_ns);
            ahb_idle_bus();
            ahb_hwdata = value;
            ahb_wait_ready(ready, response);
            if (ready) begin
                response = (ahb_hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
                rdata = ahb_hrdata;
            end
        end
        @(posedge hclk);
        #(ahb_drive_ns);
        ahb_idle_bus();
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input string what);
        int response;
        logic [31:0] rdata;
        longint edge_ps;
        ahb_access(1'b1, address, value, 1'b0, response, rdata, edge_ps);
        expect_true("ahb", response == AHB_OKAY,
                    $sformatf("%s: write %h to %h ended %s", what, value, address, response_name(response)));
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, output int response);
        longint edge_ps;
        ahb_access(1'b0, address, 32'h0, 1'b0, response, value, edge_ps);
    endtask

    task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        int response;
        ahb_read(address, value, response);
        if (response != AHB_OKAY) begin
            fail("registers", $sformatf("%s: read of %h ended %s", what, address, response_name(response)));
        end else begin
            expect_true("registers", value === expected,
                        $sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected));
        end
    endtask

    // after a core reset the fabric side answers ERROR until it has seen the crossing leave reset
    task automatic wait_core_visible(input string what);
        logic [31:0] value;
        int response;
        for (int i = 0; i < 40; i++) begin
            ahb_read(REG_STATUS, value, response);
            if (response == AHB_OKAY) begin
                return;
            end
        end
        fail("ahb", $sformatf("%s: STATUS still answers %s", what, response_name(response)));
    endtask

    task automatic power_up();
        #(0.1);
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (8) @(posedge clk);
        @(posedge hclk);
        #(ahb_drive_ns);
        hresetn = 1'b1;
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_core_visible("power-up");
    endtask

    // no base mv and every temporal position outside the region, so the result depends on neither the stores nor
    // the registers
    function automatic logic [127:0] absent_job(input logic [5:0] tag);
        logic [127:0] job;
        job = 128'h0;
        job[5:0] = tag;
        job[9:8] = 2'd3;
        job[46:38] = 9'd480;
        job[127:122] = 6'd4;
        return job;
    endfunction

    function automatic logic [63:0] absent_result(input logic [5:0] tag);
        return {1'b1, COST_MAX, 3'd0, COST_MAX, 6'd0, tag};
    endfunction

    task automatic wait_result(input logic [5:0] tag, input string what);
        int cycles;
        cycles = 0;
        while (results.size() == 0 && cycles < 6000) begin
            @(posedge clk_sample);
            cycles++;
        end
        if (results.size() == 0) begin
            fail("jobs", $sformatf("%s: no result after %0d cycles", what, cycles));
        end else begin
            expect_true("jobs", results[0] === absent_result(tag),
                        $sformatf("%s: result %h, expected %h", what, results[0], absent_result(tag)));
            results.delete();
        end
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = DEFAULT_TEST;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.0;
        end
        clk_period_ps = longint'(clk_period_ns * 1000.0);

        // the crossing leaves reset at most 15 clk edges after rst_n rises, and the fabric side sees that two hclk
        // edges later
        settled_ps = 15 * clk_period_ps + 2 * HCLK_PERIOD_PS;
        drive_ns = clk_period_ns * 0.1;
        bench_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001);
        void'(bench_random());
        $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
        note_group("ahb");
        note_group("registers");
        settings_ready = 1'b1;
        fork
            begin
                #(time_limit_ns);
                fail("watchdog", "simulation time limit");
                finish_bench();
            end
        join_none
        power_up();
        run_test();
        repeat (20) @(posedge clk);
        finish_bench();
    end
