// Counts the clock edges, reads and writes at the pins of one SRAM macro.
module sram_clock_macro (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int unsigned edges  = 0;
  int unsigned reads  = 0;
  int unsigned writes = 0;

  always @(posedge clk) begin
    edges++;
    if (ce_in && we_in)
      writes++;
    else if (ce_in)
      reads++;
  end

  final
    $display("SRAM_CLOCK macro %m edges %0d reads %0d writes %0d", edges, reads, writes);

endmodule
