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

  logic              port_rst_n;
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  // core reset sequence
  amq_reset_ctrl u_reset_ctrl (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .port_rst_n  (port_rst_n),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // ingress and broadcast register B, one unit per producer
  logic [PRODUCERS*MSG_BITS-1:0] ing_msg;
  logic [PRODUCERS-1:0]          ing_valid [SLICES];
  logic [PRODUCERS-1:0]          ing_pop [SLICES];

  for (genvar i = 0; i < PRODUCERS; i++) begin : g_ingress
    logic [SLICES-1:0] slice_pop;
    logic [SLICES-1:0] broadcast_valid;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign slice_pop[s] = ing_pop[s][i];
      assign ing_valid[s][i] = broadcast_valid[s];
    end

    amq_ingress u_ingress (
      .clk             (clk),
      .port_rst_n      (port_rst_n),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .prod_valid      (prod_valid[i]),
      .prod_msg        (prod_msg[MSG_BITS*i +: MSG_BITS]),
      .prod_ready      (prod_ready[i]),
      .prod_busy       (prod_busy[i]),
      .slice_pop       (slice_pop),
      .broadcast_msg   (ing_msg[MSG_BITS*i +: MSG_BITS]),
      .broadcast_valid (broadcast_valid)
    );
  end

  // slices
  logic                fl_valid [SLICES];
  logic                fl_stream [SLICES];
  logic                fl_first [SLICES];
  logic                fl_last [SLICES];
  logic [MSG_BITS-1:0] fl_data [SLICES];
  logic                fl_credit [SLICES];
  logic [63:0]         cfg_timeout;
  logic [SLICES-1:0]   evt_timeout;
  logic [SLICES-1:0]   evt_overflow;

  amq_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .ing_valid    (ing_valid[0]),
    .ing_msg      (ing_msg),
    .ing_pop      (ing_pop[0]),
    .fl_valid     (fl_valid[0]),
    .fl_stream    (fl_stream[0]),
    .fl_first     (fl_first[0]),
    .fl_last      (fl_last[0]),
    .fl_data      (fl_data[0]),
    .fl_credit    (fl_credit[0]),
    .cfg_timeout  (cfg_timeout),
    .evt_timeout  (evt_timeout[0]),
    .evt_overflow (evt_overflow[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  amq_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .ing_valid    (ing_valid[1]),
    .ing_msg      (ing_msg),
    .ing_pop      (ing_pop[1]),
    .fl_valid     (fl_valid[1]),
    .fl_stream    (fl_stream[1]),
    .fl_first     (fl_first[1]),
    .fl_last      (fl_last[1]),
    .fl_data      (fl_data[1]),
    .fl_credit    (fl_credit[1]),
    .cfg_timeout  (cfg_timeout),
    .evt_timeout  (evt_timeout[1]),
    .evt_overflow (evt_overflow[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  amq_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .ing_valid    (ing_valid[2]),
    .ing_msg      (ing_msg),
    .ing_pop      (ing_pop[2]),
    .fl_valid     (fl_valid[2]),
    .fl_stream    (fl_stream[2]),
    .fl_first     (fl_first[2]),
    .fl_last      (fl_last[2]),
    .fl_data      (fl_data[2]),
    .fl_credit    (fl_credit[2]),
    .cfg_timeout  (cfg_timeout),
    .evt_timeout  (evt_timeout[2]),
    .evt_overflow (evt_overflow[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  amq_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .ing_valid    (ing_valid[3]),
    .ing_msg      (ing_msg),
    .ing_pop      (ing_pop[3]),
    .fl_valid     (fl_valid[3]),
    .fl_stream    (fl_stream[3]),
    .fl_first     (fl_first[3]),
    .fl_last      (fl_last[3]),
    .fl_data      (fl_data[3]),
    .fl_credit    (fl_credit[3]),
    .cfg_timeout  (cfg_timeout),
    .evt_timeout  (evt_timeout[3]),
    .evt_overflow (evt_overflow[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched by the flow.
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // credit return register at the north edge
  logic       credit_valid;
  logic [5:0] credit_dest;
  logic [4:0] credit_count;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      crd_ready <= 1'b0;
    end else begin
      crd_ready <= core_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      credit_valid <= 1'b0;
      credit_dest <= '0;
      credit_count <= '0;
    end else begin
      credit_valid <= crd_valid && crd_ready;
      credit_dest <= crd_dest;
      credit_count <= crd_count;
    end
  end

  // staging and egress lanes
  logic [SLICES-1:0] lane_read_valid;
  logic [SLICES-1:0] lane_overflow;

  for (genvar s = 0; s < SLICES; s++) begin : g_lane
    amq_lane u_lane (
      .clk             (clk),
      .port_rst_n      (port_rst_n),
      .core_rst_n      (core_rst_n),
      .scan_en         (scan_en),
      .fl_valid        (fl_valid[s]),
      .fl_stream       (fl_stream[s]),
      .fl_first        (fl_first[s]),
      .fl_last         (fl_last[s]),
      .fl_data         (fl_data[s]),
      .fl_credit       (fl_credit[s]),
      .credit_valid    (credit_valid && credit_dest[5:4] == 2'(s)),
      .credit_dest     (credit_dest[3:0]),
      .credit_count    (credit_count),
      .credit_overflow (lane_overflow[s]),
      .read_valid      (lane_read_valid[s]),
      .egress_header   (egr_hdr[8*s +: 8]),
      .egress_data     (egr_data[MSG_BITS*s +: MSG_BITS])
    );
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= |lane_read_valid;
    end
  end

  // events to the fabric domain
  logic [EVENTS-1:0] core_event;
  logic [EVENTS-1:0] recorded;

  assign core_event = {|lane_overflow, evt_overflow, evt_timeout};

  for (genvar k = 0; k < EVENTS; k++) begin : g_event
    amq_event_cdc u_event_cdc (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .event_pulse (core_event[k]),
      .hclk        (hclk),
      .hresetn     (hresetn),
      .recorded    (recorded[k])
    );
  end

  // registers and the timeout crossing
  logic [63:0] timeout_value;
  logic        timeout_write;

  amq_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq           (irq),
    .recorded      (recorded),
    .timeout_value (timeout_value),
    .timeout_write (timeout_write)
  );

  amq_timeout_cdc u_timeout_cdc (
    .scan_en       (scan_en),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .timeout_value (timeout_value),
    .timeout_write (timeout_write),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .cfg_timeout   (cfg_timeout)
  );

endmodule
