module drava_ahb_slave (
    input             hclk,
    input             hresetn,

    input             ahb_hsel,
    input      [11:0] ahb_haddr,
    input      [1:0]  ahb_htrans,
    input             ahb_hwrite,
    input      [2:0]  ahb_hsize,
    input      [31:0] ahb_hwdata,
    input             ahb_hready,
    output            ahb_hreadyout,
    output            ahb_hresp,
    output     [31:0] ahb_hrdata,

    input             core_reset,
    input             acknowledge,
    input      [31:0] response_rdata,
    input             response_error,
    output reg        request,
    output reg [11:0] request_address,
    output reg        request_write,
    output reg [31:0] request_wdata
);

    localparam STATE_IDLE     = 3'd0;
    localparam STATE_LAUNCH   = 3'd1;
    localparam STATE_WAIT     = 3'd2;
    localparam STATE_OKAY     = 3'd3;
    localparam STATE_ERROR    = 3'd4;
    localparam STATE_ERROR_UP = 3'd5;

    // core-domain flags
    wire acknowledge_sync;
    wire core_in_reset;

    drava_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (hclk),
        .d   ({acknowledge, core_reset}),
        .q   ({acknowledge_sync, core_in_reset})
    );

    reg [2:0]  state;
    reg [2:0]  quiet_count;
    reg        settled;
    reg [11:0] phase_address;
    reg        phase_write;
    reg [31:0] read_hold;

    wire accepting;
    wire transfer;
    wire size_error;
    wire launch;
    wire raise;

    assign accepting = (state == STATE_IDLE) | (state == STATE_OKAY) | (state == STATE_ERROR_UP);
    assign transfer = accepting & ahb_hsel & ahb_hready & ahb_htrans[1];
    assign size_error = (ahb_hsize != 3'd2);
    assign launch = settled & ~acknowledge_sync;

    // the request rises only at an edge at which the holding registers load, and their load term takes no hresetn,
    // so a reset asserted between edges can cut a request but never send one with bits of another access
    assign raise = (state == STATE_LAUNCH) & ~core_in_reset & launch;

    // an acknowledge of a request cut short by hresetn can still be on its way, so the first request after reset
    // waits until the acknowledge has stayed low for eight hclk cycles, longer than a full round trip
    always @(posedge hclk) begin
        if (~hresetn) begin
            quiet_count <= 3'd0;
            settled <= 1'b0;
        end else if (~settled) begin
            if (acknowledge_sync) begin
                quiet_count <= 3'd0;
            end else if (quiet_count == 3'd7) begin
                settled <= 1'b1;
            end else begin
                quiet_count <= quiet_count + 1'b1;
            end
        end
    end

    always @(posedge hclk) begin
        if (~hresetn) begin
            state <= STATE_IDLE;
            request <= 1'b0;
        end else begin
            case (state)
                STATE_LAUNCH: begin
                    if (core_in_reset) begin
                        state <= STATE_ERROR;
                    end else if (raise) begin
                        request <= 1'b1;
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (acknowledge_sync) begin
                        request <= 1'b0;
                        state <= response_error ? STATE_ERROR : STATE_OKAY;
                    end else if (core_in_reset) begin
                        request <= 1'b0;
                        state <= STATE_ERROR;
                    end
                end
                STATE_ERROR: begin
                    state <= STATE_ERROR_UP;
                end
                default: begin
                    if (transfer) begin
                        state <= (size_error | core_in_reset) ? STATE_ERROR : STATE_LAUNCH;
                    end else begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // address phase
    always @(posedge hclk) begin
        if (transfer) begin
            phase_address <= ahb_haddr;
        end
    end

    always @(posedge hclk) begin
        if (~hresetn) begin
            phase_write <= 1'b0;
        end else if (transfer) begin
            phase_write <= ahb_hwrite;
        end
    end

    // holding registers
    always @(posedge hclk) begin
        if (raise) begin
            request_address <= phase_address;
            request_write <= phase_write;
            request_wdata <= ahb_hwdata;
        end
    end

    always @(posedge hclk) begin
        if ((state == STATE_WAIT) & acknowledge_sync) begin
            read_hold <= response_rdata;
        end
    end

    assign ahb_hreadyout = accepting;
    assign ahb_hresp = (state == STATE_ERROR) | (state == STATE_ERROR_UP);
    assign ahb_hrdata = (state == STATE_OKAY) ? read_hold : 32'd0;

endmodule
