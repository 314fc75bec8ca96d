// Twiddle factors for lanes 1 to 3 from the octant table, with bus access to the table.
module twiddle_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req,
  input  logic [10:0] exp1,
  input  logic [10:0] exp2,
  input  logic [10:0] exp3,
  output logic [31:0] w1,
  output logic [31:0] w2,
  output logic [31:0] w3,
  output logic [2:0]  mode1,
  output logic [2:0]  mode2,
  output logic [2:0]  mode3,
  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [31:0] tbl_rdata
);

  localparam logic [2:0]  MODE_MULTIPLY = 3'd0;
  localparam logic [2:0]  MODE_ONE = 3'd2;
  localparam logic [2:0]  MODE_MINUS_J = 3'd3;
  localparam logic [2:0]  MODE_MINUS_ONE = 3'd4;
  localparam logic [2:0]  MODE_PLUS_J = 3'd5;
  localparam logic [15:0] DIAGONAL = 16'd23170;  // 32768 cos(pi/4)

  // EXPONENT SPLIT, E1
  // Bank k serves lane k+1. An odd octant reads the table backwards from 256.
  logic [10:0] exponent [3];
  logic [2:0]  octant [3];
  logic [7:0]  residue [3];
  logic [2:0]  on_border;
  logic [7:0]  index [3];
  logic [2:0]  bank_read;

  assign exponent[0] = exp1;
  assign exponent[1] = exp2;
  assign exponent[2] = exp3;

  for (genvar k = 0; k < 3; k++) begin : g_split
    assign octant[k] = exponent[k][10:8];
    assign residue[k] = exponent[k][7:0];
    assign on_border[k] = (residue[k] == 8'd0);
    assign index[k] = octant[k][0] ? (~residue[k] + 8'd1) : residue[k];
    assign bank_read[k] = req && !on_border[k];
  end

  // TABLE ACCESS
  // A bus access waits for a cycle in which no bank is read for a butterfly.
  // The request is held until the acknowledge, so the acknowledge cycle
  // counts as busy to avoid taking the same request twice.
  logic table_busy;
  logic table_start;
  logic table_e2;
  logic table_e3;

  assign table_busy = table_e2 || table_e3 || tbl_ack;
  assign table_start = tbl_req && !table_busy && (bank_read == 3'd0);

  // SRAM INPUT REGISTERS, E2
  // These flops are placed next to the macros. A table write goes to every
  // bank, a table read to bank 0 alone. The write enable and write data are
  // the same for all three banks, so one register of each serves them.
  logic [2:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr [3];
  logic [31:0] ram_wdata;
  logic        req_e2;
  logic [2:0]  octant_e2 [3];
  logic [2:0]  on_border_e2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 3'd0;
      ram_we <= 1'b0;
      table_e2 <= 1'b0;
      req_e2 <= 1'b0;
    end else begin
      ram_ce[0] <= bank_read[0] || table_start;
      ram_ce[1] <= bank_read[1] || (table_start && tbl_write);
      ram_ce[2] <= bank_read[2] || (table_start && tbl_write);
      ram_we <= table_start && tbl_write;
      table_e2 <= table_start;
      req_e2 <= req;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      ram_addr[k] <= bank_read[k] ? index[k] : tbl_addr;
      octant_e2[k] <= octant[k];
    end
    on_border_e2 <= on_border;
    ram_wdata <= tbl_wdata;
  end

  // TWIDDLE BANKS, READ AT E3
  logic [31:0] ram_rdata [3];

  for (genvar k = 0; k < 3; k++) begin : g_bank
    sram_256x32 u_ram (
      .clk     (clk),
      .ce      (ram_ce[k]),
      .we      (ram_we),
      .addr    (ram_addr[k]),
      .wdata   (ram_wdata),
      .rdata   (ram_rdata[k]),
      .scan_en (scan_en)
    );
  end

  logic       req_e3;
  logic [2:0] octant_e3 [3];
  logic [2:0] on_border_e3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_e3 <= 1'b0;
      req_e3 <= 1'b0;
    end else begin
      table_e3 <= table_e2;
      req_e3 <= req_e2;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      octant_e3[k] <= octant_e2[k];
    end
    on_border_e3 <= on_border_e2;
  end

  // OCTANT FOLD
  // With the entry (c, -s), octant o gives (c, -s), (s, -c), (-s, -c), (-c, -s),
  // (-c, s), (-s, c), (s, c) and (c, s) for o = 0 to 7. On an octant border
  // an even octant gives an exact move and an odd one the 45-degree constant.
  // The twiddle word is 0 whenever the mode is not a multiply.
  // The outputs are not registered here. The multiply slot registers them at
  // E4 with the operands they are selected against.
  logic [31:0] twiddle [3];
  logic [2:0]  lane_mode [3];

  for (genvar k = 0; k < 3; k++) begin : g_fold
    logic [15:0] entry_re;
    logic [15:0] entry_im;
    logic [15:0] negated_re;
    logic [15:0] negated_im;
    logic [31:0] folded;
    logic [31:0] diagonal;
    logic [2:0]  axis_mode;

    assign entry_re = ram_rdata[k][31:16];
    assign entry_im = ram_rdata[k][15:0];
    assign negated_re = ~entry_re + 16'd1;
    assign negated_im = ~entry_im + 16'd1;

    always_comb begin
      case (octant_e3[k])
        3'd0: folded = {entry_re, entry_im};
        3'd1: folded = {negated_im, negated_re};
        3'd2: folded = {entry_im, negated_re};
        3'd3: folded = {negated_re, entry_im};
        3'd4: folded = {negated_re, negated_im};
        3'd5: folded = {entry_im, entry_re};
        3'd6: folded = {negated_im, entry_re};
        default: folded = {entry_re, negated_im};
      endcase
    end

    always_comb begin
      case (octant_e3[k][2:1])
        2'd0: diagonal = {DIAGONAL, -DIAGONAL};
        2'd1: diagonal = {-DIAGONAL, -DIAGONAL};
        2'd2: diagonal = {-DIAGONAL, DIAGONAL};
        default: diagonal = {DIAGONAL, DIAGONAL};
      endcase
    end

    always_comb begin
      case (octant_e3[k][2:1])
        2'd0: axis_mode = MODE_ONE;
        2'd1: axis_mode = MODE_MINUS_J;
        2'd2: axis_mode = MODE_MINUS_ONE;
        default: axis_mode = MODE_PLUS_J;
      endcase
    end

    always_comb begin
      if (!req_e3) begin
        lane_mode[k] = MODE_ONE;
        twiddle[k] = 32'd0;
      end else if (!on_border_e3[k]) begin
        lane_mode[k] = MODE_MULTIPLY;
        twiddle[k] = folded;
      end else if (octant_e3[k][0]) begin
        lane_mode[k] = MODE_MULTIPLY;
        twiddle[k] = diagonal;
      end else begin
        lane_mode[k] = axis_mode;
        twiddle[k] = 32'd0;
      end
    end
  end

  assign w1 = twiddle[0];
  assign w2 = twiddle[1];
  assign w3 = twiddle[2];
  assign mode1 = lane_mode[0];
  assign mode2 = lane_mode[1];
  assign mode3 = lane_mode[2];

  // BUS ANSWER, E4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= table_e3;
    end
  end

  always_ff @(posedge clk) begin
    if (table_e3) begin
      tbl_rdata <= ram_rdata[0];
    end
  end

endmodule
