// -----------------------------------------------------------------------------
// cxlha_reset_sync.sv : reset pin synchronizer with test bypass
// -----------------------------------------------------------------------------

module cxlha_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic stable;

  // The pin clears both stages directly, so the domain enters reset as soon as
  // the pin falls. Release still passes both stages and takes two edges.
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  assign rst_n_out = test_mode ? rst_n_pin : stable;

endmodule
