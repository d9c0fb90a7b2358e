// AHB-Lite master and irq monitor
`timescale 1ns/1ps

module amq_ahb_master
  import amq_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        judge,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic        irq
);

  real drive_ns = 0.25;
  logic [63:0] rng = 64'd11;

  // hclk edge count and irq as sampled at each edge
  longint edge_count = 0;
  logic irq_ring [1024];
  longint irq_rise = -1;
  realtime irq_rise_time = 0;
  logic irq_last = 0;

  // data phase of a taken read
  bit read_phase = 0;
  logic reset_last = 0;

  // first edge that samples hresetn high after it was low
  longint release_edge = -1;

  // An access is one address phase. Kinds other than TAKEN present a
  // transfer that the slave must ignore.
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [31:0] data;
    kind_e       kind;
    logic [2:0]  size;
  } access_t;
  access_t accesses [$];
  logic [31:0] read_data [$];
  longint data_edge [$];
  longint address_edge [$];

  function automatic int unsigned draw();
    rng = next_random(rng);
    return random_bits(rng);
  endfunction

  function automatic void add(logic [11:0] addr, bit write, logic [31:0] data, kind_e kind = TAKEN,
                              logic [2:0] size = 3'd2);
    accesses.push_back('{addr: addr, write: write, data: data, kind: kind, size: size});
  endfunction

  function automatic logic sampled_irq(longint at);
    return irq_ring[at % 1024];
  endfunction

  task automatic idle_bus();
    hsel = draw() % 2;
    haddr = 12'(draw());
    htrans = 2'b00;
    hwrite = draw() % 2;
    hsize = 3'd2;
    hready = 1'b1;
  endtask

  // Runs the queued accesses back to back, the address phase of each in the
  // data phase of the one before. Results land in read_data and data_edge.
  // With 'now' set, the caller is already in the drive window of an hclk
  // cycle and the first address phase is driven in that cycle.
  task automatic run(bit now = 0);
    int count;
    access_t previous;
    bit have_previous;
    count = accesses.size();
    read_data.delete();
    data_edge.delete();
    address_edge.delete();
    have_previous = 0;
    if (!now)
      @(posedge hclk);
    for (int k = 0; k <= count; k++) begin
      if (k > 0 || !now)
        #(drive_ns);
      if (have_previous && previous.write && previous.kind == TAKEN)
        hwdata = previous.data;
      else
        hwdata = draw();
      if (k < count) begin
        access_t a;
        a = accesses[k];
        hsel = a.kind != NOT_SELECTED;
        haddr = a.addr;
        htrans = (a.kind == IDLE_TRANS) ? 2'b00 : (a.kind == BUSY_TRANS) ? 2'b01 : 2'b10;
        hwrite = a.write;
        hsize = a.size;
        hready = a.kind != NOT_READY;
      end else
        idle_bus();
      @(posedge hclk);
      if (k < count)
        address_edge.push_back(edge_count);
      if (have_previous) begin
        read_data.push_back(hrdata);
        data_edge.push_back(edge_count);
      end
      if (k < count) begin
        previous = accesses[k];
        have_previous = 1;
      end
    end
    accesses.delete();
  endtask

  task automatic write(logic [11:0] addr, logic [31:0] data);
    add(addr, 1, data);
    run();
  endtask

  task automatic read(logic [11:0] addr, output logic [31:0] data);
    add(addr, 0, '0);
    run();
    data = read_data[0];
  endtask

  task automatic check(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("hclk edge %0d: %s: read %h from 0x%03h, expected %h", data_edge[0], what, data,
                     addr, expected));
  endtask

  initial begin
    for (int k = 0; k < 1024; k++)
      irq_ring[k] = 0;
    hwdata = '0;
    idle_bus();
  end

  always @(posedge hclk) begin
    irq_ring[edge_count % 1024] = irq;
    if (judge) begin
      if (irq === 1'b1 && irq_last !== 1'b1) begin
        irq_rise = edge_count;
        irq_rise_time = $realtime;
      end
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hclk edge %0d: hreadyout %b hresp %b", edge_count, hreadyout, hresp));
      if (!read_phase && hrdata !== 32'h0)
        fail($sformatf("hclk edge %0d: hrdata %h outside the data phase of a read", edge_count, hrdata));
    end
    if (hresetn === 1'b1 && reset_last !== 1'b1)
      release_edge = edge_count;
    read_phase = hsel && htrans[1] && hready && !hwrite && hresetn === 1'b1;
    reset_last = hresetn;
    irq_last = irq;
    edge_count <= edge_count + 1;
  end

endmodule
