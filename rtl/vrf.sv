// Vector register file, eight 512-bit registers held as 32 gated quarters.
module vrf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [4:0]   raddr0,
  input  logic [4:0]   raddr1,
  input  logic [4:0]   raddr2,
  input  logic [4:0]   raddr3,
  output logic [127:0] rdata0,
  output logic [127:0] rdata1,
  output logic [127:0] rdata2,
  output logic [127:0] rdata3,
  input  logic         we0,
  input  logic [4:0]   waddr0,
  input  logic [127:0] wdata0,
  input  logic         we1,
  input  logic [4:0]   waddr1,
  input  logic [127:0] wdata1
);

  localparam int QUARTERS = 32;

  logic [127:0] contents [QUARTERS];

  // QUARTER STORAGE
  // Every quarter has its own clock gate, so the flops load without a hold
  // mux. Port 1 wins when both ports write one quarter.
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    logic         write0;
    logic         write1;
    logic         gated_clk;
    logic [127:0] data;

    assign write0 = we0 && (waddr0 == q);
    assign write1 = we1 && (waddr1 == q);

    clock_gate u_gate (
      .clk     (clk),
      .en      (write0 || write1),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= write1 ? wdata1 : wdata0;
    end

    assign contents[q] = data;
  end

  // READ PORTS
  // A one-hot AND-OR over the quarters keeps the decode off the data bits, so
  // the read path is the decode fan-out and a shallow OR tree.
  always_comb begin
    rdata0 = '0;
    rdata1 = '0;
    rdata2 = '0;
    rdata3 = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      rdata0 = rdata0 | ({128{raddr0 == 5'(q)}} & contents[q]);
      rdata1 = rdata1 | ({128{raddr1 == 5'(q)}} & contents[q]);
      rdata2 = rdata2 | ({128{raddr2 == 5'(q)}} & contents[q]);
      rdata3 = rdata3 | ({128{raddr3 == 5'(q)}} & contents[q]);
    end
  end

endmodule
