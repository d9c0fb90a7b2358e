// Scan shift benches: both levels held in shift with every input at a known value
`timescale 1ns/1ps

module scan_shift_driver #(parameter int CHAINS = 4) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  logic [CHAINS-1:0] pattern [0:8191];
  string stimulus, response;
  int cycles, file;

  // Inputs change and outputs are sampled at the falling edge, away from the shift edge.
  initial begin
    scan_in = '0;
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)
        || !$value$plusargs("cycles=%d", cycles) || cycles > 8192) begin
      $display("SCAN FAIL bench needs +stimulus, +response and +cycles (at most 8192)");
      $finish;
    end
    $readmemb(stimulus, pattern);
    file = $fopen(response, "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fwrite(file, "%0d %b\n", cycle, scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(file);
    $finish;
  end

endmodule

module amq_slice_shift_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in, scan_out;
  logic [7:0] ing_pop;
  logic fl_valid, fl_stream, fl_first, fl_last, evt_timeout, evt_overflow;
  logic [63:0] fl_data;

  always #5 clk = ~clk;

  amq_slice dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .ing_valid    (8'h00),
    .ing_msg      ('0),
    .ing_pop      (ing_pop),
    .fl_valid     (fl_valid),
    .fl_stream    (fl_stream),
    .fl_first     (fl_first),
    .fl_last      (fl_last),
    .fl_data      (fl_data),
    .fl_credit    (1'b0),
    .cfg_timeout  ('0),
    .evt_timeout  (evt_timeout),
    .evt_overflow (evt_overflow),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_driver #(.CHAINS(4)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule

module amq_shift_tb;

  // one shift clock for both domains, as on a tester
  logic clk = 1'b0;
  logic [19:0] scan_in, scan_out;
  logic [7:0] prod_ready, prod_busy;
  logic egr_valid, crd_ready, hreadyout, hresp, irq;
  logic [31:0] egr_hdr, hrdata;
  logic [255:0] egr_data;

  always #5 clk = ~clk;

  amq dut (
    .clk        (clk),
    .hclk       (clk),
    .rst_n      (1'b1),
    .hresetn    (1'b1),
    .prod_valid (8'h00),
    .prod_msg   ('0),
    .prod_ready (prod_ready),
    .prod_busy  (prod_busy),
    .egr_valid  (egr_valid),
    .egr_hdr    (egr_hdr),
    .egr_data   (egr_data),
    .crd_valid  (1'b0),
    .crd_dest   (6'd0),
    .crd_count  (5'd0),
    .crd_ready  (crd_ready),
    .hsel       (1'b0),
    .haddr      (12'h000),
    .htrans     (2'b00),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     (32'h0),
    .hready     (1'b1),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_driver #(.CHAINS(20)) driver (.clk(clk), .scan_in(scan_in), .scan_out(scan_out));

endmodule
