`timescale 1ns/1ps

class vdsp_expected_beat;
  vdsp_tb_pkg::beat_t data;
  bit [3:0]           known;          // lanes whose value the model knows
  int                 e0;             // acceptance edge of the SOUT bundle
  int                 index;
endclass
