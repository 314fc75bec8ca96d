// Test-only synchronizer whose first stage resolves at random when its input changes near the edge.
`timescale 1ps/1ps

module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    // A change less than APERTURE before the sampling instant, which lies HOLD after
    // the clock edge, may be taken or missed. This covers a setup or a hold violation
    // and is about three times the kit flop's setup plus hold time.
    localparam int APERTURE = 150;
    localparam int HOLD = 50;

    logic   first = 1'b0;
    logic   second = 1'b0;
    logic   level = 1'b0;
    logic   previous = 1'b0;
    longint changed = -1000000;

    always @(d) begin
        previous = level;
        level = d;
        changed = $time;
    end

    always @(posedge clk) begin
        second <= first;
        #(HOLD);
        if ($time - changed < APERTURE) begin
            first <= ($urandom_range(1) == 1) ? level : previous;
        end else begin
            first <= level;
        end
    end

    assign q = second;

endmodule
