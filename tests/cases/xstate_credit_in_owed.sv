// -----------------------------------------------------------------------------
// xstate_credit_in_owed.sv : credit return with its count left unreset
// -----------------------------------------------------------------------------

module cxlha_credit_in #(
  parameter int INITIAL = 8,
  localparam int OWED_BITS = $clog2(INITIAL + 1)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic enable,
  input  logic free,
  output logic crd_rtn
);

  // Credits owed to the sender, all of them after reset
  logic [OWED_BITS-1:0] owed;
  logic                 give;

  assign give = init_done && enable && (owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_rtn <= 1'b0;
    end else begin
      if (free && !give) begin
        owed <= owed + 1'b1;
      end else if (give && !free) begin
        owed <= owed - 1'b1;
      end
      crd_rtn <= give;
    end
  end

  // ---------------------------------------------------------------- checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(free && !give && owed == OWED_BITS'(INITIAL)));
    end
  end

endmodule
