module slice_ingress #(
  parameter int GROUPS = 3,
  parameter int REPLAY_DEPTH = 8,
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

  input  logic                   block_issue,

  input  logic                   egress_write,
  input  logic [1:0]             egress_stream,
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

  logic        ready_q [4];
  logic [3:0]  stream_load_q [4];
  logic [3:0]  egress_load_q;

  logic        skid_valid_q;
  logic [47:0] skid_vaddr_q;
  logic [7:0]  skid_len_q;
  logic        skid_write_q;
  logic [1:0]  skid_stream_q;

  logic        accept;
  logic        skid_take;
  logic        input_take;
  logic        skid_load;
  logic        skid_valid_next;
  logic        egress_room;
  logic        load_p0;

  logic [47:0] issue_vaddr;
  logic [7:0]  issue_len;
  logic        issue_write;
  logic [1:0]  issue_stream;
  logic        issue_replay;
  logic [2:0]  issue_slot;
  logic        issue_forced;

  // slot selection
  // a request taken while a replay or a page fill holds p0 waits in the skid buffer, so ready needs no look-ahead
  assign accept = req_valid && ready_q[req_stream];
  assign egress_room = egress_load_q <= 4'(EGRESS_CAPACITY - 2);
  assign replay_take = replay_valid && !block_issue && egress_room;
  assign skid_take = skid_valid_q && !replay_take && !block_issue;
  assign input_take = accept && !skid_valid_q && !replay_take && !block_issue;
  assign skid_load = accept && !input_take;
  assign skid_valid_next = skid_load || (skid_valid_q && !skid_take);
  assign load_p0 = replay_take || skid_take || input_take;

  always_comb begin
    issue_vaddr = req_vaddr;
    issue_len = req_len;
    issue_write = req_write;
    issue_stream = req_stream;
    issue_replay = 1'b0;
    issue_slot = 3'd0;
    issue_forced = 1'b0;
    if (replay_take) begin
      issue_vaddr = replay_vaddr;
      issue_len = replay_len;
      issue_write = replay_write;
      issue_stream = replay_stream;
      issue_replay = 1'b1;
      issue_slot = replay_slot;
      issue_forced = replay_forced;
    end else if (skid_valid_q) begin
      issue_vaddr = skid_vaddr_q;
      issue_len = skid_len_q;
      issue_write = skid_write_q;
      issue_stream = skid_stream_q;
    end
  end

  // skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_vaddr_q <= req_vaddr;
      skid_len_q <= req_len;
      skid_write_q <= req_write;
      skid_stream_q <= req_stream;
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
      p0_replay <= issue_replay;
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

  // occupancy counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_load_q <= 4'd0;
    end else begin
      egress_load_q <= egress_load_q + 4'(accept) + 4'(replay_take) - 4'(out_pop) - 4'(p3_drop);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_stream
    logic accepted;
    logic finished;

    assign accepted = accept && req_stream == 2'(s);
    assign finished = egress_write && egress_stream == 2'(s);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stream_load_q[s] <= 4'd0;
      end else begin
        stream_load_q[s] <= stream_load_q[s] + 4'(accepted) - 4'(finished);
      end
    end

    // ready assumes one more request at this edge and one at the next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[s] <= 1'b0;
      end else begin
        ready_q[s] <= !skid_valid_next
                      && stream_load_q[s] <= 4'(REPLAY_DEPTH - 2)
                      && egress_load_q <= 4'(EGRESS_CAPACITY - 4);
      end
    end

    assign req_ready[s] = ready_q[s];

    stream_load_bound : assert property (@(posedge clk) disable iff (!rst_n)
      stream_load_q[s] <= 4'(REPLAY_DEPTH));
  end

  skid_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !(accept && skid_valid_q && !skid_take));

  egress_load_bound : assert property (@(posedge clk) disable iff (!rst_n)
    egress_load_q <= 4'(EGRESS_CAPACITY));

endmodule
