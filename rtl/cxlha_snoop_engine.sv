// -----------------------------------------------------------------------------
// cxlha_snoop_engine.sv : host snoops, back-snoops and snoop tracker
// -----------------------------------------------------------------------------

module cxlha_snoop_engine
  import cxlha_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_enable,

  // ---------------------------------------------------------------- fabric snoop port
  input  logic                     fab_snp_valid,
  input  logic [1:0]               fab_snp_opcode,
  input  logic [LINE_BITS-1:0]     fab_snp_addr,
  input  logic [HTAG_BITS-1:0]     fab_snp_htag,
  output logic                     snp_slot_free,

  // ---------------------------------------------------------------- D2H response port
  input  logic                     d2h_rsp_valid,
  input  logic [4:0]               d2h_rsp_opcode,
  input  logic [ID_BITS-1:0]       d2h_rsp_uqid,
  output logic                     rsp_slot_free,

  // ---------------------------------------------------------------- H2D snoop output
  output logic                     h2d_req_valid,
  output logic [2:0]               h2d_req_opcode,
  output logic [LINE_BITS-1:0]     h2d_req_addr,
  output logic [ID_BITS-1:0]       h2d_req_uqid,
  input  logic                     h2d_req_credit,

  // ---------------------------------------------------------------- fabric snoop response output
  output logic                     fab_srsp_valid,
  output logic [2:0]               fab_srsp_opcode,
  output logic [HTAG_BITS-1:0]     fab_srsp_htag,
  input  logic                     fab_srsp_credit,

  // ---------------------------------------------------------------- filter port 0 (lookup)
  output logic                     lookup_valid,
  output logic [1:0]               lookup_op,
  output logic [1:0]               lookup_state,
  output logic [LINE_BITS-1:0]     lookup_addr,
  output logic [6:0]               lookup_id,
  input  logic                     lookup_ready,
  input  logic                     lookup_res_valid,

  // Lookup ids name one of four slots.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]               lookup_res_id,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     lookup_res_hit,
  input  logic [1:0]               lookup_res_state,

  // ---------------------------------------------------------------- filter port 1 victims
  input  logic                     alloc_res_valid,

  // Allocation ids are tracker entries, below 64.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [6:0]               alloc_res_id,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                     alloc_res_retry,
  input  logic                     alloc_res_hit,
  input  logic                     alloc_res_victim_valid,
  input  logic [LINE_BITS-1:0]     alloc_res_victim_addr,
  input  logic [LINE_BITS-1:0]     alloc_line,
  output logic                     victim_ready,

  // ---------------------------------------------------------------- filter updates (through the tracker)
  output logic                     update_valid,
  output logic [1:0]               update_state,
  output logic [LINE_BITS-1:0]     update_addr,
  output logic [6:0]               update_id,
  input  logic                     update_ready,

  // ---------------------------------------------------------------- request tracker
  output logic [LINE_BITS-1:0]     snoop_search_addr,
  input  logic                     snoop_hold_valid,
  input  logic [5:0]               snoop_hold_index,
  input  logic                     snoop_read_match,
  input  logic [5:0]               snoop_read_index,
  input  logic [TRACKER_DEPTH-1:0] read_granted,

  input  logic [LINE_BITS-1:0]     request_search_addr,
  input  logic                     request_search_priority,
  input  logic                     request_priority,
  input  logic                     request_epoch,
  input  logic [LINE_BITS-1:0]     request_priority_addr,
  output logic                     request_snoop_conflict,

  input  logic                     retire_valid,
  input  logic [5:0]               retire_index,

  output logic                     victim_done_valid,
  output logic [5:0]               victim_done_index,

  output logic                     own_wait_valid,
  output logic [5:0]               own_wait_index,
  output logic                     own_done_valid,
  output logic [5:0]               own_done_index,

  // ---------------------------------------------------------------- write data path
  output logic [SNOOP_DEPTH-1:0]   data_accept,
  output logic [SNOOP_DEPTH-1:0]   entry_host,
  input  logic                     data_read_valid,
  input  logic [SNOOP_BITS-1:0]    data_read_index,
  output logic                     data_read_grant,
  output logic [LINE_BITS-1:0]     data_read_addr,
  input  logic                     htag_read_valid,
  input  logic [SNOOP_BITS-1:0]    htag_read_index,
  output logic                     htag_read_grant,
  output logic [HTAG_BITS-1:0]     htag_read_data,
  input  logic                     data_done_valid,
  input  logic [SNOOP_BITS-1:0]    data_done_index,

  // ---------------------------------------------------------------- status and events
  output logic [5:0]               snoop_used,
  output logic                     event_snoop,
  output logic                     event_snoop_hit,
  output logic                     event_backsnoop
);

  localparam int M     = SNOOP_DEPTH;
  localparam int SLOTS = 4;

  localparam logic [1:0] OP_LOOKUP = 2'd0;

  // entry states
  localparam logic [2:0] ST_WAIT     = 3'd0;
  localparam logic [2:0] ST_REPLAY   = 3'd1;
  localparam logic [2:0] ST_LOOKUP   = 3'd2;
  localparam logic [2:0] ST_CHECK    = 3'd3;
  localparam logic [2:0] ST_SEND     = 3'd4;
  localparam logic [2:0] ST_SENT     = 3'd5;
  localparam logic [2:0] ST_ANSWERED = 3'd6;

  // service jobs
  localparam logic [1:0] JOB_REPLAY   = 2'd0;
  localparam logic [1:0] JOB_SEND     = 2'd1;
  localparam logic [1:0] JOB_RESPONSE = 2'd2;

  localparam int SNP_FIELDS = 2 + 2 + LINE_BITS + HTAG_BITS;

  // ---------------------------------------------------------------- response decode
  function automatic logic [2:0] fabric_response(input logic [4:0] opcode);
    case (opcode)
      D2H_RSPSHITSE: fabric_response = FAB_RSPS;
      D2H_RSPVHITV:  fabric_response = FAB_RSPV;
      D2H_RSPVFWDV:  fabric_response = FAB_RSPVFWDV;
      D2H_RSPIFWDM:  fabric_response = FAB_RSPIFWDM;
      D2H_RSPSFWDM:  fabric_response = FAB_RSPSFWDM;
      default:       fabric_response = FAB_RSPI;
    endcase
  endfunction

  function automatic logic response_has_data(input logic [4:0] opcode);
    response_has_data = (opcode == D2H_RSPIFWDM) || (opcode == D2H_RSPSFWDM) || (opcode == D2H_RSPVFWDV);
  endfunction

  // ---------------------------------------------------------------- entry state
  logic [M-1:0]           busy;
  logic [M-1:0]           host;
  logic [M-1:0][1:0]      op;
  logic [M-1:0][2:0]      state;
  logic [M-1:0]           dep_tracker;
  logic [M-1:0][5:0]      dep_index;
  logic [M-1:0][5:0]      owner;
  logic [M-1:0]           response_pend;
  logic [M-1:0][2:0]      response_op;
  logic [M-1:0]           update_pend;
  logic [M-1:0][1:0]      update_to;
  logic [M-1:0]           data_expected;
  // A host snoop that crossed a read keeps the read's entry in dep_index.
  logic [M-1:0]           crossed;
  logic [M-1:0]           data_got;
  logic [M-1:0][LINE_BITS-1:0] cam;

  logic [M-1:0]          in_state_wait;
  logic [M-1:0]           in_state_replay;
  logic [M-1:0]           in_state_send;
  logic [M-1:0]           in_state_sent;
  logic [M-1:0]           in_state_answered;
  logic [M-1:0]           device_owned;

  for (genvar j = 0; j < M; j++) begin : g_state
    assign in_state_wait[j]     = (state[j] == ST_WAIT);
    assign in_state_replay[j]   = (state[j] == ST_REPLAY);
    assign in_state_send[j]     = (state[j] == ST_SEND);
    assign in_state_sent[j]     = (state[j] == ST_SENT);
    assign in_state_answered[j] = (state[j] == ST_ANSWERED);
    assign device_owned[j]      = busy[j] && host[j] &&
                                  (in_state_send[j] || in_state_sent[j] || in_state_answered[j]);
  end

  // ---------------------------------------------------------------- free events
  logic                   free_event_valid;
  logic [SNOOP_BITS-1:0]  free_event_index;
  logic [M-1:0]           free_now;

  for (genvar j = 0; j < M; j++) begin : g_free_now
    assign free_now[j] = free_event_valid && (free_event_index == SNOOP_BITS'(j));
  end

  assign victim_done_valid = free_event_valid && !host[free_event_index];
  assign victim_done_index = owner[free_event_index];

  // ---------------------------------------------------------------- entry counts
  // A host snoop takes its entry as it leaves the queue. A victim promised
  // last cycle may be written now, so it is counted as taken, which keeps the
  // check off the filter result. A host snoop offered this cycle goes ahead
  // of a victim, which then retries.
  logic [5:0]             free_count;
  logic [4:0]             host_count;
  logic                   host_alloc;
  logic                   victim_alloc;
  logic                   fresh_gate;
  logic                   fresh_offer;
  logic [6:0]             room;
  logic                   victim_promised;
  logic                   priority_hold;
  logic                   payload_wanted;

  // A response that found the payload macro busy with a new host snoop's row
  // keeps fresh snoops back until a response has read its host tag, so that
  // snoops at a steady rate cannot meet every return of the response.
  assign room         = 7'(free_count) - 7'(victim_promised);
  assign fresh_gate   = !room[6] && (room >= 7'd1) && (host_count < 5'(SNOOP_HOST_MAX)) && !priority_hold &&
                        !payload_wanted;
  assign victim_ready = !room[6] && (room >= 7'd1 + 7'(fresh_offer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_promised <= 1'b0;
    end else begin
      victim_promised <= victim_ready;
    end
  end

  // early sums and late selects of the counts
  logic [5:0] free_count_base;
  logic [4:0] host_count_base;

  assign free_count_base = free_count + 6'(free_event_valid);
  assign host_count_base = host_count - 5'(free_event_valid && host[free_event_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 6'(M);
      host_count <= '0;
    end else begin
      case ({host_alloc, victim_alloc})
        2'b00:   free_count <= free_count_base;
        2'b11:   free_count <= free_count_base - 6'd2;
        default: free_count <= free_count_base - 6'd1;
      endcase
      host_count <= host_alloc ? host_count_base + 5'd1 : host_count_base;
    end
  end

  assign snoop_used = 6'(M) - free_count;

  // ---------------------------------------------------------------- issue register and snoop queue
  logic                   issue_valid;
  logic                   issue_replay;
  logic [SNOOP_BITS-1:0]  issue_entry;
  logic [1:0]             issue_op;
  logic [LINE_BITS-1:0]   issue_addr;
  logic [HTAG_BITS-1:0]   issue_htag;
  logic [1:0]             issue_tag;

  // A fresh snoop set aside while a replay takes the issue register
  logic                   park_valid;
  logic [1:0]             park_op;
  logic [LINE_BITS-1:0]   park_addr;
  logic [HTAG_BITS-1:0]   park_htag;
  logic [1:0]             park_tag;
  logic                   park_load;
  logic                   park_pop;

  // Each fresh snoop carries a tag {late, epoch}. Late marks a snoop sampled
  // while the request at the decide stage had priority, and the epoch names
  // that request.
  logic [1:0]             port_tag;
  logic [1:0]             queue_tag;
  logic [1:0]             load_tag;

  function automatic logic late_now(input logic [1:0] tag, input logic epoch);
    late_now = tag[1] && (tag[0] == epoch);
  endfunction

  logic                   queue_push;
  logic                   queue_pop;
  logic [SNP_FIELDS-1:0]  queue_head;
  logic                   queue_valid;

  // The advertised credits bound the queue, so its fill level is not needed.
  // verilator lint_off UNUSEDSIGNAL
  logic                   queue_full;
  logic [3:0]             queue_count;
  // verilator lint_on UNUSEDSIGNAL

  logic [SLOTS-1:0]      slot_valid;
  logic                   slot_free_found;
  logic [SLOTS-1:0]       slot_free_grant;
  logic [1:0]             slot_free_index;

  logic                   issue;
  logic                   issue_load;
  logic                   issue_take;
  logic                   replay_offer;
  logic                   replay_take;
  logic [SNOOP_BITS-1:0]  replay_entry;
  logic [1:0]             replay_op;
  logic [LINE_BITS-1:0]   replay_addr;

  cxlha_pick_first #(.WIDTH(SLOTS)) u_slot_free (
    .request (~slot_valid),
    .found   (slot_free_found),
    .grant   (slot_free_grant),
    .index   (slot_free_index)
  );

  assign lookup_valid      = issue_valid && slot_free_found && (issue_replay || fresh_gate);
  assign fresh_offer       = issue_valid && !issue_replay && slot_free_found && fresh_gate;
  assign lookup_op         = OP_LOOKUP;
  assign lookup_state      = SF_I;
  assign lookup_addr       = issue_addr;
  assign lookup_id         = {5'd0, slot_free_index};
  assign issue             = lookup_valid && lookup_ready;

  // Replays go first, then a parked snoop, then the queue, then the port. A
  // fresh snoop that cannot issue is parked for a replay, because the replay
  // may be what frees the entry or the cap that the fresh snoop waits for.
  assign issue_load  = !issue_valid || issue;
  assign park_load   = replay_offer && issue_valid && !issue_replay && !issue;
  assign replay_take = replay_offer && (issue_load || park_load);
  assign issue_take  = issue_load || replay_take;
  assign park_pop    = issue_load && !replay_take && park_valid;
  assign queue_pop   = issue_load && !replay_take && !park_valid && queue_valid;
  assign queue_push  = fab_snp_valid && !(issue_load && !replay_take && !park_valid && !queue_valid);

  assign port_tag  = {request_priority, request_epoch};
  assign queue_tag = queue_head[SNP_FIELDS-1 -: 2];
  assign load_tag  = park_valid ? park_tag : (queue_valid ? queue_tag : port_tag);

  assign snp_slot_free = issue && !issue_replay;

  cxlha_fifo #(
    .WIDTH      (SNP_FIELDS),
    .DEPTH      (FAB_SNP_CREDITS),
    .SLOT_GATES (1'b1)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (queue_push),
    .push_data   ({port_tag, fab_snp_opcode, fab_snp_addr, fab_snp_htag}),
    .pop         (queue_pop),
    .pop_data    (queue_head),
    .valid       (queue_valid),
    .full        (queue_full),
    .count       (queue_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid  <= 1'b0;
      issue_replay <= 1'b0;
    end else if (issue_take) begin
      issue_valid  <= replay_take || park_valid || queue_valid || fab_snp_valid;
      issue_replay <= replay_take;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_take) begin
      if (replay_take) begin
        issue_entry       <= replay_entry;
        issue_op          <= replay_op;
        issue_addr        <= replay_addr;
        snoop_search_addr <= replay_addr;
        issue_tag         <= 2'b00;
      end else if (park_valid) begin
        issue_op          <= park_op;
        issue_addr        <= park_addr;
        snoop_search_addr <= park_addr;
        issue_htag        <= park_htag;
        issue_tag         <= park_tag;
      end else if (queue_valid) begin
        {issue_tag, issue_op, issue_addr, issue_htag} <= queue_head;
        snoop_search_addr                             <= queue_head[HTAG_BITS +: LINE_BITS];
      end else begin
        issue_op          <= fab_snp_opcode;
        issue_addr        <= fab_snp_addr;
        snoop_search_addr <= fab_snp_addr;
        issue_htag        <= fab_snp_htag;
        issue_tag         <= port_tag;
      end
    end
  end

  // park register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else if (park_load) begin
      park_valid <= 1'b1;
    end else if (park_pop) begin
      park_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (park_load) begin
      park_op   <= issue_op;
      park_addr <= issue_addr;
      park_htag <= issue_htag;
      park_tag  <= issue_tag;
    end
  end

  // ---------------------------------------------------------------- priority hold
  // A late snoop of the priority request's line waits in the issue register
  // until that request has taken its entry. A late snoop just loaded waits one
  // cycle whatever its line, so that the address compare stays registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_hold <= 1'b0;
    end else if (issue_take) begin
      priority_hold <= request_priority && !replay_take && late_now(load_tag, request_epoch);
    end else begin
      priority_hold <= request_priority && issue_valid && !issue_replay && late_now(issue_tag, request_epoch) &&
                       (issue_addr == request_priority_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_snoop <= 1'b0;
    end else begin
      event_snoop <= fab_snp_valid;
    end
  end

  // ---------------------------------------------------------------- writers of snoop tracker rows
  logic [SNOOP_BITS-1:0]  host_entry;
  logic [SNOOP_BITS-1:0]  victim_entry;
  logic [SNOOP_BITS-1:0]  result_entry;
  logic [LINE_BITS-1:0]   host_write_addr;
  logic [M-1:0]           host_write_onehot;
  logic [M-1:0]           victim_write_onehot;

  // ---------------------------------------------------------------- CAM searches
  // Snoop port: against the issue register, including rows written this cycle.
  logic [M-1:0]           snoop_match;
  logic [M-1:0]           search_match;
  logic [M-1:0]           request_match;
  logic                   request_now;
  logic [M-1:0]           victim_match;
  logic [M-1:0]           victim_match_held;
  logic [SLOTS-1:0][LINE_BITS-1:0] slot_addr;
  logic                   issue_victim_match;

  for (genvar j = 0; j < M; j++) begin : g_search
    assign snoop_match[j]   = busy[j] && (cam[j] == issue_addr) && !free_now[j] &&
                              !(issue_replay && issue_entry == SNOOP_BITS'(j));
    assign request_match[j] = busy[j] && (cam[j] == request_search_addr);
    assign victim_match[j]  = device_owned[j] && (cam[j] == alloc_res_victim_addr);
  end

  assign issue_victim_match = victim_alloc && (alloc_res_victim_addr == issue_addr);

  // A snoop that enters the issue register now is ordered ahead of the
  // request searched now, which commits in the next cycle at the earliest.
  // Each source is compared on its own, and the issue load picks last.
  logic                   replay_search_match;
  logic                   queue_search_match;
  logic                   port_search_match;
  logic                   park_search_match;
  logic                   entering_match;

  // A priority request's search leaves out the late snoops that the priority
  // hold keeps from issuing until the request has taken its entry.
  logic                   issue_counted;
  logic                   park_counted;
  logic                   queue_counted;
  logic                   port_counted;

  assign issue_counted = !(request_search_priority && !issue_replay && late_now(issue_tag, request_epoch));
  assign park_counted  = !(request_search_priority && late_now(park_tag, request_epoch));
  assign queue_counted = !(request_search_priority && late_now(queue_tag, request_epoch));
  assign port_counted  = !request_search_priority;

  assign replay_search_match = (replay_addr == request_search_addr);
  assign queue_search_match  = (queue_head[HTAG_BITS +: LINE_BITS] == request_search_addr) && queue_counted;
  assign port_search_match   = fab_snp_valid && (fab_snp_addr == request_search_addr) && port_counted;
  assign park_search_match   = park_valid && (park_addr == request_search_addr) && park_counted;

  always_comb begin
    if (replay_offer) begin
      entering_match = replay_search_match;
    end else if (park_valid) begin
      entering_match = 1'b0;
    end else if (queue_valid) begin
      entering_match = queue_search_match;
    end else begin
      entering_match = port_search_match;
    end
  end

  assign request_now = (|request_match) ||
                       (issue_valid && issue_addr == request_search_addr && issue_counted) ||
                       park_search_match ||
                       (issue_load && entering_match) ||
                       (victim_alloc && alloc_res_victim_addr == request_search_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_match               <= '0;
      victim_match_held         <= '0;
      request_snoop_conflict <= 1'b0;
    end else begin
      search_match               <= snoop_match | ({M{issue_victim_match}} & victim_write_onehot);
      victim_match_held         <= victim_match;
      request_snoop_conflict <= request_now;
    end
  end

  // ---------------------------------------------------------------- lookup slots
  logic [SLOTS-1:0]       slot_new;
  logic [SLOTS-1:0]       slot_replay;
  logic [SLOTS-1:0][SNOOP_BITS-1:0] slot_entry;
  logic [SLOTS-1:0][HTAG_BITS-1:0] slot_htag;
  logic [SLOTS-1:0]       slot_hold;
  logic [SLOTS-1:0]       slot_held;
  logic [SLOTS-1:0]       slot_cross;
  logic [SLOTS-1:0][5:0]  slot_cross_index;
  logic [SLOTS-1:0]       slot_cross_next;
  logic [SLOTS-1:0][5:0]  slot_hold_index;
  logic [SLOTS-1:0][M-1:0] slot_conflict;
  logic [SLOTS-1:0][M-1:0] slot_conflict_base;
  logic [SLOTS-1:0]       slot_conflict_any;
  logic [SLOTS-1:0]       slot_victim_match;
  logic [SLOTS-1:0][M-1:0] slot_conflict_next;
  logic [SLOTS-1:0]       slot_hold_next;

  logic                   result;
  logic [1:0]             result_slot;

  assign result      = lookup_res_valid && slot_valid[lookup_res_id[1:0]];
  assign result_slot = lookup_res_id[1:0];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_next
    logic host_writer_match;

    assign host_writer_match     = host_alloc && (slot_addr[s] == host_write_addr);
    assign slot_victim_match[s]  = victim_alloc && (slot_addr[s] == alloc_res_victim_addr);
    assign slot_conflict_base[s] = (slot_new[s] ? search_match : slot_conflict[s]) & ~free_now;
    assign slot_conflict_any[s]  = |slot_conflict_base[s];
    assign slot_conflict_next[s] = slot_conflict_base[s] |
                                   ({M{slot_victim_match[s]}} & victim_write_onehot) |
                                   ({M{host_writer_match}} & host_write_onehot);

    // A crossed read that retires during the lookup has its grant in the filter.
    always_comb begin
      if (slot_new[s]) begin
        slot_cross_next[s] = snoop_read_match && !(retire_valid && retire_index == snoop_read_index);
      end else begin
        slot_cross_next[s] = slot_cross[s] && !(retire_valid && retire_index == slot_cross_index[s]);
      end
    end

    always_comb begin
      if (slot_new[s]) begin
        slot_hold_next[s] = snoop_hold_valid && !(retire_valid && retire_index == snoop_hold_index);
      end else begin
        slot_hold_next[s] = slot_hold[s] && !(retire_valid && retire_index == slot_hold_index[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_new   <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && slot_free_grant[s]) begin
          slot_valid[s] <= 1'b1;
          slot_new[s]   <= 1'b1;
        end else begin
          slot_new[s] <= 1'b0;
          if (result && result_slot == 2'(s)) begin
            slot_valid[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (issue && slot_free_grant[s]) begin
        slot_replay[s] <= issue_replay;
        slot_entry[s]  <= issue_replay ? issue_entry : host_entry;
        slot_htag[s]   <= issue_htag;
        slot_addr[s]   <= issue_addr;
      end
      slot_conflict[s] <= slot_conflict_next[s];
      slot_hold[s]     <= slot_hold_next[s];
      if (slot_new[s]) begin
        slot_hold_index[s]  <= snoop_hold_index;
        slot_held[s]        <= snoop_hold_valid;
        slot_cross_index[s] <= snoop_read_index;
      end
      slot_cross[s] <= slot_cross_next[s];
    end
  end


  // ---------------------------------------------------------------- lookup result
  // In the result cycle only the RspI of an uncontended miss is decided. Every
  // other result writes its entry in a check state and settles one cycle later
  // from registered conflicts, which keeps the filter result off the deep paths.
  logic                   result_conflict_any;
  logic                   result_hold;
  logic                   result_hit;
  logic                   result_fresh;
  logic                   direct_miss;
  logic                   service_read;
  logic                   work_response;
  logic                   response_turn;

  assign result_conflict_any = slot_conflict_any[result_slot] || slot_victim_match[result_slot];
  assign result_hold         = slot_hold_next[result_slot];
  assign result_hit          = lookup_res_hit && (lookup_res_state != SF_I);
  assign result_fresh        = result && !slot_replay[result_slot];

  // A snoop that was held looked up the filter before the grant, so its result
  // is stale and it looks up again. A response in the service read or work
  // stage goes to fab_srsp ahead of a miss, which is then answered through
  // the service pipeline, so that misses at a steady rate cannot hold a
  // response back.
  assign direct_miss = result_fresh && !result_conflict_any && !result_hold && !slot_held[result_slot] &&
                       !result_hit && fab_srsp_credit && !service_read && !work_response && !response_turn;
  assign host_alloc  = issue && !issue_replay;

  logic                   settle_valid;
  logic [SNOOP_BITS-1:0]  settle_entry;
  logic [M-1:0]           settle_conflict;
  logic                   settle_hold;
  logic [5:0]             settle_hold_index;
  logic                   settle_hit;
  logic                   settle_held;
  logic                   settle_cross;
  logic [5:0]             settle_cross_index;
  logic [LINE_BITS-1:0]   settle_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= 1'b0;
    end else begin
      settle_valid <= result && !direct_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      settle_entry      <= result_entry;
      settle_conflict   <= slot_conflict_base[result_slot] |
                           ({M{slot_victim_match[result_slot]}} & victim_write_onehot);
      settle_hold       <= result_hold;
      settle_hold_index <= slot_hold_index[result_slot];
      settle_hit        <= result_hit;
      settle_held       <= slot_held[result_slot];
      settle_cross       <= slot_cross_next[result_slot];
      settle_cross_index <= slot_cross_index[result_slot];
      settle_addr       <= slot_addr[result_slot];
    end
  end

  // conflicts still standing at the settle, with a victim written now
  logic [M-1:0]           settle_wait;
  logic                   settle_wait_found;
  logic [SNOOP_BITS-1:0]  settle_wait_index;
  logic                   settle_victim;
  logic                   settle_snoop;
  logic                   settle_tracker;
  logic [2:0]             settle_state;

  // verilator lint_off UNUSEDSIGNAL
  logic [M-1:0]           settle_wait_grant;
  // verilator lint_on UNUSEDSIGNAL

  assign settle_wait = settle_conflict & busy & ~free_now;

  cxlha_pick_first #(.WIDTH(M)) u_settle_wait (
    .request (settle_wait),
    .found   (settle_wait_found),
    .grant   (settle_wait_grant),
    .index   (settle_wait_index)
  );

  assign settle_victim  = victim_alloc && (alloc_res_victim_addr == settle_addr);
  assign settle_snoop   = settle_wait_found || settle_victim;
  assign settle_tracker = settle_hold && !(retire_valid && retire_index == settle_hold_index);

  always_comb begin
    if (settle_snoop || settle_tracker) begin
      settle_state = ST_WAIT;
    end else if (settle_held) begin
      settle_state = ST_REPLAY;
    end else if (settle_hit) begin
      settle_state = ST_SEND;
    end else begin
      settle_state = ST_ANSWERED;
    end
  end

  // ---------------------------------------------------------------- entry choice
  logic [M-1:0]           free_vector;
  logic [M-1:0]           free_reversed;
  logic [M-1:0]           host_entry_grant;

  // The entry counts guarantee a free row for every writer.
  // verilator lint_off UNUSEDSIGNAL
  logic                   host_entry_found;
  logic                   victim_entry_found;
  logic [M-1:0]           victim_entry_grant;
  // verilator lint_on UNUSEDSIGNAL
  logic [SNOOP_BITS-1:0]  victim_entry_reversed;

  assign free_vector = ~busy;

  for (genvar j = 0; j < M; j++) begin : g_reverse
    assign free_reversed[j] = !busy[M-1-j];
  end

  cxlha_pick_first #(.WIDTH(M)) u_host_entry (
    .request (free_vector),
    .found   (host_entry_found),
    .grant   (host_entry_grant),
    .index   (host_entry)
  );

  cxlha_pick_first #(.WIDTH(M)) u_victim_entry (
    .request (free_reversed),
    .found   (victim_entry_found),
    .grant   (victim_entry_grant),
    .index   (victim_entry_reversed)
  );

  // A victim result is always valid and never a retry, so its flag alone
  // marks the write and stays off the filter's result merge.
  assign victim_entry    = SNOOP_BITS'(M - 1) - victim_entry_reversed;
  assign victim_alloc    = alloc_res_victim_valid;
  assign host_write_addr = issue_addr;
  assign result_entry    = slot_entry[result_slot];

  for (genvar j = 0; j < M; j++) begin : g_write_onehot
    assign host_write_onehot[j]   = host_alloc && host_entry_grant[j];
    assign victim_write_onehot[j] = victim_alloc && (victim_entry == SNOOP_BITS'(j));
  end

  // CAM rows, one clock gate each
  for (genvar j = 0; j < M; j++) begin : g_cam
    logic cam_clk;
    logic cam_load;

    assign cam_load = host_write_onehot[j] || victim_write_onehot[j];

    cxlha_clock_gate u_gate (
      .clk         (clk),
      .enable      (cam_load),
      .test_enable (test_enable),
      .gated_clk   (cam_clk)
    );

    logic [LINE_BITS-1:0] row_addr;
    logic [1:0]           row_op;
    logic [5:0]           row_owner;

    always_ff @(posedge cam_clk) begin
      if (victim_write_onehot[j]) begin
        row_addr  <= alloc_res_victim_addr;
        row_op    <= FAB_SNPINV;
        row_owner <= alloc_res_id[5:0];
      end else begin
        row_addr  <= host_write_addr;
        row_op    <= issue_op;
        row_owner <= '0;
      end
    end

    assign cam[j]   = row_addr;
    assign op[j]    = row_op;
    assign owner[j] = row_owner;
  end

  // ---------------------------------------------------------------- payload macro
  // Row: host tag and snoop opcode of a host snoop.
  logic                   payload_ce;
  logic                   payload_we;
  logic [4:0]             payload_row;
  logic [27:0]            payload_wdata;
  // Bits 15:0 of a row are spare and the opcode is kept in flops as well.
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]            payload_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic                   service_read_ok;

  logic                   read_valid;
  logic                   read_for_data;
  logic [SNOOP_BITS-1:0]  read_index;
  logic [LINE_BITS-1:0]   read_line;
  logic [1:0]             read_job;

  // A new host snoop's row is written one cycle after it takes its entry, from
  // a register, so that the macro port and its readers see no filter ready.
  logic                   payload_write;
  logic [SNOOP_BITS-1:0]  payload_write_row;
  logic [HTAG_BITS-1:0]   payload_write_htag;
  logic [1:0]             payload_write_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_write <= 1'b0;
    end else begin
      payload_write <= host_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (host_alloc) begin
      payload_write_row  <= host_entry;
      payload_write_htag <= issue_htag;
      payload_write_op   <= issue_op;
    end
  end

  assign htag_read_grant = htag_read_valid && !payload_write;
  assign service_read    = read_valid && !read_for_data && (read_job == JOB_RESPONSE);
  assign service_read_ok = service_read && !payload_write && !htag_read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_wanted <= 1'b0;
    end else begin
      payload_wanted <= (service_read && payload_write) || (payload_wanted && !service_read_ok);
    end
  end

  assign payload_we    = payload_write;
  assign payload_ce    = payload_write || htag_read_valid || service_read;
  assign payload_wdata = {payload_write_htag, payload_write_op, 16'd0};

  always_comb begin
    if (payload_write) begin
      payload_row = payload_write_row;
    end else if (htag_read_valid) begin
      payload_row = htag_read_index;
    end else begin
      payload_row = read_index;
    end
  end

  cxlha_sram_64x28 u_payload (
    .clk   (clk),
    .ce    (payload_ce),
    .we    (payload_we),
    .addr  ({1'b0, payload_row}),
    .wdata (payload_wdata),
    .rdata (payload_rdata)
  );

  assign htag_read_data = payload_rdata[27:18];

  // ---------------------------------------------------------------- service pipeline
  logic [M-1:0]           service_request;
  logic [M-1:0]           in_service;
  logic                   service_found;
  logic [SNOOP_BITS-1:0]  service_pick;

  logic                   work_valid;
  logic [SNOOP_BITS-1:0]  work_index;
  logic [1:0]             work_job;
  logic                   work_host;
  logic [1:0]             work_op;
  logic [LINE_BITS-1:0]   work_addr;
  logic [2:0]             work_response_op;
  logic [1:0]             work_update_to;
  logic                   work_update_pend;
  logic [SNOOP_BITS-1:0]  response_turn_index;

  for (genvar j = 0; j < M; j++) begin : g_jobs
    assign in_service[j] = (read_valid && read_index == SNOOP_BITS'(j)) || (work_valid && work_index == SNOOP_BITS'(j));

    assign service_request[j] = busy[j] && !in_service[j] && !free_now[j] &&
                                (in_state_replay[j] ||
                                 (in_state_send[j] && h2d_req_credit) ||
                                 (response_pend[j] && fab_srsp_credit && !(update_pend[j] && crossed[j]) &&
                                  !(response_turn && response_turn_index != SNOOP_BITS'(j))));
  end

  cxlha_pick_round #(.WIDTH(M)) u_service_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (service_request),
    .advance (!data_read_valid),
    .found   (service_found),
    .index   (service_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 1'b0;
      read_for_data <= 1'b0;
      read_index   <= '0;
    end else begin
      read_valid   <= service_found || data_read_valid;
      read_for_data <= data_read_valid;
      read_index   <= data_read_valid ? data_read_index : service_pick;
    end
  end

  always_comb begin
    if (in_state_replay[read_index]) begin
      read_job = JOB_REPLAY;
    end else if (in_state_send[read_index]) begin
      read_job = JOB_SEND;
    end else begin
      read_job = JOB_RESPONSE;
    end
  end

  // A response whose update the filter refuses stays in the work stage and
  // offers the update again every cycle, since the bank arbiter favours a
  // port only in the cycle after refusing it. The host tag read from the
  // payload macro is kept for the stay.
  logic                   response_stall;
  logic                   response_stalled;
  logic [HTAG_BITS-1:0]   work_htag;
  logic [HTAG_BITS-1:0]   work_htag_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      work_valid       <= 1'b0;
      response_stalled <= 1'b0;
    end else begin
      work_valid       <= response_stall || (read_valid && !read_for_data && (!service_read || service_read_ok));
      response_stalled <= response_stall;
    end
  end

  assign work_htag = response_stalled ? work_htag_held : payload_rdata[27:18];

  always_ff @(posedge clk) begin
    work_htag_held <= work_htag;
  end

  always_ff @(posedge clk) begin
    if (read_valid && !response_stall) begin
      work_index       <= read_index;
      work_job         <= read_job;
      work_host        <= host[read_index];
      work_op          <= op[read_index];
      work_addr        <= read_line;
      work_response_op <= response_op[read_index];
      work_update_to   <= update_to[read_index];
      work_update_pend <= update_pend[read_index];
    end
  end

  logic work_replay;
  logic work_send;

  assign work_replay   = work_valid && (work_job == JOB_REPLAY);
  assign work_send     = work_valid && (work_job == JOB_SEND);
  assign work_response = work_valid && (work_job == JOB_RESPONSE);

  assign replay_offer = work_replay;
  assign replay_entry = work_index;
  assign replay_op    = work_op;
  assign replay_addr  = work_addr;

  // ---------------------------------------------------------------- h2d_req output
  logic send_done;

  assign send_done = work_send && h2d_req_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h2d_req_valid   <= 1'b0;
      event_snoop_hit <= 1'b0;
      event_backsnoop <= 1'b0;
    end else begin
      h2d_req_valid   <= send_done;
      event_snoop_hit <= send_done && work_host;
      event_backsnoop <= send_done && !work_host;
    end
  end

  always_ff @(posedge clk) begin
    if (send_done) begin
      h2d_req_opcode <= {1'b0, work_op};
      h2d_req_addr   <= work_addr;
      h2d_req_uqid   <= UQID_SNOOP_BASE | ID_BITS'(work_index);
    end
  end

  // ---------------------------------------------------------------- fab_srsp output
  // The way update goes to the filter with the response, and the response
  // leaves only in a cycle in which the filter takes the update. A lookup that
  // follows the fab_srsp then reads the updated way.
  logic response_done;

  assign response_done  = work_response && fab_srsp_credit && (!work_update_pend || update_ready);
  assign response_stall = work_response && fab_srsp_credit && work_update_pend && !update_ready;

  // A response that reaches the work stage without a fab_srsp credit marks
  // its entry. Until that response leaves, misses are answered through the
  // service pipeline and no other response is picked, so the next credit is
  // its own. The mark is a flop, so the lookup result path sees no new input.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_turn <= 1'b0;
    end else if (!response_turn && work_response && !fab_srsp_credit) begin
      response_turn <= 1'b1;
    end else if (response_done && work_index == response_turn_index) begin
      response_turn <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!response_turn) begin
      response_turn_index <= work_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_srsp_valid <= 1'b0;
    end else begin
      fab_srsp_valid <= direct_miss || response_done;
    end
  end

  always_ff @(posedge clk) begin
    if (direct_miss) begin
      fab_srsp_opcode <= FAB_RSPI;
      fab_srsp_htag   <= slot_htag[result_slot];
    end else if (response_done) begin
      fab_srsp_opcode <= work_response_op;
      fab_srsp_htag   <= work_htag;
    end
  end

  // ---------------------------------------------------------------- filter update
  logic update_done;

  assign update_valid = work_response && work_update_pend;
  assign update_state = work_update_to;
  assign update_addr  = work_addr;
  assign update_id    = {2'b10, work_index};
  assign update_done  = update_valid && update_ready;

  // ---------------------------------------------------------------- device responses
  logic                   response_in_valid;
  logic [4:0]             response_in_opcode;
  logic [ID_BITS-1:0]     response_in_uqid;
  logic [SNOOP_BITS-1:0]  response_entry;
  logic                   response_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_in_valid <= 1'b0;
    end else begin
      response_in_valid <= d2h_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (d2h_rsp_valid) begin
      response_in_opcode <= d2h_rsp_opcode;
      response_in_uqid   <= d2h_rsp_uqid;
    end
  end

  // A response that names no entry waiting for one is dropped.
  assign response_entry     = response_in_uqid[SNOOP_BITS-1:0];
  assign response_take      = response_in_valid && (response_in_uqid[ID_BITS-1:SNOOP_BITS] == 7'h02) &&
                         busy[response_entry] && in_state_sent[response_entry];
  assign rsp_slot_free = response_in_valid;

  // A read counts as granted for a crossing response only when its GO and data
  // were on the link before the response, so the flags are taken one cycle late.
  logic [TRACKER_DEPTH-1:0] read_granted_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_granted_before <= '0;
    end else begin
      read_granted_before <= read_granted;
    end
  end

  logic response_granted;

  assign response_granted = read_granted_before[dep_index[response_entry]];

  // ---------------------------------------------------------------- back-snoop of a read's own line
  // A read whose allocation missed may find its own line still being
  // back-snooped after another read took it as a victim. Its GO and data then
  // wait for that back-snoop, which reports to the read as a second owner.
  logic [M-1:0]           own_match;
  logic [M-1:0]           own_match_held;
  logic                   own_check;
  logic [5:0]             own_read;
  logic [M-1:0]           own_live;
  logic                   own_found;
  logic [SNOOP_BITS-1:0]  own_entry;
  logic [M-1:0]           second_valid;
  logic [M-1:0][5:0]      second_owner;

  // verilator lint_off UNUSEDSIGNAL
  logic [M-1:0]           own_grant;
  // verilator lint_on UNUSEDSIGNAL

  // The read's line is registered before the CAM search, as it comes from the
  // tracker's allocation table on the filter result. The search one cycle later
  // sees the same back-snoops, because a victim written meanwhile is never the
  // read's own line and host snoop entries do not count.
  logic                   own_line_valid;
  logic [LINE_BITS-1:0]   own_line;
  logic [5:0]             own_line_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_line_valid <= 1'b0;
    end else begin
      own_line_valid <= alloc_res_valid && !alloc_res_retry && !alloc_res_hit;
    end
  end

  always_ff @(posedge clk) begin
    own_line      <= alloc_line;
    own_line_read <= alloc_res_id[5:0];
  end

  for (genvar j = 0; j < M; j++) begin : g_own
    assign own_match[j] = busy[j] && !host[j] && !free_now[j] && (cam[j] == own_line);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_check      <= 1'b0;
      own_match_held <= '0;
      own_read       <= '0;
    end else begin
      own_check      <= own_line_valid;
      own_match_held <= own_match;
      own_read       <= own_line_read;
    end
  end

  assign own_live = own_match_held & busy & ~free_now;

  cxlha_pick_first #(.WIDTH(M)) u_own (
    .request (own_live),
    .found   (own_found),
    .grant   (own_grant),
    .index   (own_entry)
  );

  assign own_wait_valid = own_check && own_found;
  assign own_wait_index = own_read;
  assign own_done_valid = free_event_valid && second_valid[free_event_index];
  assign own_done_index = second_owner[free_event_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_valid <= '0;
    end else begin
      for (int j = 0; j < M; j++) begin
        if (victim_write_onehot[j] || host_write_onehot[j]) begin
          second_valid[j] <= 1'b0;
        end else if (own_wait_valid && own_entry == SNOOP_BITS'(j)) begin
          second_valid[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < M; j++) begin
      if (own_wait_valid && own_entry == SNOOP_BITS'(j)) begin
        second_owner[j] <= own_read;
      end
    end
  end

  // ---------------------------------------------------------------- back-snoop check
  logic [M-1:0]           check_match;
  logic                   check_found;

  // verilator lint_off UNUSEDSIGNAL
  logic [M-1:0]           check_grant;
  // verilator lint_on UNUSEDSIGNAL
  logic [SNOOP_BITS-1:0]  check_index;
  logic                   check_valid;
  logic [SNOOP_BITS-1:0]  check_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_entry <= '0;
    end else begin
      check_valid <= victim_alloc;
      check_entry <= victim_entry;
    end
  end

  assign check_match = victim_match_held & busy & ~free_now;

  cxlha_pick_first #(.WIDTH(M)) u_check (
    .request (check_match),
    .found   (check_found),
    .grant   (check_grant),
    .index   (check_index)
  );

  // ---------------------------------------------------------------- free pick
  logic [M-1:0]           free_ready;
  logic                   free_found;

  // verilator lint_off UNUSEDSIGNAL
  logic [M-1:0]           free_grant;
  // verilator lint_on UNUSEDSIGNAL
  logic [SNOOP_BITS-1:0]  free_pick;

  for (genvar j = 0; j < M; j++) begin : g_free_ready
    assign free_ready[j] = busy[j] && in_state_answered[j] && !free_now[j] &&
                           !response_pend[j] && !update_pend[j] &&
                           !(data_expected[j] && !data_got[j]);
  end

  cxlha_pick_first #(.WIDTH(M)) u_free_pick (
    .request (free_ready),
    .found   (free_found),
    .grant   (free_grant),
    .index   (free_pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_event_valid <= 1'b0;
      free_event_index <= '0;
    end else begin
      free_event_valid <= free_found;
      free_event_index <= free_pick;
    end
  end

  // ---------------------------------------------------------------- entry updates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= '0;
      host          <= '0;
      crossed       <= '0;
      dep_tracker   <= '0;
      response_pend <= '0;
      update_pend   <= '0;
      data_expected <= '0;
      data_got      <= '0;
      for (int j = 0; j < M; j++) begin
        state[j] <= ST_ANSWERED;
      end
    end else begin
      for (int j = 0; j < M; j++) begin

        // new rows
        if (victim_write_onehot[j]) begin
          busy[j]          <= 1'b1;
          host[j]          <= 1'b0;
          crossed[j]       <= 1'b0;
          state[j]         <= ST_CHECK;
          response_pend[j] <= 1'b0;
          update_pend[j]   <= 1'b0;
          data_expected[j] <= 1'b0;
          data_got[j]      <= 1'b0;
        end else if (host_write_onehot[j]) begin
          busy[j]          <= 1'b1;
          host[j]          <= 1'b1;
          crossed[j]       <= 1'b0;
          state[j]         <= ST_LOOKUP;
          response_pend[j] <= 1'b0;
          update_pend[j]   <= 1'b0;
          data_expected[j] <= 1'b0;
          data_got[j]      <= 1'b0;
        end else if (free_now[j]) begin
          busy[j] <= 1'b0;
        end

        // A crossed read that retires has its grant in the filter.
        if (crossed[j] && retire_valid && retire_index == dep_index[j]) begin
          crossed[j] <= 1'b0;
        end

        // lookup result, settled one cycle later
        if (result && result_entry == SNOOP_BITS'(j)) begin
          state[j] <= direct_miss ? ST_ANSWERED : ST_CHECK;
        end
        if (settle_valid && settle_entry == SNOOP_BITS'(j)) begin
          state[j]         <= settle_state;
          dep_tracker[j]   <= !settle_snoop;
          response_pend[j] <= (settle_state == ST_ANSWERED);
          response_op[j]   <= FAB_RSPI;
          crossed[j]       <= settle_cross && (settle_state == ST_SEND) &&
                              !(retire_valid && retire_index == settle_cross_index);
          if (settle_wait_found) begin
            dep_index[j] <= {1'b0, settle_wait_index};
          end else if (settle_victim) begin
            dep_index[j] <= {1'b0, victim_entry};
          end else if (settle_tracker) begin
            dep_index[j] <= settle_hold_index;
          end else begin
            dep_index[j] <= settle_cross_index;
          end
        end

        // back-snoop waits behind a host snoop already at the device
        if (check_valid && check_entry == SNOOP_BITS'(j) && !host[j]) begin
          state[j]       <= check_found ? ST_WAIT : ST_SEND;
          dep_tracker[j] <= 1'b0;
          dep_index[j]   <= {1'b0, check_index};
        end

        // wake-up
        if (busy[j] && in_state_wait[j]) begin
          if (dep_tracker[j] && retire_valid && retire_index == dep_index[j]) begin
            state[j] <= ST_REPLAY;
          end
          if (!dep_tracker[j] && free_event_valid && free_event_index == dep_index[j][SNOOP_BITS-1:0]) begin
            state[j] <= host[j] ? ST_REPLAY : ST_SEND;
          end
        end

        // service work
        if (replay_take && work_index == SNOOP_BITS'(j)) begin
          state[j] <= ST_LOOKUP;
        end
        if (send_done && work_index == SNOOP_BITS'(j)) begin
          state[j] <= ST_SENT;
        end
        if (response_done && work_index == SNOOP_BITS'(j)) begin
          response_pend[j] <= 1'b0;
        end
        if (update_done && work_index == SNOOP_BITS'(j)) begin
          update_pend[j] <= 1'b0;
        end

        // device response and data
        if (response_take && response_entry == SNOOP_BITS'(j)) begin
          state[j]         <= ST_ANSWERED;
          response_pend[j] <= host[j];
          response_op[j]   <= fabric_response(response_in_opcode);
          data_expected[j] <= response_has_data(response_in_opcode);
          update_pend[j]   <= host[j] && (op[j] != FAB_SNPCUR) && (!crossed[j] || response_granted);
          update_to[j]     <= (op[j] == FAB_SNPDATA) ? SF_S : SF_I;
        end
        if (data_done_valid && data_done_index == SNOOP_BITS'(j)) begin
          data_got[j] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- data path views
  for (genvar j = 0; j < M; j++) begin : g_data_accept
    assign data_accept[j] = busy[j] && !data_got[j] &&
                            (in_state_sent[j] || (in_state_answered[j] && data_expected[j]));
  end

  assign entry_host     = host;
  // The write data path borrows the next cycle's CAM read for a back-snoop line.
  assign read_line         = cam[read_index];
  assign data_read_grant = data_read_valid;
  assign data_read_addr  = read_line;

endmodule
