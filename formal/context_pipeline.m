-- Context swap pipeline of handloom, one rule firing per core clock cycle

const
  FLOWS: 3;
  LANES: 2;
  SLOTS_PER_LANE: 1;
  SLOTS: LANES * SLOTS_PER_LANE;
  STAGES: 8;
  ROWS: 2;
  POOL: 2;
  PREFETCH_DEPTH: 2;
  WRITEBACK_DEPTH: 2;
  BEATS: 6;
  GARBAGE: BEATS + 1;

  -- Rules the models added. Setting one false brings back its counterexample.
  BIND_AFTER_SWAP: true;
  PLACE_YIELDS_TO_SWAP: true;
  FORWARD_CANCELS_WRITEBACK: true;
  ROOM_COUNTS_LEAVING: true;

type
  flow_t: 0..FLOWS-1;
  lane_t: 0..LANES-1;
  slot_t: 0..SLOTS-1;
  phase_t: 0..STAGES-1;
  seq_t: 0..BEATS;
  value_t: 0..GARBAGE;
  arrival_t: 0..FLOWS;
  grant_t: 0..SLOTS;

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
    active_seq: seq_t;
    consume_pending: boolean;
    swap_pending: boolean;
    leaving: boolean;
    leaving_flow: flow_t;
  end;

  context_t: record
    valid: boolean;
    flow: flow_t;
    value: value_t;
  end;

  lane_slot_t: record
    live: context_t;
    staging: context_t;
    in_flight: boolean;
    in_flight_seq: seq_t;
  end;

  prefetch_t: record
    flow: flow_t;
    slot: slot_t;
  end;

  fill_t: record
    valid: boolean;
    slot: slot_t;
    flow: flow_t;
    value: value_t;
  end;

  writeback_t: record
    flow: flow_t;
    value: value_t;
  end;

var
  phase: phase_t;
  beats_left: 0..BEATS;
  clearing: boolean;
  clear_row: 0..ROWS;

  input_valid: boolean;
  input_flow: flow_t;
  input_seq: seq_t;

  dispatch: array [slot_t] of dispatch_slot_t;
  lane: array [slot_t] of lane_slot_t;

  prefetch_count: 0..PREFETCH_DEPTH;
  prefetch: array [0..PREFETCH_DEPTH-1] of prefetch_t;
  writeback_count: array [lane_t] of 0..WRITEBACK_DEPTH;
  writeback: array [lane_t] of array [0..WRITEBACK_DEPTH-1] of writeback_t;
  bank: array [flow_t] of value_t;
  read_stage: fill_t;
  fill: fill_t;

  -- reference values
  arrived: array [flow_t] of seq_t;
  parsed: array [flow_t] of seq_t;
  latest: array [flow_t] of value_t;

-- common functions
function lane_of(s: slot_t): lane_t;
begin
  return s / SLOTS_PER_LANE;
end;

function index_of(s: slot_t): phase_t;
begin
  return s % SLOTS_PER_LANE;
end;

function bank_of(f: flow_t): 0..1;
begin
  return f % 2;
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

function next_free(s: slot_t): boolean;
begin
  return !dispatch[s].next.valid & (!BIND_AFTER_SWAP | !dispatch[s].swap_pending);
end;

function writeback_room(l: lane_t): boolean;
var used: 0..WRITEBACK_DEPTH + SLOTS_PER_LANE;
begin
  used := writeback_count[l];
  if ROOM_COUNTS_LEAVING then
    for s: slot_t do
      if lane_of(s) = l & dispatch[s].leaving then
        used := used + 1;
      end;
    end;
  end;
  return used < WRITEBACK_DEPTH;
end;

-- a beat of a flow that no slot holds can be bound now
function binding_open(): boolean;
begin
  return input_valid & pool_used() < POOL & !resident(input_flow) &
    prefetch_count < PREFETCH_DEPTH & exists s: slot_t do next_free(s) end;
end;

function can_take_beat(s: slot_t): boolean;
begin
  return !dispatch[s].active & dispatch[s].current.valid & dispatch[s].current.count > 0;
end;

function can_swap(s: slot_t): boolean;
begin
  return !dispatch[s].active & !dispatch[s].swap_pending &
    (!dispatch[s].current.valid | dispatch[s].current.count = 0) &
    dispatch[s].next.valid & dispatch[s].next.count > 0 &
    lane[s].staging.valid & writeback_room(lane_of(s));
end;

function can_transfer(s: slot_t): boolean;
begin
  return can_take_beat(s) | can_swap(s);
end;

function drained(): boolean;
begin
  return beats_left = 0 & !input_valid &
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

procedure clear_fill(var c: fill_t);
begin
  undefine c;
  c.valid := false;
end;

procedure take_head(s: slot_t);
begin
  dispatch[s].active := true;
  dispatch[s].active_seq := dispatch[s].current.beats[0];
  for i := 0 to POOL - 1 do
    if i + 1 < dispatch[s].current.count then
      dispatch[s].current.beats[i] := dispatch[s].current.beats[i + 1];
    end;
  end;
  undefine dispatch[s].current.beats[dispatch[s].current.count - 1];
  dispatch[s].current.count := dispatch[s].current.count - 1;
end;

procedure drop_writeback(l: lane_t; i: 0..WRITEBACK_DEPTH-1);
begin
  for j := i to WRITEBACK_DEPTH - 1 do
    if j + 1 < writeback_count[l] then
      writeback[l][j] := writeback[l][j + 1];
    end;
  end;
  undefine writeback[l][writeback_count[l] - 1];
  writeback_count[l] := writeback_count[l] - 1;
end;

procedure pop_prefetch();
begin
  for i := 0 to PREFETCH_DEPTH - 1 do
    if i + 1 < prefetch_count then
      prefetch[i] := prefetch[i + 1];
    end;
  end;
  undefine prefetch[prefetch_count - 1];
  prefetch_count := prefetch_count - 1;
end;

-- one core clock cycle
procedure clock(arrival: arrival_t; grant: grant_t; bind_slot: grant_t);
var place_slot: grant_t;
var served: boolean;
var served_writeback: array [lane_t] of boolean;
var new_fill: fill_t;
var f: flow_t;
var v: value_t;
var found: boolean;
var cancel: boolean;
var prefetch_served: boolean;
var match_lane: lane_t;
var match_index: 0..WRITEBACK_DEPTH-1;
var outgoing: array [lane_t] of context_t;
var stage5_flow: array [lane_t] of arrival_t;
var q: seq_t;
var turn_ready: array [slot_t] of boolean;
begin
  -- turn readiness on the registered state
  for s: slot_t do
    turn_ready[s] := index_of(s) = phase & dispatch[s].active &
      !dispatch[s].consume_pending & !dispatch[s].swap_pending;
  end;

  -- placement decision on the registered state
  place_slot := SLOTS;
  if input_valid & pool_used() < POOL &
     !(exists s: slot_t do is_leaving(s, input_flow) end) then
    for s: slot_t do
      if in_current(s, input_flow) | in_next(s, input_flow) then
        place_slot := s;
      end;
    end;
  end;

  -- bank arbiters: clear walk, then write-back, then prefetch
  clear_fill(new_fill);
  cancel := false;
  prefetch_served := false;
  for l: lane_t do
    served_writeback[l] := false;
  end;
  if clearing then
    for g: flow_t do
      if row_of(g) = clear_row then
        bank[g] := 0;
      end;
    end;
    clear_row := clear_row + 1;
    if clear_row = ROWS then
      clearing := false;
      clear_row := 0;
    end;
  else
    for b := 0 to 1 do
      served := false;
      for l: lane_t do
        if !served & writeback_count[l] > 0 & bank_of(writeback[l][0].flow) = b then
          bank[writeback[l][0].flow] := writeback[l][0].value;
          served_writeback[l] := true;
          served := true;
        end;
      end;
      if !served & !prefetch_served & prefetch_count > 0 & bank_of(prefetch[0].flow) = b then
        f := prefetch[0].flow;
        v := bank[f];
        found := false;
        for l: lane_t do
          for i := 0 to WRITEBACK_DEPTH - 1 do
            if i < writeback_count[l] & writeback[l][i].flow = f then
              if found & match_lane != l then
                error "write-backs of one flow queued in two lanes";
              end;
              found := true;
              match_lane := l;
              match_index := i;
            end;
          end;
        end;
        if found then
          v := writeback[match_lane][match_index].value;
          cancel := FORWARD_CANCELS_WRITEBACK;
        end;
        assert v = latest[f] "prefetch returns a stale context";
        new_fill.valid := true;
        new_fill.slot := prefetch[0].slot;
        new_fill.flow := f;
        new_fill.value := v;
        pop_prefetch();
        prefetch_served := true;
      end;
    end;
  end;
  -- A cancelled entry is never the head of a lane whose head was written this cycle.
  if cancel then
    drop_writeback(match_lane, match_index);
  end;
  for l: lane_t do
    if served_writeback[l] then
      drop_writeback(l, 0);
    end;
  end;

  -- lanes: stage 5 context update and token
  for l: lane_t do
    stage5_flow[l] := FLOWS;
  end;
  for s: slot_t do
    if (index_of(s) + 5) % STAGES = phase & lane[s].in_flight then
      lane[s].live.value := lane[s].in_flight_seq;
      latest[lane[s].live.flow] := lane[s].in_flight_seq;
      lane[s].in_flight := false;
      undefine lane[s].in_flight_seq;
      stage5_flow[lane_of(s)] := lane[s].live.flow;
    end;
  end;
  for l: lane_t do
    for m: lane_t do
      if l < m & stage5_flow[l] != FLOWS & stage5_flow[l] = stage5_flow[m] then
        error "tokens of one flow from two lanes in one cycle";
      end;
    end;
  end;

  -- lanes: stage 6 swap point
  for l: lane_t do
    clear_context(outgoing[l]);
  end;
  for s: slot_t do
    if (index_of(s) + 6) % STAGES = phase & dispatch[s].swap_pending then
      if !lane[s].staging.valid then
        error "swap without a staged context";
      end;
      if fill.valid & fill.slot = s then
        error "fill and swap of one slot in one cycle";
      end;
      if lane[s].live.valid then
        outgoing[lane_of(s)] := lane[s].live;
      end;
      lane[s].live := lane[s].staging;
      clear_context(lane[s].staging);
      dispatch[s].swap_pending := false;
    end;
  end;

  -- fill pipeline into staging
  if fill.valid then
    if lane[fill.slot].staging.valid then
      error "fill into a full staging register";
    end;
    lane[fill.slot].staging.valid := true;
    lane[fill.slot].staging.flow := fill.flow;
    lane[fill.slot].staging.value := fill.value;
  end;
  fill := read_stage;
  read_stage := new_fill;

  -- write-back port into the per-lane queues
  for l: lane_t do
    if outgoing[l].valid then
      if writeback_count[l] = WRITEBACK_DEPTH then
        error "write-back queue overflow";
      end;
      writeback[l][writeback_count[l]].flow := outgoing[l].flow;
      writeback[l][writeback_count[l]].value := outgoing[l].value;
      writeback_count[l] := writeback_count[l] + 1;
      for s: slot_t do
        if lane_of(s) = l & is_leaving(s, outgoing[l].flow) then
          dispatch[s].leaving := false;
          undefine dispatch[s].leaving_flow;
        end;
      end;
    end;
  end;

  -- transfer port, one slot a cycle
  if grant != SLOTS then
    if can_take_beat(grant) then
      take_head(grant);
    else
      if dispatch[grant].current.valid then
        dispatch[grant].leaving := true;
        dispatch[grant].leaving_flow := dispatch[grant].current.flow;
      end;
      dispatch[grant].current := dispatch[grant].next;
      clear_residency(dispatch[grant].next);
      dispatch[grant].swap_pending := true;
      take_head(grant);
    end;
  end;

  -- consume from last cycle ends the active beat
  for s: slot_t do
    if dispatch[s].consume_pending then
      dispatch[s].active := false;
      undefine dispatch[s].active_seq;
      dispatch[s].consume_pending := false;
    end;
  end;

  -- lanes: stage 0 turn
  for s: slot_t do
    if turn_ready[s] then
      f := dispatch[s].current.flow;
      q := dispatch[s].active_seq;
      if !lane[s].live.valid | lane[s].live.flow != f then
        error "offer for a flow that is not live in the slot";
      end;
      assert lane[s].live.value = latest[f] "parse on a stale context";
      assert q = parsed[f] + 1 "beats of a flow parsed out of arrival order";
      parsed[f] := q;
      lane[s].in_flight := true;
      lane[s].in_flight_seq := q;
      dispatch[s].consume_pending := true;
    end;
  end;

  -- A beat for a flow that the transfer port swaps out in this cycle stays in the input register.
  if PLACE_YIELDS_TO_SWAP & place_slot != SLOTS & is_leaving(place_slot, input_flow) then
    place_slot := SLOTS;
  end;

  -- placement into the pool
  if place_slot != SLOTS | bind_slot != SLOTS then
    found := false;
    for s: slot_t do
      if !found & in_current(s, input_flow) then
        dispatch[s].current.beats[dispatch[s].current.count] := input_seq;
        dispatch[s].current.count := dispatch[s].current.count + 1;
        found := true;
      end;
      if !found & in_next(s, input_flow) then
        dispatch[s].next.beats[dispatch[s].next.count] := input_seq;
        dispatch[s].next.count := dispatch[s].next.count + 1;
        found := true;
      end;
    end;
    if !found & place_slot != SLOTS then
      error "beat placed for a flow that left its slot in the same cycle";
    end;
    if !found then
      dispatch[bind_slot].next.valid := true;
      dispatch[bind_slot].next.flow := input_flow;
      dispatch[bind_slot].next.count := 1;
      dispatch[bind_slot].next.beats[0] := input_seq;
      prefetch[prefetch_count].flow := input_flow;
      prefetch[prefetch_count].slot := bind_slot;
      prefetch_count := prefetch_count + 1;
    end;
    input_valid := false;
    undefine input_flow;
    undefine input_seq;
  end;

  -- ingress
  if arrival != FLOWS then
    arrived[arrival] := arrived[arrival] + 1;
    input_valid := true;
    input_flow := arrival;
    input_seq := arrived[arrival];
    beats_left := beats_left - 1;
  end;

  phase := (phase + 1) % STAGES;
end;

-- Binding picks any free slot, which covers the round-robin choice at full size.
ruleset arrival: arrival_t; grant: grant_t; bind: grant_t do
  rule "clock"
    (arrival = FLOWS |
      (beats_left > 0 & !input_valid & !clearing & arrived[arrival] < BEATS)) &
    (grant = SLOTS & !(exists s: slot_t do can_transfer(s) end) |
      grant != SLOTS & can_transfer(grant)) &
    (bind = SLOTS & !binding_open() |
      bind != SLOTS & binding_open() & next_free(bind))
  ==>
  begin
    clock(arrival, grant, bind);
  end;
end;

startstate
begin
  phase := 0;
  beats_left := BEATS;
  clearing := true;
  clear_row := 0;
  input_valid := false;
  undefine input_flow;
  undefine input_seq;
  for s: slot_t do
    clear_residency(dispatch[s].current);
    clear_residency(dispatch[s].next);
    dispatch[s].active := false;
    undefine dispatch[s].active_seq;
    dispatch[s].consume_pending := false;
    dispatch[s].swap_pending := false;
    dispatch[s].leaving := false;
    undefine dispatch[s].leaving_flow;
    clear_context(lane[s].live);
    clear_context(lane[s].staging);
    lane[s].in_flight := false;
    undefine lane[s].in_flight_seq;
  end;
  prefetch_count := 0;
  undefine prefetch;
  for l: lane_t do
    writeback_count[l] := 0;
    undefine writeback[l];
  end;
  clear_fill(read_stage);
  clear_fill(fill);

  -- banks hold garbage until the clear walk after reset
  for f: flow_t do
    bank[f] := GARBAGE;
    arrived[f] := 0;
    parsed[f] := 0;
    latest[f] := 0;
  end;
end;

-- ownership
invariant "flow resident in at most one slot"
  forall f: flow_t do
    forall s: slot_t do
      forall t: slot_t do
        s = t |
        !((in_current(s, f) | in_next(s, f) | is_leaving(s, f)) &
          (in_current(t, f) | in_next(t, f) | is_leaving(t, f)))
      end
    end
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

-- deadlock
liveness "offered beats drain"
  drained();
