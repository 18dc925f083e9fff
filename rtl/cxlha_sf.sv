// -----------------------------------------------------------------------------
// cxlha_sf.sv : snoop filter with four bank pipelines
// -----------------------------------------------------------------------------

module cxlha_sf
  import cxlha_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // ---------------------------------------------------------------- control
  output logic                  init_done,
  input  logic                  victim_ready,

  // ---------------------------------------------------------------- port 0
  input  logic                  p0_valid,
  input  logic [1:0]            p0_op,
  input  logic [1:0]            p0_state,
  input  logic [LINE_BITS-1:0]  p0_addr,
  input  logic [6:0]            p0_id,
  output logic                  p0_ready,
  output logic                  p0_res_valid,
  output logic [6:0]            p0_res_id,
  output logic [1:0]            p0_res_op,
  output logic                  p0_res_hit,
  output logic [1:0]            p0_res_way,
  output logic [1:0]            p0_res_state,
  output logic                  p0_res_retry,
  output logic                  p0_res_victim_valid,
  output logic [LINE_BITS-1:0]  p0_res_victim_addr,
  output logic [1:0]            p0_res_victim_state,

  // ---------------------------------------------------------------- port 1
  input  logic                  p1_valid,
  input  logic [1:0]            p1_op,
  input  logic [1:0]            p1_state,
  input  logic [LINE_BITS-1:0]  p1_addr,
  input  logic [6:0]            p1_id,
  output logic                  p1_ready,
  output logic                  p1_res_valid,
  output logic [6:0]            p1_res_id,
  output logic [1:0]            p1_res_op,
  output logic                  p1_res_hit,
  output logic [1:0]            p1_res_way,
  output logic [1:0]            p1_res_state,
  output logic                  p1_res_retry,
  output logic                  p1_res_victim_valid,
  output logic [LINE_BITS-1:0]  p1_res_victim_addr,
  output logic [1:0]            p1_res_victim_state,

  // ---------------------------------------------------------------- port 2
  input  logic                  p2_valid,
  input  logic [1:0]            p2_op,
  input  logic [1:0]            p2_state,
  input  logic [LINE_BITS-1:0]  p2_addr,
  input  logic [6:0]            p2_id,
  output logic                  p2_ready,
  output logic                  p2_res_valid,
  output logic [6:0]            p2_res_id,
  output logic [1:0]            p2_res_op,
  output logic                  p2_res_hit,
  output logic [1:0]            p2_res_way,
  output logic [1:0]            p2_res_state,
  output logic                  p2_res_retry,
  output logic                  p2_res_victim_valid,
  output logic [LINE_BITS-1:0]  p2_res_victim_addr,
  output logic [1:0]            p2_res_victim_state
);

  localparam int PORTS = 3;
  localparam int BANKS = SF_BANKS;

  localparam logic [1:0] SF_OP_ALLOC = 2'd1;

  // result fields other than the victim: id, op, hit, way, state, retry
  localparam int BODY_BITS = 15;

  // ---------------------------------------------------------------- port arrays
  logic [PORTS-1:0]      port_valid;
  logic [1:0]            port_op    [PORTS];
  logic [1:0]            port_state [PORTS];
  logic [LINE_BITS-1:0]  port_addr  [PORTS];
  logic [6:0]            port_id    [PORTS];
  logic [PORTS-1:0]      port_ready;

  assign port_valid    = {p2_valid, p1_valid, p0_valid};
  assign port_op[0]    = p0_op;
  assign port_op[1]    = p1_op;
  assign port_op[2]    = p2_op;
  assign port_state[0] = p0_state;
  assign port_state[1] = p1_state;
  assign port_state[2] = p2_state;
  assign port_addr[0]  = p0_addr;
  assign port_addr[1]  = p1_addr;
  assign port_addr[2]  = p2_addr;
  assign port_id[0]    = p0_id;
  assign port_id[1]    = p1_id;
  assign port_id[2]    = p2_id;
  assign p0_ready      = port_ready[0];
  assign p1_ready      = port_ready[1];
  assign p2_ready      = port_ready[2];

  // ---------------------------------------------------------------- initialization
  logic       init_done_q;
  logic [7:0] init_row;
  logic       init_next;
  logic [7:0] init_next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
      init_row    <= '0;
    end else if (!init_done_q) begin
      init_done_q <= (init_row == 8'hFF);
      init_row    <= init_row + 8'd1;
    end
  end

  assign init_done     = init_done_q;
  assign init_next     = !init_done_q && (init_row != 8'hFF);
  assign init_next_row = init_row + 8'd1;

  // ---------------------------------------------------------------- bank arbitration
  // Lookups go first unless the bank refused an allocation or update in its
  // last open cycle. Updates go ahead of allocations unless an update was last
  // taken over a waiting allocation. Both flags are flops, so the lookup
  // port's ready never waits for the other ports' requests. A refused
  // allocation or update is offered again in the next cycle, so every port
  // gets its bank within four open cycles, and a grant lands ahead of a new
  // allocation that reaches the bank with it or after it.
  logic [BANKS-1:0] bank_avail;
  logic [BANKS-1:0] bank_open;
  logic [PORTS-1:0] bank_request [BANKS];
  logic [PORTS-1:0] bank_ready   [BANKS];
  logic [PORTS-1:0] bank_grant   [BANKS];
  logic [BANKS-1:0] lookup_yield;
  logic [BANKS-1:0] alloc_first;
  logic [BANKS-1:0] lookup_yield_next;
  logic [BANKS-1:0] alloc_first_next;

  assign bank_open = {BANKS{init_done_q}} & bank_avail;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_request[b][p] = port_valid[p] && (port_addr[p][1:0] == 2'(b));
      end
      bank_ready[b][0] = bank_open[b] && !lookup_yield[b];
      bank_ready[b][1] = bank_open[b] && !(bank_request[b][0] && !lookup_yield[b]) &&
                         !(bank_request[b][2] && !alloc_first[b]);
      bank_ready[b][2] = bank_open[b] && !(bank_request[b][0] && !lookup_yield[b]) &&
                         !(bank_request[b][1] && alloc_first[b]);
      bank_grant[b]    = bank_request[b] & bank_ready[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_yield_next[b] = lookup_yield[b];
      alloc_first_next[b]  = alloc_first[b];
      if (bank_open[b]) begin
        lookup_yield_next[b] = !lookup_yield[b] &&
                               ((bank_request[b][1] && !bank_grant[b][1]) ||
                                (bank_request[b][2] && !bank_grant[b][2]));
        if (bank_grant[b][1]) begin
          alloc_first_next[b] = 1'b0;
        end else if (bank_grant[b][2] && bank_request[b][1]) begin
          alloc_first_next[b] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_yield <= '0;
      alloc_first  <= '0;
    end else begin
      lookup_yield <= lookup_yield_next;
      alloc_first  <= alloc_first_next;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_ready[p] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (port_addr[p][1:0] == 2'(b)) begin
          port_ready[p] = bank_ready[b][p];
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank inputs
  logic [1:0]  bank_op    [BANKS];
  logic [1:0]  bank_state [BANKS];
  logic [29:0] bank_tag   [BANKS];
  logic [7:0]  bank_row   [BANKS];
  logic [6:0]  bank_id    [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_op[b]    = '0;
      bank_state[b] = '0;
      bank_tag[b]   = '0;
      bank_row[b]   = '0;
      bank_id[b]    = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_op[b]    = bank_op[b]    | ({2{bank_grant[b][p]}}  & port_op[p]);
        bank_state[b] = bank_state[b] | ({2{bank_grant[b][p]}}  & port_state[p]);
        bank_tag[b]   = bank_tag[b]   | ({30{bank_grant[b][p]}} & port_addr[p][39:10]);
        bank_row[b]   = bank_row[b]   | ({8{bank_grant[b][p]}}  & port_addr[p][9:2]);
        bank_id[b]    = bank_id[b]    | ({7{bank_grant[b][p]}}  & port_id[p]);
      end
    end
  end

  // ---------------------------------------------------------------- victim arbitration
  logic [BANKS-1:0] victim_need;
  logic [BANKS-1:0] victim_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      victim_grant[b] = victim_ready;
      for (int c = 0; c < b; c++) begin
        if (victim_need[c]) begin
          victim_grant[b] = 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank pipelines
  logic [PORTS-1:0]     s1_port_valid    [BANKS];
  logic [PORTS-1:0]     res_port_valid   [BANKS];
  logic [PORTS-1:0]     res_port_victim  [BANKS];
  logic [6:0]           res_id           [BANKS];
  logic [1:0]           res_op           [BANKS];
  logic                 res_hit          [BANKS];
  logic [1:0]           res_way          [BANKS];
  logic [1:0]           res_state        [BANKS];
  logic                 res_retry        [BANKS];
  logic [BODY_BITS-1:0] res_body         [BANKS];
  logic [6:0]           s1_victim_id     [BANKS];
  logic [1:0]           s1_victim_way    [BANKS];
  logic [LINE_BITS-1:0] s1_victim_addr   [BANKS];
  logic [1:0]           s1_victim_state  [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cxlha_sf_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk              (clk),
      .rst_n            (rst_n),
      .init_next        (init_next),
      .init_next_row    (init_next_row),
      .avail            (bank_avail[b]),
      .in_port_valid    (bank_grant[b]),
      .in_op            (bank_op[b]),
      .in_state         (bank_state[b]),
      .in_tag           (bank_tag[b]),
      .in_row           (bank_row[b]),
      .in_id            (bank_id[b]),
      .victim_need      (victim_need[b]),
      .victim_grant     (victim_grant[b]),
      .s1_port_valid    (s1_port_valid[b]),
      .res_port_valid   (res_port_valid[b]),
      .res_port_victim  (res_port_victim[b]),
      .res_id           (res_id[b]),
      .res_op           (res_op[b]),
      .res_hit          (res_hit[b]),
      .res_way          (res_way[b]),
      .res_state        (res_state[b]),
      .res_retry        (res_retry[b]),
      .s1_victim_id     (s1_victim_id[b]),
      .s1_victim_way    (s1_victim_way[b]),
      .s1_victim_addr   (s1_victim_addr[b]),
      .s1_victim_state  (s1_victim_state[b])
    );

    assign res_body[b] = {res_id[b], res_op[b], res_hit[b], res_way[b], res_state[b], res_retry[b]};
  end

  // ---------------------------------------------------------------- victim result register
  // At most one bank takes a victim a cycle, so one register serves all banks
  // and ports. The victim fields then leave the filter straight from flops,
  // which keeps the bank merge off the long wire to the snoop tracker.
  logic [BANKS-1:0]     victim_first;
  logic [PORTS-1:0]     victim_port_next;
  logic [BODY_BITS-1:0] victim_body_next;
  logic [LINE_BITS-1:0] victim_addr_next;
  logic [1:0]           victim_state_next;
  logic [PORTS-1:0]     victim_port_q;
  logic [BODY_BITS-1:0] victim_body_q;
  logic [LINE_BITS-1:0] victim_addr_q;
  logic [1:0]           victim_state_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      victim_first[b] = victim_need[b];
      for (int c = 0; c < b; c++) begin
        if (victim_need[c]) begin
          victim_first[b] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    victim_port_next  = '0;
    victim_body_next  = '0;
    victim_addr_next  = '0;
    victim_state_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      victim_port_next  = victim_port_next  | ({PORTS{victim_first[b]}} & s1_port_valid[b]);
      victim_body_next  = victim_body_next  | ({BODY_BITS{victim_first[b]}} &
                                               {s1_victim_id[b], SF_OP_ALLOC, 1'b0, s1_victim_way[b],
                                                s1_victim_state[b], 1'b0});
      victim_addr_next  = victim_addr_next  | ({LINE_BITS{victim_first[b]}} & s1_victim_addr[b]);
      victim_state_next = victim_state_next | ({2{victim_first[b]}} & s1_victim_state[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_port_q <= '0;
    end else begin
      victim_port_q <= victim_port_next & {PORTS{victim_ready}};
    end
  end

  always_ff @(posedge clk) begin
    victim_body_q  <= victim_body_next;
    victim_addr_q  <= victim_addr_next;
    victim_state_q <= victim_state_next;
  end

  // ---------------------------------------------------------------- result merge
  // A bank whose S0 was held can finish in the same cycle as another bank
  // serving the same port. The extra results wait in a two-entry queue per
  // port. A victim result is never queued, so victims still leave one a cycle
  // in the cycle after their S1.
  logic [BODY_BITS-1:0] out_body         [PORTS];
  logic                 out_valid        [PORTS];
  logic                 out_victim_valid [PORTS];
  logic [LINE_BITS-1:0] out_victim_addr  [PORTS];
  logic [1:0]           out_victim_state [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_merge
    logic [BANKS-1:0]     first_bank;
    logic [BANKS-1:0]     first_bank_next;
    logic [BANKS-1:0]     bank_valid;
    logic [BANKS-1:0]     bank_victim;
    logic                 any_victim;
    logic [1:0]           queue_valid;
    logic [BODY_BITS-1:0] queue_body      [2];
    logic [1:0]           queue_valid_next;
    logic [BODY_BITS-1:0] queue_body_next [2];
    logic [BODY_BITS-1:0] bank_body;
    logic [3:0]           pending;

    // per-bank flags of this port
    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        bank_valid[b]  = res_port_valid[b][p];
        bank_victim[b] = res_port_victim[b][p];
      end
    end

    assign any_victim = victim_port_q[p];

    // lowest bank with a result next cycle, taken from S1 ahead of time
    always_comb begin
      first_bank_next = '0;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (s1_port_valid[b][p]) begin
          first_bank_next    = '0;
          first_bank_next[b] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_bank <= '0;
      end else begin
        first_bank <= first_bank_next;
      end
    end

    // output selection
    always_comb begin
      bank_body = '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_body = bank_body | ({BODY_BITS{first_bank[b]}} & res_body[b]);
      end
    end

    assign out_valid[p]        = any_victim || queue_valid[0] || |bank_valid;
    assign out_victim_valid[p] = any_victim;
    assign out_victim_addr[p]  = victim_addr_q;
    assign out_victim_state[p] = victim_state_q;
    assign out_body[p]         = any_victim ? victim_body_q : (queue_valid[0] ? queue_body[0] : bank_body);

    // Pending results in age order are the queue, then the banks from the
    // lowest. The one sent is either the victim or the first pending one.
    always_comb begin
      logic sent;
      sent               = any_victim;
      pending            = '0;
      queue_valid_next   = '0;
      queue_body_next[0] = queue_body[0];
      queue_body_next[1] = queue_body[1];

      for (int i = 0; i < 2; i++) begin
        if (queue_valid[i]) begin
          if (!sent) begin
            sent = 1'b1;
          end else begin
            if (pending == 4'd0) begin
              queue_body_next[0] = queue_body[i];
            end else begin
              queue_body_next[1] = queue_body[i];
            end
            pending = pending + 4'd1;
          end
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        if (bank_valid[b] && !bank_victim[b]) begin
          if (!sent) begin
            sent = 1'b1;
          end else begin
            if (pending == 4'd0) begin
              queue_body_next[0] = res_body[b];
            end else begin
              queue_body_next[1] = res_body[b];
            end
            pending = pending + 4'd1;
          end
        end
      end

      queue_valid_next[0] = (pending >= 4'd1);
      queue_valid_next[1] = (pending >= 4'd2);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_valid <= '0;
      end else begin
        queue_valid <= queue_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      queue_body[0] <= queue_body_next[0];
      queue_body[1] <= queue_body_next[1];
    end

    // Each port issues at most one operation a cycle and an operation is held
    // at most two cycles in S0, so no more than two results are ever pending.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        queue_bound : assert (pending <= 4'd2);
        victim_same : assert (any_victim == |bank_victim);
      end
    end
  end

  // ---------------------------------------------------------------- result ports
  assign {p0_res_id, p0_res_op, p0_res_hit, p0_res_way, p0_res_state, p0_res_retry} = out_body[0];
  assign {p1_res_id, p1_res_op, p1_res_hit, p1_res_way, p1_res_state, p1_res_retry} = out_body[1];
  assign {p2_res_id, p2_res_op, p2_res_hit, p2_res_way, p2_res_state, p2_res_retry} = out_body[2];

  assign p0_res_valid        = out_valid[0];
  assign p1_res_valid        = out_valid[1];
  assign p2_res_valid        = out_valid[2];
  assign p0_res_victim_valid = out_victim_valid[0];
  assign p1_res_victim_valid = out_victim_valid[1];
  assign p2_res_victim_valid = out_victim_valid[2];
  assign p0_res_victim_addr  = out_victim_addr[0];
  assign p1_res_victim_addr  = out_victim_addr[1];
  assign p2_res_victim_addr  = out_victim_addr[2];
  assign p0_res_victim_state = out_victim_state[0];
  assign p1_res_victim_state = out_victim_state[1];
  assign p2_res_victim_state = out_victim_state[2];

endmodule
