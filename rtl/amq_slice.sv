module amq_slice
  import amq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress, south edge
  input  logic [7:0]   ing_valid,
  input  logic [511:0] ing_msg,
  output logic [7:0]   ing_pop,

  // flush, north edge
  output logic         fl_valid,
  output logic         fl_stream,
  output logic         fl_first,
  output logic         fl_last,
  output logic [63:0]  fl_data,
  input  logic         fl_credit,

  // configuration and events, north edge
  input  logic [63:0]  cfg_timeout,
  output logic         evt_timeout,
  output logic         evt_overflow,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
