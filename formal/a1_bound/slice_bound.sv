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
`elsif CHECK_ARRIVAL
  `define LEMMA assume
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

  held_kind_known : `LEMMA property (@(posedge clk)
    !live || !u_slice.u_fill.pin_valid_q || u_slice.u_fill.pin_q[1:0] != 2'd3);

  for (genvar i = 0; i < 8; i++) begin : g_kind
    slot_kind_known : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_fill.slot_valid_q[i] || u_slice.u_fill.slot_data[i][1:0] != 2'd3);
  end

  // every open flag of the slice stands for exactly one miss on the wire, at the walker or held in the slice
  logic [3:0] held_count [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      held_count[k] = 4'(u_slice.u_fill.pin_valid_q && {u_slice.u_fill.pin_q[1:0] == FILL_PREFETCH, u_slice.u_fill.pin_q[3:2]} == 3'(k));
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 8; k++) begin
        if (u_slice.u_fill.slot_valid_q[i] && {u_slice.u_fill.slot_data[i][1:0] == FILL_PREFETCH, u_slice.u_fill.slot_data[i][3:2]} == 3'(k)) begin
          held_count[k] = held_count[k] + 4'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_flag
    logic [3:0] demand_chain;
    logic [3:0] prefetch_chain;

    assign demand_chain = 4'(miss_valid && miss_key == 3'(s)) + 4'(miss_open[s]) + held_count[s];
    assign prefetch_chain = 4'(miss_valid && miss_key == 3'(4 + s)) + 4'(miss_open[4 + s]) + held_count[4 + s];

    demand_flag : `LEMMA property (@(posedge clk) !live || demand_chain == 4'(u_slice.u_miss.outstanding_q[s]));
    prefetch_wanted_idle : `LEMMA property (@(posedge clk)
      !live || !(u_slice.g_predictor[s].u_predictor.wanted && u_slice.g_predictor[s].u_predictor.outstanding_q));
    prefetch_flag : `LEMMA property (@(posedge clk)
      !live || prefetch_chain == 4'(u_slice.g_predictor[s].u_predictor.outstanding_q));

    // requests in flight, from the staged register to p3
    logic       replay_staged;
    logic       replay_p0;
    logic       replay_p1;
    logic       replay_p2;
    logic       replay_p3;
    logic       taken_p0;
    logic       taken_p1;
    logic       taken_p2;
    logic       taken_p3;
    logic [2:0] replay_count;
    logic [2:0] taken_count;

    assign replay_staged = u_slice.u_ingress.staged_valid_q && u_slice.u_ingress.staged_stream_q == 2'(s);
    assign replay_p0 = u_slice.u_ingress.p0_valid && u_slice.u_ingress.p0_replay && u_slice.u_ingress.p0_stream == 2'(s);
    assign replay_p1 = u_slice.u_range_cache.p1_valid && u_slice.u_range_cache.p1_replay && u_slice.u_range_cache.p1_stream == 2'(s);
    assign replay_p2 = u_slice.u_range_select.p2_valid && u_slice.u_range_select.p2_replay && u_slice.u_range_select.p2_stream == 2'(s);
    assign replay_p3 = u_slice.u_translate.p3_valid && u_slice.u_translate.p3_replay && u_slice.u_translate.p3_stream == 2'(s);
    assign taken_p0 = u_slice.u_ingress.p0_valid && !u_slice.u_ingress.p0_replay && u_slice.u_ingress.p0_stream == 2'(s);
    assign taken_p1 = u_slice.u_range_cache.p1_valid && !u_slice.u_range_cache.p1_replay && u_slice.u_range_cache.p1_stream == 2'(s);
    assign taken_p2 = u_slice.u_range_select.p2_valid && !u_slice.u_range_select.p2_replay && u_slice.u_range_select.p2_stream == 2'(s);
    assign taken_p3 = u_slice.u_translate.p3_valid && !u_slice.u_translate.p3_replay && u_slice.u_translate.p3_stream == 2'(s);
    assign replay_count = 3'(replay_staged) + 3'(replay_p0) + 3'(replay_p1) + 3'(replay_p2) + 3'(replay_p3);
    assign taken_count = 3'(taken_p0) + 3'(taken_p1) + 3'(taken_p2) + 3'(taken_p3);

    replay_tally : `LEMMA property (@(posedge clk) !live || replay_counter[s*3 +: 3] == replay_count);

    // replay queue
    logic [3:0] queue_count;
    logic [2:0] queue_head;
    logic [2:0] queue_tail;
    logic [2:0] queue_pointer;
    logic       replaying;

    assign queue_count = u_slice.u_miss.g_stream[s].u_queue.count_q;
    assign queue_head = u_slice.u_miss.g_stream[s].u_queue.head_q;
    assign queue_tail = u_slice.u_miss.g_stream[s].u_queue.tail_q;
    assign queue_pointer = u_slice.u_miss.g_stream[s].u_queue.pointer_q;
    assign replaying = u_slice.u_miss.replay_wanted_q[s];

    // a stream with a demand miss open loads nothing into p0
    demand_silent : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_miss.outstanding_q[s]
      || (!replaying && replay_count == 3'd0 && queue_count != 4'd0 && !u_slice.u_ingress.ready_q[s]));

    // the last request taken before a miss is in p0 while the miss is at the slice's pins, and moves on a stage each edge
    function automatic logic taken_before_miss(logic taken, int stage);
      return !taken || !u_slice.u_miss.outstanding_q[s] || (miss_valid && miss_key == 3'(s))
             || (miss_open[s] && {28'd0, miss_age[s*4 +: 4]} < stage);
    endfunction

    demand_quiet : `LEMMA property (@(posedge clk)
      !live
      || (taken_before_miss(taken_p0, 0) && taken_before_miss(taken_p1, 1)
          && taken_before_miss(taken_p2, 2) && taken_before_miss(taken_p3, 3)));

    // ready falls one edge after the first push, so at most six requests reach the queue
    replay_queue_bound : `LEMMA property (@(posedge clk)
      !live || 5'(queue_count) + 5'(taken_count) + 5'(u_slice.u_ingress.ready_q[s]) <= 5'd6);

    replay_queue_span : `LEMMA property (@(posedge clk) !live || queue_tail - queue_head == queue_count[2:0]);

    replay_within_queue : `LEMMA property (@(posedge clk) !live || {1'b0, replay_count} <= queue_count);

    // the pointer leads the head by the replays in flight, and stays at the head after a rewind
    replay_pointer : `LEMMA property (@(posedge clk)
      !live || queue_pointer - queue_head == (replaying ? replay_count : 3'd0));

    // replays in flight hold consecutive slots from the head, and after a rewind slots behind the head
    logic [2:0] older_p2;
    logic [2:0] older_p1;
    logic [2:0] older_p0;
    logic [2:0] older_staged;

    assign older_p2 = 3'(replay_p3);
    assign older_p1 = older_p2 + 3'(replay_p2);
    assign older_p0 = older_p1 + 3'(replay_p1);
    assign older_staged = older_p0 + 3'(replay_p0);

    function automatic logic slot_in_order(logic [2:0] slot, logic [2:0] older);
      logic [2:0] distance;
      distance = slot - queue_head;
      return replaying ? distance == older : distance != 3'd0 && {1'b0, distance} < queue_count;
    endfunction

    replay_slot_p3 : `LEMMA property (@(posedge clk)
      !live || !replay_p3 || slot_in_order(u_slice.u_translate.p3_slot, 3'd0));
    replay_slot_p2 : `LEMMA property (@(posedge clk)
      !live || !replay_p2 || slot_in_order(u_slice.u_range_select.p2_slot, older_p2));
    replay_slot_p1 : `LEMMA property (@(posedge clk)
      !live || !replay_p1 || slot_in_order(u_slice.u_range_cache.p1_slot, older_p1));
    replay_slot_p0 : `LEMMA property (@(posedge clk)
      !live || !replay_p0 || slot_in_order(u_slice.u_ingress.p0_slot, older_p0));
    replay_slot_staged : `LEMMA property (@(posedge clk)
      !live || !replay_staged || slot_in_order(u_slice.u_ingress.staged_slot_q, older_staged));
  end

  // ages for the lemmas, each saturating at 31
  // slot_age counts edges since the slot's push, head_age those since the head took its turn, load_age those
  // since the stream was last in p0 and turn_age those since the last turn of a fill of the key
  logic [7:0][4:0] slot_age;
  logic [4:0] head_age;
  logic [3:0][4:0] load_age;
  logic [7:0][4:0] turn_age;
  logic [2:0] head_key;

  assign head_key = {u_slice.u_fill.head_kind == FILL_PREFETCH, u_slice.u_fill.head_stream};

  function automatic logic [4:0] older(logic [4:0] age);
    return age == 5'd31 ? age : age + 5'd1;
  endfunction

  function automatic logic at_least(logic [4:0] age, int limit);
    return age == 5'd31 || {27'd0, age} >= limit;
  endfunction

  always_ff @(posedge clk) begin
    if (!live || u_slice.u_fill.pop || u_slice.u_fill.clear || !u_slice.u_fill.head_valid) begin
      head_age <= 5'd0;
    end else begin
      head_age <= older(head_age);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_slot_age
    always_ff @(posedge clk) begin
      if (!live) begin
        slot_age[i] <= 5'd31;
      end else if (u_slice.u_fill.push && u_slice.u_fill.write_q == 3'(i)) begin
        slot_age[i] <= 5'd0;
      end else begin
        slot_age[i] <= older(slot_age[i]);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_load_age
    always_ff @(posedge clk) begin
      if (!live) begin
        load_age[s] <= 5'd31;
      end else if (u_slice.u_ingress.p0_valid && u_slice.u_ingress.p0_stream == 2'(s)) begin
        load_age[s] <= 5'd0;
      end else begin
        load_age[s] <= older(load_age[s]);
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_turn_age
    always_ff @(posedge clk) begin
      if (!live) begin
        turn_age[k] <= 5'd31;
      end else if (u_slice.u_fill.pop && head_key == 3'(k)) begin
        turn_age[k] <= 5'd0;
      end else begin
        turn_age[k] <= older(turn_age[k]);
      end
    end
  end

  // the queue took its fills one edge apart, and the head has waited no longer than it was held
  for (genvar i = 0; i < 8; i++) begin : g_push_order
    push_order : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_fill.slot_valid_q[i] || !u_slice.u_fill.slot_valid_q[(i + 1) % 8]
      || u_slice.u_fill.read_q == 3'((i + 1) % 8) || slot_age[i] == 5'd31 || slot_age[i] > slot_age[(i + 1) % 8]);
  end

  head_time : `LEMMA property (@(posedge clk)
    !live || !u_slice.u_fill.head_valid || head_age <= slot_age[u_slice.u_fill.read_q]);

  head_time_page : `LEMMA property (@(posedge clk)
    !live || !u_slice.u_fill.head_valid
    || (u_slice.u_fill.head_page_write
        ? head_age <= 5'd8 && u_slice.u_fill.wait_q == head_age[2:0] && (head_age != 5'd8 || !u_slice.u_fill.p0_valid)
        : head_age == 5'd0));

  // a page fill that has waited was kept by a load of p0 at the edge before
  head_kept : `LEMMA property (@(posedge clk)
    !live || !u_slice.u_fill.head_valid || !u_slice.u_fill.head_page_write || head_age == 5'd0
    || load_age[0] == 5'd0 || load_age[1] == 5'd0 || load_age[2] == 5'd0 || load_age[3] == 5'd0);

  // a stream with a demand miss open was last in p0 no later than the miss
  for (genvar s = 0; s < 4; s++) begin : g_quiet
    quiet_since_miss : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_miss.outstanding_q[s] || !miss_open[s] || at_least(load_age[s], miss_age[s*4 +: 4]));

    quiet_at_pin : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_fill.pin_valid_q || u_slice.u_fill.pin_q[1:0] == FILL_PREFETCH || u_slice.u_fill.pin_q[3:2] != 2'(s)
      || at_least(load_age[s], DEMAND_LATENCY));

    for (genvar i = 0; i < 8; i++) begin : g_slot
      quiet_in_queue : `LEMMA property (@(posedge clk)
        !live || !u_slice.u_fill.slot_valid_q[i] || u_slice.u_fill.slot_data[i][1:0] == FILL_PREFETCH
        || u_slice.u_fill.slot_data[i][3:2] != 2'(s) || at_least(load_age[s], {27'd0, slot_age[i]} + DEMAND_LATENCY + 1));
    end
  end

  // a flag is taken again only after its turn, so its next fill comes later still
  for (genvar s = 0; s < 4; s++) begin : g_turn
    turn_before_demand : `LEMMA property (@(posedge clk)
      !live || turn_age[s] != 5'd0 || u_slice.u_miss.replay_wanted_q[s]);

    turn_before_prefetch : `LEMMA property (@(posedge clk)
      !live || turn_age[4 + s] != 5'd0 || !u_slice.g_predictor[s].u_predictor.wanted);
  end

  for (genvar k = 0; k < 8; k++) begin : g_reuse
    localparam int LATENCY = k < 4 ? DEMAND_LATENCY : PREFETCH_LATENCY;
    localparam int SEND = k < 4 ? 1 : 2;

    reuse_at_miss : `LEMMA property (@(posedge clk)
      !live || !miss_valid || miss_key != 3'(k) || at_least(turn_age[k], SEND));

    reuse_at_walker : `LEMMA property (@(posedge clk)
      !live || !miss_open[k] || at_least(turn_age[k], {28'd0, miss_age[k*4 +: 4]} + SEND + 1));

    reuse_at_pin : `LEMMA property (@(posedge clk)
      !live || !u_slice.u_fill.pin_valid_q || {u_slice.u_fill.pin_q[1:0] == FILL_PREFETCH, u_slice.u_fill.pin_q[3:2]} != 3'(k)
      || at_least(turn_age[k], LATENCY + SEND + 1));

    for (genvar i = 0; i < 8; i++) begin : g_slot
      reuse_in_queue : `LEMMA property (@(posedge clk)
        !live || !u_slice.u_fill.slot_valid_q[i]
        || {u_slice.u_fill.slot_data[i][1:0] == FILL_PREFETCH, u_slice.u_fill.slot_data[i][3:2]} != 3'(k)
        || at_least(turn_age[k], {27'd0, slot_age[i]} + LATENCY + SEND + 2));
    end
  end

  // a page fill counts its wait only while it is the head, and the claim has emptied the staged register and ready
  page_wait_head : `LEMMA property (@(posedge clk)
    !live || u_slice.u_fill.wait_q == 3'd0 || (u_slice.u_fill.head_valid && u_slice.u_fill.head_page_write));
  page_wait_claimed : `LEMMA property (@(posedge clk)
    !live || u_slice.u_fill.wait_q != 3'd7 || (!u_slice.u_ingress.staged_valid_q && u_slice.u_ingress.ready_q == 4'b0000));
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

`ifdef LEMMA
  followed_in_queue : `LEMMA property (@(posedge clk)
    !live || !tracking
    || (u_slice.u_fill.slot_valid_q[tracked_slot] && u_slice.u_fill.slot_data[tracked_slot][1:0] == tracked_kind));

  // queue wait, with a page fill at 9 edges less what it has waited as the head, and any other fill at 1
  logic [6:0] queue_wait;
  logic [6:0] wait_ahead;

  always_comb begin
    logic [6:0] cost;
    queue_wait = 7'd0;
    wait_ahead = 7'd0;
    for (int i = 0; i < 8; i++) begin
      cost = 7'd1;
      if (u_slice.u_fill.slot_data[i][1:0] == FILL_PAGE && !u_slice.u_fill.slot_data[i][4]) begin
        cost = u_slice.u_fill.read_q == 3'(i) ? 7'd9 - 7'(head_age) : 7'd9;
      end
      if (u_slice.u_fill.slot_valid_q[i]) begin
        queue_wait = queue_wait + cost;
        if (3'(3'(i) - u_slice.u_fill.read_q) < 3'(tracked_slot - u_slice.u_fill.read_q)) begin
          wait_ahead = wait_ahead + cost;
        end
      end
    end
  end
`endif

// the queue's wait when a prefetch fill arrives is proved on its own, since its induction needs only a short history
`ifdef CHECK_ARRIVAL
  `define ARRIVAL assert
`elsif CHECK_WAIT
  `define ARRIVAL assume
`endif

`ifdef ARRIVAL
  prefetch_arrival : `ARRIVAL property (@(posedge clk)
    !live || !u_slice.u_fill.pin_valid_q || u_slice.u_fill.pin_q[1:0] != FILL_PREFETCH || u_slice.u_fill.clear
    || queue_wait <= 7'd25);
`endif

`ifdef WAIT_AHEAD
  // the wait still ahead of a followed prefetch fill never takes it past its limit
  prefetch_wait_ahead : assert property (@(posedge clk)
    !(live && tracking && tracked_prefetch) || 7'(tracked_age) + wait_ahead <= 7'd24);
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
