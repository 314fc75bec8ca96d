`timescale 1ns/1ps

class vdsp_flight;
  vdsp_tb_pkg::fields_t f;
  int          e0;                    // acceptance edge
  int          index;                 // bundles accepted before this one
  bit          reads_bank;
  bit          writes_bank;
  int          rd_addr[4];
  int          wr_addr[4];
  bit          vmul_two_pass;
  int          chain_edge;            // register-file write of the chain result
  int          wb_edge;               // bank write of ST, WB or SIN
  bit          sin_hinted;            // the bundle before set sin_next
  bit          sout_hinted;           // the bundle before set sout_next

  logic [31:0] rd[4];                 // read lanes after the permutation
  bit          rd_known[4];
  logic [31:0] rd_choice[4][4];       // values an unknown lane may hold after a reset
  int          rd_choices[4];
  logic [31:0] op_a[4];
  bit          op_a_known[4];
  logic [31:0] op_b[4];
  bit          op_b_known[4];
  logic [31:0] op_r[4];
  bit          op_r_known[4];
  logic [31:0] store[4];
  bit          store_known[4];
  logic [31:0] chain[4];
  bit          chain_known[4];
  bit          store_taken;
  bit          chain_done;

  // bank words before this bundle's write, kept until a reset can no longer cut it
  bit          write_done;
  logic [31:0] old_word[4];
  bit          old_known[4];
  logic [31:0] old_choice[4][4];
  int          old_choices[4];
endclass
