// Behavioural rising-edge flop with asynchronous reset and set for simulation.
module DFFASRHQNx1_ASAP7_75t_R (
    output logic QN,
    input  logic D,
    input  logic RESETN,
    input  logic SETN,
    input  logic CLK
);

    // Reset drives Q low (QN high) and set drives Q high (QN low). The design never
    // asserts both at once, and this model gives reset the priority.
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= ~D;
        end
    end

endmodule
