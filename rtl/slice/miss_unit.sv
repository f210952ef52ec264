module miss_unit
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        p3_valid,
  input  logic        p3_replay,
  input  logic [1:0]  p3_stream,
  input  logic [47:0] p3_vaddr,
  input  logic [7:0]  p3_len,
  input  logic        p3_write,
  input  logic        queue_push,
  input  logic        queue_retire,
  input  logic        queue_rewind,
  output logic [3:0]  queue_empty,
  output logic [11:0] queue_head,

  output logic        replay_valid,
  output logic [1:0]  replay_stream,
  output logic [2:0]  replay_slot,
  output logic        replay_forced,
  output logic [47:0] replay_vaddr,
  output logic [7:0]  replay_len,
  output logic        replay_write,
  input  logic        replay_take,

  input  logic [3:0]  demand_done,
  input  logic [3:0]  demand_fault,
  input  logic [3:0]  dropped_demand,

  input  logic [3:0]  prefetch_wanted,
  input  logic [47:0] prefetch_index,
  output logic [3:0]  prefetch_sent,

  output logic        miss_valid,
  output logic        miss_kind,
  output logic [1:0]  miss_stream,
  output logic [35:0] miss_vpn,
  output logic [11:0] miss_index,
  input  logic        miss_credit
);

  logic [3:0]  replay_wanted_q;
  logic [3:0]  head_fault_q;
  logic [3:0]  outstanding_q;
  logic [2:0]  inflight_q [4];
  logic [3:0]  pending;
  logic [3:0]  emptying;
  logic [3:0]  replay_candidate;
  logic [3:0]  demand_request;
  logic [35:0] head_vpn [4];
  logic [2:0]  issue_slot [4];
  logic [47:0] issue_vaddr [4];
  logic [7:0]  issue_len [4];
  logic        issue_write [4];

  logic        replay_active_q;
  logic [1:0]  replay_stream_q;
  logic        replay_rearbitrate;
  logic        replay_any;
  logic [1:0]  replay_grant;

  logic        credit_pin_q;
  logic [1:0]  credits_q;
  logic        demand_any;
  logic [1:0]  demand_grant;
  logic        prefetch_any;
  logic [1:0]  prefetch_grant;
  logic        send_demand;
  logic        send_prefetch;

  // replay queues and their control
  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic own;
    logic issue;

    assign own = p3_stream == 2'(s);
    assign issue = replay_take && replay_stream_q == 2'(s);

    replay_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .push        (queue_push && own),
      .push_vaddr  (p3_vaddr),
      .push_len    (p3_len),
      .push_write  (p3_write),
      .retire      (queue_retire && own),
      .rewind      (queue_rewind && own),
      .issue       (issue),
      .empty       (queue_empty[s]),
      .pending     (pending[s]),
      .emptying    (emptying[s]),
      .head_slot   (queue_head[s*3 +: 3]),
      .head_vpn    (head_vpn[s]),
      .issue_slot  (issue_slot[s]),
      .issue_vaddr (issue_vaddr[s]),
      .issue_len   (issue_len[s]),
      .issue_write (issue_write[s])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        replay_wanted_q[s] <= 1'b0;
        head_fault_q[s] <= 1'b0;
        outstanding_q[s] <= 1'b0;
        inflight_q[s] <= 3'd0;
      end else begin
        if (demand_done[s]) begin
          replay_wanted_q[s] <= 1'b1;
        end else if ((queue_rewind && own) || emptying[s]) begin
          replay_wanted_q[s] <= 1'b0;
        end
        if (demand_fault[s]) begin
          head_fault_q[s] <= 1'b1;
        end else if (queue_retire && own) begin
          head_fault_q[s] <= 1'b0;
        end
        if (send_demand && demand_grant == 2'(s)) begin
          outstanding_q[s] <= 1'b1;
        end else if (demand_done[s] || dropped_demand[s]) begin
          outstanding_q[s] <= 1'b0;
        end
        inflight_q[s] <= inflight_q[s] + 3'(issue) - 3'(p3_valid && p3_replay && own);
      end
    end

    assign replay_candidate[s] = replay_wanted_q[s] && pending[s];
    assign demand_request[s] = !queue_empty[s]
                               && !outstanding_q[s]
                               && !replay_wanted_q[s]
                               && inflight_q[s] == 3'd0;
  end

  // replay issue, one stream at a time
  assign replay_rearbitrate = !replay_active_q || !replay_candidate[replay_stream_q];

  stream_arbiter u_replay_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (replay_candidate),
    .advance (replay_rearbitrate),
    .any     (replay_any),
    .grant   (replay_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active_q <= 1'b0;
      replay_stream_q <= 2'd0;
    end else if (replay_rearbitrate) begin
      replay_active_q <= replay_any;
      replay_stream_q <= replay_grant;
    end
  end

  assign replay_valid = replay_active_q && replay_candidate[replay_stream_q];
  assign replay_stream = replay_stream_q;
  assign replay_slot = issue_slot[replay_stream_q];
  assign replay_vaddr = issue_vaddr[replay_stream_q];
  assign replay_len = issue_len[replay_stream_q];
  assign replay_write = issue_write[replay_stream_q];
  assign replay_forced = head_fault_q[replay_stream_q]
                         && issue_slot[replay_stream_q] == queue_head[replay_stream_q*3 +: 3];

  // miss requests, demand ahead of prefetch
  stream_arbiter u_demand_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (demand_request),
    .advance (send_demand),
    .any     (demand_any),
    .grant   (demand_grant)
  );

  stream_arbiter u_prefetch_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (prefetch_wanted),
    .advance (send_prefetch),
    .any     (prefetch_any),
    .grant   (prefetch_grant)
  );

  assign send_demand = credits_q != 2'd0 && demand_any;
  assign send_prefetch = credits_q != 2'd0 && !demand_any && prefetch_any;

  for (genvar s = 0; s < 4; s++) begin : g_sent
    assign prefetch_sent[s] = send_prefetch && prefetch_grant == 2'(s);
  end

  // credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pin_q <= 1'b0;
      credits_q <= 2'd2;
    end else begin
      credit_pin_q <= miss_credit;
      credits_q <= credits_q - 2'(send_demand || send_prefetch) + 2'(credit_pin_q);
    end
  end

  // miss port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
      miss_kind <= MISS_DEMAND;
      miss_stream <= 2'd0;
    end else begin
      miss_valid <= send_demand || send_prefetch;
      if (send_demand) begin
        miss_kind <= MISS_DEMAND;
        miss_stream <= demand_grant;
      end else if (send_prefetch) begin
        miss_kind <= MISS_PREFETCH;
        miss_stream <= prefetch_grant;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_demand) begin
      miss_vpn <= head_vpn[demand_grant];
    end
    if (send_prefetch) begin
      miss_index <= prefetch_index[prefetch_grant*12 +: 12];
    end
  end

`ifndef SYNTHESIS
  // hold the checks off until a reset has acted, because the state before it is random or unknown: the reset must be low at 6 edges in a row, more than the random start of the synchronizer's three stages and the reset registers behind it can give
  // the flag rises one edge late, since a check at the edge that applies the reset still samples the old state
  bit reset_applied = 1'b0; int unsigned reset_low = 0;
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_low <= rst_n === 1'b0 ? reset_low + 1 : 0;
  always @(posedge clk) begin
    if (rst_n === 1'b0 && reset_low >= 5) begin
      reset_applied <= 1'b1;
    end
    reset_seen <= reset_applied;
  end

  for (genvar s = 0; s < 4; s++) begin : g_check
    one_demand_per_stream : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
      (send_demand && demand_grant == 2'(s)) |-> !outstanding_q[s]);
  end

  credits_bounded : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    credits_q <= 2'd2);

  credits_not_exceeded : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(credits_q == 2'd2 && credit_pin_q && !(send_demand || send_prefetch)));
`endif

endmodule
