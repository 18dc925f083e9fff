// -----------------------------------------------------------------------------
// cxlha.sv : CXL.cache host agent, top level
// -----------------------------------------------------------------------------

module cxlha
  import cxlha_pkg::*;
(
  // ---------------------------------------------------------------- clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  hclk,
  input  logic                  hrst_n,

  // ---------------------------------------------------------------- link layer, D2H
  input  logic                  d2h_req_valid,
  input  logic [4:0]            d2h_req_opcode,
  input  logic [LINE_BITS-1:0]  d2h_req_addr,
  input  logic [ID_BITS-1:0]    d2h_req_cqid,
  input  logic                  d2h_req_nt,
  output logic                  d2h_req_crd_rtn,

  input  logic                  d2h_rsp_valid,
  input  logic [4:0]            d2h_rsp_opcode,
  input  logic [ID_BITS-1:0]    d2h_rsp_uqid,
  output logic                  d2h_rsp_crd_rtn,

  input  logic                  d2h_data_valid,
  input  logic [ID_BITS-1:0]    d2h_data_uqid,
  input  logic [DATA_BITS-1:0]  d2h_data_data,
  input  logic                  d2h_data_poison,
  input  logic                  d2h_data_bogus,
  output logic                  d2h_data_crd_rtn,

  // ---------------------------------------------------------------- link layer, H2D
  output logic                  h2d_req_valid,
  output logic [2:0]            h2d_req_opcode,
  output logic [LINE_BITS-1:0]  h2d_req_addr,
  output logic [ID_BITS-1:0]    h2d_req_uqid,
  input  logic                  h2d_req_crd_rtn,

  output logic                  h2d_rsp_valid,
  output logic [3:0]            h2d_rsp_opcode,
  output logic [ID_BITS-1:0]    h2d_rsp_data,
  output logic [ID_BITS-1:0]    h2d_rsp_cqid,
  input  logic                  h2d_rsp_crd_rtn,

  output logic                  h2d_data_valid,
  output logic [ID_BITS-1:0]    h2d_data_cqid,
  output logic [DATA_BITS-1:0]  h2d_data_data,
  output logic                  h2d_data_poison,
  output logic                  h2d_data_goerr,
  input  logic                  h2d_data_crd_rtn,

  // ---------------------------------------------------------------- host fabric
  output logic                  fab_req_valid,
  output logic [2:0]            fab_req_opcode,
  output logic [LINE_BITS-1:0]  fab_req_addr,
  output logic [5:0]            fab_req_tag,
  output logic [ID_BITS-1:0]    fab_req_cqid,
  input  logic                  fab_req_crd_rtn,

  input  logic                  fab_cmp_valid,
  input  logic [5:0]            fab_cmp_tag,
  input  logic [ID_BITS-1:0]    fab_cmp_cqid,
  input  logic [1:0]            fab_cmp_state,
  input  logic                  fab_cmp_error,
  output logic                  fab_cmp_crd_rtn,

  input  logic                  fab_snp_valid,
  input  logic [1:0]            fab_snp_opcode,
  input  logic [LINE_BITS-1:0]  fab_snp_addr,
  input  logic [HTAG_BITS-1:0]  fab_snp_htag,
  output logic                  fab_snp_crd_rtn,

  output logic                  fab_srsp_valid,
  output logic [2:0]            fab_srsp_opcode,
  output logic [HTAG_BITS-1:0]  fab_srsp_htag,
  input  logic                  fab_srsp_crd_rtn,

  input  logic                  fab_rdat_valid,
  input  logic [5:0]            fab_rdat_tag,
  input  logic [ID_BITS-1:0]    fab_rdat_cqid,
  input  logic [DATA_BITS-1:0]  fab_rdat_data,
  input  logic                  fab_rdat_poison,
  output logic                  fab_rdat_crd_rtn,

  output logic                  fab_wdat_valid,
  output logic                  fab_wdat_kind,
  output logic [HTAG_BITS-1:0]  fab_wdat_htag,
  output logic [LINE_BITS-1:0]  fab_wdat_addr,
  output logic [DATA_BITS-1:0]  fab_wdat_data,
  output logic                  fab_wdat_poison,
  input  logic                  fab_wdat_crd_rtn,

  // ---------------------------------------------------------------- AHB-Lite slave (hclk)
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // ---------------------------------------------------------------- test
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  // ---------------------------------------------------------------- resets and test
  logic rst_n_sync;
  logic hrst_n_sync;
  logic test_enable;

  cxlha_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  cxlha_reset_sync u_hrst_sync (
    .clk       (hclk),
    .rst_n_pin (hrst_n),
    .test_mode (test_mode),
    .rst_n_out (hrst_n_sync)
  );

  assign test_enable = test_mode | scan_en;

  // Chains are stitched after synthesis, so scan_in has no load here.
  assign scan_out = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] scan_in_unused;
  assign scan_in_unused = scan_in;
  // verilator lint_on UNUSEDSIGNAL

  // ---------------------------------------------------------------- outbound credit counters
  logic                       h2d_req_credit;
  logic                       h2d_rsp_credit;
  logic                       h2d_data_credit;
  logic                       fab_req_credit;
  logic                       fab_srsp_credit;
  logic                       fab_wdat_credit;
  logic [OUT_CREDIT_BITS-1:0] credits_h2d_req;
  logic [OUT_CREDIT_BITS-1:0] credits_h2d_rsp;
  logic [OUT_CREDIT_BITS-1:0] credits_h2d_data;
  logic [OUT_CREDIT_BITS-1:0] credits_fab_req;
  logic [OUT_CREDIT_BITS-1:0] credits_fab_srsp;
  logic [OUT_CREDIT_BITS-1:0] credits_fab_wdat;

  // The output valid registers are the sends, one cycle after the check.
  logic h2d_req_send;
  logic h2d_rsp_send;
  logic h2d_data_send;
  logic fab_req_send;
  logic fab_srsp_send;
  logic fab_wdat_send;

  cxlha_credit_out u_h2d_req_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (h2d_req_crd_rtn),
    .send       (h2d_req_send),
    .count      (credits_h2d_req),
    .has_credit (h2d_req_credit)
  );

  cxlha_credit_out u_h2d_rsp_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (h2d_rsp_crd_rtn),
    .send       (h2d_rsp_send),
    .count      (credits_h2d_rsp),
    .has_credit (h2d_rsp_credit)
  );

  cxlha_credit_out u_h2d_data_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (h2d_data_crd_rtn),
    .send       (h2d_data_send),
    .count      (credits_h2d_data),
    .has_credit (h2d_data_credit)
  );

  cxlha_credit_out u_fab_req_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (fab_req_crd_rtn),
    .send       (fab_req_send),
    .count      (credits_fab_req),
    .has_credit (fab_req_credit)
  );

  cxlha_credit_out u_fab_srsp_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (fab_srsp_crd_rtn),
    .send       (fab_srsp_send),
    .count      (credits_fab_srsp),
    .has_credit (fab_srsp_credit)
  );

  cxlha_credit_out u_fab_wdat_credit (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .crd_rtn    (fab_wdat_crd_rtn),
    .send       (fab_wdat_send),
    .count      (credits_fab_wdat),
    .has_credit (fab_wdat_credit)
  );

  // ---------------------------------------------------------------- inbound credit returns
  logic init_done;
  logic ctrl_req_en;

  // The counters read CNT_EN inside the register bank.
  // verilator lint_off UNUSEDSIGNAL
  logic ctrl_cnt_en;
  // verilator lint_on UNUSEDSIGNAL
  logic req_slot_free;
  logic rsp_slot_free;
  logic data_slot_free;
  logic cmp_slot_free;
  logic snp_slot_free;
  logic rdat_slot_free;

  cxlha_credit_in #(.INITIAL(D2H_REQ_CREDITS)) u_d2h_req_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (ctrl_req_en),
    .free      (req_slot_free),
    .crd_rtn   (d2h_req_crd_rtn)
  );

  cxlha_credit_in #(.INITIAL(D2H_RSP_CREDITS)) u_d2h_rsp_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (1'b1),
    .free      (rsp_slot_free),
    .crd_rtn   (d2h_rsp_crd_rtn)
  );

  cxlha_credit_in #(.INITIAL(D2H_DATA_CREDITS)) u_d2h_data_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (1'b1),
    .free      (data_slot_free),
    .crd_rtn   (d2h_data_crd_rtn)
  );

  cxlha_credit_in #(.INITIAL(FAB_CMP_CREDITS)) u_fab_cmp_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (1'b1),
    .free      (cmp_slot_free),
    .crd_rtn   (fab_cmp_crd_rtn)
  );

  cxlha_credit_in #(.INITIAL(FAB_SNP_CREDITS)) u_fab_snp_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (1'b1),
    .free      (snp_slot_free),
    .crd_rtn   (fab_snp_crd_rtn)
  );

  cxlha_credit_in #(.INITIAL(FAB_RDAT_CREDITS)) u_fab_rdat_return (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .init_done (init_done),
    .enable    (1'b1),
    .free      (rdat_slot_free),
    .crd_rtn   (fab_rdat_crd_rtn)
  );

  // ---------------------------------------------------------------- snoop filter
  logic                 lookup_valid;
  logic [1:0]           lookup_op;
  logic [1:0]           lookup_state;
  logic [LINE_BITS-1:0] lookup_addr;
  logic [6:0]           lookup_id;
  logic                 lookup_ready;
  logic                 lookup_res_valid;
  logic [6:0]           lookup_res_id;
  logic                 lookup_res_hit;
  logic [1:0]           lookup_res_state;

  logic                 alloc_valid;
  logic [1:0]           alloc_op;
  logic [1:0]           alloc_state;
  logic [LINE_BITS-1:0] alloc_addr;
  logic [6:0]           alloc_id;
  logic                 alloc_ready;
  logic                 alloc_res_valid;
  logic [6:0]           alloc_res_id;
  logic                 alloc_res_retry;
  logic                 alloc_res_hit;
  logic [1:0]           alloc_res_state;
  logic [LINE_BITS-1:0] alloc_line;
  logic                 alloc_res_victim_valid;
  logic [LINE_BITS-1:0] alloc_res_victim_addr;

  logic                 update_valid;
  logic [1:0]           update_op;
  logic [1:0]           update_state;
  logic [LINE_BITS-1:0] update_addr;
  logic [6:0]           update_id;
  logic                 update_ready;

  logic                 victim_ready;

  // verilator lint_off PINCONNECTEMPTY
  // Result fields that no flow uses are left open.
  cxlha_sf u_sf (
    .clk                 (clk),
    .rst_n               (rst_n_sync),
    .init_done           (init_done),
    .victim_ready        (victim_ready),

    .p0_valid            (lookup_valid),
    .p0_op               (lookup_op),
    .p0_state            (lookup_state),
    .p0_addr             (lookup_addr),
    .p0_id               (lookup_id),
    .p0_ready            (lookup_ready),
    .p0_res_valid        (lookup_res_valid),
    .p0_res_id           (lookup_res_id),
    .p0_res_op           (),
    .p0_res_hit          (lookup_res_hit),
    .p0_res_way          (),
    .p0_res_state        (lookup_res_state),
    .p0_res_retry        (),
    .p0_res_victim_valid (),
    .p0_res_victim_addr  (),
    .p0_res_victim_state (),

    .p1_valid            (alloc_valid),
    .p1_op               (alloc_op),
    .p1_state            (alloc_state),
    .p1_addr             (alloc_addr),
    .p1_id               (alloc_id),
    .p1_ready            (alloc_ready),
    .p1_res_valid        (alloc_res_valid),
    .p1_res_id           (alloc_res_id),
    .p1_res_op           (),
    .p1_res_hit          (alloc_res_hit),
    .p1_res_way          (),
    .p1_res_state        (alloc_res_state),
    .p1_res_retry        (alloc_res_retry),
    .p1_res_victim_valid (alloc_res_victim_valid),
    .p1_res_victim_addr  (alloc_res_victim_addr),
    .p1_res_victim_state (),

    .p2_valid            (update_valid),
    .p2_op               (update_op),
    .p2_state            (update_state),
    .p2_addr             (update_addr),
    .p2_id               (update_id),
    .p2_ready            (update_ready),
    .p2_res_valid        (),
    .p2_res_id           (),
    .p2_res_op           (),
    .p2_res_hit          (),
    .p2_res_way          (),
    .p2_res_state        (),
    .p2_res_retry        (),
    .p2_res_victim_valid (),
    .p2_res_victim_addr  (),
    .p2_res_victim_state ()
  );
  // verilator lint_on PINCONNECTEMPTY

  // ---------------------------------------------------------------- request tracker
  logic                     snoop_update_valid;
  logic [1:0]               snoop_update_state;
  logic [LINE_BITS-1:0]     snoop_update_addr;
  logic [6:0]               snoop_update_id;
  logic                     snoop_update_ready;
  logic [LINE_BITS-1:0]     snoop_search_addr;
  logic                     snoop_hold_valid;
  logic [5:0]               snoop_hold_index;
  logic                     snoop_read_match;
  logic [5:0]               crossed_read_index;
  logic [TRACKER_DEPTH-1:0] read_granted;
  logic [LINE_BITS-1:0]     request_search_addr;
  logic                     request_search_priority;
  logic                     request_priority;
  logic                     request_epoch;
  logic [LINE_BITS-1:0]     request_priority_addr;
  logic                     request_snoop_conflict;
  logic                     retire_valid;
  logic [5:0]               retire_index;
  logic                     victim_done_valid;
  logic [5:0]               victim_done_index;
  logic                     own_wait_valid;
  logic [5:0]               own_wait_index;
  logic                     own_done_valid;
  logic [5:0]               own_done_index;
  logic                     data_sent_valid;
  logic [5:0]               data_sent_tag;
  logic [TRACKER_DEPTH-1:0] entry_error;
  logic [TRACKER_DEPTH-1:0] data_hold;
  logic                     cmp_bypass_valid;
  logic [5:0]               cmp_bypass_tag;
  logic                     cmp_bypass_error;
  logic [TRACKER_DEPTH-1:0] writepull_wait;
  logic                     writeback_read;
  logic [5:0]               writeback_index;
  logic                     writeback_grant;
  logic [LINE_BITS-1:0]     writeback_addr;
  logic                     writeback_done_valid;
  logic [5:0]               writeback_done_index;
  logic [6:0]               tracker_used;
  logic                     event_req;
  logic                     event_retry;
  logic                     event_goerr;

  cxlha_req_tracker u_tracker (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .test_enable            (test_enable),

    .d2h_req_valid          (d2h_req_valid),
    .d2h_req_opcode         (d2h_req_opcode),
    .d2h_req_addr           (d2h_req_addr),
    .d2h_req_cqid           (d2h_req_cqid),
    .d2h_req_nt             (d2h_req_nt),
    .req_slot_free          (req_slot_free),

    .fab_cmp_valid          (fab_cmp_valid),
    .fab_cmp_tag            (fab_cmp_tag),
    .fab_cmp_cqid           (fab_cmp_cqid),
    .fab_cmp_state          (fab_cmp_state),
    .fab_cmp_error          (fab_cmp_error),
    .cmp_slot_free          (cmp_slot_free),

    .fab_req_valid          (fab_req_valid),
    .fab_req_opcode         (fab_req_opcode),
    .fab_req_addr           (fab_req_addr),
    .fab_req_tag            (fab_req_tag),
    .fab_req_cqid           (fab_req_cqid),
    .fab_req_credit         (fab_req_credit),

    .h2d_rsp_valid          (h2d_rsp_valid),
    .h2d_rsp_opcode         (h2d_rsp_opcode),
    .h2d_rsp_data           (h2d_rsp_data),
    .h2d_rsp_cqid           (h2d_rsp_cqid),
    .h2d_rsp_credit         (h2d_rsp_credit),

    .alloc_valid            (alloc_valid),
    .alloc_op               (alloc_op),
    .alloc_state            (alloc_state),
    .alloc_addr             (alloc_addr),
    .alloc_id               (alloc_id),
    .alloc_ready            (alloc_ready),
    .alloc_res_valid        (alloc_res_valid),
    .alloc_res_id           (alloc_res_id),
    .alloc_res_retry        (alloc_res_retry),
    .alloc_res_hit          (alloc_res_hit),
    .alloc_res_state        (alloc_res_state),
    .alloc_res_victim_valid (alloc_res_victim_valid),
    .alloc_line             (alloc_line),

    .update_valid           (update_valid),
    .update_op              (update_op),
    .update_state           (update_state),
    .update_addr            (update_addr),
    .update_id              (update_id),
    .update_ready           (update_ready),

    .snoop_update_valid     (snoop_update_valid),
    .snoop_update_state     (snoop_update_state),
    .snoop_update_addr      (snoop_update_addr),
    .snoop_update_id        (snoop_update_id),
    .snoop_update_ready     (snoop_update_ready),

    .snoop_search_addr      (snoop_search_addr),
    .snoop_hold_valid       (snoop_hold_valid),
    .snoop_hold_index       (snoop_hold_index),
    .snoop_read_match       (snoop_read_match),
    .snoop_read_index       (crossed_read_index),
    .read_granted           (read_granted),
    .request_search_addr     (request_search_addr),
    .request_search_priority (request_search_priority),
    .request_priority        (request_priority),
    .request_epoch           (request_epoch),
    .request_priority_addr   (request_priority_addr),
    .request_snoop_conflict  (request_snoop_conflict),
    .retire_valid           (retire_valid),
    .retire_index           (retire_index),
    .victim_done_valid      (victim_done_valid),
    .victim_done_index      (victim_done_index),
    .own_wait_valid         (own_wait_valid),
    .own_wait_index         (own_wait_index),
    .own_done_valid         (own_done_valid),
    .own_done_index         (own_done_index),

    .data_sent_valid        (data_sent_valid),
    .data_sent_tag          (data_sent_tag),
    .entry_error            (entry_error),
    .data_hold              (data_hold),
    .cmp_bypass_valid       (cmp_bypass_valid),
    .cmp_bypass_tag         (cmp_bypass_tag),
    .cmp_bypass_error       (cmp_bypass_error),
    .writepull_wait         (writepull_wait),
    .writeback_read         (writeback_read),
    .writeback_index        (writeback_index),
    .writeback_grant        (writeback_grant),
    .writeback_addr         (writeback_addr),
    .writeback_done_valid   (writeback_done_valid),
    .writeback_done_index   (writeback_done_index),

    .tracker_used           (tracker_used),
    .event_req              (event_req),
    .event_retry            (event_retry),
    .event_goerr            (event_goerr)
  );

  assign fab_req_send = fab_req_valid;
  assign h2d_rsp_send = h2d_rsp_valid;

  // ---------------------------------------------------------------- snoop engine
  logic [SNOOP_DEPTH-1:0] snoop_data_accept;
  logic [SNOOP_DEPTH-1:0] snoop_entry_host;
  logic                   snoop_read;
  logic [SNOOP_BITS-1:0]  snoop_read_index;
  logic                   snoop_read_grant;
  logic [LINE_BITS-1:0]   snoop_read_addr;
  logic                   htag_read_valid;
  logic [SNOOP_BITS-1:0]  htag_read_index;
  logic                   htag_read_grant;
  logic [HTAG_BITS-1:0]   htag_read_data;
  logic                   snoop_data_done_valid;
  logic [SNOOP_BITS-1:0]  snoop_data_done_index;
  logic [5:0]             snoop_used;
  logic                   event_snoop;
  logic                   event_snoop_hit;
  logic                   event_backsnoop;

  cxlha_snoop_engine u_snoop (
    .clk                    (clk),
    .rst_n                  (rst_n_sync),
    .test_enable            (test_enable),

    .fab_snp_valid          (fab_snp_valid),
    .fab_snp_opcode         (fab_snp_opcode),
    .fab_snp_addr           (fab_snp_addr),
    .fab_snp_htag           (fab_snp_htag),
    .snp_slot_free          (snp_slot_free),

    .d2h_rsp_valid          (d2h_rsp_valid),
    .d2h_rsp_opcode         (d2h_rsp_opcode),
    .d2h_rsp_uqid           (d2h_rsp_uqid),
    .rsp_slot_free          (rsp_slot_free),

    .h2d_req_valid          (h2d_req_valid),
    .h2d_req_opcode         (h2d_req_opcode),
    .h2d_req_addr           (h2d_req_addr),
    .h2d_req_uqid           (h2d_req_uqid),
    .h2d_req_credit         (h2d_req_credit),

    .fab_srsp_valid         (fab_srsp_valid),
    .fab_srsp_opcode        (fab_srsp_opcode),
    .fab_srsp_htag          (fab_srsp_htag),
    .fab_srsp_credit        (fab_srsp_credit),

    .lookup_valid           (lookup_valid),
    .lookup_op              (lookup_op),
    .lookup_state           (lookup_state),
    .lookup_addr            (lookup_addr),
    .lookup_id              (lookup_id),
    .lookup_ready           (lookup_ready),
    .lookup_res_valid       (lookup_res_valid),
    .lookup_res_id          (lookup_res_id),
    .lookup_res_hit         (lookup_res_hit),
    .lookup_res_state       (lookup_res_state),

    .alloc_res_valid        (alloc_res_valid),
    .alloc_res_id           (alloc_res_id),
    .alloc_res_retry        (alloc_res_retry),
    .alloc_res_hit          (alloc_res_hit),
    .alloc_res_victim_valid (alloc_res_victim_valid),
    .alloc_res_victim_addr  (alloc_res_victim_addr),
    .alloc_line             (alloc_line),
    .victim_ready           (victim_ready),

    .update_valid           (snoop_update_valid),
    .update_state           (snoop_update_state),
    .update_addr            (snoop_update_addr),
    .update_id              (snoop_update_id),
    .update_ready           (snoop_update_ready),

    .snoop_search_addr      (snoop_search_addr),
    .snoop_hold_valid       (snoop_hold_valid),
    .snoop_hold_index       (snoop_hold_index),
    .snoop_read_match       (snoop_read_match),
    .snoop_read_index       (crossed_read_index),
    .read_granted           (read_granted),
    .request_search_addr     (request_search_addr),
    .request_search_priority (request_search_priority),
    .request_priority        (request_priority),
    .request_epoch           (request_epoch),
    .request_priority_addr   (request_priority_addr),
    .request_snoop_conflict  (request_snoop_conflict),
    .retire_valid           (retire_valid),
    .retire_index           (retire_index),
    .victim_done_valid      (victim_done_valid),
    .victim_done_index      (victim_done_index),
    .own_wait_valid         (own_wait_valid),
    .own_wait_index         (own_wait_index),
    .own_done_valid         (own_done_valid),
    .own_done_index         (own_done_index),

    .data_accept            (snoop_data_accept),
    .entry_host             (snoop_entry_host),
    .data_read_valid        (snoop_read),
    .data_read_index        (snoop_read_index),
    .data_read_grant        (snoop_read_grant),
    .data_read_addr         (snoop_read_addr),
    .htag_read_valid        (htag_read_valid),
    .htag_read_index        (htag_read_index),
    .htag_read_grant        (htag_read_grant),
    .htag_read_data         (htag_read_data),
    .data_done_valid        (snoop_data_done_valid),
    .data_done_index        (snoop_data_done_index),

    .snoop_used             (snoop_used),
    .event_snoop            (event_snoop),
    .event_snoop_hit        (event_snoop_hit),
    .event_backsnoop        (event_backsnoop)
  );

  assign h2d_req_send  = h2d_req_valid;
  assign fab_srsp_send = fab_srsp_valid;

  // ---------------------------------------------------------------- data paths
  logic event_writeback;

  cxlha_read_data u_read_data (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .test_enable      (test_enable),
    .fab_rdat_valid   (fab_rdat_valid),
    .fab_rdat_tag     (fab_rdat_tag),
    .fab_rdat_cqid    (fab_rdat_cqid),
    .fab_rdat_data    (fab_rdat_data),
    .fab_rdat_poison  (fab_rdat_poison),
    .rdat_slot_free   (rdat_slot_free),
    .h2d_data_valid   (h2d_data_valid),
    .h2d_data_cqid    (h2d_data_cqid),
    .h2d_data_data    (h2d_data_data),
    .h2d_data_poison  (h2d_data_poison),
    .h2d_data_goerr   (h2d_data_goerr),
    .h2d_data_credit  (h2d_data_credit),
    .entry_error      (entry_error),
    .data_hold        (data_hold),
    .cmp_bypass_valid (cmp_bypass_valid),
    .cmp_bypass_tag   (cmp_bypass_tag),
    .cmp_bypass_error (cmp_bypass_error),
    .data_sent_valid  (data_sent_valid),
    .data_sent_tag    (data_sent_tag)
  );

  assign h2d_data_send = h2d_data_valid;

  cxlha_write_data u_write_data (
    .clk                   (clk),
    .rst_n                 (rst_n_sync),
    .test_enable           (test_enable),
    .d2h_data_valid        (d2h_data_valid),
    .d2h_data_uqid         (d2h_data_uqid),
    .d2h_data_data         (d2h_data_data),
    .d2h_data_poison       (d2h_data_poison),
    .d2h_data_bogus        (d2h_data_bogus),
    .data_slot_free        (data_slot_free),
    .fab_wdat_valid        (fab_wdat_valid),
    .fab_wdat_kind         (fab_wdat_kind),
    .fab_wdat_htag         (fab_wdat_htag),
    .fab_wdat_addr         (fab_wdat_addr),
    .fab_wdat_data         (fab_wdat_data),
    .fab_wdat_poison       (fab_wdat_poison),
    .fab_wdat_credit       (fab_wdat_credit),
    .writepull_wait        (writepull_wait),
    .writeback_read        (writeback_read),
    .writeback_index       (writeback_index),
    .writeback_grant       (writeback_grant),
    .writeback_addr        (writeback_addr),
    .writeback_done_valid  (writeback_done_valid),
    .writeback_done_index  (writeback_done_index),
    .snoop_data_accept     (snoop_data_accept),
    .snoop_entry_host      (snoop_entry_host),
    .snoop_read            (snoop_read),
    .snoop_read_index      (snoop_read_index),
    .snoop_read_grant      (snoop_read_grant),
    .snoop_read_addr       (snoop_read_addr),
    .htag_read_valid       (htag_read_valid),
    .htag_read_index       (htag_read_index),
    .htag_read_grant       (htag_read_grant),
    .htag_read_data        (htag_read_data),
    .snoop_data_done_valid (snoop_data_done_valid),
    .snoop_data_done_index (snoop_data_done_index),
    .event_writeback       (event_writeback)
  );

  assign fab_wdat_send = fab_wdat_valid;

  // ---------------------------------------------------------------- registers
  logic        bridge_req;
  logic        bridge_write;
  logic [9:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        regs_ack;
  logic [31:0] regs_rdata;
  logic        regs_error;
  logic        clk_in_reset;

  cxlha_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .test_enable      (test_enable),
    .bridge_req       (bridge_req),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .regs_ack         (regs_ack),
    .regs_rdata       (regs_rdata),
    .regs_error       (regs_error),
    .clk_in_reset     (clk_in_reset),
    .event_req        (event_req),
    .event_snoop      (event_snoop),
    .event_snoop_hit  (event_snoop_hit),
    .event_backsnoop  (event_backsnoop),
    .event_writeback  (event_writeback),
    .event_retry      (event_retry),
    .event_goerr      (event_goerr),
    .init_done        (init_done),
    .tracker_used     (tracker_used),
    .snoop_used       (snoop_used),
    .credits_h2d_req  (credits_h2d_req),
    .credits_h2d_rsp  (credits_h2d_rsp),
    .credits_h2d_data (credits_h2d_data),
    .credits_fab_req  (credits_fab_req),
    .credits_fab_srsp (credits_fab_srsp),
    .credits_fab_wdat (credits_fab_wdat),
    .ctrl_req_en      (ctrl_req_en),
    .ctrl_cnt_en      (ctrl_cnt_en)
  );

  cxlha_ahb_bridge u_bridge (
    .hclk          (hclk),
    .hrst_n        (hrst_n_sync),
    .hrst_pin_n    (hrst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .bridge_req    (bridge_req),
    .bridge_write  (bridge_write),
    .bridge_addr   (bridge_addr),
    .bridge_wdata  (bridge_wdata),
    .regs_ack      (regs_ack),
    .regs_rdata    (regs_rdata),
    .regs_error    (regs_error),
    .clk_in_reset  (clk_in_reset)
  );

endmodule

