// Reset synchronizer that asserts and releases the core reset at clock edges.
module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    output logic rst_n_out,        // core reset
    output logic early_rst_n_out   // handshake outputs, one edge ahead of the core
);

    // The kit flop has only an inverted output, so the polarity alternates along
    // the chain: first_qn and third_qn are inverted, second and fourth are not.
    logic first_qn;
    logic second;
    logic third_qn;
    logic fourth;
    logic core_d;

    // SYNCHRONIZER
    DFFHQNx1_ASAP7_75t_R u_first (
        .CLK (clk),
        .D   (rst_n_in),
        .QN  (first_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_second (
        .CLK (clk),
        .D   (first_qn),
        .QN  (second)
    );

    // STRETCH
    DFFHQNx1_ASAP7_75t_R u_third (
        .CLK (clk),
        .D   (second),
        .QN  (third_qn)
    );

    DFFHQNx1_ASAP7_75t_R u_fourth (
        .CLK (clk),
        .D   (third_qn),
        .QN  (fourth)
    );

    // The core reset flop loads the AND of the second to fourth stages, so the reset
    // lasts three edges at least. It comes from a flop because it also crosses to
    // hclk, where a gate output could glitch high while the chain shifts.
    assign core_d = ~(second & ~third_qn & fourth);

    DFFHQNx1_ASAP7_75t_R u_core (
        .CLK (clk),
        .D   (core_d),
        .QN  (rst_n_out)
    );

    // The handshake reset adds the second stage, so it asserts one edge earlier and
    // releases with the core reset. It stays inside the clk domain.
    assign early_rst_n_out = second & rst_n_out;

endmodule
