// Models of the two kit cells in the RTL, after their Liberty functions. The
// kit's own Verilog models drive their delayed_ nets from specify blocks,
// which Verilator ignores.
`timescale 1ns/1ps

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN
);

  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      state <= 1'b1;
    else if (!RESETN)
      state <= 1'b0;
    else
      state <= D;

  assign QN = ~state;

endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
