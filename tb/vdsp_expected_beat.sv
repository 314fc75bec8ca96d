`timescale 1ns/1ps

class vdsp_expected_beat;
  vdsp_tb_pkg::beat_t data;
  bit [3:0]           known;          // lanes whose value the model knows
  logic [31:0]        choice[4][4];   // candidates of an unknown lane after a reset
  int                 choices[4];
  int                 e0;             // acceptance edge of the SOUT bundle
  int                 index;
endclass
