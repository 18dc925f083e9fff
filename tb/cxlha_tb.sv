// -----------------------------------------------------------------------------
// cxlha_tb.sv : self-checking top-level testbench of cxlha
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

`define TB_WAIT(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit)) begin \
      @(posedge clk); \
      waited++; \
    end \
    if (!(condition)) \
      fail("bench", $sformatf("timed out after %0d cycles waiting for %s", (limit), what)); \
  end

module cxlha_tb;
  import cxlha_pkg::*;
  import cxlha_tb_pkg::*;

  // ---------------------------------------------------------------- clocks and resets
  real         period_ns  = 1.111;
  real         hperiod_ns = 2.5;
  logic        clk        = 1'b0;
  logic        hclk       = 1'b0;
  logic        rst_n      = 1'b0;
  logic        hrst_n     = 1'b0;
  longint      now        = 0;
  string       test_name  = "workload";
  int unsigned seed       = 1;
  bit          trace      = 0;
  longint      cycle_limit;

  // ---------------------------------------------------------------- ports of the block
  logic                 d2h_req_valid;
  logic [4:0]           d2h_req_opcode;
  logic [LINE_BITS-1:0] d2h_req_addr;
  logic [ID_BITS-1:0]   d2h_req_cqid;
  logic                 d2h_req_nt;
  logic                 d2h_req_crd_rtn;
  logic                 d2h_rsp_valid;
  logic [4:0]           d2h_rsp_opcode;
  logic [ID_BITS-1:0]   d2h_rsp_uqid;
  logic                 d2h_rsp_crd_rtn;
  logic                 d2h_data_valid;
  logic [ID_BITS-1:0]   d2h_data_uqid;
  logic [DATA_BITS-1:0] d2h_data_data;
  logic                 d2h_data_poison;
  logic                 d2h_data_bogus;
  logic                 d2h_data_crd_rtn;

  logic                 h2d_req_valid;
  logic [2:0]           h2d_req_opcode;
  logic [LINE_BITS-1:0] h2d_req_addr;
  logic [ID_BITS-1:0]   h2d_req_uqid;
  logic                 h2d_req_crd_rtn;
  logic                 h2d_rsp_valid;
  logic [3:0]           h2d_rsp_opcode;
  logic [ID_BITS-1:0]   h2d_rsp_data;
  logic [ID_BITS-1:0]   h2d_rsp_cqid;
  logic                 h2d_rsp_crd_rtn;
  logic                 h2d_data_valid;
  logic [ID_BITS-1:0]   h2d_data_cqid;
  logic [DATA_BITS-1:0] h2d_data_data;
  logic                 h2d_data_poison;
  logic                 h2d_data_goerr;
  logic                 h2d_data_crd_rtn;

  logic                 fab_req_valid;
  logic [2:0]           fab_req_opcode;
  logic [LINE_BITS-1:0] fab_req_addr;
  logic [5:0]           fab_req_tag;
  logic [ID_BITS-1:0]   fab_req_cqid;
  logic                 fab_req_crd_rtn;
  logic                 fab_cmp_valid;
  logic [5:0]           fab_cmp_tag;
  logic [ID_BITS-1:0]   fab_cmp_cqid;
  logic [1:0]           fab_cmp_state;
  logic                 fab_cmp_error;
  logic                 fab_cmp_crd_rtn;
  logic                 fab_snp_valid;
  logic [1:0]           fab_snp_opcode;
  logic [LINE_BITS-1:0] fab_snp_addr;
  logic [HTAG_BITS-1:0] fab_snp_htag;
  logic                 fab_snp_crd_rtn;
  logic                 fab_srsp_valid;
  logic [2:0]           fab_srsp_opcode;
  logic [HTAG_BITS-1:0] fab_srsp_htag;
  logic                 fab_srsp_crd_rtn;
  logic                 fab_rdat_valid;
  logic [5:0]           fab_rdat_tag;
  logic [ID_BITS-1:0]   fab_rdat_cqid;
  logic [DATA_BITS-1:0] fab_rdat_data;
  logic                 fab_rdat_poison;
  logic                 fab_rdat_crd_rtn;
  logic                 fab_wdat_valid;
  logic                 fab_wdat_kind;
  logic [HTAG_BITS-1:0] fab_wdat_htag;
  logic [LINE_BITS-1:0] fab_wdat_addr;
  logic [DATA_BITS-1:0] fab_wdat_data;
  logic                 fab_wdat_poison;
  logic                 fab_wdat_crd_rtn;

  logic                 ahb_hsel;
  logic [11:0]          ahb_haddr;
  logic [1:0]           ahb_htrans;
  logic                 ahb_hwrite;
  logic [2:0]           ahb_hsize;
  logic [31:0]          ahb_hwdata;
  logic                 ahb_hready;
  logic                 ahb_hreadyout;
  logic [31:0]          ahb_hrdata;
  logic                 ahb_hresp;

  logic                 test_mode = 1'b0;
  logic                 scan_en   = 1'b0;
  logic [15:0]          scan_in   = '0;
  logic [15:0]          scan_out;

  // A single slave, so the bus HREADY is the slave's own unless a test holds it.
  logic                 hready_hold = 1'b0;
  assign ahb_hready = ahb_hreadyout & !hready_hold;

  // ---------------------------------------------------------------- design and models
  cxlha dut (.*);

  cxlha_tb_device device (.*);

  cxlha_tb_fabric fabric (.*);

  cxlha_tb_ahb ahb (
    .hclk      (hclk),
    .hrst_n    (hrst_n),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // Ports are hidden from the reference model while a test runs traffic with
  // test_mode high, since none of its rules hold then. The rst_n that ends
  // such a test starts the model afresh.
  logic model_blind = 1'b0;

  cxlha_ref refm (
    .*,
    .d2h_req_valid    (d2h_req_valid    && !model_blind),
    .d2h_req_crd_rtn  (d2h_req_crd_rtn  && !model_blind),
    .d2h_rsp_valid    (d2h_rsp_valid    && !model_blind),
    .d2h_rsp_crd_rtn  (d2h_rsp_crd_rtn  && !model_blind),
    .d2h_data_valid   (d2h_data_valid   && !model_blind),
    .d2h_data_crd_rtn (d2h_data_crd_rtn && !model_blind),
    .h2d_req_valid    (h2d_req_valid    && !model_blind),
    .h2d_req_crd_rtn  (h2d_req_crd_rtn  && !model_blind),
    .h2d_rsp_valid    (h2d_rsp_valid    && !model_blind),
    .h2d_rsp_crd_rtn  (h2d_rsp_crd_rtn  && !model_blind),
    .h2d_data_valid   (h2d_data_valid   && !model_blind),
    .h2d_data_crd_rtn (h2d_data_crd_rtn && !model_blind),
    .fab_req_valid    (fab_req_valid    && !model_blind),
    .fab_req_crd_rtn  (fab_req_crd_rtn  && !model_blind),
    .fab_cmp_valid    (fab_cmp_valid    && !model_blind),
    .fab_cmp_crd_rtn  (fab_cmp_crd_rtn  && !model_blind),
    .fab_snp_valid    (fab_snp_valid    && !model_blind),
    .fab_snp_crd_rtn  (fab_snp_crd_rtn  && !model_blind),
    .fab_srsp_valid   (fab_srsp_valid   && !model_blind),
    .fab_srsp_crd_rtn (fab_srsp_crd_rtn && !model_blind),
    .fab_rdat_valid   (fab_rdat_valid   && !model_blind),
    .fab_rdat_crd_rtn (fab_rdat_crd_rtn && !model_blind),
    .fab_wdat_valid   (fab_wdat_valid   && !model_blind),
    .fab_wdat_crd_rtn (fab_wdat_crd_rtn && !model_blind),
    .ahb_hsel         (ahb_hsel         && !model_blind),
    .ahb_hreadyout    (ahb_hreadyout    || model_blind),
    .ahb_hresp        (ahb_hresp        && !model_blind)
  );

  // ---------------------------------------------------------------- clocks
  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low  = period_ns - high;
    forever begin
      #(low) clk = 1'b1;
      #(high) clk = 1'b0;
    end
  end

  // hclk starts at an offset and is no multiple of clk, so the phases drift.
  initial begin
    #(0.37);
    forever begin
      #(hperiod_ns / 2.0) hclk = 1'b1;
      #(hperiod_ns / 2.0) hclk = 1'b0;
    end
  end

  // Messages carry the number of the edge being sampled.
  always @(posedge clk)
    now <= now + 1;

  always @(negedge clk)
    cycle = now;

  // ---------------------------------------------------------------- watchdog
  always @(posedge clk)
    if (now > cycle_limit) begin
      fail("bench", $sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $display("BENCH FAIL watchdog");
      $finish;
    end

  // ---------------------------------------------------------------- design assertions
  // Held off until rst_n is first released. From a start of all ones the reset
  // synchronizer reads released for its first two edges, and the assertions
  // would judge state that reset has not yet set.
  initial begin
    $assertoff;
    @(posedge rst_n);
    $asserton;
  end

  // ---------------------------------------------------------------- port trace
  always @(posedge clk)
    if (trace)
      $display("TRACE %0d %h", now,
               {rst_n, hrst_n, test_mode, scan_en, scan_in, scan_out,
                d2h_req_valid, d2h_req_opcode, d2h_req_addr, d2h_req_cqid, d2h_req_nt, d2h_req_crd_rtn,
                d2h_rsp_valid, d2h_rsp_opcode, d2h_rsp_uqid, d2h_rsp_crd_rtn,
                d2h_data_valid, d2h_data_uqid, d2h_data_data, d2h_data_poison, d2h_data_bogus, d2h_data_crd_rtn,
                h2d_req_valid, h2d_req_opcode, h2d_req_addr, h2d_req_uqid, h2d_req_crd_rtn,
                h2d_rsp_valid, h2d_rsp_opcode, h2d_rsp_data, h2d_rsp_cqid, h2d_rsp_crd_rtn,
                h2d_data_valid, h2d_data_cqid, h2d_data_data, h2d_data_poison, h2d_data_goerr, h2d_data_crd_rtn,
                fab_req_valid, fab_req_opcode, fab_req_addr, fab_req_tag, fab_req_cqid, fab_req_crd_rtn,
                fab_cmp_valid, fab_cmp_tag, fab_cmp_cqid, fab_cmp_state, fab_cmp_error, fab_cmp_crd_rtn,
                fab_snp_valid, fab_snp_opcode, fab_snp_addr, fab_snp_htag, fab_snp_crd_rtn,
                fab_srsp_valid, fab_srsp_opcode, fab_srsp_htag, fab_srsp_crd_rtn,
                fab_rdat_valid, fab_rdat_tag, fab_rdat_cqid, fab_rdat_data, fab_rdat_poison, fab_rdat_crd_rtn,
                fab_wdat_valid, fab_wdat_kind, fab_wdat_htag, fab_wdat_addr, fab_wdat_data, fab_wdat_poison,
                fab_wdat_crd_rtn,
                ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready,
                ahb_hreadyout, ahb_hrdata, ahb_hresp});

  // ---------------------------------------------------------------- first credit returns
  // Edge of the first credit return after the release, by the block and by
  // its neighbours, link side [0] and fabric side [1]
  longint first_block_return [2];
  longint first_neighbour_return [2];
  longint out_transfers [6];

  always @(posedge clk)
    if (!rst_n) begin
      first_block_return     = '{-1, -1};
      first_neighbour_return = '{-1, -1};
    end else begin
      if (first_block_return[0] < 0 && (d2h_req_crd_rtn || d2h_rsp_crd_rtn || d2h_data_crd_rtn))
        first_block_return[0] = now;
      if (first_block_return[1] < 0 && (fab_cmp_crd_rtn || fab_snp_crd_rtn || fab_rdat_crd_rtn))
        first_block_return[1] = now;
      if (first_neighbour_return[0] < 0 && (h2d_req_crd_rtn || h2d_rsp_crd_rtn || h2d_data_crd_rtn))
        first_neighbour_return[0] = now;
      if (first_neighbour_return[1] < 0 && (fab_req_crd_rtn || fab_srsp_crd_rtn || fab_wdat_crd_rtn))
        first_neighbour_return[1] = now;
    end

  // outbound transfers by channel
  always @(posedge clk) begin
    if (h2d_req_valid)
      out_transfers[0]++;
    if (h2d_rsp_valid)
      out_transfers[1]++;
    if (h2d_data_valid)
      out_transfers[2]++;
    if (fab_req_valid)
      out_transfers[3]++;
    if (fab_srsp_valid)
      out_transfers[4]++;
    if (fab_wdat_valid)
      out_transfers[5]++;
  end

  // ================================================================ common steps
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_CREDITS       = 12'h00C;
  localparam logic [11:0] REG_CNT_REQ       = 12'h010;
  localparam logic [11:0] REG_CNT_SNOOP     = 12'h014;
  localparam logic [11:0] REG_CNT_SNOOP_HIT = 12'h018;
  localparam logic [11:0] REG_CNT_BACKSNOOP = 12'h01C;
  localparam logic [11:0] REG_CNT_WRITEBACK = 12'h020;
  localparam logic [11:0] REG_CNT_RETRY     = 12'h024;
  localparam logic [11:0] REG_CNT_GOERR     = 12'h028;

  function automatic logic [39:0] line_at(int set, int tag);
    logic [29:0] upper;
    upper = 30'h0100_0000 + tag;
    return {upper, set[9:0]};
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Both resets released between edges; the filter initialization is awaited.
  task automatic power_up();
    // The pins fall just after time zero, so that the synchronizers'
    // asynchronous clear sees an edge in simulation as it sees the level in
    // silicon.
    if ($realtime == 0.0) begin
      rst_n  = 1'b1;
      hrst_n = 1'b1;
      #0.05;
    end
    rst_n  = 1'b0;
    hrst_n = 1'b0;
    wait_cycles(12);
    #(period_ns / 4.0) hrst_n = 1'b1;
    wait_cycles(3);
    #(period_ns / 3.0) rst_n = 1'b1;
    wait_for_credits(400);
  endtask

  task automatic wait_for_credits(int limit);
    `TB_WAIT(device.credits_held(0) == D2H_REQ_CREDITS && device.credits_held(1) == D2H_RSP_CREDITS &&
             device.credits_held(2) == D2H_DATA_CREDITS && fabric.credits_held(0) == FAB_CMP_CREDITS &&
             fabric.credits_held(1) == FAB_SNP_CREDITS && fabric.credits_held(2) == FAB_RDAT_CREDITS,
             limit, "the advertised credits after reset")
  endtask

  task automatic wait_idle(int limit);
    `TB_WAIT(device.idle() && fabric.idle() && refm.quiescent(), limit, "the block to drain")
    wait_cycles(8);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit error;
    ahb.read(addr, data, error);
    if (error)
      fail("bench", $sformatf("register read of %h answered ERROR", addr));
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    bit error;
    ahb.write(addr, data, error);
    if (error)
      fail("bench", $sformatf("register write of %h answered ERROR", addr));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail("bench", $sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // One request, waited for until the device has every answer to it.
  task automatic request_line(logic [4:0] opcode, logic [39:0] line);
    device.push_request(opcode, line);
    `TB_WAIT(device.idle(), 2000, $sformatf("%s of %h", d2h_req_name(opcode), line))
  endtask

  task automatic snoop_line(logic [1:0] opcode, logic [39:0] line);
    fabric.send_snoop(opcode, line);
    wait_cycles(2);
    `TB_WAIT(!fabric.snoop_open(line) && fabric.snoop_queue.size() == 0, 2000, $sformatf("snoop of %h", line))
  endtask

  // Every run ends at rest: no entry in use and every credit back.
  task automatic finish_run();
    logic [31:0] data;
    wait_idle(20000);
    wait_cycles(40);
    reg_read(REG_STATUS, data);
    if (data[21:8] != '0)
      fail("bench", $sformatf("STATUS reads %h at rest", data));
    reg_read(REG_CREDITS, data);
    refm.final_check();
    $display("NOTE run %s ended at cycle %0d", test_name, now);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", fail_count, test_name);
    $finish;
  endtask

  // ================================================================ run: snoop_miss
  task automatic run_snoop_miss();
    logic [39:0] line;
    int unsigned first;
    power_up();
    refm.check_latency = 1;

    // isolated misses of each opcode
    line = line_at(37, 1);
    snoop_line(FAB_SNPINV, line);
    first = refm.last_miss_latency;
    $display("FIGURE snoop_miss_cycles %0d", first);
    if (first != 5)
      fail("snoop_miss", $sformatf("uncontended snoop miss answered in %0d cycles, expected 5", first));
    snoop_line(FAB_SNPDATA, line_at(38, 2));
    if (refm.last_miss_latency != 5)
      fail("snoop_miss", $sformatf("SnpData miss answered in %0d cycles", refm.last_miss_latency));
    snoop_line(FAB_SNPCUR, line_at(39, 3));
    if (refm.last_miss_latency != 5)
      fail("snoop_miss", $sformatf("SnpCur miss answered in %0d cycles", refm.last_miss_latency));

    // uncontended read latencies
    fabric.read_latency = 10;
    request_line(D2H_RDSHARED, line_at(40, 1));
    request_line(D2H_RDOWN, line_at(41, 1));
    request_line(D2H_RDSHARED, line_at(40, 2));
    wait_cycles(80);

    // a miss in a set that holds other lines
    snoop_line(FAB_SNPINV, line_at(40, 3));
    if (refm.last_miss_latency != 5)
      fail("snoop_miss", $sformatf("miss in an occupied set answered in %0d cycles", refm.last_miss_latency));

    // eight misses on consecutive edges queue behind each other, so their
    // latency is only reported
    refm.miss_latency_max = 0;
    for (int k = 0; k < 8; k++)
      fabric.send_snoop(k % 3 + 1, line_at(100 + k, 9));
    wait_cycles(40);
    $display("NOTE snoop_miss: eight misses on consecutive edges answered in at most %0d cycles",
             refm.miss_latency_max);
    if (refm.latency_checks == 0)
      fail("snoop_miss", "no read latency was checked");
    refm.check_latency = 0;
  endtask

  // ================================================================ run: snoop_hit
  task automatic run_snoop_hit();
    logic [39:0] lines [7];
    logic [39:0] line;
    power_up();
    fabric.read_latency    = 12;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;

    // lines in S, E and M
    for (int k = 0; k < 7; k++)
      lines[k] = line_at(200 + k, 1);
    request_line(D2H_RDSHARED, lines[0]);
    request_line(D2H_RDOWN, lines[1]);
    request_line(D2H_RDOWN, lines[2]);
    device.make_dirty(lines[2]);
    request_line(D2H_RDANY, lines[3]);
    device.make_dirty(lines[3]);
    request_line(D2H_RDOWN, lines[4]);
    device.make_dirty(lines[4]);
    fabric.own_grants_m = 1;
    request_line(D2H_RDOWN, lines[5]);
    fabric.own_grants_m = 0;
    wait_cycles(60);

    // clean hits
    snoop_line(FAB_SNPDATA, lines[0]);
    snoop_line(FAB_SNPCUR, lines[1]);
    snoop_line(FAB_SNPINV, lines[1]);

    // dirty hits with forwarded data, one poisoned
    snoop_line(FAB_SNPDATA, lines[2]);
    snoop_line(FAB_SNPINV, lines[2]);
    snoop_line(FAB_SNPCUR, lines[3]);
    device.snoop_data_poison = 1;
    snoop_line(FAB_SNPINV, lines[3]);
    device.snoop_data_poison = 0;
    snoop_line(FAB_SNPINV, lines[4]);
    snoop_line(FAB_SNPDATA, lines[5]);
    wait_cycles(60);

    // lines the device dropped without a message
    device.drop_clean_percent = 100;
    request_line(D2H_RDSHARED, lines[6]);
    device.drop_clean_percent = 0;
    wait_cycles(60);
    snoop_line(FAB_SNPINV, lines[6]);

    // a line in R: the completion is held, so the snoop goes on at once
    line = line_at(210, 1);
    fabric.hold_line[line] = 1;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(fabric.read_received(line), 200, "the held read")
    snoop_line(FAB_SNPINV, line);
    fabric.release_line(line);
    `TB_WAIT(device.idle(), 400, "the held read to finish")

    // back-snoops with clean and dirty victims and the rotating pointer
    run_victims(300, 0);
    run_victims(304, 1);
    run_victims(301, 2);
    if (refm.exact_victims < 12)
      fail("snoop_hit", $sformatf("only %0d victims were checked against the bank pointer", refm.exact_victims));

    // a clean victim answered with bogus forwarded data
    line = line_at(302, 1);
    request_line(D2H_RDOWN, line);
    for (int k = 2; k <= 4; k++)
      request_line(D2H_RDSHARED, line_at(302, k));
    wait_cycles(60);
    device.bogus_forward[line] = 1;
    request_line(D2H_RDSHARED, line_at(302, 5));

    // host snoops answered with bogus forwarded data
    run_bogus_snoops();

    // responses and data that name no waiting entry are dropped
    device.inject_response(12'h05F, D2H_RSPIHITI);
    device.inject_data(12'h03E, 0);
    device.inject_data(12'h05E, 1);
    wait_cycles(80);

    run_host_rounds();

    // evictions, with the counters that they check cleared first
    wait_idle(3000);
    reg_write(REG_CNT_WRITEBACK, 0);
    reg_write(REG_CNT_GOERR, 0);
    run_evictions();

    held_snoop_release();
  endtask

  // ---------------------------------------------------------------- release of a held snoop
  // A read's data waits for an h2d_data credit while a host snoop of its line
  // waits in the read's entry. The credit comes back while two snoop misses of
  // other lines in the same bank arrive, at lags swept across the read's grant.
  localparam int RELEASE_SETS   = 440;
  localparam int RELEASE_BASE   = 15;
  localparam int RELEASE_MISSES = 2;

  task automatic held_snoop_release();
    logic [39:0] line;
    logic [39:0] misses [RELEASE_MISSES];
    int          rid;
    int          sid;
    int          trial;
    int          counted;
    longint      last;
    longint      delay;
    longint      longest;

    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    exhaust_h2d_data_credits();

    trial   = 0;
    longest = 0;
    for (int lag = -2; lag <= 10; lag++) begin
      line = line_at(RELEASE_SETS + 4 * trial, 11);
      device.push_request(D2H_RDSHARED, line);
      `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen, 400,
               "the GO of a read whose data waits")
      fabric.send_snoop(FAB_SNPINV, line);
      wait_cycles(20);
      for (int m = 0; m < RELEASE_MISSES; m++) begin
        misses[m] = line_at(RELEASE_SETS + 160 + 4 * (RELEASE_MISSES * trial + m), 11);
        fabric.send_snoop(FAB_SNPDATA, misses[m], 3 + lag + m);
      end

      // one data credit
      @(negedge clk);
      device.credit_hold[2] = 0;
      @(negedge clk);
      device.credit_hold[2] = 1;
      wait_cycles(40);

      rid = refm.find_request(line);
      sid = refm.find_host_snoop(line);
      if (rid < 0 || sid < 0 || !refm.reqs[rid].data_seen || !refm.snps[sid].fwd) begin
        fail("snoop_hit", $sformatf("held snoop of %h not sent after the read's data", line));
        break;
      end
      last    = refm.reqs[rid].t_go > refm.reqs[rid].t_data ? refm.reqs[rid].t_go : refm.reqs[rid].t_data;
      delay   = refm.snps[sid].t_fwd - last;
      counted = 0;
      foreach (misses[m]) begin
        int miss;
        miss = refm.find_host_snoop(misses[m]);
        if (miss >= 0 && refm.snps[miss].t_arrive > last && refm.snps[miss].t_arrive < refm.snps[sid].t_fwd)
          counted++;
      end
      if (delay > RELEASE_BASE + counted)
        fail("snoop_hit", $sformatf("held snoop of %h sent %0d cycles after the read's GO and data, with %0d misses of its bank between",
                                    line, delay, counted));
      if (delay > longest)
        longest = delay;
      trial++;
    end
    $display("NOTE snoop_hit: held snoops sent at most %0d cycles after their read's GO and data", longest);

    device.credit_hold[2] = 0;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
    wait_idle(3000);
  endtask

  // ---------------------------------------------------------------- bogus data of a host snoop
  // A faulty device answers a host SnpInv of a clean line RspIFwdM and marks
  // its data bogus. The block drops the data and still sends fab_srsp
  // RspIFwdM, so the fabric model waits for snoop data that never comes. Each
  // trial gives that snoop up, as a fabric time-out would, once traffic of
  // other lines has passed, and then uses the line again.
  localparam int BOGUS_SETS      = 720;
  localparam int BOGUS_DELAY     = 6;
  localparam int BOGUS_READ_LEAD = 3;

  // Edges of the frozen design, which the specification leaves open
  localparam int BOGUS_SNOOP_TO_DEVICE  = 9;
  localparam int BOGUS_RESPONSE_TO_SRSP = 5;

  task automatic run_bogus_snoops();
    device.snoop_delay_min = BOGUS_DELAY;
    device.snoop_delay_max = BOGUS_DELAY;

    // data with the response, data first, data last, then no read behind.
    // The last argument is the frozen lag from fab_srsp to the read's fab_req.
    bogus_snoop_trial(BOGUS_SETS, 0, 0, 1, 8);
    bogus_snoop_trial(BOGUS_SETS + 4, 4, 0, 1, 8);
    bogus_snoop_trial(BOGUS_SETS + 8, 0, 6, 1, 12);
    bogus_snoop_trial(BOGUS_SETS + 12, 0, 0, 0, 0);

    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
  endtask

  // X is the snooped line, Z and W are lines of the same bank that pass
  // while the fabric waits for the snoop data of X.
  task automatic bogus_snoop_trial(int set, int response_lag, int data_lag, bit with_read, int read_lag);
    logic [39:0] line;
    logic [39:0] other;
    logic [39:0] fresh;
    longint      base;
    longint      device_snoop;
    longint      response;
    longint      data;
    longint      srsp;
    longint      read;
    longint      writes;
    int          srsp_index;
    int          rid;
    logic [31:0] status;
    string       what;
    string       problem;

    line  = line_at(set, 1);
    other = line_at(set + 64, 1);
    fresh = line_at(set + 64, 2);
    what  = $sformatf("bogus snoop data, response lag %0d, data lag %0d", response_lag, data_lag);
    if (with_read)
      what = {what, ", read of X behind"};
    request_line(D2H_RDOWN, line);
    request_line(D2H_RDOWN, other);
    wait_cycles(20);

    // snoop of X, the read of X close behind
    window_begin();
    window_label[line]  = "X";
    window_label[other] = "Z";
    window_label[fresh] = "W";
    device.bogus_forward[line] = 1;
    device.response_lag = response_lag;
    device.forward_lag  = data_lag;
    writes = out_transfers[5];
    fabric.send_snoop(FAB_SNPINV, line);
    if (with_read)
      device.push_request(D2H_RDOWN, line, BOGUS_READ_LEAD);
    `TB_WAIT(window_find(W_FAB_SRSP, line) >= 0 && window_find(W_D2H_DATA, line) >= 0 &&
             (!with_read || window_find(W_FAB_REQ, line) >= 0), 300, {what, ": the answer to the snoop of X"})
    device.response_lag = 0;
    device.forward_lag  = 0;

    // other lines pass while the fabric waits
    snoop_line(FAB_SNPDATA, other);
    device.push_request(D2H_RDSHARED, fresh);
    `TB_WAIT(refm.find_request(fresh) >= 0 && refm.reqs[refm.find_request(fresh)].done, 300,
             {what, ": the read of W"})
    if (!fabric.snoop_waits_for_data(line))
      fail("snoop_hit", {what, ": the fabric no longer waits for snoop data of X"});
    rid = refm.find_request(line);
    if (with_read && (rid < 0 || refm.reqs[rid].cmp_seen))
      fail("snoop_hit", {what, ": the read of X was completed while its snoop waited for data"});

    // the snoop given up, then the read of X or a second snoop
    if (!fabric.abandon_snoop(line))
      fail("snoop_hit", {what, ": no snoop of X waits for data"});
    if (with_read) begin
      `TB_WAIT(device.idle(), 300, {what, ": the read of X"})
    end else begin
      wait_cycles(20);
      snoop_line(FAB_SNPINV, line);
      if (refm.last_miss_latency != 5)
        fail("snoop_hit", $sformatf("%s: second snoop of X answered in %0d cycles, expected a miss in 5", what,
                                    refm.last_miss_latency));
    end
    wait_cycles(8);
    reg_read(REG_STATUS, status);
    if (status[21:8] != '0)
      fail("snoop_hit", $sformatf("%s: STATUS reads %h after the snoop, expected no entry in use", what, status));

    // port edges of the snoop
    base         = window_edge(W_FAB_SNP, line);
    device_snoop = window_edge(W_H2D_REQ, line);
    response     = window_edge(W_D2H_RSP, line);
    data         = window_edge(W_D2H_DATA, line);
    srsp_index   = window_find(W_FAB_SRSP, line);
    srsp         = srsp_index < 0 ? -1 : window_log[srsp_index].sampled;
    read         = window_edge(W_FAB_REQ, line);
    problem      = "";
    if (device_snoop - base != BOGUS_SNOOP_TO_DEVICE)
      problem = $sformatf("h2d_req %0d edges after fab_snp, expected %0d", device_snoop - base,
                          BOGUS_SNOOP_TO_DEVICE);
    else if (data - response != data_lag - response_lag)
      problem = "the device's response and data were not sampled at the intended lag";
    else if (window_log[window_find(W_D2H_DATA, line)].opcode != 1)
      problem = "the device's data was not marked bogus";
    else if (window_log[srsp_index].opcode != FAB_RSPIFWDM)
      problem = $sformatf("fab_srsp %s, expected RspIFwdM", fab_srsp_name(window_log[srsp_index].opcode));
    else if (srsp - response != BOGUS_RESPONSE_TO_SRSP)
      problem = $sformatf("fab_srsp %0d edges after d2h_rsp, expected %0d", srsp - response, BOGUS_RESPONSE_TO_SRSP);
    else if (out_transfers[5] != writes || window_count(W_SNOOP_DATA, line) != 0)
      problem = $sformatf("%0d fab_wdat transfers left, expected none", out_transfers[5] - writes);
    else if (with_read && window_edge(W_D2H_REQ, line) - base != BOGUS_READ_LEAD)
      problem = "the read of X was not sampled at the intended lead";
    else if (with_read && read - srsp != read_lag)
      problem = $sformatf("fab_req of X %0d edges after fab_srsp, expected %0d", read - srsp, read_lag);
    else if (window_count(W_H2D_REQ, line) != 1)
      problem = $sformatf("%0d h2d_req of X, expected 1", window_count(W_H2D_REQ, line));
    if (problem != "")
      fail("snoop_hit", $sformatf("%s: %s; %s", what, problem, window_story(base)));
    $display("NOTE snoop_hit %s: %s", what, window_story(base));

    // X used again, with good data
    if (!with_read)
      request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    snoop_line(FAB_SNPINV, line);
    if (window_count(W_SNOOP_DATA, line) != 1)
      fail("snoop_hit", $sformatf("%s: snoop of X modified sent %0d lines of snoop data, expected 1; %s", what,
                                  window_count(W_SNOOP_DATA, line), window_story(base)));
    window_on = 0;
  endtask

  // ---------------------------------------------------------------- host snoop rounds
  // Each round holds 24 host snoops at the device together, so every entry
  // that host snoops take meets every device response, with the data ahead
  // of and behind the response. Misses that wait for fab_srsp credits follow
  // in the entries that answered RspS just before.
  localparam int ROUND_SETS  = 860;
  localparam int ROUND_LINES = SNOOP_HOST_MAX;

  task automatic run_host_rounds();
    logic [39:0] lines [ROUND_LINES];
    for (int k = 0; k < ROUND_LINES; k++)
      lines[k] = line_at(ROUND_SETS + k, 1);

    // modified lines: RspVFwdV with the data first, then RspSFwdM with the data last
    for (int k = 0; k < ROUND_LINES; k++)
      device.push_request(D2H_RDOWN, lines[k]);
    `TB_WAIT(device.idle(), 2000, "the round lines")
    foreach (lines[k])
      device.make_dirty(lines[k]);
    wait_cycles(60);
    device.response_lag = 4;
    host_round(lines, FAB_SNPCUR, D2H_RSPVFWDV);
    device.response_lag = 0;
    device.forward_lag  = 4;
    host_round(lines, FAB_SNPDATA, D2H_RSPSFWDM);
    device.forward_lag  = 0;

    // shared lines: RspVHitV, RspSHitSE, RspIHitSE
    host_round(lines, FAB_SNPCUR, D2H_RSPVHITV);
    host_round(lines, FAB_SNPDATA, D2H_RSPSHITSE);
    host_round(lines, FAB_SNPINV, D2H_RSPIHITSE);

    // owned again: RspIFwdM with the data in the response's cycle, then lines
    // the device dropped without a message: RspIHitI
    for (int k = 0; k < ROUND_LINES; k++)
      device.push_request(D2H_RDOWN, lines[k]);
    `TB_WAIT(device.idle(), 2000, "the round lines owned again")
    foreach (lines[k])
      device.make_dirty(lines[k]);
    wait_cycles(60);
    host_round(lines, FAB_SNPINV, D2H_RSPIFWDM);
    device.drop_clean_percent = 100;
    for (int k = 0; k < ROUND_LINES; k++)
      device.push_request(D2H_RDSHARED, lines[k]);
    `TB_WAIT(device.idle(), 2000, "the dropped round lines")
    device.drop_clean_percent = 0;
    wait_cycles(60);
    host_round(lines, FAB_SNPDATA, D2H_RSPIHITI);

    // shared once more, then misses held back by fab_srsp credits
    for (int k = 0; k < ROUND_LINES; k++)
      device.push_request(D2H_RDSHARED, lines[k]);
    `TB_WAIT(device.idle(), 2000, "the round lines shared again")
    wait_cycles(60);
    host_round(lines, FAB_SNPDATA, D2H_RSPSHITSE);
    starved_misses(ROUND_SETS + ROUND_LINES);
  endtask

  // One snoop a line, answered once all of them are at the device
  task automatic host_round(logic [39:0] lines [ROUND_LINES], logic [1:0] opcode, logic [4:0] response);
    bit uqid_seen [int];
    device.hold_snoops = 1;
    foreach (lines[k])
      fabric.send_snoop(opcode, lines[k]);
    `TB_WAIT(refm.host_snoops_held() == ROUND_LINES, 1000, $sformatf("%0d host snoops at the device", ROUND_LINES))
    device.hold_snoops = 0;
    wait_idle(3000);
    foreach (lines[k]) begin
      int sid;
      sid = refm.find_host_snoop(lines[k]);
      if (sid < 0 || !refm.snps[sid].fwd || !refm.snps[sid].rsp_seen) begin
        fail("snoop_hit", $sformatf("round of %h: snoop of %h did not reach the device", response, lines[k]));
        continue;
      end
      if (refm.snps[sid].rsp != response)
        fail("snoop_hit", $sformatf("round of %h: the device answered %h for %h", response, refm.snps[sid].rsp,
                                    lines[k]));
      if (uqid_seen.exists(refm.snps[sid].uqid))
        fail("snoop_hit", $sformatf("round of %h: UQID %h given to two held snoops", response, refm.snps[sid].uqid));
      uqid_seen[refm.snps[sid].uqid] = 1;
    end
  endtask

  // Misses without a fab_srsp credit, still answered RspI
  task automatic starved_misses(int first_set);
    logic [39:0] line;
    fabric.credit_hold[1] = 1;
    for (int k = 0; refm.outbound_credit(4) > 0 && k < 64; k++) begin
      snoop_line(FAB_SNPCUR, line_at(first_set, 100 + k));
    end
    wait_cycles(8);
    for (int k = 0; k < ROUND_LINES; k++)
      fabric.send_snoop(k % 3 + 1, line_at(first_set + 1 + k, 1));
    wait_cycles(200);
    if (fabric.line_snooped.num() != ROUND_LINES)
      fail("snoop_hit", $sformatf("%0d of %0d misses without a fab_srsp credit are open", fabric.line_snooped.num(),
                                  ROUND_LINES));
    fabric.credit_hold[1] = 0;
    wait_idle(3000);
    for (int k = 0; k < ROUND_LINES; k++) begin
      int sid;
      line = line_at(first_set + 1 + k, 1);
      sid  = refm.find_host_snoop(line);
      if (sid < 0 || refm.snps[sid].fwd || !refm.snps[sid].srsp_seen)
        fail("snoop_hit", $sformatf("miss of %h without a fab_srsp credit was not answered by the block", line));
    end
  endtask

  // Fills a set, then reads five more lines into it one at a time, so every
  // allocation takes a victim at the bank's pointer.
  task automatic run_victims(int set, int flavour);
    for (int k = 1; k <= 4; k++) begin
      logic [4:0] opcode;
      opcode = (k + flavour) % 2 ? D2H_RDOWN : D2H_RDSHARED;
      request_line(opcode, line_at(set, k));
      if (opcode == D2H_RDOWN && (k + flavour) % 3 != 0)
        device.make_dirty(line_at(set, k));
    end
    wait_cycles(60);
    for (int k = 5; k <= 9; k++) begin
      request_line(k % 2 ? D2H_RDOWN : D2H_RDSHARED, line_at(set, k));
      if (flavour == 1)
        device.make_dirty(line_at(set, k));
      wait_cycles(60);
    end
  endtask

  // ---------------------------------------------------------------- evictions
  task automatic run_evictions();
    int unsigned writebacks;
    fabric.read_latency = 12;

    // CleanEvict, DirtyEvict and CleanEvictNoData of held lines
    request_line(D2H_RDOWN, line_at(400, 1));
    request_line(D2H_RDOWN, line_at(401, 1));
    device.make_dirty(line_at(401, 1));
    request_line(D2H_RDSHARED, line_at(402, 1));
    request_line(D2H_RDOWN, line_at(403, 1));
    wait_cycles(60);
    request_line(D2H_CLEANEVICT, line_at(400, 1));
    request_line(D2H_DIRTYEVICT, line_at(401, 1));
    request_line(D2H_CLEANEVICTNODATA, line_at(402, 1));
    wait_cycles(60);
    for (int k = 0; k < 3; k++)
      snoop_line(FAB_SNPINV, line_at(400 + k, 1));

    // write-pull data marked bogus leaves nothing
    writebacks = fabric.writebacks;
    device.next_pull_bogus = 1;
    request_line(D2H_DIRTYEVICT, line_at(403, 1));
    wait_cycles(60);
    if (fabric.writebacks != writebacks)
      fail("evict", "bogus write-pull data left on fab_wdat");

    // poisoned write-back, write-pull data late
    request_line(D2H_RDOWN, line_at(404, 1));
    device.make_dirty(line_at(404, 1));
    device.pull_poison = 1;
    device.pull_delay  = 24;
    request_line(D2H_DIRTYEVICT, line_at(404, 1));
    device.pull_poison = 0;
    device.pull_delay  = 1;
    wait_cycles(60);

    // evictions of lines the filter does not hold
    request_line(D2H_CLEANEVICT, line_at(405, 7));
    request_line(D2H_CLEANEVICTNODATA, line_at(405, 8));

    // unsupported opcodes
    request_line(5'h00, line_at(406, 1));
    request_line(5'h06, line_at(406, 2));
    request_line(5'h0C, line_at(406, 3));
    request_line(5'h1F, line_at(406, 4));
    wait_cycles(40);
    expect_reg(REG_CNT_GOERR, 4, "GO Error count");

    // evictions back to back with reads of other lines
    for (int k = 0; k < 8; k++)
      device.push_request(D2H_RDOWN, line_at(410 + k, 1));
    `TB_WAIT(device.idle(), 2000, "reads before the eviction burst")
    for (int k = 0; k < 8; k++) begin
      device.make_dirty(line_at(410 + k, 1));
      device.push_request(D2H_DIRTYEVICT, line_at(410 + k, 1));
      device.push_request(D2H_RDSHARED, line_at(420 + k, 1));
    end
    `TB_WAIT(device.idle(), 4000, "the eviction burst")
    device.inject_data(12'h001, 0);
    wait_cycles(60);
    expect_reg(REG_CNT_WRITEBACK, 10, "write-backs of the evictions");
  endtask

  // ================================================================ run: conflict
  task automatic run_conflict();
    logic [39:0] line;
    int          sid;
    int          rid;
    power_up();
    fabric.read_latency = 8;

    // completion in, GO held by the victim's back-snoop: the snoop waits
    fill_set(500, 1);
    device.hold_snoops = 1;
    line = line_at(500, 9);
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].cmp_seen, 400, "the completion")
    fabric.send_snoop(FAB_SNPDATA, line);
    wait_cycles(60);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].fwd || refm.snps[sid].srsp_seen)
      fail("conflict", "snoop behind an arrived completion went on before the GO");
    device.hold_snoops = 0;
    wait_idle(2000);
    expect_holds(line, "completion before snoop");

    // GO sent, data waiting for an h2d_data credit
    line = line_at(501, 1);
    exhaust_h2d_data_credits();
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen, 400, "the GO")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_cycles(60);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].fwd || refm.snps[sid].srsp_seen)
      fail("conflict", "snoop went on between the GO and the data");
    device.credit_hold[2] = 0;
    wait_idle(2000);
    expect_holds(line, "GO sent, data waiting");

    // data sent, GO waiting for an h2d_rsp credit
    line = line_at(502, 1);
    exhaust_h2d_rsp_credits();
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].data_seen, 400, "the data")
    fabric.send_snoop(FAB_SNPCUR, line);
    wait_cycles(60);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].fwd || refm.snps[sid].srsp_seen)
      fail("conflict", "snoop went on between the data and the GO");
    device.credit_hold[1] = 0;
    wait_idle(2000);
    expect_holds(line, "data sent, GO waiting");

    // completion and snoop sampled at one edge: with a back-snoop, without
    // one, and for a failed read, whose snoop then misses
    for (int variant = 0; variant < 3; variant++) begin
      line = line_at(503 + variant * 4, 9);
      if (variant == 0) begin
        fill_set(503, 1);
        device.hold_snoops = 1;
      end
      if (variant == 2)
        fabric.error_line[line] = 1;
      fabric.hold_line[line] = 1;
      device.push_request(D2H_RDOWN, line);
      `TB_WAIT(fabric.read_received(line), 400, "the held read")
      wait_cycles(20);
      fabric.release_with_snoop(line, FAB_SNPINV);
      `TB_WAIT(!fabric.pair_pending, 400, "the paired completion and snoop")
      if (fabric.pair_edge != fabric.last_cmp_edge[line] || fabric.pair_edge != fabric.last_snoop_edge[line])
        fail("conflict", "completion and snoop were not sampled at one edge");
      wait_cycles(40);
      device.hold_snoops = 0;
      wait_idle(2000);
      expect_holds(line, "completion and snoop at one edge");
      if (variant == 2) begin
        fabric.error_line.delete(line);
        sid = refm.find_host_snoop(line);
        if (sid < 0 || refm.snps[sid].fwd)
          fail("conflict", "snoop sampled with a failed read's completion went to the device instead of missing");
      end
    end

    // snoop ahead of the completion goes on at once
    line = line_at(504, 1);
    fabric.hold_line[line] = 1;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(fabric.read_received(line), 400, "the held read")
    fabric.send_snoop(FAB_SNPINV, line);
    `TB_WAIT(fabric.last_srsp_edge.exists(line), 200, "the answer to the snoop ahead of the completion")
    if (!fabric.read_received(line))
      fail("conflict", "the fabric released the read before the snoop's answer");
    fabric.release_line(line);
    wait_idle(2000);

    // snoop ahead of the completion, answered just before the completion
    // comes: the response must not undo the grant that follows it
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    for (int gap = 0; gap < 8; gap++) begin
      line = line_at(520 + gap, 1);
      fabric.hold_line[line] = 1;
      device.push_request(D2H_RDOWN, line);
      `TB_WAIT(fabric.read_received(line), 400, "the held read")
      fabric.send_snoop(FAB_SNPINV, line);
      `TB_WAIT(fabric.snoop_open(line), 200, "the snoop ahead of the completion")
      `TB_WAIT(!fabric.snoop_open(line), 200, "the fab_srsp of the snoop ahead of the completion")
      wait_cycles(gap);
      fabric.release_line(line);
      `TB_WAIT(device.idle() && fabric.idle(), 400, "the read after the snoop")
      device.make_dirty(line);
      wait_cycles(60);
      snoop_line(FAB_SNPINV, line);
      sid = refm.find_host_snoop(line);
      if (sid < 0 || !refm.snps[sid].fwd)
        fail("conflict", $sformatf("line %h granted after a snoop answer %0d cycles ahead of its completion was lost from the filter",
                                   line, gap));
    end
    device.snoop_delay_max = 40;

    // a failed read: the held snoop then misses
    line = line_at(505, 9);
    fill_set(505, 1);
    fabric.error_line[line] = 1;
    device.hold_snoops = 1;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].cmp_seen, 400, "the failed completion")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_cycles(40);
    device.hold_snoops = 0;
    wait_idle(2000);
    fabric.error_line.delete(line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].fwd || !refm.snps[sid].srsp_seen)
      fail("conflict", "snoop behind a failed read was not answered RspI by the block");

    // snoops just after a failed read's GO and data, while its way turns to I
    for (int gap = 0; gap < 5; gap++) begin
      line = line_at(540 + gap, 1);
      fabric.error_line[line] = 1;
      device.push_request(D2H_RDOWN, line);
      `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen &&
               refm.reqs[refm.find_request(line)].data_seen, 400, "the failed read")
      wait_cycles(gap);
      fabric.send_snoop(FAB_SNPINV, line);
      wait_idle(2000);
      fabric.error_line.delete(line);
    end

    // snoop to a line under DirtyEvict waits for the write-back and misses
    line = line_at(506, 1);
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    wait_cycles(60);
    device.pull_delay = 40;
    device.push_request(D2H_DIRTYEVICT, line);
    rid = -1;
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].pull_seen, 400, "the write pull")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    device.pull_delay = 1;
    rid = refm.find_request(line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || rid < 0 || refm.snps[sid].fwd || refm.snps[sid].t_srsp <= refm.reqs[rid].t_wb)
      fail("conflict", "snoop under a DirtyEvict was not answered RspI after the write-back");

    // DirtyEvict and SnpInv of one line sampled at one edge: the snoop is
    // first, the eviction waits for it and its bogus data is dropped
    line = line_at(530, 1);
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    wait_cycles(60);
    device.push_request(D2H_DIRTYEVICT, line);
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    sid = refm.find_host_snoop(line);
    rid = refm.find_request(line);
    if (sid < 0 || rid < 0 || refm.snps[sid].t_arrive != refm.reqs[rid].t_arrive)
      fail("conflict", "DirtyEvict and SnpInv were not sampled at one edge");
    else if (!refm.snps[sid].fwd || refm.reqs[rid].t_go <= refm.snps[sid].t_done)
      fail("conflict", "DirtyEvict sampled with a snoop of its line did not wait for the snoop");

    // snoops a few cycles after GO_WritePull, around the write-back
    for (int delay = 0; delay < 6; delay++) begin
      line = line_at(550 + delay, 1);
      request_line(D2H_RDOWN, line);
      device.make_dirty(line);
      wait_cycles(60);
      device.push_request(D2H_DIRTYEVICT, line);
      `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].pull_seen, 400, "the write pull")
      fabric.send_snoop(FAB_SNPCUR, line, delay);
      wait_idle(2000);
      sid = refm.find_host_snoop(line);
      rid = refm.find_request(line);
      if (sid < 0 || rid < 0)
        fail("conflict", "snoop behind a DirtyEvict not seen");
      else if (refm.snps[sid].fwd && refm.snps[sid].t_arrive <= refm.reqs[rid].t_done)
        fail("conflict", $sformatf("snoop sampled %0d cycles after GO_WritePull, before the write-back, went to the device",
                                   refm.snps[sid].t_arrive - refm.reqs[rid].t_go));
    end

    // RdCurr never holds a snoop
    line = line_at(507, 1);
    fabric.data_lag = 60;
    device.push_request(D2H_RDCURR, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].cmp_seen, 400, "the RdCurr completion")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    fabric.data_lag = 0;
    rid = refm.find_request(line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || rid < 0 || refm.snps[sid].t_srsp >= refm.reqs[rid].t_data)
      fail("conflict", "snoop was held behind a RdCurr");
    if (refm.snoop_holds < 6)
      fail("conflict", $sformatf("only %0d snoops met a read whose completion had come", refm.snoop_holds));

    run_bank_bursts();
    run_windows();
  endtask

  // ---------------------------------------------------------------- grants in bank bursts
  // A held read's grant meets bursts of snoop lookups and allocations, all in
  // its own bank or spread over the banks in the orders of burst_set. The
  // snoops lag the requests by up to eleven cycles and the requests stop
  // short of the snoops by up to three, so lookups meet allocation writes in
  // every bank order. Hits on lines of the previous burst alternate with
  // misses. The read must retire with its line in the filter.
  localparam int BURST_SETS   = 560;
  localparam int BURST_LENGTH = 12;

  int unsigned burst_tag;

  task automatic run_bank_bursts();
    burst_tag = 0;
    for (int offset = 0; offset < 8; offset++)
      bank_burst(0, offset, 0, 0);
    for (int order = 1; order < 3; order++)
      for (int lag = 0; lag < 8; lag++)
        for (int short = 0; short < 4; short++)
          bank_burst(order, lag, lag, short);
    for (int offset = 0; offset < 8; offset++)
      bank_burst(3, offset, offset, offset % 4);
    for (int lag = 0; lag < 12; lag++)
      for (int short = 0; short < 4; short++)
        bank_burst(4, lag % 8, lag, short);
  endtask

  // Orders: 0 all in bank 0, 1 rising, 2 falling, 3 requests rising and
  // snoops falling, 4 requests in bank 2 and snoops to banks 2, 3 and 0 in turn.
  function automatic int burst_set(int order, int k);
    case (order)
      0:       return 4 * k;
      1, 3:    return k;
      2:       return BURST_LENGTH - 1 - k;
      default: return 4 * k + 2;
    endcase
  endfunction

  function automatic logic [39:0] burst_snoop_line(int order, int k, int tag);
    if (order == 4) begin
      if (k % 3 == 0)
        return line_at(BURST_SETS + 64 + burst_set(4, k / 3), tag - 1);
      return line_at(BURST_SETS + 128 + 4 * (k / 3) + 2 + k % 3, tag);
    end
    if (order == 3)
      k = BURST_LENGTH - 1 - k;
    if (k % 2)
      return line_at(BURST_SETS + 64 + burst_set(order, k), tag - 1);
    return line_at(BURST_SETS + 128 + burst_set(order, k), tag);
  endfunction

  task automatic bank_burst(int order, int offset, int lag, int short);
    logic [39:0] line;
    int          sid;
    burst_tag++;
    line = line_at(BURST_SETS + offset * 4, burst_tag);
    fabric.hold_line[line] = 1;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(fabric.read_received(line), 400, "the held read")
    wait_cycles(20);
    for (int k = 0; k < BURST_LENGTH; k++) begin
      if (k < BURST_LENGTH - short)
        device.push_request(D2H_RDSHARED, line_at(BURST_SETS + 64 + burst_set(order, k), burst_tag));
      fabric.send_snoop(k % 3 + 1, burst_snoop_line(order, k, burst_tag), lag);
    end
    wait_cycles(offset);
    fabric.release_line(line);
    wait_idle(2000);
    snoop_line(FAB_SNPINV, line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || !refm.snps[sid].fwd)
      fail("conflict", $sformatf("line %h granted in a bank burst was lost from the filter", line));
  endtask

  // Four lines held in a set, the last of them modified.
  task automatic fill_set(int set, int first_tag);
    for (int k = 0; k < 4; k++)
      request_line(D2H_RDOWN, line_at(set, first_tag + k));
    device.make_dirty(line_at(set, first_tag + 3));
    wait_cycles(60);
  endtask

  task automatic expect_holds(logic [39:0] line, string what);
    int     sid;
    int     rid;
    longint t_snoop;
    sid = refm.find_host_snoop(line);
    rid = refm.find_request(line);
    if (sid < 0 || rid < 0) begin
      fail("conflict", {what, ": snoop or read not seen"});
      return;
    end
    t_snoop = refm.snps[sid].fwd ? refm.snps[sid].t_fwd : refm.snps[sid].t_srsp;
    if (t_snoop <= refm.reqs[rid].t_go || (refm.reqs[rid].opcode != D2H_RDOWNNODATA && t_snoop <= refm.reqs[rid].t_data))
      fail("conflict", {what, ": snoop did not follow the GO and the data"});
  endtask

  // Holds h2d_data credit returns and spends the credits the block has.
  task automatic exhaust_h2d_data_credits();
    int k;
    device.credit_hold[2] = 1;
    k = 0;
    while (refm.outbound_credit(2) > 0 && k < 64) begin
      device.push_request(D2H_RDCURR, line_at(900 + k % 100, 50 + k));
      `TB_WAIT(device.queued() == 0 && device.outstanding() == 0, 400, "a RdCurr spending a data credit")
      k++;
    end
    wait_cycles(4);
  endtask

  task automatic exhaust_h2d_rsp_credits();
    int k;
    device.credit_hold[1] = 1;
    k = 0;
    while (refm.outbound_credit(1) > 0 && k < 64) begin
      device.push_request(5'h1E, line_at(950, k));
      `TB_WAIT(device.queued() == 0 && device.outstanding() == 0, 400, "an unsupported request spending a GO credit")
      k++;
    end
    wait_cycles(4);
  endtask

  // ================================================================ run: victim_full
  task automatic run_victim_full();
    logic [31:0] data;
    int          rid;
    power_up();
    fabric.read_latency = 10;

    // lines that host snoops will hit, one a set
    for (int k = 0; k < 28; k++)
      device.push_request(D2H_RDOWN, line_at(600 + k, 1));
    `TB_WAIT(device.idle(), 3000, "the host snoop lines")

    // twelve full sets of modified lines
    for (int set = 0; set < 12; set++)
      for (int k = 1; k <= 4; k++)
        device.push_request(D2H_RDOWN, line_at(set, k));
    `TB_WAIT(device.idle(), 4000, "the victim sets")
    for (int set = 0; set < 12; set++)
      for (int k = 1; k <= 4; k++)
        device.make_dirty(line_at(set, k));
    wait_cycles(80);

    // 24 host snoops held at the device, four more queued behind them
    device.hold_snoops = 1;
    for (int k = 0; k < 28; k++)
      fabric.send_snoop(FAB_SNPDATA, line_at(600 + k, 1));
    `TB_WAIT(refm.host_snoops_held() == SNOOP_HOST_MAX, 1000, "24 host snoops held")

    // seven victims leave one entry free
    for (int set = 0; set < 7; set++)
      device.push_request(D2H_RDSHARED, line_at(set, 10));
    `TB_WAIT(refm.snoop_entries_held() == SNOOP_DEPTH - 1, 1000, "31 snoop tracker entries held")

    // cex_back_to_back_victims: two allocations on consecutive cycles, one entry
    device.push_request(D2H_RDSHARED, line_at(7, 10));
    device.push_request(D2H_RDSHARED, line_at(8, 10));
    wait_cycles(100);
    if (refm.snoop_entries_held() != SNOOP_DEPTH)
      fail("victim_full", "the last snoop tracker entry was not taken");

    // further victims must retry without losing their lines
    for (int set = 9; set < 12; set++)
      device.push_request(D2H_RDSHARED, line_at(set, 10));
    fabric.send_snoop(FAB_SNPINV, line_at(10, 2));
    wait_cycles(300);
    rid = 0;
    for (int set = 7; set < 12; set++) begin
      int read;
      read = refm.find_request(line_at(set, 10));
      if (read >= 0 && refm.reqs[read].has_victim)
        rid++;
    end
    if (rid != 1)
      fail("victim_full", $sformatf("%0d of five reads took a victim with one snoop tracker entry free", rid));
    if (refm.snoop_entries_held() != SNOOP_DEPTH)
      fail("victim_full", "the snoop tracker did not stay full");
    reg_read(REG_CNT_RETRY, data);
    if (data == 0)
      fail("victim_full", "CNT_RETRY did not count the retries");
    reg_read(REG_STATUS, data);
    if (data[21:16] != SNOOP_DEPTH)
      fail("victim_full", $sformatf("STATUS shows %0d snoop tracker entries in use", data[21:16]));

    device.hold_snoops = 0;
    wait_idle(6000);
    reg_read(REG_CNT_RETRY, data);
    if (refm.entries_held_max != SNOOP_DEPTH)
      fail("victim_full", $sformatf("at most %0d snoop tracker entries held", refm.entries_held_max));
    if (refm.host_snoops_held_max != SNOOP_HOST_MAX)
      fail("victim_full", $sformatf("at most %0d host snoops held", refm.host_snoops_held_max));

    run_victim_queue();
  endtask

  // ---------------------------------------------------------------- victim behind queued results
  // Three reads of bank 0 on consecutive cycles, then one read each of banks
  // 1, 2 and 3, the last taking a victim. A snoop answer writes bank 1 in a
  // cycle swept by the lag. Where the write meets the second bank 0 read, the
  // bank 0, 1 and 2 results finish in one cycle, two of them wait in the
  // filter's result queue, and the victim leaves past them in the next cycle.
  // Every read must take a victim exactly when its set was full, and leave its
  // line in the filter.
  localparam int QUEUE_SETS = 640;
  localparam int QUEUE_LAGS = 16;

  task automatic run_victim_queue();
    logic [39:0] lines [6];
    logic [39:0] snooped;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    for (int k = 1; k <= 4; k++)
      request_line(D2H_RDSHARED, line_at(QUEUE_SETS + 3, k));
    wait_cycles(40);

    for (int lag = 0; lag < QUEUE_LAGS; lag++) begin
      int base;
      base    = QUEUE_SETS + 4 * (lag + 1);
      snooped = line_at(QUEUE_SETS + 128 + 4 * lag + 1, 1);
      for (int k = 0; k < 3; k++)
        lines[k] = line_at(base, k + 1);
      lines[3] = line_at(base + 1, 1);
      lines[4] = line_at(base + 2, 1);
      lines[5] = line_at(QUEUE_SETS + 3, 10 + lag);
      request_line(D2H_RDOWN, snooped);
      wait_cycles(30);

      fabric.send_snoop(FAB_SNPINV, snooped);
      foreach (lines[k])
        device.push_request(D2H_RDSHARED, lines[k], lag);
      wait_idle(2000);

      foreach (lines[k]) begin
        int read;
        read = refm.find_request(lines[k]);
        if (read < 0 || refm.reqs[read].has_victim != (k == 5))
          fail("victim_full", $sformatf("lag %0d: read %0d of %h %s a victim", lag, k, lines[k],
                                        read < 0 ? "not seen, so without" : (k == 5 ? "without" : "with")));
        fabric.send_snoop(FAB_SNPCUR, lines[k]);
      end
      wait_idle(2000);
      foreach (lines[k]) begin
        int sid;
        sid = refm.find_host_snoop(lines[k]);
        if (sid < 0 || !refm.snps[sid].fwd)
          fail("victim_full", $sformatf("lag %0d: line %h read behind the queued results left the filter", lag, lines[k]));
      end
    end
  endtask

  // ================================================================ run: ordering
  task automatic run_ordering();
    logic [39:0] line;
    int          sid;
    int          rid;
    fabric.fab_credits = '{16, 16, 1};
    power_up();
    fabric.read_latency = 10;

    // DirtyEvict against a snoop at the device: the eviction waits, its bogus data is dropped
    line = line_at(700, 1);
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    wait_cycles(60);
    device.hold_snoops = 1;
    fabric.send_snoop(FAB_SNPINV, line);
    `TB_WAIT(refm.find_host_snoop(line) >= 0 && refm.snps[refm.find_host_snoop(line)].fwd, 200, "the snoop at the device")
    device.push_request(D2H_DIRTYEVICT, line);
    wait_cycles(50);
    rid = refm.find_request(line);
    if (rid >= 0 && refm.reqs[rid].pull_seen)
      fail("ordering", "DirtyEvict was answered while a snoop of its line was at the device");
    device.hold_snoops = 0;
    wait_idle(2000);

    // read of a victim that the device just wrote back, with the write-back
    // held for want of a fab_wdat credit
    fill_set(701, 1);
    for (int k = 1; k <= 3; k++)
      device.make_dirty(line_at(701, k));
    request_line(D2H_RDOWN, line_at(708, 1));
    device.make_dirty(line_at(708, 1));
    fabric.credit_hold[2] = 1;
    request_line(D2H_DIRTYEVICT, line_at(708, 1));
    device.hold_snoops = 1;
    device.push_request(D2H_RDSHARED, line_at(701, 9));
    `TB_WAIT(refm.find_request(line_at(701, 9)) >= 0 && refm.reqs[refm.find_request(line_at(701, 9))].has_victim,
             400, "the back-snoop")
    rid = refm.find_request(line_at(701, 9));
    line = refm.snps[refm.reqs[rid].victim_snoop].addr;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    device.hold_snoops = 0;
    `TB_WAIT(!device.holds(line), 100, "the victim's answer")
    device.push_request(D2H_RDOWN, line);
    wait_cycles(60);
    fabric.credit_hold[2] = 0;
    wait_idle(2000);
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;

    // a host snoop of a line whose back-snoop is outstanding waits, then misses
    fill_set(709, 1);
    for (int k = 1; k <= 3; k++)
      device.make_dirty(line_at(709, k));
    device.hold_snoops = 1;
    device.push_request(D2H_RDSHARED, line_at(709, 9));
    `TB_WAIT(refm.find_request(line_at(709, 9)) >= 0 && refm.reqs[refm.find_request(line_at(709, 9))].has_victim,
             400, "the back-snoop")
    rid  = refm.find_request(line_at(709, 9));
    line = refm.snps[refm.reqs[rid].victim_snoop].addr;
    fabric.send_snoop(FAB_SNPINV, line);
    wait_cycles(40);
    if (fabric.last_srsp_edge.exists(line))
      fail("ordering", "snoop of a line with its back-snoop outstanding was answered before the back-snoop");
    device.hold_snoops = 0;
    wait_idle(2000);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].fwd)
      fail("ordering", "snoop of a line being back-snooped was sent to the device");

    // a host snoop outstanding: the victim's back-snoop waits behind it
    line = line_at(702, 1);
    request_line(D2H_RDOWN, line);
    wait_cycles(60);
    device.hold_snoops = 1;
    fabric.send_snoop(FAB_SNPDATA, line);
    `TB_WAIT(refm.find_host_snoop(line) >= 0 && refm.snps[refm.find_host_snoop(line)].fwd, 200, "the host snoop")
    fabric.hold_all = 1;
    for (int k = 2; k <= 4; k++)
      device.push_request(D2H_RDOWN, line_at(702, k));
    `TB_WAIT(fabric.reads_open() == 3, 400, "three reserved ways")
    device.push_request(D2H_RDSHARED, line_at(702, 9));
    wait_cycles(60);
    device.hold_snoops = 0;
    wait_cycles(100);
    fabric.release_all();
    wait_idle(3000);

    // a line whose data waits for a credit is never a victim
    line = line_at(703, 1);
    exhaust_h2d_data_credits();
    fabric.hold_all = 1;
    for (int k = 2; k <= 4; k++)
      device.push_request(D2H_RDOWN, line_at(703, k));
    `TB_WAIT(fabric.reads_open() == 3, 400, "three reserved ways")
    fabric.hold_all = 0;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen, 400, "the GO")
    device.push_request(D2H_RDSHARED, line_at(703, 9));
    wait_cycles(100);
    rid = refm.find_request(line_at(703, 9));
    if (rid >= 0 && refm.reqs[rid].has_victim)
      fail("ordering", "a line whose data was still waiting was taken as a victim");
    device.credit_hold[2] = 0;
    wait_cycles(40);
    fabric.release_all();
    wait_idle(3000);

    // request to a line with a host snoop at the device
    line = line_at(704, 1);
    request_line(D2H_RDSHARED, line);
    wait_cycles(60);
    device.hold_snoops = 1;
    fabric.send_snoop(FAB_SNPINV, line);
    `TB_WAIT(refm.find_host_snoop(line) >= 0 && refm.snps[refm.find_host_snoop(line)].fwd, 200, "the host snoop")
    device.push_request(D2H_RDOWN, line);
    wait_cycles(50);
    device.hold_snoops = 0;
    wait_idle(2000);

    // snoop and request of one line sampled at one edge: the snoop is first
    line = line_at(705, 1);
    device.push_request(D2H_RDSHARED, line);
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    check_same_edge(line);
    line = line_at(706, 1);
    request_line(D2H_RDSHARED, line);
    wait_cycles(60);
    device.push_request(D2H_RDOWN, line);
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    check_same_edge(line);

    // a request following a snoop by one cycle, either order allowed
    line = line_at(707, 1);
    request_line(D2H_RDSHARED, line);
    wait_cycles(60);
    fabric.send_snoop(FAB_SNPINV, line);
    device.push_request(D2H_RDOWN, line, 1);
    wait_idle(2000);

    run_counterexamples();
    run_held_victims();
    run_failed_upgrades();
    credit_order(24, 60);
    credit_order(11, 61);
  endtask

  // ---------------------------------------------------------------- reads released by fab_req credits
  // Every tracker entry holds a read that waits for a fab_req credit, with
  // completions held. The first credit's read names the priority position,
  // since every entry is waiting then. After a pause the other credits return
  // one a cycle, and each read must be the first waiting entry at or above
  // the position, moved on by the edges since the previous read.
  localparam int ORDER_SETS = 100;

  longint order_edges [$];
  int     order_tags  [$];
  bit     order_watch = 0;

  always @(posedge clk)
    if (order_watch && fab_req_valid) begin
      order_edges.push_back(now);
      order_tags.push_back(fab_req_tag);
    end

  task automatic credit_order(int pause, int tag);
    bit waiting [TRACKER_DEPTH];
    int spent;
    int position;
    int expected;

    wait_idle(3000);

    // fab_req credits spent, and as many held back as there are entries
    fabric.credit_hold[0] = 1;
    spent = refm.outbound_credit(3);
    for (int k = 0; k < spent; k++)
      device.push_request(D2H_RDSHARED, line_at(ORDER_SETS + TRACKER_DEPTH + k, tag));
    wait_idle(3000);
    fabric.give_credits(0, TRACKER_DEPTH - spent);

    // a read in every entry
    fabric.hold_all = 1;
    for (int k = 0; k < TRACKER_DEPTH; k++)
      device.push_request(D2H_RDSHARED, line_at(ORDER_SETS + k, tag));
    `TB_WAIT(device.queued() == 0, 400, "the reads of every entry")
    wait_cycles(40);

    // one credit, a pause, then one a cycle
    order_edges.delete();
    order_tags.delete();
    order_watch = 1;
    @(negedge clk);
    fabric.credit_hold[0] = 0;
    @(negedge clk);
    fabric.credit_hold[0] = 1;
    wait_cycles(pause);
    @(negedge clk);
    fabric.credit_hold[0] = 0;
    `TB_WAIT(order_tags.size() == TRACKER_DEPTH, 400, "a fab_req from every entry")
    order_watch = 0;

    foreach (waiting[t])
      waiting[t] = 1;
    position = order_tags.size() > 0 ? order_tags[0] : 0;
    if (order_tags.size() > 0)
      waiting[position] = 0;
    for (int i = 1; i < order_tags.size(); i++) begin
      position = int'((position + order_edges[i] - order_edges[i - 1]) % TRACKER_DEPTH);
      expected = position;
      for (int k = 0; k < TRACKER_DEPTH && !waiting[expected]; k++)
        expected = (expected + 1) % TRACKER_DEPTH;
      if (order_tags[i] != expected) begin
        fail("ordering", $sformatf("fab_req tag %0d sent %0d edges after tag %0d, expected tag %0d",
                                   order_tags[i], order_edges[i] - order_edges[i - 1], order_tags[i - 1], expected));
        break;
      end
      waiting[order_tags[i]] = 0;
    end
    fabric.release_all();
    wait_idle(3000);
  endtask

  // ---------------------------------------------------------------- eight back-snoops at once
  // Eight sets each hold one line beside three held reads, so the next read
  // of the set takes that line as its victim, and the back-snoops stay at the
  // device together. A shared victim is upgraded at once by its own read,
  // whose GO waits for the back-snoop. A modified victim answers with the
  // data behind the response.
  localparam int VICTIM_SETS  = 770;
  localparam int VICTIM_COUNT = 8;

  task automatic run_held_victims();
    held_victims(VICTIM_SETS, 0);
    held_victims(VICTIM_SETS + VICTIM_COUNT, 1);
  endtask

  task automatic held_victims(int first_set, bit dirty);
    logic [39:0] owned [VICTIM_COUNT];
    int          waits;
    for (int s = 0; s < VICTIM_COUNT; s++) begin
      owned[s] = line_at(first_set + s, 1);
      request_line(dirty ? D2H_RDOWN : D2H_RDSHARED, owned[s]);
      if (dirty)
        device.make_dirty(owned[s]);
    end
    wait_cycles(60);

    // three reserved ways a set, whose reads fail and free their ways later
    fabric.hold_all = 1;
    for (int s = 0; s < VICTIM_COUNT; s++)
      for (int k = 2; k <= 4; k++) begin
        fabric.error_line[line_at(first_set + s, k)] = 1;
        device.push_request(D2H_RDOWN, line_at(first_set + s, k));
      end
    `TB_WAIT(fabric.reads_open() == 3 * VICTIM_COUNT, 600, "the reserved ways")
    fabric.hold_all = 0;

    for (int s = 0; s < VICTIM_COUNT; s++) begin
      int rid;
      device.snoop_hold_line[owned[s]] = 1;
      device.push_request(D2H_RDSHARED, line_at(first_set + s, 9));
      if (!dirty)
        device.push_request(D2H_RDOWN, owned[s]);
      `TB_WAIT(refm.find_request(line_at(first_set + s, 9)) >= 0 &&
               refm.reqs[refm.find_request(line_at(first_set + s, 9))].has_victim, 400, "the back-snoop")
      rid = refm.find_request(line_at(first_set + s, 9));
      if (refm.snps[refm.reqs[rid].victim_snoop].addr != owned[s])
        fail("ordering", $sformatf("victim %h taken in set %0d, where %h was the only way in S or E",
                                   refm.snps[refm.reqs[rid].victim_snoop].addr, first_set + s, owned[s]));
    end
    if (refm.snoop_entries_held() != VICTIM_COUNT)
      fail("ordering", $sformatf("%0d back-snoops held, expected %0d", refm.snoop_entries_held(), VICTIM_COUNT));

    // the reserved reads fail, and the upgrades allocate in their ways
    fabric.release_all();
    wait_cycles(150);
    if (!dirty) begin
      waits = 0;
      for (int s = 0; s < VICTIM_COUNT; s++) begin
        int rid;
        rid = refm.find_request(owned[s]);
        if (rid >= 0 && refm.reqs[rid].cmp_seen && !refm.reqs[rid].go_seen)
          waits++;
      end
      $display("NOTE ordering: %0d of %0d upgrades of victim lines wait for their own back-snoop", waits,
               VICTIM_COUNT);
    end

    device.forward_lag = 4;
    device.snoop_hold_line.delete();
    wait_idle(3000);
    device.forward_lag = 0;
    for (int s = 0; s < VICTIM_COUNT; s++)
      for (int k = 2; k <= 4; k++)
        fabric.error_line.delete(line_at(first_set + s, k));
  endtask

  // ---------------------------------------------------------------- failed upgrades in every entry
  // The tracker fills with upgrades of shared lines that the fabric fails,
  // data behind the completion, and then another line's allocation misses.
  // Each shared copy must stay in the filter, so its next snoop goes to the
  // device. In the second fill a held read comes first and retires before
  // the miss, which moves the upgrades to other entries.
  localparam int UPGRADE_SETS = 790;

  task automatic run_failed_upgrades();
    for (int k = 0; k < TRACKER_DEPTH - 1; k++) begin
      `TB_WAIT(device.queued() < 16, 2000, "room in the request queue")
      device.push_request(D2H_RDSHARED, line_at(UPGRADE_SETS + k, 1));
    end
    `TB_WAIT(device.idle(), 4000, "the shared lines")
    wait_cycles(60);
    failed_upgrades(0, line_at(UPGRADE_SETS, 9));
    failed_upgrades(1, line_at(UPGRADE_SETS, 10));
  endtask

  task automatic failed_upgrades(bit filler_first, logic [39:0] other);
    logic [39:0] line;
    logic [39:0] filler;
    int          count;
    count  = TRACKER_DEPTH - 1;
    filler = line_at(UPGRADE_SETS + 1, 11);
    fabric.hold_all = 1;
    if (filler_first)
      device.push_request(D2H_RDSHARED, filler);
    for (int k = 0; k < count; k++) begin
      line = line_at(UPGRADE_SETS + k, 1);
      fabric.error_line[line] = 1;
      device.push_request(filler_first && k % 2 ? D2H_RDOWNNODATA : D2H_RDOWN, line);
    end
    `TB_WAIT(fabric.reads_open() == count + filler_first, 2000, "the held upgrades")
    fabric.hold_all = 0;
    if (filler_first) begin
      fabric.release_line(filler);
      `TB_WAIT(refm.find_request(filler) >= 0 && refm.reqs[refm.find_request(filler)].done, 600, "the filler read")
    end
    device.push_request(D2H_RDSHARED, other);
    `TB_WAIT(refm.find_request(other) >= 0 && refm.reqs[refm.find_request(other)].done, 600, "the read of a new line")
    wait_cycles(20);
    fabric.data_lag = 3;
    fabric.release_all();
    wait_idle(4000);
    fabric.data_lag = 0;

    for (int k = 0; k < count; k++) begin
      line = line_at(UPGRADE_SETS + k, 1);
      fabric.error_line.delete(line);
      fabric.send_snoop(FAB_SNPDATA, line);
    end
    wait_idle(4000);
    for (int k = 0; k < count; k++) begin
      int sid;
      line = line_at(UPGRADE_SETS + k, 1);
      sid  = refm.find_host_snoop(line);
      if (sid < 0 || !refm.snps[sid].fwd)
        fail("ordering", $sformatf("snoop of %h after its failed upgrade was not sent to the device", line));
    end
  endtask

  // Reads of the given lines held by the fabric, so their ways stay in R.
  task automatic reserve_ways(int set, int first_tag, int count);
    fabric.hold_all = 1;
    for (int k = 0; k < count; k++)
      device.push_request(D2H_RDOWN, line_at(set, first_tag + k));
    `TB_WAIT(fabric.reads_open() == count, 400, "the reserved ways")
    fabric.hold_all = 0;
  endtask

  // ---------------------------------------------------------------- model-check counterexamples
  task automatic run_counterexamples();
    logic [39:0] line;
    logic [39:0] other;
    int          sid;
    int          rid;
    int unsigned writebacks;

    // cex_cmp_snoop_same_cycle: GO leaves at once, the data later; the snoop follows both
    line = line_at(720, 1);
    fabric.hold_line[line] = 1;
    fabric.data_lag = 6;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(fabric.read_received(line), 400, "the held read")
    fabric.release_with_snoop(line, FAB_SNPDATA);
    `TB_WAIT(!fabric.pair_pending, 400, "the paired completion and snoop")
    wait_idle(2000);
    fabric.data_lag = 0;
    expect_holds(line, "cex_cmp_snoop_same_cycle");

    // cex_bogus_pull_data: the victim's forwarded data leaves, the pull's bogus data does not
    line = line_at(721, 1);
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    reserve_ways(721, 2, 3);
    device.hold_snoops = 1;
    device.push_request(D2H_RDSHARED, line_at(721, 9));
    `TB_WAIT(refm.find_request(line_at(721, 9)) >= 0 && refm.reqs[refm.find_request(line_at(721, 9))].has_victim,
             400, "the back-snoop of the modified line")
    writebacks = fabric.writebacks;
    device.push_request(D2H_DIRTYEVICT, line);
    wait_cycles(30);
    device.hold_snoops = 0;
    wait_cycles(60);
    fabric.release_all();
    wait_idle(3000);
    if (fabric.writebacks != writebacks + 1)
      fail("ordering", $sformatf("cex_bogus_pull_data: %0d write-backs of the victim, expected 1",
                                 fabric.writebacks - writebacks));

    // cex_snoop_window_evict: a DirtyEvict sent as the held snoop starts its lookup waits for it
    line = line_at(722, 1);
    exhaust_h2d_rsp_credits();
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].data_seen, 400, "the data")
    fabric.send_snoop(FAB_SNPDATA, line);
    wait_cycles(20);
    device.credit_hold[1] = 0;
    `TB_WAIT(device.holds(line), 400, "the GO")
    device.make_dirty(line);
    device.push_request(D2H_DIRTYEVICT, line);
    wait_idle(2000);

    // cex_snoop_miss_on_victim: the held snoop's line is taken as a victim before its lookup
    line = line_at(723, 1);
    exhaust_h2d_rsp_credits();
    reserve_ways(723, 2, 3);
    device.push_request(D2H_RDSHARED, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].data_seen, 400, "the data")
    fabric.send_snoop(FAB_SNPINV, line);
    device.push_request(D2H_RDSHARED, line_at(723, 9));
    wait_cycles(20);
    device.hold_snoops = 1;
    device.credit_hold[1] = 0;
    wait_cycles(60);
    device.hold_snoops = 0;
    wait_cycles(40);
    fabric.release_all();
    wait_idle(3000);

    // cex_upgrade_go_error: after a failed upgrade the shared copy stays in the filter
    line = line_at(724, 1);
    request_line(D2H_RDSHARED, line);
    wait_cycles(60);
    fabric.error_line[line] = 1;
    device.push_request(D2H_RDOWNNODATA, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen, 400, "the GO Error")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    fabric.error_line.delete(line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || !refm.snps[sid].fwd)
      fail("ordering", "cex_upgrade_go_error: snoop after a failed RdOwnNoData upgrade was not sent to the device");

    // the same upgrade by RdOwn
    line = line_at(724, 3);
    request_line(D2H_RDSHARED, line);
    wait_cycles(60);
    fabric.error_line[line] = 1;
    device.push_request(D2H_RDOWN, line);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].go_seen, 400, "the GO Error")
    fabric.send_snoop(FAB_SNPINV, line);
    wait_idle(2000);
    fabric.error_line.delete(line);
    sid = refm.find_host_snoop(line);
    if (sid < 0 || !refm.snps[sid].fwd)
      fail("ordering", "cex_upgrade_go_error: snoop after a failed RdOwn upgrade was not sent to the device");

    // cex_s0_read_during_write and cex_s1_bypass: two allocations close together in one set
    for (int gap = 0; gap < 3; gap++) begin
      reserve_ways(725 + gap * 4, 1, 2);
      device.push_request(D2H_RDSHARED, line_at(725 + gap * 4, 5));
      device.push_request(D2H_RDSHARED, line_at(725 + gap * 4, 6), gap);
      wait_cycles(60);
      fabric.release_all();
      wait_idle(2000);
      snoop_line(FAB_SNPDATA, line_at(725 + gap * 4, 5));
      snoop_line(FAB_SNPDATA, line_at(725 + gap * 4, 6));
      for (int k = 5; k <= 6; k++) begin
        sid = refm.find_host_snoop(line_at(725 + gap * 4, k));
        if (sid < 0 || !refm.snps[sid].fwd)
          fail("ordering", $sformatf("allocations %0d cycles apart lost line %h from the filter", gap,
                                     line_at(725 + gap * 4, k)));
      end
    end

    // cex_lookup_bypass_victim: a snoop of the line that an allocation takes as its victim
    for (int offset = 0; offset < 4; offset++) begin
      line  = line_at(737 + offset * 4, 1);
      other = line_at(737 + offset * 4, 9);
      request_line(D2H_RDSHARED, line);
      reserve_ways(737 + offset * 4, 2, 3);
      fabric.send_snoop(FAB_SNPINV, line, offset);
      device.push_request(D2H_RDSHARED, other);
      wait_cycles(80);
      fabric.release_all();
      wait_idle(2000);
    end

    // cex_read_of_victimized_line: the GO of a read waits for the back-snoop of its own line
    line = line_at(753, 1);
    request_line(D2H_RDSHARED, line);
    reserve_ways(753, 2, 3);
    device.hold_snoops = 1;
    device.push_request(D2H_RDSHARED, line_at(753, 9));
    device.push_request(D2H_RDOWN, line);
    wait_cycles(60);
    fabric.release_all();
    wait_cycles(60);
    device.hold_snoops = 0;
    wait_idle(3000);
  endtask

  task automatic check_same_edge(logic [39:0] line);
    int sid;
    int rid;
    sid = refm.find_host_snoop(line);
    rid = refm.find_request(line);
    if (sid < 0 || rid < 0 || refm.snps[sid].t_arrive != refm.reqs[rid].t_arrive)
      fail("ordering", $sformatf("snoop and request of %h were not sampled at one edge", line));
  endtask

  // ================================================================ run: reset_clk
  task automatic run_reset_clk();
    logic [31:0] data;
    bit          error;
    device.h2d_credits = '{3, 5, 7};
    fabric.fab_credits = '{9, 11, 13};
    power_up();
    fabric.read_latency = 60;
    device.dirty_percent = 50;

    // traffic in flight
    start_traffic(400, 48);
    wait_cycles(300);

    // an access in flight when the reset comes
    fork
      begin
        logic [31:0] value;
        bit          failed;
        ahb.read(REG_CNT_REQ, value, failed);
      end
      begin
        wait_hclk(3);
        @(posedge clk);
        #(period_ns / 3.0) rst_n = 1'b0;
      end
    join
    stop_traffic();
    wait_hclk(12);

    // accesses while the clk domain is in reset end with ERROR
    ahb.read(REG_CTRL, data, error);
    if (!error)
      fail("reset_clk", "register read during the clk reset answered OKAY");
    ahb.write(REG_CTRL, 32'h1, error);
    if (!error)
      fail("reset_clk", "register write during the clk reset answered OKAY");
    wait_cycles(10);

    // release, then an AHB read in the first hclk cycle after it
    @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b1;
    @(posedge hclk);
    ahb.read(REG_CTRL, data, error);
    if (!error && data != 32'h3)
      fail("reset_clk", $sformatf("CTRL reads %h right after the reset", data));

    // registers during and after the initialization
    wait_hclk(10);
    reg_read(REG_STATUS, data);
    if (data[0])
      fail("reset_clk", "INIT_DONE set during the filter initialization");
    wait_for_credits(400);
    wait_cycles(20);
    reg_read(REG_STATUS, data);
    if (data != 32'h1)
      fail("reset_clk", $sformatf("STATUS reads %h after the initialization", data));
    expect_reg(REG_CTRL, 32'h3, "CTRL after the reset");
    expect_reg(REG_CNT_REQ, 0, "CNT_REQ after the reset");
    expect_reg(REG_CNT_SNOOP, 0, "CNT_SNOOP after the reset");

    // the credits returned from the first edge out of reset were all taken
    expect_reg(REG_CREDITS, {2'b00, 5'd13, 5'd11, 5'd9, 5'd7, 5'd5, 5'd3}, "CREDITS after the reset");

    // the filter forgot every line
    for (int k = 0; k < 8; k++)
      snoop_line(FAB_SNPINV, line_at(800 + k, 1));
    for (int k = 0; k < 8; k++)
      if (refm.snps[refm.find_host_snoop(line_at(800 + k, 1))].fwd)
        fail("reset_clk", "a snoop after the reset hit a line from before it");

    // traffic again
    start_traffic(200, 32);
    `TB_WAIT(traffic_left == 0, 8000, "traffic after the reset")
    wait_idle(4000);

    reset_under_access();
    scan_capture();
  endtask

  // ---------------------------------------------------------------- scan capture
  // Evictions fill the tracker and wait for GO credits while test_mode is
  // high, and one more waits for an entry. A snoop of any line in the tracker
  // must then be answered without waiting for its eviction. A port reset ends
  // the test.
  localparam int CAPTURE_TAG   = 300;
  localparam int CAPTURE_LIMIT = 40;

  task automatic scan_capture();
    logic [31:0] data;
    logic [39:0] line;
    int          waited;
    int          longest;

    wait_idle(4000);
    exhaust_h2d_rsp_credits();
    @(negedge clk);
    model_blind = 1'b1;
    test_mode   = 1'b1;

    // Evictions are sent four cycles apart so that none waits in the request
    // queue, whose slots load the port at every edge in test mode.
    for (int k = 0; k <= TRACKER_DEPTH; k++)
      device.push_request(D2H_CLEANEVICT, line_at(k, CAPTURE_TAG), 4 * k);
    `TB_WAIT(device.queued() == 0, 8 * TRACKER_DEPTH, "the evictions in test mode")
    wait_cycles(20);
    reg_read(REG_STATUS, data);
    if (data[14:8] != TRACKER_DEPTH)
      fail("reset_clk", $sformatf("%0d tracker entries in use after %0d evictions in test mode",
                                  data[14:8], TRACKER_DEPTH + 1));

    longest = 0;
    for (int k = 0; k < TRACKER_DEPTH; k++) begin
      line = line_at(k, CAPTURE_TAG);
      fabric.send_snoop(FAB_SNPINV, line);
      wait_cycles(2);
      waited = 0;
      while (fabric.snoop_open(line) && waited < CAPTURE_LIMIT) begin
        @(posedge clk);
        waited++;
      end
      if (fabric.snoop_open(line)) begin
        fail("reset_clk", $sformatf("test mode: snoop of %h waited on its eviction for %0d cycles",
                                    line, CAPTURE_LIMIT));
        break;
      end
      if (waited > longest)
        longest = waited;
    end
    $display("NOTE reset_clk: %0d snoops in test mode answered within %0d cycles", TRACKER_DEPTH, longest + 2);

    // port reset back to functional operation
    @(negedge clk);
    test_mode = 1'b0;
    device.credit_hold[1] = 0;
    rst_n = 1'b0;
    wait_cycles(8);
    model_blind = 1'b0;
    wait_cycles(4);
    #(period_ns / 3.0) rst_n = 1'b1;
    wait_for_credits(400);
  endtask

  // ---------------------------------------------------------------- reset under an access
  // rst_n falls in steps of one clk cycle from the address phase of a CTRL
  // read on. A read whose address phase is sampled after rst_n fell cannot
  // reach the clk domain before its reset, so it must end with ERROR. A later
  // one may still complete, and then carries CTRL's value.
  // rst_n falls 0 to 13 clk edges after the read's address phase, so that
  // some reads are cut before the clk domain takes them and some after.
  localparam int RESET_CUT_STEPS = 14;

  task automatic reset_under_access();
    int errors;
    int completed;
    errors    = 0;
    completed = 0;
    for (int step = 0; step < RESET_CUT_STEPS; step++) begin
      logic [31:0] data;
      bit          error;
      realtime     t_address;
      realtime     t_fall;
      fork
        ahb.read(REG_CTRL, data, error);
        begin
          @(negedge hclk);
          t_address = $realtime + hperiod_ns / 2.0;
          repeat (step)
            @(posedge clk);
          #(period_ns / 3.0) rst_n = 1'b0;
          t_fall = $realtime;
        end
      join
      if (error)
        errors++;
      else
        completed++;
      if (t_fall < t_address && !error)
        fail("reset_clk", $sformatf("read sampled %0.2f ns after rst_n fell answered OKAY", t_address - t_fall));
      if (!error && data != 32'h3)
        fail("reset_clk", $sformatf("read cut by rst_n at step %0d completed with %h", step, data));

      // release, then the bridge must serve the next access
      wait_cycles(4);
      @(posedge clk);
      #(period_ns / 3.0) rst_n = 1'b1;
      wait_for_credits(400);
      expect_reg(REG_CTRL, 32'h3, "CTRL after a reset under an access");
    end
    $display("NOTE reset_clk: of %0d reads cut by rst_n, %0d ended with ERROR and %0d completed", RESET_CUT_STEPS,
             errors, completed);
    if (errors == 0 || completed == 0)
      fail("reset_clk", $sformatf("reset under an access: %0d reads ended with ERROR and %0d completed, both expected",
                                  errors, completed));
  endtask

  // ---------------------------------------------------------------- background traffic
  // Reads of new lines in 128 sets, with a snoop to every fifth line read ten
  // requests earlier, so some snoops meet their read in flight.
  int unsigned traffic_left;
  int unsigned traffic_depth;
  bit          traffic_on;
  int unsigned traffic_tag = 1;

  // The forked process reads module variables only. A task argument read
  // inside fork/join_none makes Verilator keep the bench out of its root
  // class, and the long initial process is then compiled with optimization,
  // which made the bench build nearly four times as long. Only one traffic
  // process may run at a time.
  task automatic start_traffic(int unsigned count, int unsigned depth);
    traffic_left  = count;
    traffic_depth = depth;
    traffic_on    = 1;
    fork
      begin
        logic [39:0] recent [$];
        int unsigned sent;
        sent = 0;
        while (traffic_on && traffic_left > 0) begin
          if (device.queued() < 4 && device.outstanding() < traffic_depth) begin
            logic [39:0] line;
            line = line_at(800 + sent % 128, traffic_tag);
            if (sent % 128 == 127)
              traffic_tag++;
            device.push_request(workload_opcode(sent), line);
            recent.push_back(line);
            if (recent.size() > 10) begin
              logic [39:0] older;
              older = recent.pop_front();
              if (sent % 5 == 0)
                fabric.send_snoop(sent % 3 + 1, older);
            end
            sent++;
            traffic_left--;
          end
          @(posedge clk);
        end
      end
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 0;
  endtask

  // ================================================================ run: reset_hclk
  task automatic run_reset_hclk();
    logic [31:0] data;
    bit          error;
    power_up();
    fabric.read_latency = 40;
    start_traffic(600, 32);
    wait_cycles(100);

    // hrst_n in the middle of a write
    fork
      begin
        bit failed;
        ahb.write(REG_CTRL, 32'h2, failed);
      end
      begin
        wait_hclk(3);
        #(hperiod_ns / 4.0) hrst_n = 1'b0;
      end
    join
    wait_hclk(3);
    #(hperiod_ns / 4.0) hrst_n = 1'b1;

    // an access in the first hclk cycle out of reset
    ahb.wait_release();
    ahb.read(REG_ID, data, error);
    if (error || data != {16'hC41A, 8'(SNOOP_DEPTH), 8'(TRACKER_DEPTH)})
      fail("reset_hclk", $sformatf("first read after hrst_n: error %0d data %h", error, data));
    reg_read(REG_CTRL, data);
    if (data != 32'h2 && data != 32'h3)
      fail("reset_hclk", $sformatf("CTRL reads %h after a write cut by hrst_n", data));
    reg_write(REG_CTRL, 32'h3);

    // a short hrst_n in the middle of a read: the next read must not get its data
    fork
      begin
        logic [31:0] value;
        bit          failed;
        ahb.read(REG_ID, value, failed);
      end
      begin
        wait_hclk(2);
        #(hperiod_ns / 4.0) hrst_n = 1'b0;
      end
    join
    @(posedge hclk);
    #(hperiod_ns / 4.0) hrst_n = 1'b1;
    ahb.wait_release();
    ahb.read(REG_CTRL, data, error);
    if (error || data != 32'h3)
      fail("reset_hclk", $sformatf("read after a short hrst_n: error %0d data %h", error, data));

    // settings survive a long hrst_n while traffic runs
    reg_write(REG_CTRL, 32'h1);
    @(posedge hclk);
    #(hperiod_ns / 4.0) hrst_n = 1'b0;
    wait_hclk(50);
    #(hperiod_ns / 4.0) hrst_n = 1'b1;
    ahb.wait_release();
    ahb.read(REG_CTRL, data, error);
    if (error || data != 32'h1)
      fail("reset_hclk", $sformatf("CTRL reads %h after hrst_n, expected 1", data));
    reg_write(REG_CTRL, 32'h3);

    `TB_WAIT(traffic_left == 0, 10000, "the traffic")
    wait_idle(4000);

    // counters kept counting through every hrst_n
    reg_read(REG_CNT_REQ, data);
    reg_read(REG_CNT_SNOOP, data);
    reg_read(REG_CNT_SNOOP_HIT, data);
  endtask

  // ================================================================ run: regs
  task automatic run_regs();
    logic [31:0] data;
    bit          error;
    device.h2d_credits = '{5, 9, 7};
    fabric.fab_credits = '{11, 13, 6};
    power_up();
    fabric.read_latency = 12;

    // identity, reset values and credits at rest
    expect_reg(REG_ID, {16'hC41A, 8'(SNOOP_DEPTH), 8'(TRACKER_DEPTH)}, "ID");
    expect_reg(REG_CTRL, 32'h3, "CTRL reset value");
    expect_reg(REG_STATUS, 32'h1, "STATUS at rest");
    expect_reg(REG_CREDITS, {2'b00, 5'd6, 5'd13, 5'd11, 5'd7, 5'd9, 5'd5}, "CREDITS at rest");
    for (int a = 4; a < 11; a++)
      expect_reg(12'(a * 4), 0, "counter reset value");

    // byte address bits are ignored
    expect_reg(REG_ID | 12'h3, {16'hC41A, 8'(SNOOP_DEPTH), 8'(TRACKER_DEPTH)}, "ID at a byte address");

    // unmapped addresses and read-only registers
    reg_write(12'h02C, 32'hFFFF_FFFF);
    reg_write(12'h100, 32'h1234_5678);
    reg_write(12'hFFC, 32'h8765_4321);
    expect_reg(12'h02C, 0, "unmapped address");
    expect_reg(12'h100, 0, "unmapped address");
    expect_reg(12'hFFC, 0, "unmapped address");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_CREDITS, 32'h0);
    expect_reg(REG_ID, {16'hC41A, 8'(SNOOP_DEPTH), 8'(TRACKER_DEPTH)}, "ID after a write");
    expect_reg(REG_STATUS, 32'h1, "STATUS after a write");
    expect_reg(REG_CREDITS, {2'b00, 5'd6, 5'd13, 5'd11, 5'd7, 5'd9, 5'd5}, "CREDITS after a write");
    reg_write(REG_CTRL, 32'hFFFF_FFFC | 32'h3);
    expect_reg(REG_CTRL, 32'h3, "CTRL reserved bits");

    // sizes other than a word get ERROR and touch nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb.read(REG_ID, data, error, 3'(size));
      if (!error)
        fail("regs", $sformatf("read of size %0d answered OKAY", size));
      ahb.write(REG_CTRL, 32'h0, error, 3'(size));
      if (!error)
        fail("regs", $sformatf("write of size %0d answered OKAY", size));
    end
    expect_reg(REG_CTRL, 32'h3, "CTRL after writes of the wrong size");

    // IDLE, BUSY and unselected transfers, and a held HREADY
    ahb.probe_idle();
    fork
      begin
        @(negedge hclk);
        hready_hold = 1'b1;
        repeat (4)
          @(negedge hclk);
        hready_hold = 1'b0;
      end
      begin
        repeat (2)
          @(negedge hclk);
        reg_read(REG_CTRL, data);
      end
    join
    if (data != 32'h3)
      fail("regs", $sformatf("CTRL read under a held HREADY returned %h", data));

    // saturation of an outbound credit counter
    device.give_credits(0, 30);
    wait_cycles(40);
    reg_read(REG_CREDITS, data);
    if (data[4:0] != 5'd31)
      fail("regs", $sformatf("h2d_req credit counter reads %0d after 35 returns", data[4:0]));

    // counters over known traffic
    counted_traffic();
    check_counters(10, 6, 3, 0, 2, 0, 1);

    // a write of any value clears a counter
    for (int a = 4; a < 11; a++)
      reg_write(12'(a * 4), 32'hA5A5_0000 + a);
    for (int a = 4; a < 11; a++)
      expect_reg(12'(a * 4), 0, "counter after a clear");

    // counters hold while CNT_EN is 0
    reg_write(REG_CTRL, 32'h1);
    counted_traffic();
    for (int a = 4; a < 11; a++)
      expect_reg(12'(a * 4), 0, "counter with CNT_EN clear");
    reg_write(REG_CTRL, 32'h3);

    // REQ_EN withholds d2h_req credits, and returns them when set again
    reg_write(REG_CTRL, 32'h2);
    for (int k = 0; k < 12; k++)
      device.push_request(D2H_RDSHARED, line_at(120 + k, 1));
    wait_cycles(300);
    if (device.queued() != 4 || device.credits_held(0) != 0)
      fail("regs", $sformatf("with REQ_EN clear the device sent %0d requests and holds %0d credits",
                             12 - device.queued(), device.credits_held(0)));
    reg_write(REG_CTRL, 32'h3);
    `TB_WAIT(device.idle(), 2000, "requests after REQ_EN is set")
    wait_cycles(20);
    if (device.credits_held(0) != D2H_REQ_CREDITS)
      fail("regs", $sformatf("device holds %0d d2h_req credits after REQ_EN is set", device.credits_held(0)));

    // occupancy with completions and snoop answers held
    fabric.hold_all = 1;
    for (int k = 0; k < 10; k++)
      device.push_request(D2H_RDSHARED, line_at(140 + k, 1));
    `TB_WAIT(fabric.reads_open() == 10, 400, "ten held reads")
    wait_cycles(10);
    reg_read(REG_STATUS, data);
    if (data[14:8] != 10)
      fail("regs", $sformatf("STATUS shows %0d request tracker entries, expected 10", data[14:8]));
    fabric.release_all();
    wait_idle(2000);
    device.hold_snoops = 1;
    for (int k = 0; k < 3; k++)
      fabric.send_snoop(FAB_SNPDATA, line_at(140 + k, 1));
    `TB_WAIT(refm.host_snoops_held() == 3, 400, "three snoops at the device")
    wait_cycles(10);
    reg_read(REG_STATUS, data);
    if (data[21:16] != 3)
      fail("regs", $sformatf("STATUS shows %0d snoop tracker entries, expected 3", data[21:16]));
    device.hold_snoops = 0;
    wait_idle(2000);
    expect_reg(REG_STATUS, 32'h1, "STATUS at rest again");

    last_credit_go();
    last_credit_writeback();
    last_credit_read();
    read_timing(2, 0);
    read_timing(5, 1);
    read_timing(1, 2);
  endtask

  // ---------------------------------------------------------------- read sampling edge
  // A CREDITS read meets a ramp of one credit return a cycle on one channel,
  // so the count that it returns names the clk edge at which the register
  // was read.
  realtime ramp_times [$];
  longint  ramp_edges [$];
  int      ramp_channel = -1;
  realtime address_time;

  always @(posedge clk)
    if (ramp_channel >= 0 &&
        (ramp_channel == 0 && h2d_req_crd_rtn  || ramp_channel == 1 && h2d_rsp_crd_rtn  ||
         ramp_channel == 2 && h2d_data_crd_rtn || ramp_channel == 3 && fab_req_crd_rtn  ||
         ramp_channel == 4 && fab_srsp_crd_rtn || ramp_channel == 5 && fab_wdat_crd_rtn)) begin
      ramp_times.push_back($realtime);
      ramp_edges.push_back(now);
    end

  always @(posedge hclk)
    if (ahb_hsel && ahb_htrans[1] && ahb_hready)
      address_time = $realtime;

  task automatic read_timing(int channel, int lead);
    logic [31:0] data;
    int          start;
    int          steps;
    int          taken;
    realtime     end_time;
    realtime     latest;
    realtime     edge_time;

    // a ramp that ends at the counter's ceiling
    start = refm.outbound_credit(channel);
    steps = OUT_CREDIT_MAX - start;
    ramp_times.delete();
    ramp_edges.delete();
    ramp_channel = channel;
    if (channel < 3)
      device.give_credits(channel, steps);
    else
      fabric.give_credits(channel - 3, steps);
    wait_cycles(lead);
    reg_read(REG_CREDITS, data);
    @(posedge hclk);
    end_time = $realtime;
    wait_cycles(steps + 4);
    ramp_channel = -1;

    // The register gives the count from before its sampling edge. With one
    // return each edge, a count of start + n names the edge of return n + 1.
    taken  = int'(data[5 * channel +: 5]) - start;
    latest = end_time - 3.0 * hperiod_ns;
    if (ramp_edges.size() != steps || ramp_edges[$] - ramp_edges[0] != steps - 1) begin
      fail("regs", $sformatf("ramp on channel %0d took %0d returns over %0d edges, expected one an edge",
                             channel, ramp_edges.size(), ramp_edges.size() > 0 ? ramp_edges[$] - ramp_edges[0] + 1 : 0));
      return;
    end
    if (taken < 1 || taken >= steps) begin
      fail("regs", $sformatf("CREDITS read on channel %0d returned %0d, outside the ramp from %0d",
                             channel, data[5 * channel +: 5], start));
      return;
    end
    edge_time = ramp_times[taken];
    $display("NOTE regs: CREDITS read %0.3f ns after the address phase and %0.3f ns before the data phase ended",
             edge_time - address_time, end_time - edge_time);
    if (edge_time <= address_time || edge_time >= latest)
      fail("regs", $sformatf("CREDITS read at %0.3f ns, address phase at %0.3f ns, data phase ending at %0.3f ns",
                             edge_time, address_time, end_time));
  endtask

  // ---------------------------------------------------------------- the last outbound credit
  // With one credit left, one of four ready transfers leaves
  task automatic last_credit_go();
    int k;
    device.credit_hold[1] = 1;
    k = 0;
    while (refm.outbound_credit(1) > 1 && k < 64) begin
      device.push_request(5'h1E, line_at(960, k));
      `TB_WAIT(device.queued() == 0 && device.outstanding() == 0, 400, "an unsupported request spending a GO credit")
      k++;
    end
    wait_cycles(4);
    for (k = 0; k < 4; k++)
      device.push_request(5'h1E, line_at(961, k));
    wait_cycles(60);
    if (device.outstanding() != 3)
      fail("regs", $sformatf("%0d of four GO with one h2d_rsp credit left", 4 - device.outstanding()));
    device.credit_hold[1] = 0;
    wait_idle(2000);
  endtask

  task automatic last_credit_writeback();
    int unsigned writebacks;
    for (int k = 0; k < 4; k++) begin
      request_line(D2H_RDOWN, line_at(962 + k, 1));
      device.make_dirty(line_at(962 + k, 1));
    end
    wait_cycles(60);
    fabric.credit_hold[2] = 1;
    for (int k = 0; refm.outbound_credit(5) > 1 && k < 64; k++) begin
      request_line(D2H_RDOWN, line_at(966, k + 1));
      device.make_dirty(line_at(966, k + 1));
      request_line(D2H_DIRTYEVICT, line_at(966, k + 1));
      wait_cycles(20);
    end
    wait_cycles(4);
    writebacks = fabric.writebacks;
    for (int k = 0; k < 4; k++)
      device.push_request(D2H_DIRTYEVICT, line_at(962 + k, 1));
    wait_cycles(60);
    if (fabric.writebacks != writebacks + 1)
      fail("regs", $sformatf("%0d of four write-backs with one fab_wdat credit left", fabric.writebacks - writebacks));
    fabric.credit_hold[2] = 0;
    wait_idle(2000);
  endtask

  // A read whose allocation finishes with no fab_req credit waits for one.
  // Four reads of different banks meet the last credit, then three wait at
  // zero until the returns are let through.
  task automatic last_credit_read();
    logic [4:0] opcodes [4] = '{D2H_RDSHARED, D2H_RDOWN, D2H_RDANY, D2H_RDOWNNODATA};
    fabric.credit_hold[0] = 1;
    for (int k = 0; refm.outbound_credit(3) > 1 && k < 64; k++)
      request_line(D2H_RDSHARED, line_at(968 + k % 4, k + 1));
    wait_cycles(4);
    for (int k = 0; k < 4; k++)
      device.push_request(opcodes[k], line_at(972 + k, 1));
    wait_cycles(80);
    if (device.outstanding() != 3 || refm.outbound_credit(3) != 0)
      fail("regs", $sformatf("%0d of four reads done with one fab_req credit left, %0d credits after them",
                             4 - device.outstanding(), refm.outbound_credit(3)));
    fabric.credit_hold[0] = 0;
    wait_idle(2000);
  endtask

  // Ten requests (seven reads, two write-backs, one GO Error) and six snoops, three of them hits.
  int unsigned counted_tag = 1;

  task automatic counted_traffic();
    for (int k = 0; k < 4; k++)
      request_line(D2H_RDOWN, line_at(110 + k, counted_tag));
    for (int k = 0; k < 3; k++)
      request_line(D2H_RDSHARED, line_at(114 + k, counted_tag));
    device.make_dirty(line_at(110, counted_tag));
    device.make_dirty(line_at(111, counted_tag));
    wait_cycles(60);
    for (int k = 0; k < 3; k++)
      snoop_line(FAB_SNPDATA, line_at(114 + k, counted_tag));
    for (int k = 0; k < 3; k++)
      snoop_line(FAB_SNPINV, line_at(117 + k, counted_tag));
    request_line(D2H_DIRTYEVICT, line_at(110, counted_tag));
    request_line(D2H_DIRTYEVICT, line_at(111, counted_tag));
    request_line(5'h1D, line_at(118, counted_tag));
    wait_idle(2000);
    counted_tag++;
  endtask

  task automatic check_counters(int unsigned requests, int unsigned snoops, int unsigned hits, int unsigned back,
                                int unsigned writebacks, int unsigned retries, int unsigned goerrs);
    expect_reg(REG_CNT_REQ, requests, "CNT_REQ");
    expect_reg(REG_CNT_SNOOP, snoops, "CNT_SNOOP");
    expect_reg(REG_CNT_SNOOP_HIT, hits, "CNT_SNOOP_HIT");
    expect_reg(REG_CNT_BACKSNOOP, back, "CNT_BACKSNOOP");
    expect_reg(REG_CNT_WRITEBACK, writebacks, "CNT_WRITEBACK");
    expect_reg(REG_CNT_RETRY, retries, "CNT_RETRY");
    expect_reg(REG_CNT_GOERR, goerrs, "CNT_GOERR");
  endtask

  // ================================================================ run: workload
  localparam int WORKLOAD_SETS   = 256;
  localparam int WORKLOAD_WARMUP = 1000;
  localparam int WORKLOAD_WINDOW = 4000;

  task automatic run_workload();
    int unsigned tag;
    int unsigned issued;
    int unsigned start_count;
    longint      start_edge;
    int unsigned lines;
    real         rate;
    power_up();

    // fill the sets with fast completions
    fabric.read_latency       = 10;
    device.dirty_percent      = 0;
    device.drop_clean_percent = 0;
    issued = 0;
    for (int way = 1; way <= 4; way++)
      for (int set = 0; set < WORKLOAD_SETS; set++) begin
        `TB_WAIT(device.queued() < 16, 2000, "room in the request queue")
        device.push_request(workload_opcode(issued), line_at(set, way));
        issued++;
      end
    `TB_WAIT(device.idle(), 6000, "the filter to fill")
    for (int set = 0; set < WORKLOAD_SETS; set += 2)
      device.make_dirty(line_at(set, 1 + set % 4));

    // reads of new lines: every allocation takes a victim
    fabric.read_latency       = 119;
    device.snoop_delay_min    = 1;
    device.snoop_delay_max    = 40;
    device.dirty_percent      = 40;
    device.drop_clean_percent = 25;
    tag         = 5;
    start_count = 0;
    start_edge  = 0;
    for (int k = 0; now < start_edge + WORKLOAD_WINDOW || start_edge == 0; k++) begin
      while (device.queued() >= 16)
        @(posedge clk);
      device.push_request(workload_opcode(issued), line_at(k % WORKLOAD_SETS, tag + k / WORKLOAD_SETS));
      issued++;
      if (start_edge == 0 && k > 0 && device.reads_completed > 4 * WORKLOAD_SETS + 200 &&
          now > WORKLOAD_WARMUP) begin
        start_edge  = now;
        start_count = device.reads_completed;
        refm.clear_statistics();
      end
    end
    lines = device.reads_completed - start_count;
    refm.print_statistics("workload");
    rate  = real'(lines) * 1000.0 / real'(now - start_edge);
    $display("FIGURE lines_per_kcycle %0d", int'(rate));
    $display("FIGURE tracker_depth %0d", TRACKER_DEPTH);
    if (rate * 12.8 / real'(TRACKER_DEPTH) < 98.0)
      fail("workload", $sformatf("%0.1f lines per 1,000 cycles is below 98%% of depth over 128 cycles", rate));
    if (refm.reqs.size() > 0 && refm.entries_held_max > SNOOP_DEPTH)
      fail("workload", "snoop tracker over its depth");
    device.request_queue.delete();
  endtask

  function automatic logic [4:0] workload_opcode(int unsigned index);
    case (index % 4)
      0:       return D2H_RDOWN;
      1:       return D2H_RDSHARED;
      2:       return D2H_RDOWN;
      default: return D2H_RDANY;
    endcase
  endfunction

  // ================================================================ run: mixed
  // Every read of a new line is followed by a DirtyEvict of a line read
  // earlier, with the write-pull data 24 cycles after its GO_WritePull.
  task automatic run_mixed();
    logic [39:0] held [$];
    int unsigned start_count;
    longint      start_edge;
    real         rate;
    int unsigned tag;
    power_up();
    fabric.read_latency  = 10;
    device.dirty_percent = 100;
    for (int k = 0; k < 128; k++) begin
      `TB_WAIT(device.queued() < 16, 2000, "room in the request queue")
      device.push_request(D2H_RDOWN, line_at(k * 2, 1));
      held.push_back(line_at(k * 2, 1));
    end
    `TB_WAIT(device.idle(), 4000, "the first lines")

    fabric.read_latency = 119;
    device.pull_delay   = 24;
    tag         = 2;
    start_edge  = 0;
    start_count = 0;
    for (int k = 0; now < start_edge + WORKLOAD_WINDOW || start_edge == 0; k++) begin
      logic [39:0] line;
      logic [39:0] victim;
      while (device.queued() >= 16)
        @(posedge clk);
      line = line_at((k * 2) % 512, tag + k / 256);
      device.push_request(D2H_RDOWN, line);
      held.push_back(line);
      victim = held.pop_front();
      if (device.holds_dirty(victim))
        device.push_request(D2H_DIRTYEVICT, victim);
      else if (device.holds(victim))
        device.push_request(D2H_CLEANEVICT, victim);
      if (start_edge == 0 && now > WORKLOAD_WARMUP + 2000) begin
        start_edge  = now;
        start_count = device.reads_completed;
        refm.clear_statistics();
      end
    end
    rate = real'(device.reads_completed - start_count) * 1000.0 / real'(now - start_edge);
    refm.print_statistics("mixed");
    $display("FIGURE mixed_lines_per_kcycle %0d", int'(rate));
    $display("NOTE mixed run: %0d reads and evictions completed", device.reads_completed + device.evictions_completed);
    device.request_queue.delete();
  endtask

  // ================================================================ run: random
  // Reads, evictions, snoops and stalls drawn from the seed, on a pool of
  // lines with one request a set at a time.
  task automatic run_random();
    int unsigned steps;
    logic [39:0] pool [$];
    power_up();
    fabric.read_latency       = random_range(8, 60);
    fabric.data_lag           = random_range(0, 3);
    device.snoop_delay_min    = 1;
    device.snoop_delay_max    = random_range(4, 40);
    device.dirty_percent      = 50;
    device.drop_clean_percent = 20;
    device.credit_delay       = random_range(1, 4);
    fabric.credit_delay       = random_range(1, 4);
    for (int k = 0; k < 48; k++)
      pool.push_back(line_at(random_range(0, 63) * 16 + k % 16, random_range(1, 6)));
    steps = 0;
    while (steps < 4000 && now < 24000) begin
      logic [39:0] line;
      int unsigned choice;
      line   = pool[random_range(0, pool.size() - 1)];
      choice = random_range(0, 99);
      if (device.queued() < 4 && !request_pending_in_set(line)) begin
        if (choice < 45 && !device.holds(line))
          device.push_request(workload_opcode(choice), line);
        else if (choice < 55 && !device.holds(line))
          device.push_request(D2H_RDCURR, line);
        else if (choice < 70 && device.holds_dirty(line))
          device.push_request(D2H_DIRTYEVICT, line);
        else if (choice < 75 && device.holds(line) && !device.holds_dirty(line))
          device.push_request(choice % 2 ? D2H_CLEANEVICT : D2H_CLEANEVICTNODATA, line);
        else if (choice < 77)
          device.push_request(5'h1C, line);
      end
      if (choice >= 80 && fabric.snoop_queue.size() < 4 && !fabric.snoop_open(line))
        fabric.send_snoop(random_range(1, 3), line);
      if (choice == 99)
        fabric.error_line[line] = 1;
      else if (choice == 98 && fabric.error_line.exists(line))
        fabric.error_line.delete(line);
      if (choice == 97)
        fabric.poison_line[line] = 1;
      steps++;
      wait_cycles(random_range(0, 3));
    end
  endtask

  function automatic bit request_pending_in_set(logic [39:0] line);
    foreach (device.request_queue[i])
      if (device.request_queue[i].addr[9:0] == line[9:0])
        return 1;
    foreach (device.pending[c])
      if (device.pending[c].addr[9:0] == line[9:0])
        return 1;
    return 0;
  endfunction

  // ================================================================ run: windows
  // A host snoop swept across the timing window of a request to a line that
  // the device holds modified. Case 1 snoops the victim V of a read of A in
  // a full set, case 3 snoops X around its DirtyEvict, the latter also with
  // h2d_req short of credit. The offset is the fab_snp edge less the d2h_req
  // edge. Each trial has its own set and starts and ends at rest.
  localparam int WINDOW_LEAD  = 10;
  localparam int VICTIM_FIRST = -8;
  localparam int VICTIM_LAST  = 20;
  localparam int EVICT_FIRST  = -8;
  localparam int EVICT_LAST   = 12;
  localparam int CREDIT_HOLD  = 30;
  localparam int POOL_LINES   = 16;
  localparam int POOL_SET     = 200;

  // ---------------------------------------------------------------- port log of a trial
  typedef enum int {
    W_D2H_REQ, W_D2H_RSP, W_D2H_DATA, W_H2D_REQ, W_H2D_RSP, W_H2D_DATA,
    W_FAB_REQ, W_FAB_CMP, W_FAB_SNP, W_FAB_SRSP, W_WRITEBACK, W_SNOOP_DATA
  } window_port_e;

  typedef struct {
    longint       sampled;
    window_port_e port;
    logic [39:0]  line;
    int           opcode;
  } window_event_t;

  bit            window_on         = 0;
  bit            window_pool_ready = 0;
  window_event_t window_log [$];
  string         window_label [logic [39:0]];
  logic [39:0]   window_uqid [int];
  logic [39:0]   window_cqid [int];
  logic [39:0]   window_htag [int];
  logic [39:0]   window_tag [int];

  function automatic void window_begin();
    window_log.delete();
    window_label.delete();
    window_uqid.delete();
    window_cqid.delete();
    window_htag.delete();
    window_tag.delete();
    window_on = 1;
  endfunction

  function automatic void window_add(window_port_e port, logic [39:0] line, int opcode);
    window_event_t item;
    item.sampled = now;
    item.port    = port;
    item.line    = line;
    item.opcode  = opcode;
    window_log.push_back(item);
  endfunction

  always @(posedge clk)
    if (window_on) begin
      if (d2h_req_valid && window_label.exists(d2h_req_addr)) begin
        window_cqid[int'(d2h_req_cqid)] = d2h_req_addr;
        window_add(W_D2H_REQ, d2h_req_addr, d2h_req_opcode);
      end
      if (h2d_req_valid && window_label.exists(h2d_req_addr)) begin
        window_uqid[int'(h2d_req_uqid)] = h2d_req_addr;
        window_add(W_H2D_REQ, h2d_req_addr, h2d_req_opcode);
      end
      if (h2d_rsp_valid && window_cqid.exists(int'(h2d_rsp_cqid))) begin
        if (h2d_rsp_opcode == H2D_GO_WRITEPULL)
          window_uqid[int'(h2d_rsp_data)] = window_cqid[h2d_rsp_cqid];
        window_add(W_H2D_RSP, window_cqid[h2d_rsp_cqid], {h2d_rsp_opcode, h2d_rsp_data[3:0]});
      end
      if (h2d_data_valid && window_cqid.exists(int'(h2d_data_cqid)))
        window_add(W_H2D_DATA, window_cqid[h2d_data_cqid], 0);
      if (d2h_rsp_valid && window_uqid.exists(int'(d2h_rsp_uqid)))
        window_add(W_D2H_RSP, window_uqid[d2h_rsp_uqid], d2h_rsp_opcode);
      if (d2h_data_valid && window_uqid.exists(int'(d2h_data_uqid)))
        window_add(W_D2H_DATA, window_uqid[d2h_data_uqid], d2h_data_bogus);
      if (fab_req_valid && window_label.exists(fab_req_addr)) begin
        window_tag[int'(fab_req_tag)] = fab_req_addr;
        window_add(W_FAB_REQ, fab_req_addr, fab_req_opcode);
      end
      if (fab_cmp_valid && window_tag.exists(int'(fab_cmp_tag)))
        window_add(W_FAB_CMP, window_tag[fab_cmp_tag], fab_cmp_state);
      if (fab_snp_valid && window_label.exists(fab_snp_addr)) begin
        window_htag[int'(fab_snp_htag)] = fab_snp_addr;
        window_add(W_FAB_SNP, fab_snp_addr, fab_snp_opcode);
      end
      if (fab_srsp_valid && window_htag.exists(int'(fab_srsp_htag)))
        window_add(W_FAB_SRSP, window_htag[fab_srsp_htag], fab_srsp_opcode);
      if (fab_wdat_valid && fab_wdat_kind == FAB_WDAT_WRITEBACK && window_label.exists(fab_wdat_addr))
        window_add(W_WRITEBACK, fab_wdat_addr, 0);
      if (fab_wdat_valid && fab_wdat_kind == FAB_WDAT_SNOOPDATA && window_htag.exists(int'(fab_wdat_htag)))
        window_add(W_SNOOP_DATA, window_htag[fab_wdat_htag], 0);
    end

  // Index of the first logged transfer of a port and line, or -1.
  function automatic int window_find(window_port_e port, logic [39:0] line);
    foreach (window_log[i])
      if (window_log[i].port == port && window_log[i].line == line)
        return i;
    return -1;
  endfunction

  function automatic longint window_edge(window_port_e port, logic [39:0] line);
    int i;
    i = window_find(port, line);
    return i < 0 ? -1 : window_log[i].sampled;
  endfunction

  function automatic int window_count(window_port_e port, logic [39:0] line);
    int count;
    count = 0;
    foreach (window_log[i])
      if (window_log[i].port == port && window_log[i].line == line)
        count++;
    return count;
  endfunction

  // String operands keep Verilator from padding a choice of literals.
  function automatic string text_if(bit condition, string yes, string no);
    return condition ? yes : no;
  endfunction

  function automatic string request_text(int rid);
    if (rid < 0)
      return "request";
    return d2h_req_name(refm.reqs[rid].opcode);
  endfunction

  function automatic string signed_text(longint value);
    return value > 0 ? $sformatf("+%0d", value) : $sformatf("%0d", value);
  endfunction

  // ---------------------------------------------------------------- message names
  function automatic string fab_snoop_name(int opcode);
    case (opcode)
      FAB_SNPDATA: return "SnpData";
      FAB_SNPINV:  return "SnpInv";
      FAB_SNPCUR:  return "SnpCur";
      default:     return $sformatf("snoop_%0d", opcode);
    endcase
  endfunction

  function automatic string fab_srsp_name(int opcode);
    case (opcode)
      FAB_RSPI:     return "RspI";
      FAB_RSPS:     return "RspS";
      FAB_RSPV:     return "RspV";
      TB_FAB_RSPVFWDV: return "RspVFwdV";
      FAB_RSPIFWDM: return "RspIFwdM";
      FAB_RSPSFWDM: return "RspSFwdM";
      default:      return $sformatf("response_%0d", opcode);
    endcase
  endfunction

  function automatic string d2h_rsp_name(int opcode);
    case (opcode)
      D2H_RSPSHITSE: return "RspSHitSE";
      D2H_RSPIHITI:  return "RspIHitI";
      D2H_RSPIHITSE: return "RspIHitSE";
      D2H_RSPVHITV:  return "RspVHitV";
      D2H_RSPSFWDM:  return "RspSFwdM";
      D2H_RSPIFWDM:  return "RspIFwdM";
      D2H_RSPVFWDV:  return "RspVFwdV";
      default:       return $sformatf("response_%02h", opcode);
    endcase
  endfunction

  function automatic string h2d_rsp_name(int code);
    logic [3:0] opcode;
    logic [3:0] state;
    opcode = code[7:4];
    state  = code[3:0];
    if (opcode == H2D_GO_WRITEPULL)
      return "GO_WritePull";
    if (opcode == H2D_GO_WRITEPULL_DROP)
      return "GO_WritePull_Drop";
    case (state)
      GO_STATE_I: return "GO-I";
      GO_STATE_S: return "GO-S";
      GO_STATE_E: return "GO-E";
      GO_STATE_M: return "GO-M";
      default:    return "GO-Err";
    endcase
  endfunction

  function automatic string window_event_text(window_event_t item);
    string name;
    name = window_label.exists(item.line) ? window_label[item.line] : $sformatf("%h", item.line);
    case (item.port)
      W_D2H_REQ:  return $sformatf("d2h_req %s %s", d2h_req_name(5'(item.opcode)), name);
      W_D2H_RSP:  return $sformatf("d2h_rsp %s %s", d2h_rsp_name(item.opcode), name);
      W_D2H_DATA: return item.opcode != 0 ? $sformatf("d2h_data %s bogus", name) : $sformatf("d2h_data %s", name);
      W_H2D_REQ:  return $sformatf("h2d_req %s %s", fab_snoop_name(item.opcode), name);
      W_H2D_RSP:  return $sformatf("h2d_rsp %s %s", h2d_rsp_name(item.opcode), name);
      W_H2D_DATA: return $sformatf("h2d_data %s", name);
      W_FAB_REQ:  return $sformatf("fab_req %s", name);
      W_FAB_CMP:  return $sformatf("fab_cmp %s", name);
      W_FAB_SNP:  return $sformatf("fab_snp %s %s", fab_snoop_name(item.opcode), name);
      W_FAB_SRSP: return $sformatf("fab_srsp %s %s", fab_srsp_name(item.opcode), name);
      W_WRITEBACK: return $sformatf("fab_wdat write-back %s", name);
      default:    return $sformatf("fab_wdat snoop data %s", name);
    endcase
  endfunction

  // The trial's transfers, with edges counted from the request's d2h_req.
  function automatic string window_story(longint base);
    string text;
    text = $sformatf("ports from edge %0d:", base);
    foreach (window_log[i])
      text = {text, i == 0 ? " " : ", ", signed_text(window_log[i].sampled - base), " ",
              window_event_text(window_log[i])};
    return text;
  endfunction

  // ---------------------------------------------------------------- run
  task automatic run_windows();
    logic [1:0] opcodes [2];
    string      failed;
    string      outcomes;
    power_up();
    fabric.read_latency    = 10;
    device.snoop_delay_min = 4;
    device.snoop_delay_max = 4;
    device.pull_delay      = 12;
    opcodes = '{FAB_SNPINV, FAB_SNPDATA};
    window_calibrate();

    // case 1: host snoop around the read that victimizes V
    foreach (opcodes[k]) begin
      failed   = "";
      outcomes = "";
      for (int offset = VICTIM_FIRST; offset <= VICTIM_LAST; offset++)
        victim_trial(32 * k + offset - VICTIM_FIRST, offset, opcodes[k], failed, outcomes);
      $display("NOTE windows case 1 %s offsets %0d to %s:%s", fab_snoop_name(opcodes[k]), VICTIM_FIRST,
               signed_text(VICTIM_LAST), outcomes);
      $display("NOTE windows case 1 %s failed offsets:%s", fab_snoop_name(opcodes[k]), failed == "" ? " none" : failed);
    end

    // case 3: host snoop around a DirtyEvict, then with h2d_req short of credit
    for (int short = 0; short < 2; short++)
      foreach (opcodes[k]) begin
        string sweep;
        sweep    = short ? {fab_snoop_name(opcodes[k]), " h2d_req short"} : fab_snoop_name(opcodes[k]);
        failed   = "";
        outcomes = "";
        for (int offset = EVICT_FIRST; offset <= EVICT_LAST; offset++)
          evict_trial(100 + 20 * (2 * short + k) + offset - EVICT_FIRST, offset, opcodes[k], short, failed, outcomes);
        $display("NOTE windows case 3 %s offsets %0d to %s:%s", sweep, EVICT_FIRST, signed_text(EVICT_LAST), outcomes);
        $display("NOTE windows case 3 %s failed offsets:%s", sweep, failed == "" ? " none" : failed);
      end
  endtask

  // ---------------------------------------------------------------- uncontended reference edges
  // The sweeps must reach past the victim's back-snoop and the GO_WritePull.
  task automatic window_calibrate();
    logic [39:0] victim;
    logic [39:0] line;
    longint      base;
    longint      back;
    victim = line_at(90, 1);
    line   = line_at(90, 9);
    request_line(D2H_RDOWN, victim);
    device.make_dirty(victim);
    reserve_ways(90, 2, 3);
    wait_cycles(20);
    window_begin();
    window_label[victim] = "V";
    window_label[line]   = "A";
    device.push_request(D2H_RDSHARED, line, WINDOW_LEAD);
    `TB_WAIT(refm.find_request(line) >= 0 && refm.reqs[refm.find_request(line)].done, 1000, "the read of A")
    fabric.release_all();
    wait_idle(3000);
    window_on = 0;
    base = window_edge(W_D2H_REQ, line);
    back = window_edge(W_H2D_REQ, victim);
    $display("NOTE windows case 1 alone: %s", window_story(base));
    if (back < 0 || back - base + 4 > VICTIM_LAST)
      fail("windows", $sformatf("case 1 sweep to %s does not reach 4 cycles past the back-snoop of V; %s",
                                signed_text(VICTIM_LAST), window_story(base)));

    line = line_at(91, 1);
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    wait_cycles(20);
    window_begin();
    window_label[line] = "X";
    device.push_request(D2H_DIRTYEVICT, line, WINDOW_LEAD);
    `TB_WAIT(device.idle(), 1000, "the DirtyEvict of X")
    wait_idle(2000);
    window_on = 0;
    base = window_edge(W_D2H_REQ, line);
    back = window_edge(W_H2D_RSP, line);
    $display("NOTE windows case 3 alone: %s", window_story(base));
    if (back < 0 || back - base + 4 > EVICT_LAST)
      fail("windows", $sformatf("case 3 sweep to %s does not reach 4 cycles past the GO_WritePull of X; %s",
                                signed_text(EVICT_LAST), window_story(base)));
  endtask

  // ---------------------------------------------------------------- case 1 trial
  // V is the only way of the set in S or E, the others are reserved by held
  // reads, so the read of A must take V as its victim unless the snoop has
  // already removed it.
  task automatic victim_trial(int set, int offset, logic [1:0] opcode, inout string failed, inout string outcomes);
    logic [39:0] victim;
    logic [39:0] line;
    longint      base;
    longint      srsp_edge;
    longint      writeback;
    longint      snoop_data;
    int          srsp;
    int          sid;
    int          rid;
    int unsigned first_fail;
    string       what;
    string       problem;
    string       outcome;
    victim = line_at(set, 1);
    line   = line_at(set, 9);
    what   = $sformatf("case 1 %s offset %s", fab_snoop_name(opcode), signed_text(offset));
    request_line(D2H_RDOWN, victim);
    device.make_dirty(victim);
    reserve_ways(set, 2, 3);
    wait_cycles(20);

    window_begin();
    window_label[victim] = "V";
    window_label[line]   = "A";
    first_fail = fail_count;
    device.push_request(D2H_RDSHARED, line, WINDOW_LEAD);
    fabric.send_snoop(opcode, victim, WINDOW_LEAD + offset);
    `TB_WAIT(window_find(W_FAB_SNP, victim) >= 0 && !fabric.snoop_open(victim) && refm.find_request(line) >= 0 &&
             refm.reqs[refm.find_request(line)].done, 1000, {what, ": the snoop of V and the read of A"})
    fabric.release_all();
    wait_idle(3000);
    window_on = 0;

    base       = window_edge(W_D2H_REQ, line);
    srsp       = window_find(W_FAB_SRSP, victim);
    srsp_edge  = srsp < 0 ? -1 : window_log[srsp].sampled;
    writeback  = window_edge(W_WRITEBACK, victim);
    snoop_data = window_edge(W_SNOOP_DATA, victim);
    sid        = refm.find_host_snoop(victim);
    rid        = refm.find_request(line);
    problem    = "";
    outcome    = "?";
    if (base < 0 || window_edge(W_FAB_SNP, victim) - base != offset)
      problem = "the snoop and the read were not sampled at the intended offset";
    else if (srsp < 0)
      problem = "the snoop of V got no fab_srsp";
    else if (window_log[srsp].opcode inside {FAB_RSPI, FAB_RSPS} && (writeback < 0 || writeback >= srsp_edge))
      problem = $sformatf("%s without data at %s while the device held V modified and no write-back of V had left",
                          fab_srsp_name(window_log[srsp].opcode), signed_text(srsp_edge - base));
    else if (window_log[srsp].opcode inside {FAB_RSPIFWDM, FAB_RSPSFWDM} && snoop_data < 0)
      problem = $sformatf("%s without snoop data", fab_srsp_name(window_log[srsp].opcode));
    else if (rid >= 0 && refm.reqs[rid].has_victim && refm.snps[refm.reqs[rid].victim_snoop].addr != victim)
      problem = $sformatf("the read of A took %h as its victim instead of V",
                          refm.snps[refm.reqs[rid].victim_snoop].addr);
    else if (sid >= 0 && refm.snps[sid].fwd && rid >= 0 && refm.reqs[rid].has_victim &&
             (refm.snps[refm.reqs[rid].victim_snoop].t_fwd <= srsp_edge ||
              refm.snps[refm.reqs[rid].victim_snoop].t_fwd <= snoop_data))
      problem = "the back-snoop of V left before the forwarded host snoop's fab_srsp and data";
    if (problem == "" && fail_count != first_fail)
      problem = $sformatf("%0d checks of the models failed during the trial", fail_count - first_fail);

    if (problem != "")
      outcome = "x";
    else if (sid >= 0 && refm.snps[sid].fwd)
      outcome = rid >= 0 && refm.reqs[rid].has_victim ? "H" : "N";
    else
      outcome = "M";
    outcomes = {outcomes, " ", signed_text(offset), outcome};
    $display("NOTE windows %s: %s", what, window_story(base));
    if (problem != "") begin
      failed = {failed, " ", signed_text(offset)};
      fail("windows", $sformatf("%s: %s; %s", what, problem, window_story(base)));
    end
  endtask

  // ---------------------------------------------------------------- case 3 trial
  task automatic evict_trial(int set, int offset, logic [1:0] opcode, bit short, inout string failed,
                             inout string outcomes);
    logic [39:0] line;
    longint      base;
    longint      pull;
    longint      srsp_edge;
    longint      writeback;
    longint      snoop_data;
    longint      forward;
    longint      response;
    int          srsp;
    bit          snoop_first;
    bit          evict_first;
    int unsigned first_fail;
    string       what;
    string       problem;
    line = line_at(set, 1);
    what = $sformatf("case 3 %s offset %s", fab_snoop_name(opcode), signed_text(offset));
    if (short)
      what = $sformatf("case 3 %s h2d_req short offset %s", fab_snoop_name(opcode), signed_text(offset));
    request_line(D2H_RDOWN, line);
    device.make_dirty(line);
    wait_cycles(20);
    if (short)
      spend_snoop_credits(what);

    window_begin();
    window_label[line] = "X";
    first_fail = fail_count;
    device.push_request(D2H_DIRTYEVICT, line, WINDOW_LEAD);
    fabric.send_snoop(opcode, line, WINDOW_LEAD + offset);
    if (short) begin
      `TB_WAIT(window_find(W_D2H_REQ, line) >= 0 && window_find(W_FAB_SNP, line) >= 0, 100,
               {what, ": the DirtyEvict and the snoop"})
      wait_cycles(CREDIT_HOLD);
      device.credit_hold[0] = 0;
    end
    `TB_WAIT(device.idle() && !fabric.snoop_open(line) && fabric.snoop_queue.size() == 0, 1000,
             {what, ": the DirtyEvict and the snoop of X"})
    wait_idle(2000);
    window_on = 0;

    base       = window_edge(W_D2H_REQ, line);
    pull       = window_edge(W_H2D_RSP, line);
    srsp       = window_find(W_FAB_SRSP, line);
    srsp_edge  = srsp < 0 ? -1 : window_log[srsp].sampled;
    writeback  = window_edge(W_WRITEBACK, line);
    snoop_data = window_edge(W_SNOOP_DATA, line);
    forward    = window_edge(W_H2D_REQ, line);
    response   = window_edge(W_D2H_RSP, line);

    // the two orders that section 10 allows
    snoop_first = srsp >= 0 && forward >= 0 && pull > srsp_edge && pull > snoop_data && pull > response;
    evict_first = srsp >= 0 && forward < 0 && window_log[srsp].opcode == FAB_RSPI && pull >= 0 &&
                  writeback > pull && srsp_edge > writeback;

    problem = "";
    if (base < 0 || window_edge(W_FAB_SNP, line) - base != offset)
      problem = "the snoop and the DirtyEvict were not sampled at the intended offset";
    else if (srsp < 0)
      problem = "the snoop of X got no fab_srsp";
    else if (window_log[srsp].opcode inside {FAB_RSPI, FAB_RSPS} && (writeback < 0 || writeback >= srsp_edge))
      problem = $sformatf("%s without data at %s before the write-back of X had left",
                          fab_srsp_name(window_log[srsp].opcode), signed_text(srsp_edge - base));
    else if (offset <= 0 && !snoop_first)
      problem = "the snoop, sampled at or before the DirtyEvict, was not ordered first (GO_WritePull must follow its fab_srsp, data and d2h_rsp)";
    else if (!snoop_first && !evict_first)
      problem = "neither the snoop nor the DirtyEvict was ordered first";
    if (problem == "" && fail_count != first_fail)
      problem = $sformatf("%0d checks of the models failed during the trial", fail_count - first_fail);

    outcomes = {outcomes, " ", signed_text(offset), problem != "" ? "x" : snoop_first ? "S" : "E"};
    $display("NOTE windows %s: %s", what, window_story(base));
    if (problem != "") begin
      failed = {failed, " ", signed_text(offset)};
      fail("windows", $sformatf("%s: %s; %s", what, problem, window_story(base)));
    end
    if (short)
      wait_cycles(40);
  endtask

  // Holds h2d_req credit returns and spends the block's credits on SnpCur
  // hits of lines that the device keeps.
  task automatic spend_snoop_credits(string what);
    if (!window_pool_ready) begin
      for (int k = 0; k < POOL_LINES; k++)
        device.push_request(D2H_RDOWN, line_at(POOL_SET + k, 1));
      `TB_WAIT(device.idle(), 2000, "the lines for spending h2d_req credits")
      wait_cycles(20);
      window_pool_ready = 1;
    end
    device.credit_hold[0] = 1;
    for (int round = 0; round < 4 && refm.outbound_credit(0) > 0; round++) begin
      int count;
      count = refm.outbound_credit(0);
      for (int k = 0; k < count && k < POOL_LINES; k++)
        fabric.send_snoop(FAB_SNPCUR, line_at(POOL_SET + k, 1));
      `TB_WAIT(fabric.snoop_queue.size() == 0 && fabric.line_snooped.num() == 0, 600,
               {what, ": SnpCur hits spending h2d_req credits"})
      wait_cycles(4);
    end
    if (refm.outbound_credit(0) != 0)
      fail("windows", $sformatf("%s: %0d h2d_req credits left after spending them", what, refm.outbound_credit(0)));
  endtask

  // ================================================================ run: contracts
  // Neighbours that keep their contracts right at the edges the contracts
  // allow: initial credits from the cycle after the block's first return,
  // and reads completed 0 to 8 cycles after the answer to a snoop of their
  // line that the fabric ordered ahead of them.
  localparam int CONTRACT_CREDITS [6] = '{2, 3, 4, 5, 2, 3};

  function automatic logic [31:0] contract_credits_word();
    logic [31:0] word;
    word = '0;
    for (int c = 0; c < 6; c++)
      word[5 * c +: 5] = CONTRACT_CREDITS[c];
    return word;
  endfunction

  task automatic run_contracts();
    device.h2d_credits = '{CONTRACT_CREDITS[0], CONTRACT_CREDITS[1], CONTRACT_CREDITS[2]};
    fabric.fab_credits = '{CONTRACT_CREDITS[3], CONTRACT_CREDITS[4], CONTRACT_CREDITS[5]};
    power_up();
    fabric.read_latency = 8;
    check_initial_credits("after power-up");
    for (int c = 0; c < 6; c++)
      spend_credits(c);

    // rst_n in mid-traffic
    device.dirty_percent = 50;
    start_traffic(400, 48);
    wait_cycles(300);
    @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b0;
    stop_traffic();
    wait_cycles(20);
    @(posedge clk);
    #(period_ns / 3.0) rst_n = 1'b1;
    wait_for_credits(400);
    check_initial_credits("after rst_n in mid-traffic");
    start_traffic(200, 32);
    `TB_WAIT(traffic_left == 0, 8000, "traffic after the reset")
    wait_idle(4000);
    device.dirty_percent = 0;
    for (int c = 0; c < 6; c++)
      spend_credits(c);

    read_behind_snoop_sweep();
  endtask

  // The neighbours start one edge after the block and return every initial
  // credit, which the block must count in full.
  task automatic check_initial_credits(string what);
    `TB_WAIT(device.credit_due[0].size() == 0 && device.credit_due[1].size() == 0 &&
             device.credit_due[2].size() == 0 && fabric.credit_due[0].size() == 0 &&
             fabric.credit_due[1].size() == 0 && fabric.credit_due[2].size() == 0, 100,
             "the neighbours' initial credits")
    for (int side = 0; side < 2; side++)
      if (first_block_return[side] < 0 || first_neighbour_return[side] != first_block_return[side] + 1)
        fail("contracts", $sformatf("%s: first credit returns of side %0d at edge %0d from the block and %0d to it",
                                    what, side, first_block_return[side], first_neighbour_return[side]));
    expect_reg(REG_CREDITS, contract_credits_word(), {"CREDITS ", what});
  endtask

  // With the neighbour's returns of one channel held, work for two transfers
  // more than its credits must send exactly its credits and leave 0.
  task automatic spend_credits(int channel);
    logic [39:0] lines [$];
    logic [31:0] data;
    longint      sent_before;
    int          count;
    count = CONTRACT_CREDITS[channel] + 2;
    for (int k = 0; k < count; k++)
      lines.push_back(line_at(640 + channel * 8 + k, 20 + traffic_tag));
    traffic_tag++;

    // lines the device must hold first
    if (channel == 0 || channel == 5) begin
      foreach (lines[k])
        device.push_request(D2H_RDOWN, lines[k]);
      `TB_WAIT(device.idle(), 2000, "the lines to snoop or evict")
      wait_cycles(40);
    end

    if (channel < 3)
      device.credit_hold[channel] = 1;
    else
      fabric.credit_hold[channel - 3] = 1;
    wait_cycles(4);
    sent_before = out_transfers[channel];
    foreach (lines[k])
      case (channel)
        0:       fabric.send_snoop(FAB_SNPDATA, lines[k]);
        4:       fabric.send_snoop(FAB_SNPCUR, lines[k]);
        5: begin
          device.make_dirty(lines[k]);
          device.push_request(D2H_DIRTYEVICT, lines[k]);
        end
        default: device.push_request(D2H_RDSHARED, lines[k]);
      endcase
    wait_cycles(150);
    if (out_transfers[channel] - sent_before != CONTRACT_CREDITS[channel])
      fail("contracts", $sformatf("outbound channel %0d sent %0d transfers on %0d credits", channel,
                                  out_transfers[channel] - sent_before, CONTRACT_CREDITS[channel]));
    reg_read(REG_CREDITS, data);
    if (data[5 * channel +: 5] != 0)
      fail("contracts", $sformatf("outbound channel %0d kept %0d credits with work waiting", channel,
                                  data[5 * channel +: 5]));

    if (channel < 3)
      device.credit_hold[channel] = 0;
    else
      fabric.credit_hold[channel - 3] = 0;
    wait_idle(3000);
    expect_reg(REG_CREDITS, contract_credits_word(), $sformatf("CREDITS after spending channel %0d", channel));
  endtask

  // A read of a line in R meets SnpInv of its line before its completion.
  // The snoop goes to the device, which answers early or late, and the
  // fabric completes the read gap cycles after it received fab_srsp. The
  // grant must stay in the filter, so a later snoop of the dirty line is
  // forwarded. The second half upgrades a line the device holds shared.
  task automatic read_behind_snoop_sweep();
    int trial;
    trial = 0;
    for (int upgrade = 0; upgrade < 2; upgrade++)
      for (int late = 0; late < 2; late++)
        for (int gap = 0; gap <= 8; gap++) begin
          logic [39:0] line;
          int          sid;
          line = line_at(700 + trial, 1);
          trial++;
          if (upgrade) begin
            request_line(D2H_RDSHARED, line);
            wait_cycles(40);
          end
          device.snoop_delay_min = late ? 30 : 1;
          device.snoop_delay_max = late ? 30 : 1;
          fabric.answer_gap      = gap;
          fabric.hold_line[line] = 1;
          device.push_request(D2H_RDOWN, line);
          `TB_WAIT(fabric.read_received(line), 400, "the held read")
          fabric.send_snoop(FAB_SNPINV, line);
          `TB_WAIT(fabric.snoop_open(line), 100, "the snoop ahead of the read")
          fabric.release_line(line);
          `TB_WAIT(device.idle() && fabric.idle(), 600, "the read behind the snoop")

          sid = refm.find_host_snoop(line);
          if (sid < 0 || !refm.snps[sid].fwd)
            fail("contracts", $sformatf("snoop of %h ahead of its read did not reach the device", line));
          if (fabric.last_cmp_edge[line] != fabric.last_close_edge[line] + 1 + gap)
            fail("contracts", $sformatf("completion of %h at edge %0d, %0d after the snoop's answer, expected %0d",
                                        line, fabric.last_cmp_edge[line],
                                        fabric.last_cmp_edge[line] - fabric.last_close_edge[line], gap + 1));

          device.make_dirty(line);
          wait_cycles(20);
          snoop_line(FAB_SNPINV, line);
          sid = refm.find_host_snoop(line);
          if (sid < 0 || !refm.snps[sid].fwd)
            fail("contracts", $sformatf("line %h completed %0d cycles after the snoop's answer (late %0d, upgrade %0d) was lost from the filter",
                                        line, gap, late, upgrade));
        end
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
    fabric.answer_gap      = 0;
  endtask

  // ================================================================ run: snoop_cap
  // Every host snoop that the cap admits waits in an entry whose GO or
  // write-back is held back, and one more waits in the fab_snp queue. Once
  // the entries let them go, all of them must be answered, the queued one
  // too, and the requests of their lines must finish.
  localparam int CAP_READ_SETS  = 300;
  localparam int CAP_EVICT_SETS = 340;
  localparam int CAP_BOUND      = 2000;
  localparam int CAP_PULL_DELAY = 400;

  task automatic run_snoop_cap();
    power_up();
    cap_reads();

    // A port reset starts the second case afresh, since a failed first case
    // leaves the block stuck.
    power_up();
    cap_evictions();
  endtask

  // Reads completed while no GO can leave, a SnpData of each, then one more
  task automatic cap_reads();
    logic [39:0] lines [SNOOP_HOST_MAX + 1];
    longint      released;
    int          waited;

    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    exhaust_h2d_rsp_credits();

    foreach (lines[k])
      lines[k] = line_at(CAP_READ_SETS + k, 5);
    for (int k = 0; k < SNOOP_HOST_MAX; k++)
      device.push_request(D2H_RDSHARED, lines[k]);
    `TB_WAIT(cap_completions(lines) == SNOOP_HOST_MAX, 2000, "the completions of 24 reads whose GOs are held")

    // snoops after the completions, the last line not held
    foreach (lines[k])
      fabric.send_snoop(FAB_SNPDATA, lines[k]);
    wait_cycles(200);

    // GO credits back
    @(negedge clk);
    released = now;
    device.credit_hold[1] = 0;
    waited = 0;
    while (waited < CAP_BOUND && !cap_finished(lines)) begin
      @(posedge clk);
      waited++;
    end
    cap_check("snoop_cap reads", lines, released, CAP_BOUND);
    wait_idle(4000);
  endtask

  // DirtyEvicts with late write-pull data, a SnpInv of each, then one more
  task automatic cap_evictions();
    logic [39:0] lines [SNOOP_HOST_MAX + 1];
    longint      sent;
    int          waited;

    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    foreach (lines[k])
      lines[k] = line_at(CAP_EVICT_SETS + k, 6);
    for (int k = 0; k < SNOOP_HOST_MAX; k++)
      device.push_request(D2H_RDOWN, lines[k]);
    `TB_WAIT(device.idle(), 4000, "24 reads of lines to evict")
    for (int k = 0; k < SNOOP_HOST_MAX; k++)
      device.make_dirty(lines[k]);
    wait_cycles(40);

    // evictions whose write-backs wait for the data
    device.pull_delay = CAP_PULL_DELAY;
    for (int k = 0; k < SNOOP_HOST_MAX; k++)
      device.push_request(D2H_DIRTYEVICT, lines[k]);
    `TB_WAIT(cap_pulls(lines) == SNOOP_HOST_MAX, 2000, "the GO_WritePull of 24 DirtyEvicts")

    @(negedge clk);
    sent = now;
    foreach (lines[k])
      fabric.send_snoop(FAB_SNPINV, lines[k]);
    waited = 0;
    while (waited < CAP_PULL_DELAY + CAP_BOUND && !cap_finished(lines)) begin
      @(posedge clk);
      waited++;
    end
    cap_check("snoop_cap evictions", lines, sent, CAP_PULL_DELAY + CAP_BOUND);
    device.pull_delay = 1;
    wait_idle(4000);
  endtask

  function automatic int cap_completions(logic [39:0] lines [SNOOP_HOST_MAX + 1]);
    int count;
    count = 0;
    for (int k = 0; k < SNOOP_HOST_MAX; k++) begin
      int rid;
      rid = refm.find_request(lines[k]);
      if (rid >= 0 && refm.reqs[rid].cmp_seen && refm.reqs[rid].rdat_seen)
        count++;
    end
    return count;
  endfunction

  function automatic int cap_pulls(logic [39:0] lines [SNOOP_HOST_MAX + 1]);
    int count;
    count = 0;
    for (int k = 0; k < SNOOP_HOST_MAX; k++) begin
      int rid;
      rid = refm.find_request(lines[k]);
      if (rid >= 0 && refm.reqs[rid].opcode == D2H_DIRTYEVICT && refm.reqs[rid].pull_seen)
        count++;
    end
    return count;
  endfunction

  function automatic bit cap_finished(logic [39:0] lines [SNOOP_HOST_MAX + 1]);
    foreach (lines[k]) begin
      int sid;
      int rid;
      sid = refm.find_host_snoop(lines[k]);
      rid = refm.find_request(lines[k]);
      if (sid < 0 || !refm.snps[sid].srsp_seen || (k < SNOOP_HOST_MAX && (rid < 0 || !refm.reqs[rid].done)))
        return 0;
    end
    return 1;
  endfunction

  // Each snoop answered and each request done within bound edges of start
  task automatic cap_check(string what, logic [39:0] lines [SNOOP_HOST_MAX + 1], longint start, int bound);
    int     late;
    longint last;
    late = 0;
    last = 0;
    foreach (lines[k]) begin
      int sid;
      int rid;
      sid = refm.find_host_snoop(lines[k]);
      rid = refm.find_request(lines[k]);
      if (sid < 0) begin
        fail(what, $sformatf("snoop %0d of line %h never sampled on fab_snp by edge %0d", k, lines[k], now));
        late++;
      end else if (!refm.snps[sid].srsp_seen || refm.snps[sid].t_srsp > start + bound) begin
        if (late < 6)
          fail(what, $sformatf("snoop %0d of line %h sampled at edge %0d has no fab_srsp at edge %0d, expected one within %0d edges of edge %0d: a snoop held in an entry must be issued once the entry lets it go, and the cap must not stop snoops for good (interface document, sections 7 and 10)",
                               k, lines[k], refm.snps[sid].t_arrive, now, bound, start));
        late++;
      end else if (refm.snps[sid].t_srsp > last)
        last = refm.snps[sid].t_srsp;
      if (k < SNOOP_HOST_MAX && (rid < 0 || !refm.reqs[rid].done)) begin
        if (late < 6)
          fail(what, $sformatf("%s of line %h not finished at edge %0d, expected within %0d edges of edge %0d",
                               request_text(rid), lines[k], now, bound, start));
        late++;
      end
    end
    if (late > 0)
      fail(what, $sformatf("%0d snoops or requests unfinished %0d edges after edge %0d", late, bound, start));
    else
      $display("NOTE %s: the 25 snoops answered by edge %0d, %0d edges after edge %0d", what, last, last - start, start);
  endtask

  // ================================================================ run: request_wait
  // The fabric snoops a line again at the edge after each answer, while a
  // request of that line waits behind the first snoop. The request must take
  // its entry ahead of every snoop sampled after the fab_srsp of the snoop it
  // waited for. The first snoop after that fab_srsp may still be answered
  // ahead of the request's first message, since a miss is answered in 5
  // cycles, but no later one. A read of another line waits behind the
  // request and must not wait for the stream.
  localparam int WAIT_SETS      = 500;
  localparam int WAIT_FIRST     = 200;
  localparam int WAIT_STREAM    = 24;
  localparam int WAIT_Y_BOUND   = 100;

  task automatic run_request_wait();
    logic [4:0] opcodes [5] = '{D2H_RDOWN, D2H_RDSHARED, D2H_RDCURR, D2H_CLEANEVICT, D2H_CLEANEVICTNODATA};
    int         trial;
    power_up();
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    trial = 0;
    foreach (opcodes[o])
      for (int state = 0; state < 3; state++)
        for (int gap = 1; gap <= 3; gap++) begin
          wait_trial(opcodes[o], state, gap, trial == 0 ? WAIT_FIRST : WAIT_STREAM, WAIT_SETS + 2 * trial);
          trial++;
        end
  endtask

  // state: 0 the line absent, 1 held shared, 2 held exclusive
  task automatic wait_trial(logic [4:0] opcode, int state, int gap, int stream, int set);
    logic [39:0] line;
    logic [39:0] other;
    string       what;
    longint      start;
    int          rid;
    int          oid;
    int          waited_for;
    int          ahead;
    string       edges;

    line  = line_at(set, 7);
    other = line_at(set + 1, 7);
    what  = $sformatf("request_wait %s, line %s, next snoop %0d edges after each fab_srsp", d2h_req_name(opcode),
                      text_if(state == 0, "absent", text_if(state == 1, "shared", "exclusive")), gap);
    if (state == 1)
      request_line(D2H_RDSHARED, line);
    if (state == 2)
      request_line(D2H_RDOWN, line);
    wait_idle(2000);

    // first snoop, the request one edge later, the other read after it
    fabric.repeat_line   = line;
    fabric.repeat_opcode = FAB_SNPDATA;
    fabric.repeat_gap    = gap;
    fabric.repeat_left   = stream - 1;
    @(negedge clk);
    start = now;
    fabric.send_snoop(FAB_SNPDATA, line);
    device.push_request(opcode, line, 1);
    device.push_request(D2H_RDSHARED, other, 4);
    `TB_WAIT(fabric.repeat_left == 0 && fabric.idle() && device.idle(), stream * 80 + 2000,
             $sformatf("%s: the snoop stream and the requests", what))
    fabric.repeat_left = 0;
    wait_idle(2000);

    // the snoop that the request waited for
    rid = refm.find_request(line);
    oid = refm.find_request(other);
    if (rid < 0 || oid < 0 || refm.reqs[rid].t_arrive <= start || refm.reqs[rid].t_first < 0) begin
      fail(what, "request or its first message not seen");
      return;
    end
    waited_for = -1;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].addr == line && refm.snps[s].t_arrive > start &&
          refm.snps[s].t_arrive <= refm.reqs[rid].t_arrive)
        waited_for = s;
    if (waited_for < 0 || refm.snps[waited_for].t_arrive + 1 != refm.reqs[rid].t_arrive ||
        !refm.snps[waited_for].srsp_seen) begin
      fail("bench", $sformatf("%s: the request sampled at edge %0d does not follow an answered snoop by one edge",
                              what, refm.reqs[rid].t_arrive));
      return;
    end

    // later snoops answered ahead of the request's first message
    ahead = 0;
    edges = "";
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].addr == line && refm.snps[s].t_arrive > refm.snps[waited_for].t_srsp &&
          refm.snps[s].srsp_seen && refm.snps[s].t_srsp < refm.reqs[rid].t_first) begin
        ahead++;
        if (ahead <= 4)
          edges = {edges, $sformatf(" %0d/%0d", refm.snps[s].t_arrive, refm.snps[s].t_srsp)};
      end
    if (ahead > 1)
      fail(what, $sformatf("request sampled at edge %0d behind the snoop sampled at edge %0d (fab_srsp at edge %0d) sent its first message at edge %0d, after %0d later snoops of its line were answered (sampled/fab_srsp edges%s%s); expected at most 1: a waiting request goes ahead of every snoop of its line sampled after that fab_srsp",
                           refm.reqs[rid].t_arrive, refm.snps[waited_for].t_arrive, refm.snps[waited_for].t_srsp,
                           refm.reqs[rid].t_first, ahead, edges, text_if(ahead > 4, " ...", "")));
    if (refm.reqs[oid].t_first < 0 || refm.reqs[oid].t_first - refm.reqs[oid].t_arrive > WAIT_Y_BOUND)
      fail(what, $sformatf("RdShared of line %h sampled at edge %0d sent its fab_req at edge %0d, expected by edge %0d",
                           other, refm.reqs[oid].t_arrive, refm.reqs[oid].t_first,
                           refm.reqs[oid].t_arrive + WAIT_Y_BOUND));
  endtask

  // ================================================================ run: ahb_reset_edges
  // Edges are counted in rising hclk edges at the pins. A transfer whose
  // address phase is sampled at an edge with hrst_n high must complete, with
  // wait states if need be, or end with ERROR; one of a size other than 2
  // must end with ERROR and leave CTRL unchanged. A write caught by hrst_n at
  // the pin must leave CTRL with its own data or its old value.
  localparam int RESET_LOW_CYCLES = 6;

  task automatic run_ahb_reset_edges();
    power_up();
    ahb.reset_at_pin = 1;

    // release: word accesses, then a byte write and a doubleword read
    for (int edge_index = 1; edge_index <= 3; edge_index++) begin
      release_access(1'b1, edge_index);
      release_access(1'b0, edge_index);
      release_access(1'b1, edge_index, 3'd0);
      release_access(1'b0, edge_index, 3'd3);
    end

    // assertion
    for (int trial = 0; trial < 4; trial++)
      reset_under_write(trial);
    ahb.reset_at_pin = 0;
  endtask

  // An access of the given size to CTRL, which holds 3, with its address
  // phase at edge edge_index after the release (1 is the first edge with
  // hrst_n high). Edges 1 and 2 fall inside the bridge's synchronized reset.
  task automatic release_access(bit write, int edge_index, logic [2:0] size = 3'd2);
    logic [31:0] data;
    logic [31:0] after;
    bit          error;
    bit          aborted;
    longint      first_high;
    longint      end_edge;
    int unsigned end_waits;
    string       what;

    reg_write(REG_CTRL, 32'h3);
    @(posedge hclk);
    #(hperiod_ns / 4.0) hrst_n = 1'b0;
    wait_hclk(RESET_LOW_CYCLES);
    #(hperiod_ns / 4.0) hrst_n = 1'b1;
    first_high = ahb.edges + 1;
    wait_hclk(edge_index - 1);
    ahb.transfer(write, REG_CTRL, 32'h1, size, data, error, aborted);
    end_edge  = ahb.end_edge;
    end_waits = ahb.end_waits;
    what = $sformatf("%s CTRL of size %0d with its address phase at hclk edge %0d (hrst_n high at the pin from edge %0d)",
                     text_if(write, "write of 1 to", "read of"), size, ahb.address_edge, first_high);
    if (aborted || ahb.address_edge != first_high + edge_index - 1) begin
      fail("bench", $sformatf("%s: address phase expected at edge %0d", what, first_high + edge_index - 1));
      return;
    end

    reg_read(REG_CTRL, after);
    if (size != 3'd2) begin
      if (!error)
        fail("ahb_reset_edges", $sformatf("%s ended OKAY at edge %0d after %0d wait states: a size other than 2 must end with ERROR (interface document, sections 12 and 13.3)",
                                          what, end_edge, end_waits));
      if (after != 32'h3)
        fail("ahb_reset_edges", $sformatf("%s: CTRL then reads %h, expected 3, since a size other than 2 accesses no register (interface document, section 12)",
                                          what, after));
      return;
    end
    if (write && !error && after != 32'h1)
      fail("ahb_reset_edges", $sformatf("%s ended OKAY at edge %0d after %0d wait states, but CTRL then reads %h, expected 1: an OKAY with HREADYOUT high completes the transfer (AHB-Lite), so the write must take effect or end with ERROR",
                                        what, end_edge, end_waits, after));
    if (write && error && after != 32'h3)
      fail("ahb_reset_edges", $sformatf("%s ended with ERROR at edge %0d, but CTRL then reads %h, expected 3",
                                        what, end_edge, after));
    if (!write && !error && data != 32'h3)
      fail("ahb_reset_edges", $sformatf("%s ended OKAY at edge %0d after %0d wait states with data %h, expected 3: an OKAY read returns the register, or the access must end with ERROR",
                                        what, end_edge, end_waits, data));
  endtask

  // A write of 3 to CTRL, which holds 3, whose address phase is taken and
  // whose data phase meets hrst_n at the pin. The master then drives IDLE
  // and HWDATA 0.
  task automatic reset_under_write(int trial);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    longint      fell;
    longint      released;

    reg_write(REG_CTRL, 32'h3);
    wait_hclk(1 + trial);
    @(negedge hclk);
    fork
      ahb.transfer(1'b1, REG_CTRL, 32'h3, 3'd2, data, error, aborted);
      begin
        @(negedge hclk);
        @(posedge hclk);
        #(hperiod_ns / 4.0) hrst_n = 1'b0;
        fell = ahb.edges;
      end
    join
    if (!aborted || ahb.address_edge != fell)
      fail("bench", $sformatf("write of CTRL: address phase at edge %0d, hrst_n fell after edge %0d", ahb.address_edge,
                              fell));
    wait_hclk(8);
    #(hperiod_ns / 4.0) hrst_n = 1'b1;
    released = ahb.edges + 1;
    ahb.wait_release();
    ahb.read(REG_CTRL, data, error);
    if (error || data != 32'h3)
      fail("ahb_reset_edges", $sformatf("write of 3 to CTRL holding 3, address phase at hclk edge %0d, hrst_n low at the pin from before edge %0d to edge %0d with the master at IDLE and HWDATA 0: CTRL then reads %h (error %0d), expected 3, the write's data or the old value (interface document, section 13.3)",
                                        fell, fell + 1, released, data, error));
  endtask

  // ================================================================ run: snoop_current
  // SnpCur of lines the device holds. RspVHitV must leave as fab_srsp RspV
  // with no line behind it, and RspVFwdV as RspVFwdV with its line on
  // fab_wdat, so that the fabric knows from fab_srsp whether a line follows.
  localparam int CURRENT_SETS = 600;

  task automatic run_snoop_current();
    int set;
    power_up();
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    set = CURRENT_SETS;

    // clean lines held shared and exclusive
    for (int k = 0; k < 2; k++) begin
      current_trial(set, k == 0 ? D2H_RDSHARED : D2H_RDOWN, 0, 0, 0);
      set++;
    end

    // modified lines, the data with, behind and ahead of the response
    for (int k = 0; k < 3; k++) begin
      current_trial(set, D2H_RDOWN, 1, k == 2 ? 6 : 0, k == 1 ? 6 : 0);
      set++;
    end
    device.response_lag    = 0;
    device.forward_lag     = 0;
    device.snoop_delay_max = 40;
  endtask

  task automatic current_trial(int set, logic [4:0] opcode, bit dirty, int response_lag, int forward_lag);
    logic [39:0] line;
    longint      start;
    int          sid;
    int          htag;
    string       what;

    line = line_at(set, 3);
    request_line(opcode, line);
    if (dirty)
      device.make_dirty(line);
    wait_idle(2000);
    device.response_lag = response_lag;
    device.forward_lag  = forward_lag;
    what = $sformatf("SnpCur of line %h held %s, device answer %s", line,
                     text_if(dirty, "modified", text_if(opcode == D2H_RDSHARED, "shared", "exclusive")),
                     text_if(dirty, "RspVFwdV", "RspVHitV"));

    @(negedge clk);
    start = now;
    fabric.send_snoop(FAB_SNPCUR, line);
    `TB_WAIT(fabric.idle() && device.idle(), 400, what)
    wait_cycles(40);

    sid  = refm.find_host_snoop(line);
    htag = -1;
    foreach (fabric.snoops[h])
      if (fabric.snoops[h].addr == line && fabric.snoops[h].t_sent > start)
        htag = h;
    if (sid < 0 || htag < 0 || !refm.snps[sid].srsp_seen || !refm.snps[sid].fwd) begin
      fail(what, "snoop not sent to the device or not answered");
      return;
    end
    if (!dirty && (fabric.snoops[htag].rsp != FAB_RSPV || fabric.snoops[htag].data_seen))
      fail("snoop_current", $sformatf("%s: sampled at edge %0d, fab_srsp opcode %0d at edge %0d%s, expected RspV (%0d) with no fab_wdat (interface document, tables 4.3 and 4.5)",
                                      what, refm.snps[sid].t_arrive, fabric.snoops[htag].rsp, refm.snps[sid].t_srsp,
                                      text_if(fabric.snoops[htag].data_seen, " followed by fab_wdat", ""), FAB_RSPV));
    if (dirty && (fabric.snoops[htag].rsp != TB_FAB_RSPVFWDV || !fabric.snoops[htag].data_seen))
      fail("snoop_current", $sformatf("%s: sampled at edge %0d, fab_srsp opcode %0d at edge %0d%s, expected RspVFwdV (%0d) and the line on fab_wdat kind 1, so that the fabric can tell that a line follows (interface document, tables 4.3 and 4.5)",
                                      what, refm.snps[sid].t_arrive, fabric.snoops[htag].rsp, refm.snps[sid].t_srsp,
                                      text_if(fabric.snoops[htag].data_seen, " with fab_wdat", " without fab_wdat"),
                                      TB_FAB_RSPVFWDV));
  endtask

  // ================================================================ run: filter_update
  // A lookup or allocation that reaches the filter after a snoop's fab_srsp,
  // or after an eviction's GO, must see that snoop's or eviction's update,
  // while misses of other sets keep the bank busy.
  localparam int UPDATE_SNOOP_SETS = 700;
  localparam int UPDATE_EVICT_SETS = 100;
  localparam int UPDATE_BURST      = 40;
  localparam int UPDATE_MISSES [5] = '{11, 14, 18, 20, 27};

  task automatic run_filter_update();
    logic [4:0] evictions [3] = '{D2H_CLEANEVICT, D2H_DIRTYEVICT, D2H_CLEANEVICTNODATA};
    int         trial;
    power_up();
    fabric.read_latency = 5;

    // SnpCur after a SnpInv, with misses of the bank at the listed edges
    trial = 0;
    for (int gap = 1; gap <= 3; gap++)
      for (int delay = 1; delay <= 3; delay++)
        for (int shift = -2; shift <= 2; shift++) begin
          snoop_update_trial(trial, delay, shift, 0, gap);
          trial++;
        end

    // the same with a miss every rate edges
    for (int gap = 1; gap <= 3; gap++)
      for (int delay = 1; delay <= 3; delay++)
        for (int rate = 1; rate <= 3; rate++) begin
          snoop_update_trial(trial, delay, 0, rate, gap);
          trial++;
        end

    // host snoops alone in one bank at a high rate
    for (int round = 0; round < STORM_ROUNDS; round++)
      snoop_storm(round);

    // reads into the way that an eviction freed
    trial = 0;
    foreach (evictions[e])
      for (int lag = 2; lag <= 18; lag++) begin
        evict_update_trial(trial, evictions[e], lag);
        trial++;
      end
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
  endtask

  // Line A held shared. SnpInv of A at edge +0 with the device answer delay
  // given, misses of other sets of A's bank at the listed edges moved by
  // shift or, with rate above 0, every rate edges from +11 to +40, and SnpCur
  // of A gap edges after the edge that sampled the SnpInv's fab_srsp.
  task automatic snoop_update_trial(int trial, int delay, int shift, int rate, int gap);
    logic [39:0] line;
    longint      start;
    int          inv;
    int          cur;
    string       what;

    line = line_at(UPDATE_SNOOP_SETS + 4 * (trial % 20), 200 + trial);
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    request_line(D2H_RDSHARED, line);
    wait_idle(2000);
    device.snoop_delay_min = delay;
    device.snoop_delay_max = delay;
    what = $sformatf("SnpCur %0d edges after the SnpInv of line %h, device delay %0d, %s", gap, line, delay,
                     rate == 0 ? {"misses at the listed edges ", signed_text(shift)} :
                                 $sformatf("a miss every %0d edges", rate));

    fabric.repeat_line   = line;
    fabric.repeat_opcode = FAB_SNPCUR;
    fabric.repeat_gap    = gap;
    fabric.repeat_left   = 1;
    @(negedge clk);
    start = now + 1;
    fabric.send_snoop(FAB_SNPINV, line);
    if (rate == 0) begin
      foreach (UPDATE_MISSES[m])
        fabric.send_snoop(FAB_SNPDATA, line_at((set_of_line(line) + 4 * (m + 1)) % 1024, 400 + trial),
                          UPDATE_MISSES[m] + shift);
    end else begin
      for (int k = 0; 11 + k * rate <= 40; k++)
        fabric.send_snoop(FAB_SNPDATA, line_at((set_of_line(line) + 4 * (k + 1)) % 1024, 400 + trial), 11 + k * rate);
    end
    `TB_WAIT(fabric.repeat_left == 0 && fabric.idle() && device.idle(), 1000, what)
    wait_idle(2000);

    // the SnpInv and the SnpCur
    inv = -1;
    cur = -1;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].addr == line && refm.snps[s].t_arrive >= start) begin
        if (refm.snps[s].opcode == FAB_SNPINV)
          inv = s;
        if (refm.snps[s].opcode == FAB_SNPCUR)
          cur = s;
      end
    if (inv < 0 || cur < 0 || !refm.snps[inv].srsp_seen || !refm.snps[cur].srsp_seen) begin
      fail("bench", {what, ": SnpInv or SnpCur not answered"});
      return;
    end
    if (refm.snps[cur].t_arrive != refm.snps[inv].t_srsp + gap)
      note("filter_update", $sformatf("%s: SnpCur sampled at edge %s, fab_srsp at edge %s",
                                      what, signed_text(refm.snps[cur].t_arrive - start),
                                      signed_text(refm.snps[inv].t_srsp - start)));
    if (refm.snps[cur].fwd)
      fail("filter_update", $sformatf("%s: SnpInv sampled at edge +0, device response at edge %s, fab_srsp at edge %s, SnpCur sampled at edge %s was sent to the device as h2d_req at edge %s, expected a miss answered RspI from the filter: the way is I from the device's response on, and a lookup after the fab_srsp must see it (interface document, section 5.3)",
                                    what, signed_text(refm.snps[inv].t_rsp - start), signed_text(refm.snps[inv].t_srsp - start),
                                    signed_text(refm.snps[cur].t_arrive - start), signed_text(refm.snps[cur].t_fwd - start)));
  endtask

  // Lines held shared and absent lines, all of bank 0, each snooped again 1
  // or 2 edges after each answer with opcodes drawn at random. Once a SnpInv
  // of a line has been answered, the line is I and every later snoop of it
  // must miss, as must every snoop of an absent line.
  localparam int STORM_SETS   = 800;
  localparam int STORM_HELD   = 32;
  localparam int STORM_ABSENT = 16;
  localparam int STORM_ROUNDS = 8;
  localparam int STORM_SNOOPS = 12;

  task automatic snoop_storm(int round);
    logic [39:0] held [STORM_HELD];
    logic [39:0] absent [STORM_ABSENT];
    longint      start;

    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    foreach (held[k]) begin
      held[k] = line_at(STORM_SETS + 4 * k, 600 + round);
      device.push_request(D2H_RDSHARED, held[k]);
    end
    `TB_WAIT(device.idle(), 4000, "reads of the lines to snoop")
    wait_idle(2000);
    foreach (absent[k])
      absent[k] = line_at(STORM_SETS + 4 * (STORM_HELD + k), 700 + round);

    // every line snooped at once, then again after each answer
    device.snoop_delay_max = 3;
    @(negedge clk);
    start = now + 1;
    foreach (held[k]) begin
      fabric.pool_left[held[k]] = STORM_SNOOPS - 1;
      fabric.send_snoop(2'(k % 3 + 1), held[k]);
    end
    foreach (absent[k]) begin
      fabric.pool_left[absent[k]] = STORM_SNOOPS - 1;
      fabric.send_snoop(2'(k % 3 + 1), absent[k]);
    end
    `TB_WAIT(fabric.pool_done() && fabric.idle() && device.idle(), 20000, "the snoop storm")
    fabric.pool_left.delete();
    wait_idle(2000);

    foreach (held[k])
      storm_check(held[k], 1, start);
    foreach (absent[k])
      storm_check(absent[k], 0, start);
  endtask

  task automatic storm_check(logic [39:0] line, bit held, longint start);
    int gone;
    gone = held ? -1 : -2;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].addr == line && refm.snps[s].t_arrive >= start) begin
        if (gone != -1 && refm.snps[s].fwd) begin
          if (gone >= 0)
            fail("filter_update", $sformatf("snoop storm in bank 0: %s of line %h sampled at edge %0d was sent to the device as h2d_req at edge %0d, after the SnpInv of the line sampled at edge %0d had its device response at edge %0d and its fab_srsp at edge %0d; expected a miss answered RspI from the filter: the way is I from the device's response on, and a lookup after the fab_srsp must see it (interface document, section 5.3)",
                                            fab_snoop_name(refm.snps[s].opcode), line, refm.snps[s].t_arrive, refm.snps[s].t_fwd,
                                            refm.snps[gone].t_arrive, refm.snps[gone].t_rsp, refm.snps[gone].t_srsp));
          else
            fail("filter_update", $sformatf("snoop storm in bank 0: %s of line %h, which the filter never held, sampled at edge %0d was sent to the device as h2d_req at edge %0d",
                                            fab_snoop_name(refm.snps[s].opcode), line, refm.snps[s].t_arrive, refm.snps[s].t_fwd));
          return;
        end
        if (gone == -1 && refm.snps[s].opcode == FAB_SNPINV)
          gone = s;
      end
  endtask

  function automatic int set_of_line(logic [39:0] line);
    return int'(line[9:0]);
  endfunction

  // Four lines of a set held exclusive, one of them evicted while misses of
  // other sets of the bank arrive every edge for 40 edges from the
  // eviction's sample, then a read of a fifth line of the set sampled lag
  // edges after the eviction's GO. The read must take the freed way.
  task automatic evict_update_trial(int trial, logic [4:0] opcode, int lag);
    logic [39:0] lines [4];
    logic [39:0] fifth;
    int          set;
    int          eid;
    int          rid;
    longint      go_edge;
    longint      lead;
    string       what;

    set = UPDATE_EVICT_SETS + 5 * trial;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    foreach (lines[k]) begin
      lines[k] = line_at(set, 20 + k);
      device.push_request(D2H_RDOWN, lines[k]);
    end
    `TB_WAIT(device.idle(), 2000, "four reads of one set")
    if (opcode == D2H_DIRTYEVICT)
      device.make_dirty(lines[0]);
    wait_idle(2000);
    fifth = line_at(set, 24);
    what  = $sformatf("%s of line %h (set %0d), RdShared of line %h sampled %0d edges after its %s",
                      d2h_req_name(opcode), lines[0], set, fifth, lag,
                      text_if(opcode == D2H_CLEANEVICT, "GO_WritePull_Drop", text_if(opcode == D2H_DIRTYEVICT, "GO_WritePull", "GO")));

    // eviction and misses from the same edge
    @(negedge clk);
    device.push_request(opcode, lines[0]);
    for (int k = 0; k < UPDATE_BURST; k++)
      fabric.send_snoop(FAB_SNPDATA, line_at((set + 4 * (k + 1)) % 1024, 80 + trial), k);

    // the read, lag edges after the GO
    eid = -1;
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      eid = refm.find_request(lines[0]);
      if (eid >= 0 && refm.reqs[eid].opcode == opcode && refm.reqs[eid].go_seen)
        break;
    end
    if (eid < 0 || !refm.reqs[eid].go_seen) begin
      fail("bench", {what, ": no GO for the eviction"});
      return;
    end
    go_edge = refm.reqs[eid].t_go;
    lead    = go_edge + lag - now - 1;
    device.push_request(D2H_RDSHARED, fifth, lead < 0 ? 0 : lead);
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);

    rid = refm.find_request(fifth);
    if (rid < 0) begin
      fail("bench", {what, ": read not seen"});
      return;
    end
    if (refm.reqs[rid].t_arrive != go_edge + lag)
      note("filter_update", $sformatf("%s: read sampled at edge %0d, GO at edge %0d", what, refm.reqs[rid].t_arrive, go_edge));
    if (refm.reqs[rid].has_victim)
      fail("filter_update", $sformatf("%s: eviction sampled at edge %0d, GO at edge %0d, read sampled at edge %0d took line %h as its victim, back-snoop h2d_req at edge %0d; expected the way that the eviction freed, with no back-snoop: the way is I from the GO on and a miss takes an invalid way first (interface document, sections 5.2 and 5.3)",
                                    what, refm.reqs[eid].t_arrive, go_edge, refm.reqs[rid].t_arrive,
                                    refm.snps[refm.reqs[rid].victim_snoop].addr, refm.snps[refm.reqs[rid].victim_snoop].t_fwd));
  endtask

  // ================================================================ run: eviction_stream
  // Line A held exclusive, SnpData misses of other rows of A's bank sampled
  // at every edge from edge 0, and an eviction of A sampled at edge 10. The
  // bank then has a lookup in every cycle, and the eviction's h2d_rsp must
  // still leave within the bound while the stream goes on. The bound is a few
  // times the uncontended latency and well short of the stream, so that only
  // a wait for the end of the stream fails.
  localparam int STREAM_EVICT_SETS   = 400;
  localparam int STREAM_EVICT_SNOOPS = 100;
  localparam int STREAM_EVICT_LEAD   = 10;
  localparam int STREAM_EVICT_BOUND  = 32;

  int stream_wait_max;

  task automatic run_eviction_stream();
    logic [4:0] evictions [3] = '{D2H_CLEANEVICT, D2H_DIRTYEVICT, D2H_CLEANEVICTNODATA};
    power_up();
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    stream_wait_max = 0;
    foreach (evictions[e])
      eviction_stream_trial(e, evictions[e]);
    $display("NOTE eviction_stream: h2d_rsp of the eviction at most %0d cycles after the request (bound %0d)",
             stream_wait_max, STREAM_EVICT_BOUND);
    device.snoop_delay_max = 40;
  endtask

  task automatic eviction_stream_trial(int trial, logic [4:0] opcode);
    logic [39:0] line;
    int          set;
    longint      start;
    longint      last_snoop;
    int          eid;
    int          answered;
    string       what;

    set  = STREAM_EVICT_SETS + trial;
    line = line_at(set, 30);
    request_line(D2H_RDOWN, line);
    if (opcode == D2H_DIRTYEVICT)
      device.make_dirty(line);
    wait_idle(2000);
    what = $sformatf("%s of line %h (bank %0d) sampled at edge +%0d, SnpData misses of other rows of its bank sampled at every edge from +0, %0d in all",
                     d2h_req_name(opcode), line, set % 4, STREAM_EVICT_LEAD, STREAM_EVICT_SNOOPS);

    // misses from edge 0, the eviction at edge 10
    @(negedge clk);
    start = now + 1;
    for (int k = 0; k < STREAM_EVICT_SNOOPS; k++)
      fabric.send_snoop(FAB_SNPDATA, line_at((set + 4 * (k + 1)) % 1024, 90 + trial), k);
    device.push_request(opcode, line, STREAM_EVICT_LEAD);

    eid = -1;
    for (int waited = 0; waited < STREAM_EVICT_SNOOPS * 4 + 400; waited++) begin
      @(negedge clk);
      eid = refm.find_request(line);
      if (eid >= 0 && refm.reqs[eid].opcode == opcode && refm.reqs[eid].go_seen)
        break;
    end
    `TB_WAIT(fabric.idle() && device.idle(), STREAM_EVICT_SNOOPS * 4 + 2000, what)
    wait_idle(2000);
    if (eid < 0 || refm.reqs[eid].opcode != opcode || !refm.reqs[eid].go_seen) begin
      fail("eviction_stream", {what, ": no h2d_rsp for the eviction"});
      return;
    end

    // misses answered while the eviction waited, and the end of the stream
    answered   = 0;
    last_snoop = start;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].t_arrive >= start && refm.snps[s].addr != line) begin
        if (refm.snps[s].srsp_seen && refm.snps[s].t_srsp > refm.reqs[eid].t_arrive &&
            refm.snps[s].t_srsp < refm.reqs[eid].t_go)
          answered++;
        if (refm.snps[s].t_arrive > last_snoop)
          last_snoop = refm.snps[s].t_arrive;
      end
    if (refm.reqs[eid].t_arrive != start + STREAM_EVICT_LEAD)
      note("eviction_stream", $sformatf("%s: eviction sampled at edge %s", what,
                                        signed_text(refm.reqs[eid].t_arrive - start)));
    if (last_snoop <= refm.reqs[eid].t_arrive + STREAM_EVICT_BOUND)
      fail("bench", $sformatf("%s: the last miss was sampled at edge %s, before the bound ran out, so the stream tests nothing",
                              what, signed_text(last_snoop - start)));
    if (refm.reqs[eid].t_go - refm.reqs[eid].t_arrive > stream_wait_max)
      stream_wait_max = refm.reqs[eid].t_go - refm.reqs[eid].t_arrive;
    if (refm.reqs[eid].t_go - refm.reqs[eid].t_arrive > STREAM_EVICT_BOUND)
      fail("eviction_stream", $sformatf("%s: the eviction's %s was sampled at edge %s, %0d cycles after the request, with %0d misses of the bank answered in between and the last miss sampled at edge %s; expected within %0d cycles: the bank takes one lookup or update a cycle, and the h2d_rsp, which leaves only with the filter's update to I, must not wait for the snoop lookups for as long as they come (interface document, section 5.3)",
                                        what, text_if(opcode == D2H_CLEANEVICT, "GO_WritePull_Drop",
                                                      text_if(opcode == D2H_DIRTYEVICT, "GO_WritePull", "GO")),
                                        signed_text(refm.reqs[eid].t_go - start),
                                        refm.reqs[eid].t_go - refm.reqs[eid].t_arrive, answered,
                                        signed_text(last_snoop - start), STREAM_EVICT_BOUND));
  endtask

  // ================================================================ run: hit_stream
  // Line A held exclusive and snooped at edge 0, then SnpData misses sampled
  // every rate edges from edge 1, in A's bank or in the other three. The hit's
  // fab_srsp must leave within the bound of the device's response while the
  // misses go on. The bound is chosen as for eviction_stream.
  localparam int HIT_STREAM_SETS  = 480;
  localparam int HIT_STREAM_EDGES = 100;
  localparam int HIT_STREAM_BOUND = 32;

  task automatic run_hit_stream();
    logic [1:0] opcodes [2] = '{FAB_SNPINV, FAB_SNPDATA};
    int         trial;
    power_up();
    fabric.read_latency = 5;
    stream_wait_max     = 0;
    trial = 0;

    // Whether a returning response meets a miss answer depends on the phase
    // of the device's answer against the misses, so the slower streams are
    // run at three answer delays.
    foreach (opcodes[o])
      for (int rate = 1; rate <= 3; rate++)
        for (int other = 0; other < 2; other++)
          for (int delay = rate == 1 ? 3 : 1; delay <= 3; delay++) begin
            hit_stream_trial(trial, opcodes[o], rate, other, delay);
            trial++;
          end
    $display("NOTE hit_stream: %0d trials, fab_srsp of the hit at most %0d cycles after the device's response (bound %0d)",
             trial, stream_wait_max, HIT_STREAM_BOUND);
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
  endtask

  task automatic hit_stream_trial(int trial, logic [1:0] opcode, int rate, bit other, int delay);
    logic [39:0] line;
    int          set;
    int          count;
    longint      start;
    longint      last_miss;
    int          sid;
    int          answered;
    string       what;

    set   = HIT_STREAM_SETS + 5 * trial;
    line  = line_at(set, 31);
    count = HIT_STREAM_EDGES / rate;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    request_line(D2H_RDOWN, line);
    wait_idle(2000);
    device.snoop_delay_min = delay;
    device.snoop_delay_max = delay;
    what = $sformatf("%s of line %h held exclusive sampled at edge +0, device answer delay %0d, SnpData misses %s sampled every %0d edges from +1, %0d in all",
                     fab_snoop_name(opcode), line, delay, text_if(other, "of the other three banks", "of other rows of its bank"),
                     rate, count);

    // the hit, then the misses
    @(negedge clk);
    start = now + 1;
    fabric.send_snoop(opcode, line);
    for (int k = 0; k < count; k++) begin
      int miss_set;
      miss_set = other ? (set + 1 + k % 3 + 4 * (k / 3 + 1)) % 1024 : (set + 4 * (k + 1)) % 1024;
      fabric.send_snoop(FAB_SNPDATA, line_at(miss_set, 100 + trial), 1 + k * rate);
    end
    `TB_WAIT(fabric.idle() && device.idle(), HIT_STREAM_EDGES * 4 + 2000, what)
    wait_idle(2000);

    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].t_arrive < start || !refm.snps[sid].fwd || !refm.snps[sid].rsp_seen ||
        !refm.snps[sid].srsp_seen) begin
      fail("hit_stream", {what, ": the hit was not sent to the device, answered by it, or answered on fab_srsp"});
      return;
    end

    // misses answered while the hit's response waited, and the end of the stream
    answered  = 0;
    last_miss = start;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].t_arrive > start && refm.snps[s].addr != line) begin
        if (refm.snps[s].srsp_seen && refm.snps[s].t_srsp > refm.snps[sid].t_rsp &&
            refm.snps[s].t_srsp < refm.snps[sid].t_srsp)
          answered++;
        if (refm.snps[s].t_arrive > last_miss)
          last_miss = refm.snps[s].t_arrive;
      end
    if (last_miss <= refm.snps[sid].t_rsp + HIT_STREAM_BOUND)
      fail("bench", $sformatf("%s: the last miss was sampled at edge %s, before the bound ran out, so the stream tests nothing",
                              what, signed_text(last_miss - start)));
    if (refm.snps[sid].t_srsp - refm.snps[sid].t_rsp > stream_wait_max)
      stream_wait_max = refm.snps[sid].t_srsp - refm.snps[sid].t_rsp;
    if (refm.snps[sid].t_srsp - refm.snps[sid].t_rsp > HIT_STREAM_BOUND)
      fail("hit_stream", $sformatf("%s: h2d_req at edge %s, device response at edge %s, fab_srsp at edge %s, %0d cycles after the response, with %0d miss answers sent on fab_srsp in between and the last miss sampled at edge %s; expected within %0d cycles: the order of responses to different snoops is free, but a response must not wait for as long as misses keep coming (interface document, section 10)",
                                   what, signed_text(refm.snps[sid].t_fwd - start), signed_text(refm.snps[sid].t_rsp - start),
                                   signed_text(refm.snps[sid].t_srsp - start), refm.snps[sid].t_srsp - refm.snps[sid].t_rsp,
                                   answered, signed_text(last_miss - start), HIT_STREAM_BOUND));
  endtask

  // ================================================================ run: grant_update
  // Three lines of a set held exclusive and its fourth way I. A RdShared of a
  // fourth line X of the set completes granted I, or with fab_cmp_error, at
  // edge 0 with its data at edge 4, and 30 RdCurr of other sets complete one
  // an edge from edge 1. A RdShared of a fifth line Y of the set, sampled lag
  // edges after the later of X's GO and data, must take the way that X left I
  // and send no back-snoop.
  localparam int GRANT_SETS         = 600;
  localparam int GRANT_CURRENT_SETS = 900;
  localparam int GRANT_CURRENT      = 30;
  localparam int GRANT_DATA_LAG     = 4;
  localparam int GRANT_LAG_MIN      = 2;
  localparam int GRANT_LAG_MAX      = 25;

  // The same with the set full before X, so that X takes a victim, two reads
  // of other rows of the bank completed one an edge ahead of X, X's data some
  // edges after its GO, and SnpData misses of other rows of the bank at every
  // edge. X's grant then meets the row writes of the grants ahead and the
  // lookups at its bank, and is refused and offered again while Y's
  // allocation waits there too. Y is sampled at the bound of two cycles with
  // one more for each grant ahead and one for a tracker step.
  localparam int GRANT_STREAM_SETS   = 701;
  localparam int GRANT_STREAM_AHEAD  = 2;
  localparam int GRANT_STREAM_SNOOPS = 40;
  localparam int GRANT_STREAM_PHASES = 4;
  localparam int GRANT_STREAM_LAG    = GRANT_LAG_MIN + GRANT_STREAM_AHEAD + 1;

  // Grants in pairs. Two full sets of one bank, in adjacent rows, take
  // RdShared reads of new lines X0 and X1, which take victims. X0 and X1
  // complete one edge apart, granted I, or X1 with fab_cmp_error, with data
  // lags that put the later of their GO and data gap edges apart, while
  // SnpData misses of other rows of the bank are sampled every edge. One
  // grant then meets the row write that follows the other and the lookups,
  // so it is refused and offered again. A RdShared of a sixth line of each
  // set, sampled at the bound with one more cycle for the other grant, or
  // late edges after it, must take the way left I and send no back-snoop.
  localparam int GRANT_PAIR_SNOOPS   = 40;
  localparam int GRANT_PAIR_LAG      = GRANT_LAG_MIN + 1 + 1;
  localparam int GRANT_PAIR_GAPS [6] = '{-1, 1, 3, 3, 4, 4};
  localparam int GRANT_PAIR_LATE [6] = '{0, 0, 1, 2, 0, 2};

  // Grants in a train. Six full sets of one bank take RdShared reads of new
  // lines, which take victims and complete one an edge, granted I, with one
  // data lag, while SnpData misses of other rows of the bank are sampled
  // every edge. A RdShared of a sixth line of each set, sampled two edges
  // after the later of GO and data of the read of its set, must take the way
  // left I and send no back-snoop.
  localparam int GRANT_TRAIN_READS  = 6;
  localparam int GRANT_TRAIN_SNOOPS = 60;
  localparam int GRANT_TRAIN_LAG    = GRANT_LAG_MIN;

  int grant_victims;
  int grant_reads;
  int grant_case_victims [3];
  int grant_case_reads   [3];
  int grant_late_samples;

  bit     back_snoop_watch [logic [39:0]];
  longint back_snoop_edge  [logic [39:0]];

  always @(posedge clk)
    if (h2d_req_valid && back_snoop_watch.exists(h2d_req_addr))
      back_snoop_edge[h2d_req_addr] = now;

  task automatic run_grant_update();
    int trial;
    power_up();
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    grant_victims          = 0;
    grant_reads            = 0;
    trial = 0;
    for (int error = 0; error < 2; error++)
      for (int lag = GRANT_LAG_MIN; lag <= GRANT_LAG_MAX; lag++) begin
        grant_update_trial(trial, error, lag);
        trial++;
      end
    for (int data_lag = 3; data_lag <= 7; data_lag += 2)
      for (int phase = 0; phase < GRANT_STREAM_PHASES; phase++) begin
        grant_stream_trial(trial, (data_lag - 3) * 2 + phase, phase, data_lag);
        trial++;
      end
    for (int bank = 0; bank < 4; bank++)
      foreach (GRANT_PAIR_GAPS[g]) begin
        grant_pair_trial(bank * 6 + g, bank, GRANT_PAIR_GAPS[g], GRANT_PAIR_LATE[g], (bank + g) % 2 == 1 ? 6 : 3,
                         g % 2 == 1, (bank + g) % 4);
        trial++;
      end
    $display("NOTE grant_update: %0d of %0d reads sampled after a grant of their set took a victim", grant_victims,
             grant_reads);
    device.snoop_delay_max = 40;
  endtask

  task automatic grant_update_trial(int trial, bit error, int lag);
    logic [39:0] held [3];
    logic [39:0] current [GRANT_CURRENT];
    logic [39:0] first;
    logic [39:0] fifth;
    int          set;
    int          xid;
    int          rid;
    int          behind;
    longint      later;
    longint      lead;
    string       what;

    set = GRANT_SETS + trial;
    foreach (held[k]) begin
      held[k] = line_at(set, 60 + k);
      device.push_request(D2H_RDOWN, held[k]);
    end
    `TB_WAIT(device.idle(), 2000, "three reads of one set")
    wait_idle(2000);
    first = line_at(set, 63);
    fifth = line_at(set, 64);
    foreach (current[k])
      current[k] = line_at(GRANT_CURRENT_SETS + k, 50 + trial);
    what = $sformatf("RdShared of line %h (set %0d) %s, RdShared of line %h sampled %0d edges after the later of its GO and data",
                     first, set, text_if(error, "completed with fab_cmp_error", "granted I"), fifth, lag);

    // X and the RdCurr held at the fabric, then completed one an edge, X first
    if (error)
      fabric.error_line[first] = 1;
    else
      fabric.invalid_grant_line[first] = 1;
    fabric.hold_all = 1;
    fabric.data_lag = GRANT_DATA_LAG;
    device.push_request(D2H_RDSHARED, first);
    foreach (current[k])
      device.push_request(D2H_RDCURR, current[k]);
    `TB_WAIT(fabric.reads_open() == GRANT_CURRENT + 1, 400, {what, ": the reads at the fabric"})
    @(negedge clk);
    fabric.release_line(first);
    @(negedge clk);
    fabric.release_all();

    // Y, lag edges after the later of X's GO and data
    xid = -1;
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      xid = refm.find_request(first);
      if (xid >= 0 && refm.reqs[xid].go_seen && refm.reqs[xid].data_seen)
        break;
    end
    if (xid < 0 || !refm.reqs[xid].go_seen || !refm.reqs[xid].data_seen) begin
      fail("grant_update", {what, ": no GO or no data for the first read"});
    end else begin
      later = refm.reqs[xid].t_go > refm.reqs[xid].t_data ? refm.reqs[xid].t_go : refm.reqs[xid].t_data;
      lead  = later + lag - now - 1;
      device.push_request(D2H_RDSHARED, fifth, lead < 0 ? 0 : lead);
    end
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);
    fabric.data_lag = 0;
    fabric.error_line.delete(first);
    fabric.invalid_grant_line.delete(first);
    if (xid < 0 || !refm.reqs[xid].go_seen || !refm.reqs[xid].data_seen)
      return;

    rid = refm.find_request(fifth);
    if (rid < 0) begin
      fail("bench", {what, ": second read not seen"});
      return;
    end
    behind = 0;
    foreach (current[k]) begin
      int cid;
      cid = refm.find_request(current[k]);
      if (cid >= 0 && refm.reqs[cid].cmp_seen && refm.reqs[cid].t_cmp > refm.reqs[xid].t_cmp &&
          refm.reqs[cid].t_cmp <= refm.reqs[rid].t_arrive)
        behind++;
    end
    if (refm.reqs[rid].t_arrive != later + lag)
      note("grant_update", $sformatf("%s: second read sampled at edge %0d, GO at edge %0d, data at edge %0d", what,
                                     refm.reqs[rid].t_arrive, refm.reqs[xid].t_go, refm.reqs[xid].t_data));
    grant_reads++;
    if (refm.reqs[rid].has_victim)
      grant_victims++;
    if (refm.reqs[rid].has_victim)
      fail("grant_update", $sformatf("%s: first read completed at edge %0d, GO at edge %0d, data at edge %0d, %0d RdCurr completions sampled from then to the second read; the second read sampled at edge %0d took line %h as its victim, back-snoop h2d_req at edge %0d; expected the way that the first read left I, with no back-snoop: the way takes I once GO and data are sent, and a miss takes an invalid way first (interface document, sections 5.2 and 5.3)",
                                     what, refm.reqs[xid].t_cmp, refm.reqs[xid].t_go, refm.reqs[xid].t_data, behind,
                                     refm.reqs[rid].t_arrive, refm.snps[refm.reqs[rid].victim_snoop].addr,
                                     refm.snps[refm.reqs[rid].victim_snoop].t_fwd));
  endtask

  task automatic grant_stream_trial(int trial, int index, int phase, int data_lag);
    logic [39:0] held [4];
    logic [39:0] ahead [GRANT_STREAM_AHEAD];
    logic [39:0] misses [GRANT_STREAM_SNOOPS];
    logic [39:0] first;
    logic [39:0] fifth;
    int          set;
    int          xid;
    int          rid;
    int          last_sid;
    longint      later;
    longint      lead;
    string       what;
    string       seen;

    set = GRANT_STREAM_SETS + 12 * index;
    foreach (held[k]) begin
      held[k] = line_at(set, 70 + k + 10 * trial);
      device.push_request(k == 3 ? D2H_RDSHARED : D2H_RDOWN, held[k]);
    end
    `TB_WAIT(device.idle(), 2000, "four reads of one set")
    wait_idle(2000);
    first = line_at(set, 73 + 10 * trial);
    fifth = line_at(set, 74 + 10 * trial);
    foreach (ahead[k])
      ahead[k] = line_at((set + 4 * (k + 1)) % 1024, 75 + 10 * trial);
    foreach (misses[k])
      misses[k] = line_at((set + 4 * (k + 20)) % 1024, 76 + 10 * trial);
    what = $sformatf("RdShared of line %h (set %0d, full) granted I with its data %0d edges after its completion, completed one edge after RdShared of %0d lines of other rows of its bank, SnpData misses of other rows of the bank sampled every edge, RdShared of line %h sampled %0d edges after the later of its GO and data",
                     first, set, data_lag, GRANT_STREAM_AHEAD, fifth, GRANT_STREAM_LAG);

    // the reads held at the fabric, the misses, then the completions one an edge
    fabric.invalid_grant_line[first] = 1;
    fabric.hold_all = 1;
    foreach (ahead[k])
      device.push_request(D2H_RDSHARED, ahead[k]);
    device.push_request(D2H_RDSHARED, first);
    `TB_WAIT(fabric.reads_open() == GRANT_STREAM_AHEAD + 1, 400, {what, ": the reads at the fabric"})
    foreach (held[k])
      back_snoop_watch[held[k]] = 1;
    @(negedge clk);
    foreach (misses[k])
      fabric.send_snoop(FAB_SNPDATA, misses[k], phase + k);
    foreach (ahead[k]) begin
      @(negedge clk);
      fabric.release_line(ahead[k]);
    end
    @(negedge clk);
    fabric.data_lag = data_lag;
    fabric.release_all();
    @(negedge clk);
    fabric.data_lag = 0;

    // Y at the bound after the later of X's GO and data
    xid = -1;
    for (int waited = 0; waited < 400; waited++) begin
      @(negedge clk);
      xid = refm.find_request(first);
      if (xid >= 0 && refm.reqs[xid].go_seen && refm.reqs[xid].data_seen)
        break;
    end
    if (xid < 0 || !refm.reqs[xid].go_seen || !refm.reqs[xid].data_seen) begin
      fail("grant_update", {what, ": no GO or no data for the first read"});
    end else begin
      later = refm.reqs[xid].t_go > refm.reqs[xid].t_data ? refm.reqs[xid].t_go : refm.reqs[xid].t_data;
      lead  = later + GRANT_STREAM_LAG - now - 1;
      device.push_request(D2H_RDSHARED, fifth, lead < 0 ? 0 : lead);
    end
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);
    fabric.invalid_grant_line.delete(first);
    back_snoop_watch.delete();
    if (xid < 0 || !refm.reqs[xid].go_seen || !refm.reqs[xid].data_seen) begin
      back_snoop_edge.delete();
      return;
    end

    rid      = refm.find_request(fifth);
    last_sid = refm.find_host_snoop(misses[GRANT_STREAM_SNOOPS - 1]);
    if (rid < 0 || last_sid < 0) begin
      fail("bench", {what, ": second read or last miss not seen"});
      back_snoop_edge.delete();
      return;
    end
    if (refm.reqs[rid].t_arrive != later + GRANT_STREAM_LAG)
      note("grant_update", $sformatf("%s: second read sampled at edge %0d, GO at edge %0d, data at edge %0d", what,
                                     refm.reqs[rid].t_arrive, refm.reqs[xid].t_go, refm.reqs[xid].t_data));
    if (refm.snps[last_sid].t_arrive < refm.reqs[rid].t_arrive + 8)
      fail("bench", $sformatf("%s: the last miss was sampled at edge %0d, before the second read's allocation, so the stream tests nothing",
                              what, refm.snps[last_sid].t_arrive));

    // Y takes X's way with no back-snoop
    seen = "";
    foreach (held[k])
      if (back_snoop_edge.exists(held[k]) && back_snoop_edge[held[k]] >= refm.reqs[rid].t_arrive)
        seen = {seen, $sformatf(" %h at edge %0d", held[k], back_snoop_edge[held[k]])};
    back_snoop_edge.delete();
    grant_reads++;
    if (refm.reqs[rid].has_victim || seen != "")
      grant_victims++;
    if (refm.reqs[rid].has_victim || seen != "")
      fail("grant_update", $sformatf("%s: first completion at edge %0d, first miss at edge %0d, first read completed at edge %0d, GO at edge %0d, data at edge %0d; the second read sampled at edge %0d took a victim, back-snoop h2d_req of%s; expected the way that the first read left I, with no back-snoop: the way takes I once GO and data are sent, ahead of an allocation sampled two cycles later with one more for each grant waiting with it and one for a tracker step, a refused grant is offered again in every cycle and goes ahead of a waiting allocation, and a miss takes an invalid way first (interface document, sections 5.2, 5.3 and 6.1)",
                                     what, refm.reqs[refm.find_request(ahead[0])].t_cmp,
                                     refm.snps[refm.find_host_snoop(misses[0])].t_arrive, refm.reqs[xid].t_cmp,
                                     refm.reqs[xid].t_go, refm.reqs[xid].t_data, refm.reqs[rid].t_arrive,
                                     seen == "" ? " none" : seen));
  endtask

  task automatic grant_pair_trial(int pair, int bank, int gap, int late, int data_lag, bit error, int phase);
    logic [39:0] held [2][4];
    logic [39:0] first [2];
    logic [39:0] sixth [2];
    logic [39:0] misses [GRANT_PAIR_SNOOPS];
    int          lags [2];
    int          sets [2];
    int          xid [2];
    bit          sampled [2];
    int          last_sid;
    longint      later [2];
    longint      lead;
    longint      last_read;
    string       what;

    foreach (sets[i]) begin
      sets[i] = (2 * pair + i) * 4 + bank;
      foreach (held[i][k]) begin
        held[i][k] = line_at(sets[i], 200 + k);
        device.push_request(k == 3 ? D2H_RDSHARED : D2H_RDOWN, held[i][k]);
      end
      first[i] = line_at(sets[i], 204);
      sixth[i] = line_at(sets[i], 205);
    end
    `TB_WAIT(device.idle(), 2000, "eight reads of two sets")
    wait_idle(2000);
    foreach (misses[k])
      misses[k] = line_at((64 + k) * 4 + bank, 300 + pair);
    lags[0] = data_lag;
    lags[1] = data_lag + gap - 1;
    what = $sformatf("RdShared of lines %h and %h (sets %0d and %0d, full, bank %0d) %s, completed one edge apart with data lags %0d and %0d, SnpData misses of other rows of the bank sampled every edge, RdShared of lines %h and %h sampled %0d edges after the later of GO and data of the read of their set, %0d after the bound",
                     first[0], first[1], sets[0], sets[1], bank,
                     text_if(error, "granted I and completed with fab_cmp_error", "granted I"), lags[0], lags[1],
                     sixth[0], sixth[1], GRANT_PAIR_LAG + late, late);

    // X0 and X1 held at the fabric, the misses, then X0 and X1 one an edge
    fabric.invalid_grant_line[first[0]] = 1;
    if (error)
      fabric.error_line[first[1]] = 1;
    else
      fabric.invalid_grant_line[first[1]] = 1;
    fabric.hold_all = 1;
    foreach (first[i])
      device.push_request(D2H_RDSHARED, first[i]);
    `TB_WAIT(fabric.reads_open() == 2, 400, {what, ": the reads at the fabric"})
    wait_cycles(fabric.read_latency);
    fabric.hold_all = 0;
    foreach (sixth[i]) begin
      fabric.hold_line[sixth[i]] = 1;
      foreach (held[i][k])
        back_snoop_watch[held[i][k]] = 1;
    end
    @(negedge clk);
    foreach (misses[k])
      fabric.send_snoop(FAB_SNPDATA, misses[k], phase + k);
    foreach (first[i]) begin
      @(negedge clk);
      fabric.data_lag = lags[i];
      fabric.release_line(first[i]);
    end
    @(negedge clk);
    fabric.data_lag = 0;

    // sixth lines at the bound
    sampled = '{0, 0};
    for (int waited = 0; waited < 400 && !(sampled[0] && sampled[1]); waited++) begin
      @(negedge clk);
      foreach (first[i]) begin
        xid[i] = refm.find_request(first[i]);
        if (!sampled[i] && xid[i] >= 0 && refm.reqs[xid[i]].go_seen && refm.reqs[xid[i]].data_seen) begin
          later[i] = refm.reqs[xid[i]].t_go > refm.reqs[xid[i]].t_data ? refm.reqs[xid[i]].t_go
                                                                       : refm.reqs[xid[i]].t_data;
          lead = later[i] + GRANT_PAIR_LAG + late - now - 1;
          device.push_request(D2H_RDSHARED, sixth[i], lead < 0 ? 0 : lead);
          sampled[i] = 1;
        end
      end
    end
    if (!(sampled[0] && sampled[1]))
      fail("grant_update", {what, ": no GO or no data for one of the first reads"});
    `TB_WAIT(device.queued() == 0 && fabric.read_received(sixth[0]) && fabric.read_received(sixth[1]), 400,
             {what, ": the sixth lines at the fabric"})
    foreach (sixth[i])
      fabric.release_line(sixth[i]);
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);
    fabric.invalid_grant_line.delete(first[0]);
    fabric.invalid_grant_line.delete(first[1]);
    fabric.error_line.delete(first[1]);
    back_snoop_watch.delete();
    if (!(sampled[0] && sampled[1])) begin
      back_snoop_edge.delete();
      return;
    end

    // the misses cover both allocations
    last_read = 0;
    foreach (sixth[i]) begin
      int rid;
      rid = refm.find_request(sixth[i]);
      if (rid < 0) begin
        fail("bench", {what, ": a sixth line's read not seen"});
        back_snoop_edge.delete();
        return;
      end
      if (refm.reqs[rid].t_arrive > last_read)
        last_read = refm.reqs[rid].t_arrive;
      if (refm.reqs[rid].t_arrive != later[i] + GRANT_PAIR_LAG + late)
        note("grant_update", $sformatf("%s: read of %h sampled at edge %0d, GO at edge %0d, data at edge %0d", what,
                                       sixth[i], refm.reqs[rid].t_arrive, refm.reqs[xid[i]].t_go,
                                       refm.reqs[xid[i]].t_data));
    end
    if (later[1] - later[0] != gap)
      note("grant_update", $sformatf("%s: the later of GO and data %0d edges apart", what, later[1] - later[0]));
    last_sid = refm.find_host_snoop(misses[GRANT_PAIR_SNOOPS - 1]);
    if (last_sid < 0 || refm.snps[last_sid].t_arrive < last_read + 8)
      fail("bench", {what, ": the misses ended before the allocations of the sixth lines, so the pair tests nothing"});

    // each sixth line takes the way of its set's first read with no back-snoop
    foreach (sixth[i]) begin
      int    rid;
      string seen;
      rid  = refm.find_request(sixth[i]);
      seen = "";
      foreach (held[i][k])
        if (back_snoop_edge.exists(held[i][k]) && back_snoop_edge[held[i][k]] >= refm.reqs[rid].t_arrive)
          seen = {seen, $sformatf(" %h at edge %0d", held[i][k], back_snoop_edge[held[i][k]])};
      grant_reads++;
      if (refm.reqs[rid].has_victim || seen != "") begin
        grant_victims++;
        fail("grant_update", $sformatf("%s: first miss at edge %0d, read of %h completed at edge %0d, GO at edge %0d, data at edge %0d, the other first read's later of GO and data at edge %0d; the read of %h sampled at edge %0d took a victim, back-snoop h2d_req of%s; expected the way that the first read left I, with no back-snoop: the way takes I once GO and data are sent, ahead of an allocation sampled two cycles or more later with one more for the other grant waiting and one for a tracker step, a refused grant is offered again in every cycle, and a miss takes an invalid way first (interface document, sections 5.2, 5.3 and 6.1)",
                                       what, refm.snps[refm.find_host_snoop(misses[0])].t_arrive, first[i],
                                       refm.reqs[xid[i]].t_cmp, refm.reqs[xid[i]].t_go,
                                       refm.reqs[xid[i]].t_data, later[1 - i], sixth[i], refm.reqs[rid].t_arrive,
                                       seen == "" ? " none" : seen));
      end
    end
    back_snoop_edge.delete();
  endtask

  task automatic run_grant_train();
    power_up();
    fabric.read_latency    = 5;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    grant_case_victims     = '{0, 0, 0};
    grant_case_reads       = '{0, 0, 0};
    grant_late_samples     = 0;
    for (int bank = 0; bank < 4; bank++)
      grant_train_trial("grant_train", bank, bank, 1 + bank);
    run_grant_queues("grant_train", 2, 2, 0, 4);
    grant_queue_notes("grant_train");
  endtask

  // One trial of each kind, for the sign-off runs
  task automatic run_grant_checks();
    power_up();
    fabric.read_latency    = 5;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    grant_case_victims     = '{0, 0, 0};
    grant_case_reads       = '{0, 0, 0};
    grant_late_samples     = 0;
    grant_queue_trial("victim_full", 0, 3, GRANT_QUEUE_QUIET, 0, 3, 0, 96);
    grant_queue_trial("victim_full", 1, 2, GRANT_QUEUE_BUSY, 1, 0, 0, 76);
    grant_train_trial("victim_full", 3, 3, 4);
    grant_queue_notes("victim_full");
    device.snoop_delay_max = 40;
  endtask

  function automatic void grant_queue_notes(string who);
    string names [3];
    names = '{"grants without snoops", "grants with snoop lookups", "grants of full sets with snoop lookups"};
    foreach (names[c])
      if (grant_case_reads[c] > 0)
        $display("NOTE %s: %s, %0d of %0d reads sampled after a grant of their set took a victim", who, names[c],
                 grant_case_victims[c], grant_case_reads[c]);
    $display("NOTE %s: %0d reads sampled after the bound", who, grant_late_samples);
  endfunction

  task automatic grant_train_trial(string who, int train, int bank, int data_lag);
    logic [39:0] held [GRANT_TRAIN_READS][4];
    logic [39:0] first [GRANT_TRAIN_READS];
    logic [39:0] sixth [GRANT_TRAIN_READS];
    logic [39:0] misses [GRANT_TRAIN_SNOOPS];
    int          sets [GRANT_TRAIN_READS];
    int          xid [GRANT_TRAIN_READS];
    bit          sampled [GRANT_TRAIN_READS];
    longint      later [GRANT_TRAIN_READS];
    int          left;
    int          last_sid;
    longint      lead;
    longint      last_read;
    string       what;

    foreach (sets[i]) begin
      sets[i] = (100 + GRANT_TRAIN_READS * train + i) * 4 + bank;
      foreach (held[i][k]) begin
        held[i][k] = line_at(sets[i], 200 + k);
        device.push_request(k == 3 ? D2H_RDSHARED : D2H_RDOWN, held[i][k]);
      end
      first[i] = line_at(sets[i], 204);
      sixth[i] = line_at(sets[i], 205);
    end
    `TB_WAIT(device.idle(), 4000, "reads of six sets")
    wait_idle(2000);
    foreach (misses[k])
      misses[k] = line_at((64 + k) * 4 + bank, 400 + train);
    what = $sformatf("RdShared of %0d new lines of full sets %0d to %0d of bank %0d granted I, completed one an edge with data lag %0d, SnpData misses of other rows of the bank sampled every edge, a RdShared of a sixth line of each set sampled %0d edges after the later of GO and data of the read of its set",
                     GRANT_TRAIN_READS, sets[0], sets[GRANT_TRAIN_READS - 1], bank, data_lag, GRANT_TRAIN_LAG);

    // the reads held at the fabric, the misses, then the completions one an edge
    fabric.hold_all = 1;
    foreach (first[i]) begin
      fabric.invalid_grant_line[first[i]] = 1;
      device.push_request(D2H_RDSHARED, first[i]);
    end
    `TB_WAIT(fabric.reads_open() == GRANT_TRAIN_READS, 400, {what, ": the reads at the fabric"})
    wait_cycles(fabric.read_latency);
    fabric.hold_all = 0;
    foreach (sixth[i]) begin
      fabric.hold_line[sixth[i]] = 1;
      foreach (held[i][k])
        back_snoop_watch[held[i][k]] = 1;
    end
    @(negedge clk);
    foreach (misses[k])
      fabric.send_snoop(FAB_SNPDATA, misses[k], k);
    // sixth lines at the bound, watched from the first release on
    sampled = '{default: 0};
    left    = GRANT_TRAIN_READS;
    fabric.data_lag = data_lag;
    fork
      begin
        foreach (first[i]) begin
          @(negedge clk);
          fabric.release_line(first[i]);
        end
        @(negedge clk);
        fabric.data_lag = 0;
      end
      for (int waited = 0; waited < 400 && left > 0; waited++) begin
        @(negedge clk);
        foreach (first[i]) begin
          xid[i] = refm.find_request(first[i]);
          if (!sampled[i] && xid[i] >= 0 && refm.reqs[xid[i]].go_seen && refm.reqs[xid[i]].data_seen) begin
            later[i] = refm.reqs[xid[i]].t_go > refm.reqs[xid[i]].t_data ? refm.reqs[xid[i]].t_go
                                                                         : refm.reqs[xid[i]].t_data;
            lead = later[i] + GRANT_TRAIN_LAG - now - 1;
            device.push_request(D2H_RDSHARED, sixth[i], lead < 0 ? 0 : lead);
            sampled[i] = 1;
            left--;
          end
        end
      end
    join
    if (left > 0)
      fail(who, {what, ": no GO or no data for one of the first reads"});
    `TB_WAIT(device.queued() == 0, 400, {what, ": the sixth lines sampled"})
    foreach (sixth[i])
      `TB_WAIT(fabric.read_received(sixth[i]), 400, {what, ": the sixth lines at the fabric"})
    foreach (sixth[i])
      fabric.release_line(sixth[i]);
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);
    fabric.invalid_grant_line.delete();
    back_snoop_watch.delete();
    if (left > 0) begin
      back_snoop_edge.delete();
      return;
    end

    // the misses cover every allocation
    last_read = 0;
    foreach (sixth[i]) begin
      int rid;
      rid = refm.find_request(sixth[i]);
      if (rid < 0) begin
        fail("bench", {what, ": a sixth line's read not seen"});
        back_snoop_edge.delete();
        return;
      end
      if (refm.reqs[rid].t_arrive > last_read)
        last_read = refm.reqs[rid].t_arrive;
      if (refm.reqs[rid].t_arrive != later[i] + GRANT_TRAIN_LAG)
        note("grant_train", $sformatf("%s: read of %h sampled at edge %0d, GO at edge %0d, data at edge %0d", what,
                                       sixth[i], refm.reqs[rid].t_arrive, refm.reqs[xid[i]].t_go,
                                       refm.reqs[xid[i]].t_data));
    end
    last_sid = refm.find_host_snoop(misses[GRANT_TRAIN_SNOOPS - 1]);
    if (last_sid < 0 || refm.snps[last_sid].t_arrive < last_read + 8)
      fail("bench", {what, ": the misses ended before the allocations of the sixth lines, so the train tests nothing"});

    // each sixth line takes the way of its set's first read with no back-snoop
    foreach (sixth[i]) begin
      int    rid;
      string seen;
      rid  = refm.find_request(sixth[i]);
      seen = "";
      foreach (held[i][k])
        if (back_snoop_edge.exists(held[i][k]) && back_snoop_edge[held[i][k]] >= refm.reqs[rid].t_arrive)
          seen = {seen, $sformatf(" %h at edge %0d", held[i][k], back_snoop_edge[held[i][k]])};
      grant_case_reads[2]++;
      if (refm.reqs[rid].has_victim || seen != "") begin
        grant_case_victims[2]++;
        fail(who, $sformatf("%s: first miss at edge %0d, read of %h completed at edge %0d, GO at edge %0d, data at edge %0d; the read of %h sampled at edge %0d took a victim, back-snoop h2d_req of%s; expected the way that the first read left I, with no back-snoop: the way takes I once GO and data are sent, ahead of an allocation of the set sampled two cycles or more later however many grants wait, and a miss takes an invalid way first (interface document, sections 5.2 and 5.3)",
                                       what, refm.snps[refm.find_host_snoop(misses[0])].t_arrive, first[i],
                                       refm.reqs[xid[i]].t_cmp, refm.reqs[xid[i]].t_go, refm.reqs[xid[i]].t_data,
                                       sixth[i], refm.reqs[rid].t_arrive, seen == "" ? " none" : seen));
      end
    end
    back_snoop_edge.delete();
  endtask

  // Grants queued in one bank. Sets of one bank hold three lines E and
  // one way I. A RdShared of a new line of each set takes the I way, the
  // fabric holds every one of them and then completes them one an edge,
  // granted I, each with its data lag edges after its completion, with or
  // without SnpData misses of other rows of the bank sampled every edge. A
  // RdShared of a fifth line of each set, sampled two edges after the later
  // of GO and data of the read of its set, must take the way left I and
  // send no back-snoop, however many grants wait with it.
  localparam int GRANT_QUEUE_MAX     = 20;
  localparam int GRANT_QUEUE_QUIET   = 12;
  localparam int GRANT_QUEUE_BUSY    = 20;
  localparam int GRANT_QUEUE_SNOOPS  = 3 * GRANT_QUEUE_MAX;
  localparam int GRANT_QUEUE_LAG     = 2;
  localparam int GRANT_QUEUE_STEPS [3] = '{1, 7, 11};

  // One seed a power-up, so that every trial finds its sets as it filled them.
  task automatic run_grant_queues(string who, int seeds, int lags, int first_bank, int banks);
    int trial;
    trial = 0;
    for (int seed = 0; seed < seeds; seed++) begin
      power_up();
      fabric.read_latency    = 5;
      device.snoop_delay_min = 1;
      device.snoop_delay_max = 1;
      for (int bank = first_bank; bank < first_bank + banks; bank++)
        for (int lag = 0; lag < lags; lag++) begin
          grant_queue_trial(who, trial, bank % 4, GRANT_QUEUE_QUIET, 0, 3 * lag, seed, 64 + 32 * lag);
          trial++;
          grant_queue_trial(who, trial, bank % 4, GRANT_QUEUE_BUSY, 1, 3 * lag, seed, 76 + 32 * lag);
          trial++;
        end
    end
    device.snoop_delay_max = 40;
  endtask

  task automatic grant_queue_trial(string who, int trial, int bank, int reads, bit snoops, int data_lag, int seed,
                                   int first_row);
    logic [39:0] held [GRANT_QUEUE_MAX][3];
    logic [39:0] first [GRANT_QUEUE_MAX];
    logic [39:0] fifth [GRANT_QUEUE_MAX];
    logic [39:0] misses [GRANT_QUEUE_SNOOPS];
    int          sets [GRANT_QUEUE_MAX];
    int          order [GRANT_QUEUE_MAX];
    int          xid [GRANT_QUEUE_MAX];
    bit          sampled [GRANT_QUEUE_MAX];
    longint      later [GRANT_QUEUE_MAX];
    int          kind;
    int          left;
    int          step;
    int          victims;
    int          last_sid;
    longint      lead;
    longint      last_read;
    string       what;

    // three lines held E in each set, the fourth way I
    kind = snoops ? 1 : 0;
    step = GRANT_QUEUE_STEPS[seed % 3];
    for (int i = 0; i < reads; i++) begin
      sets[i]  = (first_row + i) * 4 + bank;
      order[i] = (i * step + 5 * seed) % reads;
      foreach (held[i][k]) begin
        held[i][k] = line_at(sets[i], 10 + k);
        device.push_request(D2H_RDOWN, held[i][k]);
      end
      first[i] = line_at(sets[i], 13);
      fifth[i] = line_at(sets[i], 14);
    end
    `TB_WAIT(device.idle(), 4000, "reads of the grant sets")
    wait_idle(2000);
    foreach (misses[k])
      misses[k] = line_at((k % 60) * 4 + bank, 600 + trial);
    what = $sformatf("RdShared of %0d new lines of sets %0d to %0d of bank %0d (three ways E, one I) granted I, completed one an edge in seed %0d's order with data lag %0d, %s, a RdShared of a fifth line of each set sampled %0d edges after the later of GO and data of the read of its set",
                     reads, sets[0], sets[reads - 1], bank, seed, data_lag,
                     text_if(snoops, "SnpData misses of other rows of the bank sampled every edge", "no host snoops"),
                     GRANT_QUEUE_LAG);

    // the first reads held at the fabric, then completed one an edge
    fabric.hold_all = 1;
    for (int i = 0; i < reads; i++) begin
      fabric.invalid_grant_line[first[i]] = 1;
      device.push_request(D2H_RDSHARED, first[i]);
    end
    `TB_WAIT(fabric.reads_open() == reads, 400, {what, ": the reads at the fabric"})
    wait_cycles(fabric.read_latency);
    fabric.hold_all = 0;
    for (int i = 0; i < reads; i++) begin
      fabric.hold_line[fifth[i]] = 1;
      foreach (held[i][k])
        back_snoop_watch[held[i][k]] = 1;
    end
    @(negedge clk);
    if (snoops)
      for (int k = 0; k < 2 * reads + 20; k++)
        fabric.send_snoop(FAB_SNPDATA, misses[k], seed + k);
    // fifth lines at the bound, watched from the first release on
    sampled = '{default: 0};
    left    = reads;
    fabric.data_lag = data_lag;
    fork
      for (int i = 0; i < reads; i++) begin
        @(negedge clk);
        fabric.release_line(first[order[i]]);
      end
      for (int waited = 0; waited < 400 && left > 0; waited++) begin
        @(negedge clk);
        for (int i = 0; i < reads; i++) begin
          xid[i] = refm.find_request(first[i]);
          if (!sampled[i] && xid[i] >= 0 && refm.reqs[xid[i]].go_seen && refm.reqs[xid[i]].data_seen) begin
            later[i] = refm.reqs[xid[i]].t_go > refm.reqs[xid[i]].t_data ? refm.reqs[xid[i]].t_go
                                                                         : refm.reqs[xid[i]].t_data;
            lead = later[i] + GRANT_QUEUE_LAG - now - 1;
            device.push_request(D2H_RDSHARED, fifth[i], lead < 0 ? 0 : lead);
            sampled[i] = 1;
            left--;
          end
        end
      end
    join
    fabric.data_lag = 0;
    if (left > 0)
      fail(who, {what, ": no GO or no data for one of the first reads"});
    `TB_WAIT(device.queued() == 0, 400, {what, ": the fifth lines sampled"})
    for (int i = 0; i < reads; i++)
      `TB_WAIT(fabric.read_received(fifth[i]), 400, {what, ": the fifth lines at the fabric"})
    for (int i = 0; i < reads; i++)
      fabric.release_line(fifth[i]);
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);
    fabric.invalid_grant_line.delete();
    back_snoop_watch.delete();
    if (left > 0) begin
      back_snoop_edge.delete();
      return;
    end

    // the samples, and the misses over every allocation
    last_read = 0;
    for (int i = 0; i < reads; i++) begin
      int rid;
      rid = refm.find_request(fifth[i]);
      if (rid < 0) begin
        fail("bench", {what, ": a fifth line's read not seen"});
        back_snoop_edge.delete();
        return;
      end
      if (refm.reqs[rid].t_arrive > last_read)
        last_read = refm.reqs[rid].t_arrive;
      if (refm.reqs[rid].t_arrive != later[i] + GRANT_QUEUE_LAG) begin
        grant_late_samples++;
        note(who, $sformatf("%s: read of %h sampled at edge %0d, GO at edge %0d, data at edge %0d", what, fifth[i],
                            refm.reqs[rid].t_arrive, refm.reqs[xid[i]].t_go, refm.reqs[xid[i]].t_data));
      end
    end
    if (snoops) begin
      last_sid = refm.find_host_snoop(misses[2 * reads + 19]);
      if (last_sid < 0 || refm.snps[last_sid].t_arrive < last_read + 8)
        fail("bench", {what, ": the misses ended before the allocations of the fifth lines, so the trial tests nothing"});
    end

    // each fifth line takes the way of its set's first read with no back-snoop
    victims = 0;
    for (int i = 0; i < reads; i++) begin
      int    rid;
      string seen;
      rid  = refm.find_request(fifth[i]);
      seen = "";
      foreach (held[i][k])
        if (back_snoop_edge.exists(held[i][k]) && back_snoop_edge[held[i][k]] >= refm.reqs[rid].t_arrive)
          seen = {seen, $sformatf(" %h at edge %0d", held[i][k], back_snoop_edge[held[i][k]])};
      grant_case_reads[kind]++;
      if (refm.reqs[rid].has_victim || seen != "") begin
        grant_case_victims[kind]++;
        victims++;
        fail(who, $sformatf("%s: read of %h completed at edge %0d, GO at edge %0d, data at edge %0d; the read of %h sampled at edge %0d took a victim, back-snoop h2d_req of%s; expected the way that the first read left I, with no back-snoop: the way takes I once GO and data are sent, ahead of an allocation of the set sampled two cycles or more later however many grants wait, and a miss takes an invalid way first (interface document, sections 5.2 and 5.3)",
                            what, first[i], refm.reqs[xid[i]].t_cmp, refm.reqs[xid[i]].t_go, refm.reqs[xid[i]].t_data,
                            fifth[i], refm.reqs[rid].t_arrive, seen == "" ? " none" : seen));
      end
    end
    back_snoop_edge.delete();
    $display("NOTE %s: trial %0d, bank %0d, %0d grants %s, data lag %0d, seed %0d: %0d victims", who, trial, bank,
             reads, text_if(snoops, "with snoop lookups", "without snoops"), data_lag, seed, victims);
  endtask

  // ================================================================ run: completion_stream
  // Reads of new lines held at the fabric, then completed one an edge with
  // their data, so that a GO leaves from a completion in every cycle while
  // the stream lasts. A request whose GO the tracker serves, an eviction of
  // a line held exclusive or an unsupported opcode, is sampled lead edges
  // after the first completion. Its h2d_rsp may lose the port once to a GO
  // from a completion, and the completion gives way when that GO is next
  // served, so the h2d_rsp must leave within the bound of its request while
  // the completions go on. The bound is four uncontended latencies and ends
  // well before the stream.
  localparam int COMPLETION_SETS      = 200;
  localparam int COMPLETION_READS     = TRACKER_DEPTH - 4;
  localparam int COMPLETION_BOUND     = 24;
  localparam int COMPLETION_LEADS [3] = '{0, 2, 4};

  int completion_wait_max;
  int completion_alone_max;

  task automatic run_completion_stream();
    logic [4:0] opcodes [4] = '{D2H_CLEANEVICT, D2H_DIRTYEVICT, D2H_CLEANEVICTNODATA, 5'h1E};
    int         trial;
    power_up();
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    fabric.read_latency    = 5;
    completion_wait_max    = 0;
    completion_alone_max   = 0;

    // each request alone
    foreach (opcodes[o]) begin
      logic [39:0] line;
      int          rid;
      line = line_at(1020 + o, 39);
      if (opcodes[o] != 5'h1E)
        request_line(D2H_RDOWN, line);
      wait_idle(2000);
      request_line(opcodes[o], line);
      wait_idle(2000);
      rid = refm.find_request(line);
      if (rid >= 0 && refm.reqs[rid].go_seen && refm.reqs[rid].t_go - refm.reqs[rid].t_arrive > completion_alone_max)
        completion_alone_max = refm.reqs[rid].t_go - refm.reqs[rid].t_arrive;
    end

    trial = 0;
    foreach (opcodes[o])
      foreach (COMPLETION_LEADS[l]) begin
        completion_stream_trial(trial, opcodes[o], COMPLETION_LEADS[l]);
        trial++;
      end
    $display("NOTE completion_stream: %0d trials, h2d_rsp of the served GO at most %0d cycles after the request, %0d alone (bound %0d)",
             trial, completion_wait_max, completion_alone_max, COMPLETION_BOUND);
    device.snoop_delay_max = 40;
  endtask

  task automatic completion_stream_trial(int trial, logic [4:0] opcode, int lead);
    logic [39:0] reads [COMPLETION_READS];
    logic [39:0] line;
    longint      first_cmp;
    longint      last_cmp;
    int          vid;
    int          completions;
    string       what;

    line = line_at(1000 + trial, 40);
    if (opcode != 5'h1E)
      request_line(D2H_RDOWN, line);
    if (opcode == D2H_DIRTYEVICT)
      device.make_dirty(line);
    wait_idle(2000);
    foreach (reads[k])
      reads[k] = line_at(COMPLETION_SETS + COMPLETION_READS * trial + k, 40 + trial);
    what = $sformatf("%s of line %h sampled %0d edges after the first of %0d RdShared completions one an edge",
                     d2h_req_name(opcode), line, lead, COMPLETION_READS);

    // the reads held at the fabric, then completed from the request's lead on
    fabric.hold_all = 1;
    foreach (reads[k])
      device.push_request(D2H_RDSHARED, reads[k]);
    `TB_WAIT(fabric.reads_open() == COMPLETION_READS, 400, {what, ": the reads at the fabric"})
    wait_cycles(4);
    @(negedge clk);
    fabric.release_all();
    device.push_request(opcode, line, lead);
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);

    // the stream's extent and the served GO
    first_cmp = -1;
    last_cmp  = -1;
    foreach (reads[k]) begin
      int rid;
      rid = refm.find_request(reads[k]);
      if (rid < 0 || !refm.reqs[rid].cmp_seen) begin
        fail("bench", $sformatf("%s: read of %h not completed", what, reads[k]));
        return;
      end
      if (first_cmp < 0 || refm.reqs[rid].t_cmp < first_cmp)
        first_cmp = refm.reqs[rid].t_cmp;
      if (refm.reqs[rid].t_cmp > last_cmp)
        last_cmp = refm.reqs[rid].t_cmp;
    end
    vid = refm.find_request(line);
    if (vid < 0 || refm.reqs[vid].opcode != opcode || !refm.reqs[vid].go_seen) begin
      fail("completion_stream", {what, ": no h2d_rsp for the request"});
      return;
    end
    completions = 0;
    foreach (reads[k]) begin
      int rid;
      rid = refm.find_request(reads[k]);
      if (refm.reqs[rid].go_seen && refm.reqs[rid].t_go > refm.reqs[vid].t_arrive &&
          refm.reqs[rid].t_go < refm.reqs[vid].t_go)
        completions++;
    end
    if (refm.reqs[vid].t_arrive != first_cmp + lead)
      note("completion_stream", $sformatf("%s: request sampled at edge %s", what,
                                          signed_text(refm.reqs[vid].t_arrive - first_cmp)));
    if (last_cmp <= refm.reqs[vid].t_arrive + COMPLETION_BOUND)
      fail("bench", $sformatf("%s: the last completion was sampled at edge %s, before the bound ran out, so the stream tests nothing",
                              what, signed_text(last_cmp - first_cmp)));
    if (refm.reqs[vid].t_go - refm.reqs[vid].t_arrive > completion_wait_max)
      completion_wait_max = refm.reqs[vid].t_go - refm.reqs[vid].t_arrive;
    if (refm.reqs[vid].t_go - refm.reqs[vid].t_arrive > COMPLETION_BOUND)
      fail("completion_stream", $sformatf("%s: request sampled at edge %s, h2d_rsp at edge %s, %0d cycles after the request (at most %0d for a request alone), with %0d GOs from completions sent in between and the last completion sampled at edge %s; expected within %0d cycles: a GO from a completion goes ahead of a served GO once, and gives way when that GO is next served (interface document, section 6.1)",
                                          what, signed_text(refm.reqs[vid].t_arrive - first_cmp),
                                          signed_text(refm.reqs[vid].t_go - first_cmp),
                                          refm.reqs[vid].t_go - refm.reqs[vid].t_arrive, completion_alone_max, completions,
                                          signed_text(last_cmp - first_cmp), COMPLETION_BOUND));
  endtask

  // ================================================================ run: response_credit
  // Line A held exclusive. The block's fab_srsp credits are spent, and the
  // fabric then returns one credit every gap edges. A SnpData or SnpInv of A
  // is sampled at edge 0, and SnpData misses of lines in the other three
  // banks are sampled every gap edges from edge 1, so that each returned
  // credit can meet a miss answered from the filter. The phase of the
  // credits is swept across the gap, since only the phase in which a credit
  // and a miss's filter result meet holds the response back. Once the hit's
  // response has reached the service pipeline it takes the next credit, so
  // its fab_srsp must leave within the bound of its device response while
  // the misses go on. The bound is the hit_stream one.
  localparam int CREDIT_STREAM_SETS  = 300;
  localparam int CREDIT_STREAM_EDGES = 120;
  localparam int CREDIT_STREAM_GAP   = 4;
  localparam int CREDIT_STREAM_BOUND = 32;
  localparam int CREDIT_STREAM_DELAY = 6;

  int     srsp_credit_gap   = 0;
  longint srsp_credit_start = 0;

  // One fab_srsp credit return let through every srsp_credit_gap edges
  always @(negedge clk)
    if (srsp_credit_gap > 0)
      fabric.credit_hold[1] = now < srsp_credit_start || (now - srsp_credit_start) % srsp_credit_gap != 0;

  task automatic run_response_credit();
    logic [1:0] opcodes [2] = '{FAB_SNPDATA, FAB_SNPINV};
    int         trial;
    power_up();
    fabric.read_latency = 5;
    stream_wait_max     = 0;
    trial = 0;
    foreach (opcodes[o])
      for (int gap = CREDIT_STREAM_GAP; gap <= CREDIT_STREAM_GAP + 1; gap++)
        for (int phase = 0; phase < gap; phase++) begin
          response_credit_trial(trial, opcodes[o], gap, phase);
          trial++;
        end
    $display("NOTE response_credit: %0d trials, fab_srsp of the hit at most %0d cycles after the device's response (bound %0d)",
             trial, stream_wait_max, CREDIT_STREAM_BOUND);
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 40;
  endtask

  task automatic response_credit_trial(int trial, logic [1:0] opcode, int gap, int phase);
    logic [39:0] line;
    int          set;
    int          count;
    int          spent;
    longint      start;
    longint      last_miss;
    int          sid;
    int          answered;
    string       what;

    set   = CREDIT_STREAM_SETS + 4 * trial;
    line  = line_at(set, 32);
    count = CREDIT_STREAM_EDGES / gap;
    device.snoop_delay_min = 1;
    device.snoop_delay_max = 1;
    request_line(D2H_RDOWN, line);
    wait_idle(2000);
    device.snoop_delay_min = 3;
    device.snoop_delay_max = 3;
    what = $sformatf("%s of line %h held exclusive sampled at edge +0, SnpData misses of the other three banks sampled every %0d edges from +1, %0d in all, one fab_srsp credit returned every %0d edges at phase %0d",
                     fab_snoop_name(opcode), line, gap, count, gap, phase);

    // the block's fab_srsp credits spent on misses, their returns held
    fabric.credit_hold[1] = 1;
    spent = refm.outbound_credit(4);
    for (int k = 0; k < spent; k++)
      fabric.send_snoop(FAB_SNPCUR, line_at((set + 1 + k % 3 + 4 * (k / 3 + 1)) % 1024, 300 + trial));
    `TB_WAIT(fabric.idle() && refm.outbound_credit(4) == 0, 400, {what, ": the credits spent"})
    wait_cycles(4);

    // The credit returns start near the first miss's filter result. Credits
    // returned earlier would wait unspent, and a response that finds a spare
    // credit is never held back.
    @(negedge clk);
    start             = now + 1;
    srsp_credit_start = now + CREDIT_STREAM_DELAY + phase;
    srsp_credit_gap   = gap;
    fabric.send_snoop(opcode, line);
    for (int k = 0; k < count; k++)
      fabric.send_snoop(FAB_SNPDATA, line_at((set + 1 + k % 3 + 4 * (k / 3 + 1)) % 1024, 400 + trial), 1 + k * gap);
    `TB_WAIT(fabric.snoop_queue.size() == 0, CREDIT_STREAM_EDGES * 4 + 400, {what, ": the stream sent"})
    @(negedge clk);
    srsp_credit_gap       = 0;
    fabric.credit_hold[1] = 0;
    `TB_WAIT(fabric.idle() && device.idle(), 2000, what)
    wait_idle(2000);

    sid = refm.find_host_snoop(line);
    if (sid < 0 || refm.snps[sid].t_arrive < start || !refm.snps[sid].fwd || !refm.snps[sid].rsp_seen ||
        !refm.snps[sid].srsp_seen) begin
      fail("response_credit", {what, ": the hit was not sent to the device, answered by it, or answered on fab_srsp"});
      return;
    end

    // misses answered while the hit's response waited, and the end of the stream
    answered  = 0;
    last_miss = start;
    foreach (refm.snps[s])
      if (refm.snps[s].host && refm.snps[s].t_arrive > start && refm.snps[s].addr != line) begin
        if (refm.snps[s].srsp_seen && refm.snps[s].t_srsp > refm.snps[sid].t_rsp &&
            refm.snps[s].t_srsp < refm.snps[sid].t_srsp)
          answered++;
        if (refm.snps[s].t_arrive > last_miss)
          last_miss = refm.snps[s].t_arrive;
      end
    if (last_miss <= refm.snps[sid].t_rsp + CREDIT_STREAM_BOUND)
      fail("bench", $sformatf("%s: the last miss was sampled at edge %s, before the bound ran out, so the stream tests nothing",
                              what, signed_text(last_miss - start)));
    if (refm.snps[sid].t_srsp - refm.snps[sid].t_rsp > stream_wait_max)
      stream_wait_max = refm.snps[sid].t_srsp - refm.snps[sid].t_rsp;
    if (refm.snps[sid].t_srsp - refm.snps[sid].t_rsp > CREDIT_STREAM_BOUND)
      fail("response_credit", $sformatf("%s: h2d_req at edge %s, device response at edge %s, fab_srsp at edge %s, %0d cycles after the response, with %0d miss answers sent on fab_srsp in between and the last miss sampled at edge %s; expected within %0d cycles: a response that reaches the service pipeline without a fab_srsp credit takes the next credit, and until it leaves no miss is answered from the filter (interface document, section 7.2)",
                                        what, signed_text(refm.snps[sid].t_fwd - start), signed_text(refm.snps[sid].t_rsp - start),
                                        signed_text(refm.snps[sid].t_srsp - start), refm.snps[sid].t_srsp - refm.snps[sid].t_rsp,
                                        answered, signed_text(last_miss - start), CREDIT_STREAM_BOUND));
  endtask

  // ================================================================ test selection
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    cycle_limit = 60000;
    traffic_on  = 0;
    traffic_left = 0;
    $display("NOTE run %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, period_ns, hperiod_ns);

    case (test_name)
      "workload":        run_workload();
      "snoop_miss":      begin run_snoop_miss(); run_request_wait(); end
      "snoop_hit":       begin run_snoop_hit(); run_snoop_cap(); run_snoop_current(); run_hit_stream(); run_response_credit(); end
      "conflict":        run_conflict();
      "victim_full":     begin run_victim_full(); run_filter_update(); run_eviction_stream(); run_grant_update(); run_grant_checks(); end
      "ordering":        begin run_ordering(); run_completion_stream(); end
      "grant_train":     run_grant_train();
      "reset_clk":       run_reset_clk();
      "reset_hclk":      begin run_reset_hclk(); run_ahb_reset_edges(); end
      "regs":            run_regs();
      "mixed":           run_mixed();
      "random":          run_random();
      "contracts":       run_contracts();
      default:           fail("bench", $sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
