// Slice partition: one quarter of the destinations.
// Messages from the broadcast pass the slice input register and wait in the
// intake until the merge takes the oldest eligible one into M, one per cycle,
// and the append writes it to its segment in the class SRAM. Full or aged
// segments are picked, opened on one of two flush streams and read out on fl_*.
module amq_slice
  import amq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // ingress, south edge
  input  logic [7:0]   ing_valid,
  input  logic [511:0] ing_msg,
  output logic [7:0]   ing_pop,

  // flush, north edge
  output logic         fl_valid,
  output logic         fl_stream,
  output logic         fl_first,
  output logic         fl_last,
  output logic [63:0]  fl_data,
  input  logic         fl_credit,

  // configuration and events, north edge
  input  logic [63:0]  cfg_timeout,
  output logic         evt_timeout,
  output logic         evt_overflow,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ENTRIES = PRODUCERS * INTAKE_DEPTH;

  // slice input register
  logic [PRODUCERS-1:0] in_valid;
  logic [PRODUCERS-1:0][MSG_BITS-1:0] in_msg;
  logic credit_return;
  logic [CLASSES-1:0][15:0] timeout;

  // intake
  logic [ENTRIES-1:0] ent_valid;
  logic [ENTRIES-1:0][MSG_BITS-1:0] ent_msg;
  logic [ENTRIES-1:0][5:0] ent_seg;
  logic [ENTRIES-1:0] ent_write;
  logic [PRODUCERS-1:0][5:0] in_seg;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;

  // merge register M
  logic m_valid;
  logic [ENTRIES-1:0] m_sel;
  logic [5:0] m_seg;
  logic [1:0] m_stream;
  logic [1:0] m_class_hit;
  logic [1:0] urgent;

  // segments
  logic [SEGMENTS-1:0] seg_full;
  logic [SEGMENTS-1:0] seg_active;
  logic [SEGMENTS-1:0] seg_first;
  logic [SEGMENTS-1:0] seg_open;
  logic [SEGMENTS-1:0] seg_full_next;
  logic [SEGMENTS-1:0] seg_last_next;
  logic [4:0] m_count;
  logic [SEGMENTS-1:0] seg_aged;
  logic [4:0] pick_length;
  logic [CLASSES-1:0][MSG_BITS-1:0] ram_data;

  // picker and flush
  logic pick_valid;
  logic [5:0] pick_seg;
  logic pick_aged;
  logic stream_free;
  logic credit_held;
  logic [CLASSES-1:0] class_busy;
  logic open_now;
  logic [1:0] opening;
  logic [1:0] stream_open;
  logic [1:0][5:0] stream_seg;
  logic [1:0] unread;
  logic read_valid;
  logic [1:0] read_class;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      credit_return <= 1'b0;
    end else begin
      in_valid <= ing_valid;
      credit_return <= fl_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_msg <= ing_msg;
    timeout <= cfg_timeout;
  end

  amq_slice_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_msg       (in_msg),
    .held         (m_sel),
    .ent_valid    (ent_valid),
    .ent_msg      (ent_msg),
    .ent_seg      (ent_seg),
    .ent_write    (ent_write),
    .in_seg       (in_seg),
    .older        (older)
  );

  amq_slice_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .ent_valid     (ent_valid),
    .ent_seg       (ent_seg),
    .ent_write     (ent_write),
    .in_seg        (in_seg),
    .older         (older),
    .seg_full_next (seg_full_next),
    .seg_last_next (seg_last_next),
    .m_count       (m_count),
    .pick_valid    (pick_valid),
    .pick_seg      (pick_seg),
    .stream_open   (stream_open),
    .stream_seg    (stream_seg),
    .opening       (opening),
    .unread        (unread),
    .m_valid       (m_valid),
    .m_sel         (m_sel),
    .m_seg         (m_seg),
    .m_stream      (m_stream),
    .m_class_hit   (m_class_hit),
    .ing_pop       (ing_pop),
    .urgent        (urgent),
    .evt_overflow  (evt_overflow)
  );

  amq_slice_append u_append (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_valid       (m_valid),
    .m_sel         (m_sel),
    .m_seg         (m_seg),
    .ent_msg       (ent_msg),
    .open_now      (open_now),
    .pick_seg      (pick_seg),
    .read_valid    (read_valid),
    .read_class    (read_class),
    .read_address  (read_address),
    .seg_full      (seg_full),
    .seg_active    (seg_active),
    .seg_first     (seg_first),
    .seg_open      (seg_open),
    .seg_full_next (seg_full_next),
    .seg_last_next (seg_last_next),
    .m_count       (m_count),
    .pick_length   (pick_length),
    .ram_data      (ram_data)
  );

  amq_slice_age u_age (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .seg_active (seg_active),
    .seg_first  (seg_first),
    .seg_open   (seg_open),
    .timeout    (timeout),
    .seg_aged   (seg_aged)
  );

  amq_slice_picker u_picker (
    .clk         (clk),
    .rst_n       (rst_n),
    .seg_full    (seg_full),
    .seg_aged    (seg_aged),
    .class_busy  (class_busy),
    .stream_free (stream_free),
    .credit_held (credit_held),
    .open_now    (open_now),
    .pick_valid  (pick_valid),
    .pick_seg    (pick_seg),
    .pick_aged   (pick_aged)
  );

  amq_slice_flush u_flush (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .pick_seg      (pick_seg),
    .pick_aged     (pick_aged),
    .pick_length   (pick_length),
    .stream_free   (stream_free),
    .credit_held   (credit_held),
    .class_busy    (class_busy),
    .m_valid       (m_valid),
    .m_seg         (m_seg),
    .m_stream      (m_stream),
    .m_class_hit   (m_class_hit),
    .urgent        (urgent),
    .open_now      (open_now),
    .opening       (opening),
    .stream_open   (stream_open),
    .stream_seg    (stream_seg),
    .unread        (unread),
    .read_valid    (read_valid),
    .read_class    (read_class),
    .read_address  (read_address),
    .ram_data      (ram_data),
    .credit_return (credit_return),
    .fl_valid      (fl_valid),
    .fl_stream     (fl_stream),
    .fl_first      (fl_first),
    .fl_last       (fl_last),
    .fl_data       (fl_data),
    .evt_timeout   (evt_timeout)
  );

  // Chains are stitched in the flow. test_mode is not used here, because the
  // top already takes the slice reset from the pin in test mode.
  assign scan_out = '0;

endmodule
