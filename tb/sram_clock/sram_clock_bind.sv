// Places the clock counters in every SRAM wrapper and macro of the design.
bind sram_256x32 sram_clock_wrapper u_clock_wrapper (
  .clk     (clk),
  .ce      (ce),
  .scan_en (scan_en)
);

bind fakeram7_256x32 sram_clock_macro u_clock_macro (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in)
);
