// -----------------------------------------------------------------------------
// cxlha_ref.sv : transaction-level reference model and port checker
// -----------------------------------------------------------------------------

module cxlha_ref
  import cxlha_pkg::*;
  import cxlha_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hrst_n,
  input  longint               now,

  input  logic                 d2h_req_valid,
  input  logic [4:0]           d2h_req_opcode,
  input  logic [LINE_BITS-1:0] d2h_req_addr,
  input  logic [ID_BITS-1:0]   d2h_req_cqid,
  input  logic                 d2h_req_crd_rtn,
  input  logic                 d2h_rsp_valid,
  input  logic [4:0]           d2h_rsp_opcode,
  input  logic [ID_BITS-1:0]   d2h_rsp_uqid,
  input  logic                 d2h_rsp_crd_rtn,
  input  logic                 d2h_data_valid,
  input  logic [ID_BITS-1:0]   d2h_data_uqid,
  input  logic [DATA_BITS-1:0] d2h_data_data,
  input  logic                 d2h_data_poison,
  input  logic                 d2h_data_bogus,
  input  logic                 d2h_data_crd_rtn,

  input  logic                 h2d_req_valid,
  input  logic [2:0]           h2d_req_opcode,
  input  logic [LINE_BITS-1:0] h2d_req_addr,
  input  logic [ID_BITS-1:0]   h2d_req_uqid,
  input  logic                 h2d_req_crd_rtn,
  input  logic                 h2d_rsp_valid,
  input  logic [3:0]           h2d_rsp_opcode,
  input  logic [ID_BITS-1:0]   h2d_rsp_data,
  input  logic [ID_BITS-1:0]   h2d_rsp_cqid,
  input  logic                 h2d_rsp_crd_rtn,
  input  logic                 h2d_data_valid,
  input  logic [ID_BITS-1:0]   h2d_data_cqid,
  input  logic [DATA_BITS-1:0] h2d_data_data,
  input  logic                 h2d_data_poison,
  input  logic                 h2d_data_goerr,
  input  logic                 h2d_data_crd_rtn,

  input  logic                 fab_req_valid,
  input  logic [2:0]           fab_req_opcode,
  input  logic [LINE_BITS-1:0] fab_req_addr,
  input  logic [5:0]           fab_req_tag,
  input  logic [ID_BITS-1:0]   fab_req_cqid,
  input  logic                 fab_req_crd_rtn,
  input  logic                 fab_cmp_valid,
  input  logic [5:0]           fab_cmp_tag,
  input  logic [1:0]           fab_cmp_state,
  input  logic                 fab_cmp_error,
  input  logic                 fab_cmp_crd_rtn,
  input  logic                 fab_snp_valid,
  input  logic [1:0]           fab_snp_opcode,
  input  logic [LINE_BITS-1:0] fab_snp_addr,
  input  logic [HTAG_BITS-1:0] fab_snp_htag,
  input  logic                 fab_snp_crd_rtn,
  input  logic                 fab_srsp_valid,
  input  logic [2:0]           fab_srsp_opcode,
  input  logic [HTAG_BITS-1:0] fab_srsp_htag,
  input  logic                 fab_srsp_crd_rtn,
  input  logic                 fab_rdat_valid,
  input  logic [5:0]           fab_rdat_tag,
  input  logic [DATA_BITS-1:0] fab_rdat_data,
  input  logic                 fab_rdat_poison,
  input  logic                 fab_rdat_crd_rtn,
  input  logic                 fab_wdat_valid,
  input  logic                 fab_wdat_kind,
  input  logic [HTAG_BITS-1:0] fab_wdat_htag,
  input  logic [LINE_BITS-1:0] fab_wdat_addr,
  input  logic [DATA_BITS-1:0] fab_wdat_data,
  input  logic                 fab_wdat_poison,
  input  logic                 fab_wdat_crd_rtn,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  input  logic                 ahb_hreadyout,
  input  logic [31:0]          ahb_hrdata,
  input  logic                 ahb_hresp
);

  // ---------------------------------------------------------------- constants
  // Bench allowance for internal filter writes that no port shows: a way
  // update is taken as done this many cycles after the message that causes it.
  localparam int  UPDATE_SLACK   = 48;
  localparam int  RETIRE_SLACK   = 16;
  localparam int  WORLDS_MAX     = 64;
  localparam int  INIT_EDGES     = 258;

  localparam int  K_READ         = 0;
  localparam int  K_RDCURR       = 1;
  localparam int  K_CEVICT       = 2;
  localparam int  K_DEVICT       = 3;
  localparam int  K_CEVICTND     = 4;
  localparam int  K_UNSUP        = 5;

  localparam int  A_NONE         = 0;
  localparam int  A_UNDECIDED    = 1;
  localparam int  A_SEEN         = 2;
  localparam int  A_DONE         = 3;

  localparam int  UPDATE_GRANT   = 0;
  localparam int  UPDATE_SNOOP   = 1;

  localparam int  C_REQ          = 0;
  localparam int  C_SNOOP        = 1;
  localparam int  C_SNOOP_HIT    = 2;
  localparam int  C_BACKSNOOP    = 3;
  localparam int  C_WRITEBACK    = 4;
  localparam int  C_RETRY        = 5;
  localparam int  C_GOERR        = 6;

  // outbound channels: h2d_req, h2d_rsp, h2d_data, fab_req, fab_srsp, fab_wdat
  // inbound channels:  d2h_req, d2h_rsp, d2h_data, fab_cmp, fab_snp, fab_rdat
  localparam int ADVERTISED [6] = '{D2H_REQ_CREDITS, D2H_RSP_CREDITS, D2H_DATA_CREDITS,
                                    FAB_CMP_CREDITS, FAB_SNP_CREDITS, FAB_RDAT_CREDITS};

  // ---------------------------------------------------------------- types
  typedef struct {
    logic [29:0] tag   [4];
    logic [1:0]  state [4];
  } set_state_t;

  typedef struct {
    set_state_t  set;
    bit          victim;
    int          way;
    logic [1:0]  prior;
    logic [39:0] victim_line;
  } alloc_t;

  typedef struct {
    int          set;
    logic [29:0] tag;
    int          kind;
    logic [1:0]  state;
    longint      deadline;
    bit          optional;
  } way_update_t;

  typedef struct {
    int           kind;
    logic [4:0]   opcode;
    logic [39:0]  addr;
    logic [11:0]  cqid;
    longint       t_arrive;
    longint       t_first;
    int           prev;
    int           alloc;
    logic [3:0]   restore;
    bit           has_victim;
    int           victim_snoop;
    bit           fab_req_seen;
    longint       t_fab_req;
    int           tag;
    bit           cmp_seen;
    longint       t_cmp;
    logic [1:0]   grant;
    bit           error;
    bit           rdat_seen;
    logic [511:0] rdata;
    bit           rpoison;
    bit           go_seen;
    longint       t_go;
    bit           data_seen;
    longint       t_data;
    bit           pull_seen;
    int           uqid;
    bit           wdata_seen;
    bit           wbogus;
    logic [511:0] wdata;
    bit           wpoison;
    bit           wb_seen;
    longint       t_wb;
    bit           done;
    longint       t_done;
  } req_t;

  typedef struct {
    bit           host;
    logic [1:0]   opcode;
    logic [39:0]  addr;
    logic [9:0]   htag;
    longint       t_arrive;
    int           read_id;
    bit           can_hit;
    bit           can_miss;
    bit           decided;
    bit           fwd;
    longint       t_fwd;
    int           uqid;
    bit           rsp_seen;
    longint       t_rsp;
    logic [4:0]   rsp;
    bit           data_expected;
    bit           data_seen;
    longint       t_dseen;
    bit           dbogus;
    logic [511:0] data;
    bit           dpoison;
    bit           srsp_seen;
    longint       t_srsp;
    bit           out_seen;
    longint       t_out;
    bit           done;
    longint       t_done;
    bit           saw_reserved;
    bit           ambiguous;
    int           ambiguous_read;
  } snp_t;

  // ---------------------------------------------------------------- state
  req_t        reqs [$];
  snp_t        snps [$];
  int          req_by_cqid [int];
  int          req_by_tag [int];
  int          req_by_pull [int];
  int          open_reqs [$];
  int          last_req_of_line [logic [39:0]];
  int          snp_by_htag [int];
  int          snp_by_uqid [int];
  int          open_snps [$];
  int          last_host_of_line [logic [39:0]];
  int          last_back_of_line [logic [39:0]];

  set_state_t  worlds [int][$];
  way_update_t updates [$];
  int          undecided_set [int];
  int          undecided_bank [4];
  logic [3:0]  ptr_mask [4];
  longint      ptr_last_commit [4];

  int          out_credit [6];
  longint      in_returns [6];
  longint      in_transfers [6];
  longint      first_return [6];
  bit          first_returns_checked;

  int          low_samples;
  int          high_samples;
  int          last_low_run;
  longint      release_edge;

  // register model
  logic [1:0]  ctrl;
  logic [1:0]  ctrl_alt;
  bit          ctrl_uncertain;
  bit          cnt_en_lo;
  bit          cnt_en_hi;
  longint      cnt_lo [7];
  longint      cnt_hi [7];
  longint      cnt_off_last;
  longint      cnt_on_last;

  // watched line and read latency sums
  bit          watching;
  logic [39:0] watch_line;
  longint      stat_reads;
  longint      stat_queue;
  longint      stat_to_fab;
  longint      stat_fabric;
  longint      stat_to_go;
  longint      stat_hold;
  longint      stat_evictions;
  longint      stat_evict_queue;
  longint      stat_evict_hold;

  // statistics read by the tests
  int unsigned host_snoops_held_max;
  int unsigned entries_held_max;
  int unsigned last_miss_latency;
  int unsigned miss_latency_max;
  int unsigned snoop_holds;
  int unsigned notes_printed;
  bit          check_latency;
  int unsigned latency_checks;
  int unsigned exact_victims;

  // ---------------------------------------------------------------- reporting
  function automatic void report(string message);
    fail("model", message);
  endfunction

  function automatic void model_note(string message);
    if (notes_printed < 20) begin
      notes_printed++;
      note("model", message);
    end
  endfunction

  // ---------------------------------------------------------------- address helpers
  function automatic int set_of(logic [39:0] line);
    return int'(line[9:0]);
  endfunction

  function automatic int bank_of(logic [39:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic logic [29:0] tag_of(logic [39:0] line);
    return line[39:10];
  endfunction

  function automatic logic [39:0] line_of(logic [29:0] tag, int set);
    return {tag, set[9:0]};
  endfunction

  function automatic bit is_caching_read(logic [4:0] opcode);
    return opcode inside {D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA};
  endfunction

  function automatic logic [2:0] fab_opcode_of(logic [4:0] opcode);
    case (opcode)
      D2H_RDSHARED:    return FAB_RDSHARED;
      D2H_RDOWN:       return FAB_RDOWN;
      D2H_RDANY:       return FAB_RDANY;
      D2H_RDOWNNODATA: return FAB_RDOWNNODATA;
      default:         return FAB_RDCURR;
    endcase
  endfunction

  function automatic logic [3:0] go_state_of(logic [1:0] grant, bit error);
    if (error)
      return GO_STATE_ERR;
    case (grant)
      FAB_GRANT_I: return GO_STATE_I;
      FAB_GRANT_S: return GO_STATE_S;
      FAB_GRANT_E: return GO_STATE_E;
      default:     return GO_STATE_M;
    endcase
  endfunction

  function automatic logic [1:0] way_state_of(logic [1:0] grant, bit error);
    if (error || grant == FAB_GRANT_I)
      return SF_I;
    if (grant == FAB_GRANT_S)
      return SF_S;
    return SF_E;
  endfunction

  // Way states a failed read may leave: the state before its allocation, and
  // also I where the device cannot hold the line, after a hit on E or a
  // RdShared or RdAny, which a device sends only for a line it does not hold.
  function automatic logic [3:0] failed_states(int rid);
    logic [3:0] states;
    states = reqs[rid].restore;
    if (states == '0)
      states[SF_I] = 1'b1;
    if (states[SF_E])
      states[SF_I] = 1'b1;
    if (states[SF_S] && reqs[rid].opcode inside {D2H_RDSHARED, D2H_RDANY})
      states[SF_I] = 1'b1;
    return states;
  endfunction

  // Whether a snoop held behind the read may hit, or may miss, on its grant.
  function automatic bit grant_hits(int rid);
    logic [3:0] states;
    if (!reqs[rid].error)
      return way_state_of(reqs[rid].grant, reqs[rid].error) != SF_I;
    states = failed_states(rid);
    return states[SF_S] || states[SF_E];
  endfunction

  function automatic bit grant_misses(int rid);
    logic [3:0] states;
    if (!reqs[rid].error)
      return way_state_of(reqs[rid].grant, reqs[rid].error) == SF_I;
    states = failed_states(rid);
    return states[SF_I];
  endfunction

  function automatic logic [2:0] srsp_of(logic [4:0] rsp);
    case (rsp)
      D2H_RSPSHITSE: return FAB_RSPS;
      D2H_RSPVHITV:  return FAB_RSPV;
      D2H_RSPVFWDV:  return TB_FAB_RSPVFWDV;
      D2H_RSPSFWDM:  return FAB_RSPSFWDM;
      D2H_RSPIFWDM:  return FAB_RSPIFWDM;
      default:       return FAB_RSPI;
    endcase
  endfunction

  function automatic bit rsp_has_data(logic [4:0] rsp);
    return rsp inside {D2H_RSPIFWDM, D2H_RSPSFWDM, D2H_RSPVFWDV};
  endfunction

  function automatic string line_text(logic [39:0] line);
    return $sformatf("%h (set %0d)", line, set_of(line));
  endfunction

  // ---------------------------------------------------------------- filter worlds
  // The filter is kept as the set of states it may be in. Way writes that no
  // port shows directly are pending operations: each doubles the worlds of its
  // set until its deadline, and every allocation seen at the ports keeps only
  // the worlds that explain it.
  function automatic set_state_t empty_set_state();
    set_state_t s;
    for (int w = 0; w < 4; w++) begin
      s.tag[w]   = '0;
      s.state[w] = SF_I;
    end
    return s;
  endfunction

  function automatic bit same_set_state(set_state_t a, set_state_t b);
    for (int w = 0; w < 4; w++) begin
      if (a.state[w] != b.state[w])
        return 0;
      if (a.state[w] != SF_I && a.tag[w] != b.tag[w])
        return 0;
    end
    return 1;
  endfunction

  function automatic void ensure_set(int set);
    set_state_t fresh [$];
    if (!worlds.exists(set)) begin
      fresh.push_back(empty_set_state());
      worlds[set] = fresh;
    end
  endfunction

  // The worlds of a set as a copy: Verilator counts a read of an associative
  // array element as a side effect, so loops never index the array itself.
  function automatic void get_worlds(int set, ref set_state_t list [$]);
    ensure_set(set);
    list = worlds[set];
  endfunction

  function automatic void add_world(ref set_state_t list [$], input set_state_t s);
    foreach (list[i])
      if (same_set_state(list[i], s))
        return;
    list.push_back(s);
  endfunction

  function automatic int find_way(set_state_t s, logic [29:0] tag);
    for (int w = 0; w < 4; w++)
      if (s.state[w] != SF_I && s.tag[w] == tag)
        return w;
    return -1;
  endfunction

  function automatic set_state_t apply_update(set_state_t s, way_update_t update);
    int w;
    w = find_way(s, update.tag);
    if (w < 0)
      return s;
    if (update.kind == UPDATE_SNOOP && s.state[w] == SF_R)
      return s;
    s.state[w] = update.state;
    return s;
  endfunction

  function automatic void force_update(int index);
    way_update_t update;
    set_state_t  list [$];
    set_state_t  next [$];
    update = updates[index];
    if (!update.optional) begin
      get_worlds(update.set, list);
      foreach (list[i])
        add_world(next, apply_update(list[i], update));
      worlds[update.set] = next;
    end
    updates.delete(index);
  endfunction

  // Earlier way writes of a line land before a later allocation of it, since
  // the request waited for the entries that caused them.
  function automatic void force_line_updates(logic [39:0] line);
    for (int i = updates.size() - 1; i >= 0; i--)
      if (updates[i].set == set_of(line) && updates[i].tag == tag_of(line))
        force_update(i);
  endfunction

  // An optional update leaves both outcomes possible for good.
  function automatic void add_update(logic [39:0] line, int kind, logic [1:0] state, bit optional = 0,
                                     bit in_order = 1);
    way_update_t update;
    set_state_t  next [$];
    int          set;
    set = set_of(line);
    ensure_set(set);

    // Updates of one line land in the order of their causes.
    if (in_order)
      force_line_updates(line);

    update.set      = set;
    update.tag      = tag_of(line);
    update.kind     = kind;
    update.state    = state;
    update.deadline = now + UPDATE_SLACK;
    update.optional = optional;
    get_worlds(set, next);
    begin
      set_state_t list [$];
      list = next;
      foreach (list[i])
        add_world(next, apply_update(list[i], update));
    end
    worlds[set] = next;
    updates.push_back(update);

    while (next.size() > WORLDS_MAX) begin
      int oldest;
      oldest = -1;
      foreach (updates[i])
        if (updates[i].set == set && oldest < 0)
          oldest = i;
      if (oldest < 0)
        break;
      model_note($sformatf("set %0d holds too many possible states, an update is taken as done early", set));
      force_update(oldest);
      get_worlds(set, next);
    end
  endfunction

  function automatic void age_updates();
    for (int i = 0; i < updates.size(); i++)
      if (updates[i].deadline <= now && !(undecided_set.exists(updates[i].set) && undecided_set[updates[i].set] > 0)) begin
        force_update(i);
        i--;
      end
  endfunction

  function automatic bit all_worlds_reserved(logic [39:0] line);
    set_state_t list [$];
    get_worlds(set_of(line), list);
    foreach (list[i]) begin
      int w;
      w = find_way(list[i], tag_of(line));
      if (w < 0)
        return 0;
      if (list[i].state[w] != SF_R)
        return 0;
    end
    return 1;
  endfunction

  function automatic alloc_t alloc_in(set_state_t s, logic [39:0] line, int pointer, output bit retry);
    alloc_t      r;
    logic [29:0] tag;
    tag           = tag_of(line);
    r.set         = s;
    r.victim      = 0;
    r.victim_line = '0;
    r.prior      = SF_I;
    retry         = 0;
    r.way         = find_way(s, tag);
    if (r.way >= 0) begin
      r.prior           = s.state[r.way];
      r.set.state[r.way] = SF_R;
      return r;
    end
    for (int w = 0; w < 4; w++)
      if (s.state[w] == SF_I) begin
        r.way = w;
        r.set.tag[w]   = tag;
        r.set.state[w] = SF_R;
        return r;
      end
    for (int k = 0; k < 4; k++) begin
      int w;
      w = (pointer + k) % 4;
      if (s.state[w] == SF_S || s.state[w] == SF_E) begin
        r.way          = w;
        r.victim       = 1;
        r.victim_line  = line_of(s.tag[w], set_of(line));
        r.set.tag[w]   = tag;
        r.set.state[w] = SF_R;
        return r;
      end
    end
    retry = 1;
    return r;
  endfunction

  // The possible states of a set and its bank pointer, for failure messages.
  function automatic string describe_set(int set);
    set_state_t list [$];
    string      text;
    string      names [4] = '{"I", "S", "E", "R"};
    get_worlds(set, list);
    text = $sformatf("set %0d bank pointer mask %b, %0d possible states:", set, ptr_mask[set % 4], list.size());
    foreach (list[i]) begin
      text = {text, " ["};
      for (int w = 0; w < 4; w++)
        text = {text, $sformatf(" %s:%h", names[list[i].state[w]], line_of(list[i].tag[w], set))};
      text = {text, " ]"};
    end
    return text;
  endfunction

  function automatic logic [3:0] pointer_mask_for(int rid);
    int bank;
    bank = bank_of(reqs[rid].addr);
    if (undecided_bank[bank] > 1 || ptr_last_commit[bank] >= reqs[rid].t_arrive)
      return 4'hF;
    return ptr_mask[bank];
  endfunction

  // Counts the allocation outcomes that the worlds allow: mode 0 any,
  // 1 with the given victim, 2 without a victim. With commit set the worlds
  // are replaced by the outcomes kept.
  function automatic int allocation(int rid, int mode, logic [39:0] victim_line, bit commit,
                                    output int with_victim, output int without_victim);
    set_state_t list [$];
    set_state_t next [$];
    logic [3:0] mask;
    logic [3:0] next_mask;
    int         set;
    int         bank;
    int         kept;
    bit         exact;
    set  = set_of(reqs[rid].addr);
    bank = bank_of(reqs[rid].addr);
    force_line_updates(reqs[rid].addr);
    get_worlds(set, list);
    mask           = pointer_mask_for(rid);
    exact          = (mask != 4'hF) || (undecided_bank[bank] <= 1 && ptr_last_commit[bank] < reqs[rid].t_arrive);
    next_mask      = '0;
    kept           = 0;
    with_victim    = 0;
    without_victim = 0;
    foreach (list[i])
      for (int p = 0; p < 4; p++) begin
        alloc_t r;
        bit     retry;
        if (!mask[p])
          continue;
        r = alloc_in(list[i], reqs[rid].addr, p, retry);
        if (retry)
          continue;
        if (r.victim)
          with_victim++;
        else
          without_victim++;
        if (mode == 1 && !(r.victim && r.victim_line == victim_line))
          continue;
        if (mode == 2 && r.victim)
          continue;
        kept++;
        if (commit) begin
          add_world(next, r.set);
          if (r.victim)
            next_mask[(r.way + 1) % 4] = 1'b1;
          reqs[rid].restore[r.prior] = 1'b1;
        end
      end
    if (commit && kept > 0) begin
      worlds[set] = next;
      if (mode == 1) begin
        if (mask != 4'hF)
          exact_victims++;
        ptr_mask[bank]        = exact ? next_mask : 4'hF;
        ptr_last_commit[bank] = now;
      end
    end
    return kept;
  endfunction

  function automatic void close_alloc(int rid);
    int set;
    set = set_of(reqs[rid].addr);
    reqs[rid].alloc = A_DONE;
    if (undecided_set.exists(set))
      undecided_set[set]--;
    undecided_bank[bank_of(reqs[rid].addr)]--;
  endfunction

  // An allocation is seen at its fab_req: settle it now when no outcome has a victim.
  function automatic void alloc_seen(int rid);
    int with_victim;
    int without_victim;
    int kept;
    if (reqs[rid].alloc != A_UNDECIDED)
      return;
    kept = allocation(rid, 0, '0, 0, with_victim, without_victim);
    if (kept == 0) begin
      report($sformatf("%s %s allocated although no filter state allows it (all four ways reserved); %s",
                       d2h_req_name(reqs[rid].opcode), line_text(reqs[rid].addr), describe_set(set_of(reqs[rid].addr))));
      close_alloc(rid);
      return;
    end
    if (with_victim == 0) begin
      void'(allocation(rid, 0, '0, 1, with_victim, without_victim));
      close_alloc(rid);
    end else
      reqs[rid].alloc = A_SEEN;
  endfunction

  // ---------------------------------------------------------------- host snoop presence
  // Whether a snoop could see its line present or absent in the filter now.
  function automatic void sample_presence(int sid);
    set_state_t list [$];
    int         rid;
    get_worlds(set_of(snps[sid].addr), list);
    rid = -1;
    if (last_req_of_line.exists(snps[sid].addr))
      rid = last_req_of_line[snps[sid].addr];
    foreach (list[i]) begin
      int w;
      w = find_way(list[i], tag_of(snps[sid].addr));
      if (w >= 0 && list[i].state[w] == SF_R)
        snps[sid].saw_reserved = 1;
      if (w < 0)
        snps[sid].can_miss = 1;
      else if (list[i].state[w] != SF_R)
        snps[sid].can_hit = 1;
      else if (rid >= 0 && reqs[rid].kind == K_READ && reqs[rid].t_arrive == snps[sid].t_arrive)
        snps[sid].can_miss = 1;
      else
        snps[sid].can_hit = 1;
    end
  endfunction

  // A caching read of the line whose completion came no later than the snoop,
  // with GO and data not both sent: the snoop must wait in that entry.
  function automatic int holding_read(int sid);
    int rid;
    if (!last_req_of_line.exists(snps[sid].addr))
      return -1;
    rid = last_req_of_line[snps[sid].addr];
    while (rid >= 0) begin
      if (reqs[rid].kind == K_READ && reqs[rid].cmp_seen && reqs[rid].t_cmp <= snps[sid].t_arrive &&
          !(reqs[rid].done && reqs[rid].t_done < snps[sid].t_arrive))
        return rid;
      if (reqs[rid].t_arrive < snps[sid].t_arrive && reqs[rid].done && reqs[rid].t_done < snps[sid].t_arrive)
        return -1;
      rid = reqs[rid].prev;
    end
    return -1;
  endfunction

  // An eviction of the line that was still open when the snoop came and sent
  // its response before time t.
  function automatic int holding_eviction(int sid, longint t);
    int rid;
    if (!last_req_of_line.exists(snps[sid].addr))
      return -1;
    rid = last_req_of_line[snps[sid].addr];
    while (rid >= 0) begin
      if (reqs[rid].kind inside {K_CEVICT, K_DEVICT, K_CEVICTND} && reqs[rid].t_first >= 0 &&
          reqs[rid].t_first < t && !(reqs[rid].done && reqs[rid].t_done < snps[sid].t_arrive))
        return rid;
      rid = reqs[rid].prev;
    end
    return -1;
  endfunction

  function automatic int back_snoop_of_line(logic [39:0] line);
    if (!last_back_of_line.exists(line))
      return -1;
    return last_back_of_line[line];
  endfunction

  // ---------------------------------------------------------------- entry counts
  function automatic int host_snoops_held();
    int count;
    count = 0;
    foreach (open_snps[i])
      if (snps[open_snps[i]].host && snps[open_snps[i]].fwd && !snps[open_snps[i]].done)
        count++;
    return count;
  endfunction

  function automatic int snoop_entries_held();
    int count;
    count = 0;
    foreach (open_snps[i])
      if (snps[open_snps[i]].fwd && !snps[open_snps[i]].done)
        count++;
    return count;
  endfunction

  function automatic int tracker_low();
    int count;
    count = 0;
    foreach (open_reqs[i])
      if (reqs[open_reqs[i]].t_first >= 0 && !reqs[open_reqs[i]].done)
        count++;
    return count;
  endfunction

  function automatic int tracker_high();
    int count;
    count = 0;
    foreach (reqs[i])
      if (!reqs[i].done || reqs[i].t_done + RETIRE_SLACK >= now)
        count++;
    return count > TRACKER_DEPTH ? TRACKER_DEPTH : count;
  endfunction

  function automatic int snoop_high();
    int count;
    count = 0;
    foreach (snps[i])
      if (!snps[i].done || snps[i].t_done + RETIRE_SLACK >= now)
        count++;
    foreach (open_reqs[i])
      if (reqs[open_reqs[i]].alloc inside {A_UNDECIDED, A_SEEN})
        count++;
    return count > SNOOP_DEPTH ? SNOOP_DEPTH : count;
  endfunction

  // ---------------------------------------------------------------- counters
  function automatic void count_event(int counter, bit low_too);
    if (cnt_en_hi)
      cnt_hi[counter]++;
    if (low_too && cnt_en_lo)
      cnt_lo[counter]++;
  endfunction

  // Requests and host snoops are counted when they are taken, which lies
  // between their arrival and their first message.
  function automatic void count_taken(int counter, longint t_arrive);
    if (cnt_off_last < t_arrive && cnt_en_lo)
      cnt_lo[counter]++;
    if (cnt_on_last >= t_arrive || cnt_en_hi)
      cnt_hi[counter]++;
  endfunction

  function automatic longint not_yet_taken(int counter);
    longint count;
    count = 0;
    if (counter == C_REQ) begin
      foreach (open_reqs[i])
        if (reqs[open_reqs[i]].t_first < 0)
          count++;
    end else if (counter == C_SNOOP) begin
      foreach (open_snps[i])
        if (snps[open_snps[i]].host && !snps[open_snps[i]].decided)
          count++;
    end
    return count;
  endfunction

  // ---------------------------------------------------------------- watched line
  function automatic void watch(logic [39:0] line, string message);
    if (watching && line == watch_line)
      $display("WATCH cycle %0d %s", now, message);
  endfunction

  // ---------------------------------------------------------------- request completion
  function automatic void request_done(int rid);
    if (reqs[rid].done)
      return;
    reqs[rid].done   = 1;
    reqs[rid].t_done = now;
    foreach (open_reqs[i])
      if (open_reqs[i] == rid) begin
        open_reqs.delete(i);
        break;
      end
    if (req_by_cqid.exists(int'(reqs[rid].cqid)) && req_by_cqid[reqs[rid].cqid] == rid)
      req_by_cqid.delete(reqs[rid].cqid);
    // A failed read gives its way back the state it had before the
    // allocation, so a failed upgrade keeps the device's shared copy.
    if (reqs[rid].kind == K_READ && !reqs[rid].error)
      add_update(reqs[rid].addr, UPDATE_GRANT, way_state_of(reqs[rid].grant, reqs[rid].error));
    if (reqs[rid].kind == K_READ && reqs[rid].error) begin
      logic [3:0] states;
      logic [1:0] first;
      states = failed_states(rid);
      first  = states[SF_S] ? SF_S : states[SF_E] ? SF_E : SF_I;
      add_update(reqs[rid].addr, UPDATE_GRANT, first);
      for (int k = 0; k < 3; k++)
        if (states[k] && k != first)
          add_update(reqs[rid].addr, UPDATE_GRANT, 2'(k), 1);
    end
    if (reqs[rid].kind == K_READ) begin
      stat_reads++;
      stat_queue  += reqs[rid].t_first - reqs[rid].t_arrive;
      stat_to_fab += reqs[rid].t_fab_req - reqs[rid].t_arrive;
      stat_fabric += reqs[rid].t_cmp - reqs[rid].t_fab_req;
      stat_to_go  += reqs[rid].t_go - reqs[rid].t_cmp;
      stat_hold   += now - reqs[rid].t_first;
    end
    if (reqs[rid].kind inside {K_CEVICT, K_DEVICT, K_CEVICTND}) begin
      stat_evictions++;
      stat_evict_queue += reqs[rid].t_first - reqs[rid].t_arrive;
      stat_evict_hold  += now - reqs[rid].t_first;
    end
  endfunction

  function automatic void check_read_done(int rid);
    if (reqs[rid].kind == K_READ) begin
      if (reqs[rid].go_seen && (reqs[rid].data_seen || reqs[rid].opcode == D2H_RDOWNNODATA))
        request_done(rid);
    end else if (reqs[rid].kind == K_RDCURR) begin
      if (reqs[rid].cmp_seen && reqs[rid].data_seen)
        request_done(rid);
    end
  endfunction

  // The first message of a request: it has left the queue, so every request
  // ahead of it and every conflict that held it must be over.
  function automatic void first_output(int rid);
    int p;
    if (reqs[rid].t_first >= 0)
      return;
    reqs[rid].t_first = now;
    count_taken(C_REQ, reqs[rid].t_arrive);

    p = reqs[rid].prev;
    if (p >= 0 && !(reqs[p].done && reqs[p].t_done < now))
      report($sformatf("%s %s sent its first message before the earlier %s of the line finished",
                       d2h_req_name(reqs[rid].opcode), line_text(reqs[rid].addr), d2h_req_name(reqs[p].opcode)));

    if (blocked_by_snoop(rid, now))
      report($sformatf("%s %s sent its first message while a snoop of the line was outstanding",
                       d2h_req_name(reqs[rid].opcode), line_text(reqs[rid].addr)));

    foreach (open_reqs[i]) begin
      int q;
      q = open_reqs[i];
      if (q != rid && reqs[q].t_arrive < reqs[rid].t_arrive && reqs[q].t_first < 0 && request_blocked(q, now))
        report($sformatf("%s %s left the queue ahead of the waiting %s %s",
                         d2h_req_name(reqs[rid].opcode), line_text(reqs[rid].addr),
                         d2h_req_name(reqs[q].opcode), line_text(reqs[q].addr)));
    end
  endfunction

  function automatic bit snoop_over(int sid, longint t);
    return snps[sid].done && snps[sid].t_done < t;
  endfunction

  function automatic bit blocked_by_snoop(int rid, longint t);
    int sid;
    logic [39:0] line;
    line = reqs[rid].addr;
    // A snoop sampled with the request is first, hit or miss; an earlier one
    // surely in the snoop tracker is one already sent to the device.
    if (last_host_of_line.exists(line)) begin
      sid = last_host_of_line[line];
      if ((snps[sid].t_arrive == reqs[rid].t_arrive || (snps[sid].fwd && snps[sid].t_fwd <= reqs[rid].t_arrive)) &&
          !snoop_over(sid, t))
        return 1;
    end
    sid = back_snoop_of_line(line);
    if (sid >= 0 && snps[sid].fwd && snps[sid].t_fwd <= reqs[rid].t_arrive && !snoop_over(sid, t))
      return 1;
    return 0;
  endfunction

  function automatic bit request_blocked(int rid, longint t);
    int p;
    p = reqs[rid].prev;
    if (p >= 0 && !(reqs[p].done && reqs[p].t_done < t))
      return 1;
    return blocked_by_snoop(rid, t);
  endfunction

  // ---------------------------------------------------------------- snoop completion
  function automatic void snoop_done_check(int sid);
    bit data_over;
    if (snps[sid].done)
      return;
    data_over = !snps[sid].data_expected || (snps[sid].data_seen && snps[sid].dbogus) || snps[sid].out_seen;
    if (snps[sid].host) begin
      if (!(snps[sid].srsp_seen && data_over))
        return;
    end else begin
      if (!(snps[sid].rsp_seen && data_over))
        return;
    end
    snps[sid].done   = 1;
    snps[sid].t_done = now;
    if (snps[sid].fwd && snp_by_uqid.exists(snps[sid].uqid) && snp_by_uqid[snps[sid].uqid] == sid)
      snp_by_uqid.delete(snps[sid].uqid);
    if (snps[sid].host && snp_by_htag.exists(int'(snps[sid].htag)) && snp_by_htag[snps[sid].htag] == sid)
      snp_by_htag.delete(snps[sid].htag);
    foreach (open_snps[i])
      if (open_snps[i] == sid) begin
        open_snps.delete(i);
        break;
      end
  endfunction

  // ---------------------------------------------------------------- reset
  function automatic void clear_all();
    reqs.delete();
    snps.delete();
    req_by_cqid.delete();
    req_by_tag.delete();
    req_by_pull.delete();
    open_reqs.delete();
    last_req_of_line.delete();
    snp_by_htag.delete();
    snp_by_uqid.delete();
    open_snps.delete();
    last_host_of_line.delete();
    last_back_of_line.delete();
    worlds.delete();
    updates.delete();
    undecided_set.delete();
    for (int b = 0; b < 4; b++) begin
      undecided_bank[b]  = 0;
      ptr_mask[b]        = 4'b0001;
      ptr_last_commit[b] = -1;
    end
    for (int c = 0; c < 6; c++) begin
      out_credit[c]   = 0;
      in_returns[c]   = 0;
      in_transfers[c] = 0;
      first_return[c] = -1;
    end
    first_returns_checked = 0;
    for (int c = 0; c < 7; c++) begin
      cnt_lo[c] = 0;
      cnt_hi[c] = 0;
    end
    cnt_hi[C_RETRY] = 64'hFFFF_FFFF;
    ctrl           = 2'b11;
    ctrl_alt       = 2'b11;
    ctrl_uncertain = 0;
    cnt_en_lo      = 1;
    cnt_en_hi      = 1;
    cnt_off_last   = -1;
    cnt_on_last    = now;
  endfunction

  // ================================================================ outputs of the block
  function automatic void take_outbound(int channel, string name);
    if (out_credit[channel] <= 0)
      report($sformatf("%s transfer without a credit", name));
    else
      out_credit[channel]--;
  endfunction

  function automatic void check_inbound_return(int channel, string name);
    in_returns[channel]++;
    if (first_return[channel] < 0) begin
      first_return[channel] = now;
      if (now < release_edge + INIT_EDGES)
        report($sformatf("%s credit returned at edge %0d after the release, before the filter initialization ends",
                         name, now - release_edge));
    end
    if (in_returns[channel] > ADVERTISED[channel] + in_transfers[channel])
      report($sformatf("%s credit returned without a freed slot (%0d returned, %0d advertised, %0d received)",
                       name, in_returns[channel], ADVERTISED[channel], in_transfers[channel]));
  endfunction

  // ---------------------------------------------------------------- fab_req
  function automatic void see_fab_req();
    int rid;
    take_outbound(3, "fab_req");
    if (!req_by_cqid.exists(int'(fab_req_cqid))) begin
      report($sformatf("fab_req for cqid %h, which names no request", fab_req_cqid));
      return;
    end
    rid = req_by_cqid[fab_req_cqid];
    if (!(reqs[rid].kind inside {K_READ, K_RDCURR}) || reqs[rid].fab_req_seen) begin
      report($sformatf("fab_req for cqid %h (%s), which expects none", fab_req_cqid, d2h_req_name(reqs[rid].opcode)));
      return;
    end
    if (fab_req_addr != reqs[rid].addr || fab_req_opcode != fab_opcode_of(reqs[rid].opcode))
      report($sformatf("fab_req opcode %0d line %h for %s %h", fab_req_opcode, fab_req_addr,
                       d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
    if (fab_req_tag >= TRACKER_DEPTH)
      report($sformatf("fab_req tag %0d beyond the tracker", fab_req_tag));
    if (req_by_tag.exists(int'(fab_req_tag))) begin
      int holder;
      holder = req_by_tag[fab_req_tag];
      if (!reqs[holder].done)
        report($sformatf("fab_req tag %0d is still held by the read of %h", fab_req_tag, reqs[holder].addr));
    end
    if (req_by_pull.exists(int'(fab_req_tag))) begin
      int holder;
      holder = req_by_pull[fab_req_tag];
      if (!reqs[holder].done)
        report($sformatf("fab_req tag %0d is still held by the eviction of %h", fab_req_tag, reqs[holder].addr));
    end
    if (check_latency && now - reqs[rid].t_arrive > 6)
      report($sformatf("uncontended d2h_req to fab_req took %0d cycles", now - reqs[rid].t_arrive));
    if (check_latency)
      latency_checks++;

    watch(reqs[rid].addr, $sformatf("fab_req opcode %0d tag %0d", fab_req_opcode, fab_req_tag));
    reqs[rid].fab_req_seen = 1;
    reqs[rid].t_fab_req    = now;
    reqs[rid].tag          = fab_req_tag;
    req_by_tag[fab_req_tag] = rid;
    first_output(rid);
    if (reqs[rid].kind == K_READ)
      alloc_seen(rid);
  endfunction

  // ---------------------------------------------------------------- h2d_req
  function automatic void see_h2d_req();
    int host_sid;
    int read_id;
    int set;
    take_outbound(0, "h2d_req");
    watch(h2d_req_addr, $sformatf("h2d_req opcode %b uqid %h", h2d_req_opcode, h2d_req_uqid));
    if (h2d_req_uqid < UQID_SNOOP_BASE || h2d_req_uqid >= UQID_SNOOP_BASE + SNOOP_DEPTH)
      report($sformatf("h2d_req uqid %h outside 0x040 to 0x05F", h2d_req_uqid));
    if (snp_by_uqid.exists(int'(h2d_req_uqid))) begin
      int holder;
      holder = snp_by_uqid[h2d_req_uqid];
      report($sformatf("h2d_req uqid %h is still held by the snoop of %h", h2d_req_uqid, snps[holder].addr));
    end

    // a host snoop waiting for this line
    host_sid = -1;
    if (last_host_of_line.exists(h2d_req_addr)) begin
      int sid;
      sid = last_host_of_line[h2d_req_addr];
      if (!snps[sid].decided && snps[sid].opcode == h2d_req_opcode[1:0])
        host_sid = sid;
    end

    // a read whose allocation may have taken this line as its victim
    read_id = -1;
    set     = set_of(h2d_req_addr);
    if (h2d_req_opcode == H2D_SNPINV) begin
      foreach (open_reqs[i]) begin
        int rid;
        int with_victim;
        int without_victim;
        rid = open_reqs[i];
        if (set_of(reqs[rid].addr) == set && reqs[rid].alloc inside {A_UNDECIDED, A_SEEN}) begin
          int kept;
          kept = allocation(rid, 1, h2d_req_addr, 0, with_victim, without_victim);
          if (kept > 0 && (read_id < 0 || reqs[rid].t_arrive < reqs[read_id].t_arrive))
            read_id = rid;
        end
      end
    end

    if (host_sid >= 0 && read_id >= 0) begin
      model_note($sformatf("h2d_req SnpInv %h may be a host snoop or a back-snoop, taken as the earlier", h2d_req_addr));
      if (snps[host_sid].t_arrive > reqs[read_id].t_arrive)
        host_sid = -1;
    end

    if (host_sid >= 0 && read_id >= 0) begin
      forward_host_snoop(host_sid);
      snps[host_sid].ambiguous      = 1;
      snps[host_sid].ambiguous_read = read_id;
    end else if (host_sid >= 0)
      forward_host_snoop(host_sid);
    else if (read_id >= 0)
      issue_back_snoop(read_id);
    else
      report($sformatf("h2d_req opcode %b line %s answers no snoop and no victim; %s", h2d_req_opcode,
                       line_text(h2d_req_addr), describe_set(set_of(h2d_req_addr))));
  endfunction

  function automatic void forward_host_snoop(int sid);
    int rid;
    int back;
    sample_presence(sid);
    snps[sid].decided = 1;
    snps[sid].fwd     = 1;
    snps[sid].t_fwd   = now;
    snps[sid].uqid    = h2d_req_uqid;
    snp_by_uqid[h2d_req_uqid] = sid;
    undecided_set[set_of(snps[sid].addr)]--;
    count_event(C_SNOOP_HIT, 1);
    count_taken(C_SNOOP, snps[sid].t_arrive);

    if (!snps[sid].can_hit)
      report($sformatf("host snoop of %s sent to the device although the filter does not hold the line; %s",
                       line_text(snps[sid].addr), describe_set(set_of(snps[sid].addr))));

    rid = holding_read(sid);
    if (rid >= 0) begin
      snoop_holds++;
      if (!(reqs[rid].go_seen && reqs[rid].t_go < now &&
            (reqs[rid].opcode == D2H_RDOWNNODATA || (reqs[rid].data_seen && reqs[rid].t_data < now))))
        report($sformatf("host snoop of %s sent before the GO and data of the read whose completion came first",
                         line_text(snps[sid].addr)));
      else if (!grant_hits(rid))
        report($sformatf("host snoop of %s sent after a grant of I or a failed allocating read; it must miss",
                         line_text(snps[sid].addr)));
    end

    rid = holding_eviction(sid, now);
    if (rid >= 0)
      report($sformatf("host snoop of %s sent to the device although the %s of the line was in the tracker when it came; it must wait and miss",
                       line_text(snps[sid].addr), d2h_req_name(reqs[rid].opcode)));

    back = back_snoop_of_line(snps[sid].addr);
    if (back >= 0 && snps[back].fwd && (!snoop_over(back, now) || snps[back].t_fwd < snps[sid].t_arrive))
      report($sformatf("host snoop of %s sent although a back-snoop of the line was outstanding",
                       line_text(snps[sid].addr)));

    foreach (open_reqs[i]) begin
      int q;
      q = open_reqs[i];
      if (reqs[q].addr == snps[sid].addr && reqs[q].t_arrive == snps[sid].t_arrive && reqs[q].t_first >= 0)
        report($sformatf("request of %s sampled with the snoop went ahead of it", line_text(snps[sid].addr)));
    end

    if (host_snoops_held() > SNOOP_HOST_MAX)
      report($sformatf("%0d host snoops held in the snoop tracker", host_snoops_held()));
    if (snoop_entries_held() > SNOOP_DEPTH)
      report($sformatf("%0d snoop tracker entries held", snoop_entries_held()));
    if (host_snoops_held() > host_snoops_held_max)
      host_snoops_held_max = host_snoops_held();
    if (snoop_entries_held() > entries_held_max)
      entries_held_max = snoop_entries_held();
  endfunction

  function automatic void issue_back_snoop(int rid);
    snp_t entry;
    int   with_victim;
    int   without_victim;
    int   sid;
    int   host;
    void'(allocation(rid, 1, h2d_req_addr, 1, with_victim, without_victim));
    close_alloc(rid);
    first_output(rid);

    host = -1;
    if (last_host_of_line.exists(h2d_req_addr))
      host = last_host_of_line[h2d_req_addr];
    if (host >= 0 && snps[host].fwd && !snoop_over(host, now))
      report($sformatf("back-snoop of %s sent while a host snoop of the line is outstanding", line_text(h2d_req_addr)));
    if (reqs[rid].has_victim)
      report($sformatf("second back-snoop for the read of %h", reqs[rid].addr));

    entry = '{default: 0};
    entry.host     = 0;
    entry.opcode   = FAB_SNPINV;
    entry.addr     = h2d_req_addr;
    entry.t_arrive = now;
    entry.read_id  = rid;
    entry.decided  = 1;
    entry.fwd      = 1;
    entry.t_fwd    = now;
    entry.uqid     = h2d_req_uqid;
    snps.push_back(entry);
    sid = snps.size() - 1;
    open_snps.push_back(sid);
    snp_by_uqid[h2d_req_uqid] = sid;
    last_back_of_line[h2d_req_addr] = sid;
    reqs[rid].has_victim   = 1;
    reqs[rid].victim_snoop = sid;
    count_event(C_BACKSNOOP, 1);

    if (snoop_entries_held() > SNOOP_DEPTH)
      report($sformatf("%0d snoop tracker entries held", snoop_entries_held()));
    if (snoop_entries_held() > entries_held_max)
      entries_held_max = snoop_entries_held();
  endfunction

  // ---------------------------------------------------------------- ambiguous SnpInv
  // An h2d_req SnpInv taken as a host snoop's, when it could also have been
  // the back-snoop of a read's victim, is moved to that read once the ports
  // show a back-snoop: a write-back of the line with the device's data, or a
  // fab_srsp that does not follow the device's response. The host snoop then
  // waits again and is checked as a snoop that met a back-snoop.
  function automatic bit recast_as_back_snoop(int sid);
    snp_t entry;
    int   rid;
    int   back;
    int   with_victim;
    int   without_victim;
    if (!snps[sid].ambiguous || snps[sid].done)
      return 0;
    rid = snps[sid].ambiguous_read;
    if (reqs[rid].has_victim || !(reqs[rid].alloc inside {A_UNDECIDED, A_SEEN}))
      return 0;
    if (allocation(rid, 1, snps[sid].addr, 0, with_victim, without_victim) == 0)
      return 0;
    model_note($sformatf("h2d_req SnpInv %s at cycle %0d recast as the back-snoop of %s", line_text(snps[sid].addr),
                         snps[sid].t_fwd, line_text(reqs[rid].addr)));
    void'(allocation(rid, 1, snps[sid].addr, 1, with_victim, without_victim));
    close_alloc(rid);
    first_output(rid);

    // back-snoop with the device's answer so far
    entry              = snps[sid];
    entry.host         = 0;
    entry.opcode       = FAB_SNPINV;
    entry.htag         = '0;
    entry.t_arrive     = snps[sid].t_fwd;
    entry.read_id      = rid;
    entry.can_hit      = 0;
    entry.can_miss     = 0;
    entry.srsp_seen    = 0;
    entry.out_seen     = 0;
    entry.saw_reserved = 0;
    entry.ambiguous    = 0;
    snps.push_back(entry);
    back = snps.size() - 1;
    open_snps.push_back(back);
    snp_by_uqid[entry.uqid]       = back;
    last_back_of_line[entry.addr] = back;
    reqs[rid].has_victim   = 1;
    reqs[rid].victim_snoop = back;
    count_event(C_BACKSNOOP, 1);

    // host snoop waiting again, its hit and its count taken back
    if (cnt_en_hi && cnt_hi[C_SNOOP_HIT] > 0)
      cnt_hi[C_SNOOP_HIT]--;
    if (cnt_en_lo && cnt_lo[C_SNOOP_HIT] > 0)
      cnt_lo[C_SNOOP_HIT]--;
    if (cnt_off_last < snps[sid].t_arrive && cnt_en_lo && cnt_lo[C_SNOOP] > 0)
      cnt_lo[C_SNOOP]--;
    if ((cnt_on_last >= snps[sid].t_arrive || cnt_en_hi) && cnt_hi[C_SNOOP] > 0)
      cnt_hi[C_SNOOP]--;
    snps[sid].decided       = 0;
    snps[sid].fwd           = 0;
    snps[sid].t_fwd         = 0;
    snps[sid].uqid          = -1;
    snps[sid].rsp_seen      = 0;
    snps[sid].t_rsp         = 0;
    snps[sid].rsp           = '0;
    snps[sid].data_expected = 0;
    snps[sid].data_seen     = 0;
    snps[sid].t_dseen       = 0;
    snps[sid].dbogus        = 0;
    snps[sid].ambiguous     = 0;
    undecided_set[set_of(snps[sid].addr)]++;
    snoop_done_check(back);
    return 1;
  endfunction

  // ---------------------------------------------------------------- h2d_rsp
  function automatic void see_h2d_rsp();
    int rid;
    take_outbound(1, "h2d_rsp");
    if (!req_by_cqid.exists(int'(h2d_rsp_cqid))) begin
      report($sformatf("h2d_rsp opcode %b for cqid %h, which names no request", h2d_rsp_opcode, h2d_rsp_cqid));
      return;
    end
    rid = req_by_cqid[h2d_rsp_cqid];
    watch(reqs[rid].addr, $sformatf("h2d_rsp opcode %b data %h cqid %h", h2d_rsp_opcode, h2d_rsp_data, h2d_rsp_cqid));
    if (reqs[rid].go_seen || reqs[rid].pull_seen) begin
      report($sformatf("second h2d_rsp for cqid %h", h2d_rsp_cqid));
      return;
    end

    case (reqs[rid].kind)
      K_READ: begin
        logic [3:0] expected;
        if (h2d_rsp_opcode != H2D_GO) begin
          report($sformatf("%s %h answered with h2d_rsp opcode %b", d2h_req_name(reqs[rid].opcode),
                           reqs[rid].addr, h2d_rsp_opcode));
          return;
        end
        if (!reqs[rid].cmp_seen) begin
          report($sformatf("GO for %s %h before its completion", d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
          return;
        end
        expected = go_state_of(reqs[rid].grant, reqs[rid].error);
        if (h2d_rsp_data != {8'h00, expected})
          report($sformatf("GO for %s %h carries %h, expected state %b", d2h_req_name(reqs[rid].opcode),
                           reqs[rid].addr, h2d_rsp_data, expected));
        if (reqs[rid].alloc != A_DONE) begin
          int with_victim;
          int without_victim;
          if (reqs[rid].alloc == A_UNDECIDED)
            report($sformatf("GO for %s %h before its fab_req", d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
          if (allocation(rid, 2, '0, 0, with_victim, without_victim) == 0)
            report($sformatf("GO for %s %h without the back-snoop of the victim that its allocation needs; %s",
                             d2h_req_name(reqs[rid].opcode), reqs[rid].addr, describe_set(set_of(reqs[rid].addr))));
          else
            void'(allocation(rid, 2, '0, 1, with_victim, without_victim));
          close_alloc(rid);
        end
        if (reqs[rid].has_victim && !snoop_over(reqs[rid].victim_snoop, now))
          report($sformatf("GO for %s %h before its victim's back-snoop finished", d2h_req_name(reqs[rid].opcode),
                           reqs[rid].addr));
        begin
          int own;
          own = back_snoop_of_line(reqs[rid].addr);
          if (own >= 0 && snps[own].fwd && !snoop_over(own, now))
            report($sformatf("GO for %s %h while a back-snoop of its own line is outstanding",
                             d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
        end
        if (check_latency && !reqs[rid].has_victim && now - reqs[rid].t_cmp > 3)
          report($sformatf("uncontended fab_cmp to GO took %0d cycles", now - reqs[rid].t_cmp));
        if (expected == GO_STATE_ERR)
          count_event(C_GOERR, 1);
        reqs[rid].go_seen = 1;
        reqs[rid].t_go    = now;
        check_read_done(rid);
      end
      K_RDCURR: begin
        report($sformatf("h2d_rsp for RdCurr %h", reqs[rid].addr));
      end
      K_CEVICT, K_DEVICT: begin
        logic [3:0] expected;
        expected = reqs[rid].kind == K_CEVICT ? H2D_GO_WRITEPULL_DROP : H2D_GO_WRITEPULL;
        if (h2d_rsp_opcode != expected)
          report($sformatf("%s %h answered with h2d_rsp opcode %b", d2h_req_name(reqs[rid].opcode),
                           reqs[rid].addr, h2d_rsp_opcode));
        if (h2d_rsp_data >= TRACKER_DEPTH)
          report($sformatf("write-pull UQID %h beyond the tracker", h2d_rsp_data));
        if (req_by_tag.exists(int'(h2d_rsp_data))) begin
          int holder;
          holder = req_by_tag[h2d_rsp_data];
          if (!reqs[holder].done)
            report($sformatf("write-pull UQID %h is still held by the read of %h", h2d_rsp_data, reqs[holder].addr));
        end
        if (req_by_pull.exists(int'(h2d_rsp_data))) begin
          int holder;
          holder = req_by_pull[h2d_rsp_data];
          if (!reqs[holder].done)
            report($sformatf("write-pull UQID %h is still held by the eviction of %h", h2d_rsp_data,
                             reqs[holder].addr));
        end
        first_output(rid);
        reqs[rid].pull_seen = 1;
        reqs[rid].t_go      = now;
        reqs[rid].go_seen   = 1;
        reqs[rid].uqid      = h2d_rsp_data;
        req_by_pull[h2d_rsp_data] = rid;
        add_update(reqs[rid].addr, UPDATE_GRANT, SF_I);
        if (reqs[rid].kind == K_CEVICT)
          request_done(rid);
      end
      K_CEVICTND: begin
        if (h2d_rsp_opcode != H2D_GO || h2d_rsp_data != {8'h00, GO_STATE_I})
          report($sformatf("CleanEvictNoData %h answered with h2d_rsp %b data %h", reqs[rid].addr,
                           h2d_rsp_opcode, h2d_rsp_data));
        first_output(rid);
        reqs[rid].go_seen = 1;
        reqs[rid].t_go    = now;
        add_update(reqs[rid].addr, UPDATE_GRANT, SF_I);
        request_done(rid);
      end
      default: begin
        if (h2d_rsp_opcode != H2D_GO || h2d_rsp_data != {8'h00, GO_STATE_ERR})
          report($sformatf("unsupported opcode %h answered with h2d_rsp %b data %h instead of GO Error",
                           reqs[rid].opcode, h2d_rsp_opcode, h2d_rsp_data));
        first_output(rid);
        reqs[rid].go_seen = 1;
        reqs[rid].t_go    = now;
        count_event(C_GOERR, 1);
        request_done(rid);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------- h2d_data
  function automatic void see_h2d_data();
    int rid;
    take_outbound(2, "h2d_data");
    if (!req_by_cqid.exists(int'(h2d_data_cqid))) begin
      report($sformatf("h2d_data for cqid %h, which names no request", h2d_data_cqid));
      return;
    end
    rid = req_by_cqid[h2d_data_cqid];
    watch(reqs[rid].addr, $sformatf("h2d_data cqid %h poison %0d goerr %0d", h2d_data_cqid, h2d_data_poison,
                                    h2d_data_goerr));
    if (!(reqs[rid].kind inside {K_READ, K_RDCURR}) || reqs[rid].opcode == D2H_RDOWNNODATA || reqs[rid].data_seen) begin
      report($sformatf("h2d_data for cqid %h (%s %h), which expects none", h2d_data_cqid,
                       d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
      return;
    end
    if (!reqs[rid].rdat_seen || !reqs[rid].cmp_seen) begin
      report($sformatf("h2d_data for %s %h before its fabric completion and data", d2h_req_name(reqs[rid].opcode),
                       reqs[rid].addr));
      return;
    end
    if (h2d_data_data != reqs[rid].rdata)
      report($sformatf("h2d_data for %s %h differs from its fab_rdat", d2h_req_name(reqs[rid].opcode), reqs[rid].addr));
    if (h2d_data_poison != reqs[rid].rpoison || h2d_data_goerr != reqs[rid].error)
      report($sformatf("h2d_data for %s %h poison %0d goerr %0d, expected %0d %0d", d2h_req_name(reqs[rid].opcode),
                       reqs[rid].addr, h2d_data_poison, h2d_data_goerr, reqs[rid].rpoison, reqs[rid].error));
    reqs[rid].data_seen = 1;
    reqs[rid].t_data    = now;
    check_read_done(rid);
  endfunction

  // ---------------------------------------------------------------- fab_srsp
  function automatic void see_fab_srsp();
    int sid;
    take_outbound(4, "fab_srsp");
    if (!snp_by_htag.exists(int'(fab_srsp_htag))) begin
      report($sformatf("fab_srsp for htag %h, which names no snoop", fab_srsp_htag));
      return;
    end
    sid = snp_by_htag[fab_srsp_htag];
    if (snps[sid].srsp_seen) begin
      report($sformatf("second fab_srsp for htag %h", fab_srsp_htag));
      return;
    end
    watch(snps[sid].addr, $sformatf("fab_srsp opcode %0d htag %h", fab_srsp_opcode, fab_srsp_htag));
    snps[sid].srsp_seen = 1;
    snps[sid].t_srsp    = now;

    if (snps[sid].fwd && snps[sid].ambiguous &&
        (!snps[sid].rsp_seen || snps[sid].t_rsp >= now || fab_srsp_opcode != srsp_of(snps[sid].rsp)))
      void'(recast_as_back_snoop(sid));
    if (snps[sid].fwd) begin
      if (!snps[sid].rsp_seen || snps[sid].t_rsp >= now)
        report($sformatf("fab_srsp for the snoop of %s before the device's response", line_text(snps[sid].addr)));
      else if (fab_srsp_opcode != srsp_of(snps[sid].rsp))
        report($sformatf("fab_srsp opcode %0d for device response %h, expected %0d", fab_srsp_opcode,
                         snps[sid].rsp, srsp_of(snps[sid].rsp)));
    end else
      snoop_missed(sid);
    snoop_done_check(sid);
  endfunction

  function automatic void snoop_missed(int sid);
    int rid;
    int back;
    sample_presence(sid);
    snps[sid].decided = 1;
    undecided_set[set_of(snps[sid].addr)]--;
    count_taken(C_SNOOP, snps[sid].t_arrive);
    last_miss_latency = now - snps[sid].t_arrive;
    if (last_miss_latency > miss_latency_max)
      miss_latency_max = last_miss_latency;

    if (fab_srsp_opcode != FAB_RSPI)
      report($sformatf("snoop of %s answered opcode %0d without going to the device", line_text(snps[sid].addr),
                       fab_srsp_opcode));

    back = back_snoop_of_line(snps[sid].addr);
    if (back >= 0 && snps[back].fwd && !snoop_over(back, now))
      report($sformatf("snoop of %s answered RspI before the back-snoop of the line finished",
                       line_text(snps[sid].addr)));

    rid = holding_eviction(sid, now);
    if (rid >= 0 && !(reqs[rid].done && reqs[rid].t_done < now))
      report($sformatf("snoop of %s answered RspI before the %s of the line retired", line_text(snps[sid].addr),
                       d2h_req_name(reqs[rid].opcode)));

    rid = holding_read(sid);
    if (rid >= 0) begin
      snoop_holds++;
      if (!(reqs[rid].go_seen && reqs[rid].t_go < now &&
            (reqs[rid].opcode == D2H_RDOWNNODATA || (reqs[rid].data_seen && reqs[rid].t_data < now))))
        report($sformatf("snoop of %s answered before the GO and data of the read whose completion came first",
                         line_text(snps[sid].addr)));
      else if (!grant_misses(rid))
        report($sformatf("snoop of %s missed after the read was granted the line", line_text(snps[sid].addr)));
      return;
    end

    if (!snps[sid].can_miss && !(back >= 0 && snps[back].fwd && snoop_over(back, now) &&
                                 snps[back].t_done >= snps[sid].t_arrive - UPDATE_SLACK) &&
        !(holding_eviction(sid, now) >= 0))
      report($sformatf("snoop of %s answered RspI while the filter holds the line; %s", line_text(snps[sid].addr),
                       describe_set(set_of(snps[sid].addr))));
  endfunction

  // ---------------------------------------------------------------- fab_wdat
  function automatic void see_fab_wdat();
    take_outbound(5, "fab_wdat");
    if (fab_wdat_kind == FAB_WDAT_WRITEBACK)
      watch(fab_wdat_addr, $sformatf("fab_wdat write-back poison %0d", fab_wdat_poison));
    else if (snp_by_htag.exists(int'(fab_wdat_htag)))
      watch(snps[snp_by_htag[fab_wdat_htag]].addr, $sformatf("fab_wdat snoop data htag %h", fab_wdat_htag));
    if (fab_wdat_kind == FAB_WDAT_SNOOPDATA) begin
      int sid;
      if (fab_wdat_addr != '0)
        report("snoop data with a nonzero fab_wdat_addr");
      if (!snp_by_htag.exists(int'(fab_wdat_htag))) begin
        report($sformatf("snoop data for htag %h, which names no snoop", fab_wdat_htag));
        return;
      end
      sid = snp_by_htag[fab_wdat_htag];
      if (!snps[sid].data_seen || snps[sid].dbogus || snps[sid].out_seen || snps[sid].t_dseen >= now) begin
        report($sformatf("snoop data for %s that the device did not send", line_text(snps[sid].addr)));
        return;
      end
      if (fab_wdat_data != snps[sid].data || fab_wdat_poison != snps[sid].dpoison)
        report($sformatf("snoop data for %s differs from the device's", line_text(snps[sid].addr)));
      snps[sid].out_seen = 1;
      snps[sid].t_out    = now;
      snoop_done_check(sid);
    end else begin
      bit found;
      if (fab_wdat_htag != '0)
        report("write-back with a nonzero fab_wdat_htag");
      count_event(C_WRITEBACK, 1);
      found = 0;
      foreach (open_reqs[i]) begin
        int rid;
        rid = open_reqs[i];
        if (!found && reqs[rid].kind == K_DEVICT && reqs[rid].addr == fab_wdat_addr && reqs[rid].wdata_seen &&
            !reqs[rid].wbogus && !reqs[rid].wb_seen) begin
          found = 1;
          if (fab_wdat_data != reqs[rid].wdata || fab_wdat_poison != reqs[rid].wpoison)
            report($sformatf("write-back of %s differs from the write-pull data", line_text(fab_wdat_addr)));
          reqs[rid].wb_seen = 1;
          reqs[rid].t_wb    = now;
          request_done(rid);
        end
      end
      foreach (open_snps[i]) begin
        int sid;
        sid = open_snps[i];
        if (!found && !snps[sid].host && snps[sid].addr == fab_wdat_addr && snps[sid].data_seen &&
            !snps[sid].dbogus && !snps[sid].out_seen && snps[sid].t_dseen < now) begin
          found = 1;
          if (fab_wdat_data != snps[sid].data || fab_wdat_poison != snps[sid].dpoison)
            report($sformatf("write-back of victim %s differs from the device's data", line_text(fab_wdat_addr)));
          snps[sid].out_seen = 1;
          snps[sid].t_out    = now;
          snoop_done_check(sid);
        end
      end
      if (!found) begin
        int host;
        host = -1;
        foreach (open_snps[i])
          if (snps[open_snps[i]].host && snps[open_snps[i]].ambiguous && snps[open_snps[i]].addr == fab_wdat_addr &&
              snps[open_snps[i]].data_seen && !snps[open_snps[i]].dbogus && snps[open_snps[i]].t_dseen < now)
            host = open_snps[i];
        if (host >= 0 && recast_as_back_snoop(host)) begin
          int back;
          found = 1;
          back  = last_back_of_line[fab_wdat_addr];
          if (fab_wdat_data != snps[back].data || fab_wdat_poison != snps[back].dpoison)
            report($sformatf("write-back of victim %s differs from the device's data", line_text(fab_wdat_addr)));
          snps[back].out_seen = 1;
          snps[back].t_out    = now;
          snoop_done_check(back);
        end
      end
      if (!found)
        report($sformatf("write-back of %s that no eviction or victim sent", line_text(fab_wdat_addr)));
    end
  endfunction

  // ================================================================ inputs of the block
  function automatic void see_d2h_req();
    req_t entry;
    int   rid;
    in_transfers[0]++;
    entry = '{default: 0};
    entry.opcode   = d2h_req_opcode;
    entry.addr     = d2h_req_addr;
    entry.cqid     = d2h_req_cqid;
    entry.t_arrive = now;
    entry.t_first  = -1;
    entry.prev     = -1;
    if (last_req_of_line.exists(d2h_req_addr))
      entry.prev = last_req_of_line[d2h_req_addr];
    entry.alloc    = A_NONE;
    entry.victim_snoop = -1;
    entry.tag      = -1;
    entry.uqid     = -1;
    case (d2h_req_opcode)
      D2H_RDOWN, D2H_RDSHARED, D2H_RDANY, D2H_RDOWNNODATA: entry.kind = K_READ;
      D2H_RDCURR:                                          entry.kind = K_RDCURR;
      D2H_CLEANEVICT:                                      entry.kind = K_CEVICT;
      D2H_DIRTYEVICT:                                      entry.kind = K_DEVICT;
      D2H_CLEANEVICTNODATA:                                entry.kind = K_CEVICTND;
      default:                                             entry.kind = K_UNSUP;
    endcase
    // An eviction's update to I may land at any time from its allocation on,
    // which the ports do not show, and it has landed by its h2d_rsp. The
    // earlier updates of the line are still left open.
    if (entry.kind == K_CEVICT || entry.kind == K_DEVICT || entry.kind == K_CEVICTND)
      add_update(d2h_req_addr, UPDATE_GRANT, SF_I, 1, 0);
    if (entry.kind == K_READ) begin
      entry.alloc = A_UNDECIDED;
      if (!undecided_set.exists(set_of(d2h_req_addr)))
        undecided_set[set_of(d2h_req_addr)] = 0;
      undecided_set[set_of(d2h_req_addr)]++;
      undecided_bank[bank_of(d2h_req_addr)]++;
    end
    if (req_by_cqid.exists(int'(d2h_req_cqid)))
      report($sformatf("bench reused cqid %h", d2h_req_cqid));
    reqs.push_back(entry);
    rid = reqs.size() - 1;
    req_by_cqid[d2h_req_cqid] = rid;
    open_reqs.push_back(rid);
    last_req_of_line[d2h_req_addr] = rid;
    watch(d2h_req_addr, $sformatf("d2h_req %s cqid %h", d2h_req_name(d2h_req_opcode), d2h_req_cqid));
  endfunction

  function automatic void see_d2h_rsp();
    int sid;
    in_transfers[1]++;
    if (!snp_by_uqid.exists(int'(d2h_rsp_uqid)))
      return;
    sid = snp_by_uqid[d2h_rsp_uqid];
    if (snps[sid].rsp_seen)
      return;
    watch(snps[sid].addr, $sformatf("d2h_rsp opcode %h uqid %h", d2h_rsp_opcode, d2h_rsp_uqid));
    snps[sid].rsp_seen      = 1;
    snps[sid].t_rsp         = now;
    snps[sid].rsp           = d2h_rsp_opcode;
    snps[sid].data_expected = rsp_has_data(d2h_rsp_opcode);
    if (snps[sid].host) begin
      logic [1:0] next_state;
      bit         change;
      change = 1;
      case (snps[sid].opcode)
        FAB_SNPINV:  next_state = SF_I;
        FAB_SNPDATA: next_state = SF_S;
        default:     change = 0;
      endcase
      // A way still in R is left alone. One that was R when the snoop looked it
      // up but was granted before the response came may be left alone too.
      if (change && !all_worlds_reserved(snps[sid].addr))
        add_update(snps[sid].addr, UPDATE_SNOOP, next_state, snps[sid].saw_reserved);
    end
    snoop_done_check(sid);
  endfunction

  function automatic void see_d2h_data();
    in_transfers[2]++;
    if (d2h_data_uqid < UQID_SNOOP_BASE) begin
      int rid;
      if (!req_by_pull.exists(int'(d2h_data_uqid)))
        return;
      rid = req_by_pull[d2h_data_uqid];
      if (reqs[rid].done || reqs[rid].wdata_seen || reqs[rid].kind != K_DEVICT)
        return;
      watch(reqs[rid].addr, $sformatf("d2h_data uqid %h bogus %0d", d2h_data_uqid, d2h_data_bogus));
      reqs[rid].wdata_seen = 1;
      reqs[rid].wbogus     = d2h_data_bogus;
      reqs[rid].wdata      = d2h_data_data;
      reqs[rid].wpoison    = d2h_data_poison;
      if (d2h_data_bogus)
        request_done(rid);
    end else begin
      int sid;
      if (!snp_by_uqid.exists(int'(d2h_data_uqid)))
        return;
      sid = snp_by_uqid[d2h_data_uqid];
      if (snps[sid].data_seen || (snps[sid].rsp_seen && !snps[sid].data_expected))
        return;
      watch(snps[sid].addr, $sformatf("d2h_data uqid %h bogus %0d", d2h_data_uqid, d2h_data_bogus));
      snps[sid].data_seen = 1;
      snps[sid].t_dseen   = now;
      snps[sid].dbogus    = d2h_data_bogus;
      snps[sid].data      = d2h_data_data;
      snps[sid].dpoison   = d2h_data_poison;
      snoop_done_check(sid);
    end
  endfunction

  function automatic void see_fab_cmp();
    int rid;
    in_transfers[3]++;
    if (!req_by_tag.exists(int'(fab_cmp_tag))) begin
      report($sformatf("bench fabric completed tag %0d, which has no read waiting", fab_cmp_tag));
      return;
    end
    rid = req_by_tag[fab_cmp_tag];
    if (reqs[rid].cmp_seen) begin
      report($sformatf("bench fabric completed tag %0d twice", fab_cmp_tag));
      return;
    end
    watch(reqs[rid].addr, $sformatf("fab_cmp tag %0d state %0d error %0d", fab_cmp_tag, fab_cmp_state, fab_cmp_error));
    reqs[rid].cmp_seen = 1;
    reqs[rid].t_cmp    = now;
    reqs[rid].grant    = fab_cmp_state;
    reqs[rid].error    = fab_cmp_error;
    check_read_done(rid);
  endfunction

  function automatic void see_fab_rdat();
    int rid;
    in_transfers[5]++;
    if (!req_by_tag.exists(int'(fab_rdat_tag))) begin
      report($sformatf("bench fabric sent data for tag %0d, which has no read waiting", fab_rdat_tag));
      return;
    end
    rid = req_by_tag[fab_rdat_tag];
    if (reqs[rid].rdat_seen) begin
      report($sformatf("bench fabric sent data for tag %0d twice", fab_rdat_tag));
      return;
    end
    watch(reqs[rid].addr, $sformatf("fab_rdat tag %0d poison %0d", fab_rdat_tag, fab_rdat_poison));
    reqs[rid].rdat_seen = 1;
    reqs[rid].rdata     = fab_rdat_data;
    reqs[rid].rpoison   = fab_rdat_poison;
  endfunction

  function automatic void see_fab_snp();
    snp_t entry;
    int   sid;
    in_transfers[4]++;
    entry = '{default: 0};
    entry.host     = 1;
    entry.opcode   = fab_snp_opcode;
    entry.addr     = fab_snp_addr;
    entry.htag     = fab_snp_htag;
    entry.t_arrive = now;
    entry.read_id  = -1;
    entry.uqid     = -1;
    snps.push_back(entry);
    sid = snps.size() - 1;
    open_snps.push_back(sid);
    snp_by_htag[fab_snp_htag] = sid;
    last_host_of_line[fab_snp_addr] = sid;
    if (!undecided_set.exists(set_of(fab_snp_addr)))
      undecided_set[set_of(fab_snp_addr)] = 0;
    undecided_set[set_of(fab_snp_addr)]++;
    sample_presence(sid);
    watch(fab_snp_addr, $sformatf("fab_snp opcode %0d htag %h", fab_snp_opcode, fab_snp_htag));
  endfunction

  // ================================================================ clk edge
  always @(posedge clk) begin
    if (!rst_n) begin
      if (low_samples == 0)
        clear_all();
      low_samples++;
      high_samples = 0;
    end else begin
      if (high_samples == 0) begin
        release_edge = now;
        last_low_run = low_samples;
      end
      high_samples++;
      low_samples = 0;
    end

    // Outputs stay quiet from the third edge of a reset to the second after
    // it; inputs count from the second edge after the release.
    if (low_samples >= 4 || (high_samples >= 1 && high_samples <= 3 && last_low_run >= 4)) begin
      if (d2h_req_crd_rtn || d2h_rsp_crd_rtn || d2h_data_crd_rtn || fab_cmp_crd_rtn || fab_snp_crd_rtn ||
          fab_rdat_crd_rtn || h2d_req_valid || h2d_rsp_valid || h2d_data_valid || fab_req_valid ||
          fab_srsp_valid || fab_wdat_valid)
        report("a valid or credit return while the clk domain is in reset");
    end else if (high_samples >= 1) begin
      // outputs first: none of them can be caused by an input of the same edge
      if (fab_req_valid)
        see_fab_req();
      if (h2d_req_valid)
        see_h2d_req();
      if (h2d_rsp_valid)
        see_h2d_rsp();
      if (h2d_data_valid)
        see_h2d_data();
      if (fab_srsp_valid)
        see_fab_srsp();
      if (fab_wdat_valid)
        see_fab_wdat();
      if (d2h_req_crd_rtn)
        check_inbound_return(0, "d2h_req");
      if (d2h_rsp_crd_rtn)
        check_inbound_return(1, "d2h_rsp");
      if (d2h_data_crd_rtn)
        check_inbound_return(2, "d2h_data");
      if (fab_cmp_crd_rtn)
        check_inbound_return(3, "fab_cmp");
      if (fab_snp_crd_rtn)
        check_inbound_return(4, "fab_snp");
      if (fab_rdat_crd_rtn)
        check_inbound_return(5, "fab_rdat");
    end

    if (high_samples >= 3) begin
      if (fab_snp_valid)
        see_fab_snp();
      if (d2h_req_valid)
        see_d2h_req();
      if (d2h_rsp_valid)
        see_d2h_rsp();
      if (d2h_data_valid)
        see_d2h_data();
      if (fab_cmp_valid)
        see_fab_cmp();
      if (fab_rdat_valid)
        see_fab_rdat();
      if (h2d_req_crd_rtn && out_credit[0] < OUT_CREDIT_MAX)
        out_credit[0]++;
      if (h2d_rsp_crd_rtn && out_credit[1] < OUT_CREDIT_MAX)
        out_credit[1]++;
      if (h2d_data_crd_rtn && out_credit[2] < OUT_CREDIT_MAX)
        out_credit[2]++;
      if (fab_req_crd_rtn && out_credit[3] < OUT_CREDIT_MAX)
        out_credit[3]++;
      if (fab_srsp_crd_rtn && out_credit[4] < OUT_CREDIT_MAX)
        out_credit[4]++;
      if (fab_wdat_crd_rtn && out_credit[5] < OUT_CREDIT_MAX)
        out_credit[5]++;

      // the first credit returns of all six channels share one edge
      if (!first_returns_checked && first_return[0] >= 0 && first_return[1] >= 0 && first_return[2] >= 0 &&
          first_return[3] >= 0 && first_return[4] >= 0 && first_return[5] >= 0) begin
        for (int c = 1; c < 6; c++)
          if (first_return[c] != first_return[0])
            report("the first credit returns of the inbound channels are not in one cycle");
        first_returns_checked = 1;
      end

      // snoops still to be decided watch the filter change under them
      foreach (open_snps[i])
        if (snps[open_snps[i]].host && !snps[open_snps[i]].decided)
          sample_presence(open_snps[i]);
      age_updates();
    end

    if (!cnt_en_lo)
      cnt_off_last = now;
    if (cnt_en_hi)
      cnt_on_last = now;

    if (window_open)
      window_update();
  end

  // ================================================================ registers
  typedef struct {
    bit          active;
    logic [11:0] addr;
    bit          write;
    logic [2:0]  size;
    int unsigned hcycles;
    longint      t_clk_start;
    bit          must_ok;
    bit          must_error;
    bit          first_after_hreset;
    bit          clk_reset_seen;
    logic [31:0] wdata;
    bit          wdata_taken;
  } ahb_access_t;

  ahb_access_t access;
  bit          window_open;
  longint      window_cnt_lo [7];
  int          window_credit_lo [6];
  int          window_credit_hi [6];
  int          window_tracker_lo;
  int          window_tracker_hi;
  int          window_snoop_lo;
  int          window_snoop_hi;
  bit          window_init_lo;
  bit          window_init_hi;
  int unsigned hclk_since_rise;
  int unsigned hclk_since_fall;
  int unsigned hreset_high;
  int unsigned hreset_low_run;
  bit          first_access_pending;

  function automatic bit init_done_now();
    return high_samples > 3 && now >= release_edge + INIT_EDGES;
  endfunction

  function automatic bit init_done_possible();
    return high_samples > 3 && now >= release_edge + INIT_EDGES - 4;
  endfunction

  function automatic void window_start();
    window_open = 1;
    for (int c = 0; c < 7; c++)
      window_cnt_lo[c] = cnt_lo[c];
    for (int c = 0; c < 6; c++) begin
      window_credit_lo[c] = out_credit[c];
      window_credit_hi[c] = out_credit[c];
    end
    window_tracker_lo = tracker_low();
    window_tracker_hi = tracker_high();
    window_snoop_lo   = snoop_entries_held();
    window_snoop_hi   = snoop_high();
    window_init_lo    = init_done_now();
    window_init_hi    = init_done_possible();
  endfunction

  function automatic void window_update();
    int value;
    for (int c = 0; c < 6; c++) begin
      if (out_credit[c] < window_credit_lo[c])
        window_credit_lo[c] = out_credit[c];
      if (out_credit[c] > window_credit_hi[c])
        window_credit_hi[c] = out_credit[c];
    end
    value = tracker_low();
    if (value < window_tracker_lo)
      window_tracker_lo = value;
    value = tracker_high();
    if (value > window_tracker_hi)
      window_tracker_hi = value;
    value = snoop_entries_held();
    if (value < window_snoop_lo)
      window_snoop_lo = value;
    value = snoop_high();
    if (value > window_snoop_hi)
      window_snoop_hi = value;
    window_init_lo = window_init_lo & init_done_now();
    window_init_hi = window_init_hi | init_done_possible();
  endfunction

  function automatic bit field_in(logic [31:0] value, int low, int width, longint lo, longint hi, string name);
    longint field;
    field = (value >> low) & ((64'd1 << width) - 1);
    if (field < lo || field > hi) begin
      report($sformatf("%s reads %0d, expected %0d to %0d", name, field, lo, hi));
      return 0;
    end
    return 1;
  endfunction

  function automatic void check_read_value(logic [11:0] addr, logic [31:0] value);
    case ({addr[11:2], 2'b00})
      12'h000: begin
        if (value != {16'hC41A, 8'(SNOOP_DEPTH), 8'(TRACKER_DEPTH)})
          report($sformatf("ID reads %h", value));
      end
      12'h004: begin
        if (value[31:2] != '0 || (value[1:0] != ctrl && !(ctrl_uncertain && value[1:0] == ctrl_alt)))
          report($sformatf("CTRL reads %h, expected %h", value, ctrl));
        else if (ctrl_uncertain) begin
          ctrl           = value[1:0];
          ctrl_uncertain = 0;
          cnt_en_lo      = ctrl[1];
          cnt_en_hi      = ctrl[1];
        end
      end
      12'h008: begin
        if (value[7:1] != '0 || value[15] != 1'b0 || value[31:22] != '0)
          report($sformatf("STATUS reads %h with reserved bits set", value));
        void'(field_in(value, 0, 1, window_init_lo, window_init_hi, "STATUS.INIT_DONE"));
        void'(field_in(value, 8, 7, window_tracker_lo, window_tracker_hi, "STATUS request tracker entries"));
        void'(field_in(value, 16, 6, window_snoop_lo, window_snoop_hi, "STATUS snoop tracker entries"));
      end
      12'h00C: begin
        string names [6] = '{"h2d_req", "h2d_rsp", "h2d_data", "fab_req", "fab_srsp", "fab_wdat"};
        if (value[31:30] != '0)
          report($sformatf("CREDITS reads %h with reserved bits set", value));
        for (int c = 0; c < 6; c++)
          void'(field_in(value, 5 * c, 5, window_credit_lo[c], window_credit_hi[c], {"CREDITS.", names[c]}));
      end
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028: begin
        int c;
        c = (addr[11:2] - 4);
        if (value < window_cnt_lo[c] || value > cnt_hi[c] + not_yet_taken(c))
          report($sformatf("counter at %h reads %0d, expected %0d to %0d", addr, value, window_cnt_lo[c],
                           cnt_hi[c] + not_yet_taken(c)));
      end
      default: begin
        if (value != '0)
          report($sformatf("unmapped address %h reads %h", addr, value));
      end
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] value, bit sure);
    case ({addr[11:2], 2'b00})
      12'h004: begin
        if (sure) begin
          ctrl           = value[1:0];
          ctrl_uncertain = 0;
          cnt_en_lo      = value[1];
          cnt_en_hi      = value[1];
        end else begin
          ctrl_alt       = value[1:0];
          ctrl_uncertain = 1;
          cnt_en_lo      = ctrl[1] & value[1];
          cnt_en_hi      = ctrl[1] | value[1];
        end
      end
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028: begin
        int c;
        c = (addr[11:2] - 4);
        cnt_lo[c] = 0;
        if (sure && c != C_RETRY)
          cnt_hi[c] = cnt_hi[c] - window_cnt_hi_start[c];
      end
      default: ;
    endcase
  endfunction

  longint window_cnt_hi_start [7];

  always @(posedge hclk) begin
    if (!rst_n) begin
      if (hclk_since_fall < 1000)
        hclk_since_fall++;
      hclk_since_rise = 0;
    end else begin
      if (hclk_since_rise < 1000)
        hclk_since_rise++;
      hclk_since_fall = 0;
    end

    if (!hrst_n) begin
      if (access.active && access.write && access.size == 3'd2 && access.wdata_taken)
        apply_write(access.addr, access.wdata, 0);
      access.active        = 0;
      window_open          = 0;
      if (hreset_high > 0)
        hreset_low_run = 0;
      hreset_low_run++;
      hreset_high          = 0;
      first_access_pending = 1;

      // the bridge is in reset from the first low edge, its outputs from the second
      if (hreset_low_run >= 2 && (!ahb_hreadyout || ahb_hresp))
        report($sformatf("AHB bridge not idle at edge %0d of hrst_n (hreadyout %0d hresp %0d)",
                         hreset_low_run - 1, ahb_hreadyout, ahb_hresp));
    end else begin
      if (hreset_high < 1000)
        hreset_high++;

      // data phase
      if (access.active) begin
        access.hcycles++;
        if (!rst_n)
          access.clk_reset_seen = 1;
        if (access.write && !access.wdata_taken) begin
          access.wdata       = ahb_hwdata;
          access.wdata_taken = 1;
          if ({access.addr[11:2], 2'b00} == 12'h004 && access.size == 3'd2)
            apply_write(access.addr, ahb_hwdata, 0);
          for (int c = 0; c < 7; c++)
            window_cnt_hi_start[c] = cnt_hi[c];
        end
        if (ahb_hreadyout) begin
          bit error;
          error = ahb_hresp;
          if (access.must_error && !error)
            report($sformatf("AHB access to %h answered OKAY where ERROR is required", access.addr));
          if (access.must_ok && !access.clk_reset_seen && error)
            report($sformatf("AHB access to %h answered ERROR where OKAY is required", access.addr));
          if (!error && access.hcycles > (access.first_after_hreset ? 24 : 12))
            report($sformatf("AHB data phase of %h took %0d hclk cycles", access.addr, access.hcycles));
          if (!error && access.size == 3'd2) begin
            if (access.write)
              apply_write(access.addr, access.wdata, 1);
            else if (!access.clk_reset_seen && hclk_since_rise >= 8)
              check_read_value(access.addr, ahb_hrdata);
          end else if (access.write && {access.addr[11:2], 2'b00} == 12'h004 && access.size == 3'd2 &&
                       access.clk_reset_seen == 0)
            apply_write(access.addr, access.wdata, 1);
          access.active = 0;
          window_open   = 0;
        end else if (ahb_hresp) begin
          if (access.must_ok && !access.clk_reset_seen)
            report($sformatf("AHB access to %h answered ERROR where OKAY is required", access.addr));
        end
      end else if (!ahb_hreadyout || ahb_hresp)
        report("AHB wait state or ERROR outside a data phase");

      // address phase
      if (ahb_hsel && ahb_htrans[1] && ahb_hready) begin
        access.active             = 1;
        access.addr               = ahb_haddr;
        access.write              = ahb_hwrite;
        access.size               = ahb_hsize;
        access.hcycles            = 0;
        access.t_clk_start        = now;
        access.clk_reset_seen     = !rst_n;
        access.wdata_taken        = 0;
        access.first_after_hreset = first_access_pending;
        access.must_error         = (ahb_hsize != 3'd2) || (!rst_n && hclk_since_fall >= 8);
        access.must_ok            = (ahb_hsize == 3'd2) && rst_n && hclk_since_rise >= 8;
        first_access_pending      = 0;
        window_start();
      end
    end
  end

  // ================================================================ test queries
  function automatic bit quiescent();
    return open_reqs.size() == 0 && open_snps.size() == 0;
  endfunction

  function automatic int find_host_snoop(logic [39:0] line);
    if (last_host_of_line.exists(line))
      return last_host_of_line[line];
    return -1;
  endfunction

  function automatic int find_request(logic [39:0] line);
    if (last_req_of_line.exists(line))
      return last_req_of_line[line];
    return -1;
  endfunction

  function automatic int outbound_credit(int channel);
    return out_credit[channel];
  endfunction

  function automatic void clear_statistics();
    stat_reads  = 0;
    stat_queue  = 0;
    stat_to_fab = 0;
    stat_fabric = 0;
    stat_to_go  = 0;
    stat_hold   = 0;
    stat_evictions   = 0;
    stat_evict_queue = 0;
    stat_evict_hold  = 0;
  endfunction

  // Mean cycles of the phases of the reads finished since the last clear.
  function automatic void print_statistics(string run);
    if (stat_reads == 0)
      return;
    $display("NOTE %s reads %0d, mean cycles: arrival to first message %0.1f, to fab_req %0.1f, fab_req to fab_cmp %0.1f, fab_cmp to GO %0.1f, first message to done %0.1f",
             run, stat_reads, real'(stat_queue) / stat_reads, real'(stat_to_fab) / stat_reads,
             real'(stat_fabric) / stat_reads, real'(stat_to_go) / stat_reads, real'(stat_hold) / stat_reads);
    if (stat_evictions > 0)
      $display("NOTE %s evictions %0d, mean cycles: arrival to response %0.1f, response to done %0.1f",
               run, stat_evictions, real'(stat_evict_queue) / stat_evictions, real'(stat_evict_hold) / stat_evictions);
  endfunction

  // Everything sent must have been answered and every credit returned.
  function automatic void final_check();
    foreach (open_reqs[i]) begin
      int rid;
      rid = open_reqs[i];
      report($sformatf("%s %h cqid %h never finished (fab_req %0d cmp %0d rdat %0d GO %0d data %0d pull %0d wb %0d)",
                       d2h_req_name(reqs[rid].opcode), reqs[rid].addr, reqs[rid].cqid, reqs[rid].fab_req_seen,
                       reqs[rid].cmp_seen, reqs[rid].rdat_seen, reqs[rid].go_seen, reqs[rid].data_seen,
                       reqs[rid].pull_seen, reqs[rid].wb_seen));
    end
    foreach (open_snps[i]) begin
      int sid;
      sid = open_snps[i];
      report($sformatf("%s of %h never finished (sent %0d response %0d data %0d srsp %0d out %0d)",
                       snps[sid].host ? "host snoop" : "back-snoop", snps[sid].addr, snps[sid].fwd,
                       snps[sid].rsp_seen, snps[sid].data_seen, snps[sid].srsp_seen, snps[sid].out_seen));
    end
    for (int c = 0; c < 6; c++) begin
      longint expected;
      expected = ADVERTISED[c] + in_transfers[c];
      if (c == 0 && !ctrl[0])
        continue;
      if (in_returns[c] != expected)
        report($sformatf("inbound channel %0d: %0d credits returned, %0d expected", c, in_returns[c], expected));
    end
  endfunction

  initial begin
    low_samples          = 0;
    high_samples         = 0;
    last_low_run         = 0;
    release_edge         = 0;
    window_open          = 0;
    access.active        = 0;
    hclk_since_rise      = 0;
    hclk_since_fall      = 0;
    hreset_high          = 0;
    first_access_pending = 0;
    check_latency        = 0;
    watching             = $value$plusargs("watch=%h", watch_line);
    clear_statistics();
    clear_all();
  end

endmodule
