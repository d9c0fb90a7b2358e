// Core reset sequence: synchronizer, two assertion stages, port and last stages
module amq_reset_ctrl
  import amq_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic              port_rst_n,
  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n
);

  logic sync_n;
  logic assert1_n;
  logic assert2_n;
  logic last_n;

  amq_reset_sync u_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (sync_n)
  );

  // assertion stages and last stage
  always_ff @(posedge clk) begin
    assert1_n <= sync_n;
    assert2_n <= assert1_n;
    last_n <= assert2_n;
  end

  // One flop per slice, each a copy of the last stage, so that the four
  // slices reset at the same edge. Keep stops synthesis from merging them.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic slice_n;

    (* keep *) always_ff @(posedge clk) begin
      slice_n <= test_mode ? rst_n : assert2_n;
    end

    assign slice_rst_n[s] = slice_n;
  end

  // test mode takes the resets from the pin
  assign port_rst_n = test_mode ? rst_n : assert2_n;
  assign core_rst_n = test_mode ? rst_n : last_n;

endmodule
