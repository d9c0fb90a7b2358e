// Segment ages of a slice.
// The first append after a flush stamps the segment with a 17-bit cycle count.
// The segments are checked in turn, each once every 64 cycles, in three steps:
// its stamp is fetched, the elapsed time is taken, and that is compared with
// the TIMEOUT of its class. A segment that is still
// unflushed after 65536 cycles is stamped again 65536 cycles back, so its
// elapsed time stays above any TIMEOUT and never wraps.
module amq_slice_age
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [SEGMENTS-1:0]                        seg_active,
  input  logic [SEGMENTS-1:0]                        seg_first,
  input  logic [SEGMENTS-1:0]                        seg_open,
  input  logic [CLASSES-1:0][15:0]                   timeout,

  output logic [SEGMENTS-1:0]                        seg_aged
);

  logic [16:0] now;
  logic [SEGMENTS-1:0][16:0] stamp;
  logic [SEGMENTS-1:0] restamp;
  logic [SEGMENTS-1:0] fetch_ring;
  logic [5:0] stamp_seg;
  logic [5:0] check_seg;
  logic stamp_active;
  logic check_active;
  logic [16:0] fetch_stamp;
  logic [16:0] fetched;
  logic [16:0] elapsed;
  logic [15:0] limit;
  logic expired;

  // The segment to fetch, now[5:0], is also kept one-hot, so that the stamp
  // select needs no decoder.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
      fetch_ring <= SEGMENTS'(1);
    end else begin
      now <= now + 17'd1;
      fetch_ring <= {fetch_ring[SEGMENTS-2:0], fetch_ring[SEGMENTS-1]};
    end
  end

  always_comb begin
    fetch_stamp = '0;
    for (int s = 0; s < SEGMENTS; s++) begin
      fetch_stamp = fetch_stamp | ({17{fetch_ring[s]}} & stamp[s]);
    end
  end

  // stamps, one clock gate per segment
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_stamp
    logic stamp_clk;
    logic [16:0] value;

    amq_clock_gate u_gate (
      .clk         (clk),
      .enable      (seg_first[s] | restamp[s]),
      .test_enable (scan_en),
      .gated_clk   (stamp_clk)
    );

    always_ff @(posedge stamp_clk) begin
      value <= {now[16] ^ restamp[s], now[15:0]};
    end

    assign stamp[s] = value;
  end

  // A check is dropped when its segment opens before the result lands.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_active <= 1'b0;
      check_active <= 1'b0;
    end else begin
      stamp_active <= |(fetch_ring & seg_active & ~seg_open);
      check_active <= stamp_active & ~seg_open[stamp_seg];
    end
  end

  // Elapsed cycles counted to the edge where the result lands, two edges
  // after this one.
  always_ff @(posedge clk) begin
    stamp_seg <= now[5:0];
    fetched <= fetch_stamp;
    check_seg <= stamp_seg;
    elapsed <= now - fetched + 17'd1;
  end

  // compare
  assign limit = timeout[check_seg[5:4]];
  assign expired = check_active & (limit != 16'd0) & (elapsed >= {1'b0, limit});

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      restamp[s] = check_active & elapsed[16] & (check_seg == 6'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_aged <= '0;
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_open[s]) begin
          seg_aged[s] <= 1'b0;
        end else if (expired & (check_seg == 6'(s))) begin
          seg_aged[s] <= 1'b1;
        end
      end
    end
  end

endmodule
