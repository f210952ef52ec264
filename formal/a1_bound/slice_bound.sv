module slice_bound
  import iommu_pkg::*;
#(
  parameter int INSTALL_LIMIT = 25,
  parameter int DEMAND_LATENCY = 13,
  parameter int PREFETCH_LATENCY = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [47:0] req_vaddr,
  input  logic [7:0]  req_len,
  input  logic        req_write,
  input  logic [1:0]  req_stream,
  input  logic        out_ready,
  input  logic        miss_credit,

  input  logic        fill_valid,
  input  logic [1:0]  fill_kind,
  input  logic [1:0]  fill_stream,
  input  logic        fill_fault,
  input  logic [35:0] fill_base,
  input  logic [35:0] fill_limit,
  input  logic [31:0] fill_offset,
  input  logic [1:0]  fill_perm,
  input  logic [11:0] fill_index,

  input  logic        inv_valid,
  input  logic [1:0]  inv_kind,
  input  logic [11:0] inv_index,
  input  logic [6:0]  inv_set,

  input  logic        ctl_prefetch,
  input  logic        track,

  // the miss unit's replay counters form an array, which the frontend keeps as a memory that no
  // expression here can name, so the proof script turns this port into a wire on its mapped words
  input  logic [11:0] replay_counter
);

  logic [3:0]  req_ready;
  logic        out_valid;
  logic [43:0] out_paddr;
  logic [7:0]  out_len;
  logic        out_write;
  logic [1:0]  out_stream;
  logic        out_fault;
  logic        miss_valid;
  logic        miss_kind;
  logic [1:0]  miss_stream;
  logic [35:0] miss_vpn;
  logic [11:0] miss_index;
  logic        inv_ack;
  logic [3:0]  scan_out;

  iommu_slice u_slice (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (4'b0000),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_vaddr    (req_vaddr),
    .req_len      (req_len),
    .req_write    (req_write),
    .req_stream   (req_stream),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_paddr    (out_paddr),
    .out_len      (out_len),
    .out_write    (out_write),
    .out_stream   (out_stream),
    .out_fault    (out_fault),
    .miss_valid   (miss_valid),
    .miss_kind    (miss_kind),
    .miss_stream  (miss_stream),
    .miss_vpn     (miss_vpn),
    .miss_index   (miss_index),
    .miss_credit  (miss_credit),
    .fill_valid   (fill_valid),
    .fill_kind    (fill_kind),
    .fill_stream  (fill_stream),
    .fill_fault   (fill_fault),
    .fill_base    (fill_base),
    .fill_limit   (fill_limit),
    .fill_offset  (fill_offset),
    .fill_perm    (fill_perm),
    .fill_index   (fill_index),
    .inv_valid    (inv_valid),
    .inv_kind     (inv_kind),
    .inv_index    (inv_index),
    .inv_set      (inv_set),
    .inv_ack      (inv_ack),
    .ctl_prefetch (ctl_prefetch)
  );

  // reset at the first two edges only
  logic reset_wait = 1'b0;
  logic reset_done = 1'b0;
  logic live;

  always_ff @(posedge clk) begin
    reset_wait <= 1'b1;
    reset_done <= reset_wait;
  end

  reset_once : assume property (@(posedge clk) rst_n == reset_done);

  assign live = reset_done && u_slice.reset_n;

  // misses seen by the walker, one flag for each kind and stream
  // a flag is set at the edge at which the walker's pin register takes the miss, and its age counts
  // edges from there, so a fill at the slice's pins in a cycle of age n is registered n + 1 edges later
  logic [2:0] miss_key;
  logic [2:0] fill_key;
  logic [7:0] miss_open;
  logic [31:0] miss_age;
  logic [3:0] fill_latency;

  assign miss_key = {miss_kind, miss_stream};
  assign fill_key = {fill_kind == FILL_PREFETCH, fill_stream};
  assign fill_latency = fill_kind == FILL_PREFETCH ? 4'(PREFETCH_LATENCY - 1) : 4'(DEMAND_LATENCY - 1);

  for (genvar k = 0; k < 8; k++) begin : g_miss
    always_ff @(posedge clk) begin
      if (!live) begin
        miss_open[k] <= 1'b0;
        miss_age[k*4 +: 4] <= 4'd0;
      end else if (miss_valid && miss_key == 3'(k)) begin
        miss_open[k] <= 1'b1;
        miss_age[k*4 +: 4] <= 4'd0;
      end else begin
        if (fill_valid && fill_key == 3'(k)) begin
          miss_open[k] <= 1'b0;
        end
        if (miss_age[k*4 +: 4] != 4'd15) begin
          miss_age[k*4 +: 4] <= miss_age[k*4 +: 4] + 4'd1;
        end
      end
    end
  end

  // walker behaviour at the fill pins
  // a prefetch fill past the array reads nothing and is the fastest, 6 edges: miss queue slot, dispatch
  // register, the prefetch engine's check and fill states and the fill bus register follow the pin register
  // a demand fill reads memory at least once, 13 edges: the engine's four address states and its read
  // state, the read master's address register, read data only after the address handshake (AXI4) and
  // the beat register come in addition to the same registers
  fill_kind_known : assume property (@(posedge clk) !live || !fill_valid || fill_kind != 2'd3);
  fill_answers_miss : assume property (@(posedge clk) !live || !fill_valid || miss_open[fill_key]);
  fill_after_walk : assume property (@(posedge clk) !live || !fill_valid || miss_age[fill_key*4 +: 4] >= fill_latency);

// the lemmas are proved on their own and then assumed, so that the bound is proved by induction
`ifdef CHECK_LEMMAS
  `define LEMMA assert
`elsif CHECK_WAIT
  `define LEMMA assume
`endif

`ifdef LEMMA
  // the slice keeps one miss of each kind and stream open
  one_miss_per_key : `LEMMA property (@(posedge clk) !live || !miss_valid || !miss_open[miss_key]);

  // fill queue occupancy
  logic [3:0] slot_count;
  logic [2:0] slot_span;

  always_comb begin
    slot_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      slot_count = slot_count + 4'(u_slice.u_fill.slot_valid_q[i]);
    end
  end

  assign slot_span = u_slice.u_fill.write_q - u_slice.u_fill.read_q;

  queue_pointers : `LEMMA property (@(posedge clk)
    !live || (slot_count == 4'd8 ? slot_span == 3'd0 : slot_count == {1'b0, slot_span}));

  for (genvar i = 0; i < 8; i++) begin : g_shape
    queue_contiguous : `LEMMA property (@(posedge clk)
      !live || u_slice.u_fill.slot_valid_q[i] == (slot_count == 4'd8 || {1'b0, 3'(3'(i) - u_slice.u_fill.read_q)} < slot_count));
  end

  // every open flag of the slice stands for exactly one miss on the wire, at the walker or held in the slice
  logic [2:0] held_count [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      held_count[k] = 3'(u_slice.u_fill.pin_valid_q && {u_slice.u_fill.pin_q[1:0] == FILL_PREFETCH, u_slice.u_fill.pin_q[3:2]} == 3'(k));
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (u_slice.u_fill.slot_valid_q[i] && {u_slice.u_fill.slot_data[i][1:0] == FILL_PREFETCH, u_slice.u_fill.slot_data[i][3:2]} == 3'(k)) begin
          held_count[k] = held_count[k] + 3'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_flag
    logic [2:0] demand_chain;
    logic [2:0] prefetch_chain;

    assign demand_chain = 3'(miss_valid && miss_key == 3'(s)) + 3'(miss_open[s]) + held_count[s];
    assign prefetch_chain = 3'(miss_valid && miss_key == 3'(4 + s)) + 3'(miss_open[4 + s]) + held_count[4 + s];

    demand_flag : `LEMMA property (@(posedge clk) !live || demand_chain == 3'(u_slice.u_miss.outstanding_q[s]));
    prefetch_wanted_idle : `LEMMA property (@(posedge clk)
      !live || !(u_slice.g_predictor[s].u_predictor.wanted && u_slice.g_predictor[s].u_predictor.outstanding_q));
    prefetch_flag : `LEMMA property (@(posedge clk)
      !live || prefetch_chain == 3'(u_slice.g_predictor[s].u_predictor.outstanding_q));

    // replays in flight, from the staged register to p3
    logic [2:0] replay_count;

    assign replay_count = 3'(u_slice.u_ingress.staged_valid_q && u_slice.u_ingress.staged_stream_q == 2'(s))
                          + 3'(u_slice.u_ingress.p0_valid && u_slice.u_ingress.p0_replay && u_slice.u_ingress.p0_stream == 2'(s))
                          + 3'(u_slice.u_range_cache.p1_valid && u_slice.u_range_cache.p1_replay && u_slice.u_range_cache.p1_stream == 2'(s))
                          + 3'(u_slice.u_range_select.p2_valid && u_slice.u_range_select.p2_replay && u_slice.u_range_select.p2_stream == 2'(s))
                          + 3'(u_slice.u_translate.p3_valid && u_slice.u_translate.p3_replay && u_slice.u_translate.p3_stream == 2'(s));

    // a stream with a demand miss open loads nothing into p0
    demand_silent : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_miss.outstanding_q[s]
      || (!u_slice.u_miss.replay_wanted_q[s] && replay_count == 3'd0
          && u_slice.u_miss.g_stream[s].u_queue.count_q != 4'd0 && !u_slice.u_ingress.ready_q[s]));

    replay_tally : `LEMMA property (@(posedge clk) !live || replay_counter[s*3 +: 3] == replay_count);
  end
`endif

  // one fill followed from its push to its turn, chosen by the free input track
  logic       tracking;
  logic [2:0] tracked_slot;
  logic [1:0] tracked_kind;
  logic       tracked_enable;
  logic [4:0] tracked_age;
  logic       track_start;
  logic       track_end;
  logic       tracked_head;
  logic       tracked_prefetch;

  assign track_start = live && !tracking && track && u_slice.u_fill.push;
  // a push into the followed slot would overwrite the fill, which then never installs, so following ends there too
  assign track_end = u_slice.clear
                     || (u_slice.u_fill.pop && u_slice.u_fill.read_q == tracked_slot)
                     || (u_slice.u_fill.push && u_slice.u_fill.write_q == tracked_slot);

  always_ff @(posedge clk) begin
    if (!live) begin
      tracking <= 1'b0;
      tracked_age <= 5'd0;
    end else if (track_start) begin
      tracking <= 1'b1;
      tracked_slot <= u_slice.u_fill.write_q;
      tracked_kind <= u_slice.u_fill.pin_q[1:0];
      tracked_enable <= u_slice.ctl_prefetch_q;
      tracked_age <= 5'd0;
    end else if (tracking && track_end) begin
      tracking <= 1'b0;
    end else if (tracking && tracked_age != 5'd31) begin
      tracked_age <= tracked_age + 5'd1;
    end
  end

  assign tracked_head = tracking && u_slice.u_fill.head_valid && u_slice.u_fill.read_q == tracked_slot;
  assign tracked_prefetch = tracked_kind == FILL_PREFETCH;

  // the age reads n in the cycle before the edge n + 1 after the push, at which an install takes effect
`ifdef CHECK_GATE
  prefetch_off_installs_nothing : assert property (@(posedge clk)
    !(live && tracked_head && tracked_prefetch && !tracked_enable && u_slice.range_install));
`endif

`ifdef CHECK_WAIT
  prefetch_install_in_time : assert property (@(posedge clk)
    !(live && tracked_head && tracked_prefetch && u_slice.range_install) || tracked_age <= 5'(INSTALL_LIMIT - 1));
`endif

`ifdef COVER_WAIT
  prefetch_install_at_limit : cover property (@(posedge clk)
    live && tracked_head && tracked_prefetch && u_slice.range_install && tracked_age == 5'(INSTALL_LIMIT - 1));
`endif

endmodule
