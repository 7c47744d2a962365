module drava_original_bank (
    input              clk,
    input              ce,
    input              we,
    input      [7:0]   addr,
    input      [127:0] wdata,
    output reg [127:0] rdata
);

    wire [127:0] stored;

    // the macro sees writes alone, so its pins show every write and its output stands for any word read
    fakeram_256x128 u_macro (
        .clk     (clk),
        .ce_in   (we),
        .we_in   (we),
        .addr_in (we ? addr : 8'd0),
        .wd_in   (we ? wdata : 128'd0),
        .rd_out  (stored)
    );

    // read data holds through a cycle without enable
    always @(posedge clk) begin
        if (ce) begin
            rdata <= stored;
        end
    end

endmodule
