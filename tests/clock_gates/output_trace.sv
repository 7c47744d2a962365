`timescale 1ns/1ps

module output_trace (
    input logic                     clk_sample,
    input logic                     hclk_sample,
    input logic                     job_ready,
    input logic                     col_ready,
    input logic                     win_ready,
    input logic                     org_ready,
    input logic                     res_valid,
    input logic [63:0]              res_data,
    input logic                     ahb_hreadyout,
    input logic                     ahb_hresp,
    input logic [31:0]              ahb_hrdata,
    input logic [7:0]               scan_out,
    input logic [0:`GATE_TOTAL-1]   gate_loads
);

    localparam string GATE_NAMES [`GATE_TOTAL] = `GATE_NAMES;

    string  path;
    int     file = 0;
    longint clk_edges = 0;
    longint hclk_edges = 0;

    initial begin
        if ($value$plusargs("trace=%s", path)) begin
            file = $fopen(path, "w");
            if (file == 0) begin
                $fatal(1, "cannot write the output trace %s", path);
            end
            $fwrite(file, "gates");
            foreach (GATE_NAMES[i]) begin
                $fwrite(file, " %s", GATE_NAMES[i]);
            end
            $fwrite(file, "\n");
        end
    end

    // the bench samples 5 ps ahead of each edge, so these are the values that the edge takes
    always @(posedge clk_sample) begin
        clk_edges++;
        if (file != 0) begin
            $fwrite(file, "clk %0d %b%b%b%b%b %h %b%b %h %h\n", clk_edges, job_ready, col_ready, win_ready, org_ready,
                    res_valid, res_data, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_out);
            $fwrite(file, "load %0d %b\n", clk_edges, gate_loads);
        end
    end

    always @(posedge hclk_sample) begin
        hclk_edges++;
        if (file != 0) begin
            $fwrite(file, "hclk %0d %b%b %h\n", hclk_edges, ahb_hreadyout, ahb_hresp, ahb_hrdata);
        end
    end

    final begin
        if (file != 0) begin
            $fclose(file);
        end
    end

endmodule

// the bench and its trace alone, for release 1.2, which has none of the gates
module output_trace_tb;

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
        .gate_loads    (`GATE_LOADS)
    );

endmodule
