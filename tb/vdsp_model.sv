`timescale 1ns/1ps

class vdsp_model;
  logic [31:0] mem[2048];
  bit          mem_known[2048];
  logic [31:0] mem_choice[2048][4];   // values an unknown word may hold after a reset cut its writes
  int          mem_choices[2048];     // 0 when the word is known or wholly unknown
  logic [31:0] rf[32][4];
  bit          rf_known[32][4];
  logic [31:0] table_word[256];
  bit          table_known;

  bit lanes3;                         // three multiplier lanes
  int ptr0;
  int ptr1;
  int config_fixed;
  int config_shift;
  int detector;
  bit detector_known;
  int blk_exp;
  bit blk_exp_known;
  bit underrun;
  bit overrun;
  int accepted;
  int sout_pushed;
  int transforms;
  int hinted_misses;                  // SIN underruns and SOUT overruns after a hint

  vdsp_flight        flights[$];
  vdsp_tb_pkg::beat_t in_fifo[$];
  vdsp_expected_beat out_fifo[$];
  bit [7:0]          read_banks[int];
  bit [7:0]          write_banks[int];
  int                queue_level[8];       // writes waiting in each bank's buffer
  bit                buffer_busy[int];     // some bank buffer holds a write after this edge

  function new();
    for (int n = 0; n < 2048; n++) begin
      mem[n] = '0;
      mem_known[n] = 0;
      mem_choices[n] = 0;
    end
    for (int q = 0; q < 32; q++)
      for (int i = 0; i < 4; i++) begin
        rf[q][i] = '0;
        rf_known[q][i] = 0;
      end
    for (int r = 0; r < 256; r++)
      table_word[r] = '0;
    table_known = 0;
    lanes3 = 0;
    accepted = 0;
    sout_pushed = 0;
    transforms = 0;
    hinted_misses = 0;
    reset_core();
  endfunction

  // CORE RESET
  // Writes still in flight may or may not land. A bank word keeps the set of values it may
  // hold, and a register-file quarter becomes unknown.
  function void reset_core();
    cut_writes();
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.f.ls0_op == vdsp_tb_pkg::LS0_LD)
        for (int i = 0; i < 4; i++)
          rf_known[fl.f.ls0_dst][i] = 0;
      if (fl.f.bfy_wen)
        for (int i = 0; i < 4; i++)
          rf_known[fl.f.bfy_dst][i] = 0;
      if (fl.f.ls0_op == vdsp_tb_pkg::LS0_FFT)
        forget_memory();
    end
    flights.delete();
    in_fifo.delete();
    out_fifo.delete();
    read_banks.delete();
    write_banks.delete();
    buffer_busy.delete();
    foreach (queue_level[b])
      queue_level[b] = 0;
    ptr0 = 0;
    ptr1 = 0;
    config_fixed = 0;
    config_shift = 0;
    detector = 0;
    detector_known = 1;
    blk_exp = 0;
    blk_exp_known = 1;
    underrun = 0;
    overrun = 0;
  endfunction

  function void forget_memory();
    for (int n = 0; n < 2048; n++) begin
      mem_known[n] = 0;
      mem_choices[n] = 0;
    end
    detector_known = 0;
  endfunction

  // CUT WRITES
  // Each word written by a bundle in flight holds its value from before the first of those
  // writes or the value of one of them. The set is dropped when a member is unknown.
  function void cut_writes();
    int touched[int];
    foreach (flights[k])
      if (flights[k].writes_bank)
        for (int i = 0; i < 4; i++)
          touched[flights[k].wr_addr[i]] = 1;

    foreach (touched[a]) begin
      logic [31:0] values[$];
      bit          known;
      vdsp_flight  first;
      int          first_lane;

      first = null;
      first_lane = 0;
      foreach (flights[k]) begin
        vdsp_flight fl = flights[k];
        if (fl.writes_bank && fl.write_done)
          for (int i = 0; i < 4; i++)
            if (fl.wr_addr[i] == a && (first == null || fl.wb_edge < first.wb_edge)) begin
              first = fl;
              first_lane = i;
            end
      end

      known = 1;
      if (first != null)
        add_word(values, known, first.old_word[first_lane], first.old_known[first_lane],
                 first.old_choice[first_lane], first.old_choices[first_lane]);
      else
        add_word(values, known, mem[a], mem_known[a], mem_choice[a], mem_choices[a]);

      foreach (flights[k]) begin
        vdsp_flight fl = flights[k];
        if (fl.writes_bank)
          for (int i = 0; i < 4; i++)
            if (fl.wr_addr[i] == a) begin
              logic [31:0] v;
              bit          v_known;
              cut_value(fl, i, v, v_known);
              add_value(values, known, v, v_known);
            end
      end

      if (!known || values.size() > 4) begin
        mem_known[a] = 0;
        mem_choices[a] = 0;
      end else if (values.size() == 1) begin
        mem[a] = values[0];
        mem_known[a] = 1;
        mem_choices[a] = 0;
      end else begin
        mem_known[a] = 0;
        mem_choices[a] = values.size();
        foreach (values[m])
          mem_choice[a][m] = values[m];
      end
    end
  endfunction

  function void add_value(ref logic [31:0] values[$], ref bit known, input logic [31:0] v, input bit v_known);
    if (!v_known) begin
      known = 0;
      return;
    end
    foreach (values[m])
      if (values[m] === v)
        return;
    values.push_back(v);
  endfunction

  function void add_word(ref logic [31:0] values[$], ref bit known, input logic [31:0] v, input bit v_known,
                         input logic [31:0] choice[4], input int choices);
    if (choices > 0) begin
      for (int m = 0; m < choices; m++)
        add_value(values, known, choice[m], 1);
    end else begin
      add_value(values, known, v, v_known);
    end
  endfunction

  // Lane value that a bundle cut by a reset would have written. ST data not read yet comes
  // from its quarter, unless a register-file write in flight may change that quarter.
  function void cut_value(vdsp_flight fl, int lane, output logic [31:0] v, output bit v_known);
    if (fl.f.ls1_op == vdsp_tb_pkg::LS1_WB) begin
      v = fl.chain[lane];
      v_known = fl.chain_done && fl.chain_known[lane];
    end else if (fl.store_taken || fl.f.ls1_op == vdsp_tb_pkg::LS1_SIN) begin
      v = fl.store[lane];
      v_known = fl.store_taken && fl.store_known[lane];
    end else begin
      v = rf[fl.f.ls1_src][lane];
      v_known = rf_known[fl.f.ls1_src][lane];
      foreach (flights[k])
        if ((flights[k].f.ls0_op == vdsp_tb_pkg::LS0_LD && flights[k].f.ls0_dst == fl.f.ls1_src)
            || (flights[k].f.bfy_wen && flights[k].f.bfy_dst == fl.f.ls1_src))
          v_known = 0;
    end
  endfunction

  // ACCEPTANCE
  function vdsp_flight accept(vdsp_tb_pkg::bundle_t data, int at_edge);
    vdsp_flight fl = new();
    int base;
    fl.f = vdsp_tb_pkg::unpack(data);
    fl.e0 = at_edge;
    fl.index = accepted;
    accepted++;
    fl.vmul_two_pass = lanes3 && (fl.f.mul_op == vdsp_tb_pkg::MUL_VMUL || fl.f.mul_op == vdsp_tb_pkg::MUL_VMULC);
    fl.chain_edge = at_edge + (fl.vmul_two_pass ? 10 : 9);
    fl.wb_edge = at_edge + ((fl.vmul_two_pass && fl.f.ls1_op == vdsp_tb_pkg::LS1_WB) ? 11 : 10);

    fl.reads_bank = (fl.f.ls0_op == vdsp_tb_pkg::LS0_LD || fl.f.ls0_op == vdsp_tb_pkg::LS0_SOUT);
    if (fl.reads_bank) begin
      base = next_base(fl.f.ls0_mode, fl.f.ls0_imm, fl.f.ls0_step, ptr0);
      for (int i = 0; i < 4; i++)
        fl.rd_addr[i] = vdsp_tb_pkg::lane_address(base, i, fl.f.ls0_rev);
      for (int i = 0; i < 4; i++)
        read_banks[at_edge + 3] |= 8'(1 << vdsp_tb_pkg::bank_of(fl.rd_addr[i]));
    end

    fl.writes_bank = (fl.f.ls1_op != vdsp_tb_pkg::LS1_NOP) && (fl.f.ls0_op != vdsp_tb_pkg::LS0_FFT);
    if (fl.writes_bank) begin
      base = next_base(fl.f.ls1_mode, fl.f.ls1_imm, fl.f.ls1_step, ptr1);
      for (int i = 0; i < 4; i++)
        fl.wr_addr[i] = vdsp_tb_pkg::lane_address(base, i, fl.f.ls1_rev);
      for (int i = 0; i < 4; i++)
        write_banks[fl.wb_edge] |= 8'(1 << vdsp_tb_pkg::bank_of(fl.wr_addr[i]));
    end

    if (fl.f.ls0_op == vdsp_tb_pkg::LS0_FFT && fl.f.fft_start)
      transform();

    flights.push_back(fl);
    return fl;
  endfunction

  // Base address of a slot, with the pointer update of its mode
  function int next_base(int mode, int imm, int step, ref int ptr);
    int base;
    case (mode)
      0: base = imm;
      1: begin
        base = ptr;
        ptr = (ptr + step) & 11'h7FF;
      end
      2: begin
        base = imm;
        ptr = (imm + step) & 11'h7FF;
      end
      default: base = ptr;
    endcase
    return base;
  endfunction

  function bit collision(int at_edge);
    if (!read_banks.exists(at_edge) || !write_banks.exists(at_edge))
      return 0;
    return (read_banks[at_edge] & write_banks[at_edge]) != 0;
  endfunction

  function bit buffer_waiting(int at_edge);
    return buffer_busy.exists(at_edge) && buffer_busy[at_edge];
  endfunction

  // A write enters a bank's buffer at this edge: its bank is read then or still holds waiting
  // writes. Call before edge_step of the same edge.
  function bit write_enters(int at_edge);
    bit [7:0] reads = read_banks.exists(at_edge) ? read_banks[at_edge] : 8'd0;
    bit [7:0] writes = write_banks.exists(at_edge) ? write_banks[at_edge] : 8'd0;
    for (int b = 0; b < 8; b++)
      if (writes[b] && (reads[b] || queue_level[b] > 0))
        return 1;
    return 0;
  endfunction

  // Stream operations accepted but not yet at their FIFO edge
  function int pending(int op_edge, bit input_side, int t);
    int count = 0;
    foreach (flights[k])
      if ((input_side ? flights[k].f.ls1_op == vdsp_tb_pkg::LS1_SIN : flights[k].f.ls0_op == vdsp_tb_pkg::LS0_SOUT)
          && t < flights[k].e0 + op_edge)
        count++;
    return count;
  endfunction

  function void accept_beat(vdsp_tb_pkg::beat_t data);
    in_fifo.push_back(data);
  endfunction

  // EDGE
  function void edge_step(int t);
    // register-file writes, the chain's port last so that it wins
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.f.ls0_op == vdsp_tb_pkg::LS0_LD && t == fl.e0 + 5)
        for (int i = 0; i < 4; i++) begin
          rf[fl.f.ls0_dst][i] = fl.rd[i];
          rf_known[fl.f.ls0_dst][i] = fl.rd_known[i];
        end
    end
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.f.bfy_wen && fl.f.ls0_op != vdsp_tb_pkg::LS0_FFT && t == fl.chain_edge)
        for (int i = 0; i < 4; i++) begin
          rf[fl.f.bfy_dst][i] = fl.chain[i];
          rf_known[fl.f.bfy_dst][i] = fl.chain_known[i];
        end
    end

    // register-file reads
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (t == fl.e0 + 3)
        for (int i = 0; i < 4; i++) begin
          fl.op_b[i] = rf[fl.f.mul_b][i];
          fl.op_b_known[i] = rf_known[fl.f.mul_b][i];
          if (fl.f.mul_asrc) begin
            fl.op_a[i] = rf[fl.f.mul_a][i];
            fl.op_a_known[i] = rf_known[fl.f.mul_a][i];
          end
        end
      // a two-pass multiply reads bfy_r one edge later
      if (t == fl.e0 + (fl.vmul_two_pass ? 6 : 5))
        for (int i = 0; i < 4; i++) begin
          fl.op_r[i] = rf[fl.f.bfy_r][i];
          fl.op_r_known[i] = rf_known[fl.f.bfy_r][i];
        end
      if (t == fl.e0 + 7 && fl.f.ls1_op != vdsp_tb_pkg::LS1_SIN) begin
        for (int i = 0; i < 4; i++) begin
          fl.store[i] = rf[fl.f.ls1_src][i];
          fl.store_known[i] = rf_known[fl.f.ls1_src][i];
        end
        fl.store_taken = 1;
      end
    end

    // bank reads see writes of earlier edges only
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (t == fl.e0 + 3) begin
        logic [31:0] raw[4];
        bit          raw_known[4];
        int          raw_address[4];
        for (int i = 0; i < 4; i++) begin
          raw_address[i] = -1;
          if (fl.reads_bank) begin
            raw[i] = mem[fl.rd_addr[i]];
            raw_known[i] = mem_known[fl.rd_addr[i]];
            raw_address[i] = fl.rd_addr[i];
          end else begin
            raw[i] = '0;
            raw_known[i] = 1;
          end
        end
        for (int i = 0; i < 4; i++) begin
          int from = (i + ((fl.f.perm_sel >> (2 * i)) & 3)) & 3;
          fl.rd[i] = raw[from];
          fl.rd_known[i] = raw_known[from];
          fl.rd_choices[i] = 0;
          if (raw_address[from] >= 0) begin
            fl.rd_choices[i] = mem_choices[raw_address[from]];
            fl.rd_choice[i] = mem_choice[raw_address[from]];
          end
        end
        if (!fl.f.mul_asrc)
          for (int i = 0; i < 4; i++) begin
            fl.op_a[i] = fl.rd[i];
            fl.op_a_known[i] = fl.rd_known[i];
          end
      end
      if (t == fl.e0 + (fl.vmul_two_pass ? 6 : 5))
        compute_chain(fl);
    end

    // output stream
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.f.ls0_op == vdsp_tb_pkg::LS0_SOUT && t == fl.e0 + 5) begin
        if (out_fifo.size() >= 8) begin
          overrun = 1;
          if (fl.sout_hinted)
            hinted_misses++;
        end else begin
          vdsp_expected_beat b = new();
          for (int i = 0; i < 4; i++) begin
            b.data[32*i +: 32] = fl.rd[i];
            b.known[i] = fl.rd_known[i];
            b.choices[i] = fl.rd_choices[i];
            b.choice[i] = fl.rd_choice[i];
          end
          b.e0 = fl.e0;
          b.index = sout_pushed;
          sout_pushed++;
          out_fifo.push_back(b);
        end
      end
    end

    // input stream
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.f.ls1_op == vdsp_tb_pkg::LS1_SIN && t == fl.e0 + 8) begin
        if (in_fifo.size() == 0) begin
          underrun = 1;
          if (fl.sin_hinted)
            hinted_misses++;
          for (int i = 0; i < 4; i++) begin
            fl.store[i] = '0;
            fl.store_known[i] = 1;
          end
        end else begin
          vdsp_tb_pkg::beat_t b = in_fifo.pop_front();
          for (int i = 0; i < 4; i++) begin
            fl.store[i] = b[32*i +: 32];
            fl.store_known[i] = 1;
          end
        end
        fl.store_taken = 1;
      end
    end

    // bank writes
    foreach (flights[k]) begin
      vdsp_flight fl = flights[k];
      if (fl.writes_bank && t == fl.wb_edge)
        for (int i = 0; i < 4; i++) begin
          logic [31:0] w;
          bit          known;
          w = (fl.f.ls1_op == vdsp_tb_pkg::LS1_WB) ? fl.chain[i] : fl.store[i];
          known = (fl.f.ls1_op == vdsp_tb_pkg::LS1_WB) ? fl.chain_known[i] : fl.store_known[i];
          fl.old_word[i] = mem[fl.wr_addr[i]];
          fl.old_known[i] = mem_known[fl.wr_addr[i]];
          fl.old_choice[i] = mem_choice[fl.wr_addr[i]];
          fl.old_choices[i] = mem_choices[fl.wr_addr[i]];
          fl.write_done = 1;
          mem[fl.wr_addr[i]] = w;
          mem_known[fl.wr_addr[i]] = known;
          mem_choices[fl.wr_addr[i]] = 0;
          if (!known)
            detector_known = 0;
          else if (vdsp_tb_pkg::word_class(w) > detector)
            detector = vdsp_tb_pkg::word_class(w);
        end
    end

    // BANK WRITE BUFFERS
    // First in, first out per bank: a write waits when the bank is read at its edge or
    // when earlier writes still wait, and one waiting write lands at each unread edge.
    begin
      bit [7:0] reads = read_banks.exists(t) ? read_banks[t] : 8'd0;
      bit [7:0] writes = write_banks.exists(t) ? write_banks[t] : 8'd0;
      bit busy = 0;
      for (int b = 0; b < 8; b++) begin
        int level = queue_level[b];
        if (!reads[b] && level > 0)
          queue_level[b]--;
        if (writes[b] && (reads[b] || level > 0))
          queue_level[b]++;
        if (queue_level[b] > 0)
          busy = 1;
      end
      buffer_busy[t] = busy;
      if (buffer_busy.exists(t - 16))
        buffer_busy.delete(t - 16);
    end

    // Flights are kept to E14 because a reset before then may still lose the write.
    while (flights.size() > 0 && t >= flights[0].e0 + 14)
      void'(flights.pop_front());
    if (read_banks.exists(t - 16))
      read_banks.delete(t - 16);
    if (write_banks.exists(t - 16))
      write_banks.delete(t - 16);
  endfunction

  // MULTIPLY AND BUTTERFLY SLOTS
  function void compute_chain(vdsp_flight fl);
    int yr[4];
    int yi[4];
    int rr[4];
    int ri[4];
    int zr[4];
    int zi[4];
    bit yk[4];
    bit zk[4];

    for (int i = 0; i < 4; i++) begin
      int ar = vdsp_tb_pkg::re16(fl.op_a[i]);
      int ai = vdsp_tb_pkg::im16(fl.op_a[i]);
      int br = vdsp_tb_pkg::re16(fl.op_b[i]);
      int bi = vdsp_tb_pkg::im16(fl.op_b[i]);
      case (fl.f.mul_op)
        vdsp_tb_pkg::MUL_VMUL: begin
          vdsp_tb_pkg::cmul(ar, ai, br, bi, 0, yr[i], yi[i]);
          yk[i] = fl.op_a_known[i] && fl.op_b_known[i];
        end
        vdsp_tb_pkg::MUL_VMULC: begin
          vdsp_tb_pkg::cmul(ar, ai, br, bi, 1, yr[i], yi[i]);
          yk[i] = fl.op_a_known[i] && fl.op_b_known[i];
        end
        default: begin
          yr[i] = ar;
          yi[i] = ai;
          yk[i] = fl.op_a_known[i];
        end
      endcase
      rr[i] = vdsp_tb_pkg::re16(fl.op_r[i]);
      ri[i] = vdsp_tb_pkg::im16(fl.op_r[i]);
    end

    vdsp_tb_pkg::butterfly(fl.f.bfy_op, yr, yi, rr, ri, zr, zi);
    case (fl.f.bfy_op)
      vdsp_tb_pkg::BFY_R4:
        for (int i = 0; i < 4; i++)
          zk[i] = yk[0] && yk[1] && yk[2] && yk[3];
      vdsp_tb_pkg::BFY_R2:
        for (int i = 0; i < 4; i++)
          zk[i] = (i < 2) ? (yk[0] && yk[1]) : (yk[2] && yk[3]);
      vdsp_tb_pkg::BFY_ADD, vdsp_tb_pkg::BFY_SUB:
        for (int i = 0; i < 4; i++)
          zk[i] = yk[i] && fl.op_r_known[i];
      vdsp_tb_pkg::BFY_FFT:
        for (int i = 0; i < 4; i++)
          zk[i] = 0;
      default:
        zk = yk;
    endcase

    for (int i = 0; i < 4; i++) begin
      int r = vdsp_tb_pkg::sat16(vdsp_tb_pkg::round_shift(zr[i], fl.f.bfy_shift));
      int m = vdsp_tb_pkg::sat16(vdsp_tb_pkg::round_shift(zi[i], fl.f.bfy_shift));
      fl.chain[i] = vdsp_tb_pkg::word(r, m);
      fl.chain_known[i] = zk[i];
    end
    fl.chain_done = 1;
  endfunction

  // TRANSFORM
  // Butterflies of one stage touch disjoint addresses, so the issue order does not matter here.
  function void transform();
    int shift;
    int stage_class;
    bit known;

    known = table_known && detector_known;
    for (int n = 0; n < 2048; n++)
      known &= mem_known[n];
    blk_exp = 0;
    transforms++;

    for (int stage = 0; stage < 6; stage++) begin
      if (config_fixed)
        shift = config_shift;
      else if (stage == 0)
        shift = detector;
      else
        shift = stage_class;
      blk_exp += shift;
      stage_class = 0;
      for (int h = 0; h < 2; h++)
        for (int i = 0; i < 256; i++) begin
          int addr[4];
          int e[4];
          if (stage < 5) begin
            int span = 1 << (2 * stage);
            int base = ((i >> (2 * stage)) << (2 * stage + 2)) | (i & (span - 1));
            for (int j = 0; j < 4; j++) begin
              addr[j] = 1024 * h + base + j * span;
              e[j] = j * (base & (span - 1)) * (1 << (9 - 2 * stage));
            end
          end else begin
            int a = digit_fill(i, 2 * h);
            int b = digit_fill(i, 2 * h + 1);
            addr = '{a, a + 1024, b, b + 1024};
            e = '{0, a, 0, b};
          end
          butterfly_at(addr, e, (stage < 5) ? vdsp_tb_pkg::BFY_R4 : vdsp_tb_pkg::BFY_R2, shift, stage_class);
        end
    end

    detector = 0;
    detector_known = 1;
    blk_exp_known = known || config_fixed;
    if (!known)
      forget_memory();
    else
      detector_known = 1;
  endfunction

  // Address with bits 7:0 from i and digit 4 chosen for the digit sum
  function int digit_fill(int i, int sum);
    int s = 0;
    for (int k = 0; k < 4; k++)
      s += (i >> (2 * k)) & 3;
    return ((((sum - s) & 3)) << 8) | (i & 8'hFF);
  endfunction

  function void butterfly_at(int addr[4], int e[4], int op, int shift, inout int stage_class);
    int yr[4];
    int yi[4];
    int zr[4];
    int zi[4];
    int none[4];
    for (int j = 0; j < 4; j++) begin
      int xr = vdsp_tb_pkg::re16(mem[addr[j]]);
      int xi = vdsp_tb_pkg::im16(mem[addr[j]]);
      int wr;
      int wi;
      bit exact;
      vdsp_tb_pkg::twiddle(table_word, e[j], wr, wi, exact);
      if (exact) begin
        yr[j] = xr * wr - xi * wi;
        yi[j] = xr * wi + xi * wr;
      end else begin
        vdsp_tb_pkg::cmul(xr, xi, wr, wi, 0, yr[j], yi[j]);
      end
      none[j] = 0;
    end
    vdsp_tb_pkg::butterfly(op, yr, yi, none, none, zr, zi);
    for (int j = 0; j < 4; j++) begin
      int r = vdsp_tb_pkg::sat16(vdsp_tb_pkg::round_shift(zr[j], shift));
      int m = vdsp_tb_pkg::sat16(vdsp_tb_pkg::round_shift(zi[j], shift));
      mem[addr[j]] = vdsp_tb_pkg::word(r, m);
      if (vdsp_tb_pkg::word_class(mem[addr[j]]) > stage_class)
        stage_class = vdsp_tb_pkg::word_class(mem[addr[j]]);
    end
  endfunction
endclass
