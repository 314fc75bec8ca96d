// Crossbars between the four lanes and the eight sample banks.
module bank_xbar
  import vdsp_pkg::*;
(
  // read addresses, lanes to banks
  input  logic             rd_valid,
  input  lane_loc_t [3:0]  rd_lanes,
  output logic [7:0]       rd_req,
  output logic [7:0][7:0]  rd_row,

  // read data, banks to lanes in output order
  input  logic [7:0][31:0] bank_rdata,
  input  logic [7:0]       fwd_hit,
  input  logic [7:0][31:0] fwd_data,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][2:0]  lane_bank,
  output logic [3:0][31:0] lane_data,

  // write data, lanes to banks
  input  logic             wr_valid,
  input  lane_loc_t [3:0]  wr_lanes,
  input  logic [3:0][31:0] wr_lane_data,
  output logic [7:0]       wr_req,
  output logic [7:0][7:0]  wr_row,
  output logic [7:0][31:0] wr_data
);

  // LANES TO BANKS
  // The bank map puts the four lanes of a quad in four banks, so at most
  // one lane selects a bank and an AND-OR mux is enough.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [3:0] rd_select;
    logic [3:0] wr_select;

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign rd_select[i] = rd_valid && (rd_lanes[i].bank == 3'(b));
      assign wr_select[i] = wr_valid && (wr_lanes[i].bank == 3'(b));
    end

    always_comb begin
      rd_row[b] = '0;
      wr_row[b] = '0;
      wr_data[b] = '0;
      for (int i = 0; i < 4; i++) begin
        rd_row[b] = rd_row[b] | ({8{rd_select[i]}} & rd_lanes[i].row);
        wr_row[b] = wr_row[b] | ({8{wr_select[i]}} & wr_lanes[i].row);
        wr_data[b] = wr_data[b] | ({32{wr_select[i]}} & wr_lane_data[i]);
      end
    end

    assign rd_req[b] = |rd_select;
    assign wr_req[b] = |wr_select;
  end

  // BANKS TO LANES
  // Banks that were not read hold unknown data, so a lane without a read is
  // forced to zero rather than taken from its bank.
  logic [7:0][31:0] bank_word;

  for (genvar b = 0; b < 8; b++) begin : g_word
    assign bank_word[b] = fwd_hit[b] ? fwd_data[b] : bank_rdata[b];
  end

  for (genvar i = 0; i < 4; i++) begin : g_out
    assign lane_data[i] = lane_valid[i] ? bank_word[lane_bank[i]] : 32'd0;
  end

endmodule
