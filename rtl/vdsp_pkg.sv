// Bundle fields, op codes and sizes shared by the cluster.
package vdsp_pkg;

  /* verilator lint_off UNUSEDPARAM */

`ifdef VDSP_CMUL_LANES
  localparam int CMUL_LANES = `VDSP_CMUL_LANES;
`else
  localparam int CMUL_LANES = 4;  // planned four lanes; 3 is a build option (define VDSP_CMUL_LANES)
`endif

  localparam logic [31:0] ID_VALUE = 32'h5644_5350;
  localparam logic [8:0] FRAME_RESET = 9'd511;

  // BUNDLE FIELD POSITIONS
  localparam int LS0_OP = 0;
  localparam int LS0_MODE = 2;
  localparam int LS0_IMM = 4;
  localparam int LS0_STEP = 15;
  localparam int LS0_DST = 26;
  localparam int LS0_REV = 31;
  localparam int LS1_OP = 32;
  localparam int LS1_MODE = 34;
  localparam int LS1_IMM = 36;
  localparam int LS1_STEP = 47;
  localparam int LS1_SRC = 58;
  localparam int LS1_REV = 63;
  localparam int MUL_OP = 64;
  localparam int MUL_ASRC = 66;
  localparam int MUL_A = 67;
  localparam int MUL_B = 72;
  localparam int BFY_OP = 80;
  localparam int BFY_SHIFT = 83;
  localparam int BFY_R = 85;
  localparam int BFY_DST = 90;
  localparam int BFY_WEN = 95;
  localparam int PERM_SEL = 100;
  localparam int SIN_NEXT = 108;
  localparam int SOUT_NEXT = 109;
  localparam int FFT_START = 110;

  // READ SLOT OPS
  localparam logic [1:0] LS0_NOP = 2'd0;
  localparam logic [1:0] LS0_LD = 2'd1;
  localparam logic [1:0] LS0_FFT = 2'd2;
  localparam logic [1:0] LS0_SOUT = 2'd3;

  // WRITE SLOT OPS
  localparam logic [1:0] LS1_NOP = 2'd0;
  localparam logic [1:0] LS1_ST = 2'd1;
  localparam logic [1:0] LS1_WB = 2'd2;
  localparam logic [1:0] LS1_SIN = 2'd3;

  // MULTIPLY SLOT OPS
  localparam logic [1:0] MUL_PASS = 2'd0;
  localparam logic [1:0] MUL_TWID = 2'd1;
  localparam logic [1:0] MUL_VMUL = 2'd2;
  localparam logic [1:0] MUL_VMULC = 2'd3;

  // BUTTERFLY SLOT OPS, AS CODED IN THE BUNDLE
  localparam logic [2:0] BFY_PASS = 3'd0;
  localparam logic [2:0] BFY_FFT = 3'd1;
  localparam logic [2:0] BFY_R4 = 3'd2;
  localparam logic [2:0] BFY_R2 = 3'd3;
  localparam logic [2:0] BFY_ADD = 3'd4;
  localparam logic [2:0] BFY_SUB = 3'd5;

  // BUTTERFLY UNIT OPS
  localparam logic [2:0] UNIT_PASS = 3'd0;
  localparam logic [2:0] UNIT_R4 = 3'd1;
  localparam logic [2:0] UNIT_R2 = 3'd2;
  localparam logic [2:0] UNIT_ADD = 3'd3;
  localparam logic [2:0] UNIT_SUB = 3'd4;

  // MULTIPLIER LANE MODES
  localparam logic [2:0] CMUL_MUL = 3'd0;
  localparam logic [2:0] CMUL_MULC = 3'd1;
  localparam logic [2:0] CMUL_ONE = 3'd2;

  // BUS REGISTER WORDS (haddr[10:2])
  localparam logic [8:0] REG_ID = 9'd0;
  localparam logic [8:0] REG_CONFIG = 9'd1;
  localparam logic [8:0] REG_STATUS = 9'd2;
  localparam logic [8:0] REG_FRAME = 9'd3;

  /* verilator lint_on UNUSEDPARAM */

  typedef struct packed {
    logic [1:0]  ls0_op;
    logic [1:0]  ls0_mode;
    logic [10:0] ls0_imm;
    logic [10:0] ls0_step;
    logic [4:0]  ls0_dst;
    logic        ls0_rev;
    logic [1:0]  ls1_op;
    logic [1:0]  ls1_mode;
    logic [10:0] ls1_imm;
    logic [10:0] ls1_step;
    logic [4:0]  ls1_src;
    logic        ls1_rev;
    logic [1:0]  mul_op;
    logic        mul_asrc;
    logic [4:0]  mul_a;
    logic [4:0]  mul_b;
    logic [2:0]  bfy_op;
    logic [1:0]  bfy_shift;
    logic [4:0]  bfy_r;
    logic [4:0]  bfy_dst;
    logic        bfy_wen;
    logic [7:0]  perm_sel;
    logic        sin_next;
    logic        sout_next;
    logic        fft_start;
  } bundle_t;

  // Bank and row of one lane of a quad.
  typedef struct packed {
    logic [2:0] bank;
    logic [7:0] row;
  } lane_loc_t;

  function automatic bundle_t bundle_fields(input logic [191:0] data);
    bundle_t fields;
    fields.ls0_op = data[LS0_OP +: 2];
    fields.ls0_mode = data[LS0_MODE +: 2];
    fields.ls0_imm = data[LS0_IMM +: 11];
    fields.ls0_step = data[LS0_STEP +: 11];
    fields.ls0_dst = data[LS0_DST +: 5];
    fields.ls0_rev = data[LS0_REV];
    fields.ls1_op = data[LS1_OP +: 2];
    fields.ls1_mode = data[LS1_MODE +: 2];
    fields.ls1_imm = data[LS1_IMM +: 11];
    fields.ls1_step = data[LS1_STEP +: 11];
    fields.ls1_src = data[LS1_SRC +: 5];
    fields.ls1_rev = data[LS1_REV];
    fields.mul_op = data[MUL_OP +: 2];
    fields.mul_asrc = data[MUL_ASRC];
    fields.mul_a = data[MUL_A +: 5];
    fields.mul_b = data[MUL_B +: 5];
    fields.bfy_op = data[BFY_OP +: 3];
    fields.bfy_shift = data[BFY_SHIFT +: 2];
    fields.bfy_r = data[BFY_R +: 5];
    fields.bfy_dst = data[BFY_DST +: 5];
    fields.bfy_wen = data[BFY_WEN];
    fields.perm_sel = data[PERM_SEL +: 8];
    fields.sin_next = data[SIN_NEXT];
    fields.sout_next = data[SOUT_NEXT];
    fields.fft_start = data[FFT_START];
    return fields;
  endfunction

  // Digit sum of address bits 9:0 modulo 4, the low two bits of the bank.
  function automatic logic [1:0] digit_sum(input logic [9:0] address);
    logic [1:0] low;
    logic [1:0] high;
    low = address[1:0] + address[3:2];
    high = address[5:4] + address[7:6];
    return low + high + address[9:8];
  endfunction

  function automatic lane_loc_t lane_loc(input logic [10:0] address);
    lane_loc_t loc;
    loc.bank = {address[10], digit_sum(address[9:0])};
    loc.row = address[7:0];
    return loc;
  endfunction

  // Digit-reversed order of the transform input.
  function automatic logic [10:0] rev_index(input logic [10:0] n);
    return {n[0], n[2:1], n[4:3], n[6:5], n[8:7], n[10:9]};
  endfunction

endpackage
