// -----------------------------------------------------------------------------
// cxlha_ahb_bridge.sv : AHB-Lite slave and hclk side of the register handshake
// -----------------------------------------------------------------------------

module cxlha_ahb_bridge (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        hrst_pin_n,

  // ---------------------------------------------------------------- AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // ---------------------------------------------------------------- register handshake
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [9:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        regs_ack,
  input  logic [31:0] regs_rdata,
  input  logic        regs_error,
  input  logic        clk_in_reset
);

  // ---------------------------------------------------------------- crossings
  logic ack_sync;
  logic clk_reset_sync;

  // Both reset high, so that after hrst_n no access is issued or ended with
  // ERROR before the clk side's real levels have come through.
  cxlha_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (regs_ack),
    .q     (ack_sync)
  );

  cxlha_sync #(
    .RESET_VALUE (1'b1)
  ) u_clk_reset_sync (
    .clk   (hclk),
    .rst_n (hrst_n),
    .d     (clk_in_reset),
    .q     (clk_reset_sync)
  );

  // The clk side can still act on a request dropped by hrst_n for up to two
  // clk cycles, which the first acknowledge sample after reset may not show.
  // A second low sample is therefore required before the first issue.
  logic ack_settled;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ack_settled <= 1'b0;
    end else if (!ack_sync) begin
      ack_settled <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- data phase state
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_ISSUE,
    PHASE_WAIT,
    PHASE_ERROR,
    PHASE_LAST
  } phase_t;

  phase_t     phase;
  logic       last_error;
  logic       take;
  logic       size_ok;
  logic       issue_ready;
  logic [9:0] access_addr;
  logic       access_write;

  assign take        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign size_ok     = (ahb_hsize == 3'd2);
  assign issue_ready = ack_settled && !ack_sync;

  // ---------------------------------------------------------------- takes in reset
  // The synchronized reset ends two edges after the pin rises, while a master
  // may start an access at the first edge with the pin high. An address phase
  // taken in reset is therefore kept for two more edges of reset. An access
  // taken before the reset is dropped at once, since its master has left it.
  logic [1:0] reset_take;
  logic       hold_take;

  // The pin clears the record, so that it holds only takes of the release
  // window (pin high, synchronized reset still low). Without the clear it
  // started at power-up with any value, and the bridge could answer during
  // the reset that followed.
  always_ff @(posedge hclk or negedge hrst_pin_n) begin
    if (!hrst_pin_n) begin
      reset_take <= 2'b00;
    end else begin
      reset_take <= {reset_take[0], !hrst_n && take};
    end
  end

  assign hold_take = |reset_take;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      bridge_req <= 1'b0;
      if (hold_take && phase == PHASE_ISSUE) begin
        phase <= PHASE_ISSUE;
      end else if (hold_take && phase == PHASE_ERROR) begin
        phase      <= PHASE_LAST;
        last_error <= 1'b1;
      end else if (take && size_ok) begin
        phase      <= PHASE_ISSUE;
        last_error <= 1'b0;
      end else if (take) begin
        phase      <= PHASE_ERROR;
        last_error <= 1'b0;
      end else begin
        phase      <= PHASE_IDLE;
        last_error <= 1'b0;
      end
    end else begin
      case (phase)
        PHASE_ISSUE: begin
          if (issue_ready && clk_reset_sync) begin
            phase <= PHASE_ERROR;
          end else if (issue_ready) begin
            phase      <= PHASE_WAIT;
            bridge_req <= 1'b1;
          end
        end

        PHASE_WAIT: begin
          if (ack_sync) begin
            phase      <= regs_error ? PHASE_ERROR : PHASE_LAST;
            last_error <= 1'b0;
            bridge_req <= 1'b0;
          end else if (clk_reset_sync) begin
            phase      <= PHASE_ERROR;
            bridge_req <= 1'b0;
          end
        end

        PHASE_ERROR: begin
          phase      <= PHASE_LAST;
          last_error <= 1'b1;
        end

        default: begin
          if (take && size_ok) begin
            phase      <= PHASE_ISSUE;
            last_error <= 1'b0;
          end else if (take) begin
            phase      <= PHASE_ERROR;
            last_error <= 1'b0;
          end else if (ahb_hready) begin
            phase      <= PHASE_IDLE;
            last_error <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- address and data
  // Qualified by the phase and by the request level, so none of these is reset.
  // Write data loads only out of reset, because a master in reset drives 0.
  always_ff @(posedge hclk) begin
    if (take) begin
      access_addr  <= ahb_haddr[11:2];
      access_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_n && phase == PHASE_ISSUE && issue_ready && !clk_reset_sync) begin
      bridge_addr  <= access_addr;
      bridge_write <= access_write;
      bridge_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (phase == PHASE_WAIT && ack_sync) begin
      ahb_hrdata <= regs_rdata;
    end
  end

  // ---------------------------------------------------------------- response
  assign ahb_hreadyout = (phase == PHASE_IDLE) || (phase == PHASE_LAST);
  assign ahb_hresp     = (phase == PHASE_ERROR) || (phase == PHASE_LAST && last_error);

endmodule
