// -----------------------------------------------------------------------------
// cxlha_tb_fabric.sv : host fabric port model with memory image
// -----------------------------------------------------------------------------

module cxlha_tb_fabric
  import cxlha_pkg::*;
  import cxlha_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  longint               now,

  input  logic                 fab_req_valid,
  input  logic [2:0]           fab_req_opcode,
  input  logic [LINE_BITS-1:0] fab_req_addr,
  input  logic [5:0]           fab_req_tag,
  input  logic [ID_BITS-1:0]   fab_req_cqid,
  output logic                 fab_req_crd_rtn,

  output logic                 fab_cmp_valid,
  output logic [5:0]           fab_cmp_tag,
  output logic [ID_BITS-1:0]   fab_cmp_cqid,
  output logic [1:0]           fab_cmp_state,
  output logic                 fab_cmp_error,
  input  logic                 fab_cmp_crd_rtn,

  output logic                 fab_snp_valid,
  output logic [1:0]           fab_snp_opcode,
  output logic [LINE_BITS-1:0] fab_snp_addr,
  output logic [HTAG_BITS-1:0] fab_snp_htag,
  input  logic                 fab_snp_crd_rtn,

  input  logic                 fab_srsp_valid,
  input  logic [2:0]           fab_srsp_opcode,
  input  logic [HTAG_BITS-1:0] fab_srsp_htag,
  output logic                 fab_srsp_crd_rtn,

  output logic                 fab_rdat_valid,
  output logic [5:0]           fab_rdat_tag,
  output logic [ID_BITS-1:0]   fab_rdat_cqid,
  output logic [DATA_BITS-1:0] fab_rdat_data,
  output logic                 fab_rdat_poison,
  input  logic                 fab_rdat_crd_rtn,

  input  logic                 fab_wdat_valid,
  input  logic                 fab_wdat_kind,
  input  logic [HTAG_BITS-1:0] fab_wdat_htag,
  input  logic [LINE_BITS-1:0] fab_wdat_addr,
  input  logic [DATA_BITS-1:0] fab_wdat_data,
  input  logic                 fab_wdat_poison,
  output logic                 fab_wdat_crd_rtn
);

  // ---------------------------------------------------------------- types
  typedef struct {
    bit           busy;
    logic [2:0]   opcode;
    logic [39:0]  addr;
    logic [11:0]  cqid;
    longint       t_req;
    longint       due;
    bit           held;
    bit           cmp_sent;
    bit           data_sent;
    longint       t_cmp;
    longint       data_due;
    logic [1:0]   grant;
    bit           error;
    bit           poison;
    logic [511:0] data;
  } read_t;

  typedef struct {
    logic [1:0]  opcode;
    logic [39:0] addr;
    longint      earliest;
  } snoop_request_t;

  typedef struct {
    bit          open;
    logic [1:0]  opcode;
    logic [39:0] addr;
    longint      t_sent;
    bit          rsp_seen;
    logic [2:0]  rsp;
    bit          data_expected;
    bit          data_seen;
    longint      t_rsp;
    longint      t_closed;
  } snoop_t;

  localparam int CH_REQ  = 0;
  localparam int CH_SRSP = 1;
  localparam int CH_WDAT = 2;

  // ---------------------------------------------------------------- knobs
  int unsigned read_latency          = 20;
  int unsigned data_lag              = 0;
  bit          hold_all              = 0;
  bit          hold_line  [logic [39:0]];
  bit          error_line [logic [39:0]];
  bit          invalid_grant_line [logic [39:0]];
  bit          poison_line [logic [39:0]];
  bit          own_grants_m          = 0;
  bit          any_grants_s          = 0;
  int unsigned fab_credits [3]       = '{16, 16, 16};
  int unsigned credit_delay          = 1;
  bit          credit_hold [3]       = '{0, 0, 0};
  int unsigned answer_gap            = 0;

  // The fabric snoops repeat_line again, repeat_left more times, each
  // snoop sampled repeat_gap edges after the edge that closed the last and
  // sent ahead of the other queued snoops.
  logic [39:0] repeat_line           = '0;
  logic [1:0]  repeat_opcode         = 2'd1;
  int unsigned repeat_gap            = 1;
  int unsigned repeat_left           = 0;

  // Each line of pool_left is snooped again, pool_left[line] more times,
  // 1 or 2 edges after each close, with an opcode drawn at random.
  int unsigned pool_left [logic [39:0]];

  // ---------------------------------------------------------------- state
  logic [511:0]   memory [logic [39:0]];
  read_t          reads [64];
  snoop_request_t snoop_queue [$];
  snoop_t         snoops [int];
  bit             line_snooped [logic [39:0]];
  longint         credit_due [3][$];

  int          cmp_credits;
  int          snp_credits;
  int          rdat_credits;
  int          high_samples;
  longint      block_return_edge;
  logic [9:0]  next_htag;

  bit          pair_pending;
  logic [39:0] pair_addr;
  logic [1:0]  pair_opcode;
  longint      pair_edge;

  int unsigned writebacks;
  longint      last_cmp_edge [logic [39:0]];
  longint      last_snoop_edge [logic [39:0]];
  longint      last_srsp_edge [logic [39:0]];
  longint      last_close_edge [logic [39:0]];

  logic [39:0] cmp_line;
  longint      rdat_cmp_edge;
  logic [39:0] rdat_line;

  // ---------------------------------------------------------------- test interface
  function automatic void send_snoop(logic [1:0] opcode, logic [39:0] addr, int unsigned delay = 0);
    snoop_request_t item;
    item.opcode   = opcode;
    item.addr     = addr;
    item.earliest = now + delay;
    snoop_queue.push_back(item);
  endfunction

  function automatic void release_line(logic [39:0] addr);
    if (hold_line.exists(addr))
      hold_line.delete(addr);
    for (int t = 0; t < 64; t++)
      if (reads[t].busy && reads[t].addr == addr && reads[t].held) begin
        reads[t].held = 0;
        if (reads[t].due < now + 1)
          reads[t].due = now + 1;
      end
  endfunction

  function automatic void release_all();
    hold_all = 0;
    hold_line.delete();
    for (int t = 0; t < 64; t++)
      if (reads[t].busy && reads[t].held) begin
        reads[t].held = 0;
        if (reads[t].due < now + 1)
          reads[t].due = now + 1;
      end
  endfunction

  // The completion of a held read and a snoop to its line go out at one edge.
  function automatic void release_with_snoop(logic [39:0] addr, logic [1:0] opcode);
    pair_pending = 1;
    pair_addr    = addr;
    pair_opcode  = opcode;
    pair_edge    = -1;
  endfunction

  function automatic bit read_received(logic [39:0] addr);
    for (int t = 0; t < 64; t++)
      if (reads[t].busy && reads[t].addr == addr && !reads[t].cmp_sent)
        return 1;
    return 0;
  endfunction

  function automatic int unsigned reads_open();
    int unsigned count;
    count = 0;
    for (int t = 0; t < 64; t++)
      if (reads[t].busy)
        count++;
    return count;
  endfunction

  function automatic bit snoop_open(logic [39:0] addr);
    return line_snooped.exists(addr);
  endfunction

  // A snoop whose response announced data that has not come
  function automatic bit snoop_waits_for_data(logic [39:0] addr);
    foreach (snoops[h])
      if (snoops[h].open && snoops[h].addr == addr && snoops[h].rsp_seen && snoops[h].data_expected &&
          !snoops[h].data_seen)
        return 1;
    return 0;
  endfunction

  // Closes such a snoop without its data, as a fabric time-out would. No
  // time-out is specified, so only a test calls this.
  function automatic bit abandon_snoop(logic [39:0] addr);
    foreach (snoops[h])
      if (snoops[h].open && snoops[h].addr == addr && snoops[h].rsp_seen && snoops[h].data_expected &&
          !snoops[h].data_seen) begin
        close_snoop(10'(h));
        return 1;
      end
    return 0;
  endfunction

  function automatic bit pool_done();
    foreach (pool_left[line])
      if (pool_left[line] > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit idle();
    return reads_open() == 0 && snoop_queue.size() == 0 && line_snooped.num() == 0 && !pair_pending;
  endfunction

  function automatic logic [511:0] memory_line(logic [39:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return line_pattern(addr, 0);
  endfunction

  // Credits toward the block, one a cycle from the next edge on.
  function automatic void give_credits(int channel, int unsigned count);
    for (int k = 0; k < count; k++)
      credit_due[channel].push_back(now);
  endfunction

  function automatic int unsigned credits_held(int channel);
    case (channel)
      0:       return cmp_credits;
      1:       return snp_credits;
      default: return rdat_credits;
    endcase
  endfunction

  // ---------------------------------------------------------------- helpers
  function automatic void reset_state();
    for (int t = 0; t < 64; t++)
      reads[t].busy = 0;
    snoop_queue.delete();
    snoops.delete();
    line_snooped.delete();
    hold_line.delete();
    credit_due[0].delete();
    credit_due[1].delete();
    credit_due[2].delete();
    cmp_credits       = 0;
    snp_credits       = 0;
    rdat_credits      = 0;
    block_return_edge = -1;
    next_htag         = 10'h001;
    pair_pending      = 0;
    repeat_left       = 0;
    pool_left.delete();

    // The device lost its cache with the port reset, so memory holds the newest copies.
    foreach (golden[line])
      golden[line] = memory_line(line);
  endfunction

  function automatic void take_read(logic [2:0] opcode, logic [39:0] addr, logic [5:0] tag, logic [11:0] cqid);
    read_t entry;
    if (tag >= TRACKER_DEPTH)
      fail("fabric", $sformatf("fab_req tag %0d beyond the tracker", tag));
    if (reads[tag].busy) begin
      fail("fabric", $sformatf("fab_req tag %0d for %h while the tag still names the read of %h",
                               tag, addr, reads[tag].addr));
      return;
    end
    if (!(opcode inside {FAB_RDSHARED, FAB_RDOWN, FAB_RDANY, FAB_RDOWNNODATA, FAB_RDCURR}))
      fail("fabric", $sformatf("fab_req opcode %0d", opcode));
    if (opcode != FAB_RDCURR && memory_line(addr) != golden_line(addr))
      fail("fabric", $sformatf("read of %h overtakes the write-back of its newest data", addr));

    entry.busy      = 1;
    entry.opcode    = opcode;
    entry.addr      = addr;
    entry.cqid      = cqid;
    entry.t_req     = now;
    entry.due       = now + read_latency;
    entry.held      = hold_all || hold_line.exists(addr);
    entry.cmp_sent  = 0;
    entry.data_sent = 0;
    entry.t_cmp     = 0;
    entry.data_due  = 0;
    entry.error     = error_line.exists(addr);
    entry.poison    = poison_line.exists(addr);
    case (opcode)
      FAB_RDSHARED:    entry.grant = FAB_GRANT_S;
      FAB_RDOWN:       entry.grant = own_grants_m ? FAB_GRANT_M : FAB_GRANT_E;
      FAB_RDANY:       entry.grant = any_grants_s ? FAB_GRANT_S : FAB_GRANT_E;
      FAB_RDOWNNODATA: entry.grant = FAB_GRANT_E;
      default:         entry.grant = FAB_GRANT_I;
    endcase
    if (entry.error || invalid_grant_line.exists(addr))
      entry.grant = FAB_GRANT_I;
    entry.data = entry.error ? line_pattern(addr, 32'hEEEE) : memory_line(addr);
    reads[tag] = entry;
  endfunction

  function automatic void take_snoop_response(logic [2:0] opcode, logic [9:0] htag);
    snoop_t entry;
    if (!snoops.exists(int'(htag))) begin
      fail("fabric", $sformatf("fab_srsp opcode %0d for htag %h, which names no snoop", opcode, htag));
      return;
    end
    entry = snoops[htag];
    if (!entry.open || entry.rsp_seen) begin
      fail("fabric", $sformatf("fab_srsp opcode %0d for htag %h, which has no snoop waiting", opcode, htag));
      return;
    end
    snoops[htag].rsp_seen = 1;
    snoops[htag].rsp      = opcode;
    snoops[htag].t_rsp    = now;
    last_srsp_edge[entry.addr] = now;

    case (opcode)
      FAB_RSPI, FAB_RSPS: begin
        if (memory_line(entry.addr) != golden_line(entry.addr))
          fail("fabric", $sformatf("snoop of %h answered %s without data while memory is stale",
                                   entry.addr, opcode == FAB_RSPI ? "RspI" : "RspS"));
        if (snoops[htag].data_seen)
          fail("fabric", $sformatf("snoop of %h answered without data after its data arrived", entry.addr));
      end
      FAB_RSPV: begin
        if (snoops[htag].data_seen)
          fail("fabric", $sformatf("snoop of %h answered RspV after its data arrived", entry.addr));
      end
      FAB_RSPIFWDM, FAB_RSPSFWDM, TB_FAB_RSPVFWDV: snoops[htag].data_expected = 1;
      default: fail("fabric", $sformatf("fab_srsp opcode %0d", opcode));
    endcase

    if (entry.opcode == FAB_SNPINV && !(opcode inside {FAB_RSPI, FAB_RSPIFWDM}))
      fail("fabric", $sformatf("SnpInv of %h answered with opcode %0d", entry.addr, opcode));
    if (entry.opcode == FAB_SNPDATA && !(opcode inside {FAB_RSPI, FAB_RSPS, FAB_RSPIFWDM, FAB_RSPSFWDM}))
      fail("fabric", $sformatf("SnpData of %h answered with opcode %0d", entry.addr, opcode));
    if (entry.opcode == FAB_SNPCUR && !(opcode inside {FAB_RSPI, FAB_RSPV, TB_FAB_RSPVFWDV, FAB_RSPS}))
      fail("fabric", $sformatf("SnpCur of %h answered with opcode %0d", entry.addr, opcode));

    if (!snoops[htag].data_expected || snoops[htag].data_seen)
      close_snoop(htag);
  endfunction

  function automatic void close_snoop(logic [9:0] htag);
    snoops[htag].open     = 0;
    snoops[htag].t_closed = now;
    last_close_edge[snoops[htag].addr] = now;
    if (line_snooped.exists(snoops[htag].addr))
      line_snooped.delete(snoops[htag].addr);

    // next snoop of a repeated line, ahead of the queue
    if (repeat_left > 0 && snoops[htag].addr == repeat_line) begin
      snoop_request_t item;
      item.opcode   = repeat_opcode;
      item.addr     = repeat_line;
      item.earliest = now + repeat_gap - 1;
      snoop_queue.push_front(item);
      repeat_left--;
    end else if (pool_left.exists(snoops[htag].addr) && pool_left[snoops[htag].addr] > 0) begin
      snoop_request_t item;
      item.opcode   = 2'(random_range(1, 3));
      item.addr     = snoops[htag].addr;
      item.earliest = now + random_range(0, 1);
      snoop_queue.push_front(item);
      pool_left[snoops[htag].addr]--;
    end
  endfunction

  function automatic void take_write(bit kind, logic [9:0] htag, logic [39:0] addr, logic [511:0] data, bit poison);
    snoop_t entry;
    if (kind == FAB_WDAT_WRITEBACK) begin
      if (data != golden_line(addr))
        fail("fabric", $sformatf("write-back of %h carries data other than the newest copy", addr));
      memory[addr] = data;
      writebacks++;
    end else begin
      if (!snoops.exists(int'(htag))) begin
        fail("fabric", $sformatf("snoop data for htag %h, which names no snoop", htag));
        return;
      end
      entry = snoops[htag];
      if (entry.data_seen || (entry.rsp_seen && entry.rsp inside {FAB_RSPI, FAB_RSPS, FAB_RSPV})) begin
        fail("fabric", $sformatf("unexpected snoop data for htag %h line %h", htag, snoops[htag].addr));
        return;
      end
      if (data != golden_line(snoops[htag].addr))
        fail("fabric", $sformatf("snoop data of %h is not the newest copy", snoops[htag].addr));
      memory[snoops[htag].addr] = data;
      snoops[htag].data_seen = 1;
      if (snoops[htag].open && snoops[htag].rsp_seen)
        close_snoop(htag);
    end
  endfunction

  function automatic logic [9:0] take_htag();
    logic [9:0] htag;
    htag = next_htag;
    while (snoops.exists(int'(htag)) && snoops[htag].open)
      htag = htag + 1;
    next_htag = htag + 1;
    return htag;
  endfunction

  function automatic void open_snoop(logic [9:0] htag, logic [1:0] opcode, logic [39:0] addr);
    snoop_t entry;
    entry.open          = 1;
    entry.opcode        = opcode;
    entry.addr          = addr;
    entry.t_sent        = now + 1;
    entry.rsp_seen      = 0;
    entry.rsp           = 0;
    entry.data_expected = 0;
    entry.data_seen     = 0;
    entry.t_rsp         = 0;
    entry.t_closed      = 0;
    snoops[htag]        = entry;
    line_snooped[addr]  = 1;
    last_snoop_edge[addr] = now + 1;
  endfunction

  // A read waits for every snoop of its line already sent, which is ordered
  // ahead of it, and then answer_gap cycles more.
  function automatic bit behind_snoop(logic [39:0] addr);
    if (line_snooped.exists(addr))
      return 1;
    return last_close_edge.exists(addr) && now + 1 <= last_close_edge[addr] + answer_gap;
  endfunction

  function automatic int pick_completion();
    int     best;
    longint best_due;
    best     = -1;
    best_due = 0;
    for (int t = 0; t < 64; t++)
      if (reads[t].busy && !reads[t].cmp_sent && !reads[t].held && reads[t].due <= now + 1 &&
          !behind_snoop(reads[t].addr))
        if (best < 0 || reads[t].due < best_due) begin
          best     = t;
          best_due = reads[t].due;
        end
    return best;
  endfunction

  function automatic int pick_data();
    int     best;
    longint best_due;
    best     = -1;
    best_due = 0;
    for (int t = 0; t < 64; t++)
      if (reads[t].busy && reads[t].cmp_sent && !reads[t].data_sent && reads[t].opcode != FAB_RDOWNNODATA &&
          reads[t].data_due <= now + 1)
        if (best < 0 || reads[t].data_due < best_due) begin
          best     = t;
          best_due = reads[t].data_due;
        end
    return best;
  endfunction

  // A completion, or the data of a read completed at edge completed, that the
  // block samples at edge sampled must follow the answer to every snoop of the
  // line sent before the completion.
  function automatic void check_read_order(string what, logic [39:0] addr, longint completed, longint sampled);
    foreach (snoops[h])
      if (snoops[h].addr == addr && snoops[h].t_sent < completed && (snoops[h].open || snoops[h].t_closed >= sampled))
        fail("fabric", $sformatf("%s of %h at edge %0d ahead of the answer to the snoop sent at edge %0d",
                                 what, addr, sampled, snoops[h].t_sent));
  endfunction

  function automatic void retire_read(int t);
    if (reads[t].cmp_sent && (reads[t].data_sent || reads[t].opcode == FAB_RDOWNNODATA)) begin
      reads[t].busy = 0;
    end
  endfunction

  // ---------------------------------------------------------------- clocked behaviour
  always @(posedge clk) begin
    fab_req_crd_rtn  <= 1'b0;
    fab_srsp_crd_rtn <= 1'b0;
    fab_wdat_crd_rtn <= 1'b0;
    fab_cmp_valid    <= 1'b0;
    fab_snp_valid    <= 1'b0;
    fab_rdat_valid   <= 1'b0;

    if (!rst_n) begin
      high_samples <= 0;
      reset_state();
    end else begin
      if (high_samples < 3)
        high_samples <= high_samples + 1;

      // own completions and data as the block samples them
      if (fab_cmp_valid)
        check_read_order("completion", cmp_line, now, now);
      if (fab_rdat_valid)
        check_read_order("read data", rdat_line, rdat_cmp_edge, now);

      // own credit returns as the block samples them
      if ((fab_req_crd_rtn || fab_srsp_crd_rtn || fab_wdat_crd_rtn) && block_return_edge < 0)
        fail("fabric", "fabric credit returned before the block's first credit return after reset");

      // Returns sampled in the first three edges out of reset can be left
      // over from before a short reset, so they are not taken.
      if (high_samples >= 3 && (fab_cmp_crd_rtn || fab_snp_crd_rtn || fab_rdat_crd_rtn) && block_return_edge < 0) begin
        block_return_edge = now;
        give_credits(0, fab_credits[0]);
        give_credits(1, fab_credits[1]);
        give_credits(2, fab_credits[2]);
      end

      // credits from the block
      if (high_samples >= 3 && fab_cmp_crd_rtn) begin
        cmp_credits++;
        if (cmp_credits > FAB_CMP_CREDITS)
          fail("fabric", $sformatf("fab_cmp credits held %0d, above the advertised %0d", cmp_credits, FAB_CMP_CREDITS));
      end
      if (high_samples >= 3 && fab_snp_crd_rtn) begin
        snp_credits++;
        if (snp_credits > FAB_SNP_CREDITS)
          fail("fabric", $sformatf("fab_snp credits held %0d, above the advertised %0d", snp_credits, FAB_SNP_CREDITS));
      end
      if (high_samples >= 3 && fab_rdat_crd_rtn) begin
        rdat_credits++;
        if (rdat_credits > FAB_RDAT_CREDITS)
          fail("fabric", $sformatf("fab_rdat credits held %0d, above the advertised %0d", rdat_credits, FAB_RDAT_CREDITS));
      end

      // transfers from the block
      if (fab_req_valid) begin
        take_read(fab_req_opcode, fab_req_addr, fab_req_tag, fab_req_cqid);
        credit_due[CH_REQ].push_back(now + credit_delay);
      end
      if (fab_srsp_valid) begin
        take_snoop_response(fab_srsp_opcode, fab_srsp_htag);
        credit_due[CH_SRSP].push_back(now + credit_delay);
      end
      if (fab_wdat_valid) begin
        take_write(fab_wdat_kind, fab_wdat_htag, fab_wdat_addr, fab_wdat_data, fab_wdat_poison);
        credit_due[CH_WDAT].push_back(now + credit_delay);
      end

      if (high_samples >= 1) begin
        int  cmp_pick;
        int  data_pick;
        bit  snoop_sent;
        snoop_sent = 0;

        // completion paired with a snoop at one edge
        cmp_pick = -1;
        if (pair_pending && cmp_credits > 0 && snp_credits > 0 && !line_snooped.exists(pair_addr)) begin
          for (int t = 0; t < 64; t++)
            if (reads[t].busy && reads[t].addr == pair_addr && !reads[t].cmp_sent)
              cmp_pick = t;
          if (cmp_pick >= 0) begin
            logic [9:0] htag;
            htag = take_htag();
            fab_snp_valid  <= 1'b1;
            fab_snp_opcode <= pair_opcode;
            fab_snp_addr   <= pair_addr;
            fab_snp_htag   <= htag;
            open_snoop(htag, pair_opcode, pair_addr);
            snp_credits--;
            snoop_sent   = 1;
            pair_pending = 0;
            pair_edge    = now + 1;
            reads[cmp_pick].held = 0;
          end
        end

        // completion
        if (cmp_pick < 0 && cmp_credits > 0)
          cmp_pick = pick_completion();
        if (cmp_pick >= 0) begin
          fab_cmp_valid  <= 1'b1;
          fab_cmp_tag    <= cmp_pick[5:0];
          fab_cmp_cqid   <= reads[cmp_pick].cqid;
          fab_cmp_state  <= reads[cmp_pick].grant;
          fab_cmp_error  <= reads[cmp_pick].error;
          cmp_line       <= reads[cmp_pick].addr;
          cmp_credits--;
          reads[cmp_pick].cmp_sent = 1;
          reads[cmp_pick].t_cmp    = now + 1;
          reads[cmp_pick].data_due = now + 1 + data_lag;
          last_cmp_edge[reads[cmp_pick].addr] = now + 1;
        end

        // data, with or after its completion
        if (rdat_credits > 0) begin
          data_pick = pick_data();
          if (data_pick >= 0) begin
            fab_rdat_valid  <= 1'b1;
            fab_rdat_tag    <= data_pick[5:0];
            fab_rdat_cqid   <= reads[data_pick].cqid;
            fab_rdat_data   <= reads[data_pick].data;
            fab_rdat_poison <= reads[data_pick].poison;
            rdat_line       <= reads[data_pick].addr;
            rdat_cmp_edge   <= reads[data_pick].t_cmp;
            rdat_credits--;
            reads[data_pick].data_sent = 1;
          end
        end
        for (int t = 0; t < 64; t++)
          if (reads[t].busy)
            retire_read(t);

        // host snoops, at most one open a line
        if (!snoop_sent && snoop_queue.size() > 0 && snp_credits > 0 && snoop_queue[0].earliest <= now &&
            !line_snooped.exists(snoop_queue[0].addr)) begin
          snoop_request_t item;
          logic [9:0]     htag;
          item = snoop_queue.pop_front();
          htag = take_htag();
          fab_snp_valid  <= 1'b1;
          fab_snp_opcode <= item.opcode;
          fab_snp_addr   <= item.addr;
          fab_snp_htag   <= htag;
          open_snoop(htag, item.opcode, item.addr);
          snp_credits--;
        end

        // credit returns toward the block
        if (credit_due[CH_REQ].size() > 0 && credit_due[CH_REQ][0] <= now && !credit_hold[CH_REQ]) begin
          void'(credit_due[CH_REQ].pop_front());
          fab_req_crd_rtn <= 1'b1;
        end
        if (credit_due[CH_SRSP].size() > 0 && credit_due[CH_SRSP][0] <= now && !credit_hold[CH_SRSP]) begin
          void'(credit_due[CH_SRSP].pop_front());
          fab_srsp_crd_rtn <= 1'b1;
        end
        if (credit_due[CH_WDAT].size() > 0 && credit_due[CH_WDAT][0] <= now && !credit_hold[CH_WDAT]) begin
          void'(credit_due[CH_WDAT].pop_front());
          fab_wdat_crd_rtn <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- idle outputs
  initial begin
    fab_req_crd_rtn  = 1'b0;
    fab_cmp_valid    = 1'b0;
    fab_cmp_tag      = '0;
    fab_cmp_cqid     = '0;
    fab_cmp_state    = '0;
    fab_cmp_error    = 1'b0;
    fab_snp_valid    = 1'b0;
    fab_snp_opcode   = '0;
    fab_snp_addr     = '0;
    fab_snp_htag     = '0;
    fab_srsp_crd_rtn = 1'b0;
    fab_rdat_valid   = 1'b0;
    fab_rdat_tag     = '0;
    fab_rdat_cqid    = '0;
    fab_rdat_data    = '0;
    fab_rdat_poison  = 1'b0;
    fab_wdat_crd_rtn = 1'b0;
    high_samples     = 0;
    reset_state();
  end

endmodule
