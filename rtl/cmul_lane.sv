// Complex multiply lane, Q1.15 operands to 18-bit rounded products in two stages.
module cmul_lane (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [2:0]  mode,
  output logic [17:0] y_re,
  output logic [17:0] y_im
);

  localparam int WIDTH = 33;  // exact product sum, rounding constant included
  localparam int ROWS = 17;   // 16 Booth rows and one correction row

  // MODE DECODE
  logic multiply;
  logic conjugate;
  logic move_swap;
  logic move_negate_re;
  logic move_negate_im;

  assign multiply = (mode == 3'd0) || (mode == 3'd1) || (mode[2:1] == 2'b11);
  assign conjugate = (mode == 3'd1);
  assign move_swap = (mode == 3'd3) || (mode == 3'd5);
  assign move_negate_re = (mode == 3'd4) || (mode == 3'd5);
  assign move_negate_im = (mode == 3'd3) || (mode == 3'd4);

  // OPERANDS
  logic [15:0] a_re;
  logic [15:0] a_im;
  logic [15:0] b_re;
  logic [15:0] b_im;

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // EXACT MOVES
  // The move modes bypass the tree and are selected after the final add.
  logic [16:0] move_source_re;
  logic [16:0] move_source_im;
  logic [16:0] move_re;
  logic [16:0] move_im;

  assign move_source_re = move_swap ? {a_im[15], a_im} : {a_re[15], a_re};
  assign move_source_im = move_swap ? {a_re[15], a_re} : {a_im[15], a_im};
  assign move_re = move_negate_re ? -move_source_re : move_source_re;
  assign move_im = move_negate_im ? -move_source_im : move_source_im;

  // BOOTH RECODING OF B
  // A zero digit never carries a sign, so its row and its negation bit are 0.
  logic [16:0] b_re_pad;
  logic [16:0] b_im_pad;
  logic [7:0]  re_one;
  logic [7:0]  re_two;
  logic [7:0]  re_sign;
  logic [7:0]  im_one;
  logic [7:0]  im_two;
  logic [7:0]  im_sign;

  assign b_re_pad = {b_re, 1'b0};
  assign b_im_pad = {b_im, 1'b0};

  for (genvar k = 0; k < 8; k++) begin : g_recode
    logic [2:0] re_bits;
    logic [2:0] im_bits;

    assign re_bits = b_re_pad[2*k+2 : 2*k];
    assign im_bits = b_im_pad[2*k+2 : 2*k];

    assign re_one[k] = re_bits[1] ^ re_bits[0];
    assign re_two[k] = (re_bits == 3'b100) || (re_bits == 3'b011);
    assign re_sign[k] = re_bits[2];
    assign im_one[k] = im_bits[1] ^ im_bits[0];
    assign im_two[k] = (im_bits == 3'b100) || (im_bits == 3'b011);
    assign im_sign[k] = im_bits[2];
  end

  // Row negation per product term. The b_im digits change sign for the
  // conjugate, and the ai*bi term of the real part is subtracted.
  logic [7:0] re_nonzero;
  logic [7:0] im_nonzero;
  logic [7:0] neg_ar_br;  // real part, ar * br
  logic [7:0] neg_ai_bi;  // real part, -ai * bi'
  logic [7:0] neg_ar_bi;  // imaginary part, ar * bi'
  logic [7:0] neg_ai_br;  // imaginary part, ai * br

  assign re_nonzero = re_one | re_two;
  assign im_nonzero = im_one | im_two;
  assign neg_ar_br = re_sign & re_nonzero;
  assign neg_ai_bi = (im_sign ^ {8{!conjugate}}) & im_nonzero;
  assign neg_ar_bi = (im_sign ^ {8{conjugate}}) & im_nonzero;
  assign neg_ai_br = re_sign & re_nonzero;

  // PARTIAL PRODUCT ROWS
  // Row k of a term sits at bit 2k. Its +1 for negation goes into the free
  // bit 2k of row k+1, and the last two of each part into the correction row.
  function automatic logic [16:0] booth_pick(input logic [15:0] multiplicand,
                                             input logic one,
                                             input logic two,
                                             input logic negate);
    logic [16:0] pick;
    pick = one ? {multiplicand[15], multiplicand} : (two ? {multiplicand, 1'b0} : 17'd0);
    return negate ? ~pick : pick;
  endfunction

  logic [WIDTH-1:0] rows [2][ROWS];

  for (genvar k = 0; k < 8; k++) begin : g_rows
    logic [16:0] pick_ar_br;
    logic [16:0] pick_ai_bi;
    logic [16:0] pick_ar_bi;
    logic [16:0] pick_ai_br;
    logic [WIDTH-1:0] carry_in [4];

    assign pick_ar_br = booth_pick(a_re, re_one[k], re_two[k], neg_ar_br[k]);
    assign pick_ai_bi = booth_pick(a_im, im_one[k], im_two[k], neg_ai_bi[k]);
    assign pick_ar_bi = booth_pick(a_re, im_one[k], im_two[k], neg_ar_bi[k]);
    assign pick_ai_br = booth_pick(a_im, re_one[k], re_two[k], neg_ai_br[k]);

    if (k == 0) begin : g_first
      assign carry_in[0] = '0;
      assign carry_in[1] = '0;
      assign carry_in[2] = '0;
      assign carry_in[3] = '0;
    end else begin : g_next
      assign carry_in[0] = WIDTH'(neg_ar_br[k-1]) << (2*k - 2);
      assign carry_in[1] = WIDTH'(neg_ai_bi[k-1]) << (2*k - 2);
      assign carry_in[2] = WIDTH'(neg_ar_bi[k-1]) << (2*k - 2);
      assign carry_in[3] = WIDTH'(neg_ai_br[k-1]) << (2*k - 2);
    end

    assign rows[0][k] = ({{(WIDTH-17){pick_ar_br[16]}}, pick_ar_br} << (2*k)) | carry_in[0];
    assign rows[0][k+8] = ({{(WIDTH-17){pick_ai_bi[16]}}, pick_ai_bi} << (2*k)) | carry_in[1];
    assign rows[1][k] = ({{(WIDTH-17){pick_ar_bi[16]}}, pick_ar_bi} << (2*k)) | carry_in[2];
    assign rows[1][k+8] = ({{(WIDTH-17){pick_ai_br[16]}}, pick_ai_br} << (2*k)) | carry_in[3];
  end

  // CORRECTION ROW
  // Bit 14 holds 2^14 for rounding plus the last two negation bits. The sum is
  // 1, 2 or 3 and fits bits 15:14.
  assign rows[0][16] = {17'd0, neg_ar_br[7] | neg_ai_bi[7], !(neg_ar_br[7] ^ neg_ai_bi[7]), 14'd0};
  assign rows[1][16] = {17'd0, neg_ar_bi[7] | neg_ai_br[7], !(neg_ar_bi[7] ^ neg_ai_br[7]), 14'd0};

  // CARRY-SAVE TREE
  // 17 -> 12 -> 8 -> 6 -> 4 -> 3 -> 2 rows with 3:2 counters on whole rows.
  function automatic logic [WIDTH-1:0] csa_sum(input logic [WIDTH-1:0] x,
                                               input logic [WIDTH-1:0] y,
                                               input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] csa_carry(input logic [WIDTH-1:0] x,
                                                 input logic [WIDTH-1:0] y,
                                                 input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [WIDTH-1:0] level1 [2][12];
  logic [WIDTH-1:0] level2 [2][8];
  logic [WIDTH-1:0] level3 [2][6];
  logic [WIDTH-1:0] level4 [2][4];
  logic [WIDTH-1:0] level5 [2][3];
  logic [WIDTH-1:0] tree_sum [2];
  logic [WIDTH-1:0] tree_carry [2];

  for (genvar p = 0; p < 2; p++) begin : g_tree
    for (genvar g = 0; g < 5; g++) begin : g_level1
      assign level1[p][2*g] = csa_sum(rows[p][3*g], rows[p][3*g+1], rows[p][3*g+2]);
      assign level1[p][2*g+1] = csa_carry(rows[p][3*g], rows[p][3*g+1], rows[p][3*g+2]);
    end
    assign level1[p][10] = rows[p][15];
    assign level1[p][11] = rows[p][16];

    for (genvar g = 0; g < 4; g++) begin : g_level2
      assign level2[p][2*g] = csa_sum(level1[p][3*g], level1[p][3*g+1], level1[p][3*g+2]);
      assign level2[p][2*g+1] = csa_carry(level1[p][3*g], level1[p][3*g+1], level1[p][3*g+2]);
    end

    for (genvar g = 0; g < 2; g++) begin : g_level3
      assign level3[p][2*g] = csa_sum(level2[p][3*g], level2[p][3*g+1], level2[p][3*g+2]);
      assign level3[p][2*g+1] = csa_carry(level2[p][3*g], level2[p][3*g+1], level2[p][3*g+2]);
    end
    assign level3[p][4] = level2[p][6];
    assign level3[p][5] = level2[p][7];

    for (genvar g = 0; g < 2; g++) begin : g_level4
      assign level4[p][2*g] = csa_sum(level3[p][3*g], level3[p][3*g+1], level3[p][3*g+2]);
      assign level4[p][2*g+1] = csa_carry(level3[p][3*g], level3[p][3*g+1], level3[p][3*g+2]);
    end

    assign level5[p][0] = csa_sum(level4[p][0], level4[p][1], level4[p][2]);
    assign level5[p][1] = csa_carry(level4[p][0], level4[p][1], level4[p][2]);
    assign level5[p][2] = level4[p][3];

    assign tree_sum[p] = csa_sum(level5[p][0], level5[p][1], level5[p][2]);
    assign tree_carry[p] = csa_carry(level5[p][0], level5[p][1], level5[p][2]);
  end

  // STAGE 1 REGISTERS
  // Bits 2:0 of the final carry row are always 0, so the sum bits below them
  // can never carry into the result and neither row keeps them. A move value
  // fits 17 bits and is sign-extended at the output.
  logic [WIDTH-1:3] sum_q [2];
  logic [WIDTH-1:3] carry_q [2];
  logic             multiply_q;
  logic [16:0]      move_re_q;
  logic [16:0]      move_im_q;

  always_ff @(posedge clk) begin
    multiply_q <= multiply;
    move_re_q <= move_re;
    move_im_q <= move_im;
    sum_q[0] <= tree_sum[0][WIDTH-1:3];
    sum_q[1] <= tree_sum[1][WIDTH-1:3];
    carry_q[0] <= tree_carry[0][WIDTH-1:3];
    carry_q[1] <= tree_carry[1][WIDTH-1:3];
  end

  // FINAL ADD AND ROUNDING
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:3] product_re;  // bits 14:3 only feed the carry
  logic [WIDTH-1:3] product_im;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product_re = sum_q[0] + carry_q[0];
  assign product_im = sum_q[1] + carry_q[1];

  always_ff @(posedge clk) begin
    y_re <= multiply_q ? product_re[WIDTH-1:15] : {move_re_q[16], move_re_q};
    y_im <= multiply_q ? product_im[WIDTH-1:15] : {move_im_q[16], move_im_q};
  end

endmodule
