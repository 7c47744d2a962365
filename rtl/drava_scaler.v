module drava_scaler #(
    parameter TAG_WIDTH = 8
) (
    input                      clk,
    input                      core_reset,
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

    drava_scaler_component u_x (
        .clk    (clk),
        .load   (in_valid),
        .mv     (in_mvx),
        .ratio  (in_ratio),
        .scaled (out_mvx)
    );

    drava_scaler_component u_y (
        .clk    (clk),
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

    always @(posedge clk) begin
        if (core_reset) begin
            valid_stage <= 4'd0;
        end else begin
            valid_stage <= {valid_stage[2:0], in_valid};
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            tag_stage1 <= in_tag;
        end
        tag_stage2 <= tag_stage1;
        tag_stage3 <= tag_stage2;
        tag_stage4 <= tag_stage3;
    end

    assign out_valid = valid_stage[3];
    assign out_tag = tag_stage4;
    assign busy = |valid_stage;

endmodule
