`timescale 1ns/1ps

module drava_tb_source #(
    parameter WIDTH = 64
) (
    input  logic             clk,
    input  logic             sample,
    output logic             valid,
    output logic [WIDTH-1:0] data,
    input  logic             ready
);

    logic [WIDTH-1:0] beats[$];
    int unsigned gap_percent = 0;
    int unsigned gap_max = 3;
    int unsigned random_state = 32'h2545_f491;
    int unsigned accepted = 0;
    real drive_ns = 0.1;
    int gap_left = 0;
    bit moved = 1'b0;
    bit dropping = 1'b0;

    function automatic int unsigned next_random();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic void seed(input int unsigned value);
        random_state = (value == 0) ? 32'h2545_f491 : value;
        void'(next_random());
    endfunction

    // beats not yet accepted, including the one on the port
    function automatic int pending();
        return beats.size();
    endfunction

    task automatic push(input logic [WIDTH-1:0] beat);
        beats.push_back(beat);
    endtask

    task automatic drop();
        dropping = 1'b1;
    endtask

    function automatic void choose_gap();
        if (gap_percent != 0 && (next_random() % 100) < gap_percent) begin
            gap_left = 1 + int'(next_random() % gap_max);
        end else begin
            gap_left = 0;
        end
    endfunction

    // sample just before the edge, drive shortly after it
    initial begin
        valid = 1'b0;
        data = '0;
        forever begin
            @(posedge sample);
            moved = (valid === 1'b1) && (ready === 1'b1);
            @(posedge clk);
            #(drive_ns);
            if (moved) begin
                void'(beats.pop_front());
                accepted++;
                valid = 1'b0;
                choose_gap();
            end
            if (dropping) begin
                beats.delete();
                valid = 1'b0;
                dropping = 1'b0;
            end
            if (!valid && beats.size() != 0) begin
                if (gap_left > 0) begin
                    gap_left--;
                end else begin
                    valid = 1'b1;
                    data = beats[0];
                end
            end
        end
    end

endmodule
