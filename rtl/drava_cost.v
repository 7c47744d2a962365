module drava_cost (
    input         clk,
    input         core_reset,
`ifdef DRAVA_LOW_POWER
    input         scan_en,
`endif

    input         job_fire,
    input         job_parity,
    input  [5:0]  job_tag,
    input  [15:0] job_lambda,
    input         job_both_valid,
    output        slot_free,

    input         cost_end,
    input         cost_last,
    input         cost_temporal,
    input  [5:0]  cost_candidate,
    input         cost_no_temporal,
    input         cost_job,
    input  [22:0] total,

    output        result_valid,
    input         result_ready,
    output [63:0] result_data,
    output        job_done
);

    // job context, indexed by job parity
    reg [5:0]  context_tag [0:1];
    reg [16:0] context_rate [0:1];

`ifdef DRAVA_LOW_POWER
    wire context_clk;

    drava_clock_gate u_context_gate (
        .clk       (clk),
        .enable    (job_fire),
        .scan_en   (scan_en),
        .gated_clk (context_clk)
    );

    always @(posedge context_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (job_fire) begin
            context_tag[~job_parity] <= job_tag;
            context_rate[~job_parity] <= {job_both_valid, job_lambda};
        end
    end

    // c15 index bits and rate
    wire [16:0] rate_context = context_rate[cost_job];
    wire [5:0]  umve_offset = (cost_candidate >= 6'd20) ? cost_candidate - 6'd20 : cost_candidate;
    wire [2:0]  umve_unary = (umve_offset < 6'd4) ? 3'd1 : (umve_offset < 6'd8) ? 3'd2 : (umve_offset < 6'd12) ? 3'd3 : 3'd4;
    wire [2:0]  temporal_unary = (cost_candidate == 6'd4) ? 3'd4 : cost_candidate[2:0] + 3'd1;
    wire [2:0]  index_bits = cost_temporal ? temporal_unary : umve_unary + 3'd2 + {2'd0, rate_context[16]};
    wire [18:0] rate_product = rate_context[15:0] * index_bits;

    reg [14:0] rate;

    always @(posedge clk) begin
        rate <= rate_product[18:4];
    end

    // tag pipeline, c16 and c17
    reg [1:0]  end_pipe;
    reg [1:0]  last_pipe;
    reg [1:0]  temporal_pipe;
    reg [11:0] candidate_pipe;
    reg [1:0]  no_temporal_pipe;
    reg [1:0]  job_pipe;

    always @(posedge clk) begin
        if (core_reset) begin
            end_pipe <= 2'd0;
            last_pipe <= 2'd0;
        end else begin
            end_pipe <= {end_pipe[0], cost_end};
            last_pipe <= {last_pipe[0], cost_last};
        end
    end

    always @(posedge clk) begin
        temporal_pipe <= {temporal_pipe[0], cost_temporal};
        candidate_pipe <= {candidate_pipe[5:0], cost_candidate};
        no_temporal_pipe <= {no_temporal_pipe[0], cost_no_temporal};
        job_pipe <= {job_pipe[0], cost_job};
    end

    // c16 cost, below 2^23 + 2^15 so it never saturates
    reg [23:0] cost;

    always @(posedge clk) begin
        cost <= {1'b0, total} + {9'd0, rate};
    end

    // c17 best of each kind, lowest index on ties
    reg  [5:0]  best_umve_index;
    reg  [23:0] best_umve_cost;
    reg  [2:0]  best_temporal_index;
    reg  [23:0] best_temporal_cost;
    wire        candidate_done;
    wire        finish;

    assign candidate_done = last_pipe[1];
    assign finish = end_pipe[1];

`ifdef DRAVA_LOW_POWER
    wire best_clk;

    drava_clock_gate u_best_gate (
        .clk       (clk),
        .enable    (core_reset | finish | candidate_done),
        .scan_en   (scan_en),
        .gated_clk (best_clk)
    );

    always @(posedge best_clk) begin
`else
    always @(posedge clk) begin
`endif
        if (core_reset | finish) begin
            best_umve_index <= 6'd0;
            best_umve_cost <= 24'hffffff;
            best_temporal_index <= 3'd0;
            best_temporal_cost <= 24'hffffff;
        end else if (candidate_done) begin
            if (~temporal_pipe[1] & (cost < best_umve_cost)) begin
                best_umve_index <= candidate_pipe[11:6];
                best_umve_cost <= cost;
            end
            if (temporal_pipe[1] & (cost < best_temporal_cost)) begin
                best_temporal_index <= candidate_pipe[8:6];
                best_temporal_cost <= cost;
            end
        end
    end

    // result queue, its slot was reserved when the job started
    wire [5:0]  result_tag = context_tag[job_pipe[1]];
    wire        result_pop;
    reg  [1:0]  reserved;

    drava_fifo #(
        .WIDTH (64),
        .DEPTH (2)
`ifdef DRAVA_LOW_POWER
        ,
        .ENTRY_GATE (1)
`endif
    ) u_result_fifo (
        .clk       (clk),
        .reset     (core_reset),
        .in_valid  (finish),
        .in_ready  (),
        .in_data   ({no_temporal_pipe[1], best_temporal_cost, best_temporal_index, best_umve_cost, best_umve_index, result_tag}),
        .out_valid (result_valid),
        .out_ready (result_ready),
        .out_data  (result_data),
        .empty     ()
`ifdef DRAVA_LOW_POWER
        ,
        .scan_en   (scan_en)
`endif
    );

    assign result_pop = result_valid & result_ready;
    assign job_done = finish;
    assign slot_free = ~reserved[1];

    always @(posedge clk) begin
        if (core_reset) begin
            reserved <= 2'd0;
        end else if (job_fire & ~result_pop) begin
            reserved <= reserved + 2'd1;
        end else if (result_pop & ~job_fire) begin
            reserved <= reserved - 2'd1;
        end
    end

endmodule
