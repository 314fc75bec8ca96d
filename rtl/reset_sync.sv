// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out
);

    logic first_qn;

    // First stage is cleared by the reset (QN high) and loads a constant one (QN low).
    DFFASRHQNx1_ASAP7_75t_R u_first (
        .CLK    (clk),
        .D      (1'b1),
        .RESETN (rst_n_in),
        .SETN   (1'b1),
        .QN     (first_qn)
    );

    // Second stage is preset by the reset, so its inverted output is the active-low reset.
    DFFASRHQNx1_ASAP7_75t_R u_second (
        .CLK    (clk),
        .D      (first_qn),
        .RESETN (1'b1),
        .SETN   (rst_n_in),
        .QN     (rst_n_out)
    );

endmodule
