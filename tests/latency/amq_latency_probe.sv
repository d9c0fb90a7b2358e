// Probes for the latency harness, bound onto the design
`timescale 1ns/1ps

module amq_accept_probe (
  input logic         clk,
  input logic [7:0]   prod_valid,
  input logic [7:0]   prod_ready,
  input logic [511:0] prod_msg
);

  always @(posedge clk)
    for (int p = 0; p < 8; p++)
      if (prod_valid[p] && prod_ready[p] === 1'b1)
        $display("LATENCY accept %0.3f %0d %h", $realtime, p, prod_msg[64*p +: 64]);

endmodule

module amq_write_probe (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic [7:0]  address,
  input logic [63:0] write_data
);

  always @(posedge clk)
    if (enable === 1'b1 && write === 1'b1)
      $display("LATENCY write %0.3f %h %m", $realtime, write_data);

endmodule

bind amq amq_accept_probe u_accept_probe (.*);
bind amq_seg_ram amq_write_probe u_write_probe (.*);
