// -----------------------------------------------------------------------------
// cxlha_xstate_tb.sv : control outputs known after reset, X on data
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module cxlha_xstate_tb;

  // ---------------------------------------------------------------- clocks and resets
  logic clk    = 1'b0;
  logic hclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic hrst_n = 1'b0;

  always #0.5555 clk = !clk;
  always #1.25   hclk = !hclk;

  // ---------------------------------------------------------------- inputs
  // Valids and credit returns are idle. Every data field is X for the whole run.
  logic [511:0] data_x = 'x;
  logic [39:0]  addr_x = 'x;
  logic [11:0]  id_x   = 'x;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = 'x;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'bx;
  logic [2:0]  ahb_hsize  = 'x;
  logic        ahb_hready;

  // ---------------------------------------------------------------- outputs
  logic d2h_req_crd_rtn, d2h_rsp_crd_rtn, d2h_data_crd_rtn;
  logic fab_cmp_crd_rtn, fab_snp_crd_rtn, fab_rdat_crd_rtn;
  logic h2d_req_valid, h2d_rsp_valid, h2d_data_valid;
  logic fab_req_valid, fab_srsp_valid, fab_wdat_valid;
  logic ahb_hreadyout, ahb_hresp;

  logic [2:0]   h2d_req_opcode;
  logic [39:0]  h2d_req_addr;
  logic [11:0]  h2d_req_uqid;
  logic [3:0]   h2d_rsp_opcode;
  logic [11:0]  h2d_rsp_data;
  logic [11:0]  h2d_rsp_cqid;
  logic [11:0]  h2d_data_cqid;
  logic [511:0] h2d_data_data;
  logic         h2d_data_poison;
  logic         h2d_data_goerr;
  logic [2:0]   fab_req_opcode;
  logic [39:0]  fab_req_addr;
  logic [5:0]   fab_req_tag;
  logic [11:0]  fab_req_cqid;
  logic [2:0]   fab_srsp_opcode;
  logic [9:0]   fab_srsp_htag;
  logic         fab_wdat_kind;
  logic [9:0]   fab_wdat_htag;
  logic [39:0]  fab_wdat_addr;
  logic [511:0] fab_wdat_data;
  logic         fab_wdat_poison;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  cxlha dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hrst_n(hrst_n),
    .d2h_req_valid(1'b0), .d2h_req_opcode(5'bx), .d2h_req_addr(addr_x), .d2h_req_cqid(id_x),
    .d2h_req_nt(1'bx), .d2h_req_crd_rtn(d2h_req_crd_rtn),
    .d2h_rsp_valid(1'b0), .d2h_rsp_opcode(5'bx), .d2h_rsp_uqid(id_x), .d2h_rsp_crd_rtn(d2h_rsp_crd_rtn),
    .d2h_data_valid(1'b0), .d2h_data_uqid(id_x), .d2h_data_data(data_x), .d2h_data_poison(1'bx),
    .d2h_data_bogus(1'bx), .d2h_data_crd_rtn(d2h_data_crd_rtn),
    .h2d_req_valid(h2d_req_valid), .h2d_req_opcode(h2d_req_opcode), .h2d_req_addr(h2d_req_addr),
    .h2d_req_uqid(h2d_req_uqid), .h2d_req_crd_rtn(1'b0),
    .h2d_rsp_valid(h2d_rsp_valid), .h2d_rsp_opcode(h2d_rsp_opcode), .h2d_rsp_data(h2d_rsp_data),
    .h2d_rsp_cqid(h2d_rsp_cqid), .h2d_rsp_crd_rtn(1'b0),
    .h2d_data_valid(h2d_data_valid), .h2d_data_cqid(h2d_data_cqid), .h2d_data_data(h2d_data_data),
    .h2d_data_poison(h2d_data_poison), .h2d_data_goerr(h2d_data_goerr), .h2d_data_crd_rtn(1'b0),
    .fab_req_valid(fab_req_valid), .fab_req_opcode(fab_req_opcode), .fab_req_addr(fab_req_addr),
    .fab_req_tag(fab_req_tag), .fab_req_cqid(fab_req_cqid), .fab_req_crd_rtn(1'b0),
    .fab_cmp_valid(1'b0), .fab_cmp_tag(6'bx), .fab_cmp_cqid(id_x), .fab_cmp_state(2'bx),
    .fab_cmp_error(1'bx), .fab_cmp_crd_rtn(fab_cmp_crd_rtn),
    .fab_snp_valid(1'b0), .fab_snp_opcode(2'bx), .fab_snp_addr(addr_x), .fab_snp_htag(10'bx),
    .fab_snp_crd_rtn(fab_snp_crd_rtn),
    .fab_srsp_valid(fab_srsp_valid), .fab_srsp_opcode(fab_srsp_opcode), .fab_srsp_htag(fab_srsp_htag),
    .fab_srsp_crd_rtn(1'b0),
    .fab_rdat_valid(1'b0), .fab_rdat_tag(6'bx), .fab_rdat_cqid(id_x), .fab_rdat_data(data_x),
    .fab_rdat_poison(1'bx), .fab_rdat_crd_rtn(fab_rdat_crd_rtn),
    .fab_wdat_valid(fab_wdat_valid), .fab_wdat_kind(fab_wdat_kind), .fab_wdat_htag(fab_wdat_htag),
    .fab_wdat_addr(fab_wdat_addr), .fab_wdat_data(fab_wdat_data), .fab_wdat_poison(fab_wdat_poison),
    .fab_wdat_crd_rtn(1'b0),
    .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize), .ahb_hwdata(32'bx), .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hrdata(ahb_hrdata), .ahb_hresp(ahb_hresp),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'bx), .scan_out(scan_out)
  );

  // ---------------------------------------------------------------- monitors
  localparam int CLK_OUTPUTS  = 12;
  localparam int HCLK_OUTPUTS = 2;
  localparam int SETTLE       = 4;

  logic [CLK_OUTPUTS-1:0]  clk_outputs;
  logic [HCLK_OUTPUTS-1:0] hclk_outputs;

  assign clk_outputs = {d2h_req_crd_rtn, d2h_rsp_crd_rtn, d2h_data_crd_rtn,
                        fab_cmp_crd_rtn, fab_snp_crd_rtn, fab_rdat_crd_rtn,
                        h2d_req_valid, h2d_rsp_valid, h2d_data_valid,
                        fab_req_valid, fab_srsp_valid, fab_wdat_valid};
  assign hclk_outputs = {ahb_hreadyout, ahb_hresp};

  string clk_names [CLK_OUTPUTS] = '{"fab_wdat_valid", "fab_srsp_valid", "fab_req_valid",
                                     "h2d_data_valid", "h2d_rsp_valid", "h2d_req_valid",
                                     "fab_rdat_crd_rtn", "fab_snp_crd_rtn", "fab_cmp_crd_rtn",
                                     "d2h_data_crd_rtn", "d2h_rsp_crd_rtn", "d2h_req_crd_rtn"};
  string hclk_names [HCLK_OUTPUTS] = '{"ahb_hresp", "ahb_hreadyout"};

  bit clk_armed  = 1'b0;
  bit hclk_armed = 1'b0;
  int clk_samples  = 0;
  int hclk_samples = 0;
  int unknown      = 0;
  int credit_pulses = 0;
  int ahb_waits     = 0;
  int power_up_unknown = 0;

  // The reset pins clear the synchronizers at once, so the outputs can be
  // known by the first falling edge. They are also sampled before any edge.
  initial begin
    #0.3;
    if (^clk_outputs === 1'bx) power_up_unknown++;
  end

  always @(negedge clk) begin
    if (!clk_armed && (^clk_outputs === 1'bx)) power_up_unknown++;
    if (clk_armed) begin
      clk_samples++;
      credit_pulses += (d2h_req_crd_rtn === 1'b1);
      for (int i = 0; i < CLK_OUTPUTS; i++) begin
        if (clk_outputs[i] !== 1'b0 && clk_outputs[i] !== 1'b1) begin
          if (unknown < 20) $display("xstate: %s is %b at %0.3f ns", clk_names[i], clk_outputs[i], $realtime);
          unknown++;
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_samples++;
      ahb_waits += (ahb_hreadyout === 1'b0);
      for (int i = 0; i < HCLK_OUTPUTS; i++) begin
        if (hclk_outputs[i] !== 1'b0 && hclk_outputs[i] !== 1'b1) begin
          if (unknown < 20) $display("xstate: %s is %b at %0.3f ns", hclk_names[i], hclk_outputs[i], $realtime);
          unknown++;
        end
      end
    end
  end

  // ---------------------------------------------------------------- AHB reads
  // Address and size are driven for a read, write data stays X.
  task automatic ahb_read(input logic [11:0] address);
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    repeat (20) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
    end
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    $display("xstate: both resets from power-up");
    repeat (16) @(posedge hclk);
    #0.3;
    rst_n  = 1'b1;
    hrst_n = 1'b1;
    fork
      begin repeat (SETTLE) @(posedge clk); clk_armed = 1'b1; end
      begin repeat (SETTLE) @(posedge hclk); hclk_armed = 1'b1; end
    join
    repeat (400) @(posedge clk);

    $display("xstate: AHB reads of ID, STATUS and CREDITS");
    ahb_read(12'h000);
    ahb_read(12'h008);
    ahb_read(12'h00C);
    repeat (50) @(posedge clk);

    $display("xstate: hrst_n alone");
    #0.3 hrst_n = 1'b0;
    repeat (10) @(posedge hclk);
    #0.3 hrst_n = 1'b1;
    repeat (40) @(posedge hclk);
    ahb_read(12'h008);

    $display("xstate: rst_n alone");
    #0.2 rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #0.2 rst_n = 1'b1;
    repeat (400) @(posedge clk);
    ahb_read(12'h00C);
    repeat (20) @(posedge clk);

    // A run that never returned a credit or never waited on the bus did not
    // reach the states it is meant to cover, and one that saw no X before the
    // first reset did not start from unknown flops. Either fails.
    if (unknown != 0) begin
      $display("xstate: FAIL, %0d unknown samples of control outputs", unknown);
    end else if (power_up_unknown == 0) begin
      $display("xstate: FAIL, no control output was unknown before the first reset");
    end else if (credit_pulses == 0 || ahb_waits == 0) begin
      $display("xstate: FAIL, %0d d2h_req credit returns and %0d AHB wait states seen",
               credit_pulses, ahb_waits);
    end else begin
      $display("xstate: PASS, %0d clk and %0d hclk samples of %0d control outputs, %0d credit returns, %0d wait states",
               clk_samples, hclk_samples, CLK_OUTPUTS + HCLK_OUTPUTS, credit_pulses, ahb_waits);
    end
    $finish;
  end

  initial begin
    #5000;
    $display("xstate: FAIL, time-out");
    $finish;
  end

endmodule
