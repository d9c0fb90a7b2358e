// Testbench types, message identity and error reporting
`timescale 1ns/1ps

package amq_tb_pkg;

  // message fields seen by the testbench
  localparam int PRODUCERS = 8;
  localparam int LANES = 4;
  localparam int DESTS = 64;
  localparam int CLASSES = 4;
  localparam int SEGMENTS = DESTS * CLASSES;
  localparam int STREAMS = PRODUCERS * SEGMENTS;

  // register map
  localparam logic [11:0] REG_TIMEOUT0 = 12'h000;
  localparam logic [11:0] REG_PENDING = 12'h010;
  localparam logic [11:0] REG_MASK = 12'h014;
  localparam logic [11:0] REG_IRQ = 12'h018;
  localparam logic [31:0] TIMEOUT_RESET = 32'h0000_0400;

  // event bits
  localparam int EVT_TIMEOUT = 0;
  localparam int EVT_OVERFLOW = 4;
  localparam int EVT_CREDIT = 8;

  // kinds of AHB address phase, all but TAKEN to be ignored
  typedef enum int {TAKEN, NOT_SELECTED, IDLE_TRANS, BUSY_TRANS, NOT_READY} kind_e;

  typedef struct {
    logic [63:0] msg;
    longint      accepted;
  } entry_t;

  // error count of the whole run
  int errors = 0;
  int error_limit = 40;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s", what);
    if (errors >= error_limit) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // The payload carries the producer, a sequence number and check bits over
  // the whole word, so that a corrupted word is told apart from a misplaced one.
  function automatic logic [20:0] check_bits(logic [63:21] upper);
    logic [63:0] h;
    h = {21'd0, upper} * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    return h[63:43];
  endfunction

  function automatic logic [63:0] make_message(int producer, int seq, logic [5:0] dest,
                                               logic [7:0] handler, logic [1:0] reserved);
    logic [63:0] m;
    m[63:58] = dest;
    m[57:50] = handler;
    m[49:48] = reserved;
    m[47:45] = 3'(producer);
    m[44:21] = 24'(seq);
    m[20:0] = check_bits(m[63:21]);
    return m;
  endfunction

  function automatic bit message_intact(logic [63:0] m);
    return m[20:0] == check_bits(m[63:21]);
  endfunction

  function automatic int message_producer(logic [63:0] m);
    return int'(m[47:45]);
  endfunction

  function automatic int message_seq(logic [63:0] m);
    return int'(m[44:21]);
  endfunction

  function automatic int message_dest(logic [63:0] m);
    return int'(m[63:58]);
  endfunction

  function automatic int message_class(logic [63:0] m);
    return int'(m[57:56]);
  endfunction

  // segment number across the design, {destination, class}
  function automatic int message_segment(logic [63:0] m);
    return int'(m[63:58]) * CLASSES + int'(m[57:56]);
  endfunction

  function automatic int message_stream(logic [63:0] m);
    return message_producer(m) * SEGMENTS + message_segment(m);
  endfunction

  function automatic string describe(logic [63:0] m);
    return $sformatf("producer %0d seq %0d dest %0d class %0d (%h)", message_producer(m),
                     message_seq(m), message_dest(m), message_class(m), m);
  endfunction

  // xorshift64* step, one state per user
  function automatic logic [63:0] next_random(logic [63:0] state);
    logic [63:0] s;
    s = (state == 0) ? 64'h2545_F491_4F6C_DD1D : state;
    s = s ^ (s >> 12);
    s = s ^ (s << 25);
    s = s ^ (s >> 27);
    return s;
  endfunction

  function automatic logic [31:0] random_bits(logic [63:0] state);
    logic [63:0] m;
    m = state * 64'h2545_F491_4F6C_DD1D;
    return m[63:32];
  endfunction

endpackage
