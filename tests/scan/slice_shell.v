// Empty amq_slice for top runs that flush another slice's chains
module amq_slice_shell (
  input          clk,
  input          rst_n,
  input  [7:0]   ing_valid,
  input  [511:0] ing_msg,
  output [7:0]   ing_pop,
  output         fl_valid,
  output         fl_stream,
  output         fl_first,
  output         fl_last,
  output [63:0]  fl_data,
  input          fl_credit,
  input  [63:0]  cfg_timeout,
  output         evt_timeout,
  output         evt_overflow,
  input          scan_en,
  input          test_mode,
  input  [3:0]   scan_in,
  output [3:0]   scan_out
);

  assign ing_pop = '0;
  assign {fl_valid, fl_stream, fl_first, fl_last, evt_timeout, evt_overflow} = '0;
  assign fl_data = '0;
  assign scan_out = '0;

endmodule
