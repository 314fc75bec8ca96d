// Counts the core cycles and the accesses that one SRAM wrapper asks of its macro.
module sram_clock_wrapper (
  input logic clk,
  input logic ce,
  input logic scan_en
);

  int unsigned cycles   = 0;
  int unsigned accesses = 0;

  always @(posedge clk) begin
    cycles++;
    if (ce && !scan_en)
      accesses++;
  end

  final
    $display("SRAM_CLOCK wrapper %m cycles %0d accesses %0d", cycles, accesses);

endmodule
