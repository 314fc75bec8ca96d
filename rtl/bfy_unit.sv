// Butterfly and adder network with block scaling, rounding and saturation.
module bfy_unit (
  input  logic         clk,
  input  logic [143:0] y,
  input  logic [127:0] r,
  input  logic [2:0]   op,
  input  logic [1:0]   shift,
  output logic [127:0] result
);

  localparam int WIDTH = 20;  // radix-4 sum of four 18-bit parts cannot wrap

  // OP DECODE
  logic op_r4;
  logic op_r2;
  logic op_add;
  logic op_sub;

  assign op_r4 = (op == 3'd1);
  assign op_r2 = (op == 3'd2);
  assign op_add = (op == 3'd3);
  assign op_sub = (op == 3'd4);

  // LANE UNPACK
  // Index 0 is the real part and 1 the imaginary part.
  logic signed [WIDTH-1:0] lane_y [4][2];
  logic signed [WIDTH-1:0] lane_r [4][2];

  for (genvar i = 0; i < 4; i++) begin : g_unpack
    assign lane_y[i][0] = WIDTH'($signed(y[36*i+35 : 36*i+18]));
    assign lane_y[i][1] = WIDTH'($signed(y[36*i+17 : 36*i]));
    assign lane_r[i][0] = WIDTH'($signed(r[32*i+31 : 32*i+16]));
    assign lane_r[i][1] = WIDTH'($signed(r[32*i+15 : 32*i]));
  end

  // FIRST ADDER ROW
  // R4 forms y0 +- y2 and y1 +- y3, R2 forms y0 +- y1 and y2 +- y3, and the
  // other ops add r, subtract r or add zero lane by lane.
  logic signed [WIDTH-1:0] left [4][2];
  logic signed [WIDTH-1:0] right [4][2];
  logic [3:0]              subtract;
  logic signed [WIDTH-1:0] first [4][2];

  assign subtract[0] = op_sub;
  assign subtract[1] = op_r4 || op_r2 || op_sub;
  assign subtract[2] = op_sub;
  assign subtract[3] = op_r4 || op_r2 || op_sub;

  for (genvar p = 0; p < 2; p++) begin : g_first
    assign left[0][p] = lane_y[0][p];
    assign left[1][p] = (op_r4 || op_r2) ? lane_y[0][p] : lane_y[1][p];
    assign left[2][p] = op_r4 ? lane_y[1][p] : lane_y[2][p];
    assign left[3][p] = op_r4 ? lane_y[1][p] : (op_r2 ? lane_y[2][p] : lane_y[3][p]);

    assign right[0][p] = op_r4 ? lane_y[2][p] : (op_r2 ? lane_y[1][p] : lane_r[0][p]);
    assign right[1][p] = op_r4 ? lane_y[2][p] : (op_r2 ? lane_y[1][p] : lane_r[1][p]);
    assign right[2][p] = (op_r4 || op_r2) ? lane_y[3][p] : lane_r[2][p];
    assign right[3][p] = (op_r4 || op_r2) ? lane_y[3][p] : lane_r[3][p];

    for (genvar i = 0; i < 4; i++) begin : g_lane
      logic signed [WIDTH-1:0] right_used;

      assign right_used = (op_r4 || op_r2 || op_add || op_sub) ? right[i][p] : '0;
      assign first[i][p] = left[i][p] + (right_used ^ {WIDTH{subtract[i]}}) + WIDTH'(subtract[i]);
    end
  end

  // SECOND ADDER ROW
  // With j*(a + jb) = -b + ja, the odd outputs are t1 -+ j*t3.
  logic signed [WIDTH-1:0] radix4 [4][2];
  logic signed [WIDTH-1:0] z [4][2];

  assign radix4[0][0] = first[0][0] + first[2][0];
  assign radix4[0][1] = first[0][1] + first[2][1];
  assign radix4[1][0] = first[1][0] + first[3][1];
  assign radix4[1][1] = first[1][1] - first[3][0];
  assign radix4[2][0] = first[0][0] - first[2][0];
  assign radix4[2][1] = first[0][1] - first[2][1];
  assign radix4[3][0] = first[1][0] - first[3][1];
  assign radix4[3][1] = first[1][1] + first[3][0];

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign z[i][0] = op_r4 ? radix4[i][0] : first[i][0];
    assign z[i][1] = op_r4 ? radix4[i][1] : first[i][1];
  end

  // STAGE 1 REGISTERS
  logic signed [WIDTH-1:0] z_q [4][2];
  logic [1:0]              shift_q;

  always_ff @(posedge clk) begin
    shift_q <= shift;
    for (int i = 0; i < 4; i++) begin
      z_q[i][0] <= z[i][0];
      z_q[i][1] <= z[i][1];
    end
  end

  // ROUND, SHIFT AND SATURATE
  // One extra bit keeps z + 4 from wrapping at the top of the 20-bit range.
  logic [2:0]   round_bit;
  logic [127:0] packed_result;

  assign round_bit = {shift_q == 2'd3, shift_q == 2'd2, shift_q == 2'd1};

  for (genvar i = 0; i < 4; i++) begin : g_scale
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic signed [WIDTH:0] rounded;
      logic signed [WIDTH:0] scaled;
      logic [15:0]           saturated;

      assign rounded = (WIDTH+1)'(z_q[i][p]) + (WIDTH+1)'(round_bit);
      assign scaled = rounded >>> shift_q;
      assign saturated = (scaled > 32767) ? 16'h7fff : ((scaled < -32768) ? 16'h8000 : scaled[15:0]);
      assign packed_result[32*i+31-16*p -: 16] = saturated;
    end
  end

  always_ff @(posedge clk) begin
    result <= packed_result;
  end

endmodule
