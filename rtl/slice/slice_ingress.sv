module slice_ingress #(
  parameter int GROUPS = 3,
  parameter int EGRESS_CAPACITY = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   req_valid,
  output logic [3:0]             req_ready,
  input  logic [47:0]            req_vaddr,
  input  logic [7:0]             req_len,
  input  logic                   req_write,
  input  logic [1:0]             req_stream,

  input  logic                   replay_valid,
  input  logic [1:0]             replay_stream,
  input  logic [2:0]             replay_slot,
  input  logic                   replay_forced,
  input  logic [47:0]            replay_vaddr,
  input  logic [7:0]             replay_len,
  input  logic                   replay_write,
  output logic                   replay_take,

  input  logic                   fill_claim,
  input  logic [3:0]             queue_empty,

  input  logic                   out_pop,
  input  logic                   p3_drop,

  output logic                   p0_valid,
  output logic                   p0_replay,
  output logic [2:0]             p0_slot,
  output logic                   p0_forced,
  output logic [1:0]             p0_stream,
  output logic [47:0]            p0_vaddr,
  output logic [7:0]             p0_len,
  output logic                   p0_write,
  output logic [GROUPS*36-1:0]   p0_vpn_copy,
  output logic [6:0]             p0_set
);

  logic [3:0]  ready_q;
  logic [3:0]  egress_load_q;
  logic [3:0]  egress_base;
  logic [3:0]  egress_accepted;

  logic        staged_valid_q;
  logic [47:0] staged_vaddr_q;
  logic [7:0]  staged_len_q;
  logic        staged_write_q;
  logic [1:0]  staged_stream_q;
  logic [2:0]  staged_slot_q;
  logic        staged_forced_q;

  logic        accept;
  logic        egress_room;
  logic        input_open;
  logic        load_p0;

  logic [47:0] issue_vaddr;
  logic [7:0]  issue_len;
  logic        issue_write;
  logic [1:0]  issue_stream;
  logic [2:0]  issue_slot;
  logic        issue_forced;

  // slot planning
  // each p0 slot is planned a cycle ahead, so that ready is already low at an edge that a replay or a
  // page fill's idle cycle takes, and no request waits between the pins and p0
  assign accept = req_valid && ready_q[req_stream];
  assign egress_room = egress_load_q <= 4'(EGRESS_CAPACITY - 2);
  assign replay_take = replay_valid && egress_room && !fill_claim;
  assign input_open = !replay_take && !fill_claim && egress_room;
  assign load_p0 = staged_valid_q || accept;

  // staged replay
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= replay_take;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      staged_vaddr_q <= replay_vaddr;
      staged_len_q <= replay_len;
      staged_write_q <= replay_write;
      staged_stream_q <= replay_stream;
      staged_slot_q <= replay_slot;
      staged_forced_q <= replay_forced;
    end
  end

  always_comb begin
    issue_vaddr = req_vaddr;
    issue_len = req_len;
    issue_write = req_write;
    issue_stream = req_stream;
    issue_slot = 3'd0;
    issue_forced = 1'b0;
    if (staged_valid_q) begin
      issue_vaddr = staged_vaddr_q;
      issue_len = staged_len_q;
      issue_write = staged_write_q;
      issue_stream = staged_stream_q;
      issue_slot = staged_slot_q;
      issue_forced = staged_forced_q;
    end
  end

  // p0 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= load_p0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_p0) begin
      p0_replay <= staged_valid_q;
      p0_slot <= issue_slot;
      p0_forced <= issue_forced;
      p0_stream <= issue_stream;
      p0_vaddr <= issue_vaddr;
      p0_len <= issue_len;
      p0_write <= issue_write;
      p0_set <= issue_vaddr[18:12];
    end
  end

  // one page-number copy for each group of four range entries
  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge clk) begin
      if (load_p0) begin
        p0_vpn_copy[g*36 +: 36] <= issue_vaddr[47:12];
      end
    end
  end

  // results that p0 to p3 and the egress queue hold
  // accept arrives late from the request pins, so it selects between two sums made without it
  assign egress_base = egress_load_q + 4'(staged_valid_q) - 4'(out_pop) - 4'(p3_drop);
  assign egress_accepted = egress_base + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_load_q <= 4'd0;
    end else begin
      egress_load_q <= accept ? egress_accepted : egress_base;
    end
  end

  // ready
  // a stream's ready stays low while its replay queue holds requests, so that each request is
  // replayed once and the queue never holds more than the six taken up to the first miss
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 4'b0000;
    end else begin
      ready_q <= {4{input_open}} & queue_empty;
    end
  end

  assign req_ready = ready_q;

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

  one_load_per_edge : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    !(staged_valid_q && accept));

  egress_load_bound : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    egress_load_q <= 4'(EGRESS_CAPACITY));
`endif

endmodule
