// NIC model with egress checks, receive buffers and credit return
`timescale 1ns/1ps

module amq_nic
  import amq_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         judge,
  input  logic         rst_n,
  input  logic         egr_valid,
  input  logic [31:0]  egr_hdr,
  input  logic [255:0] egr_data,
  output logic         crd_valid,
  output logic [5:0]   crd_dest,
  output logic [4:0]   crd_count,
  input  logic         crd_ready
);

  real drive_ns = 0.1;
  logic [63:0] rng = 64'd7;

  // Every destination has a buffer of 'capacity' words. The AMQ holds
  // 'credit' of them, the buffer holds 'held', and 'owed' are free words not
  // yet granted, so credit + held + owed equals the capacity.
  int capacity [DESTS] = '{default: 16};
  int credit [DESTS] = '{default: 0};
  int held [DESTS] = '{default: 0};
  int owed [DESTS] = '{default: 16};
  int drain_permille [DESTS] = '{default: 1000};
  bit stalled [DESTS] = '{default: 0};
  int return_minimum = 1;

  // Manual destinations get no traffic and only the returns that a test
  // injects, so that their counters can be driven to 255.
  bit manual [DESTS] = '{default: 0};
  logic [10:0] inject [$];
  realtime inject_time = 0;
  longint inject_edge = -1;
  int overflows = 0;

  // returns on the port
  bit drive_valid = 0;
  logic [5:0] drive_dest = '0;
  logic [4:0] drive_count = '0;
  bit drive_injected = 0;
  int rotate = 0;

  // crd_ready history
  bit ready_seen = 0;
  longint first_return_edge = -1;
  int first_return_dest = -1;
  bit first_return_pending = 0;

  // segment state per lane
  bit in_segment [LANES] = '{default: 0};
  int segment_length [LANES] = '{default: 0};
  int segment_words [LANES] = '{default: 0};
  int segment_dest [LANES] = '{default: 0};
  int segment_class [LANES] = '{default: 0};
  longint lane_words [LANES] = '{default: 0};
  longint dest_words [DESTS] = '{default: 0};
  longint segments_seen = 0;

  function automatic int unsigned draw();
    rng = next_random(rng);
    return random_bits(rng);
  endfunction

  function automatic void set_capacity(int dest, int words);
    owed[dest] += words - capacity[dest];
    capacity[dest] = words;
    if (owed[dest] < 0)
      owed[dest] = 0;
  endfunction

  function automatic void set_manual(int dest);
    manual[dest] = 1;
    owed[dest] = 0;
  endfunction

  function automatic void inject_return(int dest, int count);
    inject.push_back({6'(dest), 5'(count)});
  endfunction

  // the AMQ clears every counter while the core is in reset
  function automatic void core_reset();
    for (int d = 0; d < DESTS; d++) begin
      credit[d] = 0;
      owed[d] = manual[d] ? 0 : capacity[d] - held[d];
      if (owed[d] < 0)
        owed[d] = 0;
    end
    for (int s = 0; s < LANES; s++)
      in_segment[s] = 0;
  endfunction

  function automatic void take_return(int dest, int count, bit injected);
    if (injected) begin
      inject_time = $realtime;
      inject_edge = cycle;
      void'(inject.pop_front());
    end else
      owed[dest] -= count;
    if (count > 0 && credit[dest] + count > 255) begin
      if (!manual[dest])
        fail($sformatf("cycle %0d: NIC model granted destination %0d beyond 255", cycle, dest));
      overflows++;
      credit[dest] = 255;
    end else
      credit[dest] += count;
  endfunction

  function automatic void check_word(int lane, logic [7:0] hdr, logic [63:0] word);
    int dest;
    int cls;
    int length;
    dest = message_dest(word);
    cls = message_class(word);
    length = int'(hdr[4:0]);
    lane_words[lane]++;
    dest_words[dest]++;

    if (dest / 16 != lane)
      fail($sformatf("cycle %0d: lane %0d carried a word for destination %0d", cycle, lane, dest));

    // header
    if (hdr[6]) begin
      if (in_segment[lane])
        fail($sformatf("cycle %0d: lane %0d started a segment after %0d of %0d words of the last one",
                       cycle, lane, segment_words[lane], segment_length[lane]));
      if (length < 1 || length > 16)
        fail($sformatf("cycle %0d: lane %0d segment length %0d", cycle, lane, length));
      in_segment[lane] = 1;
      segment_length[lane] = length;
      segment_words[lane] = 0;
      segment_dest[lane] = dest;
      segment_class[lane] = cls;
      segments_seen++;
    end else if (!in_segment[lane])
      fail($sformatf("cycle %0d: lane %0d word without first outside a segment", cycle, lane));
    if (in_segment[lane]) begin
      segment_words[lane]++;
      if (length != segment_length[lane])
        fail($sformatf("cycle %0d: lane %0d length %0d inside a segment of length %0d", cycle, lane,
                       length, segment_length[lane]));
      if (dest != segment_dest[lane] || cls != segment_class[lane])
        fail($sformatf("cycle %0d: lane %0d word for destination %0d class %0d inside the segment of %0d class %0d",
                       cycle, lane, dest, cls, segment_dest[lane], segment_class[lane]));
      if (hdr[5]) begin
        if (segment_words[lane] != segment_length[lane])
          fail($sformatf("cycle %0d: lane %0d segment of length %0d ended after %0d words", cycle, lane,
                         segment_length[lane], segment_words[lane]));
        in_segment[lane] = 0;
      end else if (segment_words[lane] >= segment_length[lane])
        fail($sformatf("cycle %0d: lane %0d segment of length %0d has no last word", cycle, lane,
                       segment_length[lane]));
    end

    // credit and buffer
    if (credit[dest] < 1)
      fail($sformatf("cycle %0d: word for destination %0d without a granted credit", cycle, dest));
    else
      credit[dest]--;
    held[dest]++;
    if (held[dest] > capacity[dest])
      fail($sformatf("cycle %0d: buffer of destination %0d overrun (%0d words)", cycle, dest, held[dest]));
  endfunction

  function automatic void choose_return();
    int best;
    int d;
    drive_injected = 0;
    if (inject.size() != 0) begin
      drive_valid = 1;
      drive_dest = inject[0][10:5];
      drive_count = inject[0][4:0];
      drive_injected = 1;
      return;
    end
    best = -1;
    for (int k = 0; k < DESTS; k++) begin
      d = (rotate + k) % DESTS;
      if (!manual[d] && owed[d] > 0 && (owed[d] >= return_minimum || held[d] == 0))
        if (best < 0 || owed[d] > owed[best])
          best = d;
    end
    rotate = (rotate + 1) % DESTS;
    drive_valid = best >= 0;
    if (best >= 0) begin
      drive_dest = 6'(best);
      drive_count = 5'((owed[best] > 31) ? 31 : owed[best]);
    end
  endfunction

  initial begin
    crd_valid = 0;
    crd_dest = '0;
    crd_count = '0;
  end

  always @(posedge clk) begin
    bit ready;
    ready = crd_ready === 1'b1;

    if (judge) begin
      if (ready && !ready_seen)
        first_return_pending = 1;
      if (!ready && ready_seen)
        core_reset();

      // words, checked against the credits granted up to the last edge
      if (egr_valid !== (egr_hdr[31] | egr_hdr[23] | egr_hdr[15] | egr_hdr[7]))
        fail($sformatf("cycle %0d: egr_valid %b with lane valid bits %b%b%b%b", cycle, egr_valid,
                       egr_hdr[31], egr_hdr[23], egr_hdr[15], egr_hdr[7]));
      // idle lane bytes, core reset included
      for (int s = 0; s < LANES; s++)
        if (egr_hdr[8*s+7] === 1'b1)
          check_word(s, egr_hdr[8*s +: 8], egr_data[64*s +: 64]);
        else if (egr_hdr[8*s +: 8] !== 8'h00)
          fail($sformatf("cycle %0d: lane %0d header %h with its valid bit low (rst_n %b)", cycle, s,
                         egr_hdr[8*s +: 8], rst_n));

      // the return on the port is taken only where crd_ready is high
      if (ready && drive_valid) begin
        if (first_return_pending) begin
          first_return_edge = cycle;
          first_return_dest = drive_dest;
        end
        take_return(drive_dest, drive_count, drive_injected);
      end
      if (ready)
        first_return_pending = 0;

      for (int d = 0; d < DESTS; d++)
        if (!stalled[d] && held[d] > 0 && int'(draw() % 1000) < drain_permille[d]) begin
          held[d]--;
          if (!manual[d])
            owed[d]++;
        end
      ready_seen = ready;
    end

    choose_return();
    #(drive_ns);
    crd_valid = drive_valid;
    crd_dest = drive_valid ? drive_dest : 6'(draw());
    crd_count = drive_valid ? drive_count : 5'(draw());
  end

endmodule
