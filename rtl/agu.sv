// Address generator of a load/store slot, with the transform sequencer in the read slot.
module agu
  import vdsp_pkg::*;
#(
  parameter bit SEQUENCER = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,

  // bundle register, E0 to E1
  input  logic            valid,
  input  logic [1:0]      op,
  input  logic [1:0]      mode,
  input  logic [10:0]     imm,
  input  logic [10:0]     step,
  input  logic            rev,
  input  logic            move,        // the slot's op updates the pointer
  input  logic            fft_start,
  input  logic            wb,          // the write slot carries WB

  // the bundle taken at the coming edge
  input  logic            accept,
  input  logic            next_fft,
  input  logic            next_start,

  input  logic            cfg_fixed,
  input  logic [1:0]      cfg_shift,
  input  logic [1:0]      detector_class,

  // lanes of this bundle, registered at E1 by the slot pipeline
  output lane_loc_t [3:0] lanes,
  output logic [7:0]      read_mask,
  output logic            issue,
  output logic            radix2,
  output logic [10:0]     exp1,
  output logic [10:0]     exp2,
  output logic [10:0]     exp3,

  output logic            fft_hold,
  output logic            detector_clear,
  output logic [1:0]      stage_shift,
  output logic            busy,
  output logic [2:0]      stage,
  output logic [4:0]      blk_exp
);

  // POINTER AND QUAD ADDRESSES
  logic [10:0]           pointer_q;
  logic [10:2]           base;  // a quad starts on a multiple of four
  logic [3:0][10:0]      quad_address;
  lane_loc_t [3:0]       quad_lanes;
  logic [7:0]            quad_mask;

  assign base = mode[0] ? pointer_q[10:2] : imm[10:2];

  for (genvar i = 0; i < 4; i++) begin : g_quad
    logic [10:0] natural;

    assign natural = {base, 2'(i)};
    assign quad_address[i] = rev ? rev_index(natural) : natural;
    assign quad_lanes[i] = lane_loc(quad_address[i]);
  end

  always_comb begin
    quad_mask = '0;
    for (int i = 0; i < 4; i++) begin
      quad_mask[quad_lanes[i].bank] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (valid && move && mode == 2'd1) begin
      pointer_q <= pointer_q + step;
    end else if (valid && move && mode == 2'd2) begin
      pointer_q <= imm + step;
    end
  end

  if (SEQUENCER) begin : g_sequencer

    // TRANSFORM STATE
    logic            issuing_q;        // butterflies are left in the transform
    logic            busy_q;
    logic [2:0]      stage_q;
    logic [1:0][8:0] count_q;          // butterflies issued per half in this stage
    logic [2:0]      barrier_q;        // edges since a stage's last butterfly, 7 when clear
    logic [7:1]      history_valid_q;  // writebacks of the butterflies taken 1 to 7 edges ago
    logic [7:1]      history_half_q;
    logic [1:0]      shift_q;
    logic [4:0]      blk_exp_q;
    logic [2:1]      first_q;
    logic [2:1]      restart_q;
    logic [9:1]      end_q;

    // STATE SEEN BY THE BUNDLE IN THE REGISTER
    logic            start;
    logic            fft;
    logic [1:0][8:0] count;
    logic [2:0]      stage_now;
    logic            issuing;
    logic [1:0]      full;
    logic [1:0]      almost;
    logic [1:0]      before_almost;
    logic            less;             // half 0 has issued fewer
    logic            less_equal;
    logic            less_one_more;    // half 0 has issued at most one more

    assign start = valid && fft_start;
    assign fft = valid && (op == LS0_FFT);
    assign count[0] = start ? 9'd0 : count_q[0];
    assign count[1] = start ? 9'd0 : count_q[1];
    assign stage_now = start ? 3'd0 : stage_q;
    assign issuing = start || issuing_q;

    for (genvar h = 0; h < 2; h++) begin : g_half_state
      assign full[h] = count[h][8];
      assign almost[h] = (count[h] == 9'd255);
      assign before_almost[h] = (count[h] == 9'd254);
    end

    assign less = (count[0] < count[1]);
    assign less_equal = (count[0] <= count[1]);
    assign less_one_more = (count[0] <= count[1] + 9'd1);

    // HALF CHOICE
    // The half whose banks the writeback at this bundle's read edge uses is
    // skipped. When only that half has butterflies left, bundle_ready was
    // already low, so the fallback below is only reached by a transform
    // started while another one still writes back.
    logic [1:0] blocked;
    logic [1:0] available;
    logic       half;
    logic       last;
    logic       first;

    for (genvar h = 0; h < 2; h++) begin : g_available
      assign blocked[h] = history_valid_q[7] && (history_half_q[7] == 1'(h));
      assign available[h] = !full[h] && !blocked[h];
    end

    always_comb begin
      if (available[0] && available[1]) begin
        half = !less_equal;
      end else if (available[0]) begin
        half = 1'b0;
      end else if (available[1]) begin
        half = 1'b1;
      end else begin
        half = full[0];
      end
    end

    assign issue = fft && issuing && !(full[0] && full[1]);
    assign last = issue && full[!half] && almost[half];
    assign first = issue && (count[0] == 9'd0) && (count[1] == 9'd0);

    // BUTTERFLY ADDRESSES AND TWIDDLE EXPONENTS
    // Both halves are formed from their own counters and the half is chosen
    // last, to keep the choice off the address path.
    lane_loc_t [1:0][3:0] half_lanes;
    logic [1:0][10:0]     half_exp1;
    logic [1:0][10:0]     half_exp3;

    for (genvar h = 0; h < 2; h++) begin : g_butterfly
      logic [7:0] index;
      logic [1:0] index_sum;
      logic [1:0] top_digit;
      logic [9:0] twiddle_low;
      logic [9:0] twiddle_triple;

      assign index = count[h][7:0];
      assign index_sum = digit_sum({2'b00, index});
      assign top_digit = {1'(h), 1'b0} - index_sum;

      for (genvar j = 0; j < 4; j++) begin : g_lane
        logic [7:0] row;

        // Digit j is inserted at digit t of the index. Bits 9:8 are not part
        // of the row.
        always_comb begin
          case (stage_now)
            3'd0: row = {index[5:0], 2'(j)};
            3'd1: row = {index[5:2], 2'(j), index[1:0]};
            3'd2: row = {index[5:4], 2'(j), index[3:0]};
            3'd3: row = {2'(j), index[5:0]};
            default: row = index;
          endcase
        end

        always_comb begin
          if (stage_now == 3'd5) begin
            half_lanes[h][j].bank = {1'(j % 2), 1'(h), 1'(j / 2)};
            half_lanes[h][j].row = index;
          end else begin
            half_lanes[h][j].bank = {1'(h), index_sum + 2'(j)};
            half_lanes[h][j].row = row;
          end
        end
      end

      always_comb begin
        case (stage_now)
          3'd1: twiddle_low = {8'd0, index[1:0]};
          3'd2: twiddle_low = {6'd0, index[3:0]};
          3'd3: twiddle_low = {4'd0, index[5:0]};
          3'd4: twiddle_low = {2'd0, index[7:0]};
          default: twiddle_low = '0;
        endcase
      end

      assign twiddle_triple = twiddle_low + {twiddle_low[8:0], 1'b0};

      always_comb begin
        case (stage_now)
          3'd1: begin
            half_exp1[h] = {twiddle_low[3:0], 7'd0};
            half_exp3[h] = {twiddle_triple[3:0], 7'd0};
          end
          3'd2: begin
            half_exp1[h] = {twiddle_low[5:0], 5'd0};
            half_exp3[h] = {twiddle_triple[5:0], 5'd0};
          end
          3'd3: begin
            half_exp1[h] = {twiddle_low[7:0], 3'd0};
            half_exp3[h] = {twiddle_triple[7:0], 3'd0};
          end
          3'd4: begin
            half_exp1[h] = {twiddle_low[9:0], 1'b0};
            half_exp3[h] = {twiddle_triple[9:0], 1'b0};
          end
          3'd5: begin
            half_exp1[h] = {1'b0, top_digit, index};
            half_exp3[h] = {1'b0, top_digit + 2'd1, index};
          end
          default: begin
            half_exp1[h] = '0;
            half_exp3[h] = '0;
          end
        endcase
      end
    end

    assign radix2 = (stage_now == 3'd5);
    assign lanes = issue ? half_lanes[half] : quad_lanes;
    assign exp1 = half_exp1[half];
    assign exp2 = radix2 ? 11'd0 : {half_exp1[half][9:0], 1'b0};
    assign exp3 = half_exp3[half];

    always_comb begin
      if (issue) begin
        read_mask = radix2 ? (half ? 8'hCC : 8'h33) : (half ? 8'hF0 : 8'h0F);
      end else if (valid && (op == LS0_LD || op == LS0_SOUT)) begin
        read_mask = quad_mask;
      end else begin
        read_mask = '0;
      end
    end

    // STATE UPDATE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issuing_q <= 1'b0;
        stage_q <= '0;
        count_q <= '0;
        barrier_q <= 3'd7;
      end else if (start) begin
        issuing_q <= 1'b1;
        stage_q <= '0;
        count_q[0] <= {8'd0, issue && !half};
        count_q[1] <= {8'd0, issue && half};
        barrier_q <= 3'd7;
      end else if (last) begin
        issuing_q <= (stage_q != 3'd5);
        stage_q <= (stage_q == 3'd5) ? stage_q : stage_q + 3'd1;
        count_q <= '0;
        barrier_q <= 3'd1;
      end else begin
        if (issue) begin
          count_q[half] <= count_q[half] + 9'd1;
        end
        if (barrier_q != 3'd7) begin
          barrier_q <= barrier_q + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        history_valid_q <= '0;
        history_half_q <= '0;
        first_q <= '0;
        restart_q <= '0;
        end_q <= '0;
      end else begin
        history_valid_q <= {history_valid_q[6:1], issue && wb};
        history_half_q <= {history_half_q[6:1], half};
        first_q <= {first_q[1], first};
        restart_q <= {restart_q[1], first && (stage_now == 3'd0)};
        // A transform replaced by fft_start does not end.
        end_q <= start ? '0 : {end_q[8:1], last && (stage_now == 3'd5)};
      end
    end

    // STAGE SHIFT
    // Taken when a stage's first butterfly reaches E3, which is after the
    // last writeback of the stage before, and before its own butterfly.
    logic [1:0] next_shift;

    assign next_shift = cfg_fixed ? cfg_shift : detector_class;

    // The end pulse of a replaced transform can still stand at E10 in the
    // cycle of its fft_start, so start masks it here and in busy.
    assign detector_clear = first_q[2] || (end_q[9] && !start);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shift_q <= '0;
        blk_exp_q <= '0;
        busy_q <= 1'b0;
      end else begin
        if (first_q[2]) begin
          shift_q <= next_shift;
          blk_exp_q <= (restart_q[2] ? 5'd0 : blk_exp_q) + 5'(next_shift);
        end
        if (start) begin
          busy_q <= 1'b1;
        end else if (end_q[9]) begin
          busy_q <= 1'b0;
        end
      end
    end

    assign stage_shift = shift_q;
    assign busy = busy_q;
    assign stage = stage_q;
    assign blk_exp = blk_exp_q;

    // READY PREDICTION
    // bundle_ready for the bundle after the one taken at the coming edge.
    // State after this bundle's butterfly (suffix 1), then after the taken
    // bundle's butterfly if it carries FFT (suffix 2).
    logic [1:0] increment;
    logic [1:0] full1;
    logic [1:0] almost1;
    logic       less_equal1;
    logic       issuing1;
    logic       stage1_last;
    logic       barrier1;
    logic       one_left1;

    assign increment[0] = issue && !half;
    assign increment[1] = issue && half;

    for (genvar h = 0; h < 2; h++) begin : g_after
      assign full1[h] = !last && (full[h] || (almost[h] && increment[h]));
      assign almost1[h] = !last && ((almost[h] && !increment[h]) || (before_almost[h] && increment[h]));
    end

    always_comb begin
      if (last) begin
        less_equal1 = 1'b1;
      end else if (increment[0]) begin
        less_equal1 = less;
      end else if (increment[1]) begin
        less_equal1 = less_one_more;
      end else begin
        less_equal1 = less_equal;
      end
    end

    assign issuing1 = issuing && !(last && stage_now == 3'd5);
    assign stage1_last = last ? (stage_now == 3'd4) : (stage_now == 3'd5);
    assign barrier1 = (last && stage_now != 3'd5) || (!start && barrier_q < 3'd6);
    assign one_left1 = (full1[0] && almost1[1]) || (almost1[0] && full1[1]);

    // The hold is worked out both for an FFT bundle taken at the coming edge
    // and for none, so that only a select follows the bundle port.
    logic       take_fft;
    logic       take_start;
    logic [1:0] available2;
    logic       half2;
    logic [1:0] full2;
    logic       half_ok_idle;
    logic       half_ok_fft;
    logic       hold_idle;
    logic       hold_fft;

    assign take_fft = accept && next_fft && !next_start;
    assign take_start = accept && next_start;

    for (genvar h = 0; h < 2; h++) begin : g_taken
      assign available2[h] = !full1[h] && !(history_valid_q[6] && (history_half_q[6] == 1'(h)));
    end

    always_comb begin
      if (available2[0] && available2[1]) begin
        half2 = !less_equal1;
      end else if (available2[0]) begin
        half2 = 1'b0;
      end else if (available2[1]) begin
        half2 = 1'b1;
      end else begin
        half2 = full1[0];
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_candidate
      assign full2[h] = full1[h] || (issuing1 && almost1[h] && (half2 == 1'(h)));
    end

    assign half_ok_idle = (!full1[0] && !(history_valid_q[5] && !history_half_q[5]))
                       || (!full1[1] && !(history_valid_q[5] && history_half_q[5]));
    assign half_ok_fft = (!full2[0] && !(history_valid_q[5] && !history_half_q[5]))
                      || (!full2[1] && !(history_valid_q[5] && history_half_q[5]));

    assign hold_idle = issuing1 && (barrier1 || !half_ok_idle);
    assign hold_fft = issuing1 && !(one_left1 && stage1_last) && (barrier1 || one_left1 || !half_ok_fft);
    assign fft_hold = !take_start && (take_fft ? hold_fft : hold_idle);

  end else begin : g_plain

    assign lanes = quad_lanes;
    assign read_mask = quad_mask;
    assign issue = 1'b0;
    assign radix2 = 1'b0;
    assign exp1 = '0;
    assign exp2 = '0;
    assign exp3 = '0;
    assign fft_hold = 1'b0;
    assign detector_clear = 1'b0;
    assign stage_shift = '0;
    assign busy = 1'b0;
    assign stage = '0;
    assign blk_exp = '0;

    // The write slot has no sequencer.
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{op, fft_start, wb, accept, next_fft, next_start, cfg_fixed, cfg_shift, detector_class};
    /* verilator lint_on UNUSEDSIGNAL */

  end

endmodule
