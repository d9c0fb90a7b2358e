// Merge of the intake entries into the merge register M, one per cycle.
// Every waiting entry is a candidate, and the oldest eligible one wins (same
// edge: lowest producer). M keeps the winner as a one-hot entry select with its
// segment, so the message itself stays in its entry until the append writes it.
// Each entry tracks whether its segment count is 15 or 16, looked up when the
// entry is written and then followed through appends and openings, so no
// segment lookup sits in the select path.
module amq_slice_merge
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // intake
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0]          ent_valid,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0][5:0]     ent_seg,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0]          ent_write,
  input  logic [PRODUCERS-1:0][5:0]                  in_seg,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0][PRODUCERS*INTAKE_DEPTH-1:0] older,

  // segment counts
  input  logic [SEGMENTS-1:0]                        seg_full_next,
  input  logic [SEGMENTS-1:0]                        seg_last_next,
  input  logic [4:0]                                 m_count,

  // flush
  input  logic                                       pick_valid,
  input  logic [5:0]                                 pick_seg,
  input  logic [1:0]                                 stream_open,
  input  logic [1:0][5:0]                            stream_seg,
  input  logic [1:0]                                 opening,
  input  logic [1:0]                                 unread,

  // merge register M
  output logic                                       m_valid,
  output logic [PRODUCERS*INTAKE_DEPTH-1:0]          m_sel,
  output logic [5:0]                                 m_seg,
  output logic [1:0]                                 m_stream,
  output logic [1:0]                                 m_class_hit,

  output logic [PRODUCERS-1:0]                       ing_pop,
  output logic [1:0]                                 urgent,
  output logic                                       evt_overflow
);

  localparam int DEPTH = INTAKE_DEPTH;
  localparam int ENTRIES = PRODUCERS * INTAKE_DEPTH;

  logic [ENTRIES-1:0] pending;
  logic [PRODUCERS-1:0] in_full;
  logic [PRODUCERS-1:0] in_last;
  logic [ENTRIES-1:0] count_full;
  logic [ENTRIES-1:0] count_last;
  logic [ENTRIES-1:0] seg_opens;
  logic [ENTRIES-1:0] in_m_seg;
  logic [ENTRIES-1:0] full;
  logic [ENTRIES-1:0] same_pick;
  logic [ENTRIES-1:0] picked;
  logic [1:0][ENTRIES-1:0] same_stream;
  logic [1:0][ENTRIES-1:0] same_class;
  logic [1:0][ENTRIES-1:0] next_stream;
  logic [1:0][ENTRIES-1:0] next_class;
  logic [ENTRIES-1:0] unread_wait;
  logic [ENTRIES-1:0] class_hold;
  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] select;
  logic [1:0] urgent_next;
  logic [5:0] seg_next;
  logic [1:0] stream_hit;
  logic [1:0] class_hit;

  assign pending = ent_valid & ~m_sel;

  // count 16 or 15 on the segment of each entry
  always_comb begin
    for (int p = 0; p < PRODUCERS; p++) begin
      in_full[p] = seg_full_next[in_seg[p]];
      in_last[p] = seg_last_next[in_seg[p]];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (ent_write[e]) begin
        count_full[e] <= in_full[e / DEPTH];
        count_last[e] <= in_last[e / DEPTH];
      end else if (seg_opens[e]) begin
        count_full[e] <= 1'b0;
        count_last[e] <= 1'b0;
      end else if (in_m_seg[e]) begin
        count_full[e] <= count_last[e];
        count_last[e] <= m_count == 5'd14;
      end
    end
  end

  // eligibility
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [1:0] entry_class;

    assign entry_class = ent_seg[e][5:4];
    assign in_m_seg[e] = m_valid & (ent_seg[e] == m_seg);
    assign full[e] = count_full[e] | (count_last[e] & in_m_seg[e]);
    assign same_pick[e] = ent_seg[e] == pick_seg;
    assign picked[e] = pick_valid & same_pick[e];
    assign seg_opens[e] = |opening & same_pick[e];

    for (genvar t = 0; t < 2; t++) begin : g_stream
      assign same_stream[t][e] = ent_seg[e] == stream_seg[t];
      assign same_class[t][e] = entry_class == stream_seg[t][5:4];
      assign next_stream[t][e] = opening[t] ? same_pick[e] : same_stream[t][e];
      assign next_class[t][e] = opening[t] ? (entry_class == pick_seg[5:4]) : same_class[t][e];
    end

    // An urgent segment holds back the other segments of its class. Its own
    // entries wait on the unread word alone, so they go once it is read.
    assign unread_wait[e] = |(stream_open & unread & {same_stream[1][e], same_stream[0][e]});
    assign class_hold[e] = |(stream_open & urgent & {same_class[1][e], same_class[0][e]} & ~{same_stream[1][e], same_stream[0][e]});
    assign eligible[e] = pending[e] & ~full[e] & ~picked[e] & ~unread_wait[e] & ~class_hold[e];
  end

  // Oldest eligible entry. An entry never passes an older one of its own
  // producer and segment, because every other rule depends on the segment alone.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      select[e] = eligible[e] & ~|(eligible & older[e]);
    end
  end

  // An entry that waits on an unread word makes its segment urgent. A segment
  // that opens at this edge with an entry waiting on it is made urgent at once,
  // because word 0 cannot have been read when that entry looks at it.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      if (opening[t]) begin
        urgent_next[t] = |(pending & picked);
      end else begin
        urgent_next[t] = stream_open[t] & unread[t] & |(pending & same_stream[t]);
      end
    end
  end

  // what M will hold
  always_comb begin
    seg_next = '0;
    stream_hit = '0;
    class_hit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      seg_next = seg_next | ({6{select[e]}} & ent_seg[e]);
    end
    for (int t = 0; t < 2; t++) begin
      stream_hit[t] = |(select & next_stream[t]);
      class_hit[t] = |(select & next_class[t]);
    end
  end

  // merge register M
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_sel <= '0;
      m_stream <= '0;
      m_class_hit <= '0;
      ing_pop <= '0;
      urgent <= '0;
      evt_overflow <= 1'b0;
    end else begin
      m_valid <= |eligible;
      m_sel <= select;
      m_stream <= stream_hit;
      m_class_hit <= class_hit;
      for (int p = 0; p < PRODUCERS; p++) begin
        ing_pop[p] <= |select[p * DEPTH +: DEPTH];
      end
      urgent <= urgent_next;
      evt_overflow <= |(pending & full);
    end
  end

  always_ff @(posedge clk) begin
    m_seg <= seg_next;
  end

endmodule
