// Flush streams of a slice.
// A picked segment opens on a free stream in the first cycle in which M holds
// no message for it: its count becomes the stream length and a staging slot
// credit is spent. Each cycle one word is read, from an open stream whose SRAM
// the append leaves free, urgent stream first, then the one that opened first.
// The word reaches fl_data two cycles after its read.
module amq_slice_flush
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  // picker
  input  logic                                       pick_valid,
  input  logic [5:0]                                 pick_seg,
  input  logic                                       pick_aged,
  input  logic [4:0]                                 pick_length,
  output logic                                       stream_free,
  output logic                                       credit_held,
  output logic [CLASSES-1:0]                         class_busy,

  // merge register M
  input  logic                                       m_valid,
  input  logic [5:0]                                 m_seg,
  input  logic [1:0]                                 m_stream,
  input  logic [1:0]                                 m_class_hit,
  input  logic [1:0]                                 urgent,

  // streams
  output logic                                       open_now,
  output logic [1:0]                                 opening,
  output logic [1:0]                                 stream_open,
  output logic [1:0][5:0]                            stream_seg,
  output logic [1:0]                                 unread,

  // SRAM read
  output logic                                       read_valid,
  output logic [1:0]                                 read_class,
  output logic [7:0]                                 read_address,
  input  logic [CLASSES-1:0][MSG_BITS-1:0]           ram_data,

  // staging
  input  logic                                       credit_return,
  output logic                                       fl_valid,
  output logic                                       fl_stream,
  output logic                                       fl_first,
  output logic                                       fl_last,
  output logic [MSG_BITS-1:0]                        fl_data,
  output logic                                       evt_timeout
);

  logic [1:0][4:0] length;
  logic [1:0][4:0] word;
  logic [1:0][4:0] written;
  logic [1:0][4:0] word_next;
  logic [1:0][4:0] written_next;
  logic [1:0] caught_up;
  logic [1:0] one_behind;
  logic elder;
  logic [3:0] credits;
  logic [3:0] credits_next;
  logic [1:0] open_next;
  logic [1:0][5:0] seg_next;

  logic [1:0] available;
  logic prefer_one;
  logic [1:0] read;
  logic [1:0] closing;
  logic read_stream;
  logic [5:0] read_seg;
  logic [4:0] read_word_index;

  logic stage_valid;
  logic stage_stream;
  logic stage_first;
  logic stage_last;
  logic [CLASSES-1:0] stage_class;
  logic data_clk;
  logic [MSG_BITS-1:0] read_word;

  // opening
  assign open_now = pick_valid & ~(m_valid & (m_seg == pick_seg)) & ~&stream_open;
  assign opening[0] = open_now & ~stream_open[0];
  assign opening[1] = open_now & stream_open[0];

  // picker conditions, registered from the next stream state
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      open_next[t] = opening[t] | (stream_open[t] & ~closing[t]);
      seg_next[t] = opening[t] ? pick_seg : stream_seg[t];
    end
    credits_next = credits + 4'(credit_return) - 4'(open_now);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_free <= 1'b1;
      credit_held <= 1'b1;
      class_busy <= '0;
    end else begin
      stream_free <= ~&open_next;
      credit_held <= |credits_next;
      for (int c = 0; c < CLASSES; c++) begin
        class_busy[c] <= |(open_next & {seg_next[1][5:4] == 2'(c), seg_next[0][5:4] == 2'(c)});
      end
    end
  end

  // read choice
  assign available = stream_open & ~m_class_hit;
  assign prefer_one = (urgent == 2'b10) | ((urgent[1] == urgent[0]) & elder);
  assign read[0] = available[0] & (~available[1] | ~prefer_one);
  assign read[1] = available[1] & (~available[0] | prefer_one);
  assign read_valid = |read;
  assign read_stream = read[1];
  assign read_seg = read_stream ? stream_seg[1] : stream_seg[0];
  assign read_word_index = read_stream ? word[1] : word[0];
  assign read_class = read_seg[5:4];
  assign read_address = {read_seg[3:0], read_word_index[3:0]};

  // A word is unread when the append would write it next and it is not read
  // in this cycle. Appends never pass the read, so equality is enough, and it
  // is kept registered for both cases of M.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      closing[t] = read[t] & (word[t] + 5'd1 == length[t]);
      word_next[t] = opening[t] ? 5'd0 : word[t] + 5'(read[t]);
      written_next[t] = opening[t] ? 5'd0 : written[t] + 5'(m_stream[t]);
      if (m_stream[t]) begin
        unread[t] = stream_open[t] & ~read[t] & one_behind[t];
      end else begin
        unread[t] = stream_open[t] & ~read[t] & caught_up[t];
      end
    end
  end

  // stream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= '0;
      elder <= 1'b0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (opening[t]) begin
          stream_open[t] <= 1'b1;
        end else if (closing[t]) begin
          stream_open[t] <= 1'b0;
        end
      end
      if (opening[0]) begin
        elder <= stream_open[1] & ~closing[1];
      end else if (opening[1]) begin
        elder <= ~(stream_open[0] & ~closing[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (opening[t]) begin
        stream_seg[t] <= pick_seg;
        length[t] <= pick_length;
      end
      word[t] <= word_next[t];
      written[t] <= written_next[t];
      caught_up[t] <= written_next[t] == word_next[t];
      one_behind[t] <= written_next[t] + 5'd1 == word_next[t];
    end
  end

  // staging slot credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(STAGE_SLOTS);
    end else begin
      credits <= credits_next;
    end
  end

  // read stage, then the flush register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_stream <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      stage_class <= '0;
      fl_valid <= 1'b0;
      fl_stream <= 1'b0;
      fl_first <= 1'b0;
      fl_last <= 1'b0;
      evt_timeout <= 1'b0;
    end else begin
      stage_valid <= read_valid;
      stage_stream <= read_stream;
      stage_first <= read_valid & (read_word_index == 5'd0);
      stage_last <= |closing;
      for (int c = 0; c < CLASSES; c++) begin
        stage_class[c] <= read_valid & (read_class == 2'(c));
      end
      fl_valid <= stage_valid;
      fl_stream <= stage_stream;
      fl_first <= stage_first;
      fl_last <= stage_last;
      evt_timeout <= open_now & pick_aged;
    end
  end

  always_comb begin
    read_word = '0;
    for (int c = 0; c < CLASSES; c++) begin
      read_word = read_word | ({MSG_BITS{stage_class[c]}} & ram_data[c]);
    end
  end

  amq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fl_data <= read_word;
  end

endmodule
