// Sample-bank arbitration with a per-bank write buffer and forwarding.
module bank_sched (
  input  logic             clk,
  input  logic             rst_n,

  // reads of the bundle at E1, loaded into the bank ports at E2
  input  logic [7:0]       rd_req,
  input  logic [7:0][7:0]  rd_row,

  // new writes, loaded into the bank ports at E9 (E10 for a late chain)
  input  logic [7:0]       wr_req,
  input  logic [7:0][7:0]  wr_row,
  input  logic [7:0][31:0] wr_data,
  input  logic             wr_late,

  // banks that the next cycle's read and write will claim
  input  logic [7:0]       rd_mask_next,
  input  logic [7:0]       wr_mask_next,

  // bank port register inputs
  output logic [7:0]       port_ce,
  output logic [7:0]       port_we,
  output logic [7:0][7:0]  port_addr,
  output logic [7:0][31:0] port_wdata,

  // bank port registers as loaded
  input  logic [7:0]       port_read_q,
  input  logic [7:0][7:0]  port_addr_q,

  // buffered data for the reads at E3, valid from E3
  output logic [7:0]       fwd_hit,
  output logic [7:0][31:0] fwd_data,

  output logic             hold
);

  localparam int DEPTH = 4;

  logic [7:0] pending_next;
  logic [7:0] meet_next;

  for (genvar b = 0; b < 8; b++) begin : g_bank

    // WRITE BUFFER
    // Entry 0 is the oldest. Entries stay packed towards 0.
    logic [DEPTH-1:0]       valid_q;
    logic [DEPTH-1:0][7:0]  row_q;
    logic [DEPTH-1:0][31:0] data_q;
    logic                   fresh_q;  // newest entry entered at the last edge

    logic retire;
    logic direct;
    logic enter;

    assign retire = !rd_req[b] && valid_q[0];
    assign direct = !rd_req[b] && !valid_q[0] && wr_req[b];
    assign enter = wr_req[b] && !direct;

    // PORT REGISTER INPUTS
    // A read always wins, then the oldest buffered write, then the new write.
    assign port_ce[b] = rd_req[b] || valid_q[0] || wr_req[b];
    assign port_we[b] = !rd_req[b] && (valid_q[0] || wr_req[b]);
    assign port_addr[b] = rd_req[b] ? rd_row[b] : (valid_q[0] ? row_q[0] : wr_row[b]);
    assign port_wdata[b] = valid_q[0] ? data_q[0] : wr_data[b];

    // BUFFER UPDATE
    logic [DEPTH-1:0]       valid_shift;
    logic [DEPTH-1:0][7:0]  row_shift;
    logic [DEPTH-1:0][31:0] data_shift;
    logic [DEPTH-1:0]       insert;
    logic [DEPTH-1:0]       valid_next;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      if (k == DEPTH - 1) begin : g_last
        assign valid_shift[k] = retire ? 1'b0 : valid_q[k];
        assign row_shift[k] = row_q[k];
        assign data_shift[k] = data_q[k];
      end else begin : g_inner
        assign valid_shift[k] = retire ? valid_q[k+1] : valid_q[k];
        assign row_shift[k] = retire ? row_q[k+1] : row_q[k];
        assign data_shift[k] = retire ? data_q[k+1] : data_q[k];
      end

      if (k == 0) begin : g_head
        assign insert[k] = enter && !valid_shift[k];
      end else begin : g_tail
        assign insert[k] = enter && !valid_shift[k] && valid_shift[k-1];
      end

      assign valid_next[k] = valid_shift[k] || insert[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= '0;
        fresh_q <= 1'b0;
      end else begin
        valid_q <= valid_next;
        fresh_q <= enter;
      end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_store
      always_ff @(posedge clk) begin
        row_q[k] <= insert[k] ? wr_row[b] : row_shift[k];
        data_q[k] <= insert[k] ? wr_data[b] : data_shift[k];
      end
    end

    assign pending_next[b] = |valid_next;
    assign meet_next[b] = rd_mask_next[b] && wr_mask_next[b];

    // FORWARDING
    // The bank was read at the last edge, so nothing retired from it then.
    // An entry that entered at that edge belongs to a write at the read's
    // own edge and must not be seen by it.
    logic [DEPTH-1:0] match;
    logic             hit;
    logic [31:0]      hit_data;

    for (genvar k = 0; k < DEPTH; k++) begin : g_match
      logic newest;

      if (k == DEPTH - 1) begin : g_top
        assign newest = valid_q[k];
      end else begin : g_below
        assign newest = valid_q[k] && !valid_q[k+1];
      end

      assign match[k] = valid_q[k] && (row_q[k] == port_addr_q[b]) && !(fresh_q && newest);
    end

    always_comb begin
      hit_data = data_q[0];
      for (int k = 1; k < DEPTH; k++) begin
        if (match[k]) begin
          hit_data = data_q[k];
        end
      end
    end

    assign hit = port_read_q[b] && (|match);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fwd_hit[b] <= 1'b0;
      end else begin
        fwd_hit[b] <= hit;
      end
    end

    always_ff @(posedge clk) begin
      fwd_data[b] <= hit_data;
    end

`ifndef SYNTHESIS
    // CHECKS
    // Edges that each entry may still wait before it misses E14.
    logic [DEPTH-1:0][2:0] slack_q;
    logic [DEPTH-1:0][2:0] slack_shift;
    logic                  read_request_q;

    for (genvar k = 0; k < DEPTH; k++) begin : g_slack
      if (k == DEPTH - 1) begin : g_last
        assign slack_shift[k] = slack_q[k];
      end else begin : g_inner
        assign slack_shift[k] = retire ? slack_q[k+1] : slack_q[k];
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (insert[k]) begin
          slack_q[k] <= wr_late ? 3'd3 : 3'd4;
        end else begin
          slack_q[k] <= slack_shift[k] - 3'd1;
        end
      end
      read_request_q <= rst_n && rd_req[b];
    end

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(rd_req[b] && (retire || direct)))
          else $error("bank %0d: two operations at one edge", b);
        assert (!(enter && valid_shift[DEPTH-1]))
          else $error("bank %0d: write buffer overflow", b);
        for (int k = 0; k < DEPTH; k++) begin
          if (valid_q[k] && !(retire && k == 0)) begin
            assert (slack_q[k] > 3'd1)
              else $error("bank %0d: buffered write lands after E14", b);
          end
        end
        assert (port_read_q[b] == read_request_q)
          else $error("bank %0d: read missed its E3 edge", b);
      end
    end
`endif

  end

  assign hold = (|pending_next) || (|meet_next);

endmodule
