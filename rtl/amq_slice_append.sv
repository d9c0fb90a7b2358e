// Count table and the four segment SRAMs of a slice.
// In each cycle M holds a message, its segment count is read, the message is
// written to the class SRAM at {local destination, count[3:0]} and count + 1 is
// written back, so appends to one segment run at one per cycle. The flush reads
// an SRAM only in a cycle in which the append does not write it.
module amq_slice_append
  import amq_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // merge register M
  input  logic                                       m_valid,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0]          m_sel,
  input  logic [5:0]                                 m_seg,
  input  logic [PRODUCERS*INTAKE_DEPTH-1:0][MSG_BITS-1:0] ent_msg,

  // flush
  input  logic                                       open_now,
  input  logic [5:0]                                 pick_seg,
  input  logic                                       read_valid,
  input  logic [1:0]                                 read_class,
  input  logic [7:0]                                 read_address,

  // segment status
  output logic [SEGMENTS-1:0]                        seg_full,
  output logic [SEGMENTS-1:0]                        seg_active,
  output logic [SEGMENTS-1:0]                        seg_first,
  output logic [SEGMENTS-1:0]                        seg_open,
  output logic [SEGMENTS-1:0]                        seg_full_next,
  output logic [SEGMENTS-1:0]                        seg_last_next,
  output logic [4:0]                                 m_count,
  output logic [4:0]                                 pick_length,

  output logic [CLASSES-1:0][MSG_BITS-1:0]           ram_data
);

  localparam int ENTRIES = PRODUCERS * INTAKE_DEPTH;

  logic [SEGMENTS-1:0][4:0] count;
  logic [SEGMENTS-1:0] append;
  logic [MSG_BITS-1:0] write_data;
  logic [CLASSES-1:0] ram_enable;
  logic [CLASSES-1:0] ram_write;
  logic [CLASSES-1:0][7:0] ram_address;

  // count table
  for (genvar s = 0; s < SEGMENTS; s++) begin : g_count
    logic [4:0] value;

    assign value = count[s];
    assign append[s] = m_valid & (m_seg == 6'(s));
    assign seg_open[s] = open_now & (pick_seg == 6'(s));
    assign seg_full[s] = value[4];
    assign seg_active[s] = |value;
    assign seg_first[s] = append[s] & ~|value;
    assign seg_full_next[s] = ~seg_open[s] & (value[4] | (append[s] & (value == 5'd15)));
    assign seg_last_next[s] = ~seg_open[s] & (append[s] ? (value == 5'd14) : (value == 5'd15));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      for (int s = 0; s < SEGMENTS; s++) begin
        if (seg_open[s]) begin
          count[s] <= '0;
        end else if (append[s]) begin
          count[s] <= count[s] + 5'd1;
        end
      end
    end
  end

  assign m_count = count[m_seg];
  assign pick_length = count[pick_seg];

  // message held by M
  always_comb begin
    write_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      write_data = write_data | ({MSG_BITS{m_sel[e]}} & ent_msg[e]);
    end
  end

  // SRAM ports: the append has each SRAM first
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      ram_write[c] = m_valid & (m_seg[5:4] == 2'(c));
      ram_enable[c] = ram_write[c] | (read_valid & (read_class == 2'(c)));
      ram_address[c] = ram_write[c] ? {m_seg[3:0], m_count[3:0]} : read_address;
    end
  end

  amq_seg_ram u_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data (write_data),
    .read_data  (ram_data[0])
  );

  amq_seg_ram u_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data (write_data),
    .read_data  (ram_data[1])
  );

  amq_seg_ram u_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write[2]),
    .address    (ram_address[2]),
    .write_data (write_data),
    .read_data  (ram_data[2])
  );

  amq_seg_ram u_ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write[3]),
    .address    (ram_address[3]),
    .write_data (write_data),
    .read_data  (ram_data[3])
  );

endmodule
