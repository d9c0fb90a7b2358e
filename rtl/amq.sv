module amq
  import amq_pkg::*;
(
  // clocks and resets, west edge
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  // producers, south edge
  input  logic [7:0]   prod_valid,
  input  logic [511:0] prod_msg,
  output logic [7:0]   prod_ready,
  output logic [7:0]   prod_busy,

  // egress, north edge
  output logic         egr_valid,
  output logic [31:0]  egr_hdr,
  output logic [255:0] egr_data,

  // credit return, north edge
  input  logic         crd_valid,
  input  logic [5:0]   crd_dest,
  input  logic [4:0]   crd_count,
  output logic         crd_ready,

  // AHB-Lite, west edge
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  // test, west edge
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
