// Per-slot control pipelines from the bundle register to the fixed edges.
module slot_pipe
  import vdsp_pkg::*;
#(
  parameter int LANES = CMUL_LANES
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // bundle register and address generators, E0 to E1
  input  logic             valid_s0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  bundle_t          bundle_q,  // address fields go to the address generators
  /* verilator lint_on UNUSEDSIGNAL */
  input  lane_loc_t [3:0]  rd_lanes,
  input  lane_loc_t [3:0]  wr_lanes,
  input  logic             issue,
  input  logic             radix2,
  input  logic [10:0]      exp1,
  input  logic [10:0]      exp2,
  input  logic [10:0]      exp3,
  input  logic [1:0]       stage_shift,  // transform shift, loaded at E3 of a stage's first butterfly

  // slot clocks for the datapath registers
  output logic             gclk_perm,
  output logic             gclk_mul,
  output logic             gclk_bfy,
  output logic             gclk_write,

  // read slot
  output logic             rd_valid_s1,
  output lane_loc_t [3:0]  rd_lanes_s1,
  output logic             twiddle_req_s1,
  output logic [10:0]      exp1_s1,
  output logic [10:0]      exp2_s1,
  output logic [10:0]      exp3_s1,
  output logic [3:0]       lane_valid_s3,
  output logic [3:0][2:0]  lane_bank_s3,
  output logic             ld_s4,
  output logic [4:0]       ld_dst_s4,
  output logic             sout_s4,

  // multiply slot
  output logic [4:0]       mul_a_s3,
  output logic [4:0]       mul_b_s3,
  output logic [1:0]       mul_op_s3,
  output logic             mul_asrc_s3,
  output logic             twiddle_s3,
  output logic             chain_valid_s4,
  output logic             second_pass_s4,  // VMUL or VMULC on three lanes
  output logic             slipped_s6,      // chain one edge late, at E7
  output logic             addend_load,     // bfy_r is read in this cycle
  output logic [4:0]       bfy_r_s5,

  // butterfly slot
  output logic [2:0]       bfy_op_s6,
  output logic [1:0]       bfy_shift_s6,
  output logic             bfy_wen_s8,
  output logic [4:0]       bfy_dst_s8,

  // write slot
  output logic             st_s7,
  output logic             sin_s7,
  output logic [4:0]       st_src_s7,
  output logic [7:0]       wr_mask_s7,
  output logic             wr_valid_s8,
  output logic             wr_chain_s8,
  output logic             wr_late_s8,
  output lane_loc_t [3:0]  wr_lanes_s8
);

  logic gclk_read;

  // SLOT DECODE AT E0
  logic read_op;
  logic ld_op;
  logic sout_op;
  logic fft_read;
  logic chain_op;
  logic write_op;
  logic wb_op;
  logic second_pass;
  logic [2:0] unit_op;

  assign ld_op = valid_s0 && (bundle_q.ls0_op == LS0_LD);
  assign sout_op = valid_s0 && (bundle_q.ls0_op == LS0_SOUT);
  assign fft_read = valid_s0 && (bundle_q.ls0_op == LS0_FFT);
  assign read_op = ld_op || sout_op || issue;
  assign wb_op = bundle_q.ls1_op == LS1_WB;
  assign chain_op = valid_s0 && (bundle_q.bfy_wen || wb_op);
  assign write_op = valid_s0 && (bundle_q.ls1_op != LS1_NOP) && !(wb_op && fft_read && !issue);
  assign second_pass = (LANES == 3) && bundle_q.mul_op[1];

  always_comb begin
    case (bundle_q.bfy_op)
      BFY_FFT: unit_op = radix2 ? UNIT_R2 : UNIT_R4;
      BFY_R4: unit_op = UNIT_R4;
      BFY_R2: unit_op = UNIT_R2;
      BFY_ADD: unit_op = UNIT_ADD;
      BFY_SUB: unit_op = UNIT_SUB;
      default: unit_op = UNIT_PASS;
    endcase
  end

  // VALID BITS
  // Kept on the free clock with reset, the payload below on the slot clocks.
  logic [4:1] read_v;
  logic [8:1] chain_v;
  logic       chain_slip_v;
  logic [8:1] write_v;
  logic       write_slip_v;

  typedef struct packed {
    logic       ld;
    logic       sout;
    logic [4:0] dst;
    logic [7:0] perm_sel;
  } read_t;

  typedef struct packed {
    logic [1:0] mul_op;
    logic       mul_asrc;
    logic [4:0] mul_a;
    logic [4:0] mul_b;
    logic       twiddle;
    logic       second_pass;
    logic [2:0] unit_op;
    logic [1:0] shift;
    logic       fft;
    logic [4:0] bfy_r;
    logic [4:0] bfy_dst;
    logic       bfy_wen;
  } chain_t;

  typedef struct packed {
    logic            st;
    logic            sin;
    logic            chain;
    logic            late;
    logic            fft_wb;
    logic [4:0]      src;
    logic [7:0]      mask;
    lane_loc_t [3:0] lanes;
  } write_t;

  read_t  read_s0;
  chain_t chain_s0;
  write_t write_s0;

  assign read_s0.ld = bundle_q.ls0_op == LS0_LD;
  assign read_s0.sout = bundle_q.ls0_op == LS0_SOUT;
  assign read_s0.dst = bundle_q.ls0_dst;
  assign read_s0.perm_sel = bundle_q.perm_sel;

  assign chain_s0.mul_op = bundle_q.mul_op;
  assign chain_s0.mul_asrc = bundle_q.mul_asrc;
  assign chain_s0.mul_a = bundle_q.mul_a;
  assign chain_s0.mul_b = bundle_q.mul_b;
  assign chain_s0.twiddle = (bundle_q.mul_op == MUL_TWID) && issue;
  assign chain_s0.second_pass = second_pass;
  assign chain_s0.unit_op = unit_op;
  assign chain_s0.shift = bundle_q.bfy_shift;
  assign chain_s0.fft = bundle_q.bfy_op == BFY_FFT;
  assign chain_s0.bfy_r = bundle_q.bfy_r;
  assign chain_s0.bfy_dst = bundle_q.bfy_dst;
  assign chain_s0.bfy_wen = bundle_q.bfy_wen;

  assign write_s0.st = bundle_q.ls1_op == LS1_ST;
  assign write_s0.sin = bundle_q.ls1_op == LS1_SIN;
  assign write_s0.chain = wb_op;
  assign write_s0.late = wb_op && second_pass;
  assign write_s0.fft_wb = wb_op && fft_read;
  assign write_s0.src = bundle_q.ls1_src;
  assign write_s0.mask = '0;
  assign write_s0.lanes = wr_lanes;

  logic chain_slip;
  logic write_slip;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_v <= '0;
      chain_v <= '0;
      chain_slip_v <= 1'b0;
      write_v <= '0;
      write_slip_v <= 1'b0;
    end else begin
      read_v <= {read_v[3:1], read_op};
      chain_v[5:1] <= {chain_v[4:1], chain_op};
      chain_slip_v <= chain_slip;
      chain_v[6] <= chain_slip_v || (chain_v[5] && !chain_slip);
      chain_v[8:7] <= chain_v[7:6];
      write_v[5:1] <= {write_v[4:1], write_op};
      write_slip_v <= write_slip;
      write_v[6] <= write_slip_v || (write_v[5] && !write_slip);
      write_v[8:7] <= write_v[7:6];
    end
  end

  // SLOT CLOCK GATES
  logic en_read;
  logic en_perm;
  logic en_mul;
  logic en_bfy;
  logic en_write;

  assign en_read = read_op || read_v[1];
  assign en_perm = read_v[2] || read_v[3] || chain_v[3];
  assign en_mul = chain_op || (|chain_v[5:1]) || chain_slip_v;
  assign en_bfy = chain_v[5] || chain_slip_v || (|chain_v[8:6]);
  assign en_write = write_op || (|write_v[7:1]) || write_slip_v;

  clock_gate u_gate_read (
    .clk     (clk),
    .en      (en_read),
    .test_en (scan_en),
    .gclk    (gclk_read)
  );

  clock_gate u_gate_perm (
    .clk     (clk),
    .en      (en_perm),
    .test_en (scan_en),
    .gclk    (gclk_perm)
  );

  clock_gate u_gate_mul (
    .clk     (clk),
    .en      (en_mul),
    .test_en (scan_en),
    .gclk    (gclk_mul)
  );

  clock_gate u_gate_bfy (
    .clk     (clk),
    .en      (en_bfy),
    .test_en (scan_en),
    .gclk    (gclk_bfy)
  );

  clock_gate u_gate_write (
    .clk     (clk),
    .en      (en_write),
    .test_en (scan_en),
    .gclk    (gclk_write)
  );

  // READ SLOT
  read_t           read_s1;
  read_t           read_s2;
  /* verilator lint_off UNUSEDSIGNAL */
  read_t           read_s3;
  /* verilator lint_on UNUSEDSIGNAL */
  lane_loc_t [3:0] lanes_s2;
  logic            twiddle_s1;

  always_ff @(posedge gclk_read) begin
    read_s1 <= read_s0;
    rd_lanes_s1 <= rd_lanes;
    twiddle_s1 <= (bundle_q.mul_op == MUL_TWID) && issue;
    exp1_s1 <= exp1;
    exp2_s1 <= exp2;
    exp3_s1 <= exp3;
    read_s2 <= read_s1;
    lanes_s2 <= rd_lanes_s1;
  end

  assign rd_valid_s1 = read_v[1];
  assign twiddle_req_s1 = read_v[1] && twiddle_s1;

  // PERMUTATION
  // The lanes' bank selects are permuted, not the data, so the read data
  // goes from the bank straight into the lane it ends in.
  logic [3:0][3:0] select_s2;
  logic [3:0][3:0] select_perm;

  for (genvar i = 0; i < 4; i++) begin : g_select
    assign select_s2[i] = {1'b1, lanes_s2[i].bank};
  end

  perm_unit #(
    .WIDTH (4)
  ) u_perm (
    .lanes_in  (select_s2),
    .perm_sel  (read_s2.perm_sel),
    .lanes_out (select_perm)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid_s3 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        lane_valid_s3[i] <= read_v[2] && select_perm[i][3];
      end
    end
  end

  logic read_ld_s4;
  logic read_sout_s4;

  always_ff @(posedge gclk_perm) begin
    for (int i = 0; i < 4; i++) begin
      lane_bank_s3[i] <= select_perm[i][2:0];
    end
    read_s3 <= read_s2;
    read_ld_s4 <= read_s3.ld;
    read_sout_s4 <= read_s3.sout;
    ld_dst_s4 <= read_s3.dst;
  end

  assign ld_s4 = read_v[4] && read_ld_s4;
  assign sout_s4 = read_v[4] && read_sout_s4;

  // MULTIPLY SLOT
  // A two-pass multiply spends two cycles in stage 5, in chain_s5 and then
  // chain_slip, and no bundle follows it closely enough to collide.
  chain_t chain_s1;
  chain_t chain_s2;
  chain_t chain_s3;
  chain_t chain_s4;
  chain_t chain_s5;
  chain_t chain_slip_q;
  chain_t chain_s6;
  chain_t chain_s7;
  /* verilator lint_off UNUSEDSIGNAL */
  chain_t chain_s8;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chain_slip = chain_v[5] && chain_s5.second_pass;

  // A transform butterfly takes the shift of its stage at E4, the value that
  // stood after its E3, and carries it to the butterfly unit, so a later
  // fft_start can't change it.
  chain_t chain_s3_shift;

  always_comb begin
    chain_s3_shift = chain_s3;
    if (chain_s3.fft) begin
      chain_s3_shift.shift = stage_shift;
    end
  end

  always_ff @(posedge gclk_mul) begin
    chain_s1 <= chain_s0;
    chain_s2 <= chain_s1;
    chain_s3 <= chain_s2;
    chain_s4 <= chain_s3_shift;
    chain_s5 <= chain_s4;
    chain_slip_q <= chain_s5;
  end

  always_ff @(posedge gclk_bfy) begin
    chain_s6 <= chain_slip_v ? chain_slip_q : chain_s5;
    chain_s7 <= chain_s6;
    chain_s8 <= chain_s7;
  end

  assign mul_a_s3 = chain_s3.mul_a;
  assign mul_b_s3 = chain_s3.mul_b;
  assign mul_op_s3 = chain_s3.mul_op;
  assign mul_asrc_s3 = chain_s3.mul_asrc;
  assign twiddle_s3 = chain_s3.twiddle;
  assign chain_valid_s4 = chain_v[4];
  assign second_pass_s4 = chain_v[4] && chain_s4.second_pass;
  assign slipped_s6 = chain_v[6] && chain_s6.second_pass;

  // The butterfly slot of a two-pass multiply reads bfy_r one edge late too.
  assign addend_load = chain_slip_v || (chain_v[5] && !chain_slip);
  assign bfy_r_s5 = chain_slip_v ? chain_slip_q.bfy_r : chain_s5.bfy_r;

  // BUTTERFLY SLOT
  assign bfy_op_s6 = chain_s6.unit_op;
  assign bfy_shift_s6 = chain_s6.shift;
  assign bfy_wen_s8 = chain_v[8] && chain_s8.bfy_wen;
  assign bfy_dst_s8 = chain_s8.bfy_dst;

  // WRITE SLOT
  // A WB in an FFT bundle writes back to the butterfly's read addresses.
  write_t write_s1;
  write_t write_s2;
  write_t write_s3;
  write_t write_s4;
  write_t write_s5;
  write_t write_slip_q;
  write_t write_s6;
  write_t write_s7;
  /* verilator lint_off UNUSEDSIGNAL */
  write_t write_s8;
  /* verilator lint_on UNUSEDSIGNAL */
  write_t write_s2_next;

  always_comb begin
    write_s2_next = write_s1;
    if (write_s1.fft_wb) begin
      write_s2_next.lanes = rd_lanes_s1;
    end
    write_s2_next.mask = '0;
    for (int i = 0; i < 4; i++) begin
      write_s2_next.mask[write_s2_next.lanes[i].bank] = 1'b1;
    end
  end

  assign write_slip = write_v[5] && write_s5.late;

  always_ff @(posedge gclk_write) begin
    write_s1 <= write_s0;
    write_s2 <= write_s2_next;
    write_s3 <= write_s2;
    write_s4 <= write_s3;
    write_s5 <= write_s4;
    write_slip_q <= write_s5;
    write_s6 <= write_slip_v ? write_slip_q : write_s5;
    write_s7 <= write_s6;
    write_s8 <= write_s7;
  end

  assign st_s7 = write_v[7] && write_s7.st;
  assign sin_s7 = write_v[7] && write_s7.sin;
  assign st_src_s7 = write_s7.src;
  assign wr_mask_s7 = write_v[7] ? write_s7.mask : 8'd0;
  assign wr_valid_s8 = write_v[8];
  assign wr_chain_s8 = write_s8.chain;
  assign wr_late_s8 = write_s8.late;
  assign wr_lanes_s8 = write_s8.lanes;

endmodule
