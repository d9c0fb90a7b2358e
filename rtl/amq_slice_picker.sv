// Flush picker of a slice: chooses one ready segment at a time and registers it.
// Full segments go ahead of aged ones, but after four full picks made while an
// aged segment could have been taken, an aged one goes next. Each kind goes
// round the segment numbers from the one after its own last pick.
module amq_slice_picker
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  input  logic [SEGMENTS-1:0]                        seg_full,
  input  logic [SEGMENTS-1:0]                        seg_aged,
  input  logic [CLASSES-1:0]                         class_busy,
  input  logic                                       stream_free,
  input  logic                                       credit_held,
  input  logic                                       open_now,

  output logic                                       pick_valid,
  output logic [5:0]                                 pick_seg,
  output logic                                       pick_aged
);

  localparam int FULL_RUN = 4;

  logic [5:0] last_full;
  logic [5:0] last_aged;
  logic [2:0] full_run;

  logic [SEGMENTS-1:0] class_free;
  logic [SEGMENTS-1:0] want_full;
  logic [SEGMENTS-1:0] want_aged;
  logic [6:0] next_full;
  logic [6:0] next_aged;
  logic aged_waiting;
  logic allow;
  logic take_aged;
  logic take_full;

  // Lowest set bit as {found, index}, in groups of eight to keep it shallow.
  function automatic logic [6:0] lowest(input logic [SEGMENTS-1:0] bits);
    logic [7:0] group_any;
    logic [7:0] group_first;
    logic [7:0][2:0] group_index;
    logic [6:0] result;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8 * g +: 8];
      group_index[g] = 3'd0;
      for (int b = 1; b < 8; b++) begin
        if (bits[8 * g + b] & ~|(bits[8 * g +: 8] & 8'((1 << b) - 1))) begin
          group_index[g] = group_index[g] | 3'(b);
        end
      end
    end
    result = {|group_any, 6'd0};
    for (int g = 0; g < 8; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & 8'((1 << g) - 1));
      result[5:0] = result[5:0] | ({6{group_first[g]}} & {3'(g), group_index[g]});
    end
    return result;
  endfunction

  // first candidate after the last pick, wrapping round
  function automatic logic [6:0] round(input logic [SEGMENTS-1:0] bits, input logic [5:0] last);
    logic [7:0] group_above;
    logic [7:0] group_equal;
    logic [7:0] bit_above;
    logic [SEGMENTS-1:0] above;
    logic [6:0] upper;
    logic [6:0] any;
    for (int i = 0; i < 8; i++) begin
      group_above[i] = 3'(i) > last[5:3];
      group_equal[i] = 3'(i) == last[5:3];
      bit_above[i] = 3'(i) > last[2:0];
    end
    for (int s = 0; s < SEGMENTS; s++) begin
      above[s] = bits[s] & (group_above[s / 8] | (group_equal[s / 8] & bit_above[s % 8]));
    end
    upper = lowest(above);
    any = lowest(bits);
    return upper[6] ? upper : any;
  endfunction

  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      class_free[s] = ~class_busy[s / LOCAL_DESTS];
    end
  end

  assign want_full = seg_full & class_free;
  assign want_aged = seg_aged & ~seg_full & class_free;
  assign aged_waiting = |(seg_aged & ~seg_full);
  assign next_full = round(want_full, last_full);
  assign next_aged = round(want_aged, last_aged);

  assign allow = ~pick_valid & stream_free & credit_held;
  assign take_aged = allow & next_aged[6] & (~next_full[6] | (full_run == 3'(FULL_RUN)));
  assign take_full = allow & next_full[6] & ~take_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_aged <= 1'b0;
      last_full <= '1;
      last_aged <= '1;
      full_run <= '0;
    end else begin
      if (take_aged | take_full) begin
        pick_valid <= 1'b1;
        pick_aged <= take_aged;
      end else if (open_now) begin
        pick_valid <= 1'b0;
      end
      if (take_aged) begin
        last_aged <= next_aged[5:0];
      end
      if (take_full) begin
        last_full <= next_full[5:0];
      end
      if (take_aged | ~aged_waiting) begin
        full_run <= '0;
      end else if (take_full & next_aged[6] & (full_run != 3'(FULL_RUN))) begin
        full_run <= full_run + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_aged) begin
      pick_seg <= next_aged[5:0];
    end else if (take_full) begin
      pick_seg <= next_full[5:0];
    end
  end

endmodule
