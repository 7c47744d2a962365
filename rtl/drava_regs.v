module drava_regs (
    input             clk,
    input             core_reset,
    input             crossing_reset,
`ifdef DRAVA_LOW_POWER
    input             scan_en,
`endif

    input             request,
    input      [11:0] request_address,
    input             request_write,
    input      [31:0] request_wdata,
    output reg        acknowledge,
    output reg [31:0] response_rdata,
    output reg        response_error,

    output            claim_next,
    input             job_accept,
    input             job_done,
    input             fetch_conflict,

    output     [15:0] lambda,
    output     [17:0] col_dist,
    input      [5:0]  recip_index,
    output     [13:0] recip_value
);

    // request synchronizer and arming after reset
    wire request_sync;
    reg  armed;

    drava_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    always @(posedge clk) begin
        if (crossing_reset) begin
            armed <= 1'b0;
        end else if (~request_sync) begin
            armed <= 1'b1;
        end
    end

    // an access is claimed one cycle before it executes, so the top can hold job_ready low in the execute cycle
    reg  claim;
    wire execute;

    assign claim_next = request_sync & armed & ~acknowledge & ~claim;
    assign execute = claim;

    always @(posedge clk) begin
        if (core_reset) begin
            claim <= 1'b0;
        end else begin
            claim <= claim_next;
        end
    end

    always @(posedge clk) begin
        if (core_reset) begin
            acknowledge <= 1'b0;
        end else if (execute) begin
            acknowledge <= 1'b1;
        end else if (~request_sync) begin
            acknowledge <= 1'b0;
        end
    end

`ifdef DRAVA_LOW_POWER
    // gate of the job count, register writes and responses
    wire register_clk;

    drava_clock_gate u_register_gate (
        .clk       (clk),
        .enable    (core_reset | execute | job_done),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
    );

`endif
    // job accounting
    reg [2:0]  jobs_open;
    reg [31:0] job_count;
    wire       busy;

    assign busy = (jobs_open != 3'd0);

    always @(posedge clk) begin
        if (core_reset) begin
            jobs_open <= 3'd0;
        end else begin
            jobs_open <= jobs_open + {2'd0, job_accept} - {2'd0, job_done};
        end
    end

`ifdef DRAVA_LOW_POWER
    always @(posedge register_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (core_reset) begin
            job_count <= 32'd0;
        end else if (job_done) begin
            job_count <= job_count + 32'd1;
        end
    end

    // job statistics, wrapping
    reg [31:0] busy_cycles;
    reg [31:0] conflict_cycles;

    always @(posedge clk) begin
        if (core_reset) begin
            busy_cycles <= 32'd0;
            conflict_cycles <= 32'd0;
        end else begin
            busy_cycles <= busy_cycles + {31'd0, busy};
            conflict_cycles <= conflict_cycles + {31'd0, fetch_conflict};
        end
    end

    // address decode
    wire select_status;
    wire select_count;
    wire select_lambda;
    wire select_dist;
    wire select_busy_cycles;
    wire select_conflict_cycles;
    wire select_recip;
    wire [5:0] recip_slot;
    wire write_recip;
    wire recip_refused;

    assign select_status = (request_address[11:2] == 10'h000);
    assign select_count = (request_address[11:2] == 10'h001);
    assign select_lambda = (request_address[11:2] == 10'h002);
    assign select_dist = (request_address[11:2] == 10'h003);
    assign select_busy_cycles = (request_address[11:2] == 10'h004);
    assign select_conflict_cycles = (request_address[11:2] == 10'h005);
    assign select_recip = (request_address[11:8] == 4'h1);
    assign recip_slot = request_address[7:2];
    assign write_recip = execute & request_write & select_recip & (recip_slot != 6'd0);
    assign recip_refused = busy;

    // register file
    reg [15:0] lambda_value;
    reg [5:0]  dist1;
    reg [5:0]  dist2;
    reg [5:0]  dist3;
    reg [13:0] recip [1:63];

`ifdef DRAVA_LOW_POWER
    // the table's gate opens on every executed access, not on its decoded write, so that no path from the held
    // address and data of the fabric side reaches a gate enable
    wire recip_clk;

    drava_clock_gate u_recip_gate (
        .clk       (clk),
        .enable    (core_reset | execute),
        .scan_en   (scan_en),
        .gated_clk (recip_clk)
    );

    always @(posedge register_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (core_reset) begin
            lambda_value <= 16'd0;
            dist1 <= 6'd0;
            dist2 <= 6'd0;
            dist3 <= 6'd0;
        end else if (execute & request_write) begin
            if (select_lambda) begin
                lambda_value <= request_wdata[15:0];
            end
            if (select_dist) begin
                dist1 <= request_wdata[5:0];
                dist2 <= request_wdata[13:8];
                dist3 <= request_wdata[21:16];
            end
        end
    end

    genvar d;
    generate
        for (d = 1; d < 64; d = d + 1) begin : table_entry
`ifdef DRAVA_LOW_POWER
            always @(posedge recip_clk) begin
`else
            always @(posedge clk) begin
`endif
                if (core_reset) begin
                    recip[d] <= 14'd0;
                end else if (write_recip & ~recip_refused & (recip_slot == d)) begin
                    recip[d] <= request_wdata[13:0];
                end
            end
        end
    endgenerate

    // refused table write, sticky until a core reset or a one written to its status bit
    reg  recip_refused_flag;
    wire clear_recip_refused;

    assign clear_recip_refused = execute & request_write & select_status & request_wdata[1];

    always @(posedge clk) begin
        if (core_reset) begin
            recip_refused_flag <= 1'b0;
        end else if (write_recip & recip_refused) begin
            recip_refused_flag <= 1'b1;
        end else if (clear_recip_refused) begin
            recip_refused_flag <= 1'b0;
        end
    end

    assign lambda = lambda_value;
    assign col_dist = {dist3, dist2, dist1};

    // table read ports, entry 0 reads zero
    wire [13:0] recip_table [0:63];
    wire [13:0] recip_read;

    assign recip_table[0] = 14'd0;

    generate
        for (d = 1; d < 64; d = d + 1) begin : table_read
            assign recip_table[d] = recip[d];
        end
    endgenerate

    assign recip_value = recip_table[recip_index];
    assign recip_read = recip_table[recip_slot];

    // response holding register, loaded with the acknowledge
    wire [31:0] read_data;

    assign read_data = select_status ? {30'd0, recip_refused_flag, busy}
                     : select_count ? job_count
                     : select_lambda ? {16'd0, lambda_value}
                     : select_dist ? {10'd0, dist3, 2'd0, dist2, 2'd0, dist1}
                     : select_busy_cycles ? busy_cycles
                     : select_conflict_cycles ? conflict_cycles
                     : select_recip ? {18'd0, recip_read}
                     : 32'd0;

`ifdef DRAVA_LOW_POWER
    always @(posedge register_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (execute) begin
            response_rdata <= read_data;
            response_error <= write_recip & recip_refused;
        end
    end

endmodule
