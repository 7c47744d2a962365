`define WINDOW bench.dut.u_predictor.u_window_store
`define COLLOCATED bench.dut.u_col_store
`define REGS bench.dut.u_regs
`define COST bench.dut.u_predictor.u_cost
`define BUILDER bench.dut.u_builder
`define SCALER bench.dut.u_scaler

// the builder clock of release 1.2, in front of the gates of the second level
`define BUILDER_OPEN (bench.dut.builder_enable | bench.dut.core_reset)

`define GATE_TOTAL 29

`define GATE_NAMES '{ \
    "window_bank_0", "window_bank_1", "window_bank_2", "window_bank_3", "original_bank", \
    "collocated_bank_0", "collocated_bank_1", "collocated_bank_2", "collocated_bank_3", \
    "recip_table", "register_file", "job_queue", "window_fill_queue", "original_fill_queue", \
    "collocated_fill_queue", "collocated_lane_indices", "collocated_lane_entries", "collocated_macro_pins", \
    "cost_context", "cost_best", "result_queue", \
    "builder_entry_buffer", "item_queue", "scaler_stage_0", "scaler_stage_1", "scaler_stage_2", "scaler_stage_3", \
    "builder", "lanes" \
}

// access or load of each gate, in the order of the names, from signals that release 1.2 has too
// the scaler stages after the first load on every edge in release 1.2, so the valid that travels with each
// stands for its load, and the RECIP table's gate opens on every executed register access
// the RECIP table's own write, which its gate must pass
`define RECIP_WRITE (`REGS.core_reset | (`REGS.claim & `REGS.request_write & (`REGS.request_address[11:8] == 4'h1) \
    & (`REGS.request_address[7:2] != 6'd0) & (`REGS.jobs_open == 3'd0)))

`define GATE_LOADS { \
    `WINDOW.g_bank[0].u_sram.u_macro.ce_in, \
    `WINDOW.g_bank[1].u_sram.u_macro.ce_in, \
    `WINDOW.g_bank[2].u_sram.u_macro.ce_in, \
    `WINDOW.g_bank[3].u_sram.u_macro.ce_in, \
    `WINDOW.u_original_sram.u_macro.ce_in, \
    `COLLOCATED.macro[0].u_sram.u_macro.ce_in, \
    `COLLOCATED.macro[1].u_sram.u_macro.ce_in, \
    `COLLOCATED.macro[2].u_sram.u_macro.ce_in, \
    `COLLOCATED.macro[3].u_sram.u_macro.ce_in, \
    `REGS.core_reset | `REGS.claim, \
    `REGS.core_reset | `REGS.claim | `REGS.job_done, \
    bench.dut.u_jobs.in_valid & bench.dut.u_jobs.in_ready, \
    `WINDOW.u_window_fifo.in_valid & `WINDOW.u_window_fifo.in_ready, \
    `WINDOW.u_original_fifo.in_valid & `WINDOW.u_original_fifo.in_ready, \
    `COLLOCATED.u_fill.in_valid & `COLLOCATED.u_fill.in_ready, \
    `COLLOCATED.group_valid & `COLLOCATED.group_ready, \
    |`COLLOCATED.served_read, \
    (`COLLOCATED.pending != 8'd0) | (`COLLOCATED.u_fill.out_valid & `COLLOCATED.u_fill.out_ready), \
    `COST.job_fire, \
    `COST.core_reset | `COST.end_pipe[1] | `COST.last_pipe[1], \
    `COST.u_result_fifo.in_valid & `COST.u_result_fifo.in_ready, \
    `BUILDER_OPEN & `BUILDER.entry_valid & `BUILDER.entry_ready, \
    `BUILDER_OPEN & `BUILDER.u_items.in_valid & `BUILDER.u_items.in_ready, \
    `BUILDER_OPEN & `SCALER.in_valid, \
    `BUILDER_OPEN & `SCALER.valid_stage[0], \
    `BUILDER_OPEN & `SCALER.valid_stage[1], \
    `BUILDER_OPEN & `SCALER.valid_stage[2], \
    `BUILDER_OPEN, \
    bench.dut.core_reset | bench.dut.u_predictor.u_sequencer.busy | bench.dut.u_predictor.u_satd.busy \
}
