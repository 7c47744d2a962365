module drava_scaler #(
    parameter TAG_WIDTH = 8
) (
    input                      clk,
    input                      core_reset,
`ifdef DRAVA_LOW_POWER
    input                      scan_en,
`endif
    input                      in_valid,
    input      [15:0]          in_mvx,
    input      [15:0]          in_mvy,
    input      [20:0]          in_ratio,
    input      [TAG_WIDTH-1:0] in_tag,
    output                     out_valid,
    output     [15:0]          out_mvx,
    output     [15:0]          out_mvy,
    output     [TAG_WIDTH-1:0] out_tag,
    output                     busy
);

`ifdef DRAVA_LOW_POWER
    wire [3:0] stage_clk;

`endif
    drava_scaler_component u_x (
        .clk    (clk),
`ifdef DRAVA_LOW_POWER
        .stage_clk (stage_clk),
`endif
        .load   (in_valid),
        .mv     (in_mvx),
        .ratio  (in_ratio),
        .scaled (out_mvx)
    );

    drava_scaler_component u_y (
        .clk    (clk),
`ifdef DRAVA_LOW_POWER
        .stage_clk (stage_clk),
`endif
        .load   (in_valid),
        .mv     (in_mvy),
        .ratio  (in_ratio),
        .scaled (out_mvy)
    );

    // valid and tag follow the four product stages
    reg [3:0]           valid_stage;
    reg [TAG_WIDTH-1:0] tag_stage1;
    reg [TAG_WIDTH-1:0] tag_stage2;
    reg [TAG_WIDTH-1:0] tag_stage3;
    reg [TAG_WIDTH-1:0] tag_stage4;

`ifdef DRAVA_LOW_POWER
    // stage gates, each opened by the valid of the stage before
    // the stages after the first hold between items instead of shifting, and nothing reads them but under out_valid
    wire [3:0] stage_enable;

    assign stage_enable = {valid_stage[2:0], in_valid};

    genvar stage;
    generate
        for (stage = 0; stage < 4; stage = stage + 1) begin : g_stage
            drava_clock_gate u_stage_gate (
                .clk       (clk),
                .enable    (stage_enable[stage]),
                .scan_en   (scan_en),
                .gated_clk (stage_clk[stage])
            );
        end
    endgenerate

`endif
    always @(posedge clk) begin
        if (core_reset) begin
            valid_stage <= 4'd0;
        end else begin
            valid_stage <= {valid_stage[2:0], in_valid};
        end
    end

`ifdef DRAVA_LOW_POWER
    always @(posedge stage_clk[0]) begin
        if (in_valid) begin
            tag_stage1 <= in_tag;
        end
    end

    always @(posedge stage_clk[1]) begin
        tag_stage2 <= tag_stage1;
    end

    always @(posedge stage_clk[2]) begin
        tag_stage3 <= tag_stage2;
    end

    always @(posedge stage_clk[3]) begin
        tag_stage4 <= tag_stage3;
    end
`else
    always @(posedge clk) begin
        if (in_valid) begin
            tag_stage1 <= in_tag;
        end
        tag_stage2 <= tag_stage1;
        tag_stage3 <= tag_stage2;
        tag_stage4 <= tag_stage3;
    end
`endif

    assign out_valid = valid_stage[3];
    assign out_tag = tag_stage4;
    assign busy = |valid_stage;

endmodule
