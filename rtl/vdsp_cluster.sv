// Grundyism-VDSP complex-arithmetic VLIW cluster.
module vdsp_cluster
  import vdsp_pkg::*;
#(
  parameter int LANES = CMUL_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         bundle_valid,
  input  logic [191:0] bundle_data,
  output logic         bundle_ready,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic         m_axis_tvalid,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,  // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;
  logic handshake_rst_n;  // bundle_ready, s_axis_tready and m_axis_tvalid only

  reset_sync u_reset (
    .clk             (clk),
    .rst_n_in        (rst_n),
    .rst_n_out       (core_rst_n),
    .early_rst_n_out (handshake_rst_n)
  );

  // BUNDLE PORT
  logic    ready_next;
  logic    accept;
  logic    valid_s0;
  bundle_t bundle_q;

  bundle_port u_bundle (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_rst_n  (handshake_rst_n),
    .scan_en      (scan_en),
    .bundle_valid (bundle_valid),
    .bundle_data  (bundle_data),
    .bundle_ready (bundle_ready),
    .ready_next   (ready_next),
    .accept       (accept),
    .valid_q      (valid_s0),
    .bundle_q     (bundle_q)
  );

  // ADDRESS GENERATORS
  logic            cfg_fixed;
  logic [1:0]      cfg_shift;
  logic [8:0]      frame_beats;
  logic [1:0]      detector_class;
  logic            detector_clear;
  lane_loc_t [3:0] rd_lanes;
  lane_loc_t [3:0] wr_lanes;
  logic [7:0]      read_mask;
  logic            issue;
  logic            radix2;
  logic [10:0]     exp1;
  logic [10:0]     exp2;
  logic [10:0]     exp3;
  logic            fft_hold;
  logic [1:0]      stage_shift;
  logic            busy;
  logic [2:0]      stage;
  logic [4:0]      blk_exp;
  logic            read_move;
  logic            write_move;

  assign read_move = (bundle_q.ls0_op == LS0_LD) || (bundle_q.ls0_op == LS0_SOUT);
  assign write_move = (bundle_q.ls1_op != LS1_NOP)
                   && !((bundle_q.ls1_op == LS1_WB) && (bundle_q.ls0_op == LS0_FFT));

  agu #(
    .SEQUENCER (1'b1)
  ) u_agu_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .valid          (valid_s0),
    .op             (bundle_q.ls0_op),
    .mode           (bundle_q.ls0_mode),
    .imm            (bundle_q.ls0_imm),
    .step           (bundle_q.ls0_step),
    .rev            (bundle_q.ls0_rev),
    .move           (read_move),
    .fft_start      (bundle_q.fft_start),
    .wb             (bundle_q.ls1_op == LS1_WB),
    .accept         (accept),
    .next_fft       (bundle_data[LS0_OP +: 2] == LS0_FFT),
    .next_start     (bundle_data[FFT_START]),
    .cfg_fixed      (cfg_fixed),
    .cfg_shift      (cfg_shift),
    .detector_class (detector_class),
    .lanes          (rd_lanes),
    .read_mask      (read_mask),
    .issue          (issue),
    .radix2         (radix2),
    .exp1           (exp1),
    .exp2           (exp2),
    .exp3           (exp3),
    .fft_hold       (fft_hold),
    .detector_clear (detector_clear),
    .stage_shift    (stage_shift),
    .busy           (busy),
    .stage          (stage),
    .blk_exp        (blk_exp)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  agu #(
    .SEQUENCER (1'b0)
  ) u_agu_write (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .valid          (valid_s0),
    .op             (bundle_q.ls1_op),
    .mode           (bundle_q.ls1_mode),
    .imm            (bundle_q.ls1_imm),
    .step           (bundle_q.ls1_step),
    .rev            (bundle_q.ls1_rev),
    .move           (write_move),
    .fft_start      (1'b0),
    .wb             (1'b0),
    .accept         (1'b0),
    .next_fft       (1'b0),
    .next_start     (1'b0),
    .cfg_fixed      (1'b0),
    .cfg_shift      (2'd0),
    .detector_class (2'd0),
    .lanes          (wr_lanes),
    .read_mask      (),
    .issue          (),
    .radix2         (),
    .exp1           (),
    .exp2           (),
    .exp3           (),
    .fft_hold       (),
    .detector_clear (),
    .stage_shift    (),
    .busy           (),
    .stage          (),
    .blk_exp        ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // SLOT PIPELINES
  logic             gclk_perm;
  logic             gclk_mul;
  logic             gclk_bfy;
  logic             gclk_write;
  logic             rd_valid_s1;
  lane_loc_t [3:0]  rd_lanes_s1;
  logic             twiddle_req_s1;
  logic [10:0]      exp1_s1;
  logic [10:0]      exp2_s1;
  logic [10:0]      exp3_s1;
  logic [3:0]       lane_valid_s3;
  logic [3:0][2:0]  lane_bank_s3;
  logic             ld_s4;
  logic [4:0]       ld_dst_s4;
  logic             sout_s4;
  logic [4:0]       mul_a_s3;
  logic [4:0]       mul_b_s3;
  logic [1:0]       mul_op_s3;
  logic             mul_asrc_s3;
  logic             twiddle_s3;
  logic             chain_valid_s4;
  logic             second_pass_s4;
  logic             slipped_s6;
  logic             addend_load;
  logic [4:0]       bfy_r_s5;
  logic [2:0]       bfy_op_s6;
  logic [1:0]       bfy_shift_s6;
  logic             bfy_wen_s8;
  logic [4:0]       bfy_dst_s8;
  logic             st_s7;
  logic             sin_s7;
  logic [4:0]       st_src_s7;
  logic [7:0]       wr_mask_s7;
  logic             wr_valid_s8;
  logic             wr_chain_s8;
  logic             wr_late_s8;
  lane_loc_t [3:0]  wr_lanes_s8;

  slot_pipe #(
    .LANES (LANES)
  ) u_slots (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .valid_s0       (valid_s0),
    .bundle_q       (bundle_q),
    .rd_lanes       (rd_lanes),
    .wr_lanes       (wr_lanes),
    .issue          (issue),
    .radix2         (radix2),
    .exp1           (exp1),
    .exp2           (exp2),
    .exp3           (exp3),
    .stage_shift    (stage_shift),
    .gclk_perm      (gclk_perm),
    .gclk_mul       (gclk_mul),
    .gclk_bfy       (gclk_bfy),
    .gclk_write     (gclk_write),
    .rd_valid_s1    (rd_valid_s1),
    .rd_lanes_s1    (rd_lanes_s1),
    .twiddle_req_s1 (twiddle_req_s1),
    .exp1_s1        (exp1_s1),
    .exp2_s1        (exp2_s1),
    .exp3_s1        (exp3_s1),
    .lane_valid_s3  (lane_valid_s3),
    .lane_bank_s3   (lane_bank_s3),
    .ld_s4          (ld_s4),
    .ld_dst_s4      (ld_dst_s4),
    .sout_s4        (sout_s4),
    .mul_a_s3       (mul_a_s3),
    .mul_b_s3       (mul_b_s3),
    .mul_op_s3      (mul_op_s3),
    .mul_asrc_s3    (mul_asrc_s3),
    .twiddle_s3     (twiddle_s3),
    .chain_valid_s4 (chain_valid_s4),
    .second_pass_s4 (second_pass_s4),
    .slipped_s6     (slipped_s6),
    .addend_load    (addend_load),
    .bfy_r_s5       (bfy_r_s5),
    .bfy_op_s6      (bfy_op_s6),
    .bfy_shift_s6   (bfy_shift_s6),
    .bfy_wen_s8     (bfy_wen_s8),
    .bfy_dst_s8     (bfy_dst_s8),
    .st_s7          (st_s7),
    .sin_s7         (sin_s7),
    .st_src_s7      (st_src_s7),
    .wr_mask_s7     (wr_mask_s7),
    .wr_valid_s8    (wr_valid_s8),
    .wr_chain_s8    (wr_chain_s8),
    .wr_late_s8     (wr_late_s8),
    .wr_lanes_s8    (wr_lanes_s8)
  );

  // REGISTER FILE
  logic [127:0] rf_rdata0;
  logic [127:0] rf_rdata1;
  logic [127:0] rf_rdata2;
  logic [127:0] rf_rdata3;
  logic [127:0] lane_q;
  logic [127:0] bfy_result;

  vrf u_vrf (
    .clk     (clk),
    .scan_en (scan_en),
    .raddr0  (mul_a_s3),
    .raddr1  (mul_b_s3),
    .raddr2  (bfy_r_s5),
    .raddr3  (st_src_s7),
    .rdata0  (rf_rdata0),
    .rdata1  (rf_rdata1),
    .rdata2  (rf_rdata2),
    .rdata3  (rf_rdata3),
    .we0     (ld_s4),
    .waddr0  (ld_dst_s4),
    .wdata0  (lane_q),
    .we1     (bfy_wen_s8),
    .waddr1  (bfy_dst_s8),
    .wdata1  (bfy_result)
  );

  // SAMPLE BANKS AND SCHEDULER
  logic [7:0]       rd_req;
  logic [7:0][7:0]  rd_row;
  logic [7:0]       wr_req;
  logic [7:0][7:0]  wr_row;
  logic [7:0][31:0] wr_bank_data;
  logic [7:0]       port_ce;
  logic [7:0]       port_we;
  logic [7:0][7:0]  port_addr;
  logic [7:0][31:0] port_wdata;
  logic [7:0]       port_read_q;
  logic [7:0][7:0]  port_addr_q;
  logic [7:0][31:0] bank_rdata;
  logic [7:0]       fwd_hit;
  logic [7:0][31:0] fwd_data;
  logic             bank_hold;
  logic [3:0][31:0] lane_data;
  logic [3:0][31:0] wr_lane_data;
  logic [127:0]     ls_wdata;

  assign wr_lane_data = wr_chain_s8 ? bfy_result : ls_wdata;

  bank_xbar u_xbar (
    .rd_valid     (rd_valid_s1),
    .rd_lanes     (rd_lanes_s1),
    .rd_req       (rd_req),
    .rd_row       (rd_row),
    .bank_rdata   (bank_rdata),
    .fwd_hit      (fwd_hit),
    .fwd_data     (fwd_data),
    .lane_valid   (lane_valid_s3),
    .lane_bank    (lane_bank_s3),
    .lane_data    (lane_data),
    .wr_valid     (wr_valid_s8),
    .wr_lanes     (wr_lanes_s8),
    .wr_lane_data (wr_lane_data),
    .wr_req       (wr_req),
    .wr_row       (wr_row),
    .wr_data      (wr_bank_data)
  );

  bank_sched u_sched (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rd_req       (rd_req),
    .rd_row       (rd_row),
    .wr_req       (wr_req),
    .wr_row       (wr_row),
    .wr_data      (wr_bank_data),
    .wr_late      (wr_late_s8),
    .rd_mask_next (read_mask),
    .wr_mask_next (wr_mask_s7),
    .port_ce      (port_ce),
    .port_we      (port_we),
    .port_addr    (port_addr),
    .port_wdata   (port_wdata),
    .port_read_q  (port_read_q),
    .port_addr_q  (port_addr_q),
    .fwd_hit      (fwd_hit),
    .fwd_data     (fwd_data),
    .hold         (bank_hold)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    sample_bank u_bank (
      .clk     (clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .ce      (port_ce[b]),
      .we      (port_we[b]),
      .addr    (port_addr[b]),
      .wdata   (port_wdata[b]),
      .read_q  (port_read_q[b]),
      .addr_q  (port_addr_q[b]),
      .rdata   (bank_rdata[b])
    );
  end

  // LANE REGISTER, E4
  always_ff @(posedge gclk_perm) begin
    lane_q <= lane_data;
  end

  // TWIDDLES
  logic [31:0] tw_w1;
  logic [31:0] tw_w2;
  logic [31:0] tw_w3;
  logic [2:0]  tw_mode1;
  logic [2:0]  tw_mode2;
  logic [2:0]  tw_mode3;
  logic        tbl_req;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  twiddle_unit u_twiddle (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .req       (twiddle_req_s1),
    .exp1      (exp1_s1),
    .exp2      (exp2_s1),
    .exp3      (exp3_s1),
    .w1        (tw_w1),
    .w2        (tw_w2),
    .w3        (tw_w3),
    .mode1     (tw_mode1),
    .mode2     (tw_mode2),
    .mode3     (tw_mode3),
    .tbl_req   (tbl_req),
    .tbl_write (tbl_write),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata)
  );

  // MULTIPLY SLOT OPERANDS, E4
  logic [3:0][31:0] operand_a;
  logic [3:0][31:0] operand_b;
  logic [3:0][2:0]  lane_mode;
  logic [3:0][31:0] operand_a_q;
  logic [3:0][31:0] operand_b_q;
  logic [3:0][2:0]  lane_mode_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      operand_a[i] = mul_asrc_s3 ? rf_rdata0[32*i +: 32] : lane_data[i];
      operand_b[i] = rf_rdata1[32*i +: 32];
      case (mul_op_s3)
        MUL_VMUL: lane_mode[i] = CMUL_MUL;
        MUL_VMULC: lane_mode[i] = CMUL_MULC;
        default: lane_mode[i] = CMUL_ONE;
      endcase
    end
    if (twiddle_s3) begin
      operand_b[1] = tw_w1;
      operand_b[2] = tw_w2;
      operand_b[3] = tw_w3;
      lane_mode[1] = tw_mode1;
      lane_mode[2] = tw_mode2;
      lane_mode[3] = tw_mode3;
    end
  end

  // With three lanes the lane 1 registers feed multiplier 0, and a two-pass
  // multiply reloads them from lane 0 at E5. No other bundle is in stage 4
  // then, because bundle_ready is low in the cycle after a VMUL or VMULC.
  // second_pass_s4 is never set with four lanes.
  always_ff @(posedge gclk_mul) begin
    operand_a_q <= operand_a;
    operand_b_q <= operand_b;
    lane_mode_q <= lane_mode;
    if (second_pass_s4) begin
      operand_a_q[1] <= operand_a_q[0];
      operand_b_q[1] <= operand_b_q[0];
      lane_mode_q[1] <= lane_mode_q[0];
    end
  end

  // MULTIPLIER LANES
  logic [3:0][35:0] products;

  if (LANES == 4) begin : g_four

    for (genvar i = 0; i < 4; i++) begin : g_lane
      cmul_lane u_cmul (
        .clk  (gclk_mul),
        .a    (operand_a_q[i]),
        .b    (operand_b_q[i]),
        .mode (lane_mode_q[i]),
        .y_re (products[i][35:18]),
        .y_im (products[i][17:0])
      );
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{chain_valid_s4, slipped_s6};
    /* verilator lint_on UNUSEDSIGNAL */

  end else begin : g_three
    // Lanes 1 to 3 use multipliers 0 to 2. Lane 0 of a PASS or TWID is a
    // move, delayed to match. A two-pass multiply takes lane 0 through
    // multiplier 0 one cycle later and holds lanes 1 to 3 for that cycle.
    logic [2:0][35:0] multiplier_y;
    logic [35:0]      move_s5_q;
    logic [35:0]      move_s6_q;
    logic [2:0][35:0] held_q;

    always_ff @(posedge gclk_mul) begin
      move_s5_q <= {{2{operand_a_q[0][31]}}, operand_a_q[0][31:16], {2{operand_a_q[0][15]}}, operand_a_q[0][15:0]};
      move_s6_q <= move_s5_q;
      held_q <= multiplier_y;
    end

    for (genvar k = 0; k < 3; k++) begin : g_lane
      cmul_lane u_cmul (
        .clk  (gclk_mul),
        .a    (operand_a_q[k+1]),
        .b    (operand_b_q[k+1]),
        .mode (lane_mode_q[k+1]),
        .y_re (multiplier_y[k][35:18]),
        .y_im (multiplier_y[k][17:0])
      );
    end

    assign products[0] = slipped_s6 ? multiplier_y[0] : move_s6_q;
    assign products[1] = slipped_s6 ? held_q[0] : multiplier_y[0];
    assign products[2] = slipped_s6 ? held_q[1] : multiplier_y[1];
    assign products[3] = slipped_s6 ? held_q[2] : multiplier_y[2];

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = chain_valid_s4;
    /* verilator lint_on UNUSEDSIGNAL */

  end

  // BUTTERFLY SLOT
  logic [127:0] bfy_r_q;

  if (LANES == 4) begin : g_r_four
    always_ff @(posedge gclk_bfy) begin
      bfy_r_q <= rf_rdata2;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = addend_load;
    /* verilator lint_on UNUSEDSIGNAL */
  end else begin : g_r_three
    // Loaded only when read, so that the addend of a two-pass multiply, read
    // one edge late, is not overwritten before its butterfly.
    always_ff @(posedge gclk_bfy) begin
      if (addend_load) begin
        bfy_r_q <= rf_rdata2;
      end
    end
  end

  bfy_unit u_bfy (
    .clk    (gclk_bfy),
    .y      (products),
    .r      (bfy_r_q),
    .op     (bfy_op_s6),
    .shift  (bfy_shift_s6),
    .result (bfy_result)
  );

  // STREAMS
  logic         in_pop;
  logic [127:0] in_pop_data;
  logic         in_empty;
  logic [3:0]   in_count;
  logic         in_tlast_err;
  logic         out_push;
  logic         out_full;
  logic [3:0]   out_count;
  logic         underrun;
  logic         overrun;
  logic         sin_hold;
  logic         sout_hold;

  axis_in u_axis_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (handshake_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .pop           (in_pop),
    .pop_data      (in_pop_data),
    .empty         (in_empty),
    .count         (in_count),
    .frame_beats   (frame_beats),
    .tlast_err     (in_tlast_err)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .early_rst_n   (handshake_rst_n),
    .push          (out_push),
    .push_data     (lane_q),
    .full          (out_full),
    .count         (out_count),
    .frame_beats   (frame_beats),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  ls_slot #(
    .WRITE (1'b0)
  ) u_ls_read (
    .clk           (clk),
    .gclk          (gclk_write),
    .rst_n         (core_rst_n),
    .accept        (accept),
    .next_stream   (bundle_data[LS0_OP +: 2] == LS0_SOUT),
    .next_hint     (bundle_data[SOUT_NEXT]),
    .stream_op     (sout_s4),
    .fifo_count    (out_count),
    .fifo_blocked  (out_full),
    .fifo_far_side (m_axis_tvalid && m_axis_tready),
    .fifo_step     (out_push),
    .flag          (overrun),
    .st_op         (1'b0),
    .st_data       ('0),
    .pop_data      ('0),
    /* verilator lint_off PINCONNECTEMPTY */
    .wdata_q       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .hold          (sout_hold)
  );

  ls_slot #(
    .WRITE (1'b1)
  ) u_ls_write (
    .clk           (clk),
    .gclk          (gclk_write),
    .rst_n         (core_rst_n),
    .accept        (accept),
    .next_stream   (bundle_data[LS1_OP +: 2] == LS1_SIN),
    .next_hint     (bundle_data[SIN_NEXT]),
    .stream_op     (sin_s7),
    .fifo_count    (in_count),
    .fifo_blocked  (in_empty),
    .fifo_far_side (s_axis_tvalid && s_axis_tready),
    .fifo_step     (in_pop),
    .flag          (underrun),
    .st_op         (st_s7),
    .st_data       (rf_rdata3),
    .pop_data      (in_pop_data),
    .wdata_q       (ls_wdata),
    .hold          (sin_hold)
  );

  // BLOCK EXPONENT DETECTOR
  block_detector u_detector (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .valid   (wr_valid_s8),
    .data    (wr_lane_data),
    .clear   (detector_clear),
    .class_q (detector_class)
  );

  // READY FOR THE NEXT CYCLE
  logic two_pass_hold;

  assign two_pass_hold = (LANES == 3) && accept && bundle_data[MUL_OP + 1];
  assign ready_next = !fft_hold && !bank_hold && !sin_hold && !sout_hold && !two_pass_hold;

  // BUS PORT AND REGISTERS
  logic        req_valid;
  logic        req_write;
  logic [8:0]  req_addr;
  logic [31:0] req_wdata;
  logic        req_ready;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;

  ahb_port u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .req_ready  (req_ready),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata)
  );

  csr_block u_csr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .req_valid   (req_valid),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_ready   (req_ready),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .busy        (busy),
    .stage       (stage),
    .blk_exp     (blk_exp),
    .underrun    (underrun),
    .overrun     (overrun),
    .tlast_err   (in_tlast_err),
    .cfg_fixed   (cfg_fixed),
    .cfg_shift   (cfg_shift),
    .frame_beats (frame_beats),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_addr    (tbl_addr),
    .tbl_wdata   (tbl_wdata),
    .tbl_ack     (tbl_ack),
    .tbl_rdata   (tbl_rdata)
  );

endmodule
