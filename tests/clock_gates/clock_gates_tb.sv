`timescale 1ns/1ps

`define GATE_WRITING(index, gated_net, closed_in_reset, write_term) \
    gate_monitor #(.NAME(GATE_NAMES[index]), .CLOSED_IN_RESET(closed_in_reset)) u_gate_``index ( \
        .sample     (bench.clk_sample), \
        .core_reset (bench.dut.core_reset), \
        .gated_clk  (gated_net), \
        .load       (gate_loads[index]), \
        .write      (write_term), \
        .pulses     (pulses[index]), \
        .loads      (loads[index]), \
        .cycles     (cycles[index]) \
    );

`define GATE(index, gated_net, closed_in_reset) `GATE_WRITING(index, gated_net, closed_in_reset, gate_loads[index])

module gate_monitor #(
    parameter string NAME = "",
    parameter bit    CLOSED_IN_RESET = 1'b1
) (
    input  logic   sample,
    input  logic   core_reset,
    input  logic   gated_clk,
    input  logic   load,
    input  logic   write,
    output longint pulses,
    output longint loads,
    output longint cycles
);

    longint samples = 0;
    int     edges = 0;
    int     unknown_edges = 0;
    logic   expected = 1'b0;
    logic   written = 1'b0;
    logic   reset_before = 1'b0;
    logic   reset_now = 1'b0;
    bit     reset_seen = 1'b0;
    bit     armed = 1'b0;

    initial begin
        pulses = 0;
        loads = 0;
        cycles = 0;
    end

    always @(posedge gated_clk) begin
        if (gated_clk === 1'b1) begin
            edges++;
        end else begin
            unknown_edges++;
        end
    end

    // the gate latched its enable before the edge, so the load is taken at the bench's sample 5 ps ahead of it
    // and compared with the pulses at the next sample; edges are numbered as in the output trace, and checks
    // start one edge after the first core reset edge, when every register with a reset is known
    always @(posedge sample) begin
        samples++;
        if (armed) begin
            cycles++;
            pulses += edges;
            if (expected === 1'b1) begin
                loads++;
            end
            if ($isunknown(expected) || unknown_edges != 0 || edges != ((expected === 1'b1) ? 1 : 0)) begin
                clock_gates_tb.mismatch(NAME, samples - 1, expected, edges, unknown_edges);
            end
            if (written !== 1'b0 && edges == 0) begin
                clock_gates_tb.missed_write(NAME, samples - 1, written);
            end

            // a gate without a reset term is closed from the second cycle of a core reset on
            if (CLOSED_IN_RESET && reset_before === 1'b1 && reset_now === 1'b1 && edges + unknown_edges != 0) begin
                clock_gates_tb.open_in_reset(NAME, samples - 1);
            end
        end
        armed = reset_seen;
        if (core_reset === 1'b1) begin
            reset_seen = 1'b1;
        end
        reset_before = reset_now;
        reset_now = core_reset;
        expected = load;
        written = write;
        edges = 0;
        unknown_edges = 0;
    end

endmodule

module clock_gates_tb;

    localparam int GATES = `GATE_TOTAL;
    localparam string GATE_NAMES [GATES] = `GATE_NAMES;

    wire [0:GATES-1] gate_loads = `GATE_LOADS;
    longint          pulses [GATES];
    longint          loads [GATES];
    longint          cycles [GATES];
    int              mismatches = 0;

    drava_tb bench ();

    output_trace u_trace (
        .clk_sample    (bench.clk_sample),
        .hclk_sample   (bench.hclk_sample),
        .job_ready     (bench.dut.job_ready),
        .col_ready     (bench.dut.col_ready),
        .win_ready     (bench.dut.win_ready),
        .org_ready     (bench.dut.org_ready),
        .res_valid     (bench.dut.res_valid),
        .res_data      (bench.dut.res_data),
        .ahb_hreadyout (bench.dut.ahb_hreadyout),
        .ahb_hresp     (bench.dut.ahb_hresp),
        .ahb_hrdata    (bench.dut.ahb_hrdata),
        .scan_out      (bench.dut.scan_out),
        .gate_loads    (gate_loads)
    );

    // a dump of the design's scopes, in which every clock gate of the build can be counted
    string scope_path;

    initial begin
        if ($value$plusargs("scopes=%s", scope_path)) begin
            $dumpfile(scope_path);
            $dumpvars(0, bench.dut);
            #1 $dumpoff;
        end
    end

    function automatic void report(input string message);
        if (mismatches == 0) begin
            $error("first clock gate mismatch, %s", message);
        end
        mismatches++;
        bench.fail("clock gates", message);
    endfunction

    function automatic void mismatch(input string gate, input longint edge_number, input logic load, input int pulses,
                                     input int unknown_pulses);
        report($sformatf("gate %s at clk edge %0d: load %b, %0d pulses, %0d unknown", gate, edge_number, load, pulses,
                         unknown_pulses));
    endfunction

    function automatic void missed_write(input string gate, input longint edge_number, input logic write);
        report($sformatf("gate %s at clk edge %0d: write %b without a pulse", gate, edge_number, write));
    endfunction

    function automatic void open_in_reset(input string gate, input longint edge_number);
        report($sformatf("gate %s at clk edge %0d: open in the second cycle of a core reset or later", gate,
                         edge_number));
    endfunction

    // sram banks, at the macro's clock pin
    `GATE(0, `WINDOW.g_bank[0].u_sram.u_macro.clk, 1)
    `GATE(1, `WINDOW.g_bank[1].u_sram.u_macro.clk, 1)
    `GATE(2, `WINDOW.g_bank[2].u_sram.u_macro.clk, 1)
    `GATE(3, `WINDOW.g_bank[3].u_sram.u_macro.clk, 1)
    `GATE(4, `WINDOW.u_original_sram.u_macro.clk, 1)
    `GATE(5, `COLLOCATED.macro[0].u_sram.u_macro.clk, 1)
    `GATE(6, `COLLOCATED.macro[1].u_sram.u_macro.clk, 1)
    `GATE(7, `COLLOCATED.macro[2].u_sram.u_macro.clk, 1)
    `GATE(8, `COLLOCATED.macro[3].u_sram.u_macro.clk, 1)

    // register arrays, at the gate's output; those with a reset have core_reset in the enable
    `GATE_WRITING(9, `REGS.u_recip_gate.gated_clk, 0, `RECIP_WRITE)
    `GATE(10, `REGS.u_register_gate.gated_clk, 0)
    `GATE(11, bench.dut.u_jobs.g_entry_gate.u_entry_gate.gated_clk, 1)
    `GATE(12, `WINDOW.u_window_fifo.g_entry_gate.u_entry_gate.gated_clk, 1)
    `GATE(13, `WINDOW.u_original_fifo.g_entry_gate.u_entry_gate.gated_clk, 1)
    `GATE(14, `COLLOCATED.u_fill.g_entry_gate.u_entry_gate.gated_clk, 1)
    `GATE(15, `COLLOCATED.u_index_gate.gated_clk, 1)
    `GATE(16, `COLLOCATED.u_entry_gate.gated_clk, 1)
    `GATE(17, `COLLOCATED.u_pins_gate.gated_clk, 1)
    `GATE(18, `COST.u_context_gate.gated_clk, 1)
    `GATE(19, `COST.u_best_gate.gated_clk, 0)
    `GATE(20, `COST.u_result_fifo.g_entry_gate.u_entry_gate.gated_clk, 1)

    // behind the builder gate
    `GATE(21, `BUILDER.u_buffer_gate.gated_clk, 1)
    `GATE(22, `BUILDER.u_items.g_entry_gate.u_entry_gate.gated_clk, 1)
    `GATE(23, `SCALER.g_stage[0].u_stage_gate.gated_clk, 1)
    `GATE(24, `SCALER.g_stage[1].u_stage_gate.gated_clk, 1)
    `GATE(25, `SCALER.g_stage[2].u_stage_gate.gated_clk, 1)
    `GATE(26, `SCALER.g_stage[3].u_stage_gate.gated_clk, 1)

    // the two gates of release 1.2
    `GATE(27, bench.dut.u_builder_gate.gated_clk, 0)
    `GATE(28, bench.dut.u_predictor.u_lane_gate.gated_clk, 0)

    final begin
        longint bench_failures;
        bit     passed;

        bench_failures = 0;
        foreach (bench.group_names[i]) begin
            bench_failures += bench.group_fail[bench.group_names[i]];
        end
        passed = bench.finished && (bench.group_names.size() != 0) && (bench_failures == 0) && (mismatches == 0);

        for (int i = 0; i < GATES; i++) begin
            $display("GATE %s pulses %0d accesses %0d cycles %0d", GATE_NAMES[i], pulses[i], loads[i], cycles[i]);
            if (cycles[i] == 0) begin
                $error("clock gate %s was never checked", GATE_NAMES[i]);
                passed = 1'b0;
            end
            if (pulses[i] != loads[i]) begin
                passed = 1'b0;
            end
        end
        if (passed) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
    end

endmodule
