module drava_sram_256x34 (
    input         clk,
    input         ce,
    input         we,
    input  [7:0]  addr,
    input  [33:0] wdata,
    output [33:0] rdata
);

    fakeram7_256x34 u_macro (
        .clk     (clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
