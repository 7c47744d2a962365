diff --git a/tb/drava_handshake_common.svh b/tb/drava_handshake_common.svh
new file mode 100644
index 0000000..7d3cbfe
--- /dev/null
+++ b/tb/drava_handshake_common.svh
@@ -0,0 +1,446 @@
+// included inside the module of each register handshake bench, which declares DEFAULT_TEST before the include and
+// its own run_test task for the test named in test_name
+
+    localparam int AHB_OKAY = 0;
+    localparam int AHB_ERROR = 1;
+    localparam int AHB_ABORTED = 2;
+    localparam int AHB_TIMEOUT = 3;
+
+    localparam logic [1:0] HTRANS_IDLE = 2'd0;
+    localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
+
+    localparam logic [11:0] REG_STATUS = 12'h000;
+    localparam logic [11:0] REG_LAMBDA = 12'h008;
+    localparam logic [11:0] REG_COL_DIST = 12'h00c;
+    localparam logic [11:0] REG_RECIP = 12'h100;
+
+    localparam logic [23:0] COST_MAX = 24'hffffff;
+
+    localparam longint HCLK_PERIOD_PS = 2500;
+    localparam longint SAMPLE_LEAD_PS = 5;
+
+    // run settings
+    string test_name = "";
+    int unsigned seed = 1;
+    real clk_period_ns = 1.0;
+    longint clk_period_ps = 1000;
+    longint settled_ps = 20000;
+    real drive_ns = 0.1;
+    real ahb_drive_ns = 0.2;
+    real time_limit_ns = 300000.0;
+    bit settings_ready = 1'b0;
+
+    // clocks
+    logic clk = 1'b0;
+    logic clk_sample = 1'b0;
+    logic hclk = 1'b0;
+    logic hclk_sample = 1'b0;
+    longint clk_rise_ps = 0;
+    longint hclk_stretch_ps = 0;
+
+    // design ports
+    logic          rst_n = 1'b1;
+    logic          hresetn = 1'b1;
+
+    logic          job_valid = 1'b0;
+    wire           job_ready;
+    logic [127:0]  job_data = 128'h0;
+    wire           col_ready;
+    wire           win_ready;
+    wire           org_ready;
+    wire           res_valid;
+    wire  [63:0]   res_data;
+
+    logic          ahb_hsel = 1'b0;
+    logic [11:0]   ahb_haddr = 12'h000;
+    logic [1:0]    ahb_htrans = HTRANS_IDLE;
+    logic          ahb_hwrite = 1'b0;
+    logic [2:0]    ahb_hsize = 3'd2;
+    logic [31:0]   ahb_hwdata = 32'h0;
+    wire           ahb_hreadyout;
+    wire           ahb_hresp;
+    wire  [31:0]   ahb_hrdata;
+    wire  [7:0]    scan_out;
+
+    drava dut (
+        .clk           (clk),
+        .rst_n         (rst_n),
+        .job_valid     (job_valid),
+        .job_ready     (job_ready),
+        .job_data      (job_data),
+        .col_valid     (1'b0),
+        .col_ready     (col_ready),
+        .col_data      (64'h0),
+        .win_valid     (1'b0),
+        .win_ready     (win_ready),
+        .win_addr      (10'h0),
+        .win_data      (128'h0),
+        .org_valid     (1'b0),
+        .org_ready     (org_ready),
+        .org_addr      (8'h0),
+        .org_data      (128'h0),
+        .res_valid     (res_valid),
+        .res_ready     (1'b1),
+        .res_data      (res_data),
+        .hclk          (hclk),
+        .hresetn       (hresetn),
+        .ahb_hsel      (ahb_hsel),
+        .ahb_haddr     (ahb_haddr),
+        .ahb_htrans    (ahb_htrans),
+        .ahb_hwrite    (ahb_hwrite),
+        .ahb_hsize     (ahb_hsize),
+        .ahb_hwdata    (ahb_hwdata),
+        .ahb_hready    (ahb_hreadyout),
+        .ahb_hreadyout (ahb_hreadyout),
+        .ahb_hresp     (ahb_hresp),
+        .ahb_hrdata    (ahb_hrdata),
+        .scan_en       (1'b0),
+        .test_mode     (1'b0),
+        .scan_in       (8'h0),
+        .scan_out      (scan_out)
+    );
+
+    // check bookkeeping
+    string group_names[$];
+    int group_pass[string];
+    int group_fail[string];
+    int messages = 0;
+    bit finished = 1'b0;
+
+    function automatic void note_group(input string group);
+        if (!group_pass.exists(group)) begin
+            group_names.push_back(group);
+            group_pass[group] = 0;
+            group_fail[group] = 0;
+        end
+    endfunction
+
+    function automatic void pass(input string group);
+        note_group(group);
+        group_pass[group] = group_pass[group] + 1;
+    endfunction
+
+    function automatic void fail(input string group, input string message);
+        note_group(group);
+        group_fail[group] = group_fail[group] + 1;
+        messages++;
+        if (messages <= 40) begin
+            $display("ERROR at %0.3f ns [%s] %s", $realtime, group, message);
+        end
+    endfunction
+
+    function automatic void expect_true(input string group, input bit condition, input string message);
+        if (condition) begin
+            pass(group);
+        end else begin
+            fail(group, message);
+        end
+    endfunction
+
+    task automatic finish_bench();
+        int failures;
+        if (!finished) begin
+            finished = 1'b1;
+            failures = 0;
+            foreach (group_names[i]) begin
+                $display("check %s: %0d passed, %0d failed", group_names[i], group_pass[group_names[i]],
+                         group_fail[group_names[i]]);
+                failures += group_fail[group_names[i]];
+            end
+            if (group_names.size() == 0) begin
+                failures = 1;
+            end
+            if (failures == 0) begin
+                $display("BENCH PASS");
+            end else begin
+                $display("BENCH FAIL");
+            end
+            $finish;
+        end
+    endtask
+
+    // through a real variable, since Verilator takes $realtime in an expression as whole ns
+    function automatic longint now_ps();
+        real now_ns;
+        now_ns = $realtime;
+        return longint'(now_ns * 1000.0);
+    endfunction
+
+    task automatic wait_until_ps(input longint target);
+        if (target > now_ps()) begin
+            #((target - now_ps()) / 1000.0);
+        end
+    endtask
+
+    // own generator, the same sequence in every simulator
+    int unsigned bench_state = 32'h9e37_79b9;
+
+    function automatic int unsigned bench_random();
+        bench_state = bench_state ^ (bench_state << 13);
+        bench_state = bench_state ^ (bench_state >> 17);
+        bench_state = bench_state ^ (bench_state << 5);
+        return bench_state;
+    endfunction
+
+    // clocks, each sampled 5 ps before its rising edge
+    initial begin
+        longint high_ps;
+        wait (settings_ready);
+        high_ps = clk_period_ps / 2;
+        forever begin
+            #((clk_period_ps - high_ps - SAMPLE_LEAD_PS) / 1000.0);
+            clk_sample = 1'b1;
+            #(SAMPLE_LEAD_PS / 1000.0);
+            clk = 1'b1;
+            clk_rise_ps = now_ps();
+            #(high_ps / 1000.0);
+            clk = 1'b0;
+            clk_sample = 1'b0;
+        end
+    end
+
+    // a stretch set at a rising edge of hclk lengthens the low phase after it, so that a bench can place an hclk
+    // edge at any time against clk and rst_n
+    initial begin
+        wait (settings_ready);
+        #(0.37);
+        forever begin
+            hclk = 1'b1;
+            #(HCLK_PERIOD_PS / 2000.0);
+            hclk = 1'b0;
+            hclk_sample = 1'b0;
+            #((HCLK_PERIOD_PS / 2 - SAMPLE_LEAD_PS + hclk_stretch_ps) / 1000.0);
+            hclk_stretch_ps = 0;
+            hclk_sample = 1'b1;
+            #(SAMPLE_LEAD_PS / 1000.0);
+        end
+    end
+
+    function automatic longint next_clk_rise_ps(input longint after);
+        longint periods;
+        periods = (after - clk_rise_ps + clk_period_ps - 1) / clk_period_ps;
+        return clk_rise_ps + periods * clk_period_ps;
+    endfunction
+
+    // core-side monitor
+    logic [63:0] results[$];
+    int jobs_accepted = 0;
+    bit ready_seen = 1'b0;
+    bit first_cycle_job = 1'b0;
+
+    always @(posedge clk_sample) begin
+        if (rst_n !== 1'b1) begin
+            ready_seen = 1'b0;
+        end else begin
+            if (job_valid === 1'b1 && job_ready === 1'b1) begin
+                jobs_accepted++;
+                if (!ready_seen) begin
+                    first_cycle_job = 1'b1;
+                end
+            end
+            if (job_ready === 1'b1) begin
+                ready_seen = 1'b1;
+            end
+            if (res_valid === 1'b1) begin
+                results.push_back(res_data);
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        if (job_valid === 1'b1 && job_ready === 1'b1 && rst_n === 1'b1) begin
+            #(drive_ns);
+            job_valid = 1'b0;
+        end
+    end
+
+    // AHB-Lite master, one transfer at a time
+    longint ahb_address_phases = 0;
+
+    function automatic string response_name(input int response);
+        case (response)
+            AHB_OKAY: return "OKAY";
+            AHB_ERROR: return "ERROR";
+            AHB_ABORTED: return "aborted by hresetn";
+            default: return "no response";
+        endcase
+    endfunction
+
+    task automatic ahb_idle_bus();
+        ahb_hsel = 1'b0;
+        ahb_htrans = HTRANS_IDLE;
+        ahb_hwrite = 1'b0;
+        ahb_haddr = 12'h000;
+    endtask
+
+    // ready once hreadyout is sampled high; hresetn low sets response to AHB_ABORTED, and the wait gives up after
+    // 401 samples
+    task automatic ahb_wait_ready(output bit ready, inout int response);
+        ready = 1'b0;
+        for (int waits = 0; waits <= 400; waits++) begin
+            @(posedge hclk_sample);
+            if (hresetn !== 1'b1) begin
+                response = AHB_ABORTED;
+                return;
+            end
+            if (ahb_hreadyout === 1'b1) begin
+                ready = 1'b1;
+                return;
+            end
+        end
+    endtask
+
+    // start_now drives the address phase at once, for a caller that is already just after an hclk edge
+    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] value, input bit start_now,
+                              output int response, output logic [31:0] rdata, output longint address_edge_ps);
+        bit ready;
+        response = AHB_TIMEOUT;
+        rdata = 32'h0;
+        address_edge_ps = -1;
+        if (!start_now) begin
+            @(posedge hclk);
+            #(ahb_drive_ns);
+        end
+        ahb_hsel = 1'b1;
+        ahb_haddr = address;
+        ahb_htrans = HTRANS_NONSEQ;
+        ahb_hwrite = write;
+        ahb_hsize = 3'd2;
+        ahb_wait_ready(ready, response);
+        if (ready) begin
+            @(posedge hclk);
+            address_edge_ps = now_ps();
+            ahb_address_phases++;
+            #(ahb_drive_ns);
+            ahb_idle_bus();
+            ahb_hwdata = value;
+            ahb_wait_ready(ready, response);
+            if (ready) begin
+                response = (ahb_hresp === 1'b1) ? AHB_ERROR : AHB_OKAY;
+                rdata = ahb_hrdata;
+            end
+        end
+        @(posedge hclk);
+        #(ahb_drive_ns);
+        ahb_idle_bus();
+    endtask
+
+    task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input string what);
+        int response;
+        logic [31:0] rdata;
+        longint edge_ps;
+        ahb_access(1'b1, address, value, 1'b0, response, rdata, edge_ps);
+        expect_true("ahb", response == AHB_OKAY,
+                    $sformatf("%s: write %h to %h ended %s", what, value, address, response_name(response)));
+    endtask
+
+    task automatic ahb_read(input logic [11:0] address, output logic [31:0] value, output int response);
+        longint edge_ps;
+        ahb_access(1'b0, address, 32'h0, 1'b0, response, value, edge_ps);
+    endtask
+
+    task automatic ahb_read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
+        logic [31:0] value;
+        int response;
+        ahb_read(address, value, response);
+        if (response != AHB_OKAY) begin
+            fail("registers", $sformatf("%s: read of %h ended %s", what, address, response_name(response)));
+        end else begin
+            expect_true("registers", value === expected,
+                        $sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected));
+        end
+    endtask
+
+    // after a core reset the fabric side answers ERROR until it has seen the crossing leave reset
+    task automatic wait_core_visible(input string what);
+        logic [31:0] value;
+        int response;
+        for (int i = 0; i < 40; i++) begin
+            ahb_read(REG_STATUS, value, response);
+            if (response == AHB_OKAY) begin
+                return;
+            end
+        end
+        fail("ahb", $sformatf("%s: STATUS still answers %s", what, response_name(response)));
+    endtask
+
+    task automatic power_up();
+        #(0.1);
+        rst_n = 1'b0;
+        hresetn = 1'b0;
+        repeat (8) @(posedge clk);
+        @(posedge hclk);
+        #(ahb_drive_ns);
+        hresetn = 1'b1;
+        @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b1;
+        wait_core_visible("power-up");
+    endtask
+
+    // no base mv and every temporal position outside the region, so the result depends on neither the stores nor
+    // the registers
+    function automatic logic [127:0] absent_job(input logic [5:0] tag);
+        logic [127:0] job;
+        job = 128'h0;
+        job[5:0] = tag;
+        job[9:8] = 2'd3;
+        job[46:38] = 9'd480;
+        job[127:122] = 6'd4;
+        return job;
+    endfunction
+
+    function automatic logic [63:0] absent_result(input logic [5:0] tag);
+        return {1'b1, COST_MAX, 3'd0, COST_MAX, 6'd0, tag};
+    endfunction
+
+    task automatic wait_result(input logic [5:0] tag, input string what);
+        int cycles;
+        cycles = 0;
+        while (results.size() == 0 && cycles < 6000) begin
+            @(posedge clk_sample);
+            cycles++;
+        end
+        if (results.size() == 0) begin
+            fail("jobs", $sformatf("%s: no result after %0d cycles", what, cycles));
+        end else begin
+            expect_true("jobs", results[0] === absent_result(tag),
+                        $sformatf("%s: result %h, expected %h", what, results[0], absent_result(tag)));
+            results.delete();
+        end
+    endtask
+
+    initial begin
+        if (!$value$plusargs("test=%s", test_name)) begin
+            test_name = DEFAULT_TEST;
+        end
+        if (!$value$plusargs("seed=%d", seed)) begin
+            seed = 1;
+        end
+        if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
+            clk_period_ns = 1.0;
+        end
+        clk_period_ps = longint'(clk_period_ns * 1000.0);
+
+        // the crossing leaves reset at most 15 clk edges after rst_n rises, and the fabric side sees that two hclk
+        // edges later
+        settled_ps = 15 * clk_period_ps + 2 * HCLK_PERIOD_PS;
+        drive_ns = clk_period_ns * 0.1;
+        bench_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001);
+        void'(bench_random());
+        $display("run %s seed %0d clk period %0.3f ns", test_name, seed, clk_period_ns);
+        note_group("ahb");
+        note_group("registers");
+        settings_ready = 1'b1;
+        fork
+            begin
+                #(time_limit_ns);
+                fail("watchdog", "simulation time limit");
+                finish_bench();
+            end
+        join_none
+        power_up();
+        run_test();
+        repeat (20) @(posedge clk);
+        finish_bench();
+    end
diff --git a/tb/drava_handshake_force_tb.sv b/tb/drava_handshake_force_tb.sv
new file mode 100644
index 0000000..bf64f1f
--- /dev/null
+++ b/tb/drava_handshake_force_tb.sv
@@ -0,0 +1,218 @@
+`timescale 1ns/1ps
+
+module drava_handshake_force_tb;
+
+    localparam string DEFAULT_TEST = "hresetn_split";
+
+    `include "drava_handshake_common.svh"
+
+    localparam logic [11:0] SPLIT_ENTRY = REG_RECIP + 12'h024;
+
+    // register contents that completed writes allow, with a second value for a write cut by hresetn
+    logic [31:0] model_lambda = 32'h0;
+    logic [31:0] model_dist = 32'h0;
+    logic [31:0] model_recip = 32'h0;
+    logic [31:0] model_status = 32'h0;
+    logic [31:0] cut_value = 32'h0;
+    logic [11:0] cut_address = 12'h000;
+    bit          cut_write = 1'b0;
+    int          cut_writes = 0;
+    int          cut_writes_executed = 0;
+
+    function automatic logic [31:0] register_mask(input logic [11:0] address);
+        case (address)
+            REG_LAMBDA: return 32'h0000_ffff;
+            REG_COL_DIST: return 32'h003f_3f3f;
+            default: return 32'h0000_3fff;
+        endcase
+    endfunction
+
+    task automatic model_write(input logic [11:0] address, input logic [31:0] value);
+        case (address)
+            REG_LAMBDA: model_lambda = value & register_mask(address);
+            REG_COL_DIST: model_dist = value & register_mask(address);
+            SPLIT_ENTRY: model_recip = value & register_mask(address);
+            default: ;
+        endcase
+    endtask
+
+    task automatic split_write(input logic [11:0] address, input logic [31:0] value, input string what);
+        ahb_write(address, value, what);
+        model_write(address, value);
+    endtask
+
+    task automatic split_core_reset();
+        @(posedge clk);
+        #(clk_period_ns * 0.4);
+        rst_n = 1'b0;
+        repeat (5) @(posedge clk);
+        #(drive_ns);
+        rst_n = 1'b1;
+        model_lambda = 32'h0;
+        model_dist = 32'h0;
+        model_recip = 32'h0;
+        model_status = 32'h0;
+
+        // no access until the crossing is out of reset, so that the holding registers keep the write before it
+        #(settled_ps / 1000.0 + 10.0);
+    endtask
+
+    task automatic check_split_register(input logic [11:0] address, inout logic [31:0] model, input bit start_now,
+                                        input string what);
+        logic [31:0] value;
+        logic [31:0] other;
+        int response;
+        longint edge_ps;
+        bit other_allowed;
+        other = cut_value & register_mask(address);
+        other_allowed = cut_write && cut_address == address;
+        ahb_access(1'b0, address, 32'h0, start_now, response, value, edge_ps);
+        if (response != AHB_OKAY) begin
+            fail("registers", $sformatf("%s: read of %h ended %s", what, address, response_name(response)));
+        end else if (value === model || (other_allowed && value === other)) begin
+            pass("registers");
+            if (other_allowed && value === other && other !== model) begin
+                cut_writes_executed++;
+            end
+            model = value;
+        end else if (other_allowed) begin
+            fail("registers", $sformatf("%s: %h reads %h, which no completed write left there (expected %h or %h)",
+                                        what, address, value, model, other));
+        end else begin
+            fail("registers", $sformatf("%s: %h reads %h, which no completed write left there (expected %h)", what,
+                                        address, value, model));
+        end
+    endtask
+
+    // an asynchronous hresetn that falls just before the edge at which the request rises can reach the holding
+    // registers before that edge and the request flop after it. the simulator gives every flop the same hresetn,
+    // so hresetn is driven low just before the edge, where the holding registers load or not as the rtl makes them,
+    // and the request is forced high for one hclk period, as the flop that missed the reset holds it. the holding
+    // registers are never forced, so the same emulation serves any load term that they have. hresetn stays low
+    // through low_edges rising edges of hclk, and the request flop takes the reset at the second.
+    task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] value,
+                              input int low_edges, input string what);
+        int response;
+        logic [31:0] rdata;
+        longint edge_ps;
+        longint phases;
+        bit raising;
+        cut_write = write;
+        cut_address = address;
+        cut_value = value;
+        if (write) begin
+            cut_writes++;
+        end
+        phases = ahb_address_phases;
+        fork
+            ahb_access(write, address, value, 1'b0, response, rdata, edge_ps);
+            begin
+                wait (ahb_address_phases != phases);
+                @(negedge hclk);
+                raising = dut.u_ahb.state === 3'd1 && dut.u_ahb.settled === 1'b1 &&
+                          dut.u_ahb.acknowledge_sync === 1'b0 && dut.u_ahb.core_in_reset === 1'b0;
+                expect_true("bench", raising, $sformatf("%s: no request would rise at the edge after the address phase",
+                                                        what));
+                #(HCLK_PERIOD_PS / 2000.0 - 0.1);
+                hresetn = 1'b0;
+                @(posedge hclk);
+                force dut.u_ahb.request = 1'b1;
+                @(posedge hclk);
+                release dut.u_ahb.request;
+                repeat (low_edges - 2) @(posedge hclk);
+                #(ahb_drive_ns);
+                hresetn = 1'b1;
+            end
+        join
+        expect_true("ahb", response == AHB_ABORTED, $sformatf("%s: ended %s, expected to be cut by hresetn", what,
+                                                              response_name(response)));
+    endtask
+
+    // with start_now the first read is driven at once, in the first hclk cycle after hresetn rises
+    task automatic check_split(input bit start_now, input string what);
+        logic [31:0] value;
+        int response;
+        check_split_register(REG_LAMBDA, model_lambda, start_now, what);
+        check_split_register(REG_COL_DIST, model_dist, 1'b0, what);
+        check_split_register(SPLIT_ENTRY, model_recip, 1'b0, what);
+        ahb_read(REG_STATUS, value, response);
+        expect_true("registers", response == AHB_OKAY && value === model_status,
+                    $sformatf("%s: STATUS %h (%s), expected %h", what, value, response_name(response), model_status));
+        cut_write = 1'b0;
+    endtask
+
+    // a write, a core reset and then an access that hresetn cuts
+    task automatic split_round(input int round, input string written_name, input logic [11:0] written,
+                               input logic [31:0] value, input string cut_name, input bit write,
+                               input logic [11:0] address, input logic [31:0] data, input int low_edges,
+                               output string what);
+        what = $sformatf("round %0d, %s cut after a %s write and a core reset, hresetn low at %0d edges", round,
+                         cut_name, written_name, low_edges);
+        split_write(written, value, what);
+        split_core_reset();
+        cut_access(write, address, data, low_edges, what);
+    endtask
+
+    task automatic hresetn_split_round(input int round, input int kind, input int low_edges);
+        logic [31:0] value;
+        string what;
+        @(posedge hclk);
+        hclk_stretch_ps = longint'(bench_random() % HCLK_PERIOD_PS);
+        value = bench_random();
+        case (kind)
+            0: split_round(round, "LAMBDA", REG_LAMBDA, value, "STATUS read", 1'b0, REG_STATUS, 32'h0, low_edges,
+                           what);
+            1: split_round(round, "COL_DIST", REG_COL_DIST, value, "LAMBDA write", 1'b1, REG_LAMBDA, ~value,
+                           low_edges, what);
+            2: split_round(round, "RECIP", SPLIT_ENTRY, value, "COL_DIST read", 1'b0, REG_COL_DIST, 32'h0, low_edges,
+                           what);
+            3: begin
+                int accepted;
+                int response;
+                logic [31:0] rdata;
+                longint edge_ps;
+                what = $sformatf("round %0d, LAMBDA read cut after a refused RECIP write, hresetn low at %0d edges",
+                                 round, low_edges);
+                results.delete();
+                accepted = jobs_accepted;
+                job_data = absent_job(6'(round));
+                job_valid = 1'b1;
+                wait (jobs_accepted != accepted);
+                ahb_access(1'b1, SPLIT_ENTRY, ~value, 1'b0, response, rdata, edge_ps);
+                expect_true("ahb", response == AHB_ERROR, $sformatf("%s: RECIP write in a job ended %s, expected ERROR",
+                                                                    what, response_name(response)));
+                model_status = 32'h0000_0002;
+                wait_result(6'(round), what);
+                cut_access(1'b0, REG_LAMBDA, 32'h0, low_edges, what);
+            end
+            default: split_round(round, "LAMBDA", REG_LAMBDA, value, "RECIP write", 1'b1, SPLIT_ENTRY, ~value,
+                                 low_edges, what);
+        endcase
+
+        // the cut request can still execute in the core
+        if (low_edges > 2) begin
+            repeat (20) @(posedge hclk);
+        end
+        check_split(low_edges == 2, what);
+    endtask
+
+    task automatic test_hresetn_split();
+        for (int round = 0; round < 16; round++) begin
+            hresetn_split_round(round, round % 4, 3);
+        end
+
+        // two edges, the shortest asynchronous hresetn allowed
+        for (int round = 16; round < 26; round++) begin
+            hresetn_split_round(round, round % 5, 2);
+        end
+        $display("cut writes executed by the core: %0d of %0d", cut_writes_executed, cut_writes);
+    endtask
+
+    task automatic run_test();
+        case (test_name)
+            "hresetn_split": test_hresetn_split();
+            default: fail("bench", $sformatf("unknown test %s", test_name));
+        endcase
+    endtask
+
+endmodule
diff --git a/tb/drava_handshake_tb.sv b/tb/drava_handshake_tb.sv
new file mode 100644
index 0000000..c8ab9d5
--- /dev/null
+++ b/tb/drava_handshake_tb.sv
@@ -0,0 +1,180 @@
+`timescale 1ns/1ps
+
+module drava_handshake_tb;
+
+    localparam string DEFAULT_TEST = "short_reset";
+
+    `include "drava_handshake_common.svh"
+
+    localparam logic [31:0] SWEEP_VALUE = 32'h0000_1234;
+
+    // a word write with its address phase offset_ps after rst_n falls, rst_n low for length_ps from phase_ps after
+    // a clk edge, and a job offered through the reset if with_job is set
+    localparam logic [11:0] RECIP_ENTRY = REG_RECIP + 12'h014;
+
+    int sweep_trials = 0;
+    int sweep_late_writes = 0;
+    int sweep_late_refusals = 0;
+    int sweep_okay = 0;
+
+    task automatic reset_trial(input logic [11:0] address, input longint offset_ps, input longint length_ps,
+                               input longint phase_ps, input bit with_job);
+        longint start_ps;
+        longint fall_ps;
+        longint release_ps;
+        longint address_ps;
+        longint edge_ps;
+        logic [31:0] value;
+        logic [31:0] written;
+        logic [31:0] expected;
+        logic [5:0] tag;
+        int response;
+        bit in_reset;
+        bit after_release;
+        bit refusal_possible;
+        string what;
+
+        @(posedge hclk);
+        start_ps = now_ps();
+        fall_ps = next_clk_rise_ps(start_ps + 22000 + (offset_ps < 0 ? -offset_ps : 0)) + phase_ps;
+        release_ps = fall_ps + length_ps;
+        address_ps = fall_ps + offset_ps;
+        hclk_stretch_ps = (address_ps - start_ps) % HCLK_PERIOD_PS;
+        in_reset = address_ps > fall_ps && address_ps < release_ps;
+        after_release = address_ps > release_ps;
+        written = address[8] ? (SWEEP_VALUE & 32'h0000_3fff) : SWEEP_VALUE;
+        tag = 6'(sweep_trials);
+        what = $sformatf("write to %h %0.3f ns after rst_n fell (%0.3f ns after a clk edge), rst_n low %0.3f ns",
+                         address, offset_ps / 1000.0, phase_ps / 1000.0, length_ps / 1000.0);
+        if (with_job) begin
+            what = {what, ", job offered"};
+        end
+        results.delete();
+        first_cycle_job = 1'b0;
+        fork
+            begin
+                wait_until_ps(fall_ps);
+                rst_n = 1'b0;
+                if (with_job) begin
+                    job_data = absent_job(tag);
+                    job_valid = 1'b1;
+                end
+                wait_until_ps(release_ps);
+                rst_n = 1'b1;
+            end
+            begin
+                wait_until_ps(address_ps - HCLK_PERIOD_PS + longint'(ahb_drive_ns * 1000.0));
+                ahb_access(1'b1, address, SWEEP_VALUE, 1'b1, response, value, edge_ps);
+            end
+        join
+        sweep_trials++;
+        if (edge_ps != address_ps) begin
+            fail("bench", $sformatf("%s: address phase taken at %0.3f ns, planned at %0.3f ns", what, edge_ps / 1000.0,
+                                    address_ps / 1000.0));
+        end
+        expect_true("ahb", response == AHB_OKAY || response == AHB_ERROR,
+                    $sformatf("%s: ended %s", what, response_name(response)));
+        if (in_reset) begin
+            expect_true("ahb", response == AHB_ERROR, $sformatf("%s: ended %s, expected ERROR", what,
+                                                                response_name(response)));
+        end
+        if (address_ps > release_ps + settled_ps) begin
+            expect_true("ahb", response == AHB_OKAY, $sformatf("%s: ended %s, expected OKAY", what,
+                                                               response_name(response)));
+        end
+        if (response == AHB_OKAY) begin
+            sweep_okay++;
+        end
+
+        // read back
+        wait_until_ps(release_ps + 40000);
+        wait_core_visible(what);
+        expected = (response == AHB_OKAY && after_release) ? written : 32'h0;
+        ahb_read(address, value, response);
+        if (response != AHB_OKAY) begin
+            fail("registers", $sformatf("%s: read back ended %s", what, response_name(response)));
+        end else begin
+            if (value !== expected && value === written) begin
+                sweep_late_writes++;
+                $display("late write: %s", what);
+            end
+            expect_true("registers", value === expected, $sformatf("%s: read back %h, expected %h", what, value,
+                                                                  expected));
+        end
+        refusal_possible = with_job && address[8] && after_release;
+        ahb_read(REG_STATUS, value, response);
+        if (response == AHB_OKAY && value[1] === 1'b1 && !refusal_possible) begin
+            sweep_late_refusals++;
+            $display("late refusal: %s", what);
+        end
+        expect_true("registers", response == AHB_OKAY && (value[1] === 1'b0 || refusal_possible),
+                    $sformatf("%s: STATUS %h (%s) after the reset, RECIP_REFUSED expected 0", what, value,
+                              response_name(response)));
+        if (with_job) begin
+            expect_true("jobs", first_cycle_job, $sformatf("%s: job not accepted in the first cycle after the reset",
+                                                           what));
+            wait_result(tag, what);
+            if (!refusal_possible) begin
+                ahb_read_check(REG_STATUS, 32'h0, $sformatf("%s: STATUS after the job", what));
+            end
+            ahb_write(REG_STATUS, 32'h0000_0002, "clear RECIP_REFUSED");
+        end
+    endtask
+
+    task automatic test_short_reset();
+        longint three_edges_ps;
+        longint length_ps;
+        longint phase_ps;
+
+        // the window of the late writes, at five phases of the fall against clk
+        three_edges_ps = 3 * clk_period_ps;
+        for (int l = 0; l < 5; l++) begin
+            for (int f = 0; f < 5; f++) begin
+                for (int o = 0; o <= 30; o++) begin
+                    reset_trial(((o + f) % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, 1000 + o * 100, three_edges_ps + l * 200,
+                                clk_period_ps * (2 * f + 1) / 10, 1'b0);
+                end
+            end
+        end
+
+        // wide sweep, the phase of the fall from the generator
+        for (int l = 0; l < 8; l++) begin
+            for (int o = 0; o <= 46; o++) begin
+                length_ps = 3000 + l * 400;
+                if (length_ps < three_edges_ps) begin
+                    length_ps = three_edges_ps;
+                end
+                phase_ps = 1 + longint'(bench_random() % (clk_period_ps - 1));
+                reset_trial((o % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, -15000 + o * 500, length_ps, phase_ps, 1'b0);
+            end
+        end
+
+        // a job offered through the reset meets the RECIP write of the window
+        for (int l = 0; l < 3; l++) begin
+            for (int f = 0; f < 5; f++) begin
+                length_ps = three_edges_ps + l * 200;
+                for (longint offset_ps = 1000; offset_ps < length_ps; offset_ps += 100) begin
+                    reset_trial(RECIP_ENTRY, offset_ps, length_ps, clk_period_ps * (2 * f + 1) / 10, 1'b1);
+                end
+            end
+        end
+
+        // address phases after the crossing has left reset
+        for (int k = 0; k < 10; k++) begin
+            length_ps = three_edges_ps + k * 137;
+            reset_trial((k % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, length_ps + settled_ps + (k + 1) * 241, length_ps,
+                        clk_period_ps * (2 * k + 1) / 20, 1'b0);
+        end
+
+        $display("short resets: %0d writes, %0d ended OKAY, %0d executed after the reset, %0d refused after the reset",
+                 sweep_trials, sweep_okay, sweep_late_writes, sweep_late_refusals);
+    endtask
+
+    task automatic run_test();
+        case (test_name)
+            "short_reset": test_short_reset();
+            default: fail("bench", $sformatf("unknown test %s", test_name));
+        endcase
+    endtask
+
+endmodule
