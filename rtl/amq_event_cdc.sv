// One event kind from clk to hclk as a sticky flag with a four-phase handshake.
// Events that arrive while a handshake is in progress are merged into one
// further request after it ends.
module amq_event_cdc (
  // core side
  input  logic clk,
  input  logic core_rst_n,
  input  logic event_pulse,

  // fabric side
  input  logic hclk,
  input  logic hresetn,
  output logic recorded
);

  logic flag;
  logic request;
  logic request_fabric;
  logic acknowledge;
  logic acknowledge_core;
  logic idle;

  // core side: flag and request
  assign idle = !request && !acknowledge_core;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag <= 1'b0;
      request <= 1'b0;
    end else if (idle) begin
      flag <= 1'b0;
      request <= flag || event_pulse;
    end else begin
      flag <= flag || event_pulse;
      request <= request && !acknowledge_core;
    end
  end

  amq_sync2 u_request_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (request),
    .q     (request_fabric)
  );

  // fabric side: the event is recorded at the edge where the acknowledge rises
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_fabric;
    end
  end

  assign recorded = request_fabric && !acknowledge;

  amq_sync2 u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_core)
  );

endmodule
