// The four TIMEOUT values, from the fabric registers to the core copy. The
// fabric holds the 64-bit word in a register while its request is up, and the
// core loads its copy when the synchronized request rises. A write, a fabric
// reset or a core reset (seen through the core's alive flop) leaves a transfer
// pending, which starts once the previous handshake has ended.
module amq_timeout_cdc
  import amq_pkg::*;
(
  input  logic        scan_en,

  // fabric side
  input  logic        hclk,
  input  logic        hresetn,
  input  logic [63:0] timeout_value,
  input  logic        timeout_write,

  // core side
  input  logic        clk,
  input  logic        core_rst_n,
  output logic [63:0] cfg_timeout
);

  logic        alive;
  logic        alive_fabric;
  logic [1:0]  settle;
  logic        pending;
  logic        request;
  logic        request_core;
  logic        acknowledge;
  logic        acknowledge_fabric;
  logic        start;
  logic        hold_clk;
  logic [63:0] hold;
  logic        load;
  logic        copy_clk;

  // core alive flag, low while the core is in reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  amq_sync2 u_alive_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (alive),
    .q     (alive_fabric)
  );

  // A fabric reset drops the request without an acknowledge. We wait two
  // more cycles after it, so that an acknowledge the core may still raise
  // for that request is seen before a new transfer starts.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // fabric request
  assign start = pending && !request && !acknowledge_fabric && alive_fabric && settle[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= (pending && !start) || timeout_write || !alive_fabric;
      request <= start || (request && !acknowledge_fabric);
    end
  end

  amq_clock_gate u_hold_gate (
    .clk         (hclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= timeout_value;
  end

  amq_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_core)
  );

  // core acknowledge and copy
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_core;
    end
  end

  assign load = request_core && !acknowledge;

  amq_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (load || !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!core_rst_n) begin
      cfg_timeout <= {CLASSES{TIMEOUT_RESET}};
    end else begin
      cfg_timeout <= hold;
    end
  end

  amq_sync2 u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (acknowledge),
    .q     (acknowledge_fabric)
  );

endmodule
