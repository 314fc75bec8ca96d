// Stream side of a load/store slot: FIFO handshakes, flags and hint credits.
module ls_slot #(
  parameter bit WRITE = 1'b0
) (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  // the bundle taken at the coming edge
  input  logic         accept,
  input  logic         next_stream,   // carries SOUT (read slot) or SIN (write slot)
  input  logic         next_hint,     // sets sout_next or sin_next

  // stream op at its FIFO edge: SOUT at E5, SIN at E8
  input  logic         stream_op,

  input  logic [3:0]   fifo_count,
  input  logic         fifo_blocked,  // output FIFO full or input FIFO empty
  input  logic         fifo_far_side, // a beat leaves (output) or enters (input) at the coming edge

  output logic         fifo_step,     // push (output) or pop (input)
  output logic         flag,          // overrun or underrun

  // E8 write data of the write slot: ST quarter or SIN beat
  input  logic         st_op,
  input  logic [127:0] st_data,
  input  logic [127:0] pop_data,
  output logic [127:0] wdata_q,

  output logic         hold
);

  logic [3:0]      pending_q;     // accepted stream ops that have not reached the FIFO
  logic [1:0][3:0] pending_case;  // pending_next without and with a taken op
  logic [3:0]      pending_next;
  logic [1:0][1:0] hold_case;     // by taken and fifo_far_side
  logic            hint_q;
  logic            hint;
  logic            taken;

  // The credit is worked out from registered state for each value of taken
  // and fifo_far_side, so that only a select follows the ports.
  assign taken = accept && next_stream;
  assign pending_case[0] = pending_q - 4'(stream_op);
  assign pending_case[1] = pending_q + 4'd1 - 4'(stream_op);
  assign pending_next = pending_case[taken];
  assign hint = accept ? next_hint : hint_q;
  assign hold = hint && hold_case[taken][fifo_far_side];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
      hint_q <= 1'b0;
    end else begin
      pending_q <= pending_next;
      hint_q <= hint;
    end
  end

  assign fifo_step = stream_op && !fifo_blocked;
  assign flag = stream_op && fifo_blocked;

  if (WRITE) begin : g_input
    // CREDIT FOR THE NEXT SIN
    logic [4:0] count_left;

    assign count_left = 5'(fifo_count) - 5'(fifo_step);

    for (genvar t = 0; t < 2; t++) begin : g_taken
      for (genvar f = 0; f < 2; f++) begin : g_far
        assign hold_case[t][f] = (count_left + 5'(f)) <= 5'(pending_case[t]);
      end
    end

    // WRITE DATA REGISTER
    always_ff @(posedge gclk) begin
      if (stream_op) begin
        wdata_q <= pop_data;
      end else if (st_op) begin
        wdata_q <= st_data;
      end
    end

  end else begin : g_output
    // CREDIT FOR THE NEXT SOUT
    logic [4:0] count_used;

    assign count_used = 5'(fifo_count) + 5'(fifo_step);

    for (genvar t = 0; t < 2; t++) begin : g_taken
      for (genvar f = 0; f < 2; f++) begin : g_far
        assign hold_case[t][f] = (count_used - 5'(f) + 5'(pending_case[t])) >= 5'd8;
      end
    end

    assign wdata_q = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{gclk, st_op, st_data, pop_data};
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
