// Ingress of one producer: capture register A, two-entry skid, intake credits
// and broadcast register B. Register A takes every transfer at the pins and is
// always the newest held message. Each cycle the oldest held message whose
// slice has an intake credit moves to B, and the credit comes back on the
// slice's ing_pop.
module amq_ingress
  import amq_pkg::*;
(
  input  logic                clk,
  input  logic                port_rst_n,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // producer pins
  input  logic                prod_valid,
  input  logic [MSG_BITS-1:0] prod_msg,
  output logic                prod_ready,
  output logic                prod_busy,

  // slices
  input  logic [SLICES-1:0]   slice_pop,
  output logic [MSG_BITS-1:0] broadcast_msg,
  output logic [SLICES-1:0]   broadcast_valid
);

  localparam int CREDIT_WIDTH = $clog2(INTAKE_DEPTH + 1);
  localparam int OUTSTANDING_MAX = 3 + SLICES * INTAKE_DEPTH;
  localparam int OUTSTANDING_WIDTH = $clog2(OUTSTANDING_MAX + 1);
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_RESET = CREDIT_WIDTH'(INTAKE_DEPTH);
  localparam int POP_WIDTH = $clog2(SLICES + 1);

  logic                accept;
  logic                capture_valid;
  logic [MSG_BITS-1:0] capture_msg;
  logic [1:0]          capture_slice;
  logic [1:0]          skid_valid;
  logic [MSG_BITS-1:0] skid0_msg;
  logic [MSG_BITS-1:0] skid1_msg;
  logic [1:0]          skid_slice [2];
  logic [CREDIT_WIDTH-1:0] credit [SLICES];
  logic [CREDIT_WIDTH-1:0] credit_plus [SLICES];
  logic [SLICES-1:0]   has_credit;
  logic [SLICES-1:0]   take;
  logic                eligible_skid0;
  logic                eligible_skid1;
  logic                eligible_capture;
  logic                move_skid0;
  logic                move_skid1;
  logic                move_capture;
  logic                move;
  logic [1:0]          move_slice;
  logic [MSG_BITS-1:0] move_msg;
  logic                keep_skid0;
  logic                keep_skid1;
  logic                push_capture;
  logic [1:0]          kept;
  logic [1:0]          held;
  logic [1:0]          remaining;
  logic                capture_clk;
  logic                skid0_load;
  logic                skid0_clk;
  logic                skid1_load;
  logic                skid1_clk;
  logic                broadcast_clk;
  logic [POP_WIDTH-1:0] pops;
  logic [OUTSTANDING_WIDTH-1:0] outstanding;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_left;
  logic [POP_WIDTH-1:0] pops_registered;

  assign accept = prod_valid && prod_ready;

  // register A, loaded only by a transfer
  amq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_msg <= prod_msg;
  end

  assign capture_slice = capture_msg[DEST_MSB -: 2];
  assign skid_slice[0] = skid0_msg[DEST_MSB -: 2];
  assign skid_slice[1] = skid1_msg[DEST_MSB -: 2];

  // Pick the oldest message that may move: skid 0, skid 1, then A. An older
  // message for the same slice waits on the same credit counter, so a younger
  // one can never pass it and needs no check of its own.
  assign eligible_skid0 = skid_valid[0] && has_credit[skid_slice[0]];
  assign eligible_skid1 = skid_valid[1] && has_credit[skid_slice[1]];
  assign eligible_capture = capture_valid && has_credit[capture_slice];

  assign move_skid0 = eligible_skid0;
  assign move_skid1 = eligible_skid1 && !eligible_skid0;
  assign move_capture = eligible_capture && !eligible_skid0 && !eligible_skid1;
  assign move = eligible_skid0 || eligible_skid1 || eligible_capture;

  always_comb begin
    if (move_skid0) begin
      move_slice = skid_slice[0];
      move_msg = skid0_msg;
    end else if (move_skid1) begin
      move_slice = skid_slice[1];
      move_msg = skid1_msg;
    end else begin
      move_slice = capture_slice;
      move_msg = capture_msg;
    end
  end

  // Skid compaction. A message that stays in A moves into the skid only when
  // a new transfer needs A, so the skid stays older than A.
  assign keep_skid0 = skid_valid[0] && !move_skid0;
  assign keep_skid1 = skid_valid[1] && !move_skid1;
  assign push_capture = capture_valid && !move_capture && accept;
  assign kept = 2'(keep_skid0) + 2'(keep_skid1) + 2'(push_capture);

  // A skid entry that is empty or leaving is loaded whether or not a message
  // arrives, which keeps the transfer out of the clock gate enables.
  assign skid0_load = !keep_skid0;
  assign skid1_load = !(keep_skid0 && keep_skid1);

  amq_clock_gate u_skid0_gate (
    .clk         (clk),
    .enable      (skid0_load),
    .test_enable (scan_en),
    .gated_clk   (skid0_clk)
  );

  amq_clock_gate u_skid1_gate (
    .clk         (clk),
    .enable      (skid1_load),
    .test_enable (scan_en),
    .gated_clk   (skid1_clk)
  );

  // Skid 0 is loaded only when it is empty or leaving, and then skid 1 cannot
  // leave, so its valid bit alone picks the source.
  always_ff @(posedge skid0_clk) begin
    skid0_msg <= skid_valid[1] ? skid1_msg : capture_msg;
  end

  always_ff @(posedge skid1_clk) begin
    skid1_msg <= capture_msg;
  end

  // held message state
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
      skid_valid <= '0;
    end else begin
      capture_valid <= accept || (capture_valid && !move_capture);
      skid_valid[0] <= kept != 2'd0;
      skid_valid[1] <= kept == 2'd2;
    end
  end

  // Ready for the next edge whatever leaves then. It is also held low until
  // the core has left reset, so that it rises one edge after the core.
  assign held = 2'(capture_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign remaining = held - 2'(move);

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      prod_ready <= 1'b0;
    end else begin
      prod_ready <= core_rst_n && (remaining <= 2'd1 || (remaining == 2'd2 && !accept));
    end
  end

  // broadcast register B
  amq_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_msg <= move_msg;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      broadcast_valid <= '0;
    end else begin
      broadcast_valid <= take;
    end
  end

  // Intake credits, one counter per slice. The returns are added first and
  // the move selects between two sums, because the move arrives late. The
  // nonzero flag is kept in its own flop to shorten the pick.
  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    assign take[s] = move && move_slice == 2'(s);
    assign credit_plus[s] = credit[s] + CREDIT_WIDTH'(slice_pop[s]);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        credit[s] <= CREDIT_RESET;
        has_credit[s] <= 1'b1;
      end else if (take[s]) begin
        credit[s] <= credit_plus[s] - 1'b1;
        has_credit[s] <= credit_plus[s] > CREDIT_WIDTH'(1);
      end else begin
        credit[s] <= credit_plus[s];
        has_credit[s] <= credit_plus[s] != '0;
      end
    end
  end

  // Outstanding messages for prod_busy. The pops are compared as they arrive
  // from the slices, so that busy falls in the cycle after the last SRAM
  // write. The count itself takes the pops one cycle later from a register,
  // which keeps the adder away from the slice pins.
  always_comb begin
    pops = '0;
    for (int s = 0; s < SLICES; s++) begin
      pops = pops + POP_WIDTH'(slice_pop[s]);
    end
  end

  assign outstanding_left = outstanding - OUTSTANDING_WIDTH'(pops_registered);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pops_registered <= '0;
      outstanding <= '0;
      prod_busy <= 1'b0;
    end else begin
      pops_registered <= pops;
      outstanding <= outstanding_left + OUTSTANDING_WIDTH'(accept);
      prod_busy <= accept || outstanding_left != OUTSTANDING_WIDTH'(pops);
    end
  end

endmodule
