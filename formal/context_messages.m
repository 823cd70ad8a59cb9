-- Flow-context protocol of handloom as messages between the dispatcher, the slots, the context manager and the event unit

const
  FLOWS: 3;
  LANES: 2;
  SLOTS_PER_LANE: 1;
  SLOTS: LANES * SLOTS_PER_LANE;
  ROWS: 2;
  POOL: 2;
  PREFETCH_DEPTH: 1;
  WRITEBACK_DEPTH: 2;
  FIFO_DEPTH: 1;
  ORDER_DEPTH: LANES * FIFO_DEPTH;
  BEATS: 5;
  FLUSHES: 1;
  GARBAGE: BEATS + 1;

  -- Rules the models added. Setting one false brings back its counterexample.
  BIND_AFTER_SWAP: true;
  FORWARD_CANCELS_WRITEBACK: true;
  FLUSH_EMPTIES_QUEUES: true;

type
  flow_t: 0..FLOWS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..BEATS;
  value_t: 0..GARBAGE;

  -- dispatcher
  residency_t: record
    valid: boolean;
    flow: flow_t;
    count: 0..POOL;
    beats: array [0..POOL-1] of seq_t;
  end;

  dispatch_slot_t: record
    current: residency_t;
    next: residency_t;
    active: boolean;
    leaving: boolean;
    leaving_flow: flow_t;
    swap_sent: boolean;
  end;

  -- dispatcher to slot
  command_t: record
    kind: enum {SWAP, BEAT};
    flow: flow_t;
    seq: seq_t;
  end;

  command_queue_t: record
    count: 0..2;
    entries: array [0..1] of command_t;
  end;

  -- lane side
  context_t: record
    valid: boolean;
    flow: flow_t;
    value: value_t;
  end;

  lane_slot_t: record
    live: context_t;
    staging: context_t;
  end;

  -- context manager
  prefetch_t: record
    flow: flow_t;
    slot: slot_t;
  end;

  prefetch_queue_t: record
    count: 0..PREFETCH_DEPTH;
    entries: array [0..PREFETCH_DEPTH-1] of prefetch_t;
  end;

  writeback_t: record
    flow: flow_t;
    value: value_t;
  end;

  writeback_queue_t: record
    count: 0..WRITEBACK_DEPTH;
    entries: array [0..WRITEBACK_DEPTH-1] of writeback_t;
  end;

  -- event unit
  token_t: record
    flow: flow_t;
    seq: seq_t;
  end;

  token_fifo_t: record
    count: 0..FIFO_DEPTH;
    entries: array [0..FIFO_DEPTH-1] of token_t;
  end;

  order_queue_t: record
    count: 0..ORDER_DEPTH;
    entries: array [0..ORDER_DEPTH-1] of lane_t;
  end;

var
  running: boolean;
  flushes_left: 0..FLUSHES;
  beats_left: 0..BEATS;

  input_valid: boolean;
  input_flow: flow_t;
  input_seq: seq_t;

  dispatch: array [slot_t] of dispatch_slot_t;
  command: array [slot_t] of command_queue_t;
  lane: array [slot_t] of lane_slot_t;
  fill: array [slot_t] of context_t;

  prefetch: prefetch_queue_t;
  writeback: array [lane_t] of writeback_queue_t;
  bank: array [flow_t] of value_t;
  clearing: boolean;
  clear_row: 0..ROWS;

  fifo: array [lane_t] of token_fifo_t;
  order: order_queue_t;

  -- reference values
  arrived: array [flow_t] of seq_t;
  parsed: array [flow_t] of seq_t;
  latest: array [flow_t] of value_t;
  emitted: array [flow_t] of seq_t;

-- common functions
function lane_of(s: slot_t): lane_t;
begin
  return s / SLOTS_PER_LANE;
end;

function row_of(f: flow_t): 0..ROWS-1;
begin
  return f / 2;
end;

function pool_used(): 0..SLOTS * 2 * POOL;
var total: 0..SLOTS * 2 * POOL;
begin
  total := 0;
  for s: slot_t do
    if dispatch[s].current.valid then
      total := total + dispatch[s].current.count;
    end;
    if dispatch[s].next.valid then
      total := total + dispatch[s].next.count;
    end;
  end;
  return total;
end;

function in_current(s: slot_t; f: flow_t): boolean;
begin
  return dispatch[s].current.valid & dispatch[s].current.flow = f;
end;

function in_next(s: slot_t; f: flow_t): boolean;
begin
  return dispatch[s].next.valid & dispatch[s].next.flow = f;
end;

function is_leaving(s: slot_t; f: flow_t): boolean;
begin
  return dispatch[s].leaving & dispatch[s].leaving_flow = f;
end;

function resident(f: flow_t): boolean;
begin
  return exists s: slot_t do in_current(s, f) | in_next(s, f) | is_leaving(s, f) end;
end;

function queued_writebacks(f: flow_t): 0..LANES * WRITEBACK_DEPTH;
var total: 0..LANES * WRITEBACK_DEPTH;
begin
  total := 0;
  for l: lane_t do
    for i := 0 to WRITEBACK_DEPTH - 1 do
      if i < writeback[l].count & writeback[l].entries[i].flow = f then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function writeback_head_for_bank(b: 0..1): boolean;
begin
  return exists l: lane_t do
    writeback[l].count > 0 & writeback[l].entries[0].flow % 2 = b
  end;
end;

function drained(): boolean;
begin
  return beats_left = 0 & !input_valid & order.count = 0 &
    forall s: slot_t do
      !dispatch[s].active &
      (!dispatch[s].current.valid | dispatch[s].current.count = 0) &
      (!dispatch[s].next.valid | dispatch[s].next.count = 0)
    end;
end;

procedure clear_residency(var r: residency_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_context(var c: context_t);
begin
  undefine c;
  c.valid := false;
end;

procedure push_command(s: slot_t; k: command_t);
begin
  if command[s].count = 2 then
    error "command queue overflow";
  end;
  command[s].entries[command[s].count] := k;
  command[s].count := command[s].count + 1;
end;

procedure pop_command(s: slot_t);
begin
  command[s].entries[0] := command[s].entries[1];
  undefine command[s].entries[1];
  command[s].count := command[s].count - 1;
end;

-- take the head beat of the current list into the active register
procedure offer_head(s: slot_t);
var k: command_t;
begin
  k.kind := BEAT;
  k.flow := dispatch[s].current.flow;
  k.seq := dispatch[s].current.beats[0];
  for i := 0 to POOL - 1 do
    if i + 1 < dispatch[s].current.count then
      dispatch[s].current.beats[i] := dispatch[s].current.beats[i + 1];
    end;
  end;
  undefine dispatch[s].current.beats[dispatch[s].current.count - 1];
  dispatch[s].current.count := dispatch[s].current.count - 1;
  dispatch[s].active := true;
  push_command(s, k);
end;

procedure push_writeback(l: lane_t; f: flow_t; v: value_t);
begin
  if writeback[l].count = WRITEBACK_DEPTH then
    error "write-back queue overflow";
  end;
  writeback[l].entries[writeback[l].count].flow := f;
  writeback[l].entries[writeback[l].count].value := v;
  writeback[l].count := writeback[l].count + 1;
end;

procedure drop_writeback(l: lane_t; i: 0..WRITEBACK_DEPTH-1);
begin
  for j := i to WRITEBACK_DEPTH - 1 do
    if j + 1 < writeback[l].count then
      writeback[l].entries[j] := writeback[l].entries[j + 1];
    end;
  end;
  undefine writeback[l].entries[writeback[l].count - 1];
  writeback[l].count := writeback[l].count - 1;
end;

procedure push_token(l: lane_t; f: flow_t; q: seq_t);
begin
  if fifo[l].count = FIFO_DEPTH then
    error "event FIFO overflow";
  end;
  if order.count = ORDER_DEPTH then
    error "order queue overflow";
  end;
  fifo[l].entries[fifo[l].count].flow := f;
  fifo[l].entries[fifo[l].count].seq := q;
  fifo[l].count := fifo[l].count + 1;
  order.entries[order.count] := l;
  order.count := order.count + 1;
end;

-- ingress
ruleset f: flow_t do
  rule "beat arrives"
    running & !clearing & !input_valid & beats_left > 0 & arrived[f] < BEATS
  ==>
  begin
    arrived[f] := arrived[f] + 1;
    input_valid := true;
    input_flow := f;
    input_seq := arrived[f];
    beats_left := beats_left - 1;
  end;
end;

-- placement into a resident list
ruleset s: slot_t do
  rule "place beat of a resident flow"
    input_valid & pool_used() < POOL &
    !(exists t: slot_t do is_leaving(t, input_flow) end) &
    (in_current(s, input_flow) | in_next(s, input_flow))
  ==>
  begin
    if in_current(s, input_flow) then
      dispatch[s].current.beats[dispatch[s].current.count] := input_seq;
      dispatch[s].current.count := dispatch[s].current.count + 1;
    else
      dispatch[s].next.beats[dispatch[s].next.count] := input_seq;
      dispatch[s].next.count := dispatch[s].next.count + 1;
    end;
    input_valid := false;
    undefine input_flow;
    undefine input_seq;
  end;
end;

-- binding as next of a slot, with its prefetch
ruleset s: slot_t do
  rule "bind flow to a slot"
    input_valid & pool_used() < POOL & !resident(input_flow) &
    !dispatch[s].next.valid & prefetch.count < PREFETCH_DEPTH &
    (!BIND_AFTER_SWAP | !dispatch[s].swap_sent)
  ==>
  begin
    dispatch[s].next.valid := true;
    dispatch[s].next.flow := input_flow;
    dispatch[s].next.count := 1;
    dispatch[s].next.beats[0] := input_seq;
    prefetch.entries[prefetch.count].flow := input_flow;
    prefetch.entries[prefetch.count].slot := s;
    prefetch.count := prefetch.count + 1;
    input_valid := false;
    undefine input_flow;
    undefine input_seq;
  end;
end;

-- transfer port
ruleset s: slot_t do
  rule "take next beat of the current flow"
    !dispatch[s].active & dispatch[s].current.valid & dispatch[s].current.count > 0
  ==>
  begin
    offer_head(s);
  end;

  rule "swap next flow in"
    !dispatch[s].active &
    (!dispatch[s].current.valid | dispatch[s].current.count = 0) &
    dispatch[s].next.valid & dispatch[s].next.count > 0 &
    lane[s].staging.valid &
    writeback[lane_of(s)].count < WRITEBACK_DEPTH
  ==>
  var k: command_t;
  begin
    if dispatch[s].current.valid then
      dispatch[s].leaving := true;
      dispatch[s].leaving_flow := dispatch[s].current.flow;
    end;
    dispatch[s].current := dispatch[s].next;
    clear_residency(dispatch[s].next);
    dispatch[s].swap_sent := true;
    undefine k;
    k.kind := SWAP;
    push_command(s, k);
    offer_head(s);
  end;
end;

-- slot: swap at the swap point
ruleset s: slot_t do
  rule "slot swaps"
    command[s].count > 0 & command[s].entries[0].kind = SWAP
  ==>
  begin
    if !lane[s].staging.valid then
      error "swap without a staged context";
    end;
    if lane[s].live.valid then
      if !dispatch[s].leaving | dispatch[s].leaving_flow != lane[s].live.flow then
        error "write-back of a flow that is not leaving";
      end;
      push_writeback(lane_of(s), lane[s].live.flow, lane[s].live.value);
    else
      if dispatch[s].leaving then
        error "leaving flag without a live context";
      end;
    end;
    dispatch[s].leaving := false;
    undefine dispatch[s].leaving_flow;
    dispatch[s].swap_sent := false;
    lane[s].live := lane[s].staging;
    clear_context(lane[s].staging);
    pop_command(s);
  end;
end;

-- slot: parse a beat
ruleset s: slot_t do
  rule "slot parses beat"
    running & command[s].count > 0 & command[s].entries[0].kind = BEAT &
    fifo[lane_of(s)].count < FIFO_DEPTH
  ==>
  var f: flow_t;
  var q: seq_t;
  begin
    f := command[s].entries[0].flow;
    q := command[s].entries[0].seq;
    if !lane[s].live.valid | lane[s].live.flow != f then
      error "beat for a flow that is not live in the slot";
    end;
    assert lane[s].live.value = latest[f] "parse on a stale context";
    assert q = parsed[f] + 1 "beats of a flow parsed out of arrival order";
    lane[s].live.value := q;
    latest[f] := q;
    parsed[f] := q;
    push_token(lane_of(s), f, q);
    dispatch[s].active := false;
    pop_command(s);
  end;
end;

-- context manager: clear walk, both banks together
rule "clear walk writes a row"
  clearing
==>
begin
  for f: flow_t do
    if row_of(f) = clear_row then
      bank[f] := 0;
    end;
  end;
  clear_row := clear_row + 1;
  if clear_row = ROWS then
    clearing := false;
    clear_row := 0;
  end;
end;

-- context manager: write-back, after the clear walk
ruleset l: lane_t do
  rule "write-back to bank"
    !clearing & writeback[l].count > 0
  ==>
  begin
    bank[writeback[l].entries[0].flow] := writeback[l].entries[0].value;
    drop_writeback(l, 0);
  end;
end;

-- context manager: prefetch, after write-backs to the same bank
rule "serve prefetch"
  !clearing & prefetch.count > 0 &
  !writeback_head_for_bank(prefetch.entries[0].flow % 2)
==>
var f: flow_t;
var s: slot_t;
var v: value_t;
var matches: 0..LANES * WRITEBACK_DEPTH;
var found: boolean;
var match_lane: lane_t;
var match_index: 0..WRITEBACK_DEPTH-1;
begin
  f := prefetch.entries[0].flow;
  s := prefetch.entries[0].slot;
  v := bank[f];
  matches := queued_writebacks(f);
  if matches > 1 then
    error "two queued write-backs of one flow";
  end;
  found := false;
  for l: lane_t do
    for i := 0 to WRITEBACK_DEPTH - 1 do
      if i < writeback[l].count & writeback[l].entries[i].flow = f then
        found := true;
        match_lane := l;
        match_index := i;
      end;
    end;
  end;
  if found then
    v := writeback[match_lane].entries[match_index].value;
    if FORWARD_CANCELS_WRITEBACK then
      drop_writeback(match_lane, match_index);
    end;
  end;
  assert v = latest[f] "prefetch returns a stale context";
  if fill[s].valid then
    error "second fill for one slot";
  end;
  fill[s].valid := true;
  fill[s].flow := f;
  fill[s].value := v;
  for i := 0 to PREFETCH_DEPTH - 1 do
    if i + 1 < prefetch.count then
      prefetch.entries[i] := prefetch.entries[i + 1];
    end;
  end;
  undefine prefetch.entries[prefetch.count - 1];
  prefetch.count := prefetch.count - 1;
end;

-- slot: fill into staging
ruleset s: slot_t do
  rule "fill staging"
    fill[s].valid
  ==>
  begin
    if lane[s].staging.valid then
      error "fill into a full staging register";
    end;
    lane[s].staging := fill[s];
    clear_context(fill[s]);
  end;
end;

-- event unit: egress in production order
rule "egress pops a token"
  order.count > 0
==>
var l: lane_t;
var t: token_t;
begin
  l := order.entries[0];
  t := fifo[l].entries[0];
  assert t.seq > emitted[t.flow] "tokens of a flow leave out of order";
  emitted[t.flow] := t.seq;
  for i := 0 to FIFO_DEPTH - 1 do
    if i + 1 < fifo[l].count then
      fifo[l].entries[i] := fifo[l].entries[i + 1];
    end;
  end;
  undefine fifo[l].entries[fifo[l].count - 1];
  fifo[l].count := fifo[l].count - 1;
  for i := 0 to ORDER_DEPTH - 1 do
    if i + 1 < order.count then
      order.entries[i] := order.entries[i + 1];
    end;
  end;
  undefine order.entries[order.count - 1];
  order.count := order.count - 1;
end;

-- control: stop, then restart with a flush after a table change
rule "stop"
  running & flushes_left > 0
==>
begin
  running := false;
end;

rule "restart with flush"
  !running
==>
begin
  input_valid := false;
  undefine input_flow;
  undefine input_seq;
  for s: slot_t do
    clear_residency(dispatch[s].current);
    clear_residency(dispatch[s].next);
    dispatch[s].active := false;
    dispatch[s].leaving := false;
    undefine dispatch[s].leaving_flow;
    dispatch[s].swap_sent := false;
    undefine command[s];
    command[s].count := 0;
    clear_context(lane[s].live);
    clear_context(lane[s].staging);
    if FLUSH_EMPTIES_QUEUES then
      clear_context(fill[s]);
    end;
  end;
  if FLUSH_EMPTIES_QUEUES then
    undefine prefetch;
    prefetch.count := 0;
    for l: lane_t do
      undefine writeback[l];
      writeback[l].count := 0;
    end;
  end;
  for f: flow_t do
    parsed[f] := arrived[f];
    latest[f] := 0;
  end;
  clearing := true;
  clear_row := 0;
  flushes_left := flushes_left - 1;
  running := true;
end;

-- end of the offered traffic
rule "idle"
  drained()
==>
begin
end;

startstate
begin
  running := true;
  flushes_left := FLUSHES;
  beats_left := BEATS;
  input_valid := false;
  undefine input_flow;
  undefine input_seq;
  for s: slot_t do
    clear_residency(dispatch[s].current);
    clear_residency(dispatch[s].next);
    dispatch[s].active := false;
    dispatch[s].leaving := false;
    undefine dispatch[s].leaving_flow;
    dispatch[s].swap_sent := false;
    undefine command[s];
    command[s].count := 0;
    clear_context(lane[s].live);
    clear_context(lane[s].staging);
    clear_context(fill[s]);
  end;
  undefine prefetch;
  prefetch.count := 0;
  for l: lane_t do
    undefine writeback[l];
    writeback[l].count := 0;
    undefine fifo[l];
    fifo[l].count := 0;
  end;
  undefine order;
  order.count := 0;

  -- banks hold garbage until the clear walk after reset
  for f: flow_t do
    bank[f] := GARBAGE;
    arrived[f] := 0;
    parsed[f] := 0;
    latest[f] := 0;
    emitted[f] := 0;
  end;
  clearing := true;
  clear_row := 0;
end;

-- ownership
invariant "flow resident in at most one slot"
  forall f: flow_t do
    (forall s: slot_t do
      forall t: slot_t do
        s = t |
        !((in_current(s, f) | in_next(s, f) | is_leaving(s, f)) &
          (in_current(t, f) | in_next(t, f) | is_leaving(t, f)))
      end
    end) &
    (forall s: slot_t do
      !(in_current(s, f) & in_next(s, f))
    end)
  end;

invariant "context live in at most one slot"
  forall f: flow_t do
    forall s: slot_t do
      forall t: slot_t do
        s = t | !(lane[s].live.valid & lane[s].live.flow = f &
                  lane[t].live.valid & lane[t].live.flow = f)
      end
    end
  end;

liveness "offered beats drain"
  drained();

-- data freshness
invariant "write-backs of one flow queued in one lane only"
  forall f: flow_t do
    forall l: lane_t do
      forall m: lane_t do
        l = m | !(exists i: 0..WRITEBACK_DEPTH-1 do
                    i < writeback[l].count & writeback[l].entries[i].flow = f end &
                  exists i: 0..WRITEBACK_DEPTH-1 do
                    i < writeback[m].count & writeback[m].entries[i].flow = f end)
      end
    end
  end;
