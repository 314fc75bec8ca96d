// Bundle register and the registered bundle_ready.
module bundle_port
  import vdsp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         early_rst_n,
  input  logic         scan_en,

  input  logic         bundle_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] bundle_data,  // reserved bits are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bundle_ready,

  input  logic         ready_next,
  output logic         accept,
  output logic         valid_q,
  output bundle_t      bundle_q
);

  logic ready_q;
  logic gclk;

  assign accept = bundle_valid && bundle_ready;

  // READY
  // The early reset clears the flop one edge before the core reset, so no bundle
  // is taken at the edge at which the core enters reset. Its input is high while
  // the core is held in reset, so bundle_ready rises at the first edge after both
  // resets release.
  always_ff @(posedge clk) begin
    if (!early_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign bundle_ready = ready_q;

  // BUNDLE REGISTER
  clock_gate u_gate (
    .clk     (clk),
    .en      (accept),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    bundle_q <= bundle_fields(bundle_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= accept;
    end
  end

endmodule
