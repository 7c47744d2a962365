module drava_reset_sync (
    input  clk,
    input  rst_n,
    input  test_mode,
    output rst_async_n
);

    wire release_first;
    wire release_second;

    // stage one clears and stage two sets, so the chain needs no inverter between the flops
    DFFASRHQNx1_ASAP7_75t_L u_stage1 (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n),
        .SETN   (1'b1),
        .QN     (release_first)
    );

    DFFASRHQNx1_ASAP7_75t_L u_stage2 (
        .CLK    (clk),
        .D      (release_first),
        .RESETN (1'b1),
        .SETN   (rst_n),
        .QN     (release_second)
    );

    // scan shift drives the reset straight from the pin
    assign rst_async_n = test_mode ? rst_n : release_second;

endmodule
