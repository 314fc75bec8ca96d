// Four-lane permutation: output lane i takes input lane (i + offset i) mod 4.
module perm_unit #(
  parameter int WIDTH = 32
) (
  input  logic [3:0][WIDTH-1:0] lanes_in,
  input  logic [7:0]            perm_sel,
  output logic [3:0][WIDTH-1:0] lanes_out
);

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [1:0] source;

    assign source = 2'(i) + perm_sel[2*i +: 2];
    assign lanes_out[i] = lanes_in[source];
  end

endmodule
