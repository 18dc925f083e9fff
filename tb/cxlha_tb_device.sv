// -----------------------------------------------------------------------------
// cxlha_tb_device.sv : device cache and link layer model
// -----------------------------------------------------------------------------

module cxlha_tb_device
  import cxlha_pkg::*;
  import cxlha_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  longint               now,

  output logic                 d2h_req_valid,
  output logic [4:0]           d2h_req_opcode,
  output logic [LINE_BITS-1:0] d2h_req_addr,
  output logic [ID_BITS-1:0]   d2h_req_cqid,
  output logic                 d2h_req_nt,
  input  logic                 d2h_req_crd_rtn,

  output logic                 d2h_rsp_valid,
  output logic [4:0]           d2h_rsp_opcode,
  output logic [ID_BITS-1:0]   d2h_rsp_uqid,
  input  logic                 d2h_rsp_crd_rtn,

  output logic                 d2h_data_valid,
  output logic [ID_BITS-1:0]   d2h_data_uqid,
  output logic [DATA_BITS-1:0] d2h_data_data,
  output logic                 d2h_data_poison,
  output logic                 d2h_data_bogus,
  input  logic                 d2h_data_crd_rtn,

  input  logic                 h2d_req_valid,
  input  logic [2:0]           h2d_req_opcode,
  input  logic [LINE_BITS-1:0] h2d_req_addr,
  input  logic [ID_BITS-1:0]   h2d_req_uqid,
  output logic                 h2d_req_crd_rtn,

  input  logic                 h2d_rsp_valid,
  input  logic [3:0]           h2d_rsp_opcode,
  input  logic [ID_BITS-1:0]   h2d_rsp_data,
  input  logic [ID_BITS-1:0]   h2d_rsp_cqid,
  output logic                 h2d_rsp_crd_rtn,

  input  logic                 h2d_data_valid,
  input  logic [ID_BITS-1:0]   h2d_data_cqid,
  input  logic [DATA_BITS-1:0] h2d_data_data,
  input  logic                 h2d_data_poison,
  input  logic                 h2d_data_goerr,
  output logic                 h2d_data_crd_rtn
);

  // ---------------------------------------------------------------- types
  typedef enum logic [1:0] {LINE_I, LINE_S, LINE_E, LINE_M} line_state_e;

  typedef struct {
    line_state_e  state;
    logic [511:0] data;
    bit           evicting;
  } line_t;

  typedef struct {
    logic [4:0]  opcode;
    logic [39:0] addr;
    bit          nt;
    longint      earliest;
  } request_t;

  typedef struct {
    logic [4:0]   opcode;
    logic [39:0]  addr;
    longint       t_sent;
    bit           go_seen;
    logic [3:0]   go_opcode;
    logic [11:0]  go_data;
    bit           data_seen;
    logic [511:0] data;
    bit           poison;
    bit           goerr;
  } pending_t;

  typedef struct {
    logic [11:0] uqid;
    logic [2:0]  opcode;
    logic [39:0] addr;
    longint      due;
  } snoop_job_t;

  typedef struct {
    logic [11:0] uqid;
    logic [4:0]  opcode;
    logic [39:0] addr;
    longint      due;
  } response_job_t;

  typedef struct {
    logic [11:0]  uqid;
    logic [511:0] data;
    bit           poison;
    bit           bogus;
    longint       due;
  } data_job_t;

  localparam int CH_REQ  = 0;
  localparam int CH_RSP  = 1;
  localparam int CH_DATA = 2;

  // ---------------------------------------------------------------- knobs
  int unsigned snoop_delay_min     = 1;
  int unsigned snoop_delay_max     = 40;
  bit          hold_snoops         = 0;
  int unsigned dirty_percent       = 0;
  int unsigned drop_clean_percent  = 0;
  int unsigned pull_delay          = 1;
  bit          next_pull_bogus     = 0;
  bit          pull_poison         = 0;
  bit          snoop_data_poison   = 0;
  int unsigned response_lag        = 0;
  int unsigned forward_lag         = 0;
  bit          snoop_hold_line [logic [39:0]];
  int unsigned h2d_credits [3]     = '{16, 16, 16};
  int unsigned credit_delay        = 1;
  bit          credit_hold [3]     = '{0, 0, 0};
  bit          bogus_forward [logic [39:0]];

  // ---------------------------------------------------------------- state
  line_t         cache [logic [39:0]];
  request_t      request_queue [$];
  pending_t      pending [int];
  snoop_job_t    snoop_jobs [$];
  response_job_t response_jobs [$];
  data_job_t     data_jobs [$];
  longint        credit_due [3][$];
  bit            snoop_busy [logic [39:0]];

  int          req_credits;
  int          rsp_credits;
  int          data_credits;
  int          high_samples;
  longint      block_return_edge;
  logic [11:0] next_cqid;

  int unsigned reads_completed;
  int unsigned evictions_completed;

  // ---------------------------------------------------------------- test interface
  function automatic void push_request(logic [4:0] opcode, logic [39:0] addr, int unsigned delay = 0);
    request_t item;
    item.opcode   = opcode;
    item.addr     = addr;
    item.nt       = addr[3];
    item.earliest = now + delay;
    request_queue.push_back(item);
  endfunction

  function automatic int unsigned queued();
    return request_queue.size();
  endfunction

  function automatic int unsigned outstanding();
    return pending.num();
  endfunction

  function automatic bit idle();
    return request_queue.size() == 0 && pending.num() == 0 && snoop_jobs.size() == 0 &&
           response_jobs.size() == 0 && data_jobs.size() == 0;
  endfunction

  function automatic bit holds(logic [39:0] addr);
    return cache.exists(addr) && cache[addr].state != LINE_I;
  endfunction

  function automatic bit holds_dirty(logic [39:0] addr);
    return cache.exists(addr) && cache[addr].state == LINE_M;
  endfunction

  // A test marks a line modified to make its next snoop or victim carry data.
  function automatic void make_dirty(logic [39:0] addr);
    if (holds(addr) && cache[addr].state != LINE_S) begin
      cache[addr].state = LINE_M;
      cache[addr].data  = golden_write(addr);
    end
  endfunction

  // Extra credits toward the block, beyond what its counter can hold.
  function automatic void give_credits(int channel, int unsigned count);
    for (int k = 0; k < count; k++)
      credit_due[channel].push_back(now);
  endfunction

  // A response or line whose UQID names no waiting entry.
  function automatic void inject_response(logic [11:0] uqid, logic [4:0] opcode);
    response_job_t response;
    response.uqid   = uqid;
    response.opcode = opcode;
    response.addr   = '1;
    response.due    = now;
    response_jobs.push_back(response);
  endfunction

  function automatic void inject_data(logic [11:0] uqid, bit bogus);
    data_job_t job;
    job.uqid   = uqid;
    job.data   = line_pattern(40'hFF_FFFF_FFFF, uqid);
    job.poison = 0;
    job.bogus  = bogus;
    job.due    = now;
    data_jobs.push_back(job);
  endfunction

  function automatic int unsigned credits_held(int channel);
    case (channel)
      CH_REQ:  return req_credits;
      CH_RSP:  return rsp_credits;
      default: return data_credits;
    endcase
  endfunction

  // ---------------------------------------------------------------- helpers
  function automatic bit is_read(logic [4:0] opcode);
    return opcode inside {D2H_RDCURR, D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA};
  endfunction

  function automatic bit is_evict(logic [4:0] opcode);
    return opcode inside {D2H_CLEANEVICT, D2H_DIRTYEVICT, D2H_CLEANEVICTNODATA};
  endfunction

  function automatic bit wants_data(logic [4:0] opcode);
    return opcode inside {D2H_RDCURR, D2H_RDOWN, D2H_RDSHARED, D2H_RDANY};
  endfunction

  function automatic bit wants_go(logic [4:0] opcode);
    return opcode != D2H_RDCURR;
  endfunction

  function automatic void drop_line(logic [39:0] addr);
    if (cache.exists(addr))
      cache.delete(addr);
  endfunction

  function automatic void reset_state();
    cache.delete();
    request_queue.delete();
    pending.delete();
    snoop_jobs.delete();
    response_jobs.delete();
    data_jobs.delete();
    snoop_busy.delete();
    snoop_hold_line.delete();
    bogus_forward.delete();
    credit_due[0].delete();
    credit_due[1].delete();
    credit_due[2].delete();
    req_credits       = 0;
    rsp_credits       = 0;
    data_credits      = 0;
    block_return_edge = -1;
    next_cqid         = 12'h001;
    next_pull_bogus   = 0;
  endfunction

  function automatic logic [11:0] take_cqid();
    logic [11:0] cqid;
    cqid = next_cqid;
    while (pending.exists(int'(cqid)))
      cqid = cqid + 1;
    next_cqid = cqid + 1;
    return cqid;
  endfunction

  // ---------------------------------------------------------------- read completion
  function automatic void finish_read(int cqid);
    pending_t    entry;
    line_t       line;
    logic [3:0]  go_state;
    bit          failed;
    entry    = pending[cqid];
    go_state = entry.go_data[3:0];
    failed   = entry.goerr || (wants_go(entry.opcode) && go_state == GO_STATE_ERR);

    if (wants_data(entry.opcode) && !failed && entry.data != golden_line(entry.addr))
      fail("device", $sformatf("%s %h cqid %h: data differs from the newest copy of the line",
                               d2h_req_name(entry.opcode), entry.addr, cqid));

    if (entry.opcode != D2H_RDCURR && !failed && go_state != GO_STATE_I) begin
      line.evicting = 0;
      line.data     = wants_data(entry.opcode) ? entry.data : golden_line(entry.addr);
      case (go_state)
        GO_STATE_S: line.state = LINE_S;
        GO_STATE_E: line.state = LINE_E;
        default:    line.state = LINE_M;
      endcase
      if (entry.opcode == D2H_RDOWNNODATA) begin
        line.state = LINE_M;
        line.data  = golden_write(entry.addr);
      end else if (line.state != LINE_S && random_percent(dirty_percent)) begin
        line.state = LINE_M;
        line.data  = golden_write(entry.addr);
      end
      if (line.state != LINE_M && random_percent(drop_clean_percent))
        drop_line(entry.addr);
      else
        cache[entry.addr] = line;
    end

    reads_completed++;
    pending.delete(cqid);
  endfunction

  // ---------------------------------------------------------------- H2D responses
  function automatic void take_response(logic [3:0] opcode, logic [11:0] data, logic [11:0] cqid);
    pending_t entry;
    if (!pending.exists(int'(cqid))) begin
      fail("device", $sformatf("h2d_rsp opcode %b for cqid %h, which has no request outstanding", opcode, cqid));
      return;
    end
    entry = pending[cqid];
    if (entry.go_seen) begin
      fail("device", $sformatf("second h2d_rsp for cqid %h (%s %h)", cqid, d2h_req_name(entry.opcode), entry.addr));
      return;
    end
    pending[cqid].go_seen   = 1;
    pending[cqid].go_opcode = opcode;
    pending[cqid].go_data   = data;

    case (entry.opcode)
      D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA: begin
        if (opcode != H2D_GO)
          fail("device", $sformatf("%s %h got h2d_rsp opcode %b instead of GO", d2h_req_name(entry.opcode), entry.addr, opcode));
        if (entry.opcode == D2H_RDOWNNODATA || pending[cqid].data_seen)
          finish_read(cqid);
      end
      D2H_RDCURR: begin
        fail("device", $sformatf("RdCurr %h got an h2d_rsp", entry.addr));
      end
      D2H_CLEANEVICT: begin
        if (opcode != H2D_GO_WRITEPULL_DROP)
          fail("device", $sformatf("CleanEvict %h got h2d_rsp opcode %b", entry.addr, opcode));
        drop_line(entry.addr);
        evictions_completed++;
        pending.delete(cqid);
      end
      D2H_DIRTYEVICT: begin
        data_job_t job;
        if (opcode != H2D_GO_WRITEPULL)
          fail("device", $sformatf("DirtyEvict %h got h2d_rsp opcode %b", entry.addr, opcode));
        job.uqid   = data;
        job.poison = pull_poison;
        job.due    = now + pull_delay;
        if (cache.exists(entry.addr) && cache[entry.addr].state != LINE_I && !next_pull_bogus) begin
          job.data  = cache[entry.addr].data;
          job.bogus = 0;
        end else begin
          job.data  = line_pattern(entry.addr, 32'hDEAD);
          job.bogus = 1;
        end
        next_pull_bogus = 0;
        data_jobs.push_back(job);
        drop_line(entry.addr);
        evictions_completed++;
        pending.delete(cqid);
      end
      D2H_CLEANEVICTNODATA: begin
        if (opcode != H2D_GO || data != {8'h00, GO_STATE_I})
          fail("device", $sformatf("CleanEvictNoData %h got h2d_rsp %b data %h", entry.addr, opcode, data));
        drop_line(entry.addr);
        evictions_completed++;
        pending.delete(cqid);
      end
      default: begin
        if (opcode != H2D_GO || data[3:0] != GO_STATE_ERR)
          fail("device", $sformatf("unsupported opcode %h got h2d_rsp %b data %h instead of GO Error",
                                   entry.opcode, opcode, data));
        pending.delete(cqid);
      end
    endcase
  endfunction

  function automatic void take_data(logic [11:0] cqid, logic [511:0] data, bit poison, bit goerr);
    if (!pending.exists(int'(cqid))) begin
      fail("device", $sformatf("h2d_data for cqid %h, which has no request outstanding", cqid));
      return;
    end
    if (!wants_data(pending[cqid].opcode) || pending[cqid].data_seen) begin
      fail("device", $sformatf("unexpected h2d_data for cqid %h (%s %h)", cqid,
                               d2h_req_name(pending[cqid].opcode), pending[cqid].addr));
      return;
    end
    pending[cqid].data_seen = 1;
    pending[cqid].data      = data;
    pending[cqid].poison    = poison;
    pending[cqid].goerr     = goerr;
    if (pending[cqid].opcode == D2H_RDCURR || pending[cqid].go_seen)
      finish_read(cqid);
  endfunction

  // ---------------------------------------------------------------- snoops
  function automatic void take_snoop(logic [2:0] opcode, logic [39:0] addr, logic [11:0] uqid);
    snoop_job_t job;
    if (uqid < UQID_SNOOP_BASE || uqid >= UQID_SNOOP_BASE + SNOOP_DEPTH)
      fail("device", $sformatf("h2d_req uqid %h outside the snoop tracker", uqid));
    if (!(opcode inside {H2D_SNPDATA, H2D_SNPINV, H2D_SNPCUR}))
      fail("device", $sformatf("h2d_req opcode %b", opcode));
    if (snoop_busy.exists(addr))
      fail("device", $sformatf("second snoop to line %h while one is unanswered", addr));
    snoop_busy[addr] = 1;
    job.uqid   = uqid;
    job.opcode = opcode;
    job.addr   = addr;
    job.due    = now + random_range(snoop_delay_min, snoop_delay_max);
    snoop_jobs.push_back(job);
  endfunction

  // A snoop that meets a fill with only one of GO and data in is answered
  // once the fill is complete, from the state the GO gave.
  function automatic bit fill_in_progress(logic [39:0] addr);
    foreach (pending[c])
      if (pending[c].addr == addr && pending[c].opcode != D2H_RDCURR && wants_data(pending[c].opcode) &&
          pending[c].go_seen != pending[c].data_seen)
        return 1;
    return 0;
  endfunction

  function automatic void answer_snoop(snoop_job_t job);
    response_job_t response;
    data_job_t     data;
    line_state_e   state;
    bit            forward;
    state   = cache.exists(job.addr) ? cache[job.addr].state : LINE_I;
    forward = 0;
    response.uqid = job.uqid;
    response.addr = job.addr;
    response.due  = now + response_lag;

    if (bogus_forward.exists(job.addr) && job.opcode == H2D_SNPINV && state != LINE_M) begin
      // A clean line answered with forwarded data marked bogus: nothing may leave.
      response.opcode = D2H_RSPIFWDM;
      data.uqid   = job.uqid;
      data.data   = line_pattern(job.addr, 32'hB0B0);
      data.poison = 0;
      data.bogus  = 1;
      data.due    = now + forward_lag;
      data_jobs.push_back(data);
      bogus_forward.delete(job.addr);
      if (cache.exists(job.addr))
        cache[job.addr].state = LINE_I;
    end else begin
      case (job.opcode)
        H2D_SNPINV: begin
          if (state == LINE_I)
            response.opcode = D2H_RSPIHITI;
          else if (state == LINE_M) begin
            response.opcode = D2H_RSPIFWDM;
            forward = 1;
          end else
            response.opcode = D2H_RSPIHITSE;
        end
        H2D_SNPDATA: begin
          if (state == LINE_I)
            response.opcode = D2H_RSPIHITI;
          else if (state == LINE_M) begin
            response.opcode = D2H_RSPSFWDM;
            forward = 1;
          end else
            response.opcode = D2H_RSPSHITSE;
        end
        default: begin
          if (state == LINE_I)
            response.opcode = D2H_RSPIHITI;
          else if (state == LINE_M) begin
            response.opcode = D2H_RSPVFWDV;
            forward = 1;
          end else
            response.opcode = D2H_RSPVHITV;
        end
      endcase

      if (forward) begin
        data.uqid   = job.uqid;
        data.data   = cache[job.addr].data;
        data.poison = snoop_data_poison;
        data.bogus  = 0;
        data.due    = now + forward_lag;
        data_jobs.push_back(data);
      end

      if (state != LINE_I) begin
        case (job.opcode)
          H2D_SNPINV:  cache[job.addr].state = LINE_I;
          H2D_SNPDATA: cache[job.addr].state = LINE_S;
          default:     ;
        endcase
      end
    end

    // An invalid line stays listed while its eviction is pending, so that the
    // write pull sends bogus data. The entry is read only inside the exists
    // test. Verilator evaluated the last term of a single condition without
    // short-circuit, and its read of a missing key inserts the array's default
    // entry, which from an all-ones start is a modified line of all-ones data.
    if (cache.exists(job.addr)) begin
      if (cache[job.addr].state == LINE_I && !cache[job.addr].evicting)
        cache.delete(job.addr);
    end

    response_jobs.push_back(response);
  endfunction

  // ---------------------------------------------------------------- clocked behaviour
  always @(posedge clk) begin
    d2h_req_valid    <= 1'b0;
    d2h_rsp_valid    <= 1'b0;
    d2h_data_valid   <= 1'b0;
    h2d_req_crd_rtn  <= 1'b0;
    h2d_rsp_crd_rtn  <= 1'b0;
    h2d_data_crd_rtn <= 1'b0;

    if (!rst_n) begin
      high_samples <= 0;
      reset_state();
    end else begin
      if (high_samples < 3)
        high_samples <= high_samples + 1;

      // own credit returns as the block samples them
      if ((h2d_req_crd_rtn || h2d_rsp_crd_rtn || h2d_data_crd_rtn) && block_return_edge < 0)
        fail("device", "H2D credit returned before the block's first credit return after reset");

      // Returns sampled in the first three edges out of reset can be left
      // over from before a short reset, so they are not taken.
      if (high_samples >= 3 && (d2h_req_crd_rtn || d2h_rsp_crd_rtn || d2h_data_crd_rtn) && block_return_edge < 0) begin
        block_return_edge = now;
        give_credits(0, h2d_credits[0]);
        give_credits(1, h2d_credits[1]);
        give_credits(2, h2d_credits[2]);
      end

      // credits from the block
      if (high_samples >= 3 && d2h_req_crd_rtn) begin
        req_credits++;
        if (req_credits > D2H_REQ_CREDITS)
          fail("device", $sformatf("d2h_req credits held %0d, above the advertised %0d", req_credits, D2H_REQ_CREDITS));
      end
      if (high_samples >= 3 && d2h_rsp_crd_rtn) begin
        rsp_credits++;
        if (rsp_credits > D2H_RSP_CREDITS)
          fail("device", $sformatf("d2h_rsp credits held %0d, above the advertised %0d", rsp_credits, D2H_RSP_CREDITS));
      end
      if (high_samples >= 3 && d2h_data_crd_rtn) begin
        data_credits++;
        if (data_credits > D2H_DATA_CREDITS)
          fail("device", $sformatf("d2h_data credits held %0d, above the advertised %0d", data_credits, D2H_DATA_CREDITS));
      end

      // transfers from the block
      if (h2d_rsp_valid) begin
        take_response(h2d_rsp_opcode, h2d_rsp_data, h2d_rsp_cqid);
        credit_due[CH_RSP].push_back(now + credit_delay);
      end
      if (h2d_data_valid) begin
        take_data(h2d_data_cqid, h2d_data_data, h2d_data_poison, h2d_data_goerr);
        credit_due[CH_DATA].push_back(now + credit_delay);
      end
      if (h2d_req_valid) begin
        take_snoop(h2d_req_opcode, h2d_req_addr, h2d_req_uqid);
        credit_due[CH_REQ].push_back(now + credit_delay);
      end

      if (high_samples >= 1) begin
        // snoop answers that are due
        if (!hold_snoops) begin
          for (int k = 0; k < snoop_jobs.size(); k++) begin
            if (snoop_jobs[k].due <= now && !fill_in_progress(snoop_jobs[k].addr) &&
                !snoop_hold_line.exists(snoop_jobs[k].addr)) begin
              answer_snoop(snoop_jobs[k]);
              snoop_jobs.delete(k);
              k--;
            end
          end
        end

        // d2h_req
        if (request_queue.size() > 0 && req_credits > 0 && request_queue[0].earliest <= now) begin
          request_t    item;
          pending_t    entry;
          logic [11:0] cqid;
          item = request_queue.pop_front();
          cqid = take_cqid();
          entry.opcode    = item.opcode;
          entry.addr      = item.addr;
          entry.t_sent    = now + 1;
          entry.go_seen   = 0;
          entry.data_seen = 0;
          entry.poison    = 0;
          entry.goerr     = 0;
          pending[cqid] = entry;
          if (is_evict(item.opcode) && cache.exists(item.addr))
            cache[item.addr].evicting = 1;
          d2h_req_valid  <= 1'b1;
          d2h_req_opcode <= item.opcode;
          d2h_req_addr   <= item.addr;
          d2h_req_cqid   <= cqid;
          d2h_req_nt     <= item.nt;
          req_credits--;
        end

        // d2h_rsp
        if (response_jobs.size() > 0 && rsp_credits > 0 && response_jobs[0].due <= now) begin
          response_job_t response;
          response = response_jobs.pop_front();
          d2h_rsp_valid  <= 1'b1;
          d2h_rsp_opcode <= response.opcode;
          d2h_rsp_uqid   <= response.uqid;
          rsp_credits--;
          if (snoop_busy.exists(response.addr))
            snoop_busy.delete(response.addr);
        end

        // d2h_data
        if (data_jobs.size() > 0 && data_credits > 0) begin
          for (int k = 0; k < data_jobs.size(); k++) begin
            if (data_jobs[k].due <= now) begin
              d2h_data_valid  <= 1'b1;
              d2h_data_uqid   <= data_jobs[k].uqid;
              d2h_data_data   <= data_jobs[k].data;
              d2h_data_poison <= data_jobs[k].poison;
              d2h_data_bogus  <= data_jobs[k].bogus;
              data_credits--;
              data_jobs.delete(k);
              break;
            end
          end
        end

        // credit returns toward the block
        if (credit_due[CH_REQ].size() > 0 && credit_due[CH_REQ][0] <= now && !credit_hold[CH_REQ]) begin
          void'(credit_due[CH_REQ].pop_front());
          h2d_req_crd_rtn <= 1'b1;
        end
        if (credit_due[CH_RSP].size() > 0 && credit_due[CH_RSP][0] <= now && !credit_hold[CH_RSP]) begin
          void'(credit_due[CH_RSP].pop_front());
          h2d_rsp_crd_rtn <= 1'b1;
        end
        if (credit_due[CH_DATA].size() > 0 && credit_due[CH_DATA][0] <= now && !credit_hold[CH_DATA]) begin
          void'(credit_due[CH_DATA].pop_front());
          h2d_data_crd_rtn <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- idle outputs
  initial begin
    d2h_req_valid    = 1'b0;
    d2h_req_opcode   = '0;
    d2h_req_addr     = '0;
    d2h_req_cqid     = '0;
    d2h_req_nt       = 1'b0;
    d2h_rsp_valid    = 1'b0;
    d2h_rsp_opcode   = '0;
    d2h_rsp_uqid     = '0;
    d2h_data_valid   = 1'b0;
    d2h_data_uqid    = '0;
    d2h_data_data    = '0;
    d2h_data_poison  = 1'b0;
    d2h_data_bogus   = 1'b0;
    h2d_req_crd_rtn  = 1'b0;
    h2d_rsp_crd_rtn  = 1'b0;
    h2d_data_crd_rtn = 1'b0;
    high_samples     = 0;
    reset_state();
  end

endmodule
