// Intake entries of a slice, INTAKE_DEPTH per producer.
// A message from the slice input register goes to the lowest free entry of its
// producer, and arrival order between entries is kept as one bit per pair. An
// entry is freed at the edge where its message, held by the merge register, is
// written to the segment SRAM.
module amq_slice_intake
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [PRODUCERS-1:0]                       in_valid,
  input  logic [PRODUCERS-1:0][MSG_BITS-1:0]         in_msg,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0]          held,

  output logic [PRODUCERS*INTAKE_DEPTH-1:0]          ent_valid,
  output logic [PRODUCERS*INTAKE_DEPTH-1:0][MSG_BITS-1:0] ent_msg,
  output logic [PRODUCERS*INTAKE_DEPTH-1:0][5:0]     ent_seg,
  output logic [PRODUCERS*INTAKE_DEPTH-1:0]          ent_write,
  output logic [PRODUCERS-1:0][5:0]                  in_seg,
  output logic [PRODUCERS*INTAKE_DEPTH-1:0][PRODUCERS*INTAKE_DEPTH-1:0] older
);

  localparam int DEPTH = INTAKE_DEPTH;
  localparam int ENTRIES = PRODUCERS * INTAKE_DEPTH;

  logic [ENTRIES-1:0] write;

  assign ent_write = write;

  // segment {class, local destination} of each message
  for (genvar p = 0; p < PRODUCERS; p++) begin : g_in_seg
    assign in_seg[p] = {in_msg[p][CLASS_MSB -: 2], in_msg[p][DEST_MSB - 2 -: 4]};
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_ent_seg
    assign ent_seg[e] = {ent_msg[e][CLASS_MSB -: 2], ent_msg[e][DEST_MSB - 2 -: 4]};
  end

  // lowest free entry of each producer
  always_comb begin
    write = '0;
    for (int p = 0; p < PRODUCERS; p++) begin
      logic found;
      found = 1'b0;
      for (int k = 0; k < DEPTH; k++) begin
        if (!found && !ent_valid[p * DEPTH + k]) begin
          write[p * DEPTH + k] = in_valid[p];
          found = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ent_valid <= '0;
    end else begin
      ent_valid <= (ent_valid & ~held) | write;
    end
  end

  // entry data, one clock gate per entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic entry_clk;
    logic [MSG_BITS-1:0] data;

    amq_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_msg[e / DEPTH];
    end

    assign ent_msg[e] = data;
  end

  // Arrival order. first_in is set when entry a came before entry b (a < b).
  // Entries written at one edge are ordered by producer number, and a lower
  // index always belongs to a lower or the same producer.
  for (genvar a = 0; a < ENTRIES; a++) begin : g_row
    assign older[a][a] = 1'b0;
    for (genvar b = a + 1; b < ENTRIES; b++) begin : g_pair
      logic first_in;

      always_ff @(posedge clk) begin
        first_in <= write[b] | (first_in & ~write[a]);
      end

      assign older[b][a] = first_in;
      assign older[a][b] = ~first_in;
    end
  end

endmodule
