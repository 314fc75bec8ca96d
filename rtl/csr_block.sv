// Core-side bus registers and the twiddle table access.
module csr_block
  import vdsp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // requests from the bus port, in bus order
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [8:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,

  // status
  input  logic        busy,
  input  logic [2:0]  stage,
  input  logic [4:0]  blk_exp,
  input  logic        underrun,
  input  logic        overrun,
  input  logic        tlast_err,

  // configuration
  output logic        cfg_fixed,
  output logic [1:0]  cfg_shift,
  output logic [8:0]  frame_beats,

  // twiddle table
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  logic take;
  logic table_access;
  logic underrun_q;
  logic overrun_q;
  logic tlast_err_q;

  assign take = req_valid && req_ready;
  assign table_access = req_addr[8];
  assign req_ready = !tbl_req;

  // REGISTER WRITES
  logic write_config;
  logic write_status;
  logic write_frame;

  assign write_config = take && req_write && (req_addr == REG_CONFIG);
  assign write_status = take && req_write && (req_addr == REG_STATUS);
  assign write_frame = take && req_write && (req_addr == REG_FRAME);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_fixed <= 1'b0;
      cfg_shift <= '0;
      frame_beats <= FRAME_RESET;
    end else begin
      if (write_config) begin
        cfg_fixed <= req_wdata[0];
        cfg_shift <= req_wdata[2:1];
      end
      if (write_frame) begin
        frame_beats <= req_wdata[8:0];
      end
    end
  end

  // STICKY FLAGS
  // An event in the cycle of a clearing write is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_q <= 1'b0;
      overrun_q <= 1'b0;
      tlast_err_q <= 1'b0;
    end else begin
      underrun_q <= underrun || (underrun_q && !(write_status && req_wdata[9]));
      overrun_q <= overrun || (overrun_q && !(write_status && req_wdata[10]));
      tlast_err_q <= tlast_err || (tlast_err_q && !(write_status && req_wdata[11]));
    end
  end

  // REGISTER READS
  logic [31:0] read_value;

  always_comb begin
    case (req_addr)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {29'd0, cfg_shift, cfg_fixed};
      REG_STATUS: read_value = {20'd0, tlast_err_q, overrun_q, underrun_q, blk_exp, stage, busy};
      REG_FRAME: read_value = {23'd0, frame_beats};
      default: read_value = '0;
    endcase
  end

  // TWIDDLE TABLE
  // The request is held until the twiddle unit finds a cycle without a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
    end else if (take && table_access) begin
      tbl_req <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take && table_access) begin
      tbl_write <= req_write;
      tbl_addr <= req_addr[7:0];
      tbl_wdata <= req_wdata;
    end
  end

  // READ ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= (take && !req_write && !table_access) || (tbl_req && tbl_ack && !tbl_write);
    end
  end

  always_ff @(posedge clk) begin
    rsp_rdata <= tbl_req ? tbl_rdata : read_value;
  end

endmodule
