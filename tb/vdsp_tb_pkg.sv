`timescale 1ns/1ps

package vdsp_tb_pkg;

  typedef logic [191:0] bundle_t;
  typedef logic [127:0] beat_t;

  // READ SLOT, WRITE SLOT AND DATAPATH CODES
  localparam int LS0_NOP  = 0;
  localparam int LS0_LD   = 1;
  localparam int LS0_FFT  = 2;
  localparam int LS0_SOUT = 3;

  localparam int LS1_NOP = 0;
  localparam int LS1_ST  = 1;
  localparam int LS1_WB  = 2;
  localparam int LS1_SIN = 3;

  localparam int MUL_PASS  = 0;
  localparam int MUL_TWID  = 1;
  localparam int MUL_VMUL  = 2;
  localparam int MUL_VMULC = 3;

  localparam int BFY_PASS = 0;
  localparam int BFY_FFT  = 1;
  localparam int BFY_R4   = 2;
  localparam int BFY_R2   = 3;
  localparam int BFY_ADD  = 4;
  localparam int BFY_SUB  = 5;

  // BUS REGISTERS
  localparam logic [31:0] REG_ID      = 32'h000;
  localparam logic [31:0] REG_CONFIG  = 32'h004;
  localparam logic [31:0] REG_STATUS  = 32'h008;
  localparam logic [31:0] REG_FRAME   = 32'h00C;
  localparam logic [31:0] REG_TWIDDLE = 32'h400;
  localparam logic [31:0] ID_VALUE    = 32'h5644_5350;

  localparam int STATUS_UNDERRUN  = 9;
  localparam int STATUS_OVERRUN   = 10;
  localparam int STATUS_TLAST_ERR = 11;

  localparam int FFT_POINTS  = 2048;
  localparam int FFT_BUNDLES = 3072;
  localparam int FFT_BEATS   = 512;

  // BUNDLE FIELDS
  // The bundle functions stay out of line in Verilator (no_inline_task) to keep the bench's C++ small.
  typedef struct {
    int ls0_op;
    int ls0_mode;
    int ls0_imm;
    int ls0_step;
    int ls0_dst;
    int ls0_rev;
    int ls1_op;
    int ls1_mode;
    int ls1_imm;
    int ls1_step;
    int ls1_src;
    int ls1_rev;
    int mul_op;
    int mul_asrc;
    int mul_a;
    int mul_b;
    int bfy_op;
    int bfy_shift;
    int bfy_r;
    int bfy_dst;
    int bfy_wen;
    int perm_sel;
    int sin_next;
    int sout_next;
    int fft_start;
  } fields_t;

  function automatic fields_t no_fields();
    /*verilator no_inline_task*/
    fields_t f;
    f = '{default: 0};
    return f;
  endfunction

  function automatic bundle_t pack(fields_t f);
    /*verilator no_inline_task*/
    bundle_t b;
    b = '0;
    b[1:0]     = 2'(f.ls0_op);
    b[3:2]     = 2'(f.ls0_mode);
    b[14:4]    = 11'(f.ls0_imm);
    b[25:15]   = 11'(f.ls0_step);
    b[30:26]   = 5'(f.ls0_dst);
    b[31]      = 1'(f.ls0_rev);
    b[33:32]   = 2'(f.ls1_op);
    b[35:34]   = 2'(f.ls1_mode);
    b[46:36]   = 11'(f.ls1_imm);
    b[57:47]   = 11'(f.ls1_step);
    b[62:58]   = 5'(f.ls1_src);
    b[63]      = 1'(f.ls1_rev);
    b[65:64]   = 2'(f.mul_op);
    b[66]      = 1'(f.mul_asrc);
    b[71:67]   = 5'(f.mul_a);
    b[76:72]   = 5'(f.mul_b);
    b[82:80]   = 3'(f.bfy_op);
    b[84:83]   = 2'(f.bfy_shift);
    b[89:85]   = 5'(f.bfy_r);
    b[94:90]   = 5'(f.bfy_dst);
    b[95]      = 1'(f.bfy_wen);
    b[107:100] = 8'(f.perm_sel);
    b[108]     = 1'(f.sin_next);
    b[109]     = 1'(f.sout_next);
    b[110]     = 1'(f.fft_start);
    return b;
  endfunction

  function automatic fields_t unpack(bundle_t b);
    /*verilator no_inline_task*/
    fields_t f;
    f.ls0_op    = int'(b[1:0]);
    f.ls0_mode  = int'(b[3:2]);
    f.ls0_imm   = int'(b[14:4]);
    f.ls0_step  = int'(b[25:15]);
    f.ls0_dst   = int'(b[30:26]);
    f.ls0_rev   = int'(b[31]);
    f.ls1_op    = int'(b[33:32]);
    f.ls1_mode  = int'(b[35:34]);
    f.ls1_imm   = int'(b[46:36]);
    f.ls1_step  = int'(b[57:47]);
    f.ls1_src   = int'(b[62:58]);
    f.ls1_rev   = int'(b[63]);
    f.mul_op    = int'(b[65:64]);
    f.mul_asrc  = int'(b[66]);
    f.mul_a     = int'(b[71:67]);
    f.mul_b     = int'(b[76:72]);
    f.bfy_op    = int'(b[82:80]);
    f.bfy_shift = int'(b[84:83]);
    f.bfy_r     = int'(b[89:85]);
    f.bfy_dst   = int'(b[94:90]);
    f.bfy_wen   = int'(b[95]);
    f.perm_sel  = int'(b[107:100]);
    f.sin_next  = int'(b[108]);
    f.sout_next = int'(b[109]);
    f.fft_start = int'(b[110]);
    return f;
  endfunction

  // COMMON BUNDLES
  function automatic bundle_t nop_bundle(int sin_next = 0, int sout_next = 0);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.sin_next  = sin_next;
    f.sout_next = sout_next;
    return pack(f);
  endfunction

  function automatic bundle_t fft_bundle(int start);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.ls0_op    = LS0_FFT;
    f.ls1_op    = LS1_WB;
    f.mul_op    = MUL_TWID;
    f.bfy_op    = BFY_FFT;
    f.fft_start = start;
    return pack(f);
  endfunction

  function automatic bundle_t sin_bundle(int sin_next, int rev = 1, int mode = 1, int imm = 0, int step = 4);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.ls1_op = LS1_SIN;
    f.ls1_mode = mode;
    f.ls1_imm = imm;
    f.ls1_step = step;
    f.ls1_rev = rev;
    f.sin_next = sin_next;
    return pack(f);
  endfunction

  function automatic bundle_t sout_bundle(int sout_next, int mode = 1, int imm = 0, int step = 4, int rev = 0);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.ls0_op = LS0_SOUT;
    f.ls0_mode = mode;
    f.ls0_imm = imm;
    f.ls0_step = step;
    f.ls0_rev = rev;
    f.sout_next = sout_next;
    return pack(f);
  endfunction

  function automatic bundle_t store_bundle(int addr, int source);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.ls1_op = LS1_ST;
    f.ls1_imm = addr;
    f.ls1_src = source;
    return pack(f);
  endfunction

  function automatic bundle_t load_bundle(int addr, int destination);
    /*verilator no_inline_task*/
    fields_t f = no_fields();
    f.ls0_op = LS0_LD;
    f.ls0_imm = addr;
    f.ls0_dst = destination;
    return pack(f);
  endfunction

  function automatic bundle_t single_sout(int addr);
    /*verilator no_inline_task*/
    return sout_bundle(0, 0, addr, 0, 0);
  endfunction

  // ADDRESSES
  function automatic int rev11(int n);
    int m;
    int r;
    m = (n >> 1) & 10'h3FF;
    r = (n & 1) << 10;
    for (int i = 0; i < 5; i++)
      r |= ((m >> (2 * (4 - i))) & 3) << (2 * i);
    return r;
  endfunction

  function automatic int bank_of(int n);
    int sum;
    sum = 0;
    for (int i = 0; i < 5; i++)
      sum += (n >> (2 * i)) & 3;
    return (((n >> 10) & 1) << 2) | (sum & 3);
  endfunction

  function automatic int lane_address(int base, int lane, int rev);
    int a;
    a = ((base & 11'h7FC) + lane) & 11'h7FF;
    return rev ? rev11(a) : a;
  endfunction

  // SAMPLE ARITHMETIC
  function automatic int re16(logic [31:0] w);
    return int'($signed(w[31:16]));
  endfunction

  function automatic int im16(logic [31:0] w);
    return int'($signed(w[15:0]));
  endfunction

  function automatic logic [31:0] word(int re, int im);
    return {re[15:0], im[15:0]};
  endfunction

  function automatic int round15(longint p);
    longint q;
    q = (p + 64'sd16384) >>> 15;
    return int'(q);
  endfunction

  function automatic int round_shift(int z, int s);
    if (s == 0)
      return z;
    return (z + (1 << (s - 1))) >>> s;
  endfunction

  function automatic int sat16(int z);
    if (z > 32767)
      return 32767;
    if (z < -32768)
      return -32768;
    return z;
  endfunction

  function automatic int part_class(int v);
    if (v >= -4096 && v <= 4095)
      return 0;
    if (v >= -8192 && v <= 8191)
      return 1;
    if (v >= -16384 && v <= 16383)
      return 2;
    return 3;
  endfunction

  function automatic int word_class(logic [31:0] w);
    int a;
    int b;
    a = part_class(re16(w));
    b = part_class(im16(w));
    return (a > b) ? a : b;
  endfunction

  // Product of two Q1.15 values, conj_b selects A * conj(B)
  function automatic void cmul(input int ar, input int ai, input int br, input int bi,
                               input bit conj_b, output int yr, output int yi);
    longint pr;
    longint pi;
    if (conj_b) begin
      pr = longint'(ar) * br + longint'(ai) * bi;
      pi = longint'(ai) * br - longint'(ar) * bi;
    end else begin
      pr = longint'(ar) * br - longint'(ai) * bi;
      pi = longint'(ar) * bi + longint'(ai) * br;
    end
    yr = round15(pr);
    yi = round15(pi);
  endfunction

  // Twiddle W^e from the octant table, exact = 1 where the product is a move
  function automatic void twiddle(input logic [31:0] table_word[256], input int e,
                                  output int wr, output int wi, output bit exact);
    int q;
    int ep;
    int tr;
    int ti;
    q  = (e >> 9) & 3;
    ep = e & 511;
    exact = (ep == 0);
    if (ep == 0) begin
      tr = 1;
      ti = 0;
    end else if (ep == 256) begin
      tr = 23170;
      ti = -23170;
    end else if (ep < 256) begin
      tr = re16(table_word[ep]);
      ti = im16(table_word[ep]);
    end else begin
      tr = -im16(table_word[512 - ep]);
      ti = -re16(table_word[512 - ep]);
    end
    for (int k = 0; k < q; k++) begin
      int t;
      t  = tr;
      tr = ti;
      ti = -t;
    end
    wr = tr;
    wi = ti;
  endfunction

  // Butterfly network on four products, result in z
  function automatic void butterfly(input int op, input int yr[4], input int yi[4],
                                    input int rr[4], input int ri[4],
                                    output int zr[4], output int zi[4]);
    case (op)
      BFY_R4: begin
        zr[0] = yr[0] + yr[1] + yr[2] + yr[3];
        zi[0] = yi[0] + yi[1] + yi[2] + yi[3];
        zr[1] = yr[0] + yi[1] - yr[2] - yi[3];
        zi[1] = yi[0] - yr[1] - yi[2] + yr[3];
        zr[2] = yr[0] - yr[1] + yr[2] - yr[3];
        zi[2] = yi[0] - yi[1] + yi[2] - yi[3];
        zr[3] = yr[0] - yi[1] - yr[2] + yi[3];
        zi[3] = yi[0] + yr[1] - yi[2] - yr[3];
      end
      BFY_R2: begin
        zr[0] = yr[0] + yr[1];
        zi[0] = yi[0] + yi[1];
        zr[1] = yr[0] - yr[1];
        zi[1] = yi[0] - yi[1];
        zr[2] = yr[2] + yr[3];
        zi[2] = yi[2] + yi[3];
        zr[3] = yr[2] - yr[3];
        zi[3] = yi[2] - yi[3];
      end
      BFY_ADD: begin
        for (int i = 0; i < 4; i++) begin
          zr[i] = yr[i] + rr[i];
          zi[i] = yi[i] + ri[i];
        end
      end
      BFY_SUB: begin
        for (int i = 0; i < 4; i++) begin
          zr[i] = yr[i] - rr[i];
          zi[i] = yi[i] - ri[i];
        end
      end
      default: begin
        zr = yr;
        zi = yi;
      end
    endcase
  endfunction

  function automatic int parse_hex_digit(byte c);
    if (c >= "0" && c <= "9")
      return c - "0";
    if (c >= "a" && c <= "f")
      return c - "a" + 10;
    if (c >= "A" && c <= "F")
      return c - "A" + 10;
    return -1;
  endfunction

  // Hex values one per line, with // comments and _ separators
  function automatic void read_hex(input string path, input int digits, output logic [191:0] values[$],
                                   output string problems[$]);
    int    fd;
    int    line_number;
    string line;
    values.delete();
    problems.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problems.push_back($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [191:0] value;
      int count;
      line_number++;
      value = '0;
      count = 0;
      for (int k = 0; k < line.len(); k++) begin
        byte c = line[k];
        int d;
        if (c == "/" && k + 1 < line.len() && line[k + 1] == "/")
          break;
        if (c == " " || c == "\t" || c == "\n" || c == "\r" || c == "_")
          continue;
        d = parse_hex_digit(c);
        if (d < 0) begin
          problems.push_back($sformatf("%s line %0d: not a hex digit '%s'", path, line_number, line.substr(k, k)));
          break;
        end
        value = (value << 4) | 192'(d);
        count++;
      end
      if (count > digits)
        problems.push_back($sformatf("%s line %0d: %0d digits, at most %0d expected", path, line_number, count, digits));
      if (count > 0)
        values.push_back(value);
    end
    $fclose(fd);
  endfunction

endpackage
