// AHB-Lite register block on hclk: TIMEOUT0 to TIMEOUT3, EVT_PENDING,
// EVT_MASK and IRQ. Zero wait states, the address phase is registered and a
// write takes effect at the edge that ends its data phase.
module amq_regs
  import amq_pkg::*;
(
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  // AHB-Lite
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic [31:0]       hrdata,
  output logic              hreadyout,
  output logic              hresp,
  output logic              irq,

  // events recorded by the crossings
  input  logic [EVENTS-1:0] recorded,

  // timeouts to the crossing
  output logic [63:0]       timeout_value,
  output logic              timeout_write
);

  localparam logic [2:0] INDEX_PENDING = 3'd4;
  localparam logic [2:0] INDEX_MASK = 3'd5;
  localparam logic [2:0] INDEX_IRQ = 3'd6;

  logic              data_phase;
  logic              data_write;
  logic [2:0]        data_index;
  logic              write_enable;
  logic [CLASSES-1:0] write_timeout;
  logic              write_pending;
  logic              write_mask;
  logic              write_irq;
  logic [EVENTS-1:0] pending;
  logic [EVENTS-1:0] mask;
  logic [EVENTS-1:0] enabled_event;
  logic [EVENTS-1:0] clear;
  logic [31:0]       read_value;

  // address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_index <= '0;
    end else begin
      data_phase <= hsel && htrans[1] && hready;
      if (hsel && htrans[1] && hready) begin
        data_write <= hwrite;
        data_index <= haddr[4:2];
      end
    end
  end

  // write decode
  assign write_enable = data_phase && data_write;
  assign write_pending = write_enable && data_index == INDEX_PENDING;
  assign write_mask = write_enable && data_index == INDEX_MASK;
  assign write_irq = write_enable && data_index == INDEX_IRQ;

  // TIMEOUT registers
  for (genvar c = 0; c < CLASSES; c++) begin : g_timeout
    logic        timeout_clk;
    logic [15:0] timeout;

    assign write_timeout[c] = write_enable && data_index == 3'(c);

    amq_clock_gate u_gate (
      .clk         (hclk),
      .enable      (write_timeout[c] || !hresetn),
      .test_enable (scan_en),
      .gated_clk   (timeout_clk)
    );

    always_ff @(posedge timeout_clk) begin
      if (!hresetn) begin
        timeout <= TIMEOUT_RESET;
      end else begin
        timeout <= hwdata[15:0];
      end
    end

    assign timeout_value[16*c +: 16] = timeout;
  end

  assign timeout_write = |write_timeout;

  // Events, pending bits and the interrupt. An enabled event recorded at the
  // edge of a clear or an acknowledge wins over it.
  assign enabled_event = recorded & mask;
  assign clear = write_pending ? hwdata[EVENTS-1:0] : '0;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mask <= '0;
      pending <= '0;
      irq <= 1'b0;
    end else begin
      if (write_mask) begin
        mask <= hwdata[EVENTS-1:0];
      end
      pending <= enabled_event | (pending & ~clear);
      irq <= (|enabled_event) || (irq && !(write_irq && hwdata[0]));
    end
  end

  // read data from the registered address phase
  always_comb begin
    read_value = '0;
    case (data_index)
      3'd0: read_value[15:0] = timeout_value[15:0];
      3'd1: read_value[15:0] = timeout_value[31:16];
      3'd2: read_value[15:0] = timeout_value[47:32];
      3'd3: read_value[15:0] = timeout_value[63:48];
      INDEX_PENDING: read_value[EVENTS-1:0] = pending;
      INDEX_MASK: read_value[EVENTS-1:0] = mask;
      INDEX_IRQ: read_value[0] = irq;
      default: read_value = '0;
    endcase
  end

  assign hrdata = (data_phase && !data_write) ? read_value : '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

endmodule
