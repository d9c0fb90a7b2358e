// Producer drivers, one process for each of the eight ports
`timescale 1ns/1ps

module amq_producers
  import amq_tb_pkg::*;
(
  input  logic         clk,
  input  longint       cycle,
  input  logic         judge,
  input  logic         rst_n,
  output logic [7:0]   prod_valid,
  output logic [511:0] prod_msg,
  input  logic [7:0]   prod_ready,
  input  logic [7:0]   prod_busy
);

  real drive_ns = 0.1;

  // random traffic settings
  int offer_permille [PRODUCERS] = '{default: 0};
  int withdraw_permille = 0;
  logic [63:0] dest_allowed = '1;
  int hot_dests [$];
  int hot_permille = 0;
  logic [3:0] hot_classes = 4'b0000;
  int hot_class_permille = 0;
  int burst_length = 0;

  // directed messages, {destination, handler, reserved}
  logic [15:0] directed [PRODUCERS][$];
  entry_t directed_log [PRODUCERS][$];

  // port state
  bit offering [PRODUCERS] = '{default: 0};
  bit offer_directed [PRODUCERS] = '{default: 0};
  logic [63:0] offer_msg [PRODUCERS] = '{default: '0};
  int seq [PRODUCERS] = '{default: 0};
  int burst_left [PRODUCERS] = '{default: 0};
  int burst_slice [PRODUCERS] = '{default: 0};
  logic [63:0] rng [PRODUCERS] = '{default: 64'd1};

  // acceptance and prod_busy record
  longint accept_edge [PRODUCERS] = '{default: -1};
  longint busy_fall [PRODUCERS] = '{default: -1};
  longint accepted [PRODUCERS] = '{default: 0};

  bit valid_out [PRODUCERS] = '{default: 0};
  logic [63:0] msg_out [PRODUCERS] = '{default: '0};

  function automatic void seed_all(int seed);
    for (int p = 0; p < PRODUCERS; p++)
      rng[p] = 64'(seed) * 64'h1000_0000_01B3 + 64'(p + 1) * 64'h9E37_79B9_7F4A_7C15;
  endfunction

  function automatic int unsigned draw(int p);
    rng[p] = next_random(rng[p]);
    return random_bits(rng[p]);
  endfunction

  function automatic int below(int p, int n);
    return (n <= 1) ? 0 : int'(draw(p) % n);
  endfunction

  function automatic bit chance(int p, int permille);
    return below(p, 1000) < permille;
  endfunction

  function automatic void stop_random();
    for (int p = 0; p < PRODUCERS; p++)
      offer_permille[p] = 0;
  endfunction

  function automatic void set_load(int permille);
    for (int p = 0; p < PRODUCERS; p++)
      offer_permille[p] = permille;
  endfunction

  function automatic void push_handler(int p, int dest, logic [7:0] handler, logic [1:0] reserved);
    directed[p].push_back({6'(dest), handler, reserved});
  endfunction

  function automatic void push(int p, int dest, int cls);
    push_handler(p, dest, {2'(cls), 6'(draw(p))}, 2'(draw(p)));
  endfunction

  function automatic bit idle();
    for (int p = 0; p < PRODUCERS; p++)
      if (directed[p].size() != 0 || offering[p])
        return 0;
    return 1;
  endfunction

  function automatic int pick_dest(int p);
    int dest;
    if (hot_dests.size() != 0 && chance(p, hot_permille))
      return hot_dests[below(p, hot_dests.size())];
    if (burst_length > 0) begin
      if (burst_left[p] == 0) begin
        burst_slice[p] = below(p, 4);
        burst_left[p] = 1 + below(p, burst_length);
      end
      burst_left[p]--;
      for (int tries = 0; tries < 64; tries++) begin
        dest = burst_slice[p] * 16 + below(p, 16);
        if (dest_allowed[dest])
          return dest;
      end
    end
    for (int tries = 0; tries < 256; tries++) begin
      dest = below(p, DESTS);
      if (dest_allowed[dest])
        return dest;
    end
    for (dest = 0; dest < DESTS; dest++)
      if (dest_allowed[dest])
        return dest;
    return 0;
  endfunction

  function automatic int pick_class(int p);
    int cls;
    if (hot_classes != 0 && chance(p, hot_class_permille)) begin
      do
        cls = below(p, CLASSES);
      while (!hot_classes[cls]);
      return cls;
    end
    return below(p, CLASSES);
  endfunction

  function automatic logic [63:0] random_message(int p);
    int dest;
    int cls;
    dest = pick_dest(p);
    cls = pick_class(p);
    return make_message(p, seq[p], 6'(dest), {2'(cls), 6'(draw(p))}, 2'(draw(p)));
  endfunction

  function automatic logic [63:0] directed_message(int p);
    logic [15:0] item;
    item = directed[p][0];
    return make_message(p, seq[p], item[15:10], item[9:2], item[1:0]);
  endfunction

  for (genvar g = 0; g < PRODUCERS; g++) begin : gen_port
    assign prod_valid[g] = valid_out[g];
    assign prod_msg[64*g +: 64] = msg_out[g];

    always @(posedge clk) begin
      bit took;
      took = offering[g] && prod_ready[g] === 1'b1;

      // prod_busy rises in the cycle after a transfer, and its first low
      // sample after that marks the write of the last message
      if (judge && accept_edge[g] >= 0 && busy_fall[g] < 0 && cycle > accept_edge[g]) begin
        if (prod_busy[g] !== 1'b1) begin
          busy_fall[g] = cycle;
          if (cycle == accept_edge[g] + 1 && rst_n)
            fail($sformatf("cycle %0d: prod_busy[%0d] low in the cycle after the transfer at edge %0d",
                           cycle, g, accept_edge[g]));
        end
      end

      if (took) begin
        accept_edge[g] = cycle;
        busy_fall[g] = -1;
        accepted[g]++;
        seq[g]++;
        if (offer_directed[g]) begin
          void'(directed[g].pop_front());
          directed_log[g].push_back('{msg: offer_msg[g], accepted: cycle});
        end
        offering[g] = 0;
      end

      // a random offer not yet taken may be withdrawn or changed
      if (offering[g] && !offer_directed[g]) begin
        if (offer_permille[g] == 0 || directed[g].size() != 0)
          offering[g] = 0;
        else if (chance(g, withdraw_permille)) begin
          if (chance(g, 500))
            offering[g] = 0;
          else
            offer_msg[g] = random_message(g);
        end
      end

      if (!offering[g]) begin
        if (directed[g].size() != 0) begin
          offer_msg[g] = directed_message(g);
          offering[g] = 1;
          offer_directed[g] = 1;
        end else if (offer_permille[g] > 0 && chance(g, offer_permille[g])) begin
          offer_msg[g] = random_message(g);
          offering[g] = 1;
          offer_directed[g] = 0;
        end
      end

      #(drive_ns);
      valid_out[g] = offering[g];
      msg_out[g] = offering[g] ? offer_msg[g] : {draw(g), draw(g)};
    end
  end

endmodule
