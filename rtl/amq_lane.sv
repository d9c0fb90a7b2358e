// Staging and egress lane of one slice, with the transmit credits of its 16
// destinations. Flush words are written into eight slots of 16 words, and
// each flush stream takes the lowest free slot at its first word. A slot joins
// the send queue when its last word is in. The head slot is sent one word per
// cycle while its destination holds a credit, and its slot goes back to the
// slice on fl_credit once the last word has been read.
module amq_lane
  import amq_pkg::*;
(
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // flush stream of the slice
  input  logic                   fl_valid,
  input  logic                   fl_stream,
  input  logic                   fl_first,
  input  logic                   fl_last,
  input  logic [MSG_BITS-1:0]    fl_data,
  output logic                   fl_credit,

  // credit return for this lane, already registered
  input  logic                   credit_valid,
  input  logic [3:0]             credit_dest,
  input  logic [4:0]             credit_count,
  output logic                   credit_overflow,

  // egress
  output logic                   read_valid,
  output logic [7:0]             egress_header,
  output logic [MSG_BITS-1:0]    egress_data
);

  localparam int SLOT_BITS = $clog2(STAGE_SLOTS);
  localparam int WORD_BITS = $clog2(SEGMENT_WORDS);
  localparam int DEST_BITS = $clog2(LOCAL_DESTS);

  // flush input register
  logic                flush_valid;
  logic                flush_stream;
  logic                flush_first;
  logic                flush_last;
  logic [MSG_BITS-1:0] flush_data;
  logic                flush_clk;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flush_valid <= 1'b0;
      flush_stream <= 1'b0;
      flush_first <= 1'b0;
      flush_last <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
      flush_stream <= fl_stream;
      flush_first <= fl_first;
      flush_last <= fl_last;
    end
  end

  amq_clock_gate u_flush_gate (
    .clk         (clk),
    .enable      (fl_valid),
    .test_enable (scan_en),
    .gated_clk   (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    flush_data <= fl_data;
  end

  // slot allocation
  logic [STAGE_SLOTS-1:0] free_slot;
  logic [SLOT_BITS-1:0]   alloc_slot;
  logic [SLOT_BITS-1:0]   stream_slot [2];
  logic [WORD_BITS-1:0]   stream_word [2];
  logic [SLOT_BITS-1:0]   write_slot;
  logic [WORD_BITS-1:0]   write_word;
  logic [DEST_BITS-1:0]   slot_dest [STAGE_SLOTS];
  logic [WORD_BITS-1:0]   slot_end [STAGE_SLOTS];

  always_comb begin
    alloc_slot = '0;
    for (int k = STAGE_SLOTS - 1; k >= 0; k--) begin
      if (free_slot[k]) begin
        alloc_slot = SLOT_BITS'(k);
      end
    end
  end

  assign write_slot = flush_first ? alloc_slot : stream_slot[flush_stream];
  assign write_word = flush_first ? '0 : stream_word[flush_stream];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stream_slot[0] <= '0;
      stream_slot[1] <= '0;
      stream_word[0] <= '0;
      stream_word[1] <= '0;
    end else if (flush_valid) begin
      stream_slot[flush_stream] <= write_slot;
      stream_word[flush_stream] <= write_word + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_valid && flush_first) begin
      slot_dest[alloc_slot] <= flush_data[DEST_MSB-2 -: DEST_BITS];
    end
    if (flush_valid && flush_last) begin
      slot_end[write_slot] <= write_word;
    end
  end

  // staging register file
  logic                    send;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [WORD_BITS-1:0]    head_word;
  logic [MSG_BITS-1:0]     read_data;

  amq_stage_ram u_stage_ram (
    .clk           (clk),
    .write         (flush_valid),
    .write_address ({write_slot, write_word}),
    .write_data    (flush_data),
    .read          (send),
    .read_address  ({head_slot, head_word}),
    .read_data     (read_data)
  );

  // send queue of complete slots
  logic [SLOT_BITS-1:0] order_slot [STAGE_SLOTS];
  logic [SLOT_BITS-1:0] order_head;
  logic [SLOT_BITS-1:0] order_tail;
  logic [SLOT_BITS:0]   order_count;
  logic                 push;
  logic                 pop;

  assign push = flush_valid && flush_last;

  always_ff @(posedge clk) begin
    if (push) begin
      order_slot[order_tail] <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      order_head <= order_head + SLOT_BITS'(pop);
      order_tail <= order_tail + SLOT_BITS'(push);
      order_count <= order_count + (SLOT_BITS + 1)'(push) - (SLOT_BITS + 1)'(pop);
    end
  end

  // Head slot. Its destination is kept one-hot, and each counter has a
  // nonzero flag of its own, so that the credit check and debit stay short
  // enough for back-to-back words to one destination.
  logic                   head_valid;
  logic [LOCAL_DESTS-1:0] head_select;
  logic [WORD_BITS-1:0]   head_end;
  logic                   head_done;
  logic                   next_slot_ready;
  logic [SLOT_BITS-1:0]   next_slot;
  logic [LOCAL_DESTS-1:0] credit_nonzero;

  assign send = head_valid && (head_select & credit_nonzero) != '0;
  assign head_done = send && head_word == head_end;
  assign next_slot_ready = order_count != '0;
  assign pop = (!head_valid || head_done) && next_slot_ready;
  assign next_slot = order_slot[order_head];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      head_slot <= '0;
      head_select <= '0;
      head_end <= '0;
      head_word <= '0;
    end else if (pop) begin
      head_valid <= 1'b1;
      head_slot <= next_slot;
      head_select <= LOCAL_DESTS'(1) << slot_dest[next_slot];
      head_end <= slot_end[next_slot];
      head_word <= '0;
    end else begin
      head_valid <= head_valid && !head_done;
      head_word <= head_word + WORD_BITS'(send);
    end
  end

  // free slots and slot return
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_slot <= '1;
      fl_credit <= 1'b0;
    end else begin
      for (int k = 0; k < STAGE_SLOTS; k++) begin
        if (head_done && head_slot == SLOT_BITS'(k)) begin
          free_slot[k] <= 1'b1;
        end else if (flush_valid && flush_first && alloc_slot == SLOT_BITS'(k)) begin
          free_slot[k] <= 1'b0;
        end
      end
      fl_credit <= head_done;
    end
  end

  // Transmit credits. A return and a debit on one counter in one cycle both
  // apply, and the sum saturates at 255 with an overflow event. Both results
  // are formed from the return alone and the late debit picks one.
  logic [CREDIT_BITS-1:0] credit [LOCAL_DESTS];
  logic [CREDIT_BITS:0]   credit_plus [LOCAL_DESTS];
  logic [CREDIT_BITS-1:0] credit_keep [LOCAL_DESTS];
  logic [CREDIT_BITS-1:0] credit_debit [LOCAL_DESTS];
  logic [LOCAL_DESTS-1:0] saturate_keep;
  logic [LOCAL_DESTS-1:0] saturate_debit;
  logic [LOCAL_DESTS-1:0] nonzero_keep;
  logic [LOCAL_DESTS-1:0] nonzero_debit;
  logic [LOCAL_DESTS-1:0] debit;
  logic                   returned_to_head;
  logic                   saturate;

  localparam logic [CREDIT_BITS:0] CREDIT_TOP = {1'b0, {CREDIT_BITS{1'b1}}};

  always_comb begin
    for (int d = 0; d < LOCAL_DESTS; d++) begin
      credit_plus[d] = {1'b0, credit[d]};
      if (credit_valid && credit_dest == DEST_BITS'(d)) begin
        credit_plus[d] = credit_plus[d] + (CREDIT_BITS + 1)'(credit_count);
      end
      saturate_keep[d] = credit_plus[d] > CREDIT_TOP;
      saturate_debit[d] = credit_plus[d] > CREDIT_TOP + 1'b1;
      nonzero_keep[d] = credit_plus[d] != '0;
      nonzero_debit[d] = credit_plus[d] > (CREDIT_BITS + 1)'(1);
      credit_keep[d] = saturate_keep[d] ? '1 : credit_plus[d][CREDIT_BITS-1:0];
      credit_debit[d] = saturate_debit[d] ? '1 : credit_plus[d][CREDIT_BITS-1:0] - 1'b1;
    end
  end

  assign debit = send ? head_select : '0;

  // Only the counter of the return can pass 255, so the event needs the
  // debit of that one counter and nothing else late.
  assign returned_to_head = credit_valid && head_select[credit_dest];
  assign saturate = saturate_debit != '0 || (saturate_keep != '0 && !(send && returned_to_head));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int d = 0; d < LOCAL_DESTS; d++) begin
        credit[d] <= '0;
      end
      credit_nonzero <= '0;
      credit_overflow <= 1'b0;
    end else begin
      for (int d = 0; d < LOCAL_DESTS; d++) begin
        credit[d] <= debit[d] ? credit_debit[d] : credit_keep[d];
      end
      credit_nonzero <= (debit & nonzero_debit) | (~debit & nonzero_keep);
      credit_overflow <= saturate;
    end
  end

  // read stage, beside the register file output
  logic                 read_first;
  logic                 read_last;
  logic [WORD_BITS:0]   read_length;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_length <= '0;
    end else begin
      read_valid <= send;
      read_first <= head_word == '0;
      read_last <= head_word == head_end;
      read_length <= (WORD_BITS + 1)'(head_end) + 1'b1;
    end
  end

  // egress register
  logic                 egress_clk;
  logic                 egress_valid;
  logic                 egress_first;
  logic                 egress_last;
  logic [WORD_BITS:0]   egress_length;

  // The whole header is cleared with the valid bit, by the port reset, so that a
  // lane byte with its valid bit low is zero in every cycle, reset included.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      egress_valid <= 1'b0;
      egress_first <= 1'b0;
      egress_last <= 1'b0;
      egress_length <= '0;
    end else begin
      egress_valid <= read_valid;
      egress_first <= read_valid && read_first;
      egress_last <= read_valid && read_last;
      egress_length <= read_valid ? read_length : '0;
    end
  end

  amq_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    egress_data <= read_data;
  end

  assign egress_header = {egress_valid, egress_first, egress_last, egress_length};

endmodule
