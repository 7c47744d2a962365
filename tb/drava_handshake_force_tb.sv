`timescale 1ns/1ps

module drava_handshake_force_tb;

    localparam string DEFAULT_TEST = "hresetn_split";

    `include "drava_handshake_common.svh"

    localparam logic [11:0] SPLIT_ENTRY = REG_RECIP + 12'h024;

    // register contents that completed writes allow, with a second value for a write cut by hresetn
    logic [31:0] model_lambda = 32'h0;
    logic [31:0] model_dist = 32'h0;
    logic [31:0] model_recip = 32'h0;
    logic [31:0] model_status = 32'h0;
    logic [31:0] cut_value = 32'h0;
    logic [11:0] cut_address = 12'h000;
    bit          cut_write = 1'b0;
    int          cut_writes = 0;
    int          cut_writes_executed = 0;

    function automatic logic [31:0] register_mask(input logic [11:0] address);
        case (address)
            REG_LAMBDA: return 32'h0000_ffff;
            REG_COL_DIST: return 32'h003f_3f3f;
            default: return 32'h0000_3fff;
        endcase
    endfunction

    task automatic model_write(input logic [11:0] address, input logic [31:0] value);
        case (address)
            REG_LAMBDA: model_lambda = value & register_mask(address);
            REG_COL_DIST: model_dist = value & register_mask(address);
            SPLIT_ENTRY: model_recip = value & register_mask(address);
            default: ;
        endcase
    endtask

    task automatic split_write(input logic [11:0] address, input logic [31:0] value, input string what);
        ahb_write(address, value, what);
        model_write(address, value);
    endtask

    task automatic split_core_reset();
        @(posedge clk);
        #(clk_period_ns * 0.4);
        rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #(drive_ns);
        rst_n = 1'b1;
        model_lambda = 32'h0;
        model_dist = 32'h0;
        model_recip = 32'h0;
        model_status = 32'h0;

        // no access until the crossing is out of reset, so that the holding registers keep the write before it
        #(settled_ps / 1000.0 + 10.0);
    endtask

    task automatic check_split_register(input logic [11:0] address, inout logic [31:0] model, input bit start_now,
                                        input string what);
        logic [31:0] value;
        logic [31:0] other;
        int response;
        longint edge_ps;
        bit other_allowed;
        other = cut_value & register_mask(address);
        other_allowed = cut_write && cut_address == address;
        ahb_access(1'b0, address, 32'h0, start_now, response, value, edge_ps);
        if (response != AHB_OKAY) begin
            fail("registers", $sformatf("%s: read of %h ended %s", what, address, response_name(response)));
        end else if (value === model || (other_allowed && value === other)) begin
            pass("registers");
            if (other_allowed && value === other && other !== model) begin
                cut_writes_executed++;
            end
            model = value;
        end else if (other_allowed) begin
            fail("registers", $sformatf("%s: %h reads %h, which no completed write left there (expected %h or %h)",
                                        what, address, value, model, other));
        end else begin
            fail("registers", $sformatf("%s: %h reads %h, which no completed write left there (expected %h)", what,
                                        address, value, model));
        end
    endtask

    // an asynchronous hresetn that falls just before the edge at which the request rises can reach the holding
    // registers before that edge and the request flop after it. the simulator gives every flop the same hresetn,
    // so hresetn is driven low just before the edge, where the holding registers load or not as the rtl makes them,
    // and the request is forced high for one hclk period, as the flop that missed the reset holds it. the holding
    // registers are never forced, so the same emulation serves any load term that they have. hresetn stays low
    // through low_edges rising edges of hclk, and the request flop takes the reset at the second.
    task automatic cut_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                              input int low_edges, input string what);
        int response;
        logic [31:0] rdata;
        longint edge_ps;
        longint phases;
        bit raising;
        cut_write = write;
        cut_address = address;
        cut_value = value;
        if (write) begin
            cut_writes++;
        end
        phases = ahb_address_phases;
        fork
            ahb_access(write, address, value, 1'b0, response, rdata, edge_ps);
            begin
                wait (ahb_address_phases != phases);
                @(negedge hclk);
                raising = dut.u_ahb.state === 3'd1 && dut.u_ahb.settled === 1'b1 &&
                          dut.u_ahb.acknowledge_sync === 1'b0 && dut.u_ahb.core_in_reset === 1'b0;
                expect_true("bench", raising, $sformatf("%s: no request would rise at the edge after the address phase",
                                                        what));
                #(HCLK_PERIOD_PS / 2000.0 - 0.1);
                hresetn = 1'b0;
                @(posedge hclk);
                force dut.u_ahb.request = 1'b1;
                @(posedge hclk);
                release dut.u_ahb.request;
                repeat (low_edges - 2) @(posedge hclk);
                #(ahb_drive_ns);
                hresetn = 1'b1;
            end
        join
        expect_true("ahb", response == AHB_ABORTED, $sformatf("%s: ended %s, expected to be cut by hresetn", what,
                                                              response_name(response)));
    endtask

    // with start_now the first read is driven at once, in the first hclk cycle after hresetn rises
    task automatic check_split(input bit start_now, input string what);
        logic [31:0] value;
        int response;
        check_split_register(REG_LAMBDA, model_lambda, start_now, what);
        check_split_register(REG_COL_DIST, model_dist, 1'b0, what);
        check_split_register(SPLIT_ENTRY, model_recip, 1'b0, what);
        ahb_read(REG_STATUS, value, response);
        expect_true("registers", response == AHB_OKAY && value === model_status,
                    $sformatf("%s: STATUS %h (%s), expected %h", what, value, response_name(response), model_status));
        cut_write = 1'b0;
    endtask

    // a write, a core reset and then an access that hresetn cuts
    task automatic split_round(input int round, input string written_name, input logic [11:0] written,
                               input logic [31:0] value, input string cut_name, input bit write,
                               input logic [11:0] address, input logic [31:0] data, input int low_edges,
                               output string what);
        what = $sformatf("round %0d, %s cut after a %s write and a core reset, hresetn low at %0d edges", round,
                         cut_name, written_name, low_edges);
        split_write(written, value, what);
        split_core_reset();
        cut_access(write, address, data, low_edges, what);
    endtask

    task automatic hresetn_split_round(input int round, input int kind, input int low_edges);
        logic [31:0] value;
        string what;
        @(posedge hclk);
        hclk_stretch_ps = longint'(bench_random() % HCLK_PERIOD_PS);
        value = bench_random();
        case (kind)
            0: split_round(round, "LAMBDA", REG_LAMBDA, value, "STATUS read", 1'b0, REG_STATUS, 32'h0, low_edges,
                           what);
            1: split_round(round, "COL_DIST", REG_COL_DIST, value, "LAMBDA write", 1'b1, REG_LAMBDA, ~value,
                           low_edges, what);
            2: split_round(round, "RECIP", SPLIT_ENTRY, value, "COL_DIST read", 1'b0, REG_COL_DIST, 32'h0, low_edges,
                           what);
            3: begin
                int accepted;
                int response;
                logic [31:0] rdata;
                longint edge_ps;
                what = $sformatf("round %0d, LAMBDA read cut after a refused RECIP write, hresetn low at %0d edges",
                                 round, low_edges);
                results.delete();
                accepted = jobs_accepted;
                job_data = absent_job(6'(round));
                job_valid = 1'b1;
                wait (jobs_accepted != accepted);
                ahb_access(1'b1, SPLIT_ENTRY, ~value, 1'b0, response, rdata, edge_ps);
                expect_true("ahb", response == AHB_ERROR, $sformatf("%s: RECIP write in a job ended %s, expected ERROR",
                                                                    what, response_name(response)));
                model_status = 32'h0000_0002;
                wait_result(6'(round), what);
                cut_access(1'b0, REG_LAMBDA, 32'h0, low_edges, what);
            end
            default: split_round(round, "LAMBDA", REG_LAMBDA, value, "RECIP write", 1'b1, SPLIT_ENTRY, ~value,
                                 low_edges, what);
        endcase

        // the cut request can still execute in the core
        if (low_edges > 2) begin
            repeat (20) @(posedge hclk);
        end
        check_split(low_edges == 2, what);
    endtask

    task automatic test_hresetn_split();
        for (int round = 0; round < 16; round++) begin
            hresetn_split_round(round, round % 4, 3);
        end

        // two edges, the shortest asynchronous hresetn allowed
        for (int round = 16; round < 26; round++) begin
            hresetn_split_round(round, round % 5, 2);
        end
        $display("cut writes executed by the core: %0d of %0d", cut_writes_executed, cut_writes);
    endtask

    task automatic run_test();
        case (test_name)
            "hresetn_split": test_hresetn_split();
            default: fail("bench", $sformatf("unknown test %s", test_name));
        endcase
    endtask

endmodule
