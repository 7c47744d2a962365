`timescale 1ns/1ps

module drava_handshake_tb;

    localparam string DEFAULT_TEST = "short_reset";

    `include "drava_handshake_common.svh"

    localparam logic [31:0] SWEEP_VALUE = 32'h0000_1234;

    // a word write with its address phase offset_ps after rst_n falls, rst_n low for length_ps from phase_ps after
    // a clk edge, and a job offered through the reset if with_job is set
    localparam logic [11:0] RECIP_ENTRY = REG_RECIP + 12'h014;

    int sweep_trials = 0;
    int sweep_late_writes = 0;
    int sweep_late_refusals = 0;
    int sweep_okay = 0;

    task automatic reset_trial(input logic [11:0] address, input longint offset_ps, input longint length_ps,
                               input longint phase_ps, input bit with_job);
        longint start_ps;
        longint fall_ps;
        longint release_ps;
        longint address_ps;
        longint edge_ps;
        logic [31:0] value;
        logic [31:0] written;
        logic [31:0] expected;
        logic [5:0] tag;
        int response;
        bit in_reset;
        bit after_release;
        bit refusal_possible;
        string what;

        @(posedge hclk);
        start_ps = now_ps();
        fall_ps = next_clk_rise_ps(start_ps + 22000 + (offset_ps < 0 ? -offset_ps : 0)) + phase_ps;
        release_ps = fall_ps + length_ps;
        address_ps = fall_ps + offset_ps;
        hclk_stretch_ps = (address_ps - start_ps) % HCLK_PERIOD_PS;
        in_reset = address_ps > fall_ps && address_ps < release_ps;
        after_release = address_ps > release_ps;
        written = address[8] ? (SWEEP_VALUE & 32'h0000_3fff) : SWEEP_VALUE;
        tag = 6'(sweep_trials);
        what = $sformatf("write to %h %0.3f ns after rst_n fell (%0.3f ns after a clk edge), rst_n low %0.3f ns",
                         address, offset_ps / 1000.0, phase_ps / 1000.0, length_ps / 1000.0);
        if (with_job) begin
            what = {what, ", job offered"};
        end
        results.delete();
        first_cycle_job = 1'b0;
        fork
            begin
                wait_until_ps(fall_ps);
                rst_n = 1'b0;
                if (with_job) begin
                    job_data = absent_job(tag);
                    job_valid = 1'b1;
                end
                wait_until_ps(release_ps);
                rst_n = 1'b1;
            end
            begin
                wait_until_ps(address_ps - HCLK_PERIOD_PS + longint'(ahb_drive_ns * 1000.0));
                ahb_access(1'b1, address, SWEEP_VALUE, 1'b1, response, value, edge_ps);
            end
        join
        sweep_trials++;
        if (edge_ps != address_ps) begin
            fail("bench", $sformatf("%s: address phase taken at %0.3f ns, planned at %0.3f ns", what, edge_ps / 1000.0,
                                    address_ps / 1000.0));
        end
        expect_true("ahb", response == AHB_OKAY || response == AHB_ERROR,
                    $sformatf("%s: ended %s", what, response_name(response)));
        if (in_reset) begin
            expect_true("ahb", response == AHB_ERROR, $sformatf("%s: ended %s, expected ERROR", what,
                                                                response_name(response)));
        end
        if (address_ps > release_ps + settled_ps) begin
            expect_true("ahb", response == AHB_OKAY, $sformatf("%s: ended %s, expected OKAY", what,
                                                               response_name(response)));
        end
        if (response == AHB_OKAY) begin
            sweep_okay++;
        end

        // read back
        wait_until_ps(release_ps + 40000);
        wait_core_visible(what);
        expected = (response == AHB_OKAY && after_release) ? written : 32'h0;
        ahb_read(address, value, response);
        if (response != AHB_OKAY) begin
            fail("registers", $sformatf("%s: read back ended %s", what, response_name(response)));
        end else begin
            if (value !== expected && value === written) begin
                sweep_late_writes++;
                $display("late write: %s", what);
            end
            expect_true("registers", value === expected, $sformatf("%s: read back %h, expected %h", what, value,
                                                                  expected));
        end
        refusal_possible = with_job && address[8] && after_release;
        ahb_read(REG_STATUS, value, response);
        if (response == AHB_OKAY && value[1] === 1'b1 && !refusal_possible) begin
            sweep_late_refusals++;
            $display("late refusal: %s", what);
        end
        expect_true("registers", response == AHB_OKAY && (value[1] === 1'b0 || refusal_possible),
                    $sformatf("%s: STATUS %h (%s) after the reset, RECIP_REFUSED expected 0", what, value,
                              response_name(response)));
        if (with_job) begin
            expect_true("jobs", first_cycle_job, $sformatf("%s: job not accepted in the first cycle after the reset",
                                                           what));
            wait_result(tag, what);
            if (!refusal_possible) begin
                ahb_read_check(REG_STATUS, 32'h0, $sformatf("%s: STATUS after the job", what));
            end
            ahb_write(REG_STATUS, 32'h0000_0002, "clear RECIP_REFUSED");
        end
    endtask

    task automatic test_short_reset();
        longint three_edges_ps;
        longint length_ps;
        longint phase_ps;

        // the window of the late writes, at five phases of the fall against clk
        three_edges_ps = 3 * clk_period_ps;
        for (int l = 0; l < 5; l++) begin
            for (int f = 0; f < 5; f++) begin
                for (int o = 0; o <= 30; o++) begin
                    reset_trial(((o + f) % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, 1000 + o * 100, three_edges_ps + l * 200,
                                clk_period_ps * (2 * f + 1) / 10, 1'b0);
                end
            end
        end

        // wide sweep, the phase of the fall from the generator
        for (int l = 0; l < 8; l++) begin
            for (int o = 0; o <= 46; o++) begin
                length_ps = 3000 + l * 400;
                if (length_ps < three_edges_ps) begin
                    length_ps = three_edges_ps;
                end
                phase_ps = 1 + longint'(bench_random() % (clk_period_ps - 1));
                reset_trial((o % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, -15000 + o * 500, length_ps, phase_ps, 1'b0);
            end
        end

        // a job offered through the reset meets the RECIP write of the window
        for (int l = 0; l < 3; l++) begin
            for (int f = 0; f < 5; f++) begin
                length_ps = three_edges_ps + l * 200;
                for (longint offset_ps = 1000; offset_ps < length_ps; offset_ps += 100) begin
                    reset_trial(RECIP_ENTRY, offset_ps, length_ps, clk_period_ps * (2 * f + 1) / 10, 1'b1);
                end
            end
        end

        // address phases after the crossing has left reset
        for (int k = 0; k < 10; k++) begin
            length_ps = three_edges_ps + k * 137;
            reset_trial((k % 2 == 0) ? REG_LAMBDA : RECIP_ENTRY, length_ps + settled_ps + (k + 1) * 241, length_ps,
                        clk_period_ps * (2 * k + 1) / 20, 1'b0);
        end

        $display("short resets: %0d writes, %0d ended OKAY, %0d executed after the reset, %0d refused after the reset",
                 sweep_trials, sweep_okay, sweep_late_writes, sweep_late_refusals);
    endtask

    task automatic run_test();
        case (test_name)
            "short_reset": test_short_reset();
            default: fail("bench", $sformatf("unknown test %s", test_name));
        endcase
    endtask

endmodule
