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

  logic [3:0] pending_q;   // accepted stream ops that have not reached the FIFO
  logic [3:0] pending_next;
  logic       hint_q;
  logic       hint;
  logic       taken;

  assign taken = accept && next_stream;
  assign pending_next = pending_q + 4'(taken) - 4'(stream_op);
  assign hint = accept ? next_hint : hint_q;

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
    logic [4:0] count_after;

    assign count_after = 5'(fifo_count) + 5'(fifo_far_side) - 5'(fifo_step);
    assign hold = hint && (count_after <= 5'(pending_next));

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
    logic [4:0] used_after;

    assign used_after = 5'(fifo_count) + 5'(fifo_step) - 5'(fifo_far_side) + 5'(pending_next);
    assign hold = hint && (used_after >= 5'd8);
    assign wdata_q = '0;

    /* verilator lint_off UNUSEDSIGNAL */
    logic unused;
    assign unused = ^{gclk, st_op, st_data, pop_data};
    /* verilator lint_on UNUSEDSIGNAL */
  end

endmodule
