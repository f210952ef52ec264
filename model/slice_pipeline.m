const
  STREAMS: 2;
  DEPTH: 2;
  OTHER_DEPTH: 1;
  HELD: 4;
  EGRESS: 3;
  FILL_WAIT: 2;
  COMMANDS: 1;
  PREFETCH_ENABLE: true;
  WALK_ERRORS: false;

  -- switches that run.sh flips to show each known counterexample
  FILL_CLEARS_MATCH: true;
  READY_COUNTS_QUEUES: true;
  CHECK_PREFETCH_DATA: false;
  DROP_LATE_PREFETCH: false;
  FAULT_EPOCH_AT_FILL: true;

type
  stream_t: 0..STREAMS-1;
  target_t: enum {D0, D1, PAGE};
  version_t: 0..1;
  seq_t: 0..DEPTH-1;
  count_t: 0..COMMANDS;
  inv_kind_t: enum {INV_ALL, INV_INDEX, INV_PAGE};
  fill_kind_t: enum {FILL_RANGE, FILL_PAGE, FILL_PREFETCH};
  outcome_t: enum {RANGE_HIT, TLB_HIT, MISS, FAULT};

  request_t: record
    stream: stream_t;
    target: target_t;
    seq: seq_t;
    replay: boolean;
    fault: boolean;
    decided: count_t;
  end;

  stage_t: record
    valid: boolean;
    request: request_t;
    range_match: boolean;
    tlb_version: version_t;
    tlb_tag: boolean;
    epoch: boolean;
    outcome: outcome_t;
    used: target_t;
    version: version_t;
    prefetched: boolean;
  end;

  queued_t: record
    target: target_t;
    seq: seq_t;
    fault: boolean;
  end;

  stream_state_t: record
    ready: boolean;
    expected_seq: seq_t;
    occupancy: 0..DEPTH;
    queue: array [0..DEPTH-1] of queued_t;
    queue_count: 0..DEPTH;
    replay_next: 0..DEPTH;
    replaying: boolean;
    demand_out: boolean;
    predict_valid: boolean;
    predict_sent: boolean;
    prefetch_out: boolean;
    prefetch_late: boolean;
    demand_pending: boolean;
    demand_target: target_t;
    demand_floor: version_t;
    prefetch_pending: boolean;
    prefetch_floor: version_t;
    fault_epoch: boolean;
    fault_decided: count_t;
  end;

  fill_t: record
    kind: fill_kind_t;
    stream: stream_t;
    target: target_t;
    fault: boolean;
    version: version_t;
  end;

  entry_t: record
    valid: boolean;
    target: target_t;
    version: version_t;
    from_prefetch: boolean;
  end;

var
  stream: array [stream_t] of stream_state_t;
  skid: stage_t;
  p0: stage_t;
  p1: stage_t;
  p2: stage_t;
  p3: stage_t;
  egress: array [0..EGRESS-1] of stage_t;
  egress_count: 0..EGRESS;

  range_entry: entry_t;
  tlb_valid: boolean;
  tlb_sram: entry_t;
  held: array [0..HELD-1] of fill_t;
  held_count: 0..HELD;
  fill_wait: 0..FILL_WAIT;

  inv_pin: boolean;
  inv_pin_kind: inv_kind_t;
  epoch: boolean;
  ack_pending: boolean;
  commands: count_t;
  memory: array [target_t] of version_t;
  done_version: array [target_t] of version_t;
  fresh: array [target_t] of version_t;

procedure empty(var st: stage_t);
begin
  undefine st;
  st.valid := false;
end;

function covers(kind: inv_kind_t; x: target_t): boolean;
begin
  switch kind
    case INV_ALL: return true;
    case INV_INDEX: return x = D1;
    case INV_PAGE: return x = PAGE;
  end;
  return false;
end;

-- commands past their clearing edge, and past their inv_ack
function cleared(): count_t;
begin
  return inv_pin ? commands - 1 : commands;
end;

function acknowledged(): count_t;
begin
  return ack_pending ? cleared() - 1 : cleared();
end;

function stage_of(r: request_t): stage_t;
var st: stage_t;
begin
  undefine st;
  st.valid := true;
  st.request := r;
  return st;
end;

-- stream 1 holds one request, which is enough to collide with stream 0 and keeps the model small
function depth(s: stream_t): 1..DEPTH;
begin
  return (s = 0) ? DEPTH : OTHER_DEPTH;
end;

function in_pipe(s: stream_t): 0..DEPTH+4;
var n: 0..DEPTH+4;
begin
  n := 0;
  if skid.valid & skid.request.stream = s & !skid.request.replay then n := n + 1; end;
  if p0.valid & p0.request.stream = s & !p0.request.replay then n := n + 1; end;
  if p1.valid & p1.request.stream = s & !p1.request.replay then n := n + 1; end;
  if p2.valid & p2.request.stream = s & !p2.request.replay then n := n + 1; end;
  if p3.valid & p3.request.stream = s & !p3.request.replay then n := n + 1; end;
  return n;
end;

procedure forget_prediction(s: stream_t);
begin
  stream[s].predict_valid := false;
  stream[s].predict_sent := false;
end;

procedure start_replay(s: stream_t);
begin
  if stream[s].queue_count > 0 then
    stream[s].replaying := true;
    stream[s].replay_next := 0;
  end;
end;

procedure push_egress(st: stage_t);
begin
  if egress_count = EGRESS then
    error "egress queue overflow";
  end;
  egress[egress_count] := st;
  undefine egress[egress_count].request.replay;
  undefine egress[egress_count].request.fault;
  egress_count := egress_count + 1;
end;

procedure push_queue(s: stream_t; r: request_t);
begin
  if stream[s].queue_count = depth(s) then
    error "replay queue overflow";
  end;
  stream[s].queue[stream[s].queue_count].target := r.target;
  stream[s].queue[stream[s].queue_count].seq := r.seq;
  stream[s].queue[stream[s].queue_count].fault := false;
  stream[s].queue_count := stream[s].queue_count + 1;
end;

procedure pop_queue(s: stream_t);
begin
  if stream[s].queue[0].fault then
    undefine stream[s].fault_epoch;
    undefine stream[s].fault_decided;
  end;
  for i := 0 to DEPTH-2 do
    if i + 1 < stream[s].queue_count then
      stream[s].queue[i] := stream[s].queue[i+1];
    end;
  end;
  undefine stream[s].queue[stream[s].queue_count-1];
  stream[s].queue_count := stream[s].queue_count - 1;
  if stream[s].replay_next > 0 then
    stream[s].replay_next := stream[s].replay_next - 1;
  end;
end;

procedure mark_fault(s: stream_t);
begin
  stream[s].queue[0].fault := true;
  stream[s].fault_epoch := epoch;
  stream[s].fault_decided := cleared();
end;

procedure demand_miss(s: stream_t);
begin
  if stream[s].demand_out then
    error "second demand miss for one stream";
  end;
  stream[s].demand_out := true;
  stream[s].demand_pending := true;
  stream[s].demand_target := stream[s].queue[0].target;
  stream[s].demand_floor := memory[stream[s].queue[0].target];
end;

-- merge and write back
procedure retire(st: stage_t);
var s: stream_t;
var r: request_t;
var result: stage_t;
var delivered: boolean;
begin
  r := st.request;
  s := r.stream;
  result := st;
  delivered := false;

  if r.replay then
    -- copies behind a head that missed again are dropped, and their entries replay later
    if stream[s].queue_count = 0 | r.seq != stream[s].queue[0].seq then
      return;
    end;
    if r.fault | st.outcome != MISS then
      if r.fault then
        result.outcome := FAULT;
        undefine result.used;
        undefine result.version;
      end;
      assert r.seq = stream[s].queue[0].seq "replay copy is not the queue head";
      pop_queue(s);
      push_egress(result);
      delivered := true;
      if stream[s].queue_count = 0 then
        stream[s].replaying := false;
      end;
    else
      stream[s].replaying := false;
      stream[s].replay_next := 0;
      demand_miss(s);
    end;
  elsif stream[s].queue_count > 0 then
    push_queue(s, r);
  elsif st.outcome = MISS then
    push_queue(s, r);
    demand_miss(s);
  else
    push_egress(result);
    delivered := true;
  end;

  if delivered & st.outcome = RANGE_HIT & !r.fault then
    if !stream[s].predict_valid then
      stream[s].predict_valid := true;
      stream[s].predict_sent := false;
    end;
    if PREFETCH_ENABLE & s = 0 & st.used = D0 & !stream[s].predict_sent & !stream[s].prefetch_out then
      stream[s].predict_sent := true;
      stream[s].prefetch_out := true;
      stream[s].prefetch_pending := true;
      stream[s].prefetch_floor := memory[D1];
    end;
  end;
end;

procedure install_range(f: fill_t);
begin
  if !(range_entry.valid & range_entry.target = f.target) then
    if range_entry.valid then
      for s: stream_t do
        forget_prediction(s);
      end;
    end;
    range_entry.valid := true;
    range_entry.target := f.target;
    range_entry.version := f.version;
    range_entry.from_prefetch := f.kind = FILL_PREFETCH;
  end;
end;

procedure clear_state(kind: inv_kind_t);
begin
  if kind != INV_PAGE then
    range_entry.valid := false;
    for s: stream_t do
      forget_prediction(s);
    end;
  end;
  tlb_valid := false;

  for i := 0 to HELD-1 do
    if i < held_count then
      if held[i].kind = FILL_PREFETCH then
        stream[held[i].stream].prefetch_out := false;
        stream[held[i].stream].prefetch_late := false;
      else
        stream[held[i].stream].demand_out := false;
        start_replay(held[i].stream);
      end;
    end;
  end;
  undefine held;
  held_count := 0;
  fill_wait := 0;

  -- a prefetch still at the walker answers with data read before the command
  if DROP_LATE_PREFETCH then
    for s: stream_t do
      if stream[s].prefetch_out then
        stream[s].prefetch_late := true;
      end;
    end;
  end;

  epoch := !epoch;
  ack_pending := true;
end;

-- a fill carries data read after its miss was sent, and a demand fill that reaches the pin after the command carries current data
function fill_allowed(fill: 0..3; v: version_t): boolean;
var s: stream_t;
begin
  if fill = 0 then
    return v = 0;
  end;
  s := (fill = 1 | fill = 3) ? 0 : 1;

  -- with WALK_ERRORS a page walk can end in an error response at any time, which returns a fault fill
  if fill <= 2 then
    return stream[s].demand_pending
           & (fresh[stream[s].demand_target] <= v & stream[s].demand_floor <= v
              & v <= memory[stream[s].demand_target]
              | WALK_ERRORS & stream[s].demand_target = PAGE & v = 1);
  end;
  return stream[s].prefetch_pending & stream[s].prefetch_floor <= v & v <= memory[D1];
end;

startstate "reset"
begin
  for s: stream_t do
    undefine stream[s];
    stream[s].ready := true;
    stream[s].expected_seq := 0;
    stream[s].occupancy := 0;
    stream[s].queue_count := 0;
    stream[s].replay_next := 0;
    stream[s].replaying := false;
    stream[s].demand_out := false;
    forget_prediction(s);
    stream[s].prefetch_out := false;
    stream[s].prefetch_late := false;
    stream[s].demand_pending := false;
    stream[s].prefetch_pending := false;
  end;
  empty(skid);
  empty(p0);
  empty(p1);
  empty(p2);
  empty(p3);
  undefine egress;
  egress_count := 0;
  undefine range_entry;
  range_entry.valid := false;
  tlb_valid := false;
  undefine tlb_sram;
  undefine held;
  held_count := 0;
  fill_wait := 0;
  inv_pin := false;
  undefine inv_pin_kind;
  epoch := false;
  ack_pending := false;
  commands := 0;
  for x: target_t do
    memory[x] := 0;
    done_version[x] := 0;
    fresh[x] := 0;
  end;
end;

-- one clock edge per rule
-- request: 0 none, 1 to 3 stream 0 to D0, D1 and PAGE, 4 stream 1 to D0
-- fill: 0 none, 1 and 2 demand of stream 0 and 1, 3 prefetch of stream 0
-- command: 0 none, 1 by index after a change of D1, 2 by page after a change of PAGE
ruleset request: 0..4; out_ready: boolean; fill: 0..3; fill_version: version_t; command: 0..2 do
  rule "edge"
    fill_allowed(fill, fill_version)
    & (command != 0 -> !inv_pin & !ack_pending & commands < COMMANDS
                       & memory[D1] = 0 & memory[PAGE] = 0)
    & (out_ready -> egress_count > 0)
  ==>
  var f: fill_t;
  var r: request_t;
  var s: stream_t;
  var accepted: boolean;
  var clearing: boolean;
  var clear_kind: inv_kind_t;
  var input_blocked: boolean;
  var replay_stream: 0..STREAMS;
  var range_written: boolean;
  var tlb_written: boolean;
  var next_p0: stage_t;
  var next_p1: stage_t;
  var next_p2: stage_t;
  var next_p3: stage_t;
  var old_p3: stage_t;
  var old_entry: entry_t;
  var old_tlb_valid: boolean;
  var old_sram: entry_t;
  var old_epoch: boolean;
  var reached: boolean;
  begin
    old_entry := range_entry;
    old_tlb_valid := tlb_valid;
    old_sram := tlb_sram;
    old_epoch := epoch;
    old_p3 := p3;

    -- inv_ack
    if ack_pending & !p2.valid | ack_pending & p2.epoch = epoch then
      if !(p3.valid & p3.epoch != epoch)
         & !(exists i: 0..EGRESS-1 do i < egress_count & egress[i].epoch != epoch end)
         & !(FAULT_EPOCH_AT_FILL
             & exists t: stream_t do
                 stream[t].queue_count > 0 & stream[t].queue[0].fault & stream[t].fault_epoch != epoch
               end) then
        ack_pending := false;
        for x: target_t do
          done_version[x] := memory[x];
        end;
      end;
    end;

    -- output
    if out_ready then
      s := egress[0].request.stream;
      if egress[0].request.seq != stream[s].expected_seq then
        error "output out of order within its stream";
      end;
      stream[s].expected_seq := (stream[s].expected_seq + 1) % depth(s);
      if egress[0].outcome != FAULT then
        if egress[0].used != egress[0].request.target then
          error "output translated under another entry";
        end;
        if egress[0].version < done_version[egress[0].used] then
          if egress[0].prefetched & CHECK_PREFETCH_DATA then
            error "prefetch fill installed after inv_ack";
          elsif !egress[0].prefetched then
            error "output after inv_ack translated under the old entry";
          end;
        end;
      elsif egress[0].request.decided < acknowledged() then
        error "fault output after inv_ack decided before the clearing edge";
      end;
      for i := 0 to EGRESS-2 do
        if i + 1 < egress_count then
          egress[i] := egress[i+1];
        end;
      end;
      undefine egress[egress_count-1];
      egress_count := egress_count - 1;
      stream[s].occupancy := stream[s].occupancy - 1;
    end;

    -- clearing edge
    clearing := inv_pin;
    if clearing then
      clear_kind := inv_pin_kind;
      clear_state(clear_kind);
    end;

    -- fill install
    range_written := false;
    tlb_written := false;
    reached := false;
    if !clearing & held_count > 0 then
      f := held[0];
      if f.kind = FILL_PAGE & !f.fault & p1.valid then
        if fill_wait < FILL_WAIT then
          fill_wait := fill_wait + 1;
          reached := fill_wait = FILL_WAIT;
        end;
      else
        for i := 0 to HELD-2 do
          if i + 1 < held_count then
            held[i] := held[i+1];
          end;
        end;
        undefine held[held_count-1];
        held_count := held_count - 1;
        fill_wait := 0;
        switch f.kind
          case FILL_PREFETCH:
            stream[f.stream].prefetch_out := false;
            if !f.fault & !stream[f.stream].prefetch_late then
              install_range(f);
              range_written := true;
            end;
            stream[f.stream].prefetch_late := false;
          case FILL_RANGE:
            stream[f.stream].demand_out := false;
            if f.fault then
              mark_fault(f.stream);
            else
              install_range(f);
              range_written := true;
            end;
            start_replay(f.stream);
          case FILL_PAGE:
            stream[f.stream].demand_out := false;
            if f.fault then
              mark_fault(f.stream);
            else
              tlb_valid := true;
              tlb_sram.valid := true;
              tlb_sram.target := PAGE;
              tlb_sram.version := f.version;
              tlb_sram.from_prefetch := false;
              tlb_written := true;
            end;
            start_replay(f.stream);
        end;
      end;
    end;

    -- P3 to egress or replay queue
    if old_p3.valid then
      retire(old_p3);
    end;

    -- P2: range select and TLB compare
    next_p3 := p2;
    if p2.valid then
      if p2.range_match then
        next_p3.outcome := RANGE_HIT;
        next_p3.used := old_entry.target;
        next_p3.version := old_entry.version;
        next_p3.prefetched := old_entry.from_prefetch;
      elsif old_tlb_valid & p2.tlb_tag then
        next_p3.outcome := TLB_HIT;
        next_p3.used := PAGE;
        next_p3.version := p2.tlb_version;
        next_p3.prefetched := false;
      else
        next_p3.outcome := MISS;
      end;
      undefine next_p3.range_match;
      undefine next_p3.tlb_tag;
      undefine next_p3.tlb_version;
    end;

    -- P1: range match and TLB read
    next_p2 := p1;
    if p1.valid then
      next_p2.range_match := old_entry.valid & old_entry.target = p1.request.target;
      if range_written & FILL_CLEARS_MATCH then
        next_p2.range_match := false;
      end;
      next_p2.tlb_tag := !isundefined(old_sram.target) & old_sram.target = p1.request.target;
      if next_p2.tlb_tag then
        next_p2.tlb_version := old_sram.version;
      end;
      -- a forced replay takes the epoch of its fault fill
      if FAULT_EPOCH_AT_FILL & p1.request.fault then
        next_p2.epoch := stream[p1.request.stream].fault_epoch;
      else
        next_p2.epoch := old_epoch;
      end;
    end;

    -- P0 input: replay ahead of the skid buffer and new requests
    input_blocked := reached;
    replay_stream := STREAMS;
    for t: stream_t do
      if replay_stream = STREAMS & stream[t].replaying
         & stream[t].replay_next < stream[t].queue_count then
        replay_stream := t;
      end;
    end;

    next_p1 := p0;
    empty(next_p0);
    if !input_blocked & replay_stream < STREAMS then
      undefine r;
      r.stream := replay_stream;
      r.target := stream[replay_stream].queue[stream[replay_stream].replay_next].target;
      r.seq := stream[replay_stream].queue[stream[replay_stream].replay_next].seq;
      r.fault := stream[replay_stream].queue[stream[replay_stream].replay_next].fault;
      if r.fault then
        r.decided := stream[replay_stream].fault_decided;
      end;
      r.replay := true;
      next_p0 := stage_of(r);
      stream[replay_stream].replay_next := stream[replay_stream].replay_next + 1;
      input_blocked := true;
    elsif !input_blocked & skid.valid then
      next_p0 := skid;
      empty(skid);
    end;

    accepted := false;
    if request != 0 then
      undefine r;
      r.stream := (request <= 3) ? 0 : 1;
      switch request
        case 1: r.target := D0;
        case 2: r.target := D1;
        case 3: r.target := PAGE;
        case 4: r.target := D0;
      end;
      accepted := stream[r.stream].ready;
    end;
    if accepted then
      s := r.stream;
      r.seq := (stream[s].expected_seq + stream[s].occupancy) % depth(s);
      r.replay := false;
      r.fault := false;
      if stream[s].occupancy = depth(s) then
        error "stream accepted past its depth";
      end;
      stream[s].occupancy := stream[s].occupancy + 1;
      if input_blocked | next_p0.valid then
        if skid.valid then
          error "skid buffer overflow";
        end;
        skid := stage_of(r);
      else
        next_p0 := stage_of(r);
      end;
    end;
    p0 := next_p0;
    p1 := next_p1;
    p2 := next_p2;
    p3 := next_p3;

    -- walker side: fill and command at the pins
    if fill != 0 then
      undefine f;
      s := (fill = 1 | fill = 3) ? 0 : 1;
      f.stream := s;
      if fill <= 2 then
        stream[s].demand_pending := false;
        f.target := stream[s].demand_target;
        undefine stream[s].demand_target;
        undefine stream[s].demand_floor;
        f.kind := (f.target = PAGE) ? FILL_PAGE : FILL_RANGE;
      else
        stream[s].prefetch_pending := false;
        undefine stream[s].prefetch_floor;
        f.target := D1;
        f.kind := FILL_PREFETCH;
      end;
      f.fault := f.target = PAGE & fill_version = 1;
      if !f.fault then
        f.version := fill_version;
      end;
      if held_count = HELD then
        error "held fill overflow";
      end;
      held[held_count] := f;
      held_count := held_count + 1;
    end;

    inv_pin := false;
    undefine inv_pin_kind;
    if command != 0 then
      commands := commands + 1;
      inv_pin := true;
      switch command
        case 1: inv_pin_kind := INV_INDEX; memory[D1] := 1;
        case 2: inv_pin_kind := INV_PAGE; memory[PAGE] := 1;
      end;
    end;
    for x: target_t do
      fresh[x] := memory[x];
    end;

    -- ready flops
    for t: stream_t do
      if READY_COUNTS_QUEUES then
        stream[t].ready := stream[t].occupancy < depth(t) & !skid.valid;
      else
        stream[t].ready := in_pipe(t) < depth(t) & !skid.valid;
      end;
    end;
  end;
end;

invariant "one demand miss outstanding per stream"
  forall s: stream_t do
    stream[s].demand_pending -> stream[s].demand_out | stream[s].queue_count > 0
  end;

-- bounded progress replaces liveness here, because the liveness pass of the checker is too slow at this size
invariant "every waiting request has an owner"
  forall s: stream_t do
    stream[s].queue_count > 0 ->
      stream[s].demand_out | stream[s].replaying
  end;

invariant "every demand miss is answered"
  forall s: stream_t do
    stream[s].demand_out ->
      stream[s].demand_pending
      | exists i: 0..HELD-1 do i < held_count & held[i].stream = s & held[i].kind != FILL_PREFETCH end
  end;
