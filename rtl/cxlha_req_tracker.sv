// -----------------------------------------------------------------------------
// cxlha_req_tracker.sv : request queue, tracker and GO issue
// -----------------------------------------------------------------------------

module cxlha_req_tracker
  import cxlha_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // ---------------------------------------------------------------- D2H request port
  input  logic                     d2h_req_valid,
  input  logic [4:0]               d2h_req_opcode,
  input  logic [LINE_BITS-1:0]     d2h_req_addr,
  input  logic [ID_BITS-1:0]       d2h_req_cqid,
  input  logic                     d2h_req_nt,
  output logic                     req_slot_free,

  // ---------------------------------------------------------------- fabric completion port
  input  logic                     fab_cmp_valid,
  input  logic [5:0]               fab_cmp_tag,
  input  logic [ID_BITS-1:0]       fab_cmp_cqid,
  input  logic [1:0]               fab_cmp_state,
  input  logic                     fab_cmp_error,
  output logic                     cmp_slot_free,

  // ---------------------------------------------------------------- fabric request output
  output logic                     fab_req_valid,
  output logic [2:0]               fab_req_opcode,
  output logic [LINE_BITS-1:0]     fab_req_addr,
  output logic [5:0]               fab_req_tag,
  output logic [ID_BITS-1:0]       fab_req_cqid,
  input  logic                     fab_req_credit,

  // ---------------------------------------------------------------- H2D response output
  output logic                     h2d_rsp_valid,
  output logic [3:0]               h2d_rsp_opcode,
  output logic [ID_BITS-1:0]       h2d_rsp_data,
  output logic [ID_BITS-1:0]       h2d_rsp_cqid,
  input  logic                     h2d_rsp_credit,

  // ---------------------------------------------------------------- filter port 1 (allocation)
  output logic                     alloc_valid,
  output logic [1:0]               alloc_op,
  output logic [1:0]               alloc_state,
  output logic [LINE_BITS-1:0]     alloc_addr,
  output logic [6:0]               alloc_id,
  input  logic                     alloc_ready,
  input  logic                     alloc_res_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]               alloc_res_id,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     alloc_res_retry,
  input  logic                     alloc_res_hit,
  input  logic [1:0]               alloc_res_state,
  input  logic                     alloc_res_victim_valid,
  output logic [LINE_BITS-1:0]     alloc_line,

  // ---------------------------------------------------------------- filter port 2 (grant and update)
  output logic                     update_valid,
  output logic [1:0]               update_op,
  output logic [1:0]               update_state,
  output logic [LINE_BITS-1:0]     update_addr,
  output logic [6:0]               update_id,
  input  logic                     update_ready,

  // snoop engine updates, merged onto port 2
  input  logic                     snoop_update_valid,
  input  logic [1:0]               snoop_update_state,
  input  logic [LINE_BITS-1:0]     snoop_update_addr,
  input  logic [6:0]               snoop_update_id,
  output logic                     snoop_update_ready,

  // ---------------------------------------------------------------- snoop engine
  input  logic [LINE_BITS-1:0]     snoop_search_addr,
  output logic                     snoop_hold_valid,
  output logic [5:0]               snoop_hold_index,
  output logic                     snoop_read_match,
  output logic [5:0]               snoop_read_index,
  output logic [TRACKER_DEPTH-1:0] read_granted,

  output logic [LINE_BITS-1:0]     request_search_addr,
  output logic                     request_search_priority,
  output logic                     request_priority,
  output logic                     request_epoch,
  output logic [LINE_BITS-1:0]     request_priority_addr,
  input  logic                     request_snoop_conflict,

  output logic                     retire_valid,
  output logic [5:0]               retire_index,

  input  logic                     victim_done_valid,
  input  logic [5:0]               victim_done_index,
  input  logic                     own_wait_valid,
  input  logic [5:0]               own_wait_index,
  input  logic                     own_done_valid,
  input  logic [5:0]               own_done_index,

  // ---------------------------------------------------------------- data paths
  input  logic                     data_sent_valid,
  input  logic [5:0]               data_sent_tag,
  output logic [TRACKER_DEPTH-1:0] entry_error,
  output logic [TRACKER_DEPTH-1:0] data_hold,
  output logic                     cmp_bypass_valid,
  output logic [5:0]               cmp_bypass_tag,
  output logic                     cmp_bypass_error,

  output logic [TRACKER_DEPTH-1:0] writepull_wait,
  input  logic                     writeback_read,
  input  logic [5:0]               writeback_index,
  output logic                     writeback_grant,
  output logic [LINE_BITS-1:0]     writeback_addr,
  input  logic                     writeback_done_valid,
  input  logic [5:0]               writeback_done_index,

  // ---------------------------------------------------------------- status and events
  output logic [6:0]               tracker_used,
  output logic                     event_req,
  output logic                     event_retry,
  output logic                     event_goerr
);

  localparam int N = TRACKER_DEPTH;

  localparam logic [1:0] OP_ALLOC  = 2'd1;
  localparam logic [1:0] OP_GRANT  = 2'd2;
  localparam logic [1:0] OP_UPDATE = 2'd3;

  // entry kinds
  localparam logic [1:0] KIND_READ   = 2'd0;
  localparam logic [1:0] KIND_RDCURR = 2'd1;
  localparam logic [1:0] KIND_EVICT  = 2'd2;
  localparam logic [1:0] KIND_BADOP  = 2'd3;

  // service jobs
  localparam logic [1:0] JOB_ALLOC  = 2'd0;
  localparam logic [1:0] JOB_FABREQ = 2'd1;
  localparam logic [1:0] JOB_GO     = 2'd2;
  localparam logic [1:0] JOB_FILTER = 2'd3;

  localparam int REQ_FIELDS  = 5 + LINE_BITS + ID_BITS + 1;
  localparam int SET_BITS    = 10;
  localparam int TABLE_SLOTS = 8;

  // ---------------------------------------------------------------- opcode decode
  function automatic logic [1:0] kind_of(input logic [4:0] opcode);
    case (opcode)
      D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA: kind_of = KIND_READ;
      D2H_RDCURR:                                          kind_of = KIND_RDCURR;
      D2H_CLEANEVICT, D2H_DIRTYEVICT, D2H_CLEANEVICTNODATA: kind_of = KIND_EVICT;
      default:                                             kind_of = KIND_BADOP;
    endcase
  endfunction

  function automatic logic [2:0] fabric_opcode(input logic [4:0] opcode);
    case (opcode)
      D2H_RDSHARED:    fabric_opcode = FAB_RDSHARED;
      D2H_RDOWN:       fabric_opcode = FAB_RDOWN;
      D2H_RDANY:       fabric_opcode = FAB_RDANY;
      D2H_RDOWNNODATA: fabric_opcode = FAB_RDOWNNODATA;
      default:         fabric_opcode = FAB_RDCURR;
    endcase
  endfunction

  function automatic logic [3:0] go_state(input logic [1:0] grant, input logic error);
    if (error) begin
      go_state = GO_STATE_ERR;
    end else begin
      case (grant)
        FAB_GRANT_S: go_state = GO_STATE_S;
        FAB_GRANT_E: go_state = GO_STATE_E;
        FAB_GRANT_M: go_state = GO_STATE_M;
        default:     go_state = GO_STATE_I;
      endcase
    end
  endfunction

  function automatic logic [1:0] filter_state(input logic [1:0] grant, input logic error);
    if (error) begin
      filter_state = SF_I;
    end else begin
      case (grant)
        FAB_GRANT_S:              filter_state = SF_S;
        FAB_GRANT_E, FAB_GRANT_M: filter_state = SF_E;
        default:                  filter_state = SF_I;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------- entry state
  logic [N-1:0]           busy;
  logic [N-1:0][1:0]      kind;
  logic [N-1:0]           alloc_pend;
  logic [N-1:0]           fabreq_pend;
  logic [N-1:0]           cmp_arrived;
  logic [N-1:0][1:0]      grant;
  logic [N-1:0]           error;
  logic [N-1:0]           victim_pend;
  logic [N-1:0]           own_pend;
  logic [N-1:0][1:0]      prior;
  logic [N-1:0]           go_pend;
  logic [N-1:0]           go_sent;
  logic [N-1:0]           data_done;
  logic [N-1:0]           filter_done;
  logic [N-1:0]           evict_retry;
  logic [N-1:0][LINE_BITS-1:0] cam;

  logic [N-1:0]          is_read;
  logic [N-1:0]           is_evict;

  for (genvar i = 0; i < N; i++) begin : g_kind
    assign is_read[i]  = (kind[i] == KIND_READ);
    assign is_evict[i] = (kind[i] == KIND_EVICT);
  end

  // ---------------------------------------------------------------- request queue
  logic                   head_valid;
  logic [4:0]             head_opcode;
  logic [LINE_BITS-1:0]   head_addr;
  logic [ID_BITS-1:0]     head_cqid;
  logic                   head_nt;

  logic                   decide_valid;
  logic                   decide_fresh;
  logic [4:0]             decide_opcode;
  logic [LINE_BITS-1:0]   decide_addr;
  logic [ID_BITS-1:0]     decide_cqid;
  logic                   decide_nt;

  logic                   queue_push;
  logic                   queue_pop;
  logic [REQ_FIELDS-1:0]  queue_head;
  logic                   queue_valid;

  // The advertised credits bound the queue, so its fill level is not needed.
  // verilator lint_off UNUSEDSIGNAL
  logic                   queue_full;
  logic [3:0]             queue_count;
  // verilator lint_on UNUSEDSIGNAL

  logic                   commit;
  logic                   head_to_decide;
  logic                   head_load;

  // The decide register searches again after a failed decision or while no
  // entry is free. Otherwise the head register searches.
  logic                   search_decide;
  logic                   blocked_q;

  assign search_decide = decide_valid && (!decide_fresh || blocked_q);

  always_comb begin
    head_to_decide = 1'b0;
    if (head_valid && !search_decide) begin
      head_to_decide = !decide_valid || commit;
    end
  end

  assign head_load        = !head_valid || head_to_decide;
  assign queue_pop     = head_load && queue_valid;
  assign queue_push    = d2h_req_valid && !(head_load && !queue_valid);
  assign req_slot_free = head_to_decide;

  cxlha_fifo #(
    .WIDTH      (REQ_FIELDS),
    .DEPTH      (D2H_REQ_CREDITS),
    .SLOT_GATES (1'b1)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_data   ({d2h_req_opcode, d2h_req_addr, d2h_req_cqid, d2h_req_nt}),
    .pop         (queue_pop),
    .pop_data    (queue_head),
    .valid       (queue_valid),
    .full        (queue_full),
    .count       (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= queue_valid || d2h_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (queue_valid) begin
        {head_opcode, head_addr, head_cqid, head_nt} <= queue_head;
      end else begin
        head_opcode <= d2h_req_opcode;
        head_addr   <= d2h_req_addr;
        head_cqid   <= d2h_req_cqid;
        head_nt     <= d2h_req_nt;
      end
    end
  end

  logic                   decide_valid_next;
  logic                   decide_fresh_next;
  logic                   blocked_next;

  always_comb begin
    decide_valid_next = decide_valid;
    decide_fresh_next = search_decide;
    if (head_to_decide) begin
      decide_valid_next = 1'b1;
      decide_fresh_next = 1'b1;
    end else if (commit) begin
      decide_valid_next = 1'b0;
      decide_fresh_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      decide_fresh <= 1'b0;
    end else begin
      decide_valid <= decide_valid_next;
      decide_fresh <= decide_fresh_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_to_decide) begin
      decide_opcode <= head_opcode;
      decide_addr   <= head_addr;
      decide_cqid   <= head_cqid;
      decide_nt     <= head_nt;
    end
  end

  // ---------------------------------------------------------------- search address
  // The line searched in the next cycle is chosen now and registered, so both
  // CAMs compare against a register rather than a late head-or-decide select.
  logic                   search_decide_next;
  logic [LINE_BITS-1:0]   head_addr_next;
  logic [LINE_BITS-1:0]   decide_addr_next;

  assign search_decide_next = rst_n && decide_valid_next && (!decide_fresh_next || blocked_next);
  assign decide_addr_next   = head_to_decide ? head_addr : decide_addr;

  always_comb begin
    head_addr_next = head_addr;
    if (head_load) begin
      head_addr_next = queue_valid ? queue_head[ID_BITS + 1 +: LINE_BITS] : d2h_req_addr;
    end
  end

  // Each CAM compares against a copy of its own, so that the placer can put
  // each register and its buffer tree by that CAM's entries.
  logic [LINE_BITS-1:0]   search_addr;

  always_ff @(posedge clk) begin
    request_search_addr <= search_decide_next ? decide_addr_next : head_addr_next;
    search_addr         <= search_decide_next ? decide_addr_next : head_addr_next;
  end

  // ---------------------------------------------------------------- CAM search
  logic [N-1:0]           request_match;
  logic [N-1:0]           snoop_match;
  logic                   request_match_any;
  logic [N-1:0]           hold_now;
  logic [N-1:0]           hold_match;

  logic                   completion_valid;
  logic [5:0]             completion_tag;
  logic [ID_BITS-1:0]     completion_cqid;
  logic [1:0]             completion_state;
  logic                   completion_error;
  logic [N-1:0]           completion_onehot;

  logic                   retire_event_valid;
  logic [5:0]             retire_event_index;
  logic [N-1:0]           retire_onehot;

  for (genvar i = 0; i < N; i++) begin : g_search
    assign request_match[i] = busy[i] && (cam[i] == search_addr);
    assign snoop_match[i]   = (cam[i] == snoop_search_addr);

    // A completion still in the input register counts as arrived.
    assign hold_now[i] = snoop_match[i] && busy[i] && !retire_onehot[i] &&
                         (is_evict[i] || (is_read[i] && (cmp_arrived[i] || completion_onehot[i])));
  end

  // A snoop that meets a read of its line crosses it. Its filter update then
  // depends on whether the read's GO and data had left when the device answered.
  logic [N-1:0]           read_now;
  logic [N-1:0]           read_match;

  for (genvar i = 0; i < N; i++) begin : g_read_now
    assign read_now[i] = snoop_match[i] && busy[i] && is_read[i] && !retire_onehot[i];
  end

  // A caching read waits while a read of its filter set has sent GO and data
  // and its bank has not yet taken the grant, so that the granted state is
  // written ahead of the new allocation. The compare is registered and shares
  // the search cycle with the line compare.
  logic [N-1:0]           set_match;
  logic                   search_read;
  logic                   set_wait;

  for (genvar i = 0; i < N; i++) begin : g_set
    assign set_match[i] = busy[i] && is_read[i] && go_sent[i] && data_done[i] && !filter_done[i] &&
                          (cam[i][SET_BITS-1:0] == search_addr[SET_BITS-1:0]);
  end

  assign search_read = (kind_of(search_decide ? decide_opcode : head_opcode) == KIND_READ);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_match_any <= 1'b0;
      set_wait          <= 1'b0;
      hold_match            <= '0;
      read_match            <= '0;
    end else begin
      request_match_any <= |request_match;
      set_wait          <= search_read && |set_match;
      hold_match            <= hold_now;
      read_match            <= read_now;
    end
  end

  always_comb begin
    snoop_read_index = '0;
    for (int i = 0; i < N; i++) begin
      snoop_read_index = snoop_read_index | ({6{read_match[i]}} & 6'(i));
    end
  end

  assign snoop_read_match = |read_match;

  // One request tracker entry at most holds a line, so the match is one-hot.
  always_comb begin
    snoop_hold_index = '0;
    for (int i = 0; i < N; i++) begin
      snoop_hold_index = snoop_hold_index | ({6{hold_match[i]}} & 6'(i));
    end
  end

  assign snoop_hold_valid = |hold_match;

  // ---------------------------------------------------------------- free entry choice
  logic                   free_low_valid;
  logic [5:0]             free_low_index;
  logic                   free_high_valid;
  logic [5:0]             free_high_index;
  logic                   free_low_found;
  logic [5:0]             free_low_next;
  logic                   free_high_found;
  logic [5:0]             free_high_next;

  // verilator lint_off UNUSEDSIGNAL
  logic [N-1:0]           free_low_grant;
  logic [N-1:0]           free_high_grant;
  // verilator lint_on UNUSEDSIGNAL
  logic [N-1:0]           free_reversed;

  logic                   last_commit_valid;
  logic [5:0]             last_commit_index;
  logic                   last_same_line;

  for (genvar i = 0; i < N; i++) begin : g_reverse
    assign free_reversed[i] = !busy[N-1-i];
  end

  cxlha_pick_first #(.WIDTH(N)) u_free_low (
    .request (~busy),
    .found   (free_low_found),
    .grant   (free_low_grant),
    .index   (free_low_next)
  );

  cxlha_pick_first #(.WIDTH(N)) u_free_high (
    .request (free_reversed),
    .found   (free_high_found),
    .grant   (free_high_grant),
    .index   (free_high_next)
  );

  // Both picks lag one cycle, so the entry taken last cycle is skipped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_low_valid  <= 1'b0;
      free_high_valid <= 1'b0;
      free_low_index  <= '0;
      free_high_index <= '0;
    end else begin
      free_low_valid  <= free_low_found;
      free_high_valid <= free_high_found;
      free_low_index  <= free_low_next;
      free_high_index <= 6'(N - 1) - free_high_next;
    end
  end

  logic                   free_ok;
  logic [5:0]             commit_index;
  logic                   low_usable;
  logic                   high_usable;

  // A read's entry freed by its grant last cycle is not yet in either pick. It
  // is offered as a third choice, so a full tracker refills one cycle sooner.
  logic                   freed_valid;
  logic [5:0]             freed_index;

  assign low_usable   = free_low_valid && !(last_commit_valid && last_commit_index == free_low_index);
  assign high_usable  = free_high_valid && !(last_commit_valid && last_commit_index == free_high_index);
  assign free_ok      = low_usable || high_usable || freed_valid;
  assign commit_index = low_usable ? free_low_index : (high_usable ? free_high_index : freed_index);

  // ---------------------------------------------------------------- commit
  logic                   last_match;
  logic [1:0]             decide_kind;
  logic [N-1:0]           commit_onehot;

  // A snoop in the issue register is ordered ahead of this request. The
  // snoop engine checks it in the search cycle, together with a snoop that
  // enters the issue register then.
  assign last_match  = last_commit_valid && last_same_line;
  assign decide_kind     = kind_of(decide_opcode);
  assign commit     = decide_valid && decide_fresh && free_ok &&
                      !request_match_any && !last_match && !request_snoop_conflict && !set_wait;
  assign event_req  = commit;

  assign blocked_next = decide_valid && !commit && !free_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q <= 1'b0;
    end else begin
      blocked_q <= blocked_next;
    end
  end

  // ---------------------------------------------------------------- priority after a snoop wait
  // A request whose last decision failed on snoops of its line alone has
  // priority. Host snoops of its line sampled from then on wait for its entry,
  // so a stream of snoops cannot starve it. A wait for a free entry or for an
  // earlier request of the line drops the priority, because the fabric may
  // hold that completion for a snoop behind the held one.
  logic                   priority_next;

  always_comb begin
    priority_next = request_priority;
    if (head_to_decide || commit) begin
      priority_next = 1'b0;
    end else if (decide_valid && decide_fresh) begin
      priority_next = free_ok && !request_match_any && !last_match;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_priority        <= 1'b0;
      request_epoch           <= 1'b0;
      request_search_priority <= 1'b0;
    end else begin
      request_priority        <= priority_next;
      request_epoch           <= request_epoch ^ head_to_decide;
      request_search_priority <= search_decide_next && request_priority && priority_next;
    end
  end

  assign request_priority_addr = decide_addr;

  for (genvar i = 0; i < N; i++) begin : g_commit
    assign commit_onehot[i] = commit && (commit_index == 6'(i));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_commit_valid <= 1'b0;
      last_commit_index <= '0;
    end else begin
      last_commit_valid <= commit;
      last_commit_index <= commit_index;
    end
  end

  // The decide register is loaded from the head only in a commit cycle or
  // while it is empty, so the head's line is compared with the committing one
  // a cycle ahead.
  always_ff @(posedge clk) begin
    last_same_line <= (decide_addr == head_addr);
  end

  // CAM rows, one clock gate each
  for (genvar i = 0; i < N; i++) begin : g_cam
    logic cam_clk;

    cxlha_clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_onehot[i]),
      .test_enable (test_enable),
      .gated_clk   (cam_clk)
    );

    logic [LINE_BITS-1:0] row_addr;
    logic [1:0]           row_kind;

    always_ff @(posedge cam_clk) begin
      row_addr <= decide_addr;
      row_kind <= decide_kind;
    end

    assign cam[i]  = row_addr;
    assign kind[i] = row_kind;
  end

  // ---------------------------------------------------------------- payload macro
  // Row: opcode, CQID and NT, with the remaining bits written zero.
  logic                   payload_ce;
  logic                   payload_we;
  logic [5:0]             payload_row;
  logic [27:0]            payload_wdata;
  // Bits 10:0 of a row are spare.
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]            payload_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [4:0]             payload_opcode;
  logic [ID_BITS-1:0]     payload_cqid;

  logic                   read_valid;
  logic                   read_prefetch;
  logic                   read_for_data;
  logic [LINE_BITS-1:0]   read_line;
  logic                   read_hold;
  logic [1:0]             read_job;
  logic [5:0]             read_index;
  logic [5:0]             read_index_next;
  logic [N-1:0]           read_select;
  logic [N-1:0]           read_select_next;

  assign payload_we    = commit;
  assign payload_ce    = commit || (read_valid && read_job != JOB_FILTER);
  assign payload_row   = commit ? commit_index : read_index;
  assign payload_wdata = {decide_opcode, decide_cqid, decide_nt, 10'd0};

  cxlha_sram_64x28 u_payload (
    .clk   (clk),
    .ce    (payload_ce),
    .we    (payload_we),
    .addr  (payload_row),
    .wdata (payload_wdata),
    .rdata (payload_rdata)
  );

  assign payload_opcode = payload_rdata[27:23];
  assign payload_cqid   = payload_rdata[22:11];

  // ---------------------------------------------------------------- allocations in flight
  // Address, CQID and read opcode of each allocation wait here for the
  // filter result, so that fab_req leaves in the result cycle.
  logic [TABLE_SLOTS-1:0] table_valid;
  logic [TABLE_SLOTS-1:0][5:0] table_id;
  logic [TABLE_SLOTS-1:0][LINE_BITS-1:0] table_addr;
  logic [TABLE_SLOTS-1:0][ID_BITS-1:0] table_cqid;
  logic [TABLE_SLOTS-1:0][2:0] table_opcode;
  logic                    table_free_found;
  logic [TABLE_SLOTS-1:0] table_free_grant;

  // verilator lint_off UNUSEDSIGNAL
  logic [2:0]              table_free_index;
  // verilator lint_on UNUSEDSIGNAL
  logic [TABLE_SLOTS-1:0] table_hit;
  logic                    table_hit_any;
  logic [LINE_BITS-1:0]   table_hit_addr;
  logic [ID_BITS-1:0]     table_hit_cqid;
  logic [2:0]              table_hit_opcode;

  cxlha_pick_first #(.WIDTH(TABLE_SLOTS)) u_table_free (
    .request (~table_valid),
    .found   (table_free_found),
    .grant   (table_free_grant),
    .index   (table_free_index)
  );

  for (genvar t = 0; t < TABLE_SLOTS; t++) begin : g_table_hit
    assign table_hit[t] = table_valid[t] && (table_id[t] == alloc_res_id[5:0]);
  end

  always_comb begin
    table_hit_addr   = '0;
    table_hit_cqid   = '0;
    table_hit_opcode = '0;
    for (int t = 0; t < TABLE_SLOTS; t++) begin
      table_hit_addr   = table_hit_addr   | ({LINE_BITS{table_hit[t]}} & table_addr[t]);
      table_hit_cqid   = table_hit_cqid   | ({ID_BITS{table_hit[t]}} & table_cqid[t]);
      table_hit_opcode = table_hit_opcode | ({3{table_hit[t]}} & table_opcode[t]);
    end
  end

  assign table_hit_any = |table_hit;
  assign alloc_line    = table_hit_addr;

  // ---------------------------------------------------------------- service pipeline
  // One entry a cycle is picked for pending work, reads its CAM row and
  // payload, and tries the work in the next cycle.
  logic [N-1:0]           job_alloc;
  logic [N-1:0]           job_fabreq;
  logic [N-1:0]           job_go;
  logic [N-1:0]           job_filter;
  logic [N-1:0]           service_request;
  logic [N-1:0]           filter_request;
  logic [N-1:0]           in_service;
  logic                   grant_held;
  logic [5:0]             grant_index;
  logic                   service_found;
  logic [5:0]             service_pick;
  logic                   filter_found;
  logic [5:0]             filter_pick;
  logic                   service_read;

  logic                   work_valid;
  logic [5:0]             work_index;
  logic [1:0]             work_job;
  logic [1:0]             work_kind;
  logic [LINE_BITS-1:0]   work_addr;
  logic [1:0]             work_grant;
  logic                   work_filter_done;
  logic                   work_error;
  logic [1:0]             work_prior;

  for (genvar i = 0; i < N; i++) begin : g_jobs
    assign job_alloc[i]  = busy[i] && is_read[i] && alloc_pend[i];
    assign job_fabreq[i] = busy[i] && fabreq_pend[i] && fab_req_credit;
    assign job_go[i]     = busy[i] && go_pend[i] && !victim_pend[i] && !own_pend[i] && h2d_rsp_credit;
    assign job_filter[i] = busy[i] && !filter_done[i] &&
                           ((is_read[i] && go_sent[i] && data_done[i]) || (is_evict[i] && evict_retry[i]));
    assign in_service[i] = (read_valid && read_index == 6'(i)) || (work_valid && work_index == 6'(i)) ||
                           (grant_held && grant_index == 6'(i));

    assign service_request[i] = (job_alloc[i] || job_fabreq[i] || job_go[i]) && !in_service[i] && !retire_onehot[i];
    assign filter_request[i]  = job_filter[i] && !grant_held && !in_service[i] && !retire_onehot[i];
  end

  cxlha_pick_round #(.WIDTH(N)) u_service_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (service_request),
    .advance (service_read),
    .found   (service_found),
    .index   (service_pick)
  );

  // Grants, and eviction updates that the bank refused with their GO, have a
  // pick of their own and take the read stage ahead of completions, so that a
  // way leaves R a fixed few cycles after the read's GO and data whatever the
  // completion rate.
  cxlha_pick_round #(.WIDTH(N)) u_filter_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (filter_request),
    .advance (1'b1),
    .found   (filter_found),
    .index   (filter_pick)
  );

  // A completion at the port takes the next service cycle unless a grant does,
  // so that a read whose GO and data both leave from the completion cycle
  // sends its grant one cycle later. The write data path borrows the next
  // cycle's CAM read for a write-back address. A service pick that loses the
  // cycle to a grant, completion or write-back goes ahead of all three in the
  // next one, since a grant that displaces a completion's prefetch makes
  // another grant, and completions at one a cycle would otherwise hold the
  // other steps back. An allocation writes the payload macro first, so a
  // service read in that cycle waits in the read stage and tries again.
  logic       prefetch_armed;
  logic       completion_read;
  logic       read_for_filter;
  logic       service_turn;
  logic       filter_take;

  assign filter_take     = filter_found && !service_turn;
  assign completion_read = fab_cmp_valid && !filter_found && !service_turn;
  assign read_hold       = read_valid && !read_prefetch && !read_for_data && commit && (read_job != JOB_FILTER);
  assign writeback_grant = writeback_read && !completion_read && !filter_found && !service_turn;
  assign service_read    = !filter_take && !completion_read && !writeback_grant && !read_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      service_turn <= 1'b0;
    end else begin
      service_turn <= service_found && (filter_take || completion_read || writeback_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid      <= 1'b0;
      read_prefetch   <= 1'b0;
      read_for_filter <= 1'b0;
      read_for_data   <= 1'b0;
      read_index      <= '0;
      read_select     <= '0;
    end else if (filter_take || fab_cmp_valid || writeback_read || !read_hold) begin
      read_valid      <= filter_take || service_found || completion_read || writeback_grant;
      read_prefetch   <= completion_read;
      read_for_filter <= filter_take;
      read_for_data   <= writeback_grant;
      read_index      <= read_index_next;
      read_select     <= read_select_next;
    end
  end

  // The completion port arrives late in the cycle, so its tag is decoded on
  // its own and the port's valid only picks among the decoded rows.
  logic [N-1:0]           completion_select;
  logic [N-1:0]           writeback_select;
  logic [N-1:0]           pick_select;
  logic [N-1:0]           filter_select;

  for (genvar i = 0; i < N; i++) begin : g_read_select
    assign completion_select[i] = (fab_cmp_tag == 6'(i));
    assign writeback_select[i]  = (writeback_index == 6'(i));
    assign pick_select[i]       = (service_pick == 6'(i));
    assign filter_select[i]     = (filter_pick == 6'(i));
  end

  // The other sources are chosen without the completion valid, which then
  // drives only the last select, since it arrives late from the fabric port.
  logic [N-1:0]           other_select;
  logic [5:0]             other_index;

  always_comb begin
    if (filter_take) begin
      other_select = filter_select;
      other_index  = filter_pick;
    end else if (writeback_read && !filter_found && !service_turn) begin
      other_select = writeback_select;
      other_index  = writeback_index;
    end else begin
      other_select = pick_select;
      other_index  = service_pick;
    end
  end

  assign read_select_next = completion_read ? completion_select : other_select;
  assign read_index_next  = completion_read ? fab_cmp_tag : other_index;

  // The CAM row leaves for the write-back address in this cycle, so it is
  // picked by a one-hot copy of the index rather than a wide index mux.
  always_comb begin
    read_line = '0;
    for (int i = 0; i < N; i++) begin
      read_line = read_line | ({LINE_BITS{read_select[i]}} & cam[i]);
    end
  end

  assign writeback_addr = read_line;

  always_comb begin
    if (read_prefetch || read_for_data || read_for_filter) begin
      read_job = JOB_FILTER;
    end else if (alloc_pend[read_index] && is_read[read_index]) begin
      read_job = JOB_ALLOC;
    end else if (fabreq_pend[read_index]) begin
      read_job = JOB_FABREQ;
    end else if (go_pend[read_index]) begin
      read_job = JOB_GO;
    end else begin
      read_job = JOB_FILTER;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
    end else begin
      work_valid <= read_prefetch ? prefetch_armed : (read_valid && !read_for_data && !read_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      work_index <= read_index;
      work_job   <= read_job;
      work_kind  <= kind[read_index];
      work_addr  <= read_line;
      work_grant <= read_prefetch ? completion_state : grant[read_index];
      work_filter_done <= filter_done[read_index];
      work_error <= read_prefetch ? completion_error : error[read_index];
      work_prior <= prior[read_index];
    end
  end

  logic work_alloc;
  logic work_fabreq;
  logic work_go;
  logic work_filter;

  assign work_alloc  = work_valid && (work_job == JOB_ALLOC);
  assign work_fabreq = work_valid && (work_job == JOB_FABREQ);
  assign work_go     = work_valid && (work_job == JOB_GO);
  assign work_filter = work_valid && (work_job == JOB_FILTER);

  // ---------------------------------------------------------------- filter port 1
  // An allocation that the bank refuses in its commit cycle waits in a holding
  // register with its CQID and opcode, and is offered again every cycle.
  logic                 direct_alloc;
  logic                 alloc_take;
  logic                 held_alloc_done;
  logic                 service_alloc_done;
  logic                 direct_alloc_done;
  logic                 service_alloc_park;
  logic                 commit_alloc_park;
  logic                 alloc_park;
  logic                 alloc_held;
  logic                 retry_waiting;
  logic [5:0]           held_index;
  logic [LINE_BITS-1:0]   held_addr;
  logic [ID_BITS-1:0]     held_cqid;
  logic [4:0]           held_opcode;
  logic [ID_BITS-1:0]     alloc_cqid;
  logic [4:0]           alloc_opcode;

  // The held allocation goes first, then the service pipeline, so a retry is
  // never starved by new requests. Any allocation that the bank refuses is
  // parked and offered every cycle. A service allocation that finds the
  // holding register taken keeps it from the next commits until a service
  // allocation has used it.
  assign direct_alloc = commit && (decide_kind == KIND_READ) && !alloc_held && !work_alloc;

  always_comb begin
    if (alloc_held) begin
      alloc_addr   = held_addr;
      alloc_id     = {1'b0, held_index};
      alloc_cqid   = held_cqid;
      alloc_opcode = held_opcode;
    end else if (work_alloc) begin
      alloc_addr   = work_addr;
      alloc_id     = {1'b0, work_index};
      alloc_cqid   = payload_cqid;
      alloc_opcode = payload_opcode;
    end else begin
      alloc_addr   = decide_addr;
      alloc_id     = {1'b0, commit_index};
      alloc_cqid   = decide_cqid;
      alloc_opcode = decide_opcode;
    end
  end

  assign alloc_valid = table_free_found && (alloc_held || work_alloc || direct_alloc);
  assign alloc_op    = OP_ALLOC;
  assign alloc_state = SF_R;

  assign alloc_take         = alloc_valid && alloc_ready;
  assign held_alloc_done    = alloc_take && alloc_held;
  assign service_alloc_done = alloc_take && !alloc_held && work_alloc;
  assign direct_alloc_done  = alloc_take && !alloc_held && !work_alloc;
  assign service_alloc_park = work_alloc && !service_alloc_done && (!alloc_held || held_alloc_done);
  assign commit_alloc_park  = commit && (decide_kind == KIND_READ) && !direct_alloc_done && !work_alloc &&
                              !retry_waiting && (!alloc_held || held_alloc_done);
  assign alloc_park         = service_alloc_park || commit_alloc_park;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_held <= 1'b0;
    end else if (alloc_park) begin
      alloc_held <= 1'b1;
    end else if (held_alloc_done) begin
      alloc_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_waiting <= 1'b0;
    end else if (work_alloc) begin
      retry_waiting <= !service_alloc_done && !service_alloc_park;
    end
  end

  // The holding register takes the decide contents whenever it is free or
  // emptied now, so its wide load waits neither for the commit nor for the park.
  logic held_open;

  assign held_open = !alloc_held || (table_free_found && alloc_ready);

  always_ff @(posedge clk) begin
    if (held_open) begin
      if (work_alloc) begin
        held_index  <= work_index;
        held_addr   <= work_addr;
        held_cqid   <= payload_cqid;
        held_opcode <= payload_opcode;
      end else begin
        held_index  <= commit_index;
        held_addr   <= decide_addr;
        held_cqid   <= decide_cqid;
        held_opcode <= decide_opcode;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= '0;
    end else begin
      for (int t = 0; t < TABLE_SLOTS; t++) begin
        if (alloc_take && table_free_grant[t]) begin
          table_valid[t] <= 1'b1;
        end else if (alloc_res_valid && table_hit[t]) begin
          table_valid[t] <= 1'b0;
        end
      end
    end
  end

  // The first free slot is loaded every cycle and marked valid only when the
  // allocation is taken, which keeps the filter's ready off the wide load.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TABLE_SLOTS; t++) begin
      if (table_free_grant[t]) begin
        table_id[t]     <= alloc_id[5:0];
        table_addr[t]   <= alloc_addr;
        table_cqid[t]   <= alloc_cqid;
        table_opcode[t] <= fabric_opcode(alloc_opcode);
      end
    end
  end

  // ---------------------------------------------------------------- fab_req output
  logic result_ok;
  logic fast_fabreq;
  logic fast_fabreq_sent;
  logic service_fabreq_sent;

  assign result_ok           = alloc_res_valid && !alloc_res_retry;
  assign fast_fabreq         = result_ok && table_hit_any;
  assign fast_fabreq_sent    = fast_fabreq && fab_req_credit;
  assign service_fabreq_sent = work_fabreq && fab_req_credit && !fast_fabreq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
    end else begin
      fab_req_valid <= fast_fabreq_sent || service_fabreq_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (fast_fabreq_sent) begin
      fab_req_opcode <= table_hit_opcode;
      fab_req_addr   <= table_hit_addr;
      fab_req_tag    <= alloc_res_id[5:0];
      fab_req_cqid   <= table_hit_cqid;
    end else if (service_fabreq_sent) begin
      fab_req_opcode <= fabric_opcode(payload_opcode);
      fab_req_addr   <= work_addr;
      fab_req_tag    <= work_index;
      fab_req_cqid   <= payload_cqid;
    end
  end

  assign event_retry = alloc_res_valid && alloc_res_retry;

  // ---------------------------------------------------------------- completion input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= fab_cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fab_cmp_valid) begin
      completion_tag   <= fab_cmp_tag;
      completion_cqid  <= fab_cmp_cqid;
      completion_state <= fab_cmp_state;
      completion_error <= fab_cmp_error;
    end
  end

  for (genvar i = 0; i < N; i++) begin : g_cmp
    assign completion_onehot[i] = completion_valid && (completion_tag == 6'(i));
  end

  assign cmp_slot_free    = completion_valid;
  assign cmp_bypass_valid = completion_valid;
  assign cmp_bypass_tag   = completion_tag;
  assign cmp_bypass_error = completion_error;

  // GO straight from the completion when no back-snoop holds it
  logic fast_go_eligible;

  assign fast_go_eligible = completion_valid && is_read[completion_tag] && !victim_pend[completion_tag] && !own_pend[completion_tag];

  // ---------------------------------------------------------------- h2d_rsp output
  logic                 fast_go_sent;
  logic                 service_go_sent;
  logic [3:0]           service_go_opcode;
  logic [ID_BITS-1:0]     service_go_data;
  logic                 service_go_error;

  // An eviction's GO leaves only in a cycle in which the filter takes its
  // update to I, or once it has taken it, so that a later lookup or
  // allocation finds the way free.
  logic evict_go;
  logic evict_update_taken;

  // A service GO that loses the register to a GO from a completion marks its
  // entry, and a completion's GO gives way when that entry's GO is next
  // served, so completions at one a cycle cannot hold a service GO back. A
  // completion that gives way leaves its GO to the service pick. The mark is
  // a flop, so the completion's path sees no new input.
  logic       go_turn;
  logic [5:0] go_turn_index;
  logic       go_yield;

  assign go_yield        = go_turn && work_go && (work_index == go_turn_index);
  assign evict_go        = work_go && (work_kind == KIND_EVICT) && !work_filter_done;
  assign fast_go_sent    = fast_go_eligible && h2d_rsp_credit && !go_yield;
  assign service_go_sent = work_go && h2d_rsp_credit && !fast_go_sent && (!evict_go || evict_update_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_turn <= 1'b0;
    end else if (!go_turn && work_go && fast_go_sent) begin
      go_turn <= 1'b1;
    end else if (go_yield && service_go_sent) begin
      go_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!go_turn) begin
      go_turn_index <= work_index;
    end
  end

  always_comb begin
    service_go_opcode = H2D_GO;
    service_go_data   = '0;
    service_go_error  = 1'b0;
    case (work_kind)
      KIND_READ: begin
        service_go_data  = {8'd0, go_state(work_grant, work_error)};
        service_go_error = work_error;
      end
      KIND_EVICT: begin
        if (payload_opcode == D2H_DIRTYEVICT) begin
          service_go_opcode = H2D_GO_WRITEPULL;
          service_go_data   = {6'd0, work_index};
        end else if (payload_opcode == D2H_CLEANEVICT) begin
          service_go_opcode = H2D_GO_WRITEPULL_DROP;
          service_go_data   = {6'd0, work_index};
        end else begin
          service_go_data   = {8'd0, GO_STATE_I};
        end
      end
      default: begin
        service_go_data  = {8'd0, GO_STATE_ERR};
        service_go_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_rsp_valid <= 1'b0;
      event_goerr   <= 1'b0;
    end else begin
      h2d_rsp_valid <= fast_go_sent || service_go_sent;
      event_goerr   <= (fast_go_sent && completion_error) || (service_go_sent && service_go_error);
    end
  end

  always_ff @(posedge clk) begin
    if (fast_go_sent) begin
      h2d_rsp_opcode <= H2D_GO;
      h2d_rsp_data   <= {8'd0, go_state(completion_state, completion_error)};
      h2d_rsp_cqid   <= completion_cqid;
    end else if (service_go_sent) begin
      h2d_rsp_opcode <= service_go_opcode;
      h2d_rsp_data   <= service_go_data;
      h2d_rsp_cqid   <= payload_cqid;
    end
  end

  // The prefetched grant goes ahead when GO and data both leave by this cycle.
  assign prefetch_armed = read_prefetch && fast_go_sent &&
                          (data_done[completion_tag] || (data_sent_valid && data_sent_tag == completion_tag));

  // ---------------------------------------------------------------- filter port 2
  // A grant or eviction update that the bank refuses waits in a holding
  // register and is offered again every cycle. An eviction's GO then waits
  // for the held update and is served again, and an eviction update that
  // finds the register taken goes to the grant pick. Tracker and snoop
  // updates alternate when both wait.
  logic                 tracker_turn;
  logic                 tracker_valid;
  logic                 tracker_update;
  logic                 update_take;
  logic                 service_filter_done;
  logic                 grant_retire;
  logic [5:0]           filter_index;
  logic                 filter_read;
  logic [1:0]           filter_to;
  logic [LINE_BITS-1:0]   filter_addr;
  logic                 grant_park;
  logic                 grant_read;
  logic [1:0]           grant_to;
  logic [LINE_BITS-1:0]   grant_addr;

  always_comb begin
    if (grant_held) begin
      filter_index = grant_index;
      filter_read  = grant_read;
      filter_to    = grant_to;
      filter_addr  = grant_addr;
    end else begin
      filter_index = work_index;
      filter_read  = (work_kind == KIND_READ);
      filter_to    = (work_kind != KIND_READ) ? SF_I : (work_error ? work_prior : filter_state(work_grant, 1'b0));
      filter_addr  = work_addr;
    end
  end

  assign tracker_valid  = grant_held || work_filter || evict_go;
  assign tracker_update = tracker_valid && (!snoop_update_valid || tracker_turn);

  assign update_valid       = tracker_valid || snoop_update_valid;
  assign update_op          = (tracker_update && filter_read) ? OP_GRANT : OP_UPDATE;
  assign update_state       = tracker_update ? filter_to : snoop_update_state;
  assign update_addr        = tracker_update ? filter_addr : snoop_update_addr;
  assign update_id          = tracker_update ? {1'b0, filter_index} : snoop_update_id;
  assign update_take        = update_valid && update_ready;
  assign snoop_update_ready = update_ready && !tracker_update;

  assign service_filter_done = update_take && tracker_update;
  assign evict_update_taken  = service_filter_done && !grant_held;
  assign grant_retire        = service_filter_done && filter_read;
  assign grant_park          = (work_filter || evict_go) && !grant_held && !service_filter_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tracker_turn <= 1'b0;
    end else if (update_take && tracker_valid && snoop_update_valid) begin
      tracker_turn <= !tracker_update;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
    end else if (grant_park) begin
      grant_held <= 1'b1;
    end else if (service_filter_done && grant_held) begin
      grant_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_park) begin
      grant_index <= work_index;
      grant_read  <= (work_kind == KIND_READ);
      grant_to    <= filter_to;
      grant_addr  <= work_addr;
    end
  end

  // ---------------------------------------------------------------- retirement
  // A read frees its entry as its grant enters the filter and reports the
  // retirement one cycle later. Other kinds are picked one a cycle.
  logic [N-1:0]           retire_ready;
  logic         retire_found;
  logic [5:0]   retire_pick;

  for (genvar i = 0; i < N; i++) begin : g_retire
    assign retire_onehot[i] = retire_event_valid && (retire_event_index == 6'(i));

    always_comb begin
      case (kind[i])
        KIND_RDCURR: retire_ready[i] = cmp_arrived[i] && data_done[i];
        KIND_EVICT:  retire_ready[i] = go_sent[i] && data_done[i];
        KIND_BADOP:  retire_ready[i] = go_sent[i];
        default:     retire_ready[i] = 1'b0;
      endcase
      retire_ready[i] = retire_ready[i] && busy[i] && !retire_onehot[i];
    end
  end

  // verilator lint_off UNUSEDSIGNAL
  logic [N-1:0]           retire_grant;
  // verilator lint_on UNUSEDSIGNAL

  cxlha_pick_first #(.WIDTH(N)) u_retire_pick (
    .request (retire_ready),
    .found   (retire_found),
    .grant   (retire_grant),
    .index   (retire_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_event_valid <= 1'b0;
      retire_event_index <= '0;
    end else begin
      retire_event_valid <= grant_retire || retire_found;
      retire_event_index <= grant_retire ? filter_index : retire_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_valid <= 1'b0;
      freed_index <= '0;
    end else begin
      freed_valid <= grant_retire;
      freed_index <= filter_index;
    end
  end

  assign retire_valid = retire_event_valid;
  assign retire_index = retire_event_index;

  // ---------------------------------------------------------------- entry updates
  logic service_go_done;

  assign service_go_done = service_go_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy        <= '0;
      alloc_pend  <= '0;
      fabreq_pend <= '0;
      cmp_arrived <= '0;
      error       <= '0;
      victim_pend <= '0;
      own_pend    <= '0;
      go_pend     <= '0;
      go_sent     <= '0;
      data_done   <= '0;
      filter_done <= '0;
      evict_retry <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin

        // allocation
        if (commit_onehot[i]) begin
          busy[i]        <= 1'b1;
          alloc_pend[i]  <= (decide_kind == KIND_READ) && !direct_alloc_done && !commit_alloc_park;
          fabreq_pend[i] <= (decide_kind == KIND_RDCURR);
          cmp_arrived[i] <= 1'b0;
          error[i]       <= 1'b0;
          victim_pend[i] <= 1'b0;
          own_pend[i]    <= 1'b0;
          go_pend[i]     <= (decide_kind == KIND_EVICT) || (decide_kind == KIND_BADOP);
          go_sent[i]     <= 1'b0;
          filter_done[i] <= 1'b0;
          evict_retry[i] <= 1'b0;
          data_done[i]   <= (decide_kind == KIND_BADOP) ||
                            ((decide_kind == KIND_EVICT) && (decide_opcode != D2H_DIRTYEVICT)) ||
                            (decide_opcode == D2H_RDOWNNODATA);
        end else if (retire_onehot[i] || (grant_retire && filter_index == 6'(i))) begin
          busy[i] <= 1'b0;
        end

        // filter allocation
        if (work_alloc && work_index == 6'(i) && (service_alloc_done || service_alloc_park)) begin
          alloc_pend[i] <= 1'b0;
        end
        if (alloc_res_valid && alloc_res_id == 7'(i)) begin
          if (alloc_res_retry) begin
            alloc_pend[i] <= 1'b1;
          end else begin
            victim_pend[i] <= alloc_res_victim_valid;
            if (!fast_fabreq_sent) begin
              fabreq_pend[i] <= 1'b1;
            end
          end
        end
        if (service_fabreq_sent && work_index == 6'(i)) begin
          fabreq_pend[i] <= 1'b0;
        end
        if (victim_done_valid && victim_done_index == 6'(i)) begin
          victim_pend[i] <= 1'b0;
        end
        if (own_wait_valid && own_wait_index == 6'(i)) begin
          own_pend[i] <= 1'b1;
        end else if (own_done_valid && own_done_index == 6'(i)) begin
          own_pend[i] <= 1'b0;
        end

        // completion and GO
        if (completion_onehot[i]) begin
          cmp_arrived[i] <= 1'b1;
          error[i]       <= completion_error;
          if (is_read[i] && !fast_go_sent) begin
            go_pend[i] <= 1'b1;
          end
          if (fast_go_sent) begin
            go_sent[i] <= 1'b1;
          end
        end
        if (service_go_done && work_index == 6'(i)) begin
          go_pend[i] <= 1'b0;
          go_sent[i] <= 1'b1;
        end

        // data and write-back
        if (data_sent_valid && data_sent_tag == 6'(i)) begin
          data_done[i] <= 1'b1;
        end
        if (writeback_done_valid && writeback_done_index == 6'(i)) begin
          data_done[i] <= 1'b1;
        end

        // filter grant or update
        if (service_filter_done && filter_index == 6'(i)) begin
          filter_done[i] <= 1'b1;
        end
        if (evict_go && work_index == 6'(i) && !evict_update_taken) begin
          evict_retry[i] <= 1'b1;
        end
      end
    end
  end

  // A failed read puts its way back as the allocation found it.
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (completion_onehot[i]) begin
        grant[i] <= completion_state;
      end
      if (result_ok && alloc_res_id == 7'(i)) begin
        prior[i] <= alloc_res_hit ? alloc_res_state : SF_I;
      end
    end
  end

  // ---------------------------------------------------------------- data path views
  assign entry_error  = error;
  assign data_hold    = own_pend;
  assign read_granted = busy & is_read & go_sent & data_done;

  for (genvar i = 0; i < N; i++) begin : g_writepull
    assign writepull_wait[i] = busy[i] && is_evict[i] && go_sent[i] && !data_done[i];
  end


  // ---------------------------------------------------------------- occupancy
  // Counted in groups of eight, then summed, over two cycles.
  localparam int GROUPS = (N + 7) / 8;

  logic [8*GROUPS-1:0] busy_padded;
  logic [GROUPS-1:0][3:0] used_group;
  logic [6:0]          used_sum;

  assign busy_padded = (8*GROUPS)'(busy);

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    count_eight = '0;
    for (int b = 0; b < 8; b++) begin
      count_eight = count_eight + 4'(bits[b]);
    end
  endfunction

  always_comb begin
    used_sum = '0;
    for (int g = 0; g < GROUPS; g++) begin
      used_sum = used_sum + 7'(used_group[g]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        used_group[g] <= '0;
      end
      tracker_used <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        used_group[g] <= count_eight(busy_padded[g*8 +: 8]);
      end
      tracker_used <= used_sum;
    end
  end

endmodule
