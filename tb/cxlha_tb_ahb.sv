// -----------------------------------------------------------------------------
// cxlha_tb_ahb.sv : AHB-Lite master on hclk
// -----------------------------------------------------------------------------

module cxlha_tb_ahb
  import cxlha_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,

  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // Longest data phase allowed by the specification, and a bound for the
  // first access after hrst_n, which also waits for the old acknowledge.
  int unsigned data_phase_max = 12;

  // A master on the same reset goes IDLE, with HWDATA 0, as hrst_n falls at
  // the pin. Left off, the master idles at the next falling edge and still
  // drives the data of a transfer whose address phase was taken.
  bit          reset_at_pin = 0;

  // Edges of the last transfer, counted in rising hclk edges
  longint      edges        = 0;
  longint      address_edge = -1;
  longint      end_edge     = -1;
  int unsigned end_waits    = 0;

  always @(posedge hclk)
    edges++;

  // ---------------------------------------------------------------- bus idle
  // The master drives and looks at the bus on the falling edge of hclk: what
  // it sees there is what the slave samples at the next rising edge.
  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
  endtask

  // ---------------------------------------------------------------- one transfer
  // Address phase from the next falling edge, data phase until hreadyout.
  // Returns with error set for an ERROR response and aborted set when hrst_n
  // cut it.
  task automatic transfer(input  bit          write,
                          input  logic [11:0] addr,
                          input  logic [31:0] wdata,
                          input  logic [2:0]  size,
                          output logic [31:0] rdata,
                          output bit          error,
                          output bit          aborted);
    int unsigned waits;
    rdata        = '0;
    error        = 0;
    aborted      = 0;
    address_edge = -1;
    end_edge     = -1;
    end_waits    = 0;

    // address phase
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = addr;
    htrans = TRANS_NONSEQ;
    hwrite = write;
    hsize  = size;
    while (!hready && hrst_n)
      @(negedge hclk);
    if (!hrst_n) begin
      drive_idle();
      aborted = 1;
      return;
    end
    address_edge = edges + 1;

    // data phase
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    if (reset_at_pin && !hrst_n) begin
      hwdata  = '0;
      aborted = 1;
      return;
    end
    if (write)
      hwdata = wdata;
    waits = 0;
    while (hrst_n && !hreadyout) begin
      if (hresp) begin
        // first cycle of the two-cycle ERROR response
        @(negedge hclk);
        if (!(hresp && hreadyout) && hrst_n)
          fail("ahb", $sformatf("ERROR response to %h is not the two-cycle form", addr));
        error = 1;
        break;
      end
      waits++;
      if (waits > data_phase_max + 1) begin
        fail("ahb", $sformatf("data phase of %s %h longer than %0d hclk cycles",
                              write ? "write" : "read", addr, data_phase_max));
        break;
      end
      @(negedge hclk);
    end
    if (!hrst_n) begin
      drive_idle();
      aborted = 1;
      return;
    end
    if (!error && hresp)
      fail("ahb", $sformatf("ERROR response to %h without its first cycle", addr));
    rdata     = hrdata;
    end_edge  = edges + 1;
    end_waits = waits;
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output bit error,
                      input logic [2:0] size = 3'd2);
    bit aborted;
    transfer(1'b0, addr, '0, size, data, error, aborted);
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data, output bit error,
                       input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit          aborted;
    transfer(1'b1, addr, data, size, unused, error, aborted);
  endtask

  // ---------------------------------------------------------------- idle and busy probes
  // IDLE and BUSY transfers, and a NONSEQ without hsel, must see a zero-wait OKAY.
  task automatic probe_idle();
    logic [1:0] kinds [3] = '{TRANS_IDLE, TRANS_BUSY, TRANS_NONSEQ};
    for (int k = 0; k < 3; k++) begin
      @(negedge hclk);
      hsel   = (kinds[k] != TRANS_NONSEQ);
      haddr  = 12'h004;
      htrans = kinds[k];
      hwrite = 1'b1;
      hsize  = 3'd2;
      @(negedge hclk);
      drive_idle();
      hwdata = 32'h0;
      if (!hreadyout || hresp)
        fail("ahb", $sformatf("transfer type %b (hsel %0d) not answered with a zero-wait OKAY",
                              kinds[k], kinds[k] != TRANS_NONSEQ));
    end
  endtask

  // ---------------------------------------------------------------- reset release
  // Returns just after the first rising edge that samples hrst_n high, so that
  // the next transfer's address phase is sampled two edges later, at the first
  // edge that the bridge takes after its reset.
  task automatic wait_release();
    do
      @(posedge hclk);
    while (!hrst_n);
    @(negedge hclk);
  endtask

  always @(negedge hclk)
    if (!hrst_n)
      drive_idle();

  always @(negedge hrst_n)
    if (reset_at_pin) begin
      drive_idle();
      hwdata = '0;
    end

  initial begin
    hsel      = 1'b0;
    haddr     = '0;
    htrans    = TRANS_IDLE;
    hwrite    = 1'b0;
    hsize     = 3'd2;
    hwdata    = '0;
  end

endmodule
