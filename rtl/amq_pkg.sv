// Jinjali-AMQ sizes and reset values
package amq_pkg;

  // sizing, accepted range 2 to 4
  localparam int INTAKE_DEPTH = 4;

  // message fields
  localparam int PRODUCERS = 8;
  localparam int SLICES = 4;
  localparam int MSG_BITS = 64;
  localparam int DEST_MSB = 63;
  localparam int CLASS_MSB = 57;

  // segments of one slice
  localparam int LOCAL_DESTS = 16;
  localparam int CLASSES = 4;
  localparam int SEGMENTS = LOCAL_DESTS * CLASSES;
  localparam int SEGMENT_WORDS = 16;

  // staging
  localparam int STAGE_SLOTS = 8;

  // transmit credits
  localparam int CREDIT_BITS = 8;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // registers
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam int EVENTS = 9;

endpackage
