// One sample bank: the SRAM with its port registers beside it.
module sample_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,

  output logic        read_q,
  output logic [7:0]  addr_q,
  output logic [31:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [31:0] wdata_q;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= ce;
      we_q <= we;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= addr;
    wdata_q <= wdata;
  end

  assign read_q = ce_q && !we_q;

  sram_256x32 u_sram (
    .clk     (clk),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (addr_q),
    .wdata   (wdata_q),
    .rdata   (rdata),
    .scan_en (scan_en)
  );

endmodule
