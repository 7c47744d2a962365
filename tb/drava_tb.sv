`timescale 1ns/1ps

`ifndef DRAVA_LANES
`define DRAVA_LANES 8
`endif

module drava_tb;

    // cycle bound of the workload, 2,300 at eight lanes, scaled inversely with the lane count
    localparam longint CU_CYCLES_MAX = 2300 * 8 / `DRAVA_LANES;

    localparam logic [23:0] COST_MAX = 24'hffffff;

    localparam int AHB_OKAY = 0;
    localparam int AHB_ERROR = 1;
    localparam int AHB_ABORTED = 2;
    localparam int AHB_TIMEOUT = 3;

    localparam logic [1:0] HTRANS_IDLE = 2'd0;
    localparam logic [1:0] HTRANS_BUSY = 2'd1;
    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;

    localparam logic [11:0] REG_STATUS = 12'h000;
    localparam logic [11:0] REG_JOB_COUNT = 12'h004;
    localparam logic [11:0] REG_LAMBDA = 12'h008;
    localparam logic [11:0] REG_COL_DIST = 12'h00c;
    localparam logic [11:0] REG_BUSY_CYCLES = 12'h010;
    localparam logic [11:0] REG_CONFLICT_CYCLES = 12'h014;
    localparam logic [11:0] REG_RECIP = 12'h100;

    localparam logic [7:0] FLAG_ALLOUT = 8'h01;
    localparam logic [7:0] CASE_CONSTRUCTED = 8'hff;

    localparam int RES_ALWAYS = 0;
    localparam int RES_RANDOM = 1;
    localparam int RES_HOLD = 2;

    // run settings
    string test_name = "";
    int unsigned seed = 1;
    real clk_period_ns = 1.0;
    real hclk_period_ns = 2.5;
    real hclk_offset_ns = 0.37;
    real sample_lead_ns = 0.005;
    real drive_ns = 0.1;
    real ahb_drive_ns = 0.2;
    int result_timeout = 40000;
    longint cycle_limit = 300000;
    bit settings_ready = 1'b0;

    // clocks
    logic clk = 1'b0;
    logic clk_sample = 1'b0;
    logic clk_enable = 1'b1;
    logic hclk = 1'b0;
    logic hclk_sample = 1'b0;
    longint cycle = 0;
    longint hclk_cycle = 0;

    // design ports
    logic          rst_n = 1'b1;
    logic          hresetn = 1'b1;

    wire           job_valid;
    wire           job_ready;
    wire [215:0]   job_beat;
    wire [127:0]   job_data;

    wire           col_valid;
    wire           col_ready;
    wire [63:0]    col_data;

    wire           win_valid;
    wire           win_ready;
    wire [137:0]   win_beat;
    wire [9:0]     win_addr;
    wire [127:0]   win_data;

    wire           org_valid;
    wire           org_ready;
    wire [135:0]   org_beat;
    wire [7:0]     org_addr;
    wire [127:0]   org_data;

    wire           res_valid;
    logic          res_ready = 1'b0;
    wire [63:0]    res_data;

    logic          ahb_hsel = 1'b0;
    logic [11:0]   ahb_haddr = 12'h000;
    logic [1:0]    ahb_htrans = HTRANS_IDLE;
    logic          ahb_hwrite = 1'b0;
    logic [2:0]    ahb_hsize = 3'd2;
    logic [31:0]   ahb_hwdata = 32'h0;
    wire           ahb_hready;
    wire           ahb_hreadyout;
    wire           ahb_hresp;
    wire [31:0]    ahb_hrdata;
    logic          hready_forced = 1'b0;
    logic          hready_force_value = 1'b1;

    logic          scan_en = 1'b0;
    logic          test_mode = 1'b0;
    logic [7:0]    scan_in = 8'h00;
    wire  [7:0]    scan_out;

    assign job_data = job_beat[127:0];
    assign win_addr = win_beat[137:128];
    assign win_data = win_beat[127:0];
    assign org_addr = org_beat[135:128];
    assign org_data = org_beat[127:0];

    // bus hready, normally the slave's own
    assign ahb_hready = hready_forced ? hready_force_value : ahb_hreadyout;

    drava dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .job_valid     (job_valid),
        .job_ready     (job_ready),
        .job_data      (job_data),
        .col_valid     (col_valid),
        .col_ready     (col_ready),
        .col_data      (col_data),
        .win_valid     (win_valid),
        .win_ready     (win_ready),
        .win_addr      (win_addr),
        .win_data      (win_data),
        .org_valid     (org_valid),
        .org_ready     (org_ready),
        .org_addr      (org_addr),
        .org_data      (org_data),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .ahb_hrdata    (ahb_hrdata),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    drava_tb_source #(.WIDTH(216)) u_job_source (
        .clk    (clk),
        .sample (clk_sample),
        .valid  (job_valid),
        .data   (job_beat),
        .ready  (job_ready)
    );

    drava_tb_source #(.WIDTH(64)) u_col_source (
        .clk    (clk),
        .sample (clk_sample),
        .valid  (col_valid),
        .data   (col_data),
        .ready  (col_ready)
    );

    drava_tb_source #(.WIDTH(138)) u_win_source (
        .clk    (clk),
        .sample (clk_sample),
        .valid  (win_valid),
        .data   (win_beat),
        .ready  (win_ready)
    );

    drava_tb_source #(.WIDTH(136)) u_org_source (
        .clk    (clk),
        .sample (clk_sample),
        .valid  (org_valid),
        .data   (org_beat),
        .ready  (org_ready)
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
            $display("ERROR at %0.3f ns (cycle %0d) [%s] %s", $realtime, cycle, group, message);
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

    // own generator, the same sequence in every simulator
    int unsigned bench_state = 32'h9e37_79b9;

    function automatic int unsigned bench_random();
        bench_state = bench_state ^ (bench_state << 13);
        bench_state = bench_state ^ (bench_state >> 17);
        bench_state = bench_state ^ (bench_state << 5);
        return bench_state;
    endfunction

    function automatic string decode_result(input logic [63:0] result);
        return $sformatf("tag %0d umve %0d cost %h temporal %0d cost %h none %0d", result[5:0], result[11:6],
                         result[35:12], result[38:36], result[62:39], result[63]);
    endfunction

    // clocks
    initial begin
        wait (settings_ready);
        forever begin
            #(clk_period_ns / 2.0);
            clk = 1'b0;
            clk_sample = 1'b0;
            #(clk_period_ns / 2.0 - sample_lead_ns);
            if (clk_enable) begin
                clk_sample = 1'b1;
            end
            #(sample_lead_ns);
            if (clk_enable) begin
                clk = 1'b1;
            end
        end
    end

    initial begin
        wait (settings_ready);
        #(hclk_offset_ns);
        forever begin
            hclk_sample = 1'b1;
            #(sample_lead_ns);
            hclk = 1'b1;
            #(hclk_period_ns / 2.0);
            hclk = 1'b0;
            hclk_sample = 1'b0;
            #(hclk_period_ns / 2.0 - sample_lead_ns);
        end
    end

    // result sink
    int res_mode = RES_ALWAYS;
    int res_percent = 50;
    int res_stall = 0;

    initial begin
        forever begin
            @(posedge clk);
            #(drive_ns);
            case (res_mode)
                RES_ALWAYS: res_ready = 1'b1;
                RES_HOLD: res_ready = 1'b0;
                default: begin
                    if (res_stall > 0) begin
                        res_stall--;
                        res_ready = 1'b0;
                    end else if (bench_random() % 100 < 3) begin
                        res_stall = 10 + int'(bench_random() % 60);
                        res_ready = 1'b0;
                    end else begin
                        res_ready = (bench_random() % 100) < res_percent;
                    end
                end
            endcase
        end
    end

    // core-side monitor
    logic [87:0] outstanding[$];
    bit checks_on = 1'b0;
    bit res_waiting = 1'b0;
    logic [63:0] res_held = 64'h0;
    bit measure = 1'b0;
    longint first_job_cycle = -1;
    longint last_result_cycle = 0;
    longint results_total = 0;
    longint jobs_total = 0;
    longint results_since_reset = 0;
    longint jobs_since_reset = 0;
    string case_names[$];

    function automatic string job_name(input logic [7:0] case_number, input logic [7:0] index);
        if (case_number == CASE_CONSTRUCTED || case_number >= case_names.size()) begin
            return $sformatf("constructed job %0d", index);
        end
        return $sformatf("%s job %0d", case_names[case_number], index);
    endfunction

    task automatic check_result(input logic [63:0] seen);
        logic [87:0] entry;
        logic [63:0] expected;
        entry = outstanding.pop_front();
        expected = entry[63:0];
        if (seen === expected) begin
            pass("results");
        end else begin
            fail("results", $sformatf("%s: expected %h (%s), seen %h (%s)", job_name(entry[79:72], entry[71:64]),
                                      expected, decode_result(expected), seen, decode_result(seen)));
        end
        if ((entry[87:80] & FLAG_ALLOUT) != 0) begin
            expect_true("allout", seen[11:6] == 6'd0 && seen[35:12] == COST_MAX && seen[62:39] == COST_MAX,
                        $sformatf("%s: all-out job gave %s", job_name(entry[79:72], entry[71:64]),
                                  decode_result(seen)));
        end
        results_total++;
        results_since_reset++;
        last_result_cycle = cycle;
    endtask

    always @(posedge clk_sample) begin
        cycle++;
        if (cycle > cycle_limit) begin
            fail("watchdog", $sformatf("run exceeded %0d cycles", cycle_limit));
            finish_bench();
        end
        if (checks_on) begin
            if (rst_n !== 1'b1) begin
                if ({job_ready, col_ready, win_ready, org_ready, res_valid} !== 5'b0) begin
                    fail("reset", $sformatf("while rst_n is low: job_ready %b col_ready %b win_ready %b org_ready %b res_valid %b",
                                            job_ready, col_ready, win_ready, org_ready, res_valid));
                end
                res_waiting = 1'b0;
            end else begin
                if ($isunknown({job_ready, col_ready, win_ready, org_ready, res_valid})) begin
                    fail("protocol", $sformatf("unknown handshake output: job_ready %b col_ready %b win_ready %b org_ready %b res_valid %b",
                                               job_ready, col_ready, win_ready, org_ready, res_valid));
                end
                if (res_valid === 1'b1) begin
                    if ($isunknown(res_data)) begin
                        fail("protocol", $sformatf("res_data unknown while res_valid: %h", res_data));
                    end
                    if (res_waiting && res_data !== res_held) begin
                        fail("protocol", $sformatf("res_data changed from %h to %h while res_valid waited", res_held, res_data));
                    end
                    if (outstanding.size() == 0) begin
                        fail("protocol", $sformatf("result %h with no job outstanding", res_data));
                        res_waiting = 1'b0;
                    end else if (res_ready) begin
                        check_result(res_data);
                        pass("protocol");
                        res_waiting = 1'b0;
                    end else begin
                        res_waiting = 1'b1;
                        res_held = res_data;
                    end
                end else begin
                    if (res_waiting) begin
                        fail("protocol", "res_valid fell before the result was taken");
                    end
                    res_waiting = 1'b0;
                end
                if (job_valid === 1'b1 && job_ready === 1'b1) begin
                    outstanding.push_back(job_beat[215:128]);
                    jobs_total++;
                    jobs_since_reset++;
                    if (measure && first_job_cycle < 0) begin
                        first_job_cycle = cycle;
                    end
                end
            end
        end
    end

    // register shadow
    logic [31:0] shadow [0:1023];

    // Readies and valids are checked after every update of the timestep in which rst_n fell has settled,
    // since the gating must not wait for a clock edge.
    logic settle = 1'b0;

    always begin
        @(negedge rst_n);
        outstanding.delete();
        res_waiting = 1'b0;
        results_since_reset = 0;
        jobs_since_reset = 0;
        for (int i = 0; i < 1024; i++) begin
            shadow[i] = 32'h0;
        end
        repeat (8) begin
            settle <= ~settle;
            @(settle);
        end
        expect_true("reset", {job_ready, col_ready, win_ready, org_ready, res_valid} === 5'b0,
                    $sformatf("in the timestep rst_n fell: job_ready %b col_ready %b win_ready %b org_ready %b res_valid %b",
                              job_ready, col_ready, win_ready, org_ready, res_valid));
    end

    // job statistics expected from the port events
    // With res_ready high at every edge a result leaves the queue at the edge after the one that pushed it, so
    // res_valid high before an edge means that the result entered the queue at the edge before.
    logic [31:0] job_conflicts [int];
    int          open_conflicts[$];
    int          stats_open = 0;
    longint      expected_busy = 0;
    longint      expected_conflicts = 0;
    longint      finished_conflicts = 0;
    bit          busy_exact = 1'b1;

    function automatic logic [31:0] conflicts_of(input logic [7:0] case_number, input logic [7:0] index);
        int key;
        key = int'(case_number) * 256 + int'(index);
        return job_conflicts.exists(key) ? job_conflicts[key] : 32'h0;
    endfunction

    always @(posedge clk_sample) begin
        if (rst_n !== 1'b1) begin
            open_conflicts.delete();
            stats_open = 0;
            expected_busy = 0;
            expected_conflicts = 0;
            finished_conflicts = 0;
        end else if (checks_on) begin
            if (res_ready !== 1'b1) begin
                busy_exact = 1'b0;
            end
            if (res_valid === 1'b1 && stats_open > 0) begin
                stats_open--;
                finished_conflicts += open_conflicts.pop_front();
            end
            if (stats_open != 0) begin
                expected_busy++;
            end
            if (job_valid === 1'b1 && job_ready === 1'b1) begin
                stats_open++;
                open_conflicts.push_back(conflicts_of(job_beat[207:200], job_beat[199:192]));
                expected_conflicts += conflicts_of(job_beat[207:200], job_beat[199:192]);
            end
        end
    end

    // fabric-side monitor
    bit ahb_checks_on = 1'b0;
    logic hresetn_sampled = 1'b1;
    bit error_first = 1'b0;

    always @(posedge hclk_sample) begin
        hclk_cycle++;
        if (ahb_checks_on) begin
            if (hresetn_sampled !== 1'b1) begin
                if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
                    fail("ahb", $sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
                end
                error_first = 1'b0;
            end else begin
                if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
                    fail("ahb", $sformatf("unknown hreadyout %b or hresp %b", ahb_hreadyout, ahb_hresp));
                end
                if (error_first) begin
                    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1) begin
                        fail("ahb", "ERROR response not completed in its second cycle");
                    end
                end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
                    fail("ahb", "ERROR response without its first cycle");
                end
                error_first = (ahb_hreadyout === 1'b0) && (ahb_hresp === 1'b1);
            end
        end
        hresetn_sampled = hresetn;
    end

    // AHB-Lite master
    logic        transfer_select [0:7];
    logic        transfer_write [0:7];
    logic [11:0] transfer_address [0:7];
    logic [31:0] transfer_wdata [0:7];
    logic [2:0]  transfer_size [0:7];
    logic [1:0]  transfer_trans [0:7];
    logic [31:0] transfer_rdata [0:7];
    int          transfer_response [0:7];
    int          transfer_waits [0:7];
    int          ahb_wait_limit = 400;
    longint      ahb_address_phases = 0;
    bit          ahb_busy = 1'b0;

    function automatic string response_name(input int response);
        case (response)
            AHB_OKAY: return "OKAY";
            AHB_ERROR: return "ERROR";
            AHB_ABORTED: return "aborted by hresetn";
            default: return "no response";
        endcase
    endfunction

    function automatic void ahb_setup(input int slot, input bit write, input logic [11:0] address, input logic [31:0] value,
                                      input logic [2:0] size, input logic [1:0] trans);
        transfer_select[slot] = 1'b1;
        transfer_write[slot] = write;
        transfer_address[slot] = address;
        transfer_wdata[slot] = value;
        transfer_size[slot] = size;
        transfer_trans[slot] = trans;
        transfer_rdata[slot] = 32'h0;
        transfer_response[slot] = AHB_TIMEOUT;
        transfer_waits[slot] = 0;
    endfunction

    task automatic ahb_idle_bus();
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_haddr = 12'h000;
    endtask

    // start_now drives the first address phase at once, for the first cycle after hresetn rises
    task automatic ahb_run(input int count, input bit start_now);
        int address_index;
        int data_index;
        int waits;
        bit done;
        if (ahb_busy) begin
            fail("bench", "two AHB sequences at once");
        end
        ahb_busy = 1'b1;
        address_index = 0;
        data_index = -1;
        waits = 0;
        done = 1'b0;
        if (!start_now) begin
            @(posedge hclk);
            #(ahb_drive_ns);
        end
        while (!done) begin
            if (address_index < count) begin
                ahb_hsel = transfer_select[address_index];
                ahb_haddr = transfer_address[address_index];
                ahb_htrans = transfer_trans[address_index];
                ahb_hwrite = transfer_write[address_index];
                ahb_hsize = transfer_size[address_index];
            end else begin
                ahb_idle_bus();
            end
            if (data_index >= 0) begin
                ahb_hwdata = transfer_wdata[data_index];
            end
            @(posedge hclk_sample);
            if (hresetn !== 1'b1) begin
                for (int i = 0; i < count; i++) begin
                    if (i >= address_index || i == data_index) begin
                        transfer_response[i] = AHB_ABORTED;
                    end
                end
                done = 1'b1;
            end else if (ahb_hready === 1'b1) begin
                if (data_index >= 0) begin
                    transfer_response[data_index] = (ahb_hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
                    transfer_rdata[data_index] = ahb_hrdata;
                    transfer_waits[data_index] = waits;
                end
                waits = 0;
                if (address_index < count) begin
                    data_index = address_index;
                    address_index++;
                    ahb_address_phases++;
                end else begin
                    data_index = -1;
                    done = 1'b1;
                end
            end else begin
                waits++;
                if (waits > ahb_wait_limit) begin
                    for (int i = 0; i < count; i++) begin
                        if (i >= address_index || i == data_index) begin
                            transfer_response[i] = AHB_TIMEOUT;
                        end
                    end
                    done = 1'b1;
                end
            end
            @(posedge hclk);
            #(ahb_drive_ns);
        end
        ahb_idle_bus();
        ahb_busy = 1'b0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input int expected, input string what);
        ahb_setup(0, 1'b1, address, value, 3'd2, HTRANS_NONSEQ);
        ahb_run(1, 1'b0);
        expect_true("ahb", transfer_response[0] == expected,
                    $sformatf("%s: write %h to %h ended %s, expected %s", what, value, address,
                              response_name(transfer_response[0]), response_name(expected)));
        if (transfer_response[0] == AHB_OKAY) begin
            shadow[address[11:2]] = value;
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, output int response);
        ahb_setup(0, 1'b0, address, 32'h0, 3'd2, HTRANS_NONSEQ);
        ahb_run(1, 1'b0);
        value = transfer_rdata[0];
        response = transfer_response[0];
    endtask

    task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected_value, input string what);
        logic [31:0] value;
        int response;
        ahb_read(address, value, response);
        if (response != AHB_OKAY) begin
            fail("registers", $sformatf("%s: read of %h ended %s", what, address, response_name(response)));
        end else begin
            expect_true("registers", value === expected_value,
                        $sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected_value));
        end
    endtask

    task automatic ahb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] value, input logic [2:0] size,
                                    input string what);
        ahb_setup(0, write, address, value, size, HTRANS_NONSEQ);
        ahb_run(1, 1'b0);
        expect_true("ahb", transfer_response[0] == AHB_ERROR,
                    $sformatf("%s: %s of %h (hsize %0d) ended %s, expected ERROR", what, write ? "write" : "read", address,
                              size, response_name(transfer_response[0])));
    endtask

    // after a core reset the fabric side answers ERROR until it has seen the core leave reset
    task automatic wait_core_visible(input string what);
        logic [31:0] value;
        int response;
        for (int i = 0; i < 40; i++) begin
            ahb_read(REG_STATUS, value, response);
            if (response == AHB_OKAY) begin
                pass("ahb");
                return;
            end
        end
        fail("ahb", $sformatf("%s: STATUS still answers %s", what, response_name(response)));
    endtask

    // cases
    logic [31:0]  case_info [0:1];
    logic [127:0] case_window [0:1023];
    logic [127:0] case_original [0:255];
    logic [33:0]  case_collocated [0:1023];
    logic [127:0] case_job [0:255];
    logic [63:0]  case_result [0:255];
    logic [43:0]  case_table [0:255];
    logic [31:0]  case_conflicts [0:255];
    logic [127:0] held_window [0:1023];
    logic [127:0] held_original [0:255];
    logic [33:0]  held_collocated [0:1023];
    bit held_known = 1'b0;
    int case_jobs = 0;
    int case_tables = 0;
    int case_number = 0;

    task automatic load_case(input string name, output bit ok);
        string kinds[8];
        string path;
        int handle;
        kinds = '{"info", "tab", "win", "org", "col", "job", "res", "stats"};
        ok = 1'b1;
        foreach (kinds[i]) begin
            path = $sformatf("tests/cases/%s.%s.hex", name, kinds[i]);
            handle = $fopen(path, "r");
            if (handle == 0) begin
                fail("cases", $sformatf("cannot open %s", path));
                ok = 1'b0;
            end else begin
                $fclose(handle);
            end
        end
        if (!ok) begin
            return;
        end
        case_info[0] = 32'h0;
        case_info[1] = 32'h0;
        $readmemh($sformatf("tests/cases/%s.info.hex", name), case_info);
        case_jobs = int'(case_info[0]);
        case_tables = int'(case_info[1]);
        if (case_jobs < 1 || case_jobs > 256 || case_tables < 0 || case_tables > 256) begin
            fail("cases", $sformatf("%s: %0d jobs and %0d table writes are out of range", name, case_jobs, case_tables));
            ok = 1'b0;
            return;
        end
        $readmemh($sformatf("tests/cases/%s.win.hex", name), case_window);
        $readmemh($sformatf("tests/cases/%s.org.hex", name), case_original);
        $readmemh($sformatf("tests/cases/%s.col.hex", name), case_collocated);
        $readmemh($sformatf("tests/cases/%s.job.hex", name), case_job, 0, case_jobs - 1);
        $readmemh($sformatf("tests/cases/%s.res.hex", name), case_result, 0, case_jobs - 1);
        if (case_tables > 0) begin
            $readmemh($sformatf("tests/cases/%s.tab.hex", name), case_table, 0, case_tables - 1);
        end
        $readmemh($sformatf("tests/cases/%s.stats.hex", name), case_conflicts, 0, case_jobs - 1);
        for (int i = 0; i < case_jobs; i++) begin
            if ($isunknown(case_job[i]) || $isunknown(case_result[i]) || $isunknown(case_conflicts[i])) begin
                fail("cases", $sformatf("%s: job %0d, its result or its statistics did not load", name, i));
                ok = 1'b0;
            end
        end
        case_names.push_back(name);
        case_number = case_names.size() - 1;
        for (int i = 0; i < case_jobs; i++) begin
            job_conflicts[case_number * 256 + i] = case_conflicts[i];
        end
        pass("cases");
        $display("case %s: %0d jobs, %0d table writes", name, case_jobs, case_tables);
    endtask

    task automatic write_case_tables(input bit only_changes);
        logic [11:0] address;
        logic [31:0] value;
        for (int i = 0; i < case_tables; i++) begin
            address = case_table[i][43:32];
            value = case_table[i][31:0];
            if (!only_changes || shadow[address[11:2]] !== value) begin
                ahb_write(address, value, AHB_OKAY, $sformatf("table write %0d of %s", i, case_names[case_number]));
            end
        end
    endtask

    task automatic shuffle(inout int order[$]);
        int other;
        int keep;
        for (int i = order.size() - 1; i > 0; i--) begin
            other = int'(bench_random() % (i + 1));
            keep = order[i];
            order[i] = order[other];
            order[other] = keep;
        end
    endtask

    function automatic logic [63:0] col_beat(input int index, input bit noisy);
        logic [19:0] ignored;
        ignored = noisy ? 20'(bench_random()) : 20'h0;
        return {ignored, index[9:0], case_collocated[index]};
    endfunction

    task automatic wait_fills(input string what);
        longint start;
        start = cycle;
        while (u_win_source.pending() != 0 || u_org_source.pending() != 0 || u_col_source.pending() != 0) begin
            @(posedge clk_sample);
            if (cycle - start > 60000) begin
                fail("watchdog", $sformatf("%s: fill beats not accepted after %0d cycles (window %0d, original %0d, collocated %0d left)",
                                           what, cycle - start, u_win_source.pending(), u_org_source.pending(),
                                           u_col_source.pending()));
                return;
            end
        end
    endtask

    // case fill
    task automatic fill_case(input bit only_changes, input bit mixed_order, input bit noisy);
        int order[$];
        int window_beats;
        int original_beats;
        int collocated_beats;
        window_beats = 0;
        original_beats = 0;
        collocated_beats = 0;
        for (int i = 0; i < 1024; i++) begin
            order.push_back(i);
        end
        if (mixed_order) begin
            shuffle(order);
        end
        foreach (order[n]) begin
            if (!only_changes || !held_known || held_window[order[n]] !== case_window[order[n]]) begin
                u_win_source.push({order[n][9:0], case_window[order[n]]});
                window_beats++;
            end
            held_window[order[n]] = case_window[order[n]];
            if (!only_changes || !held_known || held_collocated[order[n]] !== case_collocated[order[n]]) begin
                u_col_source.push(col_beat(order[n], noisy));
                collocated_beats++;
            end
            held_collocated[order[n]] = case_collocated[order[n]];
            if (order[n] < 256) begin
                if (!only_changes || !held_known || held_original[order[n]] !== case_original[order[n]]) begin
                    u_org_source.push({order[n][7:0], case_original[order[n]]});
                    original_beats++;
                end
                held_original[order[n]] = case_original[order[n]];
            end
        end
        held_known = 1'b1;
        wait_fills("fill");
        $display("fill %s: %0d window, %0d original, %0d collocated beats at cycle %0d", case_names[case_number],
                 window_beats, original_beats, collocated_beats, cycle);
    endtask

    // Rewrites use the data the stores already hold, so their order against a running job does not matter.
    task automatic push_same_fills(input int window_beats, input int original_beats, input int collocated_beats);
        int index;
        for (int i = 0; i < window_beats; i++) begin
            index = int'(bench_random() % 1024);
            u_win_source.push({index[9:0], held_window[index]});
        end
        for (int i = 0; i < original_beats; i++) begin
            index = int'(bench_random() % 256);
            u_org_source.push({index[7:0], held_original[index]});
        end
        for (int i = 0; i < collocated_beats; i++) begin
            index = int'(bench_random() % 1024);
            u_col_source.push({20'h0, index[9:0], held_collocated[index]});
        end
    endtask

    task automatic submit_job(input int index, input logic [7:0] flags, input bit noisy);
        logic [127:0] job;
        job = case_job[index];
        if (noisy) begin
            job[7:6] = 2'(bench_random());
        end
        u_job_source.push({flags, case_number[7:0], index[7:0], case_result[index], job});
    endtask

    // This job has no base MV and every temporal position outside the region, so its result does not depend on
    // the tables, which a core reset clears.
    task automatic submit_absent_job(input logic [5:0] tag);
        logic [127:0] job;
        logic [63:0] result;
        job = 128'h0;
        job[5:0] = tag;
        job[9:8] = 2'd3;
        job[46:38] = 9'd480;
        job[127:122] = 6'd4;
        result = {1'b1, COST_MAX, 3'd0, COST_MAX, 6'd0, tag};
        u_job_source.push({8'h00, CASE_CONSTRUCTED, 2'b00, tag, result, job});
    endtask

    task automatic wait_results(input string what);
        longint last_change;
        longint progress;
        last_change = cycle;
        progress = results_total + jobs_total;
        while (u_job_source.pending() != 0 || outstanding.size() != 0) begin
            @(posedge clk_sample);
            if (results_total + jobs_total != progress) begin
                progress = results_total + jobs_total;
                last_change = cycle;
            end else if (cycle - last_change > result_timeout) begin
                fail("watchdog", $sformatf("%s: no job accepted or finished for %0d cycles, %0d waiting, %0d outstanding",
                                           what, result_timeout, u_job_source.pending(), outstanding.size()));
                return;
            end
        end
        pass("watchdog");
    endtask

    task automatic run_case_jobs(input string what, input bit reverse, input bit noisy);
        for (int i = 0; i < case_jobs; i++) begin
            submit_job(reverse ? case_jobs - 1 - i : i, 8'h00, noisy);
        end
        wait_results(what);
    endtask

    task automatic wait_ready_after_reset(input string what);
        longint start;
        start = cycle;
        while (!(job_ready === 1'b1 && win_ready === 1'b1 && org_ready === 1'b1 && col_ready === 1'b1)) begin
            @(posedge clk_sample);
            if (cycle - start > 16) begin
                fail("reset", $sformatf("%s: readies not all high 16 cycles after rst_n rose (job %b col %b win %b org %b)",
                                        what, job_ready, col_ready, win_ready, org_ready));
                return;
            end
        end
        pass("reset");
    endtask

    task automatic power_up();
        #(0.1);
        rst_n = 1'b0;
        hresetn = 1'b0;
        repeat (3) @(posedge clk);
        checks_on = 1'b1;
        repeat (2) @(posedge hclk);
        ahb_checks_on = 1'b1;
        repeat (4) @(posedge clk);
        @(posedge hclk);
        #(ahb_drive_ns);
        hresetn = 1'b1;
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("power-up");
        wait_core_visible("power-up");
    endtask

    task automatic start_case(input string name, input bit only_changes, output bit ok);
        load_case(name, ok);
        if (ok) begin
            write_case_tables(only_changes);
            fill_case(only_changes, 1'b0, 1'b0);
        end
    endtask

    // statistics once the core is idle, every result taken
    task automatic check_statistics(input string what);
        logic [31:0] busy;
        logic [31:0] conflicts;
        int busy_response;
        int conflict_response;
        ahb_read(REG_BUSY_CYCLES, busy, busy_response);
        ahb_read(REG_CONFLICT_CYCLES, conflicts, conflict_response);
        $display("statistics %s: BUSY_CYCLES %0d, expected %0d; CONFLICT_CYCLES %0d, expected %0d", what, busy,
                 expected_busy, conflicts, expected_conflicts);
        expect_true("statistics", busy_exact, $sformatf("%s: res_ready fell, so BUSY_CYCLES is not known", what));
        expect_true("statistics", busy_response == AHB_OKAY && conflict_response == AHB_OKAY,
                    $sformatf("%s: reads ended %s and %s", what, response_name(busy_response),
                              response_name(conflict_response)));
        expect_true("statistics", busy === 32'(expected_busy),
                    $sformatf("%s: BUSY_CYCLES %0d, expected %0d", what, busy, expected_busy));
        expect_true("statistics", conflicts === 32'(expected_conflicts),
                    $sformatf("%s: CONFLICT_CYCLES %0d, expected %0d", what, conflicts, expected_conflicts));
    endtask

    // reads while jobs run return a value of some cycle between the address phase and the response
    bit polls_done = 1'b0;

    task automatic poll_statistics(input string what);
        logic [31:0] value;
        longint low;
        longint high;
        int response;
        int polls;
        polls = 0;
        while (!polls_done) begin
            low = expected_busy;
            ahb_read(REG_BUSY_CYCLES, value, response);
            high = expected_busy;
            if (response != AHB_OKAY) begin
                fail("ahb", $sformatf("%s: BUSY_CYCLES poll ended %s", what, response_name(response)));
            end else begin
                expect_true("statistics", value >= low && value <= high,
                            $sformatf("%s: BUSY_CYCLES %0d outside %0d..%0d", what, value, low, high));
            end
            low = finished_conflicts;
            ahb_read(REG_CONFLICT_CYCLES, value, response);
            high = expected_conflicts;
            if (response != AHB_OKAY) begin
                fail("ahb", $sformatf("%s: CONFLICT_CYCLES poll ended %s", what, response_name(response)));
            end else begin
                expect_true("statistics", value >= low && value <= high,
                            $sformatf("%s: CONFLICT_CYCLES %0d outside %0d..%0d", what, value, low, high));
            end
            polls++;
            repeat (int'(bench_random() % 200)) @(posedge clk);
        end
        $display("%s: %0d polls of the statistics", what, polls);
    endtask

    // workload
    task automatic test_workload();
        bit ok;
        longint span;
        longint jobs;
        longint cu_cycles;
        start_case("workload0", 1'b0, ok);
        if (!ok) return;
        measure = 1'b1;
        first_job_cycle = -1;
        run_case_jobs("workload0", 1'b0, 1'b0);
        jobs = case_jobs;
        load_case("workload1", ok);
        if (!ok) return;
        fork
            fill_case(1'b1, 1'b0, 1'b0);
            write_case_tables(1'b1);
        join
        run_case_jobs("workload1", 1'b0, 1'b0);
        jobs += case_jobs;
        span = last_result_cycle - first_job_cycle;
        cu_cycles = (span + jobs - 1) / jobs;
        $display("workload: %0d jobs in %0d cycles", jobs, span);
        $display("FIGURE cu_cycles %0d", cu_cycles);
        expect_true("figure", cu_cycles <= CU_CYCLES_MAX, $sformatf("cu_cycles %0d exceeds %0d", cu_cycles, CU_CYCLES_MAX));
        ahb_read_check(REG_JOB_COUNT, jobs[31:0], "JOB_COUNT after the workload");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after the workload");
        check_statistics("after the workload");
    endtask

    task automatic test_random();
        bit ok;
        int order[$];
        load_case("random", ok);
        if (!ok) return;
        write_case_tables(1'b0);
        u_win_source.gap_percent = 30;
        u_org_source.gap_percent = 30;
        u_col_source.gap_percent = 30;
        u_job_source.gap_percent = 40;
        u_job_source.gap_max = 200;
        fill_case(1'b0, 1'b1, 1'b1);
        run_case_jobs("random", 1'b0, 1'b1);
        for (int i = 0; i < case_jobs; i++) begin
            order.push_back(i);
        end
        shuffle(order);
        u_job_source.gap_percent = 60;
        u_job_source.gap_max = 8;
        foreach (order[i]) begin
            submit_job(order[i], 8'h00, 1'b1);
        end
        wait_results("random, mixed order");
    endtask

    task automatic test_backpressure();
        bit ok;
        int order[$];
        load_case("random", ok);
        if (!ok) return;
        write_case_tables(1'b0);
        u_win_source.gap_percent = 50;
        u_win_source.gap_max = 6;
        u_org_source.gap_percent = 50;
        u_org_source.gap_max = 6;
        u_col_source.gap_percent = 50;
        u_col_source.gap_max = 6;
        fill_case(1'b0, 1'b1, 1'b1);
        res_mode = RES_RANDOM;
        res_percent = 30;
        for (int i = 0; i < case_jobs; i++) begin
            order.push_back(i);
        end
        shuffle(order);
        foreach (order[i]) begin
            submit_job(order[i], 8'h00, 1'b1);
        end
        push_same_fills(64, 16, 64);
        wait_results("random under back-pressure");
        wait_fills("rewrites");
        res_mode = RES_ALWAYS;
    endtask

    // Two beats to one address before the jobs, where the later must win, then rewrites while the jobs run.
    task automatic test_conflicts();
        bit ok;
        int index;
        load_case("conflicts", ok);
        if (!ok) return;
        write_case_tables(1'b0);
        for (int i = 0; i < 32; i++) begin
            index = int'(bench_random() % 1024);
            u_win_source.push({index[9:0], ~case_window[index]});
            index = int'(bench_random() % 1024);
            u_col_source.push({20'h0, index[9:0], ~case_collocated[index]});
        end
        for (int i = 0; i < 8; i++) begin
            index = int'(bench_random() % 256);
            u_org_source.push({index[7:0], ~case_original[index]});
        end
        fill_case(1'b0, 1'b1, 1'b0);
        for (int i = 0; i < case_jobs; i++) begin
            submit_job(i, 8'h00, 1'b0);
        end
        u_win_source.gap_percent = 50;
        u_col_source.gap_percent = 50;
        u_org_source.gap_percent = 50;
        push_same_fills(96, 24, 96);
        polls_done = 1'b0;
        fork
            begin
                wait_results("conflicts");
                polls_done = 1'b1;
            end
            poll_statistics("conflicts");
        join
        wait_fills("rewrites");
        check_statistics("after the conflicts case");

        // read-only
        ahb_write(REG_BUSY_CYCLES, 32'hffff_ffff, AHB_OKAY, "BUSY_CYCLES");
        ahb_write(REG_CONFLICT_CYCLES, 32'h0, AHB_OKAY, "CONFLICT_CYCLES");
        check_statistics("after writes to them");

        // cleared by a core reset
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("statistics");
        wait_core_visible("statistics");
        check_statistics("after a core reset");
    endtask

    task automatic test_outoftile();
        bit ok;
        string names[4];
        names = '{"outoftile", "allout", "lastsub", "edges"};
        foreach (names[n]) begin
            start_case(names[n], n != 0, ok);
            if (!ok) return;
            for (int i = 0; i < case_jobs; i++) begin
                if (names[n] == "allout" && i == 0) begin
                    expect_true("cases", case_result[0][11:6] == 6'd0 && case_result[0][35:12] == COST_MAX &&
                                case_result[0][62:39] == COST_MAX,
                                $sformatf("allout job 0 expects %s", decode_result(case_result[0])));
                    submit_job(i, FLAG_ALLOUT, 1'b0);
                end else begin
                    submit_job(i, 8'h00, 1'b0);
                end
            end
            wait_results(names[n]);
        end
    endtask

    task automatic test_frac40();
        bit ok;
        start_case("frac40", 1'b0, ok);
        if (!ok) return;
        run_case_jobs("frac40", 1'b0, 1'b0);
        run_case_jobs("frac40 reversed", 1'b1, 1'b0);
    endtask

    // original words read by a job, one bit each
    function automatic logic [255:0] original_words(input logic [127:0] job);
        logic [255:0] words;
        int width;
        int height;
        int row;
        int column;
        words = '0;
        width = 8 << job[9:8];
        height = 8 << job[11:10];
        for (int y = 0; y < height; y++) begin
            row = (int'(job[17:15]) * 8 + y) % 64;
            for (int x = 0; x < width; x += 8) begin
                column = (int'(job[14:12]) * 8 + x) % 64;
                words[row * 4 + column / 16] = 1'b1;
            end
        end
        return words;
    endfunction

    task automatic test_fills();
        bit ok;
        bit stream_done;
        int running;
        int later;
        int chosen[$];
        int accepted_during;
        logic [255:0] running_words;
        logic [255:0] later_words;
        longint accepted;
        start_case("frac40", 1'b0, ok);
        if (!ok) return;

        // Eight beats of wrong data and then eight of the right data arrive while a job filters, for words that only
        // a later job reads. That job is exact only if no beat was taken without being written.
        running = 0;
        later = 4;
        running_words = original_words(case_job[running]);
        later_words = original_words(case_job[later]);
        for (int i = 0; i < 256 && chosen.size() < 8; i++) begin
            if (later_words[i] && !running_words[i]) begin
                chosen.push_back(i);
            end
        end
        if (chosen.size() < 8) begin
            fail("bench", $sformatf("frac40 job %0d reads only %0d original words that job %0d does not", later,
                                    chosen.size(), running));
            return;
        end
        accepted = jobs_total;
        submit_job(running, 8'h00, 1'b0);
        wait (jobs_total != accepted);
        repeat (200) @(posedge clk);
        accepted_during = u_org_source.accepted;
        foreach (chosen[i]) begin
            u_org_source.push({chosen[i][7:0], ~case_original[chosen[i]]});
        end
        foreach (chosen[i]) begin
            u_org_source.push({chosen[i][7:0], case_original[chosen[i]]});
        end
        wait_results("job with original beats arriving");
        accepted_during = u_org_source.accepted - accepted_during;
        wait_fills("original beats after the job");
        $display("original beats: %0d of %0d accepted before the job's result", accepted_during, 2 * chosen.size());
        submit_job(later, 8'h00, 1'b0);
        wait_results("job reading the words filled during the earlier job");

        // collocated valid held high from before the jobs until the last result
        stream_done = 1'b0;
        fork
            begin
                submit_job(1, 8'h00, 1'b0);
                submit_job(7, 8'h00, 1'b0);
                submit_job(3, 8'h00, 1'b0);
                wait_results("jobs under a steady collocated fill");
                stream_done = 1'b1;
            end
            begin
                while (!stream_done) begin
                    if (u_col_source.pending() < 4) begin
                        push_same_fills(0, 0, 4);
                    end
                    @(posedge clk);
                end
            end
        join
        wait_fills("steady collocated fill");
    endtask

    task automatic wait_busy(input string what, output bit busy);
        logic [31:0] value;
        int response;
        busy = 1'b0;
        for (int i = 0; i < 20 && !busy; i++) begin
            ahb_read(REG_STATUS, value, response);
            busy = (response == AHB_OKAY) && (value[0] === 1'b1);
        end
        expect_true("registers", busy, $sformatf("%s: STATUS never showed busy", what));
    endtask

    task automatic test_tables();
        bit ok;
        bit busy;
        int big;
        int other;
        logic [31:0] value;
        logic [31:0] lambda;
        logic [31:0] distances;
        logic [31:0] recip;
        logic [11:0] recip_address;
        int response;

        // reset values
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after reset");
        ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after reset");
        ahb_read_check(REG_LAMBDA, 32'h0, "LAMBDA after reset");
        ahb_read_check(REG_COL_DIST, 32'h0, "COL_DIST after reset");
        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after reset");
        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after reset");
        for (int d = 0; d < 64; d++) begin
            ahb_read_check(REG_RECIP + 12'(4 * d), 32'h0, $sformatf("RECIP[%0d] after reset", d));
        end

        // read-back with reserved bits
        ahb_write(REG_LAMBDA, 32'hffff_ffff, AHB_OKAY, "LAMBDA");
        ahb_read_check(REG_LAMBDA, 32'h0000_ffff, "LAMBDA reserved bits");
        ahb_write(REG_LAMBDA, 32'h1234_5678, AHB_OKAY, "LAMBDA");
        ahb_read_check(REG_LAMBDA, 32'h0000_5678, "LAMBDA");
        ahb_write(REG_COL_DIST, 32'hffff_ffff, AHB_OKAY, "COL_DIST");
        ahb_read_check(REG_COL_DIST, 32'h003f_3f3f, "COL_DIST reserved bits");
        ahb_write(REG_COL_DIST, 32'h1234_5678, AHB_OKAY, "COL_DIST");
        ahb_read_check(REG_COL_DIST, 32'h1234_5678 & 32'h003f_3f3f, "COL_DIST");
        for (int d = 1; d < 64; d++) begin
            ahb_write(REG_RECIP + 12'(4 * d), 32'hffff_c000 | ((d * 32'h0171) & 32'h3fff), AHB_OKAY, "RECIP");
        end
        ahb_write(REG_RECIP, 32'h0000_2222, AHB_OKAY, "RECIP[0]");
        for (int d = 0; d < 64; d++) begin
            ahb_read_check(REG_RECIP + 12'(4 * d), (d == 0) ? 32'h0 : ((d * 32'h0171) & 32'h3fff),
                           $sformatf("RECIP[%0d]", d));
        end
        ahb_read_check(REG_LAMBDA, 32'h0000_5678, "LAMBDA after RECIP writes");
        ahb_read_check(REG_COL_DIST, 32'h1234_5678 & 32'h003f_3f3f, "COL_DIST after RECIP writes");

        // unmapped offsets
        for (int i = 0; i < 7; i++) begin
            logic [11:0] address;
            address = (i == 0) ? 12'h018 : (i == 1) ? 12'h01c : (i == 2) ? 12'h0fc : (i == 3) ? 12'h200 :
                      (i == 4) ? 12'h400 : (i == 5) ? 12'h800 : 12'hffc;
            ahb_write(address, 32'hffff_ffff, AHB_OKAY, "unmapped write");
            ahb_read_check(address, 32'h0, "unmapped read");
        end

        // read-only registers
        ahb_setup(0, 1'b1, REG_STATUS, 32'hffff_ffff, 3'd2, HTRANS_NONSEQ);
        ahb_run(1, 1'b0);
        ahb_setup(0, 1'b1, REG_JOB_COUNT, 32'h0000_1234, 3'd2, HTRANS_NONSEQ);
        ahb_run(1, 1'b0);
        ahb_write(REG_BUSY_CYCLES, 32'h0000_5678, AHB_OKAY, "BUSY_CYCLES");
        ahb_write(REG_CONFLICT_CYCLES, 32'hffff_ffff, AHB_OKAY, "CONFLICT_CYCLES");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a write");
        ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after a write");
        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after a write");
        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after a write");

        // non-word transfers
        ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_0101, 3'd0, "byte write");
        ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_0202, 3'd1, "halfword write");
        ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_0303, 3'd3, "doubleword write");
        ahb_expect_error(1'b0, REG_LAMBDA, 32'h0, 3'd1, "halfword read");
        ahb_expect_error(1'b1, REG_RECIP + 12'd8, 32'h0000_0404, 3'd0, "byte write");
        ahb_read_check(REG_LAMBDA, 32'h0000_5678, "LAMBDA after non-word writes");
        ahb_read_check(REG_RECIP + 12'd8, (2 * 32'h0171) & 32'h3fff, "RECIP[2] after a byte write");

        // IDLE and BUSY transfers
        ahb_setup(0, 1'b1, REG_LAMBDA, 32'h0000_0aaa, 3'd2, HTRANS_IDLE);
        ahb_setup(1, 1'b1, REG_LAMBDA, 32'h0000_0bbb, 3'd2, HTRANS_BUSY);
        ahb_setup(2, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_IDLE);
        ahb_run(3, 1'b0);
        for (int i = 0; i < 3; i++) begin
            expect_true("ahb", transfer_response[i] == AHB_OKAY && transfer_waits[i] == 0,
                        $sformatf("htrans %0d: %s after %0d wait states, expected zero-wait OKAY", transfer_trans[i],
                                  response_name(transfer_response[i]), transfer_waits[i]));
        end
        ahb_read_check(REG_LAMBDA, 32'h0000_5678, "LAMBDA after IDLE and BUSY");

        // address phase in wait states
        fork
            begin
                ahb_setup(0, 1'b1, REG_LAMBDA, 32'h0000_4321, 3'd2, HTRANS_NONSEQ);
                ahb_run(1, 1'b0);
            end
            begin
                @(posedge hclk);
                #(ahb_drive_ns / 2.0);
                hready_forced = 1'b1;
                hready_force_value = 1'b0;
                ahb_hwdata = 32'h0000_dead;
                repeat (3) begin
                    @(posedge hclk_sample);
                    expect_true("ahb", ahb_hreadyout === 1'b1,
                                "hreadyout fell while hready was low, so the held address phase was taken early");
                end
                @(posedge hclk);
                #(ahb_drive_ns / 2.0);
                hready_forced = 1'b0;
            end
        join
        expect_true("ahb", transfer_response[0] == AHB_OKAY,
                    $sformatf("write held by hready ended %s", response_name(transfer_response[0])));
        ahb_read_check(REG_LAMBDA, 32'h0000_4321, "LAMBDA written after hready wait states");

        // transfers to another slave
        ahb_setup(0, 1'b1, REG_LAMBDA, 32'h0000_0f0f, 3'd2, HTRANS_NONSEQ);
        ahb_setup(1, 1'b0, REG_STATUS, 32'h0, 3'd2, HTRANS_NONSEQ);
        ahb_setup(2, 1'b1, REG_RECIP + 12'd4, 32'h0000_0f0f, 3'd2, HTRANS_NONSEQ);
        for (int i = 0; i < 3; i++) begin
            transfer_select[i] = 1'b0;
        end
        ahb_run(3, 1'b0);
        for (int i = 0; i < 3; i++) begin
            expect_true("ahb", transfer_response[i] == AHB_OKAY,
                        $sformatf("transfer with hsel low ended %s", response_name(transfer_response[i])));
        end
        ahb_read_check(REG_LAMBDA, 32'h0000_4321, "LAMBDA after a write with hsel low");
        ahb_read_check(REG_RECIP + 12'd4, 32'h0000_0171, "RECIP[1] after a write with hsel low");

        // the case
        load_case("tables", ok);
        if (!ok) return;
        write_case_tables(1'b0);
        fill_case(1'b0, 1'b0, 1'b0);
        run_case_jobs("tables", 1'b0, 1'b0);
        ahb_read_check(REG_JOB_COUNT, case_jobs, "JOB_COUNT after the tables case");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after the tables case");

        // the largest job keeps the core busy long enough for several accesses
        big = 0;
        for (int i = 1; i < case_jobs; i++) begin
            if (case_job[i][9:8] + case_job[i][11:10] > case_job[big][9:8] + case_job[big][11:10]) begin
                big = i;
            end
        end
        other = (big == 0) ? 1 : 0;
        lambda = 32'h0;
        distances = 32'h0;
        recip = 32'h0;
        recip_address = 12'h0;
        for (int i = 0; i < case_tables; i++) begin
            if (case_table[i][43:32] == REG_LAMBDA) lambda = case_table[i][31:0];
            if (case_table[i][43:32] == REG_COL_DIST) distances = case_table[i][31:0];
            if (case_table[i][43:32] > REG_RECIP && case_table[i][13:0] != 14'h0 && recip_address == 12'h0) begin
                recip_address = case_table[i][43:32];
                recip = case_table[i][31:0] & 32'h3fff;
            end
        end

        // RECIP write while busy
        submit_job(big, 8'h00, 1'b0);
        wait_busy("RECIP write while busy", busy);
        ahb_write(recip_address, ~recip & 32'h3fff, AHB_ERROR, "RECIP write while busy");
        ahb_read_check(recip_address, recip, "RECIP read while busy");
        ahb_read(REG_STATUS, value, response);
        expect_true("registers", response == AHB_OKAY && value === 32'h3,
                    $sformatf("STATUS %h (%s) after the RECIP write, expected busy and RECIP_REFUSED", value,
                              response_name(response)));
        ahb_write(REG_STATUS, 32'h2, AHB_OKAY, "STATUS clearing RECIP_REFUSED");
        ahb_read_check(REG_STATUS, 32'h1, "STATUS after RECIP_REFUSED was cleared");
        wait_results("job during a RECIP write");
        ahb_read_check(recip_address, recip, "RECIP after the write while busy");

        // LAMBDA and COL_DIST written while a job runs
        submit_job(big, 8'h00, 1'b0);
        wait_busy("LAMBDA write during a job", busy);
        ahb_write(REG_LAMBDA, lambda ^ 32'h0000_5a5a, AHB_OKAY, "LAMBDA during a job");
        ahb_write(REG_COL_DIST, distances ^ 32'h0015_2a07, AHB_OKAY, "COL_DIST during a job");
        ahb_read(REG_STATUS, value, response);
        expect_true("registers", response == AHB_OKAY && value === 32'h1,
                    $sformatf("STATUS %h (%s) after the writes, expected still busy", value, response_name(response)));
        wait_results("job with LAMBDA and COL_DIST written");

        // new values for the next job
        ahb_write(REG_LAMBDA, lambda, AHB_OKAY, "LAMBDA restored");
        ahb_write(REG_COL_DIST, distances, AHB_OKAY, "COL_DIST restored");
        submit_job(big, 8'h00, 1'b0);
        submit_job(other, 8'h00, 1'b0);
        wait_results("jobs after the restoring writes");
        ahb_read_check(REG_JOB_COUNT, case_jobs + 4, "JOB_COUNT after the register tests");
    endtask

    // accesses in consecutive transfers, each with its expected response and, for a read, its data
    task automatic ahb_run_check(input int count, input int expected_response [0:7], input logic [31:0] expected_rdata [0:7],
                                 input string what);
        ahb_run(count, 1'b0);
        for (int i = 0; i < count; i++) begin
            expect_true("ahb", transfer_response[i] == expected_response[i],
                        $sformatf("%s: transfer %0d (%s of %h) ended %s, expected %s", what, i,
                                  transfer_write[i] ? "write" : "read", transfer_address[i],
                                  response_name(transfer_response[i]), response_name(expected_response[i])));
            if (!transfer_write[i] && transfer_response[i] == AHB_OKAY) begin
                expect_true("registers", transfer_rdata[i] === expected_rdata[i],
                            $sformatf("%s: transfer %0d read %h from %h, expected %h", what, i, transfer_rdata[i],
                                      transfer_address[i], expected_rdata[i]));
            end
        end
    endtask

    // a refused RECIP write and a clearing write in consecutive transfers, then a read of STATUS
    task automatic refusal_and_clear(input bit clear_first, input logic [11:0] entry, input string what);
        int refusal;
        int responses [0:7];
        logic [31:0] values [0:7];
        refusal = clear_first ? 1 : 0;
        ahb_setup(refusal, 1'b1, entry, 32'h0000_0666, 3'd2, HTRANS_NONSEQ);
        ahb_setup(1 - refusal, 1'b1, REG_STATUS, 32'h0000_0002, 3'd2, HTRANS_NONSEQ);
        ahb_setup(2, 1'b0, REG_STATUS, 32'h0, 3'd2, HTRANS_NONSEQ);
        responses = '{default: AHB_OKAY};
        responses[refusal] = AHB_ERROR;
        values = '{default: 32'h0};
        values[2] = clear_first ? 32'h3 : 32'h1;
        ahb_run_check(3, responses, values, what);
    endtask

    // word writes to one RECIP entry back to back while a job is accepted and while its result enters the queue,
    // the flag read after each of them
    task automatic recip_writes_around_job(input int lead, input logic [11:0] entry, inout int refusals);
        logic [31:0] stored;
        logic [31:0] status;
        int response;
        longint results_before;
        bit ended;
        bit last;
        ahb_read(entry, stored, response);
        results_before = results_total;
        ended = 1'b0;
        last = 1'b0;
        fork
            begin
                repeat (lead) @(posedge clk);
                submit_absent_job(6'(lead));
            end
            for (int i = 0; i < 100 && !last; i++) begin
                logic [31:0] written;
                int write_response;
                string what;
                what = $sformatf("RECIP write %0d around a job accepted %0d cycles in", i, lead);
                last = ended;
                written = (32'h0135 * (i + 1) + 32'(lead)) & 32'h3fff;
                ahb_setup(0, 1'b1, entry, written, 3'd2, HTRANS_NONSEQ);
                ahb_run(1, 1'b0);
                write_response = transfer_response[0];
                ahb_read(REG_STATUS, status, response);
                if (write_response == AHB_ERROR) begin
                    refusals++;
                    expect_true("registers", !last && response == AHB_OKAY && status[31:1] === 31'h1,
                                $sformatf("%s: ERROR, then STATUS %h (%s)", what, status, response_name(response)));
                    ahb_read_check(entry, stored, what);
                    ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, what);
                end else begin
                    expect_true("registers", write_response == AHB_OKAY && response == AHB_OKAY && status[31:1] === 31'h0,
                                $sformatf("%s: %s, then STATUS %h (%s)", what, response_name(write_response), status,
                                          response_name(response)));
                    stored = written;
                    shadow[entry[11:2]] = written;
                    ahb_read_check(entry, stored, what);
                end
                ended = (results_total != results_before);
            end
        join
        expect_true("registers", last, $sformatf("the job accepted %0d cycles in gave no result", lead));
    endtask

    task automatic test_recip_refused();
        bit ok;
        bit busy;
        int responses [0:7];
        logic [31:0] values [0:7];
        logic [11:0] first_entry;
        logic [11:0] last_entry;
        logic [31:0] lambda;
        longint jobs_before;
        int refusals;
        first_entry = REG_RECIP + 12'h004;
        last_entry = REG_RECIP + 12'h0fc;
        ahb_read_check(REG_STATUS, 32'h0, "STATUS before the RECIP_REFUSED checks");
        start_case("workload0", 1'b0, ok);
        if (!ok) return;
        lambda = shadow[REG_LAMBDA[11:2]];
        ahb_write(first_entry, 32'h0000_0111, AHB_OKAY, "RECIP[1] while idle");
        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] while idle");

        // other errors while idle
        ahb_expect_error(1'b1, first_entry, 32'h0000_0222, 3'd0, "byte write while idle");
        ahb_expect_error(1'b1, last_entry, 32'h0000_0222, 3'd1, "halfword write while idle");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after non-word RECIP writes while idle");

        // The core's request holding registers still hold this write when the job is accepted, so a set term
        // without the execute cycle would set the flag here.
        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] again while idle");
        jobs_before = jobs_total;
        submit_job(0, 8'h00, 1'b0);
        submit_job(1, 8'h00, 1'b0);
        wait (jobs_total != jobs_before);
        repeat (8) @(posedge clk);
        ahb_read_check(REG_STATUS, 32'h1, "STATUS with a job accepted after an accepted RECIP write");

        // accesses during a job that refuse nothing
        wait_busy("accesses that refuse nothing", busy);
        ahb_expect_error(1'b1, first_entry, 32'h0000_0333, 3'd0, "byte write while busy");
        ahb_expect_error(1'b1, last_entry, 32'h0000_0333, 3'd1, "halfword write while busy");
        ahb_expect_error(1'b1, first_entry, 32'h0000_0333, 3'd3, "doubleword write while busy");
        ahb_write(REG_RECIP, 32'h0000_0333, AHB_OKAY, "RECIP[0] while busy");
        ahb_write(12'h200, 32'hffff_ffff, AHB_OKAY, "unmapped write while busy");
        ahb_write(REG_LAMBDA, lambda, AHB_OKAY, "LAMBDA rewritten while busy");
        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] read while busy");
        ahb_read_check(REG_STATUS, 32'h1, "STATUS after accesses that refuse nothing");

        // refusal, read in the next transfer
        ahb_setup(0, 1'b1, first_entry, 32'h0000_0444, 3'd2, HTRANS_NONSEQ);
        ahb_setup(1, 1'b0, REG_STATUS, 32'h0, 3'd2, HTRANS_NONSEQ);
        responses = '{default: AHB_OKAY};
        responses[0] = AHB_ERROR;
        values = '{default: 32'h0};
        values[1] = 32'h3;
        ahb_run_check(2, responses, values, "refused RECIP write and a STATUS read");
        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] after its refused write");

        // kept over other accesses, a write of 0 to bit 1 included
        ahb_write(REG_LAMBDA, lambda, AHB_OKAY, "LAMBDA rewritten after a refusal");
        ahb_read_check(REG_LAMBDA, lambda & 32'hffff, "LAMBDA after a refusal");
        ahb_write(REG_STATUS, 32'hffff_fffd, AHB_OKAY, "STATUS with bit 1 at 0");
        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd0, "byte write to STATUS");
        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd1, "halfword write to STATUS");
        ahb_read_check(first_entry, 32'h0000_0111, "RECIP[1] read after the STATUS write");
        ahb_read_check(REG_STATUS, 32'h3, "STATUS after a write with bit 1 at 0");
        wait_results("jobs of the first refusal");
        ahb_read_check(REG_STATUS, 32'h2, "STATUS once the jobs are done");

        // idle RECIP write still accepted, flag kept over it and over a fabric reset
        ahb_write(first_entry, 32'h0000_0555, AHB_OKAY, "RECIP[1] while idle after a refusal");
        ahb_read_check(first_entry, 32'h0000_0555, "RECIP[1] written while idle after a refusal");
        ahb_read_check(REG_STATUS, 32'h2, "STATUS after an accepted RECIP write");
        fabric_reset_pulse(0.13, 3);
        ahb_read_check(REG_STATUS, 32'h2, "STATUS after a fabric reset");

        // write one to clear
        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS with bit 1 at 1");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a write with bit 1 at 1");
        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS with bit 1 at 1, flag clear");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a second clearing write");

        // a result waiting in the queue leaves no job unfinished
        res_mode = RES_HOLD;
        submit_absent_job(6'h15);
        wait (res_valid === 1'b1);
        ahb_write(last_entry, 32'h0000_0aaa, AHB_OKAY, "RECIP[63] with a result waiting");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS with a result waiting");
        res_mode = RES_ALWAYS;
        wait_results("job whose result waited");

        // RECIP writes racing a job's acceptance and its result, each ending ERROR exactly when it sets the flag
        refusals = 0;
        for (int lead = 0; lead < 60; lead += 3) begin
            recip_writes_around_job(lead, last_entry, refusals);
        end
        expect_true("registers", refusals > 0, "no RECIP write was refused around the short jobs");
        $display("RECIP writes around short jobs: %0d refused", refusals);
        ahb_write(last_entry, 32'h0000_0fff, AHB_OKAY, "RECIP[63] restored");

        // refusal and clear in consecutive transfers, both orders, at the top entry
        submit_job(2, 8'h00, 1'b0);
        submit_job(3, 8'h00, 1'b0);
        wait_busy("refusal and clear in consecutive transfers", busy);
        refusal_and_clear(1'b0, last_entry, "refusal, then a clearing write");
        refusal_and_clear(1'b1, last_entry, "clearing write, then a refusal");
        ahb_write(REG_STATUS, 32'hffff_ffff, AHB_OKAY, "STATUS with every bit at 1 while busy");
        ahb_read_check(REG_STATUS, 32'h1, "STATUS cleared while busy");
        ahb_write(12'h1fd, 32'h0000_0888, AHB_ERROR, "word write to 0x1FD while busy");
        ahb_read_check(REG_STATUS, 32'h3, "STATUS after a refused write to 0x1FD");
        ahb_write(REG_STATUS, 32'h0000_0002, AHB_OKAY, "STATUS cleared after the write to 0x1FD");
        ahb_write(last_entry, 32'h0000_0777, AHB_ERROR, "RECIP[63] while busy, flag clear");
        ahb_read_check(REG_STATUS, 32'h3, "STATUS set again while busy");
        wait_results("jobs of the consecutive transfers");
        ahb_read_check(last_entry, 32'h0000_0fff, "RECIP[63] after its refused writes");
        ahb_read_check(REG_STATUS, 32'h2, "STATUS before the core reset");

        // cleared by a core reset, not set by a RECIP write in core reset
        ahb_in_core_reset();
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a core reset");

        // a job on the reloaded tables
        write_case_tables(1'b0);
        submit_job(4, 8'h00, 1'b0);
        wait_results("job after the RECIP_REFUSED checks");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after the last job");

        // a refusal as the last access before a short core reset with the bus idle, then a job
        submit_job(5, 8'h00, 1'b0);
        wait_busy("refusal before a short core reset", busy);
        ahb_write(last_entry, 32'h0000_0999, AHB_ERROR, "RECIP[63] before a short core reset");
        @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("short core reset after a refusal");
        submit_absent_job(6'h2a);
        wait_results("job after a short core reset");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after a refusal, a short core reset and a job");
    endtask

    // reset with clk stopped
    task automatic stopped_clock_reset();
        @(posedge clk);
        #(drive_ns);
        clk_enable = 1'b0;
        #(clk_period_ns * 1.3);
        rst_n = 1'b0;
        #(clk_period_ns * 2.0);
        expect_true("reset", {job_ready, col_ready, win_ready, org_ready, res_valid} === 5'b0,
                    $sformatf("clk stopped in reset: job_ready %b col_ready %b win_ready %b org_ready %b res_valid %b",
                              job_ready, col_ready, win_ready, org_ready, res_valid));
        clk_enable = 1'b1;
        repeat (4) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("stopped clock");
    endtask

    // reset in mid-traffic
    task automatic mid_traffic_reset();
        res_mode = RES_HOLD;
        for (int i = 0; i < 6; i++) begin
            submit_job(i, 8'h00, 1'b0);
        end
        repeat (3200 * 8 / `DRAVA_LANES) @(posedge clk);
        push_same_fills(12, 12, 12);
        repeat (3) @(posedge clk);
        expect_true("reset", res_valid === 1'b1 && job_valid === 1'b1,
                    $sformatf("traffic before the reset: res_valid %b job_valid %b", res_valid, job_valid));
        $display("core reset in traffic at cycle %0d: %0d outstanding, %0d jobs waiting, fill beats waiting %0d/%0d/%0d",
                 cycle, outstanding.size(), u_job_source.pending(), u_win_source.pending(), u_org_source.pending(),
                 u_col_source.pending());
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        u_job_source.drop();
        u_win_source.drop();
        u_org_source.drop();
        u_col_source.drop();
        res_mode = RES_ALWAYS;
        repeat (3) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("mid-traffic reset");
        repeat (400) @(posedge clk);
        wait_core_visible("after the mid-traffic reset");
        ahb_read_check(REG_STATUS, 32'h0, "STATUS after core reset");
        ahb_read_check(REG_JOB_COUNT, 32'h0, "JOB_COUNT after core reset");
        ahb_read_check(REG_BUSY_CYCLES, 32'h0, "BUSY_CYCLES after core reset");
        ahb_read_check(REG_CONFLICT_CYCLES, 32'h0, "CONFLICT_CYCLES after core reset");
        ahb_read_check(REG_LAMBDA, 32'h0, "LAMBDA after core reset");
        ahb_read_check(REG_COL_DIST, 32'h0, "COL_DIST after core reset");
        ahb_read_check(REG_RECIP + 12'd8, 32'h0, "RECIP[2] after core reset");
        write_case_tables(1'b0);
        for (int i = 0; i < 4; i++) begin
            submit_job(i, 8'h00, 1'b0);
        end
        wait_results("jobs after the mid-traffic reset");
    endtask

    task automatic ahb_in_core_reset();
        ahb_write(REG_LAMBDA, 32'h0000_1357, AHB_OKAY, "LAMBDA before reset");
        @(posedge clk);
        #(clk_period_ns * 0.3);
        rst_n = 1'b0;
        repeat (12) @(posedge clk);
        ahb_expect_error(1'b0, REG_LAMBDA, 32'h0, 3'd2, "in core reset");
        ahb_expect_error(1'b1, REG_LAMBDA, 32'h0000_2468, 3'd2, "in core reset");
        ahb_expect_error(1'b0, REG_STATUS, 32'h0, 3'd2, "in core reset");
        ahb_expect_error(1'b1, REG_STATUS, 32'h0000_0002, 3'd2, "in core reset");
        ahb_expect_error(1'b1, REG_RECIP + 12'd12, 32'h0000_0777, 3'd2, "in core reset");
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        wait_ready_after_reset("AHB in reset");
        wait_core_visible("AHB in reset");
        ahb_read_check(REG_LAMBDA, 32'h0, "LAMBDA after a write in reset");
        ahb_read_check(REG_RECIP + 12'd12, 32'h0, "RECIP[3] after a write in reset");
    endtask

    // access pending at a core reset
    task automatic pending_access_resets();
        logic [31:0] previous;
        logic [31:0] value;
        logic [31:0] distances;
        longint start_count;
        int response;
        int reset_cycles;
        int completed;
        int errors;
        real delay;
        bit write;
        completed = 0;
        errors = 0;
        for (int i = 0; i < 48; i++) begin
            write = i[0];
            delay = 0.01 + (i / 2) * 0.53;
            reset_cycles = (i % 6 < 2) ? 20 : 3;
            previous = 32'h0000_1000 + 32'(i * 37);
            ahb_write(REG_LAMBDA, previous, AHB_OKAY, "LAMBDA before a pending access");
            ahb_setup(0, write, REG_LAMBDA, ~previous & 32'h0000_ffff, 3'd2, HTRANS_NONSEQ);
            start_count = ahb_address_phases;
            fork
                ahb_run(1, 1'b0);
                begin
                    wait (ahb_address_phases != start_count);
                    #(sample_lead_ns + delay);
                    rst_n = 1'b0;
                    repeat (reset_cycles) @(posedge clk);
                    #(drive_ns);
                    rst_n = 1'b1;
                end
            join
            response = transfer_response[0];
            value = transfer_rdata[0];
            if (response == AHB_OKAY) begin
                completed++;
            end else if (response == AHB_ERROR) begin
                errors++;
            end
            expect_true("ahb", response == AHB_OKAY || response == AHB_ERROR,
                        $sformatf("%s pending at a %0d-cycle core reset %0.2f ns after its address phase ended %s",
                                  write ? "write" : "read", reset_cycles, delay, response_name(response)));
            if (i < 2) begin
                expect_true("ahb", response == AHB_ERROR,
                            $sformatf("%s with rst_n falling at its address phase ended %s, expected ERROR",
                                      write ? "write" : "read", response_name(response)));
            end
            if (!write && response == AHB_OKAY) begin
                expect_true("registers", value === previous,
                            $sformatf("read completed across a core reset %0.2f ns after launch gave %h, expected %h",
                                      delay, value, previous));
            end
            wait_ready_after_reset("pending access");

            // stale acknowledge
            for (int n = 0; n < 40; n++) begin
                ahb_read(REG_LAMBDA, value, response);
                if (response != AHB_ERROR) break;
            end
            if (response != AHB_OKAY) begin
                fail("ahb", $sformatf("first read after the core reset ended %s", response_name(response)));
            end else begin
                expect_true("registers", value === 32'h0,
                            $sformatf("first read of LAMBDA after a core reset (%s pending, %0.2f ns) gave %h, expected 0",
                                      write ? "write" : "read", delay, value));
            end
            distances = 32'h0001_0203 + 32'(i);
            ahb_write(REG_COL_DIST, distances, AHB_OKAY, "COL_DIST after a pending access");
            ahb_read_check(REG_COL_DIST, distances & 32'h003f_3f3f, "COL_DIST after a pending access");
        end
        $display("pending accesses at a core reset: %0d completed, %0d ended ERROR", completed, errors);
    endtask

    // The beat rewrites a word of the job's footprint with its own data, so the job result is exact only if the
    // write at the reset edge is whole and reaches no other word.
    task automatic fill_beat_resets(input int job_index);
        logic [127:0] job;
        logic [15:0] mv_x;
        logic [15:0] mv_y;
        int width;
        int height;
        int x0;
        int y0;
        int row;
        int column;
        int word;
        int next_word;
        int accepted;
        longint jobs_before;
        job = case_job[job_index];
        width = 8 << job[9:8];
        height = 8 << job[11:10];
        mv_x = job[71:56] + 16'd1;
        mv_y = job[87:72];
        x0 = $signed(job[27:18]) + ($signed(mv_x) >>> 2);
        y0 = $signed(job[37:28]) + ($signed(mv_y) >>> 2);
        row = y0 + height / 2;
        column = x0 + width / 2;
        if (row < 0 || row > 126 || column < 0 || column > 127) begin
            fail("bench", $sformatf("no window word in the footprint of %s job %0d", case_names[case_number], job_index));
            return;
        end
        word = row * 8 + column / 16;
        next_word = word + 8;
        for (int k = 0; k < 5; k++) begin
            accepted = u_win_source.accepted;
            u_win_source.push({word[9:0], held_window[word]});
            u_win_source.push({next_word[9:0], held_window[next_word]});
            wait (u_win_source.accepted != accepted);
            #((k + 1) * clk_period_ns - drive_ns - 0.03);
            rst_n = 1'b0;

            // first-cycle accesses
            submit_absent_job(6'(40 + k));
            push_same_fills(2, 2, 2);
            repeat (4) @(posedge clk);
            #(drive_ns);
            jobs_before = jobs_total;
            rst_n = 1'b1;
            wait_ready_after_reset("fill beat at reset");
            @(posedge clk);
            #(drive_ns);
            expect_true("reset", jobs_total == jobs_before + 1,
                        $sformatf("job waiting through the reset not taken with the first job_ready (%0d taken)",
                                  jobs_total - jobs_before));
            wait_results("first job after reset");
            wait_fills("first beats after reset");
            wait_core_visible("fill beat at reset");
            write_case_tables(1'b0);
            submit_job(job_index, 8'h00, 1'b0);
            wait_results("job reading the word written at the reset edge");
        end
    endtask

    // A 16x16 job filters its temporal candidates in its last 300 or so cycles. The reset lands there, after some
    // temporal costs are known, and the next job has no temporal candidate, so it must report the full cost.
    task automatic temporal_part_resets();
        longint accepted;
        for (int k = 0; k < 3; k++) begin
            accepted = jobs_total;
            submit_job(0, 8'h00, 1'b0);
            wait (jobs_total != accepted);
            repeat (1960 + 60 * k) @(posedge clk);
            #(clk_period_ns * 0.6);
            expect_true("reset", outstanding.size() == 1,
                        $sformatf("job finished before the reset in its temporal part (%0d outstanding)", outstanding.size()));
            rst_n = 1'b0;
            repeat (4) @(posedge clk);
            #(drive_ns);
            rst_n = 1'b1;
            wait_ready_after_reset("reset in the temporal part");
            wait_core_visible("reset in the temporal part");
            write_case_tables(1'b0);
            submit_absent_job(6'(48 + k));
            submit_job(1, 8'h00, 1'b0);
            wait_results("jobs after a reset in the temporal part");
        end
    endtask

    // The delays span the time the core-reset flag takes to reach the fabric side, so some accesses are taken
    // before the flag arrives there and some after. In the first 24 passes rst_n stays low until the response. The
    // last 8 put the address phase in the first hclk cycle after a fabric reset, when the fabric side holds the
    // access back for its acknowledge hold-off, and end the core reset within that hold-off.
    task automatic address_phase_resets();
        logic [31:0] value;
        real delay;
        bit write;
        bit fabric;
        bit access_done;
        int errors;
        int low_cycles[3];
        errors = 0;
        low_cycles = '{0, 0, 0};
        value = 32'h0000_2b01;
        ahb_write(REG_LAMBDA, value, AHB_OKAY, "LAMBDA before the address-phase resets");
        for (int i = 0; i < 32; i++) begin
            write = (i % 3) != 2;
            fabric = i >= 24;
            delay = fabric ? 0.2 + (i - 24) * 0.35 : 0.15 + i * 0.31;
            ahb_setup(0, write, REG_LAMBDA, ~value & 32'h0000_ffff, 3'd2, HTRANS_NONSEQ);
            access_done = 1'b0;
            @(posedge hclk);
            fork
                begin
                    #(3 * hclk_period_ns - delay);
                    rst_n = 1'b0;
                    if (fabric) begin
                        repeat (4) @(posedge clk);
                    end else begin
                        wait (access_done);
                        @(posedge clk);
                    end
                    #(drive_ns);
                    rst_n = 1'b1;
                end
                begin
                    if (fabric) begin
                        #(ahb_drive_ns);
                        hresetn = 1'b0;
                        repeat (2) @(posedge hclk);
                        #(ahb_drive_ns);
                        hresetn = 1'b1;
                    end
                end
                begin
                    repeat (2) @(posedge hclk);
                    #(ahb_drive_ns);
                    ahb_run(1, 1'b1);
                    access_done = 1'b1;
                end
            join
            if (transfer_response[0] == AHB_ERROR) begin
                errors++;
                if (!fabric) begin
                    low_cycles[(transfer_waits[0] > 2) ? 2 : transfer_waits[0] - 1]++;
                end
            end
            expect_true("ahb", transfer_response[0] == AHB_ERROR,
                        $sformatf("%s of LAMBDA with its address phase %0.2f ns after rst_n fell%s ended %s, expected ERROR",
                                  write ? "write" : "read", delay, fabric ? ", first after hresetn," : "",
                                  response_name(transfer_response[0])));
            wait_ready_after_reset("address phase in core reset");
            wait_core_visible("address phase in core reset");
            ahb_read_check(REG_LAMBDA, 32'h0, $sformatf("LAMBDA after a %s %0.2f ns into a core reset%s",
                                                        write ? "write" : "read", delay,
                                                        fabric ? ", first after hresetn" : ""));
            value = 32'h0000_2b01 + 32'(i * 61);
            ahb_write(REG_LAMBDA, value, AHB_OKAY, "LAMBDA after an access in core reset");
            ahb_read_check(REG_LAMBDA, value, "LAMBDA written after an access in core reset");
        end
        $display("accesses started in core reset: %0d of 32 ended ERROR, of the first 24 %0d with one cycle of hreadyout low, %0d with two, %0d with more",
                 errors, low_cycles[0], low_cycles[1], low_cycles[2]);
    endtask

    // clk edges from the release of rst_n to the first one with a port ready high just before it
    task automatic release_to_ready(output int cycles);
        @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        cycles = 0;
        while (!(job_ready === 1'b1 || col_ready === 1'b1 || win_ready === 1'b1 || org_ready === 1'b1) && cycles < 16) begin
            @(posedge clk_sample);
            cycles++;
        end
    endtask

    // Functional mode keeps test_mode at 0. This part raises it with scan_en at 0 to exercise the synchronizer
    // bypass that scan shift uses, and compares the release with the one through the synchronizer.
    task automatic test_mode_reset();
        int synchronized;
        int bypassed;
        bit held;

        // through the synchronizer
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        release_to_ready(synchronized);
        wait_ready_after_reset("release through the synchronizer");

        // bypassed, with a result held at the fall
        @(posedge clk);
        #(drive_ns);
        test_mode = 1'b1;
        res_mode = RES_HOLD;
        submit_absent_job(6'd56);
        held = 1'b0;
        for (int i = 0; i < 2000 && !held; i++) begin
            @(posedge clk_sample);
            held = res_valid === 1'b1;
        end
        expect_true("reset", held, "no result held before the reset with test_mode high");
        @(posedge clk);
        #(clk_period_ns * 0.37);
        rst_n = 1'b0;
        res_mode = RES_ALWAYS;
        repeat (4) @(posedge clk);
        release_to_ready(bypassed);
        wait_ready_after_reset("release with test_mode high");
        repeat (4) @(posedge clk);
        #(drive_ns);
        test_mode = 1'b0;

        $display("first port ready at clk edge %0d after rst_n rose through the synchronizer, %0d with test_mode high",
                 synchronized, bypassed);
        expect_true("reset", synchronized == 4 || synchronized == 5,
                    $sformatf("first port ready at clk edge %0d after rst_n rose, expected low until after the third or fourth",
                              synchronized));
        expect_true("reset", bypassed == synchronized - 2,
                    $sformatf("first port ready at clk edge %0d after rst_n rose with test_mode high, expected %0d",
                              bypassed, synchronized - 2));

        // functional mode again
        wait_core_visible("after test_mode");
        write_case_tables(1'b0);
        submit_job(0, 8'h00, 1'b0);
        wait_results("job after the release with test_mode high");
    endtask

    task automatic test_core_reset();
        bit ok;
        start_case("workload0", 1'b0, ok);
        if (!ok) return;
        stopped_clock_reset();
        wait_core_visible("stopped clock");
        write_case_tables(1'b0);
        submit_job(0, 8'h00, 1'b0);
        wait_results("first job after a stopped-clock reset");
        mid_traffic_reset();
        ahb_in_core_reset();
        pending_access_resets();
        fill_beat_resets(0);
        temporal_part_resets();
        address_phase_resets();
        test_mode_reset();
    endtask

    task automatic fabric_reset_pulse(input real offset_ns, input int cycles);
        @(posedge hclk);
        #(offset_ns);
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #(ahb_drive_ns);
        hresetn = 1'b1;
    endtask

    // fabric reset in traffic
    task automatic fabric_reset_in_traffic(input logic [31:0] lambda);
        bit traffic_done;
        logic [31:0] value;
        longint low;
        longint high;
        int response;
        int polls;
        int aborted;
        traffic_done = 1'b0;
        polls = 0;
        aborted = 0;
        res_mode = RES_RANDOM;
        res_percent = 60;
        for (int i = 0; i < 6; i++) begin
            submit_job(i, 8'h00, 1'b0);
        end
        fork
            begin
                wait_results("jobs across fabric resets");
                traffic_done = 1'b1;
            end
            begin
                while (!traffic_done) begin
                    if (hresetn !== 1'b1) begin
                        @(posedge hclk_sample);
                    end else begin
                        low = results_since_reset;
                        ahb_read(REG_JOB_COUNT, value, response);
                        high = jobs_since_reset;
                        polls++;
                        if (response == AHB_ABORTED) begin
                            aborted++;
                        end else if (response != AHB_OKAY) begin
                            fail("ahb", $sformatf("JOB_COUNT poll ended %s", response_name(response)));
                        end else begin
                            expect_true("registers", value >= low && value <= high,
                                        $sformatf("JOB_COUNT %0d outside %0d..%0d", value, low, high));
                        end
                        ahb_read(REG_LAMBDA, value, response);
                        if (response == AHB_OKAY) begin
                            expect_true("registers", value === (lambda & 32'hffff),
                                        $sformatf("LAMBDA %h during fabric resets, expected %h", value, lambda & 32'hffff));
                        end else if (response == AHB_ABORTED) begin
                            aborted++;
                        end else begin
                            fail("ahb", $sformatf("LAMBDA poll ended %s", response_name(response)));
                        end
                    end
                end
            end
            begin
                for (int p = 0; p < 3; p++) begin
                    repeat (2500) @(posedge clk);
                    fabric_reset_pulse(0.13 + p * 0.71, 3 + p);
                end
            end
        join
        res_mode = RES_ALWAYS;
        $display("fabric resets in traffic: %0d polls, %0d aborted by hresetn", polls, aborted);
        ahb_read_check(REG_JOB_COUNT, 32'(results_since_reset), "JOB_COUNT after fabric resets");
        ahb_read_check(REG_LAMBDA, lambda & 32'hffff, "LAMBDA kept over fabric resets");
    endtask

    // first cycles after hresetn
    task automatic first_cycle_accesses(input logic [31:0] distances);
        logic [31:0] expected_lambda;
        for (int v = 0; v < 4; v++) begin
            @(posedge hclk);
            #(0.4 + v * 0.3);
            hresetn = 1'b0;
            repeat (3) @(posedge hclk);
            #(ahb_drive_ns);
            hresetn = 1'b1;
            case (v)
                0: begin
                    ahb_setup(0, 1'b1, REG_LAMBDA, 32'h0000_a5a1, 3'd2, HTRANS_NONSEQ);
                    ahb_setup(1, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_NONSEQ);
                    expected_lambda = 32'h0000_a5a1;
                end
                1: begin
                    ahb_setup(0, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_NONSEQ);
                    ahb_setup(1, 1'b1, REG_LAMBDA, 32'h0000_5a52, 3'd2, HTRANS_NONSEQ);
                    expected_lambda = 32'h0000_a5a1;
                end
                2: begin
                    ahb_setup(0, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_NONSEQ);
                    ahb_setup(1, 1'b0, REG_COL_DIST, 32'h0, 3'd2, HTRANS_NONSEQ);
                    expected_lambda = 32'h0000_5a52;
                end
                default: begin
                    ahb_setup(0, 1'b1, REG_COL_DIST, 32'h0003_0201, 3'd2, HTRANS_NONSEQ);
                    ahb_setup(1, 1'b0, REG_COL_DIST, 32'h0, 3'd2, HTRANS_NONSEQ);
                    expected_lambda = 32'h0000_5a52;
                end
            endcase
            ahb_run(2, 1'b1);
            for (int i = 0; i < 2; i++) begin
                expect_true("ahb", transfer_response[i] == AHB_OKAY,
                            $sformatf("transfer %0d in cycle %0d after hresetn rose ended %s", v, i + 1,
                                      response_name(transfer_response[i])));
            end
            if (transfer_write[0] == 1'b0 && transfer_address[0] == REG_LAMBDA) begin
                expect_true("registers", transfer_rdata[0] === expected_lambda,
                            $sformatf("read of LAMBDA in the first cycle after hresetn gave %h, expected %h", transfer_rdata[0],
                                      expected_lambda));
            end
            if (v == 0) begin
                expect_true("registers", transfer_rdata[1] === 32'h0000_a5a1,
                            $sformatf("read in the second cycle after a first-cycle write gave %h", transfer_rdata[1]));
            end
            if (v == 2) begin
                expect_true("registers", transfer_rdata[1] === (distances & 32'h003f_3f3f),
                            $sformatf("read of COL_DIST in the second cycle gave %h, expected %h", transfer_rdata[1],
                                      distances & 32'h003f_3f3f));
            end
            if (v == 3) begin
                expect_true("registers", transfer_rdata[1] === 32'h0003_0201,
                            $sformatf("read of COL_DIST after a first-cycle write gave %h", transfer_rdata[1]));
            end
        end
        ahb_read_check(REG_LAMBDA, 32'h0000_5a52, "LAMBDA after the first-cycle writes");
    endtask

    // fabric reset after a write launch
    task automatic fabric_reset_sweep();
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        longint start_count;
        int became_new;
        int stayed_old;
        real delay;
        bit write;
        became_new = 0;
        stayed_old = 0;
        ahb_write(REG_COL_DIST, 32'h0011_2233, AHB_OKAY, "COL_DIST before the sweep");
        ahb_write(REG_LAMBDA, 32'h0000_c3a5, AHB_OKAY, "LAMBDA before the sweep");
        old_value = 32'h0000_c3a5;
        for (int i = 0; i < 48; i++) begin
            write = (i % 4) != 3;
            delay = 0.05 + i * 0.29;
            new_value = ~old_value & 32'h0000_ffff;
            ahb_setup(0, write, REG_LAMBDA, new_value, 3'd2, HTRANS_NONSEQ);
            start_count = ahb_address_phases;
            fork
                ahb_run(1, 1'b0);
                begin
                    wait (ahb_address_phases != start_count);
                    #(sample_lead_ns + delay);
                    hresetn = 1'b0;
                    repeat (3) @(posedge hclk);
                    #(ahb_drive_ns);
                    hresetn = 1'b1;
                end
            join
            if (!write && transfer_response[0] == AHB_OKAY) begin
                expect_true("registers", transfer_rdata[0] === old_value,
                            $sformatf("read completed before hresetn gave %h, expected %h", transfer_rdata[0], old_value));
            end
            ahb_setup(0, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_NONSEQ);
            ahb_setup(1, 1'b0, REG_COL_DIST, 32'h0, 3'd2, HTRANS_NONSEQ);
            ahb_run(2, 1'b1);
            value = transfer_rdata[0];
            expect_true("ahb", transfer_response[0] == AHB_OKAY && transfer_response[1] == AHB_OKAY,
                        $sformatf("reads in the first cycles after hresetn ended %s and %s", response_name(transfer_response[0]),
                                  response_name(transfer_response[1])));
            if (write) begin
                expect_true("registers", value === old_value || value === new_value,
                            $sformatf("hresetn %0.2f ns after a write to LAMBDA: read %h, expected %h or %h", delay, value,
                                      old_value, new_value));
                if (value === new_value) became_new++;
                if (value === old_value) stayed_old++;
            end else begin
                expect_true("registers", value === old_value,
                            $sformatf("hresetn %0.2f ns after a read: LAMBDA %h, expected %h", delay, value, old_value));
            end
            expect_true("registers", transfer_rdata[1] === 32'h0011_2233,
                        $sformatf("hresetn %0.2f ns after a %s of LAMBDA: COL_DIST %h, expected 00112233", delay,
                                  write ? "write" : "read", transfer_rdata[1]));
            if (value === old_value || value === new_value) begin
                old_value = value;
            end
        end
        $display("fabric resets after a write: %0d writes took effect, %0d did not", became_new, stayed_old);
    endtask

    // A read cut by a one-cycle hresetn can still be acknowledged by the core after the release. The read of
    // another register in the first cycle after release must wait for that acknowledge to pass, not take it.
    task automatic stale_acknowledge_sweep();
        logic [31:0] first_value;
        logic [31:0] second_value;
        longint start_count;
        int delay_cycles;
        first_value = 32'h0000_6c1d;
        second_value = 32'h0012_0304;
        ahb_write(REG_LAMBDA, first_value, AHB_OKAY, "LAMBDA before the stale-acknowledge sweep");
        ahb_write(REG_COL_DIST, second_value, AHB_OKAY, "COL_DIST before the stale-acknowledge sweep");
        for (int i = 0; i < 20; i++) begin
            delay_cycles = i / 2;

            // odd passes start half a clk period later
            if (i % 2 == 1) begin
                @(posedge hclk);
            end
            ahb_setup(0, 1'b0, REG_LAMBDA, 32'h0, 3'd2, HTRANS_NONSEQ);
            start_count = ahb_address_phases;
            fork
                ahb_run(1, 1'b0);
                begin
                    wait (ahb_address_phases != start_count);
                    @(posedge hclk);
                    repeat (delay_cycles) @(posedge hclk);
                    #(ahb_drive_ns + 0.4);
                    hresetn = 1'b0;
                    @(posedge hclk);
                    #(ahb_drive_ns);
                    hresetn = 1'b1;
                end
            join
            ahb_setup(0, 1'b0, REG_COL_DIST, 32'h0, 3'd2, HTRANS_NONSEQ);
            ahb_run(1, 1'b1);
            if (transfer_response[0] != AHB_OKAY) begin
                fail("ahb", $sformatf("read of COL_DIST in the first cycle after hresetn (%0d cycles after a LAMBDA read) ended %s",
                                      delay_cycles, response_name(transfer_response[0])));
            end else begin
                expect_true("registers", transfer_rdata[0] === second_value,
                            $sformatf("read of COL_DIST in the first cycle after hresetn (%0d cycles after a LAMBDA read) gave %h, expected %h",
                                      delay_cycles, transfer_rdata[0], second_value));
            end
            ahb_read_check(REG_LAMBDA, first_value, "LAMBDA after a read cut by hresetn");
            ahb_read_check(REG_COL_DIST, second_value, "COL_DIST after a read cut by hresetn");
        end
    endtask

    task automatic test_fabric_reset();
        bit ok;
        logic [31:0] lambda;
        logic [31:0] distances;
        start_case("workload0", 1'b0, ok);
        if (!ok) return;
        lambda = 32'h0;
        distances = 32'h0;
        for (int i = 0; i < case_tables; i++) begin
            if (case_table[i][43:32] == REG_LAMBDA) lambda = case_table[i][31:0];
            if (case_table[i][43:32] == REG_COL_DIST) distances = case_table[i][31:0];
        end
        fabric_reset_in_traffic(lambda);
        first_cycle_accesses(distances);
        fabric_reset_sweep();
        stale_acknowledge_sweep();
        write_case_tables(1'b0);
        submit_job(6, 8'h00, 1'b0);
        submit_job(7, 8'h00, 1'b0);
        wait_results("jobs after the fabric resets");
    endtask

    initial begin
        for (int i = 0; i < 1024; i++) begin
            shadow[i] = 32'h0;
        end
        for (int i = 0; i < 8; i++) begin
            ahb_setup(i, 1'b0, 12'h0, 32'h0, 3'd2, HTRANS_IDLE);
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
            clk_period_ns = 1.0;
        end
        drive_ns = clk_period_ns * 0.1;
        bench_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001);
        void'(bench_random());
        u_job_source.seed(seed * 4 + 1);
        u_col_source.seed(seed * 4 + 2);
        u_win_source.seed(seed * 4 + 3);
        u_org_source.seed(seed * 4 + 4);
        u_job_source.drive_ns = drive_ns;
        u_col_source.drive_ns = drive_ns;
        u_win_source.drive_ns = drive_ns;
        u_org_source.drive_ns = drive_ns;
        $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
        note_group("results");
        note_group("protocol");
        note_group("reset");
        note_group("ahb");
        settings_ready = 1'b1;
        fork
            begin
                #(cycle_limit * clk_period_ns * 1.1);
                fail("watchdog", "simulation time limit");
                finish_bench();
            end
        join_none
        power_up();
        case (test_name)
            "workload": test_workload();
            "random": test_random();
            "backpressure": test_backpressure();
            "conflicts": test_conflicts();
            "outoftile": test_outoftile();
            "frac40": test_frac40();
            "fills": test_fills();
            // the sign-off bench takes twelve runs at most, so it reaches the RECIP_REFUSED checks through this run
            "tables": begin
                test_tables();
                test_recip_refused();
            end
            "recip_refused": test_recip_refused();
            "core_reset": test_core_reset();
            "fabric_reset": test_fabric_reset();
            default: fail("bench", $sformatf("unknown test %s", test_name));
        endcase
        repeat (20) @(posedge clk);
        finish_bench();
    end

endmodule
