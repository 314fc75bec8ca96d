// Two-flop synchronizer for a single bit entering a clock domain.
module sync_cell (
    input  logic clk,
    input  logic d,
    output logic q
);

    logic first_qn;

    // The kit flop has only an inverted output, so the two inversions cancel.
    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (d),
        .QN  (first_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_qn),
        .QN  (q)
    );

endmodule
