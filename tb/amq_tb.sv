// Self-checking top-level testbench of amq
`timescale 1ns/1ps

module amq_tb;
  import amq_tb_pkg::*;

  // run settings
  real period_ns = 0.9259;
  real hperiod_ns = 2.5;
  real drive_ns = 0.1;
  real hdrive_ns = 0.25;
  string test_name = "workload";
  int seed = 1;
  longint cycle_limit = 40000;
  logic [63:0] rng = 64'd3;

  // The age check runs once in 64 cycles. After a segment is ready, an idle
  // slice picks it, opens it, reads it and passes it through fl_data, the
  // staging slot and the egress register in about ten cycles. We allow 32, so
  // that a few other segments of the slice and lane may go first.
  localparam int AGE_STEP = 64;
  localparam int PICK_MARGIN = 32;
  localparam int TRANSFER_CYCLES = 24;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic judge = 0;
  longint cycle = 0;

  // dut ports
  logic [7:0]   prod_valid;
  logic [511:0] prod_msg;
  logic [7:0]   prod_ready;
  logic [7:0]   prod_busy;
  logic         egr_valid;
  logic [31:0]  egr_hdr;
  logic [255:0] egr_data;
  logic         crd_valid;
  logic [5:0]   crd_dest;
  logic [4:0]   crd_count;
  logic         crd_ready;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [19:0]  scan_out;

  amq dut (
    .clk        (clk),
    .hclk       (hclk),
    .rst_n      (rst_n),
    .hresetn    (hresetn),
    .prod_valid (prod_valid),
    .prod_msg   (prod_msg),
    .prod_ready (prod_ready),
    .prod_busy  (prod_busy),
    .egr_valid  (egr_valid),
    .egr_hdr    (egr_hdr),
    .egr_data   (egr_data),
    .crd_valid  (crd_valid),
    .crd_dest   (crd_dest),
    .crd_count  (crd_count),
    .crd_ready  (crd_ready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  amq_producers u_prod (
    .clk        (clk),
    .cycle      (cycle),
    .judge      (judge),
    .rst_n      (rst_n),
    .prod_valid (prod_valid),
    .prod_msg   (prod_msg),
    .prod_ready (prod_ready),
    .prod_busy  (prod_busy)
  );

  amq_scoreboard u_sb (
    .clk        (clk),
    .cycle      (cycle),
    .judge      (judge),
    .rst_n      (rst_n),
    .prod_valid (prod_valid),
    .prod_msg   (prod_msg),
    .prod_ready (prod_ready),
    .prod_busy  (prod_busy),
    .egr_hdr    (egr_hdr),
    .egr_data   (egr_data)
  );

  amq_nic u_nic (
    .clk       (clk),
    .cycle     (cycle),
    .judge     (judge),
    .rst_n     (rst_n),
    .egr_valid (egr_valid),
    .egr_hdr   (egr_hdr),
    .egr_data  (egr_data),
    .crd_valid (crd_valid),
    .crd_dest  (crd_dest),
    .crd_count (crd_count),
    .crd_ready (crd_ready)
  );

  amq_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .judge     (judge),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .irq       (irq)
  );

  // clocks, hclk drifting against clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(0.37);
        forever #(hperiod_ns / 2.0) hclk = ~hclk;
      end
    join_none
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // watchdog
  always @(posedge clk)
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end

  // Port states around a core reset, counted in clk edges after rst_n
  // changes. One edge of slack is allowed on each count.
  bit core_in_reset = 0;
  longint reset_low_edge = -1;
  longint release_edge = -1;
  longint ready_edge = -1;

  always @(posedge clk) begin
    if (judge) begin
      if (rst_n !== 1'b1) begin
        if (!core_in_reset) begin
          core_in_reset = 1;
          reset_low_edge = cycle;
        end
        if (cycle >= reset_low_edge + 4)
          if (prod_ready !== 8'h00 || crd_ready !== 1'b0 || egr_valid !== 1'b0 || egr_hdr !== 32'h0)
            fail($sformatf("cycle %0d: core reset since edge %0d: prod_ready %h crd_ready %b egr_valid %b egr_hdr %h",
                           cycle, reset_low_edge, prod_ready, crd_ready, egr_valid, egr_hdr));
        if (cycle >= reset_low_edge + 5 && prod_busy !== 8'h00)
          fail($sformatf("cycle %0d: prod_busy %h in core reset", cycle, prod_busy));
      end else begin
        if (core_in_reset) begin
          core_in_reset = 0;
          release_edge = cycle;
          ready_edge = -1;
          if (prod_busy !== 8'h00)
            fail($sformatf("cycle %0d: prod_busy %h after a core reset", cycle, prod_busy));
        end
        if (release_edge >= 0 && ready_edge < 0 && cycle - release_edge <= 5 &&
            (prod_ready !== 8'h00 || crd_ready !== 1'b0))
          fail($sformatf("cycle %0d: prod_ready %h crd_ready %b raised at edge %0d after rst_n rose, expected at the sixth",
                         cycle, prod_ready, crd_ready, cycle - release_edge));
        if (release_edge >= 0 && ready_edge < 0 && prod_ready === 8'hFF && crd_ready === 1'b1)
          ready_edge = cycle;
        if (release_edge >= 0 && cycle - release_edge == 7 && ready_edge < 0)
          fail($sformatf("cycle %0d: prod_ready %h crd_ready %b, not ready by the seventh edge after the release",
                         cycle, prod_ready, crd_ready));
      end
    end
  end

  // ---------------------------------------------------------------------
  // common tasks

  function automatic int unsigned draw();
    rng = next_random(rng);
    return random_bits(rng);
  endfunction

  function automatic int below(int n);
    return (n <= 1) ? 0 : int'(draw() % n);
  endfunction

  // the clk edge that has just passed, read in the drive window
  function automatic longint last_edge();
    return cycle - 1;
  endfunction

  task automatic edges(int n);
    repeat (n) @(posedge clk);
    #(drive_ns);
  endtask

  task automatic hedges(int n);
    repeat (n) @(posedge hclk);
    #(hdrive_ns);
  endtask

  function automatic void finish_run();
    $display("run %s: %0d accepted, %0d delivered, %0d lost to %0d core resets, %0d segments, %0d fence checks",
             test_name, u_sb.accepted_total, u_sb.delivered_total, u_sb.lost_total, u_sb.resets,
             u_nic.segments_seen, u_sb.fence_checks);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  task automatic set_timeouts(int t0, int t1, int t2, int t3);
    u_ahb.add(REG_TIMEOUT0, 1, t0);
    u_ahb.add(REG_TIMEOUT0 + 4, 1, t1);
    u_ahb.add(REG_TIMEOUT0 + 8, 1, t2);
    u_ahb.add(REG_TIMEOUT0 + 12, 1, t3);
    u_ahb.run();
    edges(TRANSFER_CYCLES + 8);
  endtask

  // waits until no producer has a message that is not yet written
  task automatic quiet(int limit = 4000);
    int guard;
    guard = 0;
    edges(1);
    while (!u_prod.idle() || prod_busy !== 8'h00) begin
      edges(1);
      if (++guard > limit) begin
        fail($sformatf("cycle %0d: producers still busy (%h) after %0d cycles", cycle, prod_busy, limit));
        return;
      end
    end
  endtask

  // Offers one message and waits for the first low prod_busy sample after
  // it. The edge before that sample is the write edge.
  task automatic send_timed(int p, int dest, int cls, output longint accepted_at, output longint written_at);
    int guard;
    guard = 0;
    while (prod_busy[p] !== 1'b0 || u_prod.directed[p].size() != 0 || u_prod.offering[p]) begin
      edges(1);
      if (++guard > 4000) begin
        fail($sformatf("cycle %0d: producer %0d never became free", cycle, p));
        break;
      end
    end
    u_prod.push(p, dest, cls);
    guard = 0;
    edges(1);
    while (u_prod.directed[p].size() != 0 || u_prod.busy_fall[p] < 0) begin
      edges(1);
      if (++guard > 4000) begin
        fail($sformatf("cycle %0d: message of producer %0d to destination %0d class %0d not written",
                       cycle, p, dest, cls));
        break;
      end
    end
    accepted_at = u_prod.accept_edge[p];
    written_at = u_prod.busy_fall[p] - 1;
  endtask

  int latency_histogram [16] = '{default: 0};

  function automatic void check_latency(int p, int dest, int cls, longint accepted_at, longint written_at,
                                        int limit, string what);
    longint latency;
    latency = written_at - accepted_at;
    latency_histogram[(latency > 15) ? 15 : latency]++;
    if (latency > limit)
      fail($sformatf("%s: message of producer %0d to destination %0d class %0d accepted at edge %0d written at edge %0d (E+%0d, limit E+%0d)",
                     what, p, dest, cls, accepted_at, written_at, latency, limit));
  endfunction

  function automatic void print_histogram(string what);
    string line;
    line = "";
    for (int k = 0; k < 16; k++)
      if (latency_histogram[k] != 0)
        line = {line, $sformatf(" E+%0d:%0d", k, latency_histogram[k])};
    $display("%s write edges:%s", what, line);
    for (int k = 0; k < 16; k++)
      latency_histogram[k] = 0;
  endfunction

  // Stops the traffic, flushes every segment by age and checks that every
  // accepted message has left the egress.
  task automatic drain(int limit = 6000);
    int guard;
    u_prod.stop_random();
    quiet(limit);
    set_timeouts(16, 16, 16, 16);
    guard = 0;
    while (u_sb.outstanding != 0 && guard < limit) begin
      edges(1);
      guard++;
    end
    if (u_sb.outstanding != 0) begin
      fail($sformatf("cycle %0d: %0d messages still held after draining for %0d cycles", cycle,
                     u_sb.outstanding, limit));
      u_sb.report_missing(8);
    end
  endtask

  // Core reset of 'length' clk cycles, asserted just after an edge. With
  // 'now' set, the caller is already in the drive window after that edge.
  task automatic core_reset(int length = 16, bit offer_during = 1, bit now = 0);
    int p;
    longint accepted_before;
    if (!now)
      edges(1);
    rst_n = 0;
    ready_edge = -1;
    edges(length > 8 ? 8 : length);
    p = below(PRODUCERS);
    if (offer_during) begin
      u_prod.push(p, pick_dest(), below(4));
      accepted_before = u_prod.accepted[p];
    end
    if (length > 8)
      edges(length - 8);
    rst_n = 1;
    wait_core_ready();
    if (offer_during) begin
      edges(2);
      if (u_prod.accepted[p] == accepted_before)
        fail($sformatf("cycle %0d: message offered during the core reset was not taken", cycle));
      else if (u_prod.directed_log[p][$].accepted != ready_edge)
        fail($sformatf("cycle %0d: message offered during the core reset taken at edge %0d, prod_ready first high at edge %0d",
                       cycle, u_prod.directed_log[p][$].accepted, ready_edge));
    end
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (ready_edge < 0 || rst_n !== 1'b1) begin
      edges(1);
      if (++guard > 40) begin
        fail($sformatf("cycle %0d: core not ready %0d cycles after the reset", cycle, guard));
        return;
      end
    end
    if (u_nic.first_return_edge != ready_edge)
      fail($sformatf("cycle %0d: first credit return taken at edge %0d, crd_ready first high at edge %0d",
                     cycle, u_nic.first_return_edge, ready_edge));
  endtask

  // Fabric reset of 'length' hclk edges. It returns in the drive window
  // before the first edge that samples hresetn high.
  task automatic fabric_reset(int length = 2);
    @(posedge hclk);
    #(hdrive_ns);
    hresetn = 0;
    hedges(length);
    hresetn = 1;
  endtask

  function automatic int pick_dest();
    int dest;
    do
      dest = below(DESTS);
    while (!u_prod.dest_allowed[dest]);
    return dest;
  endfunction

  task automatic check_reset_registers(string what);
    u_ahb.check(REG_TIMEOUT0, TIMEOUT_RESET, {what, ": TIMEOUT0"});
    u_ahb.check(REG_TIMEOUT0 + 4, TIMEOUT_RESET, {what, ": TIMEOUT1"});
    u_ahb.check(REG_TIMEOUT0 + 8, TIMEOUT_RESET, {what, ": TIMEOUT2"});
    u_ahb.check(REG_TIMEOUT0 + 12, TIMEOUT_RESET, {what, ": TIMEOUT3"});
    u_ahb.check(REG_PENDING, 0, {what, ": EVT_PENDING"});
    u_ahb.check(REG_MASK, 0, {what, ": EVT_MASK"});
    u_ahb.check(REG_IRQ, 0, {what, ": IRQ"});
    if (irq !== 1'b0)
      fail($sformatf("%s: irq %b", what, irq));
  endtask

  // ---------------------------------------------------------------------
  // age flush checks

  typedef struct {
    int     segment;
    longint earliest;
    longint deadline;
    bit     flush;
    bit     done;
  } age_t;
  age_t ages [$];

  // one message to a segment that must leave by age between 'timeout'
  // cycles after its write and the deadline, or must stay (flush = 0)
  task automatic age_send(int p, int dest, int cls, int timeout, bit flush);
    longint accepted_at;
    longint written_at;
    send_timed(p, dest, cls, accepted_at, written_at);
    check_latency(p, dest, cls, accepted_at, written_at, 8, "single message before an age check");
    ages.push_back('{segment: dest * 4 + cls, earliest: written_at + timeout,
                     deadline: written_at + timeout + AGE_STEP + PICK_MARGIN, flush: flush, done: 0});
  endtask

  // a segment held by a TIMEOUT of zero must leave once the TIMEOUT written
  // at edge 'changed' reaches the core
  function automatic void expect_release(int segment, longint changed);
    ages.push_back('{segment: segment, earliest: changed,
                     deadline: changed + TRANSFER_CYCLES + AGE_STEP + PICK_MARGIN, flush: 1, done: 0});
  endfunction

  // Checks the queued age entries. Entries that must stay are checked until
  // 'hold' cycles have passed and are then dropped.
  task automatic age_check(int hold, string what);
    longint start;
    longint finish;
    longint at;
    bit waiting;
    start = last_edge();
    finish = start + hold;
    foreach (ages[k])
      if (ages[k].flush && ages[k].deadline + 2 > finish)
        finish = ages[k].deadline + 2;
    while (1) begin
      waiting = 0;
      foreach (ages[k]) begin
        if (ages[k].done)
          continue;
        if (u_sb.outstanding_segment[ages[k].segment] == 0) begin
          ages[k].done = 1;
          at = u_sb.last_egress[ages[k].segment];
          if (!ages[k].flush)
            fail($sformatf("%s: segment %0d left the egress at edge %0d, its class never ages", what,
                           ages[k].segment, at));
          else if (at < ages[k].earliest || at > ages[k].deadline)
            fail($sformatf("%s: segment %0d left the egress at edge %0d, expected %0d to %0d", what,
                           ages[k].segment, at, ages[k].earliest, ages[k].deadline));
        end else if (ages[k].flush)
          waiting = 1;
      end
      if (last_edge() >= finish || (!waiting && last_edge() >= start + hold))
        break;
      edges(1);
    end
    foreach (ages[k])
      if (ages[k].flush && !ages[k].done)
        fail($sformatf("%s: segment %0d not flushed by edge %0d", what, ages[k].segment, ages[k].deadline));
    ages.delete();
  endtask

  // ---------------------------------------------------------------------
  // workload

  task automatic test_workload();
    int warmup;
    int window;
    int load;
    longint accepted_start;
    longint cycle_start;
    real rate;
    warmup = 2500;
    window = 4000;
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("window=%d", window));
    load = 750;
    void'($value$plusargs("load=%d", load));
    void'($value$plusargs("withdraw=%d", u_prod.withdraw_permille));
    u_prod.set_load(load);
    edges(warmup);
    accepted_start = u_sb.accepted_total;
    cycle_start = cycle;
    edges(window);
    rate = real'(u_sb.accepted_total - accepted_start) / real'(cycle - cycle_start);
    $display("steady window edges %0d to %0d: %0d messages accepted, %0d held", cycle_start, cycle,
             u_sb.accepted_total - accepted_start, u_sb.outstanding);
    $display("FIGURE msgs_per_cycle %0.2f", rate);
    drain();
  endtask


  // ---------------------------------------------------------------------
  // tasks of the directed tests

  function automatic bit member(int value, int list [$]);
    foreach (list[k])
      if (list[k] == value)
        return 1;
    return 0;
  endfunction

  // a destination of the slice whose segment of class 'cls' holds nothing
  function automatic int empty_dest(int slice, int cls);
    int dest;
    for (int tries = 0; tries < 64; tries++) begin
      dest = slice * 16 + below(16);
      if (u_sb.outstanding_segment[dest * CLASSES + cls] == 0 && u_prod.dest_allowed[dest])
        return dest;
    end
    for (int k = 0; k < 16; k++)
      if (u_sb.outstanding_segment[(slice * 16 + k) * CLASSES + cls] == 0 && u_prod.dest_allowed[slice * 16 + k])
        return slice * 16 + k;
    fail($sformatf("cycle %0d: no empty segment of class %0d in slice %0d", cycle, cls, slice));
    return slice * 16;
  endfunction

  function automatic int segment_words_logged(int segment, int from);
    int count;
    count = 0;
    for (int i = from; i < u_sb.egress_log.size(); i++)
      if (message_segment(u_sb.egress_log[i].word) == segment)
        count++;
    return count;
  endfunction

  task automatic wait_logged(int segment, int from, int words, int limit, string what);
    int guard;
    guard = 0;
    while (segment_words_logged(segment, from) < words && guard < limit) begin
      edges(1);
      guard++;
    end
    if (guard >= limit)
      fail($sformatf("%s: %0d of %0d words of segment %0d left in %0d cycles", what,
                     segment_words_logged(segment, from), words, segment, limit));
  endtask

  // Checks that the next words of 'segment' in the egress record, from
  // position 'from', form one burst of 'length' words on consecutive cycles,
  // and equal 'expected' where that is given. Returns the position after it.
  function automatic int check_burst(int segment, int lane, int from, int length, logic [63:0] expected [$],
                                     string what);
    int k;
    longint start;
    logic [7:0] hdr;
    k = 0;
    start = -1;
    for (int i = from; i < u_sb.egress_log.size(); i++) begin
      if (message_segment(u_sb.egress_log[i].word) != segment)
        continue;
      hdr = u_sb.egress_log[i].hdr;
      if (k == 0)
        start = u_sb.egress_log[i].at;
      if (u_sb.egress_log[i].at != start + k)
        fail($sformatf("%s: word %0d of segment %0d at edge %0d, burst started at edge %0d", what, k, segment,
                       u_sb.egress_log[i].at, start));
      if (u_sb.egress_log[i].lane != lane)
        fail($sformatf("%s: segment %0d on lane %0d", what, segment, u_sb.egress_log[i].lane));
      if (hdr[6] != (k == 0) || hdr[5] != (k == length - 1) || int'(hdr[4:0]) != length)
        fail($sformatf("%s: word %0d of segment %0d has first %b last %b length %0d, expected a burst of %0d",
                       what, k, segment, hdr[6], hdr[5], hdr[4:0], length));
      if (expected.size() > k && u_sb.egress_log[i].word != expected[k])
        fail($sformatf("%s: word %0d of segment %0d is %s, expected %s", what, k, segment,
                       describe(u_sb.egress_log[i].word), describe(expected[k])));
      k++;
      if (k == length)
        return i + 1;
    end
    fail($sformatf("%s: only %0d of %0d words of segment %0d", what, k, length, segment));
    return u_sb.egress_log.size();
  endfunction

  // waits until the directed messages of 'producers' are taken and, with
  // 'written' set, until prod_busy shows them written
  task automatic wait_producers(int producers [$], bit written, int limit, string what);
    int guard;
    bit waiting;
    string state;
    guard = 0;
    do begin
      waiting = 0;
      foreach (producers[k])
        if (u_prod.directed[producers[k]].size() != 0 || u_prod.offering[producers[k]] ||
            (written && u_prod.busy_fall[producers[k]] < 0))
          waiting = 1;
      if (waiting) begin
        edges(1);
        guard++;
      end
    end while (waiting && guard < limit);
    state = written ? "written" : "taken";
    if (waiting)
      fail($sformatf("%s: directed messages not %s in %0d cycles", what, state, limit));
  endtask

  task automatic wait_accepted(int producers [$], int limit, string what);
    wait_producers(producers, 0, limit, what);
  endtask

  task automatic wait_written(int producers [$], int limit, string what);
    wait_producers(producers, 1, limit, what);
  endtask

  task automatic wait_segment_empty(int segment, int limit, string what);
    int guard;
    guard = 0;
    while (u_sb.outstanding_segment[segment] != 0 && guard < limit) begin
      guard++;
      edges(1);
    end
    if (u_sb.outstanding_segment[segment] != 0)
      fail($sformatf("cycle %0d: %s: %0d messages of segment %0d still held after %0d cycles", cycle, what,
                     u_sb.outstanding_segment[segment], segment, limit));
  endtask

  // edge of the first word of the next segment 'segment' in the egress
  // record from position 'from', and its position
  function automatic longint first_word_edge(int segment, int from, output int position);
    for (int i = from; i < u_sb.egress_log.size(); i++)
      if (message_segment(u_sb.egress_log[i].word) == segment && u_sb.egress_log[i].hdr[6]) begin
        position = i;
        return u_sb.egress_log[i].at;
      end
    position = u_sb.egress_log.size();
    return -1;
  endfunction

  // segments of one lane in the order their first words left
  function automatic void lane_segments(int lane, int from, output int order [$]);
    order.delete();
    for (int i = from; i < u_sb.egress_log.size(); i++)
      if (u_sb.egress_log[i].lane == lane && u_sb.egress_log[i].hdr[6])
        order.push_back(message_segment(u_sb.egress_log[i].word));
  endfunction

  function automatic string segment_list(int order [$]);
    string line;
    line = "";
    foreach (order[k])
      line = {line, (k == 0) ? "" : " ", $sformatf("%0d", order[k])};
    return line;
  endfunction

  // segment number inside its slice, {class, local destination}
  function automatic int slice_segment(int segment);
    return (segment % CLASSES) * 16 + (segment / CLASSES) % 16;
  endfunction

  // steps from the pick 'last' round the slice's segment numbers to 'segment'
  function automatic int round_distance(int segment, int last);
    return (segment - last - 1 + 64) % 64;
  endfunction

  // one line per design review case, ok when the case added no error
  function automatic void report_case(string name, int errors_before, string detail);
    string verdict;
    verdict = (errors == errors_before) ? "ok" : "FAILED";
    $display("CHECK %s %s: %s", name, detail, verdict);
  endfunction

  // ---------------------------------------------------------------------
  // 16 appends to one segment from several producers

  task automatic burst_case(int slice, int producers, bit extra);
    int chosen [$];
    int base [PRODUCERS];
    int fill [PRODUCERS];
    int each;
    int dest;
    int cls;
    int segment;
    int extra_producer;
    int next;
    int p;
    longint first_edge;
    longint expected;
    longint written;
    logic [63:0] words [$];
    string what;

    each = 16 / producers;
    while (chosen.size() < producers) begin
      p = below(PRODUCERS);
      if (!member(p, chosen))
        chosen.push_back(p);
    end
    chosen.sort();
    quiet();
    cls = below(CLASSES);
    dest = empty_dest(slice, cls);
    segment = dest * CLASSES + cls;
    what = $sformatf("burst of %0d x %0d to destination %0d class %0d", producers, each, dest, cls);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;

    foreach (chosen[r]) begin
      base[chosen[r]] = u_prod.directed_log[chosen[r]].size();
      for (int m = 0; m < each; m++)
        u_prod.push(chosen[r], dest, cls);
    end
    wait_accepted(chosen, 100, what);
    first_edge = u_prod.directed_log[chosen[0]][base[chosen[0]]].accepted;
    foreach (chosen[r])
      if (u_prod.directed_log[chosen[r]][base[chosen[r]]].accepted != first_edge)
        fail($sformatf("%s: producer %0d first taken at edge %0d, producer %0d at edge %0d", what, chosen[r],
                       u_prod.directed_log[chosen[r]][base[chosen[r]]].accepted, chosen[0], first_edge));

    // a 17th message, taken after the others, must wait for the flush
    extra_producer = -1;
    if (extra) begin
      do
        extra_producer = below(PRODUCERS);
      while (member(extra_producer, chosen));
      u_prod.push(extra_producer, dest, cls);
    end

    // appends at one per cycle, lower producer first among one edge
    wait_written(chosen, 200, what);
    foreach (chosen[r]) begin
      expected = first_edge + 5 + (each - 1) * producers + r;
      written = u_prod.busy_fall[chosen[r]] - 1;
      if (written > expected)
        fail($sformatf("%s: last message of producer %0d written at edge %0d, expected by edge %0d (E+%0d)",
                       what, chosen[r], written, expected, expected - first_edge));
    end

    for (int m = 0; m < each; m++)
      foreach (chosen[r])
        words.push_back(u_prod.directed_log[chosen[r]][base[chosen[r]] + m].msg);
    wait_logged(segment, 0, 16, 400, what);
    next = check_burst(segment, slice, 0, 16, words, what);

    // the next 15 follow the 17th in a second burst
    if (extra) begin
      words.delete();
      words.push_back(u_prod.directed_log[extra_producer][$].msg);
      foreach (chosen[r]) begin
        base[chosen[r]] = u_prod.directed_log[chosen[r]].size();
        fill[chosen[r]] = 15 / producers + (r < 15 % producers);
        for (int m = 0; m < fill[chosen[r]]; m++)
          u_prod.push(chosen[r], dest, cls);
      end
      wait_accepted(chosen, 100, what);
      for (int m = 0; m < each; m++)
        foreach (chosen[r])
          if (m < fill[chosen[r]])
            words.push_back(u_prod.directed_log[chosen[r]][base[chosen[r]] + m].msg);
      wait_logged(segment, next, 16, 400, what);
      void'(check_burst(segment, slice, next, 16, words, {what, ", second burst"}));
    end
    u_sb.log_egress = 0;
  endtask

  task automatic test_burst();
    int producers;
    for (int round = 0; round < 9; round++) begin
      producers = (round % 3 == 0) ? 8 : (round % 3 == 1) ? 4 : 2;
      burst_case(round % 4, producers, round % 3 == 1);
    end
    drain();
  endtask

  // ---------------------------------------------------------------------
  // flush and append collisions

  // two producers at one edge in one slice, the lower number written first
  task automatic same_edge_pair(int slice);
    int low;
    int high;
    int dest_low;
    int dest_high;
    int cls_low;
    int cls_high;
    int pair [$];
    longint accept_low;
    longint accept_high;
    longint written_low;
    longint written_high;
    low = below(PRODUCERS - 1);
    high = low + 1 + below(PRODUCERS - 1 - low);
    pair = '{low, high};
    quiet();
    cls_low = below(CLASSES);
    dest_low = empty_dest(slice, cls_low);
    if (below(2) == 0) begin
      cls_high = cls_low;
      dest_high = dest_low;
    end else begin
      cls_high = below(CLASSES);
      dest_high = empty_dest(slice, cls_high);
    end
    u_prod.push(high, dest_high, cls_high);
    u_prod.push(low, dest_low, cls_low);
    wait_accepted(pair, 50, "same-edge pair");
    wait_written(pair, 50, "same-edge pair");
    accept_low = u_prod.accept_edge[low];
    accept_high = u_prod.accept_edge[high];
    written_low = u_prod.busy_fall[low] - 1;
    written_high = u_prod.busy_fall[high] - 1;
    if (accept_low != accept_high)
      fail($sformatf("same-edge pair: producers %0d and %0d taken at edges %0d and %0d", low, high, accept_low,
                     accept_high));
    else if (written_low != accept_low + 5 || written_high != accept_low + 6)
      fail($sformatf("same-edge pair in slice %0d: producer %0d written at E+%0d, producer %0d at E+%0d, expected E+5 and E+6",
                     slice, low, written_low - accept_low, high, written_high - accept_low));
    latency_histogram[written_low - accept_low]++;
    latency_histogram[written_high - accept_low]++;
  endtask

  // Single messages into segments that age out every check, so that they
  // meet pickings, openings and reads at every phase. A short run of appends
  // now and then gives the flush more words to read.
  task automatic collide_slice(int slice, int iterations);
    int first;
    int second;
    int same_class;
    int other_class;
    int dests [3];
    int classes [3];
    int pick;
    int p;
    int held;
    int guard;
    longint accepted_at;
    longint written_at;
    first = 2 * slice;
    second = 2 * slice + 1;
    same_class = below(CLASSES);
    other_class = (same_class + 1 + below(3)) % CLASSES;
    dests[0] = slice * 16 + below(16);
    dests[1] = slice * 16 + (dests[0] % 16 + 1 + below(15)) % 16;
    dests[2] = slice * 16 + below(16);
    classes = '{same_class, same_class, other_class};
    for (int it = 0; it < iterations; it++) begin
      if (it % 12 == 6) begin
        for (int k = 0; k < 4 + below(5); k++)
          u_prod.push((k % 2) ? second : first, dests[0], classes[0]);
        guard = 0;
        edges(2);
        while ((u_prod.directed[first].size() != 0 || u_prod.directed[second].size() != 0 ||
                prod_busy[first] !== 1'b0 || prod_busy[second] !== 1'b0) && guard < 400) begin
          guard++;
          edges(1);
        end
      end
      pick = (below(2) == 0) ? 0 : 1 + below(2);
      p = (it % 2) ? second : first;
      held = u_sb.outstanding_segment[dests[pick] * CLASSES + classes[pick]];
      send_timed(p, dests[pick], classes[pick], accepted_at, written_at);
      if (held < 16)
        check_latency(p, dests[pick], classes[pick], accepted_at, written_at, 8, "message into an aging segment");
      edges(below(6));
    end
  endtask

  // Segments of different classes in one slice, filled together. They must
  // be appended back to back and leave as 16-word bursts.
  task automatic full_segments(int slice, int count);
    int all [$];
    int base [PRODUCERS];
    int dests [3];
    int classes [3];
    int segment;
    longint first_edge;
    longint last_write;
    logic [63:0] words [$];
    string what;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    quiet();
    classes[0] = below(CLASSES);
    classes[1] = (classes[0] + 1 + below(3)) % CLASSES;
    do
      classes[2] = below(CLASSES);
    while (classes[2] == classes[0] || classes[2] == classes[1]);
    for (int i = 0; i < count; i++)
      dests[i] = empty_dest(slice, classes[i]);
    what = $sformatf("%0d full segments in slice %0d", count, slice);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    for (int p = 0; p < PRODUCERS; p++) begin
      base[p] = u_prod.directed_log[p].size();
      for (int m = 0; m < 2 * count; m++)
        u_prod.push(p, dests[m % count], classes[m % count]);
    end
    wait_accepted(all, 200, what);
    first_edge = u_prod.directed_log[0][base[0]].accepted;
    wait_written(all, 300, what);
    last_write = 0;
    for (int p = 0; p < PRODUCERS; p++)
      if (u_prod.busy_fall[p] - 1 > last_write)
        last_write = u_prod.busy_fall[p] - 1;
    if (last_write > first_edge + 4 + 16 * count)
      fail($sformatf("%s: %0d appends ended at E+%0d, expected by E+%0d", what, 16 * count,
                     last_write - first_edge, 4 + 16 * count));
    for (int i = 0; i < count; i++) begin
      segment = dests[i] * CLASSES + classes[i];
      words.delete();
      if (count == 2)
        for (int m = i; m < 4; m += 2)
          for (int p = 0; p < PRODUCERS; p++)
            words.push_back(u_prod.directed_log[p][base[p] + m].msg);
      wait_logged(segment, 0, 16, 600, what);
      void'(check_burst(segment, slice, 0, 16, words, what));
    end
    u_sb.log_egress = 0;
  endtask

  // 20 messages to one segment. Four wait for the flush and are then
  // appended while the old words are still being read
  task automatic overfill(int slice);
    int all [$];
    int late [$];
    int base [PRODUCERS];
    int dest;
    int cls;
    int segment;
    int next;
    logic [63:0] words [$];
    string what;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    late = '{4, 5, 6, 7};
    quiet();
    cls = below(CLASSES);
    dest = empty_dest(slice, cls);
    segment = dest * CLASSES + cls;
    what = $sformatf("20 messages to destination %0d class %0d", dest, cls);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    for (int p = 0; p < PRODUCERS; p++) begin
      base[p] = u_prod.directed_log[p].size();
      for (int m = 0; m < ((p < 4) ? 3 : 2); m++)
        u_prod.push(p, dest, cls);
    end
    wait_accepted(all, 100, what);
    for (int m = 0; m < 2; m++)
      for (int p = 0; p < PRODUCERS; p++)
        words.push_back(u_prod.directed_log[p][base[p] + m].msg);
    wait_logged(segment, 0, 16, 400, what);
    next = check_burst(segment, slice, 0, 16, words, what);

    words.delete();
    for (int p = 0; p < 4; p++)
      words.push_back(u_prod.directed_log[p][base[p] + 2].msg);
    for (int p = 4; p < PRODUCERS; p++) begin
      base[p] = u_prod.directed_log[p].size();
      for (int m = 0; m < 3; m++)
        u_prod.push(p, dest, cls);
    end
    wait_accepted(late, 100, what);
    for (int m = 0; m < 3; m++)
      for (int p = 4; p < PRODUCERS; p++)
        words.push_back(u_prod.directed_log[p][base[p] + m].msg);
    wait_logged(segment, next, 16, 400, what);
    void'(check_burst(segment, slice, next, 16, words, {what, ", second burst"}));
    u_sb.log_egress = 0;
  endtask

  // One more message for an aged segment, at each offset of a sweep. Three
  // words from producer 2s start the segment's age at one phase of the age
  // check, so the pick falls at the same edge in every trial, and producer
  // 2s+1 adds its message 'offset' edges after the first word was taken.
  // The offsets span a whole check period and the opening after it, so the
  // message lands before the pick, between pick and opening, and after.
  task automatic opening_sweep(int slice, int first, int last);
    int old_producer;
    int new_producer;
    int producers [$];
    int dest;
    int cls;
    int segment;
    int span;
    int offset;
    int from;
    int position;
    int next;
    int base;
    int guard;
    int phase;
    int joined_last;
    int later_first;
    int counts [3];
    longint started;
    longint accepted_at;
    longint written_at;
    longint burst_at;
    logic [63:0] words [$];
    logic [63:0] extra [$];
    string what;
    old_producer = 2 * slice;
    new_producer = 2 * slice + 1;
    producers = '{old_producer, new_producer};
    cls = slice;
    dest = slice * 16 + 6 + slice;
    segment = dest * CLASSES + cls;
    span = last - first + 1;
    phase = -1;
    joined_last = -1;
    later_first = last + 1;
    counts = '{0, 0, 0};
    for (int k = 0; k < span; k++) begin
      offset = first + (k + slice * span / LANES) % span;
      what = $sformatf("opening sweep, slice %0d, offset %0d", slice, offset);
      wait_segment_empty(segment, 400, what);
      guard = 0;
      while ((prod_busy[old_producer] !== 1'b0 || prod_busy[new_producer] !== 1'b0 ||
              last_edge() % AGE_STEP != 0) && guard < 400) begin
        guard++;
        edges(1);
      end

      // three old words, then the message under test
      from = u_sb.egress_log.size();
      base = u_prod.directed_log[old_producer].size();
      for (int m = 0; m < 3; m++)
        u_prod.push(old_producer, dest, cls);
      edges(offset);
      u_prod.push(new_producer, dest, cls);
      edges(1);
      wait_written(producers, 400, what);
      if (u_prod.directed_log[old_producer].size() != base + 3) begin
        fail($sformatf("%s: old words not taken", what));
        continue;
      end
      started = u_prod.directed_log[old_producer][base].accepted;
      accepted_at = u_prod.accept_edge[new_producer];
      written_at = u_prod.busy_fall[new_producer] - 1;
      if (phase < 0)
        phase = started % AGE_STEP;
      if (started % AGE_STEP != phase || accepted_at - started != offset)
        fail($sformatf("%s: first word taken at edge %0d and the message at edge %0d, the sweep lost its phase",
                       what, started, accepted_at));
      check_latency(new_producer, dest, cls, accepted_at, written_at, 8, what);
      wait_segment_empty(segment, 400, what);

      // the aged segment leaves with its old words, and the new message
      // either as its last word or alone in a later segment
      words.delete();
      for (int m = 0; m < 3; m++)
        words.push_back(u_prod.directed_log[old_producer][base + m].msg);
      extra.delete();
      extra.push_back(u_prod.directed_log[new_producer][$].msg);
      burst_at = first_word_edge(segment, from, position);
      if (burst_at < 0) begin
        fail($sformatf("%s: no burst of segment %0d", what, segment));
        continue;
      end
      if (u_sb.egress_log[position].hdr[4:0] == 5'd4) begin
        words.push_back(extra[0]);
        void'(check_burst(segment, slice, from, 4, words, what));
        counts[0]++;
        if (offset > joined_last)
          joined_last = offset;
      end else begin
        next = check_burst(segment, slice, from, 3, words, what);
        void'(check_burst(segment, slice, next, 1, extra, {what, ", later segment"}));
        counts[(written_at < burst_at) ? 1 : 2]++;
        if (offset < later_first)
          later_first = offset;
      end
    end

    $display("opening sweep, slice %0d, offsets %0d to %0d: %0d joined the aged segment (up to offset %0d), %0d went to a later segment and were written before the aged one left (from offset %0d), %0d after",
             slice, first, last, counts[0], joined_last, counts[1], later_first, counts[2]);
    if (joined_last >= later_first)
      fail($sformatf("opening sweep, slice %0d: a message at offset %0d joined the aged segment, one at offset %0d did not",
                     slice, joined_last, later_first));
    if (counts[0] == 0 || counts[1] == 0)
      fail($sformatf("opening sweep, slice %0d: the sweep did not reach both sides of the pick", slice));
  endtask

  // Full segments of classes c1 and c2 in one slice, filled together from
  // producers 0 to 5, open on both streams, and the second waits while the
  // 16 words of the first are read. Producer 6 then sends one more message
  // for the second and producer 7 younger messages for another segment of
  // its class. The message must be written by E+8. Trial -1 measures the
  // edge of the last fill write, and the trials sweep the message over the
  // read of the first segment.
  task automatic urgent_sweep(int trials);
    int fill [$];
    int extra_producers [$];
    int slice;
    int classes [2];
    int dests [3];
    int segments [3];
    int fill_end;
    int offset;
    int from;
    int position;
    int place;
    int first_out;
    int histogram [16];
    longint started;
    longint last_write;
    longint accepted_at;
    longint written_at;
    logic [63:0] extra [$];
    string what;
    string line;
    fill = '{0, 1, 2, 3, 4, 5};
    extra_producers = '{6, 7};
    fill_end = 0;
    first_out = 0;
    histogram = '{default: 0};
    for (int j = -1; j < trials; j++) begin
      slice = (j + LANES) % LANES;
      offset = (j < 0) ? 0 : j;
      what = $sformatf("urgent sweep, slice %0d, offset %0d", slice, offset);
      quiet();
      classes[0] = below(CLASSES);
      classes[1] = (classes[0] + 1 + below(3)) % CLASSES;
      dests[0] = empty_dest(slice, classes[0]);
      dests[1] = empty_dest(slice, classes[1]);
      do
        dests[2] = empty_dest(slice, classes[1]);
      while (dests[2] == dests[1]);
      for (int i = 0; i < 3; i++)
        segments[i] = dests[i] * CLASSES + classes[(i == 0) ? 0 : 1];
      from = u_sb.egress_log.size();

      for (int m = 0; m < 32; m++)
        u_prod.push(m % 6, dests[m % 2], classes[m % 2]);
      started = last_edge();
      if (j >= 0) begin
        edges(fill_end + offset - 2);
        u_prod.push(6, dests[1], classes[1]);
        edges(1);
        for (int m = 0; m < 3; m++)
          u_prod.push(7, dests[2], classes[1]);
      end
      wait_accepted(fill, 100, what);
      wait_written(fill, 200, what);
      last_write = 0;
      foreach (fill[k])
        if (u_prod.busy_fall[fill[k]] - 1 > last_write)
          last_write = u_prod.busy_fall[fill[k]] - 1;
      if (j < 0)
        fill_end = last_write - started;
      else begin
        wait_written(extra_producers, 200, what);
        accepted_at = u_prod.accept_edge[6];
        written_at = u_prod.busy_fall[6] - 1;
        if (last_write - started != fill_end || accepted_at - last_write != offset)
          fail($sformatf("%s: fill ended at edge %0d and the message was taken at edge %0d, the sweep lost its timing",
                         what, last_write, accepted_at));
        histogram[(written_at - accepted_at > 15) ? 15 : written_at - accepted_at]++;
        if (written_at - accepted_at > 8)
          fail($sformatf("%s: message for a segment just opened beside a 16-word read, taken at edge %0d, written at E+%0d",
                         what, accepted_at, written_at - accepted_at));
      end
      for (int i = 0; i < 3; i++)
        wait_segment_empty(segments[i], 400, what);

      // both fill segments leave whole, the extra message after them
      void'(check_burst(segments[0], slice, from, 16, extra, what));
      position = check_burst(segments[1], slice, from, 16, extra, what);
      if (j >= 0 && first_word_edge(segments[0], from, place) < first_word_edge(segments[1], from, place))
        first_out++;
      if (j >= 0) begin
        extra.push_back(u_prod.directed_log[6][$].msg);
        void'(check_burst(segments[1], slice, position, 1, extra, {what, ", later segment"}));
        extra.delete();
      end
    end

    line = "";
    for (int k = 0; k < 16; k++)
      if (histogram[k] != 0)
        line = {line, $sformatf(" E+%0d:%0d", k, histogram[k])};
    $display("urgent sweep: %0d trials, fill written %0d edges after the push, first segment out first in %0d, write edges:%s",
             trials, fill_end, first_out, line);
  endtask

  task automatic test_collide();
    int errors_before;
    set_timeouts(0, 0, 0, 0);
    for (int k = 0; k < 12; k++)
      same_edge_pair(k % 4);
    print_histogram("same-edge pairs");

    set_timeouts(1, 1, 1, 1);
    fork
      collide_slice(0, 60);
      collide_slice(1, 60);
      collide_slice(2, 60);
      collide_slice(3, 60);
    join
    print_histogram("messages into aging segments");

    set_timeouts(0, 0, 0, 0);
    quiet();
    edges(200);
    for (int s = 0; s < LANES; s++) begin
      full_segments(s, 2);
      full_segments(s, 3);
      overfill(s);
    end

    // D1 and D6, messages around the opening of their segment
    errors_before = errors;
    set_timeouts(8, 8, 8, 8);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    fork
      opening_sweep(0, 4, 90);
      opening_sweep(1, 4, 90);
      opening_sweep(2, 4, 90);
      opening_sweep(3, 4, 90);
    join
    print_histogram("messages around the opening of an aged segment");
    report_case("D1", errors_before, "message merged around the pick and opening of its aged segment, offsets 4 to 90 in each slice");
    errors_before = errors;
    set_timeouts(64, 64, 64, 64);
    u_sb.egress_log.delete();
    urgent_sweep(18);
    report_case("D6", errors_before, "append to a segment just opened beside the read of another, 18 trials");
    u_sb.log_egress = 0;
    u_sb.egress_log.delete();
    drain();
  endtask

  // ---------------------------------------------------------------------
  // credit starvation

  // Lane 0 gets no credits after a core reset, so that its slice fills up.
  // A producer's message for another slice must pass its own messages that
  // wait for slice 0.
  task automatic pass_blocked_slice();
    int blocker;
    int x_dest;
    int y_dest;
    int guard;
    longint lane_before;
    longint accepted_at;
    longint written_at;
    for (int d = 0; d < 16; d++)
      u_nic.set_capacity(d, 0);
    core_reset(16, 0);
    set_timeouts(16, 16, 16, 16);
    lane_before = u_nic.lane_words[0];

    // eight single-word segments take every staging slot of lane 0
    for (int k = 0; k < 8; k++)
      send_timed(k, k, k % CLASSES, accepted_at, written_at);
    edges(16 + AGE_STEP + PICK_MARGIN);
    if (u_nic.lane_words[0] != lane_before)
      fail($sformatf("cycle %0d: lane 0 sent %0d words without credits", cycle, u_nic.lane_words[0] - lane_before));

    // 16 fill a segment that cannot be flushed, four wait in the intake and
    // the 21st waits in the ingress buffer
    blocker = 3;
    x_dest = 9;
    for (int k = 0; k < 21; k++)
      u_prod.push(blocker, x_dest, 1);
    edges(60);
    if (u_prod.directed[blocker].size() != 0)
      fail($sformatf("cycle %0d: producer %0d stopped with %0d of 21 messages untaken", cycle, blocker,
                     u_prod.directed[blocker].size()));

    y_dest = 16 + below(16);
    for (int k = 0; k < 16; k++)
      u_prod.push(blocker, y_dest, 2);
    guard = 0;
    while (u_sb.outstanding_segment[y_dest * CLASSES + 2] + u_prod.directed[blocker].size() != 0 && guard < 400) begin
      guard++;
      edges(1);
    end
    if (guard >= 400)
      fail($sformatf("cycle %0d: messages for slice 1 held behind those for the blocked slice 0", cycle));
    write_reg(REG_TIMEOUT0 + 12, 0);
    edges(TRANSFER_CYCLES + 8);
    pass_measured(blocker, 16 + below(16), 3);

    // an idle producer's message for another slice is written at once
    y_dest = 32 + below(16);
    send_timed(6, y_dest, 0, accepted_at, written_at);
    check_latency(6, y_dest, 0, accepted_at, written_at, 5, "slice 2 beside a blocked slice 0");
    if (u_nic.lane_words[0] != lane_before)
      fail($sformatf("cycle %0d: lane 0 sent words without credits", cycle));

    for (int d = 0; d < 16; d++)
      u_nic.set_capacity(d, 16);
  endtask

  // The edges from the last write of a full segment to its first egress
  // word are measured on an idle producer, whose prod_busy shows the write.
  // The blocked producer's message then fills the same segment, and its
  // burst gives the write edge that its own prod_busy cannot show.
  task automatic pass_measured(int blocker, int dest, int cls);
    int segment;
    int filler;
    int last;
    int from;
    int position;
    int errors_before;
    int waiting [$];
    longint pipeline;
    longint burst_at;
    longint accepted_at;
    longint written_at;
    longint estimate;
    logic [63:0] words [$];
    errors_before = errors;
    u_sb.log_egress = 1;
    filler = 5;
    last = 4;
    segment = dest * CLASSES + cls;
    pipeline = 0;
    estimate = 0;
    for (int trial = 0; trial < 2; trial++) begin
      from = u_sb.egress_log.size();
      for (int k = 0; k < 15; k++)
        u_prod.push(filler, dest, cls);
      waiting = '{filler};
      wait_accepted(waiting, 100, "D5 filler");
      wait_written(waiting, 100, "D5 filler");
      words.delete();
      for (int k = 15; k > 0; k--)
        words.push_back(u_prod.directed_log[filler][u_prod.directed_log[filler].size() - k].msg);
      if (trial == 0) begin
        send_timed(last, dest, cls, accepted_at, written_at);
        check_latency(last, dest, cls, accepted_at, written_at, 5, "16th message from an idle producer");
        words.push_back(u_prod.directed_log[last][$].msg);
      end else begin
        u_prod.push(blocker, dest, cls);
        waiting = '{blocker};
        wait_accepted(waiting, 100, "D5 message of the blocked producer");
        accepted_at = u_prod.accept_edge[blocker];
        words.push_back(u_prod.directed_log[blocker][$].msg);
      end
      wait_segment_empty(segment, 200, "D5");
      void'(check_burst(segment, dest / 16, from, 16, words, "D5"));
      burst_at = first_word_edge(segment, from, position);
      if (trial == 0)
        pipeline = burst_at - written_at;
      else
        estimate = burst_at - pipeline - accepted_at;
    end
    if (estimate > 8)
      fail($sformatf("D5: message of producer %0d for slice %0d, taken at edge %0d beside its message for the blocked slice 0, written at E+%0d",
                     blocker, dest / 16, accepted_at, estimate));
    u_sb.log_egress = 0;
    report_case("D5", errors_before, $sformatf("message of producer %0d for idle slice %0d behind its message for blocked slice 0 written at E+%0d (burst %0d edges after the last write)",
                                               blocker, dest / 16, estimate, pipeline));
  endtask

  // A lane with no credits after a core reset keeps every segment in its
  // staging slots, so that its order can be read once credits are granted.
  task automatic block_lane(int lane);
    for (int d = 16 * lane; d < 16 * lane + 16; d++)
      u_nic.set_capacity(d, 0);
    core_reset(16, 0);
  endtask

  // Segment H waits at the head of the lane and F (full) completes behind
  // it. Once H has left, the aged segment A completes into the slot that H
  // freed, below F's slot, and its destination gets credits before F's. The
  // lane must still send F first, because F's last word came in first.
  task automatic lane_order(int lane);
    int all [$];
    int order [$];
    int expected [$];
    int head_dest;
    int full_dest;
    int aged_dest;
    int errors_before;
    longint words;
    longint accepted_at;
    longint written_at;
    string what;
    errors_before = errors;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    head_dest = 16 * lane + 5;
    full_dest = 16 * lane + 9;
    aged_dest = 16 * lane + 2;
    what = $sformatf("lane %0d order", lane);
    block_lane(lane);
    set_timeouts(0, 0, 0, 16);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    words = u_nic.lane_words[lane];

    send_timed(0, head_dest, 3, accepted_at, written_at);
    edges(16 + AGE_STEP + PICK_MARGIN);
    for (int k = 0; k < 16; k++)
      u_prod.push(k % PRODUCERS, full_dest, 0);
    wait_accepted(all, 100, what);
    wait_written(all, 100, what);
    edges(PICK_MARGIN);
    if (u_nic.lane_words[lane] != words)
      fail($sformatf("cycle %0d: %s: lane sent %0d words without credits", cycle, what, u_nic.lane_words[lane] - words));

    u_nic.set_capacity(head_dest, 16);
    wait_segment_empty(head_dest * CLASSES + 3, 100, what);
    send_timed(1, aged_dest, 3, accepted_at, written_at);
    edges(16 + AGE_STEP + PICK_MARGIN);
    u_nic.set_capacity(aged_dest, 16);
    edges(PICK_MARGIN);
    if (u_nic.lane_words[lane] != words + 1)
      fail($sformatf("cycle %0d: %s: %0d words left while the full segment at the head had no credits", cycle, what,
                     u_nic.lane_words[lane] - words));
    u_nic.set_capacity(full_dest, 16);
    wait_segment_empty(full_dest * CLASSES, 200, what);
    wait_segment_empty(aged_dest * CLASSES + 3, 200, what);

    lane_segments(lane, 0, order);
    expected = '{head_dest * CLASSES + 3, full_dest * CLASSES, aged_dest * CLASSES + 3};
    if (order != expected)
      fail($sformatf("%s: segments left as %s, expected %s", what, segment_list(order), segment_list(expected)));
    $display("%s: head, full and aged segments left as %s", what, segment_list(order));
    report_case("lane order", errors_before, "full segment completed before an aged one in a lower slot, sent first");
    u_sb.log_egress = 0;
  endtask

  // Runs after lane_order on the same lane, whose other destinations still
  // have no credits. Eight aged single-word segments hold every staging slot
  // of the lane, so the slice cannot pick. Meanwhile an aged segment of
  // class 3 and six full ones of classes 0 to 2 become ready. Once credits
  // come, the picker must take four full segments, then the aged one. With
  // no append during the flush, each segment is read whole in the order it
  // opened, so the egress shows the order of the picks.
  task automatic picker_order(int lane);
    int all [$];
    int blockers [$];
    int order [$];
    int aged_segment;
    int full_segments [$];
    int position;
    int last_full;
    int errors_before;
    int dest;
    longint words;
    longint accepted_at;
    longint written_at;
    longint aged_written;
    string what;
    errors_before = errors;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    what = $sformatf("picker on lane %0d", lane);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    words = u_nic.lane_words[lane];

    blockers = '{0, 1, 3, 4, 6, 7, 8, 10};
    for (int k = 0; k < 8; k++)
      u_prod.push(k, 16 * lane + blockers[k], 3);
    wait_accepted(all, 100, what);
    wait_written(all, 100, what);
    edges(16 + AGE_STEP + PICK_MARGIN);

    dest = 16 * lane + 11;
    aged_segment = dest * CLASSES + 3;
    send_timed(0, dest, 3, accepted_at, aged_written);
    for (int m = 0; m < 96; m++) begin
      dest = 16 * lane + 12 + (m % 6) % 2;
      u_prod.push(m % PRODUCERS, dest, (m % 6) / 2);
      if (m < 6)
        full_segments.push_back(dest * CLASSES + (m % 6) / 2);
    end
    wait_accepted(all, 300, what);
    wait_written(all, 300, what);
    while (last_edge() < aged_written + 16 + AGE_STEP + 8)
      edges(1);
    if (u_nic.lane_words[lane] != words)
      fail($sformatf("cycle %0d: %s: lane sent %0d words without credits", cycle, what, u_nic.lane_words[lane] - words));

    for (int d = 16 * lane; d < 16 * lane + 16; d++)
      u_nic.set_capacity(d, 16);
    foreach (full_segments[k])
      wait_segment_empty(full_segments[k], 600, what);
    wait_segment_empty(aged_segment, 200, what);

    lane_segments(lane, 0, order);
    position = -1;
    foreach (order[k])
      if (order[k] == aged_segment)
        position = k - 8;
    if (order.size() != 15 || position != 4)
      fail($sformatf("%s: after the eight held segments, %0d full segments left ahead of the aged one (order %s), expected four",
                     what, position, segment_list(order)));

    // The aged pick does not move the full kind's place in its round, so the
    // two full segments after it (classes 1 and 2, neither held by an open
    // class) go in segment-number order from the last full pick before it.
    if (order.size() == 15 && position == 4) begin
      last_full = slice_segment(order[11]);
      if (round_distance(slice_segment(order[13]), last_full) > round_distance(slice_segment(order[14]), last_full))
        fail($sformatf("%s: full segments %0d and %0d left in that order after the aged pick, but the round from segment %0d of the slice reaches %0d first",
                       what, order[13], order[14], last_full, order[14]));
    end
    $display("%s: segments left as %s, the aged segment %0d after %0d full ones", what, segment_list(order),
             aged_segment, position);
    report_case("picker", errors_before, "aged segment picked after four full ones");
    u_sb.log_egress = 0;
  endtask

  task automatic test_starve();
    int starved;
    longint start_words [LANES];
    longint moved;
    set_timeouts(32, 32, 32, 32);
    u_prod.set_load(300);
    for (int s = 0; s < LANES; s++) begin
      starved = s * 16 + below(16);
      u_nic.stalled[starved] = 1;
      for (int k = 0; k < 16; k++)
        u_prod.push(k % PRODUCERS, starved, 0);
      edges(350);
      for (int l = 0; l < LANES; l++)
        start_words[l] = u_nic.lane_words[l];
      edges(350);
      for (int l = 0; l < LANES; l++) begin
        moved = u_nic.lane_words[l] - start_words[l];
        $display("starved destination %0d: lane %0d moved %0d words in 350 cycles", starved, l, moved);
        if (l != s && moved < 40)
          fail($sformatf("cycle %0d: lane %0d moved only %0d words while destination %0d was starved", cycle, l,
                         moved, starved));
      end
      if (u_nic.held[starved] > 16)
        fail($sformatf("destination %0d holds %0d words", starved, u_nic.held[starved]));
      u_nic.stalled[starved] = 0;
    end
    drain();
    pass_blocked_slice();
    drain();
    lane_order(2);
    picker_order(2);
    drain();
  endtask

  // ---------------------------------------------------------------------
  // timeouts

  task automatic test_timeout();
    int timeouts [CLASSES];
    int dest;
    int held [$];
    longint changed;

    timeouts = '{40, 100, 0, 250};
    set_timeouts(timeouts[0], timeouts[1], timeouts[2], timeouts[3]);
    for (int c = 0; c < CLASSES; c++)
      u_ahb.check(REG_TIMEOUT0 + 12'(4 * c), timeouts[c], "TIMEOUT read back");
    write_reg(REG_MASK, 32'h0FF);

    // one single-word segment per class and slice
    for (int s = 0; s < LANES; s++)
      for (int c = 0; c < CLASSES; c++) begin
        dest = empty_dest(s, c);
        if (c == 2)
          held.push_back(dest * CLASSES + c);
        age_send(2 * s + c / 2, dest, c, timeouts[c], timeouts[c] != 0);
      end
    age_check(700, "ages 40, 100, 0 and 250");

    // raising TIMEOUT2 from 0 releases the held class-2 segments
    write_reg(REG_TIMEOUT0 + 8, 60);
    changed = last_edge();
    foreach (held[k])
      expect_release(held[k], changed);
    age_check(0, "TIMEOUT2 raised from 0 to 60");
    u_ahb.check(REG_PENDING, 32'h00F, "TIMEOUT events of every slice and no OVERFLOW");
    write_reg(REG_PENDING, 32'h1FF);
    write_reg(REG_IRQ, 32'h1);

    // two writes to one register, the second during the first one's transfer
    u_ahb.add(REG_TIMEOUT0 + 4, 1, 3000);
    u_ahb.add(REG_TIMEOUT0 + 4, 1, 50);
    u_ahb.add(REG_TIMEOUT0 + 4, 0, 0);
    u_ahb.add(REG_TIMEOUT0 + 12, 1, 40);
    u_ahb.add(REG_TIMEOUT0 + 12, 1, 0);
    u_ahb.add(REG_TIMEOUT0 + 12, 0, 0);
    u_ahb.run();
    if (u_ahb.read_data[2] !== 32'd50 || u_ahb.read_data[5] !== 32'd0)
      fail($sformatf("TIMEOUT1 read %0d and TIMEOUT3 read %0d right after two writes each", u_ahb.read_data[2],
                     u_ahb.read_data[5]));
    edges(2 * TRANSFER_CYCLES);
    held.delete();
    for (int s = 0; s < LANES; s++) begin
      age_send(2 * s, empty_dest(s, 1), 1, 50, 1);
      dest = empty_dest(s, 3);
      held.push_back(dest * CLASSES + 3);
      age_send(2 * s + 1, dest, 3, 0, 0);
    end
    age_check(300, "second write during a transfer");

    // a write to another register while a transfer is in progress
    write_reg(REG_TIMEOUT0, 30);
    hedges(3);
    write_reg(REG_TIMEOUT0 + 8, 30);
    edges(2 * TRANSFER_CYCLES);
    for (int s = 0; s < LANES; s++) begin
      age_send(2 * s, empty_dest(s, 0), 0, 30, 1);
      age_send(2 * s + 1, empty_dest(s, 2), 2, 30, 1);
    end
    age_check(0, "writes to TIMEOUT0 and TIMEOUT2 in one transfer");

    write_reg(REG_TIMEOUT0 + 12, 20);
    changed = last_edge();
    foreach (held[k])
      expect_release(held[k], changed);
    age_check(0, "TIMEOUT3 raised from 0 to 20");

    // The shortest age, twice on the same segments, because the age starts
    // again with the first append after a flush.
    set_timeouts(1, 1, 1, 1);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < LANES; s++)
        age_send(2 * s, s * 16 + 5, 0, 1, 1);
      age_check(0, "TIMEOUT 1");
    end
    drain();
  endtask

  // ---------------------------------------------------------------------
  // registers, events and the interrupt

  task automatic wait_irq(logic level, int limit, string what);
    int guard;
    guard = 0;
    while (irq !== level && guard < limit) begin
      guard++;
      hedges(1);
    end
    if (irq !== level)
      fail($sformatf("%s: irq not %b after %0d hclk cycles", what, level, limit));
  endtask

  // returns credits to a manual destination until its counter is at 255
  task automatic fill_credit(int dest);
    int guard;
    for (int missing = 255 - u_nic.credit[dest]; missing > 0; missing -= 31)
      u_nic.inject_return(dest, (missing > 31) ? 31 : missing);
    guard = 0;
    while (u_nic.inject.size() != 0 && guard < 200) begin
      guard++;
      edges(1);
    end
  endtask

  task automatic credit_to_255();
    int overflows;
    overflows = u_nic.overflows;
    fill_credit(63);
    edges(2);
    if (u_nic.credit[63] != 255 || u_nic.overflows != overflows)
      fail($sformatf("cycle %0d: credit model of destination 63 at %0d", cycle, u_nic.credit[63]));
  endtask

  // CREDIT_OVERFLOW from one credit returned to destination 63 at 255
  task automatic fire(output realtime fired);
    int guard;
    int overflows;
    overflows = u_nic.overflows;
    u_nic.inject_return(63, 1);
    guard = 0;
    while (u_nic.overflows == overflows && guard < 100) begin
      guard++;
      @(posedge clk);
    end
    fired = u_nic.inject_time;
    if (u_nic.overflows == overflows)
      fail($sformatf("cycle %0d: credit return to destination 63 not taken", cycle));
  endtask

  // An event fired while a write is issued 'delay' clk edges later. 'at' is
  // the hclk edge that ends the write's data phase.
  task automatic fire_against_write(int delay, logic [11:0] addr, logic [31:0] data, output realtime fired,
                                    output longint at);
    realtime when;
    fork
      fire(when);
      begin
        repeat (delay) @(posedge clk);
        u_ahb.write(addr, data);
      end
    join
    fired = when;
    at = u_ahb.data_edge[0];
    hedges(14);
  endtask

  // the recording edge is the one before irq is first sampled high
  function automatic void check_record_time(realtime fired, longint rise_before, string what);
    realtime recorded;
    if (u_ahb.irq_rise == rise_before)
      return;
    recorded = u_ahb.irq_rise_time - hperiod_ns;
    if (recorded > fired + period_ns + 4.0 * hperiod_ns + 0.01)
      fail($sformatf("%s: event of %0.3f ns recorded at %0.3f ns, more than four hclk cycles later", what, fired,
                     recorded));
  endfunction

  task automatic clear_events();
    write_reg(REG_PENDING, 32'h1FF);
    write_reg(REG_IRQ, 32'h1);
    hedges(2);
  endtask

  task automatic credit_events();
    realtime fired;
    longint rise;
    credit_to_255();
    write_reg(REG_MASK, 32'h100);

    // a return of zero credits changes nothing
    u_nic.inject_return(63, 0);
    hedges(20);
    u_ahb.check(REG_PENDING, 0, "after a return of zero credits at 255");

    // a masked event is lost
    write_reg(REG_MASK, 32'h000);
    fire(fired);
    hedges(16);
    write_reg(REG_MASK, 32'h100);
    hedges(4);
    u_ahb.check(REG_PENDING, 0, "masked CREDIT_OVERFLOW");
    if (irq !== 1'b0)
      fail("irq raised by a masked event");

    // an enabled event
    rise = u_ahb.irq_rise;
    fire(fired);
    wait_irq(1, 16, "CREDIT_OVERFLOW");
    check_record_time(fired, rise, "CREDIT_OVERFLOW");
    u_ahb.check(REG_PENDING, 32'h100, "CREDIT_OVERFLOW pending");
    u_ahb.check(REG_IRQ, 32'h1, "IRQ after an event");

    // acknowledging keeps the pending bit
    write_reg(REG_IRQ, 32'h1);
    hedges(1);
    if (irq !== 1'b0)
      fail("irq still high after the acknowledge");
    u_ahb.check(REG_PENDING, 32'h100, "pending bit after the acknowledge");
    u_ahb.check(REG_IRQ, 32'h0, "IRQ after the acknowledge");

    // the same event with its pending bit still set raises irq again
    rise = u_ahb.irq_rise;
    fire(fired);
    wait_irq(1, 16, "CREDIT_OVERFLOW with its pending bit already set");
    check_record_time(fired, rise, "second CREDIT_OVERFLOW");

    // clearing the pending bit keeps irq
    write_reg(REG_PENDING, 32'h100);
    hedges(1);
    u_ahb.check(REG_PENDING, 0, "pending bit after the clear");
    if (irq !== 1'b1)
      fail("irq fell when the pending bit was cleared");

    // changing the mask keeps the pending bit and irq
    fire(fired);
    hedges(12);
    write_reg(REG_MASK, 32'h000);
    hedges(1);
    u_ahb.check(REG_PENDING, 32'h100, "pending bit after the mask is cleared");
    if (irq !== 1'b1)
      fail("irq fell when the mask was cleared");
    write_reg(REG_MASK, 32'h100);
    clear_events();
    if (irq !== 1'b0)
      fail("irq still high after the acknowledge");

    // events in quick succession, then nothing late
    for (int k = 0; k < 10; k++)
      u_nic.inject_return(63, 1);
    hedges(40);
    u_ahb.check(REG_PENDING, 32'h100, "after ten CREDIT_OVERFLOW events");
    clear_events();
    hedges(30);
    u_ahb.check(REG_PENDING, 0, "no recording after the merged events were cleared");
    if (irq !== 1'b0)
      fail("irq rose again after the merged events were cleared");
  endtask

  // An acknowledge at hclk edge A against an event recorded at edge R,
  // swept so that R falls before, on and after A. On R = A irq stays high.
  task automatic acknowledge_sweep();
    realtime fired;
    longint at;
    longint rise;
    bit rose;
    int hits;
    hits = 0;
    write_reg(REG_MASK, 32'h100);
    clear_events();
    for (int j = 0; j < 20; j++) begin
      rise = u_ahb.irq_rise;
      fire_against_write(j, REG_IRQ, 32'h1, fired, at);
      check_record_time(fired, rise, "acknowledge sweep");
      if (u_ahb.sampled_irq(at)) begin
        if (u_ahb.sampled_irq(at + 1))
          fail($sformatf("acknowledge sweep %0d: irq high after an acknowledge with no event on its edge", j));
      end else if (u_ahb.sampled_irq(at + 1))
        hits++;
      else begin
        rose = 0;
        for (longint e = at + 2; e < u_ahb.edge_count; e++)
          if (u_ahb.sampled_irq(e))
            rose = 1;
        if (!rose)
          fail($sformatf("acknowledge sweep %0d: event recorded on the acknowledge edge %0d was lost", j, at));
      end
      clear_events();
      if (irq !== 1'b0)
        fail($sformatf("acknowledge sweep %0d: irq high after the clean-up", j));
    end
    $display("acknowledge sweep: %0d of 20 events recorded on the acknowledge edge", hits);
    if (hits == 0)
      fail("acknowledge sweep never recorded an event on the acknowledge edge");
  endtask

  // A write of one to the pending bit at edge A against the event recorded
  // at edge R. On R = A the bit stays set.
  task automatic clear_sweep();
    realtime fired;
    longint at;
    longint rise;
    logic [31:0] pending;
    bit recorded_before;
    int hits;
    hits = 0;
    write_reg(REG_MASK, 32'h100);
    for (int j = 0; j < 20; j++) begin
      clear_events();
      fire(fired);
      wait_irq(1, 16, "clear sweep set-up");
      write_reg(REG_IRQ, 32'h1);
      hedges(2);
      rise = u_ahb.irq_rise;
      fire_against_write(j, REG_PENDING, 32'h100, fired, at);
      check_record_time(fired, rise, "clear sweep");
      recorded_before = u_ahb.sampled_irq(at);
      if (recorded_before && !u_ahb.sampled_irq(at + 1))
        fail($sformatf("clear sweep %0d: irq fell when the pending bit was cleared", j));
      if (!recorded_before && u_ahb.sampled_irq(at + 1))
        hits++;
      read_reg(REG_PENDING, pending);
      if (pending[EVT_CREDIT] !== !recorded_before)
        fail($sformatf("clear sweep %0d: pending bit %b after a clear on edge %0d, event recorded %s it", j,
                       pending[EVT_CREDIT], at, recorded_before ? "before" : "on or after"));
    end
    clear_events();
    $display("clear sweep: %0d of 20 events recorded on the clearing edge", hits);
    if (hits == 0)
      fail("clear sweep never recorded an event on the clearing edge");
  endtask

  // An event recorded at the edge that ends a write to EVT_MASK is judged
  // by the old mask. The write clears bit 8 in the first sweep and sets it in
  // the second, against events recorded before, on and after its edge.
  task automatic mask_sweep();
    realtime fired;
    longint at;
    longint rise;
    longint rose;
    int hits;
    string sweep;
    string sought;
    for (int direction = 0; direction < 2; direction++) begin
      hits = 0;
      sweep = (direction == 0) ? "clearing" : "setting";
      sought = (direction == 0) ? "on the clearing edge" : "after the setting edge";
      for (int j = 0; j < 20; j++) begin
        write_reg(REG_MASK, (direction == 0) ? 32'h100 : 32'h000);
        clear_events();
        rise = u_ahb.irq_rise;
        fire_against_write(j, REG_MASK, (direction == 0) ? 32'h000 : 32'h100, fired, at);
        rose = (u_ahb.irq_rise != rise) ? u_ahb.irq_rise : -1;
        if (direction == 0) begin
          if (rose == at + 1)
            hits++;
          else if (rose > at + 1)
            fail($sformatf("mask sweep %0d: event recorded at hclk edge %0d, after the mask was cleared at edge %0d",
                           j, rose - 1, at));
        end else begin
          if (rose >= 0 && rose <= at + 1)
            fail($sformatf("mask sweep %0d: event recorded at hclk edge %0d, the mask was set at edge %0d", j,
                           rose - 1, at));
          else if (rose > at + 1)
            hits++;
        end
      end
      $display("mask sweep %s: %0d of 20 events recorded %s", sweep, hits, sought);
      if (hits == 0)
        fail($sformatf("mask sweep %s: no event recorded %s", sweep, sought));
    end
    write_reg(REG_MASK, 32'h100);
    clear_events();
  endtask

  // TIMEOUT events from aged segments and OVERFLOW events from a full one
  task automatic traffic_events();
    int all [$];
    int dest;
    longint accepted_at;
    longint written_at;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_timeouts(16, 0, 0, 0);
    write_reg(REG_MASK, 32'h0FF);
    clear_events();
    for (int s = 0; s < LANES; s++)
      send_timed(2 * s, empty_dest(s, 0), 0, accepted_at, written_at);
    edges(16 + AGE_STEP + PICK_MARGIN);
    hedges(8);
    u_ahb.check(REG_PENDING, 32'h00F, "TIMEOUT events of the four slices");
    if (irq !== 1'b1)
      fail("irq low after TIMEOUT events");
    clear_events();

    for (int s = 0; s < LANES; s++) begin
      dest = empty_dest(s, 1);
      for (int p = 0; p < PRODUCERS; p++)
        for (int m = 0; m < ((p < 4) ? 3 : 2); m++)
          u_prod.push(p, dest, 1);
      wait_accepted(all, 100, "OVERFLOW");
      quiet();
      hedges(8);
      u_ahb.check(REG_PENDING, 32'h1 << (EVT_OVERFLOW + s), $sformatf("OVERFLOW event of slice %0d", s));
      clear_events();
    end
  endtask

  // A counter at 255 takes a return of one or two credits in every cycle
  // while a segment leaves. With or without a debit it stays at 255, so
  // exactly 255 words of the next 256 may leave. A return of zero credits
  // then adds none.
  task automatic credit_saturation();
    int dest;
    int guard;
    int all [$];
    longint start;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    dest = 47;
    u_prod.dest_allowed[dest] = 0;
    u_nic.set_capacity(dest, 512);
    u_nic.set_manual(dest);
    fill_credit(dest);

    for (int k = 0; k < 120; k++)
      u_nic.inject_return(dest, 1 + k % 2);
    edges(4);
    for (int k = 0; k < 16; k++)
      u_prod.push(k % PRODUCERS, dest, 0);
    guard = 0;
    edges(2);
    while (u_sb.outstanding_segment[dest * CLASSES] != 0 && guard < 200) begin
      guard++;
      edges(1);
    end
    if (u_nic.inject.size() == 0 || u_sb.outstanding_segment[dest * CLASSES] != 0)
      fail($sformatf("cycle %0d: segment for destination %0d did not leave while credits were returned", cycle, dest));
    while (u_nic.inject.size() != 0 && guard < 400) begin
      guard++;
      edges(1);
    end
    edges(4);

    start = u_nic.dest_words[dest];
    for (int k = 0; k < 256; k++)
      u_prod.push(k % PRODUCERS, dest, k / 64);
    wait_accepted(all, 600, "256 messages to one destination");
    guard = 0;
    while (u_nic.dest_words[dest] - start < 255 && guard < 800) begin
      guard++;
      edges(1);
    end
    edges(60);
    if (u_nic.dest_words[dest] - start != 255)
      fail($sformatf("cycle %0d: %0d words for destination %0d left on 255 credits", cycle,
                     u_nic.dest_words[dest] - start, dest));
    u_nic.inject_return(dest, 0);
    edges(40);
    if (u_nic.dest_words[dest] - start != 255)
      fail($sformatf("cycle %0d: a word left after a return of zero credits", cycle));
    u_nic.inject_return(dest, 1);
    guard = 0;
    while (u_sb.outstanding_segment[dest * CLASSES + 3] != 0 && guard < 200) begin
      guard++;
      edges(1);
    end
    if (u_sb.outstanding_segment[dest * CLASSES + 3] != 0)
      fail($sformatf("cycle %0d: the last word for destination %0d did not leave on its credit", cycle, dest));
    clear_events();
  endtask

  // A return of one credit to a counter at 255, swept over the first debits
  // of a 16-word burst. A return before the first debit is lost and fires
  // CREDIT_OVERFLOW, and one in the cycle of a debit or later is kept and
  // fires nothing. Each trial reads both back: the event from EVT_PENDING,
  // and the kept credit from a probe of 16 more credits after the burst,
  // which fires exactly when the return was kept. The debit itself is not
  // seen at the pins, but the first offset that keeps the return is the
  // edge of the first debit, where the counter was still at 255.
  task automatic credit_debit_sweep();
    int all [$];
    int dest;
    int cls;
    int segment;
    int offset;
    int first_word;
    int from;
    int position;
    int guard;
    int lost;
    int kept;
    int lost_last;
    int kept_first;
    int errors_before;
    bit fired;
    bit probe_fired;
    longint started;
    longint burst_at;
    logic [31:0] pending;
    errors_before = errors;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    // a class of destination 47 that holds no message from earlier tests
    dest = 47;
    cls = 0;
    while (cls < CLASSES - 1 && u_sb.outstanding_segment[dest * CLASSES + cls] != 0)
      cls++;
    segment = dest * CLASSES + cls;
    set_timeouts(0, 0, 0, 0);
    write_reg(REG_MASK, 32'h100);
    fill_credit(dest);
    edges(2);
    clear_events();
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;
    first_word = 0;
    lost = 0;
    kept = 0;
    lost_last = -100;
    kept_first = 100;
    for (int trial = -1; trial < 12; trial++) begin
      offset = trial - 9;
      quiet();
      from = u_sb.egress_log.size();
      for (int k = 0; k < 16; k++)
        u_prod.push(k % PRODUCERS, dest, cls);
      started = last_edge();
      if (trial >= 0) begin
        edges(first_word + offset - 2);
        u_nic.inject_return(dest, 1);
      end
      wait_accepted(all, 100, "credit return at 255");
      wait_segment_empty(segment, 200, "credit return at 255");
      burst_at = first_word_edge(segment, from, position);
      if (trial < 0)
        first_word = burst_at - started;
      else if (burst_at - started != first_word || u_nic.inject_edge - burst_at != offset)
        fail($sformatf("credit return at 255: burst at edge %0d and return at edge %0d, expected %0d and %0d", burst_at,
                       u_nic.inject_edge, started + first_word, started + first_word + offset));
      hedges(8);
      read_reg(REG_PENDING, pending);
      fired = pending[EVT_CREDIT];
      clear_events();

      u_nic.inject_return(dest, 15);
      u_nic.inject_return(dest, 1);
      guard = 0;
      while (u_nic.inject.size() != 0 && guard < 20) begin
        guard++;
        edges(1);
      end
      hedges(8);
      read_reg(REG_PENDING, pending);
      probe_fired = pending[EVT_CREDIT];
      clear_events();
      u_nic.credit[dest] = 255;

      if (trial < 0) begin
        if (fired || probe_fired)
          fail($sformatf("credit return at 255: CREDIT_OVERFLOW %b and probe %b on a burst with no return", fired,
                         probe_fired));
      end else if (fired == probe_fired)
        fail($sformatf("credit return at 255, %0d edges from the first word: CREDIT_OVERFLOW %b and probe %b, expected one of them",
                       offset, fired, probe_fired));
      else if (fired) begin
        lost++;
        lost_last = offset;
      end else begin
        kept++;
        if (offset < kept_first)
          kept_first = offset;
      end
    end
    $display("credit return at 255 against a 16-word burst: %0d lost with CREDIT_OVERFLOW up to %0d edges from the first word, %0d kept without it from %0d edges, the first debit",
             lost, lost_last, kept, kept_first);
    if (lost == 0 || kept == 0 || lost_last >= kept_first)
      fail("credit return at 255: the sweep did not show one edge between lost and kept returns");
    report_case("credit overflow", errors_before, "return at 255 fires without a debit and not with one");
    u_sb.log_egress = 0;
  endtask

  // The first address phase after a fabric reset is sampled at the edge
  // after the first one that samples hresetn high, as a master leaving the
  // same reset drives it.
  function automatic void check_first_phase(string what);
    longint sampled;
    sampled = (u_ahb.address_edge.size() != 0) ? u_ahb.address_edge[0] : -1;
    if (sampled != u_ahb.release_edge + 1)
      fail($sformatf("%s: first address phase sampled at hclk edge %0d, hresetn first sampled high at edge %0d", what,
                     sampled, u_ahb.release_edge));
  endfunction

  // transfers during a fabric reset are ignored, the first address phase
  // after it is taken
  task automatic fabric_reset_access();
    realtime fired;
    logic [31:0] data;
    longint sampled;
    int errors_before;
    errors_before = errors;
    write_reg(REG_TIMEOUT0, 32'h1234);
    write_reg(REG_MASK, 32'h100);
    fire(fired);
    wait_irq(1, 16, "event before the fabric reset");

    @(posedge hclk);
    #(hdrive_ns);
    hresetn = 0;
    u_ahb.add(REG_TIMEOUT0 + 4, 1, 32'h5555);
    u_ahb.add(REG_TIMEOUT0 + 8, 1, 32'h6666);
    u_ahb.run();
    #(hdrive_ns);
    hresetn = 1;
    u_ahb.add(REG_TIMEOUT0 + 12, 1, 32'h77);
    u_ahb.add(REG_TIMEOUT0 + 12, 0, 0);
    u_ahb.add(REG_TIMEOUT0 + 4, 0, 0);
    u_ahb.add(REG_TIMEOUT0 + 8, 0, 0);
    u_ahb.add(REG_TIMEOUT0, 0, 0);
    u_ahb.add(REG_PENDING, 0, 0);
    u_ahb.add(REG_MASK, 0, 0);
    u_ahb.add(REG_IRQ, 0, 0);
    u_ahb.run();
    check_first_phase("write after a fabric reset");
    if (u_ahb.read_data[1] !== 32'h77)
      fail($sformatf("write in the first address phase after the fabric reset: read %h", u_ahb.read_data[1]));
    if (u_ahb.read_data[2] !== TIMEOUT_RESET || u_ahb.read_data[3] !== TIMEOUT_RESET ||
        u_ahb.read_data[4] !== TIMEOUT_RESET)
      fail($sformatf("TIMEOUT1, 2, 0 after the fabric reset: %h %h %h", u_ahb.read_data[2], u_ahb.read_data[3],
                     u_ahb.read_data[4]));
    if (u_ahb.read_data[5] !== 0 || u_ahb.read_data[6] !== 0 || u_ahb.read_data[7] !== 0 || irq !== 1'b0)
      fail($sformatf("pending %h mask %h IRQ %h irq %b after the fabric reset", u_ahb.read_data[5],
                     u_ahb.read_data[6], u_ahb.read_data[7], irq));

    // An address phase sampled at the edge that first samples hresetn high
    // is taken, a write as well as a read.
    fabric_reset(2);
    u_ahb.add(REG_TIMEOUT0 + 8, 1, 32'h4321);
    u_ahb.run(1);
    sampled = u_ahb.address_edge[0];
    if (sampled != u_ahb.release_edge)
      fail($sformatf("write at the releasing edge sampled at hclk edge %0d, release at edge %0d", sampled,
                     u_ahb.release_edge));
    read_reg(REG_TIMEOUT0 + 8, data);
    if (data !== 32'h4321)
      fail($sformatf("write sampled at hclk edge %0d, the first that samples hresetn high, not taken: TIMEOUT2 reads %h",
                     sampled, data));

    fabric_reset(2);
    u_ahb.add(REG_TIMEOUT0 + 8, 0, 0);
    u_ahb.run(1);
    if (u_ahb.address_edge[0] != u_ahb.release_edge)
      fail($sformatf("read at the releasing edge sampled at hclk edge %0d, release at edge %0d", u_ahb.address_edge[0],
                     u_ahb.release_edge));
    if (u_ahb.read_data[0] !== TIMEOUT_RESET)
      fail($sformatf("read sampled at hclk edge %0d, the first that samples hresetn high, returned %h, expected %h",
                     u_ahb.address_edge[0], u_ahb.read_data[0], TIMEOUT_RESET));

    fabric_reset(2);
    u_ahb.add(REG_TIMEOUT0 + 12, 0, 0);
    u_ahb.run();
    check_first_phase("read after a fabric reset");
    if (u_ahb.read_data[0] !== TIMEOUT_RESET)
      fail($sformatf("read in the first address phase after the fabric reset: %h", u_ahb.read_data[0]));
    report_case("R6", errors_before, "write and read sampled at the first hclk edge that samples hresetn high and at the edge after it");
  endtask

  task automatic test_regs();
    check_reset_registers("after reset");
    u_ahb.check(12'h01C, 0, "offset 0x1C");
    u_ahb.check(12'h020, TIMEOUT_RESET, "TIMEOUT0 at 0x020");
    u_ahb.check(12'hFF8, 0, "IRQ at 0xFF8");

    // widths, aliases, byte writes
    write_reg(REG_TIMEOUT0, 32'hFFFF_FFFF);
    u_ahb.check(REG_TIMEOUT0, 32'h0000_FFFF, "TIMEOUT0 written with ones");
    write_reg(REG_TIMEOUT0 + 4, 32'hA5A5_1234);
    u_ahb.check(REG_TIMEOUT0 + 4, 32'h0000_1234, "TIMEOUT1");
    write_reg(REG_TIMEOUT0 + 8, 32'h0000_8001);
    u_ahb.check(REG_TIMEOUT0 + 8, 32'h0000_8001, "TIMEOUT2");
    write_reg(REG_TIMEOUT0 + 12, 32'h0000_0000);
    u_ahb.check(REG_TIMEOUT0 + 12, 32'h0000_0000, "TIMEOUT3");
    write_reg(REG_MASK, 32'hFFFF_FFFF);
    u_ahb.check(REG_MASK, 32'h0000_01FF, "EVT_MASK written with ones");
    write_reg(REG_MASK, 32'h0000_00AA);
    u_ahb.check(REG_MASK, 32'h0000_00AA, "EVT_MASK");
    write_reg(12'h01C, 32'hFFFF_FFFF);
    u_ahb.check(12'h01C, 0, "offset 0x1C after a write");
    write_reg(12'h104, 32'h0000_2222);
    u_ahb.check(REG_TIMEOUT0 + 4, 32'h0000_2222, "TIMEOUT1 written at 0x104");
    u_ahb.add(12'h009, 1, 32'h0000_3456, TAKEN, 3'd0);
    u_ahb.run();
    u_ahb.check(REG_TIMEOUT0 + 8, 32'h0000_3456, "TIMEOUT2 written by a byte write");
    u_ahb.check(REG_TIMEOUT0, 32'h0000_FFFF, "TIMEOUT0 after the other writes");

    // transfers the slave must ignore
    u_ahb.add(REG_TIMEOUT0, 1, 32'h1111, NOT_SELECTED);
    u_ahb.add(REG_TIMEOUT0, 1, 32'h2222, IDLE_TRANS);
    u_ahb.add(REG_TIMEOUT0, 1, 32'h3333, BUSY_TRANS);
    u_ahb.add(REG_TIMEOUT0, 1, 32'h4444, NOT_READY);
    u_ahb.run();
    u_ahb.check(REG_TIMEOUT0, 32'h0000_FFFF, "TIMEOUT0 after ignored transfers");

    // back to back, a read sees the write of the access before it
    u_ahb.add(REG_TIMEOUT0 + 12, 1, 32'h77);
    u_ahb.add(REG_TIMEOUT0 + 12, 0, 0);
    u_ahb.add(REG_TIMEOUT0, 0, 0);
    u_ahb.add(REG_TIMEOUT0, 1, 32'h99);
    u_ahb.add(REG_TIMEOUT0, 0, 0);
    u_ahb.run();
    if (u_ahb.read_data[1] !== 32'h77 || u_ahb.read_data[2] !== 32'hFFFF || u_ahb.read_data[4] !== 32'h99)
      fail($sformatf("back-to-back accesses read %h %h %h, expected 77 ffff 99", u_ahb.read_data[1],
                     u_ahb.read_data[2], u_ahb.read_data[4]));

    // ones written with nothing pending change nothing
    write_reg(REG_PENDING, 32'hFFFF_FFFF);
    write_reg(REG_IRQ, 32'hFFFF_FFFF);
    u_ahb.check(REG_PENDING, 0, "EVT_PENDING written with ones");
    u_ahb.check(REG_IRQ, 0, "IRQ written with ones");
    if (irq !== 1'b0)
      fail("irq high with nothing pending");
    set_timeouts(TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET);

    credit_events();
    acknowledge_sweep();
    clear_sweep();
    mask_sweep();
    traffic_events();
    credit_saturation();
    credit_debit_sweep();
    fabric_reset_access();
    drain();
  endtask

  // ---------------------------------------------------------------------
  // resets

  // The NIC model keeps its buffer across a core reset. A stalled
  // destination holds 8 words and the AMQ its other 8 credits when the core
  // reset clears the counter. The NIC then grants only its 8 free words, so
  // exactly 8 of 16 new words leave until it drains.
  task automatic nic_across_reset();
    int all [$];
    int dest;
    int cls;
    int segment;
    int guard;
    int errors_before;
    longint start;
    string what;
    errors_before = errors;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    dest = 21;
    cls = 2;
    segment = dest * CLASSES + cls;
    what = $sformatf("NIC buffer of destination %0d across a core reset", dest);
    set_timeouts(16, 16, 16, 16);
    quiet();
    u_nic.stalled[dest] = 1;
    guard = 0;
    while (u_nic.credit[dest] != u_nic.capacity[dest] && guard < 100) begin
      guard++;
      edges(1);
    end
    for (int k = 0; k < 8; k++)
      u_prod.push(k, dest, cls);
    wait_accepted(all, 100, what);
    wait_segment_empty(segment, 200, what);
    if (u_nic.held[dest] != 8 || u_nic.credit[dest] != 8)
      fail($sformatf("%s: %0d words held and %0d credits in the AMQ before the reset, expected 8 and 8", what,
                     u_nic.held[dest], u_nic.credit[dest]));

    core_reset(16, 0);
    if (u_nic.held[dest] != 8)
      fail($sformatf("%s: the model holds %0d words after the reset", what, u_nic.held[dest]));
    guard = 0;
    while (u_nic.owed[dest] != 0 && guard < 200) begin
      guard++;
      edges(1);
    end
    edges(2);
    if (u_nic.credit[dest] != 8 || u_nic.owed[dest] != 0)
      fail($sformatf("%s: the model granted %0d credits after the reset and owes %0d, expected its 8 free words", what,
                     u_nic.credit[dest], u_nic.owed[dest]));
    start = u_nic.dest_words[dest];
    for (int k = 0; k < 16; k++)
      u_prod.push(k % PRODUCERS, dest, cls);
    wait_accepted(all, 100, what);
    wait_written(all, 100, what);
    edges(AGE_STEP + PICK_MARGIN);
    if (u_nic.dest_words[dest] - start != 8 || u_nic.held[dest] != 16)
      fail($sformatf("%s: %0d words left on the credits granted after the reset, %0d held, expected 8 and 16", what,
                     u_nic.dest_words[dest] - start, u_nic.held[dest]));
    u_nic.stalled[dest] = 0;
    wait_segment_empty(segment, 300, what);
    report_case("D2", errors_before, "8 words kept in the NIC across a core reset, 8 granted after it, 8 of 16 sent before it drained");
  endtask

  // Every lane is inside a full segment when rst_n falls, with the credits
  // for all of it, so that each lane byte is busy up to the third edge. The
  // NIC model judges the idle bytes at every edge, this reset included.
  task automatic egress_header_reset();
    int dests [$];
    int classes [$];
    int position [LANES];
    int guard;
    int errors_before;
    bit found;
    bit sending;
    logic [7:0] hdr;
    string what;
    errors_before = errors;
    what = "core reset with every lane inside a 16-word segment";
    quiet();

    // four segments a lane, each to its own destination
    for (int s = 0; s < LANES; s++)
      for (int k = 0; k < 4; k++) begin
        int dest;
        int cls;
        dest = 16 * s + 3 * k + 1;
        cls = below(CLASSES);
        for (int c = 0; c < CLASSES && u_sb.outstanding_segment[dest * CLASSES + cls] != 0; c++)
          cls = (cls + 1) % CLASSES;
        dests.push_back(dest);
        classes.push_back(cls);
      end
    guard = 0;
    do begin
      found = 1;
      foreach (dests[k])
        if (u_nic.credit[dests[k]] != u_nic.capacity[dests[k]])
          found = 0;
      if (!found) begin
        edges(1);
        guard++;
      end
    end while (!found && guard < 200);
    if (!found)
      fail($sformatf("%s: credits not all granted after %0d cycles", what, guard));

    for (int k = 0; k < 4; k++)
      for (int s = 0; s < LANES; s++)
        for (int m = 0; m < 16; m++)
          u_prod.push(m % PRODUCERS, dests[4 * s + k], classes[4 * s + k]);

    // A lane counts once its word is at least the second of the segment and
    // three more follow, so that it still sends at the third edge.
    for (int s = 0; s < LANES; s++)
      position[s] = 0;
    guard = 0;
    do begin
      edges(1);
      guard++;
      found = 1;
      for (int s = 0; s < LANES; s++) begin
        hdr = egr_hdr[8*s +: 8];
        if (hdr[7] === 1'b1)
          position[s] = hdr[6] ? 1 : (position[s] > 0) ? position[s] + 1 : 0;
        sending = hdr[7] === 1'b1 && hdr[4:0] == 5'd16 && position[s] >= 2 && position[s] <= 13;
        if (!sending)
          found = 0;
      end
    end while (!found && guard < 400);
    if (!found) begin
      fail($sformatf("%s: the four lanes were never inside a segment together in %0d cycles", what, guard));
      return;
    end
    $display("%s: rst_n falls after edge %0d, lane words %0d %0d %0d %0d of 16, egr_hdr %h", what, last_edge(),
             position[0], position[1], position[2], position[3], egr_hdr);

    // still sending after the first two edges, all clear after the third
    fork
      core_reset(16, 0, 1);
      begin
        for (int k = 1; k <= 3; k++) begin
          edges(1);
          if (k < 3 && {egr_hdr[31], egr_hdr[23], egr_hdr[15], egr_hdr[7]} !== 4'b1111)
            fail($sformatf("%s: egr_hdr %h after edge %0d of the reset, a lane stopped early", what, egr_hdr, k));
          if (k == 3 && (egr_hdr !== 32'h0 || egr_valid !== 1'b0))
            fail($sformatf("%s: egr_hdr %h egr_valid %b after the third edge of the reset", what, egr_hdr,
                           egr_valid));
        end
      end
    join
    report_case("egress header", errors_before,
                "core reset of 16 cycles with all four lanes inside a 16-word segment, idle lane bytes zero at every edge");
  endtask

  // the destination granted in the first cycle of crd_ready takes a whole
  // segment, which needs those credits
  task automatic first_grant_delivery();
    int dest;
    dest = u_nic.first_return_dest;
    if (dest < 0 || u_nic.first_return_edge != ready_edge) begin
      fail($sformatf("cycle %0d: no credit return in the first cycle of crd_ready", cycle));
      return;
    end
    quiet();
    for (int k = 0; k < 16; k++)
      u_prod.push(k % PRODUCERS, dest, 3);
    edges(4);
    wait_segment_empty(dest * CLASSES + 3, 400, "segment granted in the first cycle of crd_ready");
  endtask

  // both resets at the minimum length, in one of four orders, each followed
  // by an access in the first address phase
  task automatic both_resets(int order);
    logic [31:0] data;
    fork
      case (order)
        0: core_reset(16);
        1: core_reset(16);
        2: begin
          hedges(2);
          core_reset(16);
        end
        default: core_reset(16);
      endcase
      begin
        case (order)
          0: fabric_reset(2);
          1: begin
            edges(5);
            fabric_reset(2);
          end
          2: fabric_reset(6);
          default: begin
            edges(15);
            fabric_reset(4);
          end
        endcase
        u_ahb.add(REG_TIMEOUT0 + 4, 1, 32'h66);
        u_ahb.add(REG_TIMEOUT0 + 4, 0, 0);
        u_ahb.add(REG_TIMEOUT0 + 4, 1, TIMEOUT_RESET);
        u_ahb.run();
        check_first_phase($sformatf("both resets, order %0d", order));
        if (u_ahb.read_data[1] !== 32'h66)
          fail($sformatf("both resets, order %0d: first access after the fabric reset read %h", order,
                         u_ahb.read_data[1]));
      end
    join
  endtask

  task automatic random_state();
    u_prod.set_load(600);
    u_prod.withdraw_permille = 50;
    write_reg(REG_MASK, draw());
    set_timeouts(below(300), below(2000), below(100), below(60000));
    for (int k = 0; k < 12; k++)
      u_nic.inject_return(63, below(32));
    edges(300 + below(300));
    both_resets(below(4));
    u_prod.withdraw_permille = 0;
    check_reset_registers("random state, then both resets");
    u_prod.set_load(400);
    edges(300);
    drain();
  endtask

  // a core reset in every cycle of a TIMEOUT transfer, after which the
  // core must use the fabric's value
  task automatic timeout_sweep_core();
    int value;
    int cls;
    for (int k = 0; k < 24; k++) begin
      value = 40 + 8 * (k % 2);
      cls = k % CLASSES;
      write_reg(REG_TIMEOUT0 + 12'(4 * cls), value);
      repeat (k) @(posedge clk);
      core_reset(16, 0);
      edges(TRANSFER_CYCLES + 16);
      age_send(k % PRODUCERS, empty_dest(k % LANES, cls), cls, value, 1);
      age_check(0, $sformatf("core reset %0d cycles into a TIMEOUT transfer", k));
    end
  endtask

  // a fabric reset in every cycle of a TIMEOUT transfer, after which the
  // core must use the reset value
  task automatic timeout_sweep_fabric();
    int dest;
    for (int j = 0; j < 10; j++) begin
      write_reg(REG_TIMEOUT0, 40);
      repeat (j) @(posedge hclk);
      fabric_reset(2);
      edges(TRANSFER_CYCLES + 16);
      dest = empty_dest(j % LANES, 0);
      age_send(j % PRODUCERS, dest, 0, 1024, 0);
      age_check(40 + AGE_STEP + PICK_MARGIN + 40, $sformatf("fabric reset %0d hclk cycles into a TIMEOUT transfer", j));
      write_reg(REG_TIMEOUT0, 40);
      expect_release(dest * CLASSES, last_edge());
      age_check(0, $sformatf("TIMEOUT0 written after fabric reset %0d", j));
    end
  endtask

  // a core reset in each cycle of an event transfer, after which the
  // handshake must record the next event
  task automatic event_sweep_core();
    realtime fired;
    longint rise;
    write_reg(REG_MASK, 32'h100);
    for (int k = 0; k < 16; k++) begin
      credit_to_255();
      fire(fired);
      repeat (k) @(posedge clk);
      core_reset(16, 0);
      hedges(20);
      clear_events();
      hedges(20);
      u_ahb.check(REG_PENDING, 0, $sformatf("core reset %0d cycles after an event, then cleared", k));
      if (irq !== 1'b0)
        fail($sformatf("core reset %0d cycles after an event: irq rose after the clear", k));
      credit_to_255();
      rise = u_ahb.irq_rise;
      fire(fired);
      wait_irq(1, 16, $sformatf("event after core reset %0d", k));
      check_record_time(fired, rise, "event after a core reset");
      u_ahb.check(REG_PENDING, 32'h100, $sformatf("event after core reset %0d", k));
      clear_events();
    end
  endtask

  // a fabric reset in each cycle of an event transfer, which the reset mask
  // drops, then the next event
  task automatic event_sweep_fabric();
    realtime fired;
    longint rise;
    for (int j = 0; j < 10; j++) begin
      write_reg(REG_MASK, 32'h100);
      fire(fired);
      repeat (j) @(posedge hclk);
      fabric_reset(2);
      hedges(24);
      u_ahb.check(REG_PENDING, 0, $sformatf("fabric reset %0d hclk cycles after an event", j));
      if (irq !== 1'b0)
        fail($sformatf("fabric reset %0d hclk cycles after an event: irq high", j));
      write_reg(REG_MASK, 32'h100);
      rise = u_ahb.irq_rise;
      fire(fired);
      wait_irq(1, 16, $sformatf("event after fabric reset %0d", j));
      check_record_time(fired, rise, "event after a fabric reset");
      clear_events();
    end
  endtask

  task automatic test_reset();
    first_grant_delivery();
    nic_across_reset();
    egress_header_reset();

    // core reset alone in mid-traffic, with the registers kept
    set_timeouts(200, 200, 200, 200);
    write_reg(REG_MASK, 32'h0FF);
    u_prod.set_load(500);
    for (int k = 0; k < 3; k++) begin
      edges(300 + below(300));
      core_reset(16 + 4 * below(3));
    end
    edges(300);
    u_prod.stop_random();
    u_ahb.check(REG_TIMEOUT0 + 8, 200, "TIMEOUT2 after core resets");
    u_ahb.check(REG_MASK, 32'h0FF, "EVT_MASK after core resets");
    drain();

    // fabric reset alone in mid-traffic, with the core running on
    u_prod.set_load(500);
    edges(300);
    fabric_reset(2);
    u_ahb.add(REG_TIMEOUT0 + 4, 1, 32'h100);
    u_ahb.add(REG_TIMEOUT0 + 4, 0, 0);
    u_ahb.run();
    check_first_phase("fabric reset in mid-traffic");
    if (u_ahb.read_data[1] !== 32'h100)
      fail($sformatf("first access after a fabric reset in mid-traffic read %h", u_ahb.read_data[1]));
    u_ahb.check(REG_TIMEOUT0, TIMEOUT_RESET, "TIMEOUT0 after a fabric reset");
    u_ahb.check(REG_MASK, 0, "EVT_MASK after a fabric reset");
    edges(300);
    drain();

    for (int order = 0; order < 4; order++) begin
      u_prod.set_load(400);
      edges(200 + below(200));
      both_resets(order);
      check_reset_registers($sformatf("both resets in order %0d", order));
      edges(200);
      drain();
    end

    random_state();

    set_timeouts(TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET);
    timeout_sweep_core();
    timeout_sweep_fabric();
    event_sweep_core();
    event_sweep_fabric();
    drain();
  endtask

  // ---------------------------------------------------------------------
  // hot destinations and the fence

  // Five messages of producer 0 wait for a full segment whose class is
  // open for another segment: four in the intake and the fifth in the
  // ingress buffer, for far longer than eight cycles. Producer 1 sends to the same
  // segment as soon as prod_busy[0] falls, and its message must leave after
  // all five.
  task automatic fence_held_message();
    int fill [$];
    int waiting [$];
    int held_producer;
    int fence_producer;
    int slice;
    int cls;
    int other_dest;
    int dest;
    int segment;
    int position;
    int errors_before;
    longint last_accept;
    longint fall;
    logic [63:0] words [$];
    string what;
    errors_before = errors;
    fill = '{2, 3, 4, 5, 6, 7};
    held_producer = 0;
    fence_producer = 1;
    quiet();
    slice = below(LANES);
    cls = below(CLASSES);
    other_dest = empty_dest(slice, cls);
    do
      dest = empty_dest(slice, cls);
    while (dest == other_dest);
    segment = dest * CLASSES + cls;
    what = $sformatf("fence behind a full segment of destination %0d class %0d", dest, cls);
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;

    // a full segment of the class opens, the second one fills behind it
    for (int m = 0; m < 16; m++)
      u_prod.push(fill[m % 6], other_dest, cls);
    wait_accepted(fill, 100, what);
    wait_written(fill, 100, what);
    for (int m = 0; m < 16; m++)
      u_prod.push(fill[m % 6], dest, cls);
    wait_accepted(fill, 100, what);
    for (int m = 0; m < 5; m++)
      u_prod.push(held_producer, dest, cls);
    waiting = '{held_producer};
    wait_accepted(waiting, 100, what);
    last_accept = u_prod.accept_edge[held_producer];
    wait_written(waiting, 200, what);
    fall = u_prod.busy_fall[held_producer];
    u_prod.push(fence_producer, dest, cls);
    u_sb.add_fence(held_producer, fence_producer, fall);
    if (fall - last_accept <= 9)
      fail($sformatf("%s: prod_busy[%0d] fell %0d edges after the last transfer, the messages were not held",
                     what, held_producer, fall - last_accept));
    waiting = '{fence_producer};
    wait_accepted(waiting, 100, what);
    wait_written(waiting, 100, what);

    set_timeouts(16, 16, 16, 16);
    wait_segment_empty(segment, 400, what);
    for (int m = 5; m > 0; m--)
      words.push_back(u_prod.directed_log[held_producer][u_prod.directed_log[held_producer].size() - m].msg);
    words.push_back(u_prod.directed_log[fence_producer][$].msg);
    position = check_burst(segment, slice, 0, 16, '{}, what);
    void'(check_burst(segment, slice, position, 6, words, {what, ", second segment"}));
    report_case("D3", errors_before, $sformatf("fence on prod_busy[%0d], high %0d edges after its last transfer, producer %0d's message left after all five",
                                               held_producer, fall - last_accept, fence_producer));
    u_sb.log_egress = 0;
    set_timeouts(TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET, TIMEOUT_RESET);
  endtask

  task automatic test_fence();
    int first;
    int second;
    int swap;
    int dest;
    int cls;
    int count;
    int guard;
    fence_held_message();
    u_prod.hot_dests.push_back(5);
    u_prod.hot_dests.push_back(22);
    u_prod.hot_dests.push_back(41);
    u_prod.hot_permille = 700;
    u_prod.hot_classes = 4'b1010;
    u_prod.hot_class_permille = 800;
    for (int p = 2; p < PRODUCERS; p++)
      u_prod.offer_permille[p] = 450;
    first = 0;
    second = 1;
    dest = 5;
    cls = 1;
    for (int round = 0; round < 40; round++) begin
      if (below(10) < 3) begin
        dest = u_prod.hot_dests[below(3)];
        cls = (below(2) == 0) ? 1 : 3;
      end
      count = 1 + below(6);
      for (int k = 0; k < count; k++)
        u_prod.push(first, dest, (k % 3 == 2) ? 4 - cls : cls);
      guard = 0;
      edges(1);
      while ((u_prod.directed[first].size() != 0 || u_prod.busy_fall[first] < 0) && guard < 4000) begin
        guard++;
        edges(1);
      end
      if (guard >= 4000)
        fail($sformatf("cycle %0d: producer %0d never finished its writes", cycle, first));
      u_sb.add_fence(first, second, u_prod.busy_fall[first]);
      swap = first;
      first = second;
      second = swap;
    end
    edges(500);
    drain();
    $display("fence checks: %0d", u_sb.fence_checks);
    if (u_sb.fence_checks == 0)
      fail("no message crossed a fence on a segment that both producers wrote");
  endtask

  // ---------------------------------------------------------------------
  // latency of single messages

  task automatic isolated_slice(int slice, int count, bit exact);
    int p;
    int dest;
    int cls;
    int held;
    longint accepted_at;
    longint written_at;
    for (int k = 0; k < count; k++) begin
      p = 2 * slice + k % 2;
      dest = slice * 16 + below(16);
      cls = below(CLASSES);
      held = u_sb.outstanding_segment[dest * CLASSES + cls];
      send_timed(p, dest, cls, accepted_at, written_at);
      if (held < 16)
        check_latency(p, dest, cls, accepted_at, written_at, exact ? 5 : 8,
                      exact ? "single message, no flush" : "single message, aging segments");
      edges(below(4));
    end
  endtask

  task automatic test_latency();
    set_timeouts(0, 0, 0, 0);
    fork
      isolated_slice(0, 50, 1);
      isolated_slice(1, 50, 1);
      isolated_slice(2, 50, 1);
      isolated_slice(3, 50, 1);
    join
    print_histogram("single messages with no flush");

    set_timeouts(4, 4, 4, 4);
    fork
      isolated_slice(0, 80, 0);
      isolated_slice(1, 80, 0);
      isolated_slice(2, 80, 0);
      isolated_slice(3, 80, 0);
    join
    print_histogram("single messages into aging segments");

    set_timeouts(0, 0, 0, 0);
    for (int k = 0; k < 8; k++)
      same_edge_pair(k % 4);
    print_histogram("same-edge pairs");
    drain();
  endtask

  // ---------------------------------------------------------------------
  // intake pressure from slice bursts, a slow NIC and changing offers

  task automatic test_pressure();
    set_timeouts(200, 64, 0, 500);
    u_prod.burst_length = 12;
    u_prod.withdraw_permille = 50;
    u_prod.set_load(600);
    u_nic.return_minimum = 4;
    for (int d = 0; d < DESTS; d++)
      u_nic.drain_permille[d] = 300;
    edges(2500);
    u_prod.burst_length = 0;
    u_prod.hot_dests.push_back(below(DESTS));
    u_prod.hot_dests.push_back(below(DESTS));
    u_prod.hot_permille = 400;
    edges(2500);
    for (int d = 0; d < DESTS; d++)
      u_nic.drain_permille[d] = 1000;
    u_nic.return_minimum = 1;
    drain();
  endtask

  // ---------------------------------------------------------------------
  // segment counts and ages

  // Two producers stream 32 messages into one segment of each slice, so that
  // messages keep entering the intake while its count passes 14, 15 and 16.
  // With no TIMEOUT the segment must leave as two full bursts. Every segment
  // number of the slice in turn.
  task automatic stream_every_segment();
    int all [$];
    int segments [LANES];
    int dest;
    int cls;
    int next;
    logic [63:0] any_order [$];
    string what;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    set_timeouts(0, 0, 0, 0);
    for (int number = 0; number < 64; number++) begin
      what = $sformatf("32 messages streamed into segment %0d of each slice", number);
      quiet();
      u_sb.egress_log.delete();
      u_sb.log_egress = 1;
      for (int s = 0; s < LANES; s++) begin
        dest = 16 * s + number % 16;
        cls = number / 16;
        segments[s] = dest * CLASSES + cls;
        for (int m = 0; m < 32; m++)
          u_prod.push(2 * s + m % 2, dest, cls);
      end
      wait_accepted(all, 200, what);
      for (int s = 0; s < LANES; s++) begin
        wait_logged(segments[s], 0, 32, 200, what);
        next = check_burst(segments[s], s, 0, 16, any_order, what);
        void'(check_burst(segments[s], s, next, 16, any_order, {what, ", second burst"}));
      end
    end
    u_sb.log_egress = 0;
  endtask

  // Segments Y and W of class 0 in slice 0 wait at 15 messages, and their
  // sixteenth messages are taken one edge apart, Y's first. Y's sixteenth
  // fills the last free intake entry of its producer, whose other three
  // entries wait on a full segment X of class 1, and the merge is otherwise
  // idle. Class 1 is busy with the flush of the segments filled before X,
  // so X cannot be picked, and one flush stream is free. Y is full a cycle
  // before W and comes first in the picker's round, so it must leave first.
  // The waiting messages stay in X, which differs for each producer.
  task automatic fill_race(int first, int second);
    int all [$];
    int pair [$];
    int fillers [$];
    int base [PRODUCERS];
    int dests [2];
    int segments [2];
    int full_dest;
    int p;
    int guard;
    int position;
    longint taken;
    longint starts [2];
    logic [63:0] words [2][$];
    string what;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    pair = '{first, second};
    for (int k = 0; k < PRODUCERS; k++)
      if (k != first && k != second)
        fillers.push_back(k);
    dests = '{0, 1};
    full_dest = 8 + first;
    for (int i = 0; i < 2; i++)
      segments[i] = dests[i] * CLASSES;
    what = $sformatf("sixteenth messages of producers %0d and %0d one edge apart, the first in its last intake entry",
                     first, second);
    quiet();
    u_sb.egress_log.delete();
    u_sb.log_egress = 1;

    // fifteen in each of Y and W
    foreach (fillers[k])
      base[fillers[k]] = u_prod.directed_log[fillers[k]].size();
    for (int m = 0; m < 30; m++)
      u_prod.push(fillers[m % fillers.size()], dests[m % 2], 0);
    wait_accepted(fillers, 100, what);
    wait_written(fillers, 100, what);
    for (int m = 0; m < 30; m++) begin
      p = fillers[m % fillers.size()];
      words[m % 2].push_back(u_prod.directed_log[p][base[p] + m / fillers.size()].msg);
    end

    // three segments of class 1, then X
    for (int m = 0; m < 4 * 16; m++)
      u_prod.push(m % PRODUCERS, (m < 48) ? 2 + m / 16 : full_dest, 1);
    wait_accepted(all, 200, what);
    wait_written(all, 200, what);

    // three messages wait on X, and Y's sixteenth follows them
    taken = u_prod.accepted[first];
    for (int k = 0; k < 3; k++)
      u_prod.push(first, full_dest, 1);
    u_prod.push(first, dests[0], 0);
    guard = 0;
    while (u_prod.accepted[first] < taken + 3 && guard < 50) begin
      edges(1);
      guard++;
    end
    u_prod.push(second, dests[1], 0);
    wait_accepted(pair, 50, what);
    words[0].push_back(u_prod.directed_log[first][$].msg);
    words[1].push_back(u_prod.directed_log[second][$].msg);
    if (u_prod.directed_log[second][$].accepted != u_prod.directed_log[first][$].accepted + 1)
      fail($sformatf("%s: taken at edges %0d and %0d, the test lost its timing", what,
                     u_prod.directed_log[first][$].accepted, u_prod.directed_log[second][$].accepted));

    for (int i = 0; i < 2; i++) begin
      wait_logged(segments[i], 0, 16, 400, what);
      void'(check_burst(segments[i], 0, 0, 16, words[i], what));
      starts[i] = first_word_edge(segments[i], 0, position);
    end
    if (starts[0] > starts[1])
      fail($sformatf("%s: destination %0d left at edge %0d, after destination %0d at edge %0d", what, dests[0],
                     starts[0], dests[1], starts[1]));
    wait_logged(full_dest * CLASSES + 1, 0, 16, 400, what);
    u_sb.log_egress = 0;
  endtask

  // One message into every segment of every slice, with a different TIMEOUT
  // for each class. None may leave before its TIMEOUT has passed from its
  // write, which is at E+5 at the earliest.
  task automatic age_every_segment();
    int limits [CLASSES];
    int all [$];
    int base [PRODUCERS];
    int dest;
    int cls;
    int segment;
    longint earliest [SEGMENTS];
    string what;
    limits = '{300, 340, 380, 420};
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    what = "one message in every segment";
    set_timeouts(limits[0], limits[1], limits[2], limits[3]);
    quiet();
    if (u_sb.outstanding != 0)
      fail($sformatf("%s: %0d messages held at the start", what, u_sb.outstanding));
    for (int p = 0; p < PRODUCERS; p++)
      base[p] = u_prod.directed_log[p].size();

    // slices in turn, so that every slice takes two producers
    for (int k = 0; k < SEGMENTS; k++) begin
      dest = 16 * (k % LANES) + (k / LANES) % 16;
      cls = k / DESTS;
      u_prod.push(k % PRODUCERS, dest, cls);
    end
    wait_accepted(all, 400, what);
    for (int p = 0; p < PRODUCERS; p++)
      for (int i = base[p]; i < u_prod.directed_log[p].size(); i++) begin
        segment = message_segment(u_prod.directed_log[p][i].msg);
        earliest[segment] = u_prod.directed_log[p][i].accepted + 5 + limits[segment % CLASSES];
      end

    for (int k = 0; k < SEGMENTS; k++)
      wait_segment_empty(k, 1200, what);
    for (int k = 0; k < SEGMENTS; k++)
      if (u_sb.last_egress[k] < earliest[k])
        fail($sformatf("%s: destination %0d class %0d left at edge %0d, before its TIMEOUT of %0d (edge %0d)", what,
                       k / CLASSES, k % CLASSES, u_sb.last_egress[k], limits[k % CLASSES], earliest[k]));
  endtask

  // An aged segment becomes ready between T and T+64 cycles after its first
  // append, whatever the phase of its write against the age check. Sixteen
  // single-word segments, four in each slice with check phases well apart,
  // are written once a round, each round one cycle later in the 64-cycle
  // check period. Over the 64 rounds the delays from acceptance to egress of
  // each segment may then span at most 64 cycles.
  task automatic age_phase_sweep();
    int limit;
    int users [$];
    int producer [16];
    int dest [16];
    int cls [16];
    int segment [16];
    int position;
    longint low [16];
    longint high [16];
    longint delay;
    longint start;
    string what;
    limit = 24;
    users = '{0, 1, 2, 3, 4, 5, 6, 7};
    for (int j = 0; j < 16; j++) begin
      producer[j] = 2 * (j / 4) + j % 2;
      cls[j] = j % 4;
      dest[j] = 16 * (j / 4) + j % 4;
      segment[j] = dest[j] * CLASSES + cls[j];
      low[j] = -1;
      high[j] = -1;
    end
    set_timeouts(limit, limit, limit, limit);
    quiet();
    start = last_edge();
    for (int round = 0; round < AGE_STEP; round++) begin
      what = $sformatf("age phase sweep, round %0d", round);
      while ((last_edge() - start) % AGE_STEP != round)
        edges(1);
      for (int j = 0; j < 16; j++)
        u_prod.push(producer[j], dest[j], cls[j]);
      wait_accepted(users, 50, what);
      for (int j = 0; j < 16; j++)
        wait_segment_empty(segment[j], limit + 2 * AGE_STEP + PICK_MARGIN, what);

      // producer 2s sent classes 0 and 2 of slice s, producer 2s+1 classes 1 and 3
      for (int j = 0; j < 16; j++) begin
        position = u_prod.directed_log[producer[j]].size() - 2 + cls[j] / 2;
        delay = u_sb.last_egress[segment[j]] - u_prod.directed_log[producer[j]][position].accepted;
        if (delay < 5 + limit)
          fail($sformatf("%s: destination %0d class %0d left %0d cycles after acceptance, TIMEOUT %0d", what,
                         dest[j], cls[j], delay, limit));
        if (low[j] < 0 || delay < low[j])
          low[j] = delay;
        if (delay > high[j])
          high[j] = delay;
      end
    end
    for (int j = 0; j < 16; j++)
      if (high[j] - low[j] > AGE_STEP)
        fail($sformatf("age phase sweep: destination %0d class %0d left %0d to %0d cycles after acceptance over %0d write phases, a spread over %0d",
                       dest[j], cls[j], low[j], high[j], AGE_STEP, AGE_STEP));
    $display("age phase sweep: TIMEOUT %0d, delays from acceptance to egress %0d to %0d in slice 0 class 0", limit,
             low[0], high[0]);
  endtask

  // Segments wait with no TIMEOUT for longer than the 17-bit age stamp can
  // count. Their age must not wrap: once TIMEOUT0 is raised, every waiting
  // class-0 segment has aged and leaves at its next check. An age that had
  // wrapped would be a few hundred cycles and wait for the new TIMEOUT of
  // 8000.
  task automatic age_wrap();
    longint stamp_range;
    int all [$];
    longint written;
    longint changed;
    bit waiting;
    string what;
    stamp_range = 131072;
    all = '{0, 1, 2, 3, 4, 5, 6, 7};
    what = "class 0 held past the age stamp's range";
    set_timeouts(0, 0, 0, 0);
    quiet();
    for (int d = 0; d < DESTS; d++)
      u_prod.push(d % PRODUCERS, d, 0);
    wait_accepted(all, 100, what);
    wait_written(all, 100, what);
    written = last_edge();
    edges(stamp_range + 200);
    for (int d = 0; d < DESTS; d++)
      if (u_sb.outstanding_segment[d * CLASSES] != 1)
        fail($sformatf("%s: destination %0d left while TIMEOUT0 was zero", what, d));

    write_reg(REG_TIMEOUT0, 8000);
    changed = last_edge();
    do begin
      edges(1);
      waiting = 0;
      for (int d = 0; d < DESTS; d++)
        if (u_sb.outstanding_segment[d * CLASSES] != 0)
          waiting = 1;
    end while (waiting && last_edge() < changed + 400);
    for (int d = 0; d < DESTS; d++)
      if (u_sb.outstanding_segment[d * CLASSES] != 0)
        fail($sformatf("%s: destination %0d, written by edge %0d, still held %0d cycles after TIMEOUT0 went from 0 to 8000",
                       what, d, written, last_edge() - changed));
  endtask

  task automatic test_segments();
    stream_every_segment();
    for (int p = 0; p < PRODUCERS; p++)
      fill_race(p, (p + 1) % PRODUCERS);
    drain();
    age_every_segment();
    age_phase_sweep();
    drain();
  endtask

  // Over 2^17 cycles, too long for the sign-off runs
  task automatic test_wrap();
    age_wrap();
    drain();
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": cycle_limit = 16000;
      "burst": cycle_limit = 8000;
      "collide": cycle_limit = 40000;
      "starve": cycle_limit = 16000;
      "timeout": cycle_limit = 12000;
      "regs": cycle_limit = 24000;
      "reset": cycle_limit = 40000;
      "fence": cycle_limit = 20000;
      "latency": cycle_limit = 12000;
      "pressure": cycle_limit = 16000;
      "segments": cycle_limit = 40000;
      "wrap": cycle_limit = 140000;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("errors=%d", error_limit));

    rng = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd3;
    u_prod.seed_all(seed);
    u_nic.rng = 64'(seed) * 64'hC2B2_AE3D_27D4_EB4F + 64'd5;
    u_ahb.rng = 64'(seed) * 64'h1656_67B1_9E37_79F9 + 64'd7;
    u_prod.drive_ns = drive_ns;
    u_nic.drive_ns = drive_ns;
    u_ahb.drive_ns = hdrive_ns;
    if (test_name == "regs" || test_name == "reset") begin
      u_nic.set_manual(63);
      u_prod.dest_allowed[63] = 0;
    end

    // Both resets from time zero. In the reset run a message waits at a port
    // for the release.
    rst_n = 0;
    hresetn = 0;
    edges(6);
    judge = 1;
    if (test_name == "reset")
      u_prod.push(below(PRODUCERS), pick_dest(), below(CLASSES));
    edges(14);

    // Released in sequence, not in a fork: Verilator 5.046 with line coverage
    // split this block's fork from its join variable and failed to compile.
    rst_n = 1;
    @(posedge hclk);
    #(hdrive_ns);
    hresetn = 1;
    wait_core_ready();
    if (test_name == "reset") begin
      edges(2);
      for (int p = 0; p < PRODUCERS; p++)
        if (u_prod.directed_log[p].size() != 0 && u_prod.directed_log[p][0].accepted != ready_edge)
          fail($sformatf("message waiting at the release taken at edge %0d, prod_ready high at edge %0d",
                         u_prod.directed_log[p][0].accepted, ready_edge));
    end
    $display("test %s, seed %0d, clk %0.4f ns, ready at edge %0d", test_name, seed, period_ns, ready_edge);

    case (test_name)
      "workload": test_workload();
      "burst": test_burst();
      "collide": test_collide();
      "starve": test_starve();
      "timeout": test_timeout();
      "regs": test_regs();
      "reset": test_reset();
      "fence": test_fence();
      "latency": test_latency();
      "pressure": test_pressure();
      "segments": test_segments();
      "wrap": test_wrap();
      default: ;
    endcase
    finish_run();
  end

endmodule
