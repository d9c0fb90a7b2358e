// Unknown values on the outputs of amq after both resets, every input idle
`timescale 1ps/10fs

`define KNOWN(name, value) if ($isunknown(value)) unknown(name, $sformatf("%b", value));

module amq_xcheck_tb;

  localparam realtime CLK_PERIOD = 925.9;
  localparam realtime HCLK_PERIOD = 2500.0;
  localparam realtime HCLK_OFFSET = 310.0;
  localparam int RESET_CYCLES = 16;
  localparam int RESET_HCLK_CYCLES = 4;
  localparam int FABRIC_RESET_CYCLES = 2;
  localparam int IDLE_CYCLES = 600;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;
  logic [7:0] prod_valid;
  logic [511:0] prod_msg;
  logic [7:0] prod_ready, prod_busy;
  logic egr_valid;
  logic [31:0] egr_hdr;
  logic [255:0] egr_data;
  logic crd_valid;
  logic [5:0] crd_dest;
  logic [4:0] crd_count;
  logic crd_ready;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout, hresp, irq;
  logic scan_en, test_mode;
  logic [19:0] scan_in, scan_out;

  // The self-test leaves prod_valid[0] undriven and never asserts hresetn.
  bit selftest;
  wire [7:0] prod_valid_pin = selftest ? {prod_valid[7:1], 1'bz} : prod_valid;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  amq dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .prod_valid (prod_valid_pin),
    .prod_msg   (prod_msg),
    .prod_ready (prod_ready),
    .prod_busy  (prod_busy),
    .egr_valid  (egr_valid),
    .egr_hdr    (egr_hdr),
    .egr_data   (egr_data),
    .crd_valid  (crd_valid),
    .crd_dest   (crd_dest),
    .crd_count  (crd_count),
    .crd_ready  (crd_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // edges since each reset was asserted, as the specification counts them
  bit core_asserted, fabric_asserted;
  int core_edges, fabric_edges;
  int core_checks, fabric_checks;

  always @(posedge clk) if (core_asserted) core_edges++;
  always @(posedge hclk) if (fabric_asserted) fabric_edges++;

  // unknown samples, by signal
  string names [$];
  int counts [$];
  int reported;

  task automatic unknown(string name, string value);
    int index;
    index = 0;
    while (index < names.size() && names[index] != name) index++;
    if (index == names.size()) begin
      names.push_back(name);
      counts.push_back(0);
    end
    counts[index]++;
    if (reported < 20) begin
      $display("XCHECK FAIL %s is %s at %0.1f ns, core edge %0d, fabric edge %0d",
               name, value, $realtime / 1000.0, core_edges, fabric_edges);
      reported++;
    end
  endtask

  // Core outputs are sampled mid-cycle. The port flops are cleared at edge 3 after the
  // fall of rst_n, and every other core flop, slices included, at edge 4.
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      `KNOWN("prod_ready", prod_ready)
      `KNOWN("crd_ready", crd_ready)
      `KNOWN("egr_valid", egr_valid)
      `KNOWN("egr_hdr valid", {egr_hdr[31], egr_hdr[23], egr_hdr[15], egr_hdr[7]})
    end
    if (core_edges >= 4) begin
      `KNOWN("prod_busy", prod_busy)
      `KNOWN("egr_hdr", egr_hdr)
      `KNOWN("u_slice0 ing_pop", dut.u_slice0.ing_pop)
      `KNOWN("u_slice1 ing_pop", dut.u_slice1.ing_pop)
      `KNOWN("u_slice2 ing_pop", dut.u_slice2.ing_pop)
      `KNOWN("u_slice3 ing_pop", dut.u_slice3.ing_pop)
      `KNOWN("u_slice0 fl_valid", dut.u_slice0.fl_valid)
      `KNOWN("u_slice1 fl_valid", dut.u_slice1.fl_valid)
      `KNOWN("u_slice2 fl_valid", dut.u_slice2.fl_valid)
      `KNOWN("u_slice3 fl_valid", dut.u_slice3.fl_valid)
      `KNOWN("u_slice0 evt", {dut.u_slice0.evt_timeout, dut.u_slice0.evt_overflow})
      `KNOWN("u_slice1 evt", {dut.u_slice1.evt_timeout, dut.u_slice1.evt_overflow})
      `KNOWN("u_slice2 evt", {dut.u_slice2.evt_timeout, dut.u_slice2.evt_overflow})
      `KNOWN("u_slice3 evt", {dut.u_slice3.evt_timeout, dut.u_slice3.evt_overflow})
      core_checks++;
    end
  end

  // Fabric outputs from the first hclk edge that samples hresetn low. With no
  // transfer, hrdata must be zero.
  always @(negedge hclk) begin
    if (fabric_edges >= 1) begin
      `KNOWN("irq", irq)
      `KNOWN("hreadyout", hreadyout)
      `KNOWN("hresp", hresp)
      `KNOWN("hrdata", hrdata)
      if (!$isunknown(hrdata) && hrdata != '0)
        unknown("hrdata (not zero)", $sformatf("%h", hrdata));
      fabric_checks++;
    end
  end

  // idle inputs, then both resets for their minimum length
  initial begin
    selftest = $test$plusargs("selftest");
    prod_valid = '0;
    prod_msg = '0;
    crd_valid = 1'b0;
    crd_dest = '0;
    crd_count = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    hresetn = 1'b1;

    #100;
    rst_n = 1'b0;
    if (!selftest) hresetn = 1'b0;
    core_asserted = 1'b1;
    fabric_asserted = 1'b1;

    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        @(negedge hclk) hresetn = 1'b1;
      end
      begin
        fork
          repeat (RESET_CYCLES) @(posedge clk);
          repeat (RESET_HCLK_CYCLES) @(posedge hclk);
        join
        @(negedge clk) rst_n = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("XCHECK idle state: prod_ready %b, crd_ready %b, prod_busy %b, egr_valid %b, irq %b, hrdata %h",
             prod_ready, crd_ready, prod_busy, egr_valid, irq, hrdata);
    if (names.size() == 0) begin
      $display("XCHECK PASS %0d core and %0d fabric cycles checked, every output known", core_checks,
               fabric_checks);
    end else begin
      for (int index = 0; index < names.size(); index++)
        $display("XCHECK FAIL %s unknown in %0d samples", names[index], counts[index]);
    end
    $finish;
  end

endmodule
