const
  SLOTS: 2;
  ENGINES: 2;
  READS: 2;
  SPINE_DEPTH: 3;
  COMMANDS: 1;
  PREFETCH_ENABLE: true;
  ENABLE_WRITES: 0;

  -- switches that run.sh flips to show each known counterexample
  DROP_LATE_PREFETCH: false;
  CHECK_PREFETCH_DATA: false;
  STEPPING_A1: false;
  GATE_AT_ENTRY: true;
  CHECK_PREFETCH_OFF: false;
  CHECK_LIVENESS: true;
  SPINE_IN_ORDER: true;
  DISCARD_BY_COUNT: true;

type
  slice_t: scalarset(2);
  engine_t: scalarset(ENGINES);
  object_t: enum {D1, PAGE};
  version_t: 0..1;
  miss_kind_t: enum {DEMAND, PREFETCH};
  fill_kind_t: enum {FILL_RANGE, FILL_PAGE, FILL_PREFETCH};
  inv_kind_t: enum {INV_ALL, INV_INDEX, INV_PAGE};
  message_kind_t: enum {MSG_FILL, MSG_INV};

  miss_t: record
    kind: miss_kind_t;
    target: object_t;
  end;

  fill_t: record
    kind: fill_kind_t;
    target: object_t;
    fault: boolean;
    version: version_t;
    enabled: boolean;
  end;

  message_t: record
    kind: message_kind_t;
    fill: fill_t;
    inv: inv_kind_t;
  end;

  entry_t: record
    valid: boolean;
    version: version_t;
    from_prefetch: boolean;
    entered_off: boolean;
  end;

  slice_state_t: record
    credits: 0..SLOTS;
    busy: boolean;
    target: object_t;
    demand_out: boolean;
    range: array [object_t] of entry_t;
    tlb: entry_t;
    predict_sent: boolean;
    prefetch_out: boolean;
    prefetch_late: boolean;
  end;

  engine_state_t: record
    busy: boolean;
    slice: slice_t;
    target: object_t;
    reads: array [0..READS-1] of version_t;
    read_count: 0..READS;
    discard: 0..READS;
    has_data: boolean;
    data: version_t;
  end;

var
  slice: array [slice_t] of slice_state_t;

  spine: array [slice_t] of array [0..SPINE_DEPTH-1] of message_t;
  spine_count: array [slice_t] of 0..SPINE_DEPTH;
  credit_return: array [slice_t] of 0..SLOTS;

  queue: array [slice_t] of array [0..SLOTS-1] of miss_t;
  queue_count: array [slice_t] of 0..SLOTS;
  engine: array [engine_t] of engine_state_t;
  prefetch_engine: engine_state_t;

  memory: array [object_t] of version_t;
  inv_busy: boolean;
  inv_kind: inv_kind_t;
  inv_acked: array [slice_t] of boolean;
  done_version: array [object_t] of version_t;
  commands: 0..COMMANDS;
  ctl_prefetch: boolean;
  enable_writes: 0..ENABLE_WRITES;

function range_object(x: object_t): boolean;
begin
  return x = D1;
end;

function cached(s: slice_t; x: object_t): boolean;
begin
  if range_object(x) then
    return slice[s].range[x].valid;
  end;
  return slice[s].tlb.valid;
end;

function covers(kind: inv_kind_t; x: object_t): boolean;
begin
  switch kind
    case INV_ALL: return true;
    case INV_INDEX: return x = D1 | x = PAGE;
    case INV_PAGE: return x = PAGE;
  end;
  return false;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.version;
  undefine e.from_prefetch;
  undefine e.entered_off;
end;

procedure forget_prediction(s: slice_t);
begin
  slice[s].predict_sent := false;
end;

procedure free_engine(var e: engine_state_t);
begin
  e.busy := false;
  undefine e.slice;
  undefine e.target;
  undefine e.data;
  e.has_data := false;
end;

procedure issue_read(var e: engine_state_t);
begin
  assert e.read_count < READS "read queue overflow";
  e.reads[e.read_count] := memory[e.target];
  e.read_count := e.read_count + 1;
end;

procedure send_fill(var e: engine_state_t; kind: fill_kind_t; fault: boolean);
var m: message_t;
begin
  assert spine_count[e.slice] < SPINE_DEPTH "spine overflow";
  m.kind := MSG_FILL;
  m.fill.kind := kind;
  m.fill.target := e.target;
  m.fill.fault := fault;
  if !fault then
    m.fill.version := e.data;
  end;
  -- ctl_prefetch and the fill bus pass the same register stages to the slice, so the walker's value
  -- now is the one that the slice's register holds when this fill enters the fill queue
  if kind = FILL_PREFETCH then
    m.fill.enabled := ctl_prefetch;
  end;
  spine[e.slice][spine_count[e.slice]] := m;
  spine_count[e.slice] := spine_count[e.slice] + 1;
  free_engine(e);
end;

procedure pop_spine(s: slice_t; i: 0..SPINE_DEPTH-1);
begin
  for j := 0 to SPINE_DEPTH-2 do
    if i <= j & j + 1 < spine_count[s] then
      spine[s][j] := spine[s][j+1];
    end;
  end;
  undefine spine[s][spine_count[s]-1];
  spine_count[s] := spine_count[s] - 1;
end;

procedure send_miss(s: slice_t; kind: miss_kind_t; x: object_t);
begin
  if queue_count[s] = SLOTS then
    error "miss sent to a full walker queue";
  end;
  assert slice[s].credits > 0 "miss without credit";
  queue[s][queue_count[s]].kind := kind;
  queue[s][queue_count[s]].target := x;
  queue_count[s] := queue_count[s] + 1;
  slice[s].credits := slice[s].credits - 1;
end;

procedure pop_queue(s: slice_t);
begin
  for j := 0 to SLOTS-2 do
    if j + 1 < queue_count[s] then
      queue[s][j] := queue[s][j+1];
    end;
  end;
  undefine queue[s][queue_count[s]-1];
  queue_count[s] := queue_count[s] - 1;
  credit_return[s] := credit_return[s] + 1;
end;

procedure restart(var e: engine_state_t);
begin
  if DISCARD_BY_COUNT then
    e.discard := e.read_count;
  end;
  e.has_data := false;
  undefine e.data;
  issue_read(e);
end;

procedure inv_ack(s: slice_t);
begin
  if !inv_busy | inv_acked[s] then
    error "inv_ack without a command";
  end;
  inv_acked[s] := true;

  if forall t: slice_t do inv_acked[t] end then
    for x: object_t do
      if covers(inv_kind, x) then
        done_version[x] := memory[x];
      end;
    end;
    for t: slice_t do
      inv_acked[t] := false;
    end;
    inv_busy := false;
    undefine inv_kind;
  end;
end;

procedure clear_slice(s: slice_t; kind: inv_kind_t);
begin
  switch kind
    case INV_ALL:
      clear_entry(slice[s].range[D1]);
      clear_entry(slice[s].tlb);
      forget_prediction(s);
    case INV_INDEX:
      clear_entry(slice[s].range[D1]);
      clear_entry(slice[s].tlb);
    case INV_PAGE:
      clear_entry(slice[s].tlb);
  end;

  if DROP_LATE_PREFETCH & slice[s].prefetch_out then
    slice[s].prefetch_late := true;
  end;
  inv_ack(s);
end;

procedure expect_fill(s: slice_t; f: fill_t);
begin
  if f.kind = FILL_PREFETCH then
    if !slice[s].prefetch_out then
      error "prefetch fill without a prefetch outstanding";
    end;
  else
    if !slice[s].demand_out | f.target != slice[s].target then
      error "demand fill does not answer the replay head";
    end;
  end;
end;

procedure install(s: slice_t; f: fill_t);
begin
  switch f.kind
    case FILL_PREFETCH:
      slice[s].prefetch_out := false;
      if !f.fault & !slice[s].range[f.target].valid then
        slice[s].range[f.target].valid := true;
        slice[s].range[f.target].version := f.version;
        slice[s].range[f.target].from_prefetch := true;
        slice[s].range[f.target].entered_off := !f.enabled;
      end;
    case FILL_RANGE:
      slice[s].demand_out := false;
      if f.fault then
        slice[s].busy := false;
        undefine slice[s].target;
      elsif !slice[s].range[f.target].valid then
        slice[s].range[f.target].valid := true;
        slice[s].range[f.target].version := f.version;
        slice[s].range[f.target].from_prefetch := false;
        slice[s].range[f.target].entered_off := false;
      end;
    case FILL_PAGE:
      slice[s].demand_out := false;
      if f.fault then
        slice[s].busy := false;
        undefine slice[s].target;
      else
        slice[s].tlb.valid := true;
        slice[s].tlb.version := f.version;
        slice[s].tlb.from_prefetch := false;
        slice[s].tlb.entered_off := false;
      end;
  end;
end;

startstate "reset"
begin
  for s: slice_t do
    slice[s].credits := SLOTS;
    slice[s].busy := false;
    undefine slice[s].target;
    slice[s].demand_out := false;
    for x: object_t do
      clear_entry(slice[s].range[x]);
    end;
    clear_entry(slice[s].tlb);
    forget_prediction(s);
    slice[s].prefetch_out := false;
    slice[s].prefetch_late := false;
    undefine spine[s];
    spine_count[s] := 0;
    credit_return[s] := 0;
    undefine queue[s];
    queue_count[s] := 0;
    inv_acked[s] := false;
  end;

  for e: engine_t do
    undefine engine[e];
    free_engine(engine[e]);
    engine[e].read_count := 0;
    engine[e].discard := 0;
  end;
  undefine prefetch_engine;
  free_engine(prefetch_engine);
  prefetch_engine.read_count := 0;
  prefetch_engine.discard := 0;

  for x: object_t do
    memory[x] := 0;
    done_version[x] := 0;
  end;
  inv_busy := false;
  undefine inv_kind;
  commands := 0;
  ctl_prefetch := true;
  enable_writes := 0;
end;

-- stream

ruleset s: slice_t; x: object_t do
  rule "request misses"
    !slice[s].busy & !cached(s, x)
  ==>
  begin
    slice[s].busy := true;
    slice[s].target := x;
    if slice[s].credits > 0 then
      send_miss(s, DEMAND, x);
      slice[s].demand_out := true;
    end;
  end;
end;

ruleset s: slice_t do
  rule "replay"
    slice[s].busy & !slice[s].demand_out
    & (cached(s, slice[s].target) | slice[s].credits > 0)
  ==>
  begin
    if cached(s, slice[s].target) then
      slice[s].busy := false;
      undefine slice[s].target;
    elsif slice[s].credits > 0 then
      send_miss(s, DEMAND, slice[s].target);
      slice[s].demand_out := true;
    end;
  end;

  rule "prefetch miss"
    PREFETCH_ENABLE & !slice[s].predict_sent
    & !slice[s].prefetch_out & slice[s].credits > 0
  ==>
  begin
    send_miss(s, PREFETCH, D1);
    slice[s].predict_sent := true;
    slice[s].prefetch_out := true;
  end;

  rule "credit"
    credit_return[s] > 0
  ==>
  begin
    if slice[s].credits = SLOTS then
      error "credit returned to a full slice";
    end;
    slice[s].credits := slice[s].credits + 1;
    credit_return[s] := credit_return[s] - 1;
  end;
end;

-- spine delivery

ruleset s: slice_t do
  rule "install fill"
    spine_count[s] > 0 & spine[s][0].kind = MSG_FILL
  ==>
  var f: fill_t;
  var stored_off: boolean;
  begin
    f := spine[s][0].fill;
    pop_spine(s, 0);
    expect_fill(s, f);
    stored_off := false;
    if STEPPING_A1 & f.kind = FILL_PREFETCH then
      if GATE_AT_ENTRY then
        stored_off := !f.enabled;
      else
        stored_off := !ctl_prefetch;
      end;
    end;
    if f.kind = FILL_PREFETCH & (slice[s].prefetch_late | stored_off) then
      slice[s].prefetch_out := false;
      slice[s].prefetch_late := false;
    else
      install(s, f);
    end;
  end;
end;

-- fills still ahead of the invalidation are held in the slice, so the clearing edge drops them
ruleset s: slice_t; i: 0..SPINE_DEPTH-1 do
  rule "clear"
    i < spine_count[s] & spine[s][i].kind = MSG_INV
  ==>
  var kind: inv_kind_t;
  begin
    kind := spine[s][i].inv;
    pop_spine(s, i);
    for j := 0 to SPINE_DEPTH-1 do
      if j < i then
        expect_fill(s, spine[s][0].fill);
        if spine[s][0].fill.kind = FILL_PREFETCH then
          slice[s].prefetch_out := false;
          slice[s].prefetch_late := false;
        else
          slice[s].demand_out := false;
        end;
        pop_spine(s, 0);
      end;
    end;
    clear_slice(s, kind);
  end;

  -- fills behind the command stay on the spine and arrive after the clearing edge
  rule "clear ahead of fills"
    !SPINE_IN_ORDER & 0 < i & i < spine_count[s] & spine[s][i].kind = MSG_INV
  ==>
  var kind: inv_kind_t;
  begin
    kind := spine[s][i].inv;
    pop_spine(s, i);
    clear_slice(s, kind);
  end;
end;

-- walker

ruleset s: slice_t; e: engine_t do
  rule "start lookup"
    queue_count[s] > 0 & queue[s][0].kind = DEMAND & !engine[e].busy
  ==>
  begin
    engine[e].busy := true;
    engine[e].slice := s;
    engine[e].target := queue[s][0].target;
    issue_read(engine[e]);
    pop_queue(s);
  end;
end;

ruleset s: slice_t do
  rule "start prefetch"
    queue_count[s] > 0 & queue[s][0].kind = PREFETCH & !prefetch_engine.busy
  ==>
  begin
    prefetch_engine.busy := true;
    prefetch_engine.slice := s;
    prefetch_engine.target := queue[s][0].target;
    issue_read(prefetch_engine);
    pop_queue(s);
  end;
end;

ruleset e: engine_t do
  rule "read data"
    engine[e].read_count > 0
  ==>
  var v: version_t;
  begin
    v := engine[e].reads[0];
    for i := 0 to READS-2 do
      if i + 1 < engine[e].read_count then
        engine[e].reads[i] := engine[e].reads[i+1];
      end;
    end;
    undefine engine[e].reads[engine[e].read_count-1];
    engine[e].read_count := engine[e].read_count - 1;
    if engine[e].discard > 0 then
      engine[e].discard := engine[e].discard - 1;
    else
      engine[e].has_data := true;
      engine[e].data := v;
    end;
  end;

  rule "demand fill"
    engine[e].busy & engine[e].has_data
  ==>
  begin
    if engine[e].target = PAGE then
      send_fill(engine[e], FILL_PAGE, engine[e].data = 1);
    else
      send_fill(engine[e], FILL_RANGE, false);
    end;
  end;
end;

rule "prefetch data"
  prefetch_engine.read_count > 0
==>
begin
  prefetch_engine.has_data := true;
  prefetch_engine.data := prefetch_engine.reads[0];
  undefine prefetch_engine.reads;
  prefetch_engine.read_count := 0;
end;

rule "prefetch fill"
  prefetch_engine.busy & prefetch_engine.has_data
==>
begin
  send_fill(prefetch_engine, FILL_PREFETCH, false);
end;

-- software

-- nothing else reads PREFETCH_ENABLE, so the write and the walker's register taking it are one step
rule "write PREFETCH_ENABLE"
  enable_writes < ENABLE_WRITES
==>
begin
  ctl_prefetch := !ctl_prefetch;
  enable_writes := enable_writes + 1;
end;

-- software changes the object in memory and then writes the command that covers it
ruleset kind: inv_kind_t; x: object_t do
  rule "update and invalidate"
    !inv_busy & commands < COMMANDS & covers(kind, x) & memory[x] = 0
  ==>
  var m: message_t;
  begin
    memory[x] := 1;
    commands := commands + 1;
    inv_busy := true;
    inv_kind := kind;

    for e: engine_t do
      if engine[e].busy & covers(kind, engine[e].target) then
        restart(engine[e]);
      end;
    end;

    undefine m;
    m.kind := MSG_INV;
    m.inv := kind;
    for s: slice_t do
      assert spine_count[s] < SPINE_DEPTH "spine overflow";
      spine[s][spine_count[s]] := m;
      spine_count[s] := spine_count[s] + 1;
    end;
  end;
end;

-- stuck deadlock detection is used, so the state in which all work is done loops here
rule "quiescent"
  !inv_busy & commands = COMMANDS
  & forall s: slice_t do
      !slice[s].busy & !slice[s].prefetch_out & spine_count[s] = 0 & credit_return[s] = 0
    end
  & forall e: engine_t do !engine[e].busy end
  & !prefetch_engine.busy
==>
begin
end;

-- properties

invariant "credits conserved"
  forall s: slice_t do
    slice[s].credits + queue_count[s] + credit_return[s] = SLOTS
  end;

invariant "demand data current"
  forall s: slice_t do
    (slice[s].range[D1].valid & !slice[s].range[D1].from_prefetch
      -> slice[s].range[D1].version >= done_version[D1])
    & (slice[s].tlb.valid -> slice[s].tlb.version >= done_version[PAGE])
  end;

invariant "prefetch data current"
  CHECK_PREFETCH_DATA ->
  forall s: slice_t do
    slice[s].range[D1].valid & slice[s].range[D1].from_prefetch
      -> slice[s].range[D1].version >= done_version[D1]
  end;

invariant "prefetch install follows ctl_prefetch at entry"
  CHECK_PREFETCH_OFF ->
  forall s: slice_t do
    slice[s].range[D1].valid & slice[s].range[D1].from_prefetch
      -> !slice[s].range[D1].entered_off
  end;

liveness "every demand miss answered"
  CHECK_LIVENESS ->
  forall s: slice_t do
    !slice[s].busy
  end;

liveness "invalidation completes"
  CHECK_LIVENESS -> !inv_busy;
