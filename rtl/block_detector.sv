// Largest magnitude class of the sample words written to the banks.
module block_detector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] data,  // bits 15:12 of each part decide
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         clear,
  output logic [1:0]   class_q
);

  // CLASS OF EACH PART
  // Class 0 fits 13 bits, class 1 fits 14 bits and class 2 fits 15 bits.
  logic [7:0][1:0] part_class;

  for (genvar p = 0; p < 8; p++) begin : g_part
    logic [15:12] top;
    logic         fits13;
    logic         fits14;
    logic         fits15;

    assign top = data[16*p+12 +: 4];
    assign fits13 = (top == 4'b0000) || (top == 4'b1111);
    assign fits14 = (top[15:13] == 3'b000) || (top[15:13] == 3'b111);
    assign fits15 = (top[15] == top[14]);
    assign part_class[p] = fits13 ? 2'd0 : (fits14 ? 2'd1 : (fits15 ? 2'd2 : 2'd3));
  end

  logic [1:0] word_class;

  always_comb begin
    word_class = '0;
    for (int p = 0; p < 8; p++) begin
      if (part_class[p] > word_class) begin
        word_class = part_class[p];
      end
    end
    if (!valid) begin
      word_class = '0;
    end
  end

  // A word that passes in the cycle of a clear counts towards the new window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_q <= '0;
    end else if (clear) begin
      class_q <= word_class;
    end else if (word_class > class_q) begin
      class_q <= word_class;
    end
  end

endmodule
