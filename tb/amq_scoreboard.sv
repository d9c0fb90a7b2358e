// Scoreboard of every (producer, destination, class) stream
`timescale 1ns/1ps

module amq_scoreboard
  import amq_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         judge,
  input  logic         rst_n,
  input  logic [7:0]   prod_valid,
  input  logic [511:0] prod_msg,
  input  logic [7:0]   prod_ready,
  input  logic [7:0]   prod_busy,
  input  logic [31:0]  egr_hdr,
  input  logic [255:0] egr_data
);

  // messages accepted and not yet seen on the egress, by stream
  entry_t streams [STREAMS][$];
  int outstanding_segment [SEGMENTS] = '{default: 0};
  int outstanding_producer [PRODUCERS] = '{default: 0};
  int outstanding = 0;
  longint accepted_total = 0;
  longint delivered_total = 0;
  int accepted_count [PRODUCERS] = '{default: 0};
  longint last_accept [PRODUCERS] = '{default: -10};

  // Messages held when a core reset starts may still leave during the first
  // edges of the reset (state 1). After that they must never appear (state 2).
  byte unprotected [logic [63:0]];
  longint window_end = -1;
  bit in_reset = 0;
  longint reset_edge = -100;
  int resets = 0;
  longint lost_total = 0;

  // A fence says that messages of 'second' accepted after edge 'at' leave
  // after every message of 'first' below sequence number 'floor', per segment.
  typedef struct {
    int     first;
    int     second;
    longint at;
    int     floor;
  } fence_t;
  fence_t fences [$];
  int fence_checks = 0;

  // egress record for directed tests
  typedef struct {
    longint      at;
    int          lane;
    logic [7:0]  hdr;
    logic [63:0] word;
  } egress_t;
  bit log_egress = 0;
  egress_t egress_log [$];
  longint last_egress [SEGMENTS] = '{default: -1};

  function automatic void add_fence(int first, int second, longint at);
    fences.push_back('{first: first, second: second, at: at, floor: accepted_count[first]});
    if (fences.size() > 64)
      void'(fences.pop_front());
  endfunction

  function automatic void start_reset();
    lost_total += outstanding;
    for (int s = 0; s < STREAMS; s++) begin
      foreach (streams[s][k])
        unprotected[streams[s][k].msg] = 1;
      streams[s].delete();
    end
    for (int k = 0; k < SEGMENTS; k++)
      outstanding_segment[k] = 0;
    for (int p = 0; p < PRODUCERS; p++)
      outstanding_producer[p] = 0;
    outstanding = 0;
    window_end = cycle + 3;
    in_reset = 1;
    reset_edge = cycle;
    resets++;
  endfunction

  function automatic void close_window();
    foreach (unprotected[m])
      unprotected[m] = 2;
    window_end = -1;
  endfunction

  function automatic void accept(int p, logic [63:0] m);
    int index;
    if (!message_intact(m) || message_producer(m) != p)
      fail($sformatf("cycle %0d: producer %0d offered a malformed message %h", cycle, p, m));
    accepted_total++;
    accepted_count[p]++;
    last_accept[p] = cycle;
    if (!rst_n) begin
      unprotected[m] = 2;
      return;
    end
    index = message_stream(m);
    streams[index].push_back('{msg: m, accepted: cycle});
    outstanding_segment[message_segment(m)]++;
    outstanding_producer[p]++;
    outstanding++;
  endfunction

  function automatic void check_fences(logic [63:0] m, longint accepted);
    int p;
    int other;
    p = message_producer(m);
    foreach (fences[f]) begin
      if (fences[f].second != p || accepted <= fences[f].at)
        continue;
      other = fences[f].first * SEGMENTS + message_segment(m);
      fence_checks++;
      if (streams[other].size() != 0 && message_seq(streams[other][0].msg) < fences[f].floor)
        fail($sformatf("cycle %0d: %s passed %s across the fence at edge %0d", cycle, describe(m),
                       describe(streams[other][0].msg), fences[f].at));
    end
  endfunction

  function automatic void remove(int index, int k);
    logic [63:0] m;
    m = streams[index][k].msg;
    streams[index].delete(k);
    outstanding_segment[message_segment(m)]--;
    outstanding_producer[message_producer(m)]--;
    outstanding--;
  endfunction

  function automatic void deliver(int lane, logic [7:0] hdr, logic [63:0] word);
    int index;
    int found;
    if (log_egress)
      egress_log.push_back('{at: cycle, lane: lane, hdr: hdr, word: word});
    if (unprotected.exists(word)) begin
      if (unprotected[word] == 1)
        unprotected.delete(word);
      else
        fail($sformatf("cycle %0d: lane %0d carried %s, accepted before a core reset that should have removed it",
                       cycle, lane, describe(word)));
      return;
    end
    if (!message_intact(word)) begin
      fail($sformatf("cycle %0d: lane %0d carried a corrupted word %h", cycle, lane, word));
      return;
    end
    index = message_stream(word);
    last_egress[message_segment(word)] = cycle;
    if (streams[index].size() == 0) begin
      fail($sformatf("cycle %0d: lane %0d carried %s, which is not outstanding (duplicate or never accepted)",
                     cycle, lane, describe(word)));
      return;
    end
    if (streams[index][0].msg == word) begin
      check_fences(word, streams[index][0].accepted);
      remove(index, 0);
      delivered_total++;
      return;
    end
    found = -1;
    foreach (streams[index][k])
      if (found < 0 && streams[index][k].msg == word)
        found = k;
    if (found >= 0) begin
      fail($sformatf("cycle %0d: lane %0d carried %s ahead of the older %s of its stream",
                     cycle, lane, describe(word), describe(streams[index][0].msg)));
      remove(index, found);
    end else if (message_seq(word) < message_seq(streams[index][0].msg))
      fail($sformatf("cycle %0d: lane %0d carried %s a second time", cycle, lane, describe(word)));
    else
      fail($sformatf("cycle %0d: lane %0d carried %s, which was never accepted", cycle, lane, describe(word)));
  endfunction

  function automatic void report_missing(int limit);
    int shown;
    shown = 0;
    for (int s = 0; s < STREAMS && shown < limit; s++)
      foreach (streams[s][k])
        if (shown < limit) begin
          fail($sformatf("%s, accepted at edge %0d, never left the egress", describe(streams[s][k].msg),
                         streams[s][k].accepted));
          shown++;
        end
  endfunction

  always @(posedge clk) begin
    if (judge) begin
      if (!rst_n && !in_reset)
        start_reset();
      if (rst_n && in_reset)
        in_reset = 0;
      if (window_end >= 0 && cycle > window_end)
        close_window();

      for (int p = 0; p < PRODUCERS; p++)
        if (prod_valid[p] && prod_ready[p] === 1'b1)
          accept(p, prod_msg[64*p +: 64]);

      for (int s = 0; s < LANES; s++)
        if (egr_hdr[8*s+7] === 1'b1)
          deliver(s, egr_hdr[8*s +: 8], egr_data[64*s +: 64]);

      // prod_busy stays high only while a message can still be unwritten
      if (rst_n && cycle > reset_edge + 12)
        for (int p = 0; p < PRODUCERS; p++)
          if (prod_busy[p] === 1'b1 && outstanding_producer[p] == 0 && last_accept[p] < cycle - 1)
            fail($sformatf("cycle %0d: prod_busy[%0d] high after every message of the producer has left",
                           cycle, p));
    end
  end

endmodule
