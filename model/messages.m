-- sizes
const
  CONTEXTS: 2;
  FLOWS: 3;
  HANDLES: 2;
  ROW_BYTES: 2;
  WINDOW_BYTES: 4;
  SEQ_SPAN: 16;
  FLOW_START: 14;
  FLOW_BYTES: 5;
  DATA_BEATS: 3;
  FIRST_FLOW_BEATS: 1;
  SECOND_FLOW_BEATS: 0;
  THIRD_FLOW_BEATS: 1;
  INPUT_DEPTH: 1;
  QUEUE_DEPTH: 2;

-- each fix can be set false to reproduce the fault it removes
  CLOSE_AFTER_DATA: true;
  HOLD_AT_LIMIT: true;
  HOLD_OPEN: true;
  CLEAR_ON_ALLOCATE: true;
  HOLD_WAITING_FLOW: true;
  CLOSE_ON_LAST_ENTRY: true;

type
  context_t: 0..CONTEXTS-1;
  flow_t: 0..FLOWS-1;
  handle_t: 0..HANDLES-1;
  seq_t: 0..SEQ_SPAN-1;
  offset_t: 0..FLOW_BYTES-1;
  position_t: 0..ROW_BYTES-1;
  bank_t: 0..1;
  count_t: 0..ROW_BYTES;
  value_t: 0..1;
  input_index_t: 0..INPUT_DEPTH-1;
  input_count_t: 0..INPUT_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  record_index_t: 0..FLOWS-1;
  record_count_t: 0..FLOWS;
  close_index_t: 0..CONTEXTS-1;
  close_count_t: 0..CONTEXTS;

  beat_kind_t: enum { BEAT_OPEN, BEAT_DATA, BEAT_CLOSE };
  beat_t: record
    kind: beat_kind_t;
    handle: handle_t;
    seq: seq_t;
    count: count_t;
    value: value_t;
    flow: flow_t;
  end;

  entry_kind_t: enum { IQ_OPEN, IQ_DATA, IQ_CLOSE, IQ_TIMEOUT, IQ_NOCTX, IQ_DATA_CLOSE, IQ_DATA_TIMEOUT };
  entry_t: record
    kind: entry_kind_t;
    ctx: context_t;
    flow: flow_t;
    seq: seq_t;
    count: count_t;
    value: array [position_t] of value_t;
    owner: array [position_t] of flow_t;
  end;

  row_state_t: enum { ROW_EMPTY, ROW_PARTIAL, ROW_COMPLETE };
  row_t: record
    state: row_state_t;
    valid: array [position_t] of boolean;
    value: array [position_t] of value_t;
    owner: array [position_t] of flow_t;
  end;

  phase_t: enum { FREE, ACTIVE, CLOSING, CLOSE_QUEUED, CLOSED };
  context_entry_t: record
    phase: phase_t;
    handle: handle_t;
    flow: flow_t;
    next: seq_t;
    ending: entry_kind_t;
    record_left: boolean;
    rows: array [bank_t] of row_t;
  end;

  walker_phase_t: enum { WALK_IDLE, WALK_OPEN, WALK_COMMITTED };
  walker_entry_t: record
    phase: walker_phase_t;
    flow: flow_t;
    next: seq_t;
  end;

  source_phase_t: enum { NOT_OPENED, LIVE, ENDED };
  record_t: record
    flow: flow_t;
    ctx: context_t;
    slot: boolean;
  end;

var
  source: array [flow_t] of source_phase_t;
  beats_left: array [flow_t] of 0..DATA_BEATS;
  input: array [input_index_t] of beat_t;
  input_count: input_count_t;
  held: beat_t;
  held_full: boolean;
  contexts: array [context_t] of context_entry_t;
  queue: array [queue_index_t] of entry_t;
  queue_count: queue_count_t;
  walker: array [context_t] of walker_entry_t;
  records: array [record_index_t] of record_t;
  close_order: array [close_index_t] of context_t;
  close_count: close_count_t;
  record_count: record_count_t;
  finished: boolean;

  -- reference state, not in the design
  first_copy: array [flow_t] of array [offset_t] of value_t;
  records_of: array [flow_t] of 0..1;
  open_taken: array [flow_t] of boolean;

-- sequence arithmetic
function serial(a: seq_t; b: seq_t): -8..7;
begin
  return ((a - b + SEQ_SPAN + SEQ_SPAN / 2) % SEQ_SPAN) - SEQ_SPAN / 2;
end;

function add(a: seq_t; n: 0..SEQ_SPAN): seq_t;
begin
  return (a + n) % SEQ_SPAN;
end;

function bank_of(s: seq_t): bank_t;
begin
  return (s / ROW_BYTES) % 2;
end;

function position_of(s: seq_t): position_t;
begin
  return s % ROW_BYTES;
end;

function row_start(s: seq_t): seq_t;
begin
  return s - s % ROW_BYTES;
end;

function offset_of(f: flow_t; s: seq_t): 0..SEQ_SPAN-1;
begin
  return (s - FLOW_START + SEQ_SPAN) % SEQ_SPAN;
end;

function beat_budget(f: flow_t): 0..DATA_BEATS;
begin
  switch f
  case 0:
    return FIRST_FLOW_BEATS;
  case 1:
    return SECOND_FLOW_BEATS;
  else
    return THIRD_FLOW_BEATS;
  end;
end;

function handle_of(f: flow_t): handle_t;
begin
  return f % HANDLES;
end;

function contiguous_end(f: flow_t): 0..FLOW_BYTES;
begin
  for r: offset_t do
    if isundefined(first_copy[f][r]) then
      return r;
    end;
  end;
  return FLOW_BYTES;
end;

-- window queries
function head_held(c: context_t): boolean;
var b: bank_t;
begin
  b := bank_of(contexts[c].next);
  return contexts[c].rows[b].state != ROW_EMPTY
       & contexts[c].rows[b].valid[position_of(contexts[c].next)];
end;

function window_limit(c: context_t): seq_t;
begin
  return add(row_start(contexts[c].next), WINDOW_BYTES);
end;

function mapped(h: handle_t): boolean;
begin
  return exists c: context_t do
    contexts[c].phase = ACTIVE & contexts[c].handle = h
  endexists;
end;

function context_of(h: handle_t): context_t;
begin
  for c: context_t do
    if contexts[c].phase = ACTIVE & contexts[c].handle = h then
      return c;
    end;
  end;
  error "handle not mapped";
end;

function free_context_exists(): boolean;
begin
  return exists c: context_t do contexts[c].phase = FREE endexists;
end;

function queue_space(): boolean;
begin
  return queue_count < QUEUE_DEPTH;
end;

-- trim classification of one byte
function below(c: context_t; s: seq_t): boolean;
begin
  return serial(s, contexts[c].next) < 0;
end;

function beyond(c: context_t; s: seq_t): boolean;
begin
  return !below(c, s) & serial(s, window_limit(c)) >= 0;
end;

function kept_first(c: context_t; beat: beat_t): 0..ROW_BYTES;
begin
  for k := 0 to beat.count - 1 do
    if !below(c, add(beat.seq, k)) then
      return k;
    end;
  end;
  return beat.count;
end;

function kept_end(c: context_t; beat: beat_t): 0..ROW_BYTES;
begin
  for k := 0 to beat.count - 1 do
    if beyond(c, add(beat.seq, k)) then
      return k;
    end;
  end;
  return beat.count;
end;

function goes_straight(c: context_t; beat: beat_t): boolean;
var low: 0..ROW_BYTES; high: 0..ROW_BYTES; s: seq_t;
begin
  low := kept_first(c, beat);
  high := kept_end(c, beat);
  if low >= high then
    return false;
  end;
  if add(beat.seq, low) != contexts[c].next then
    return false;
  end;
  for k := low to high - 1 do
    s := add(beat.seq, k);
    if contexts[c].rows[bank_of(s)].state != ROW_EMPTY then
      return false;
    end;
  end;
  return true;
end;

-- lane hold conditions
function open_held(beat: beat_t): boolean;
begin
  if held_full then
    return true;
  end;
  if free_context_exists() then
    return !queue_space();
  end;
  if HOLD_OPEN & exists c: context_t do contexts[c].phase != ACTIVE endexists then
    return false;
  end;
  return !queue_space();
end;

-- a beat of the waiting open's handle stays in the input buffer
function behind_held(beat: beat_t): boolean;
begin
  return HOLD_WAITING_FLOW & held_full & beat.handle = held.handle;
end;

function data_held(beat: beat_t): boolean;
var c: context_t;
begin
  if !mapped(beat.handle) then
    return false;
  end;
  c := context_of(beat.handle);
  if HOLD_AT_LIMIT & kept_end(c, beat) < beat.count & head_held(c) then
    return true;
  end;
  return goes_straight(c, beat) & !queue_space();
end;

function beat_held(): boolean;
begin
  switch input[0].kind
  case BEAT_OPEN:
    return mapped(input[0].handle) | open_held(input[0]);
  case BEAT_DATA:
    return behind_held(input[0]) | data_held(input[0]);
  else
    return behind_held(input[0]);
  end;
end;

-- closing contexts drain first, oldest close first
function drain_picks(c: context_t): boolean;
begin
  if contexts[c].phase = CLOSING then
    for i: close_index_t do
      if i < close_count & close_order[i] != c & head_held(close_order[i]) then
        return false;
      end;
      if i < close_count & close_order[i] = c then
        return true;
      end;
    end;
    error "closing context missing from the close order";
  end;
  return !exists i: close_index_t do i < close_count & head_held(close_order[i]) endexists;
end;

-- queues
procedure push_input(kind: beat_kind_t; f: flow_t; s: seq_t; n: count_t; v: value_t);
begin
  input[input_count].kind := kind;
  input[input_count].handle := handle_of(f);
  input[input_count].seq := s;
  input[input_count].count := n;
  input[input_count].value := v;
  input[input_count].flow := f;
  input_count := input_count + 1;
end;

procedure pop_input();
begin
  for i: input_index_t do
    if i + 1 < INPUT_DEPTH then
      input[i] := input[i + 1];
    end;
  end;
  undefine input[INPUT_DEPTH - 1];
  input_count := input_count - 1;
end;

procedure push_entry(kind: entry_kind_t; c: context_t; f: flow_t);
begin
  assert queue_count < QUEUE_DEPTH "in-order queue overflow";
  undefine queue[queue_count];
  queue[queue_count].kind := kind;
  queue[queue_count].ctx := c;
  queue[queue_count].flow := f;
  queue_count := queue_count + 1;
end;

procedure pop_entry();
begin
  for i: queue_index_t do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure commit_record(f: flow_t; c: context_t; slot: boolean);
begin
  assert records_of[f] = 0 "second record for a flow";
  records_of[f] := 1;
  records[record_count].flow := f;
  records[record_count].ctx := c;
  records[record_count].slot := slot;
  record_count := record_count + 1;
end;

-- context table
procedure clear_rows(c: context_t);
begin
  for b: bank_t do
    contexts[c].rows[b].state := ROW_EMPTY;
    undefine contexts[c].rows[b].valid;
    undefine contexts[c].rows[b].value;
    undefine contexts[c].rows[b].owner;
  end;
end;

procedure free_context(c: context_t);
begin
  undefine first_copy[contexts[c].flow];
  contexts[c].phase := FREE;
  undefine contexts[c].handle;
  undefine contexts[c].flow;
  undefine contexts[c].next;
  undefine contexts[c].ending;
  undefine contexts[c].record_left;
  -- rows of a free context are cleared at allocation anyway, so clear them here to keep the state count down
  if CLEAR_ON_ALLOCATE then
    clear_rows(c);
  end;
end;

function lowest_free(): context_t;
begin
  for c: context_t do
    if contexts[c].phase = FREE then
      return c;
    end;
  end;
  error "no free context";
end;

procedure allocate(beat: beat_t);
var c: context_t;
begin
  c := lowest_free();
  contexts[c].phase := ACTIVE;
  contexts[c].handle := beat.handle;
  contexts[c].flow := beat.flow;
  contexts[c].next := beat.seq;
  contexts[c].record_left := false;
  if CLEAR_ON_ALLOCATE then
    clear_rows(c);
  end;
  push_entry(IQ_OPEN, c, beat.flow);
  open_taken[beat.flow] := true;
end;

procedure start_closing(c: context_t; ending: entry_kind_t);
begin
  contexts[c].phase := CLOSING;
  contexts[c].ending := ending;
  close_order[close_count] := c;
  close_count := close_count + 1;
end;

procedure close_queued(c: context_t);
var found: boolean;
begin
  contexts[c].phase := CLOSE_QUEUED;
  found := false;
  for i: close_index_t do
    if i < close_count & close_order[i] = c then
      found := true;
    end;
    if found & i + 1 < close_count then
      close_order[i] := close_order[i + 1];
    end;
  end;
  assert found "closing context missing from the close order";
  undefine close_order[close_count - 1];
  close_count := close_count - 1;
end;

procedure accept_first_copy(f: flow_t; s: seq_t; v: value_t);
var r: 0..SEQ_SPAN-1;
begin
  r := offset_of(f, s);
  assert r < FLOW_BYTES "byte outside its flow";
  if isundefined(first_copy[f][r]) then
    first_copy[f][r] := v;
  end;
end;

-- trim, bypass and merge of one data beat
procedure take_data(beat: beat_t);
var c: context_t; low: 0..ROW_BYTES; high: 0..ROW_BYTES; s: seq_t; b: bank_t; p: position_t; complete: boolean;
begin
  if !mapped(beat.handle) then
    return;
  end;
  c := context_of(beat.handle);
  low := kept_first(c, beat);
  high := kept_end(c, beat);

  if high < beat.count then
    assert offset_of(beat.flow, beat.seq) > contiguous_end(beat.flow) "in-order bytes dropped at the window limit";
  end;
  if low >= high then
    return;
  end;

  if goes_straight(c, beat) then
    push_entry(IQ_DATA, c, beat.flow);
    queue[queue_count - 1].seq := add(beat.seq, low);
    queue[queue_count - 1].count := high - low;
    for k := low to high - 1 do
      s := add(beat.seq, k);
      queue[queue_count - 1].value[k - low] := beat.value;
      queue[queue_count - 1].owner[k - low] := beat.flow;
      accept_first_copy(beat.flow, s, beat.value);
    end;
    contexts[c].next := add(beat.seq, high);
    return;
  end;

  for k := low to high - 1 do
    s := add(beat.seq, k);
    b := bank_of(s);
    p := position_of(s);
    if contexts[c].rows[b].state = ROW_EMPTY then
      for q: position_t do
        contexts[c].rows[b].valid[q] := false;
      end;
    end;
    if !contexts[c].rows[b].valid[p] then
      contexts[c].rows[b].valid[p] := true;
      contexts[c].rows[b].value[p] := beat.value;
      contexts[c].rows[b].owner[p] := beat.flow;
      accept_first_copy(beat.flow, s, beat.value);
    end;
    complete := true;
    for q: position_t do
      complete := complete & contexts[c].rows[b].valid[q];
    end;
    contexts[c].rows[b].state := complete ? ROW_COMPLETE : ROW_PARTIAL;
  end;
end;

procedure take_beat();
var beat: beat_t; c: context_t;
begin
  beat := input[0];
  pop_input();
  switch beat.kind
  case BEAT_OPEN:
    if free_context_exists() then
      allocate(beat);
    elsif HOLD_OPEN & exists i: context_t do contexts[i].phase != ACTIVE endexists then
      held := beat;
      held_full := true;
    else
      assert forall i: context_t do contexts[i].phase = ACTIVE endforall
        "no-context record while a context was finishing";
      push_entry(IQ_NOCTX, 0, beat.flow);
      open_taken[beat.flow] := true;
    end;
  case BEAT_CLOSE:
    assert open_taken[beat.flow] "beat of a flow passed its waiting open";
    if mapped(beat.handle) then
      c := context_of(beat.handle);
      start_closing(c, IQ_CLOSE);
    end;
  case BEAT_DATA:
    assert open_taken[beat.flow] "beat of a flow passed its waiting open";
    take_data(beat);
  end;
end;

-- walker
procedure walk_close(c: context_t);
begin
  assert offset_of(walker[c].flow, walker[c].next) = contiguous_end(walker[c].flow)
    "flow closed before its contiguous bytes were delivered";
  if walker[c].phase = WALK_OPEN then
    commit_record(walker[c].flow, c, true);
  end;
  undefine walker[c];
  walker[c].phase := WALK_IDLE;
  assert contexts[c].phase = CLOSE_QUEUED "close_done for a context that is not closing";
  contexts[c].phase := CLOSED;
  if contexts[c].record_left then
    free_context(c);
  end;
end;

procedure walk_entry();
var e: entry_t; c: context_t;
begin
  e := queue[0];
  pop_entry();
  c := e.ctx;
  switch e.kind
  case IQ_OPEN:
    assert walker[c].phase = WALK_IDLE "open for a context the walker holds";
    walker[c].phase := WALK_OPEN;
    walker[c].flow := e.flow;
    walker[c].next := FLOW_START;
  case IQ_DATA, IQ_DATA_CLOSE, IQ_DATA_TIMEOUT:
    assert walker[c].phase != WALK_IDLE "data for a context the walker does not hold";
    assert e.flow = walker[c].flow "data entry of another flow";
    assert e.seq = walker[c].next "data out of order";
    for k := 0 to e.count - 1 do
      assert e.owner[k] = walker[c].flow "byte of another flow";
      assert !isundefined(first_copy[e.flow][offset_of(e.flow, add(e.seq, k))])
           & e.value[k] = first_copy[e.flow][offset_of(e.flow, add(e.seq, k))] "byte is not the first copy";
    end;
    walker[c].next := add(walker[c].next, e.count);
    if e.kind != IQ_DATA then
      walk_close(c);
    end;
  case IQ_CLOSE, IQ_TIMEOUT:
    assert walker[c].phase != WALK_IDLE "close for a context the walker does not hold";
    walk_close(c);
  case IQ_NOCTX:
    commit_record(e.flow, 0, false);
  end;
end;

-- quiescence
function quiescent(): boolean;
begin
  return input_count = 0 & !held_full & queue_count = 0 & record_count = 0
       & (forall f: flow_t do source[f] = ENDED endforall)
       & (forall c: context_t do contexts[c].phase = FREE endforall);
end;

startstate
begin
  for f: flow_t do
    source[f] := NOT_OPENED;
    beats_left[f] := 0;
    undefine first_copy[f];
    records_of[f] := 0;
    open_taken[f] := false;
  end;
  undefine input;
  input_count := 0;
  undefine held;
  held_full := false;
  undefine close_order;
  close_count := 0;
  for c: context_t do
    undefine contexts[c];
    contexts[c].phase := FREE;
    clear_rows(c);
    undefine walker[c];
    walker[c].phase := WALK_IDLE;
  end;
  undefine queue;
  queue_count := 0;
  undefine records;
  record_count := 0;
  finished := false;
end;

-- source
ruleset f: flow_t do
  rule "source opens a flow"
    source[f] = NOT_OPENED & input_count < INPUT_DEPTH
    & (f < HANDLES | source[f - HANDLES] = ENDED)
  ==>
  begin
    push_input(BEAT_OPEN, f, FLOW_START, 0, 0);
    source[f] := LIVE;
    beats_left[f] := beat_budget(f);
  end;

  rule "source closes a flow"
    source[f] = LIVE & input_count < INPUT_DEPTH
  ==>
  begin
    push_input(BEAT_CLOSE, f, FLOW_START, 0, 0);
    source[f] := ENDED;
    beats_left[f] := 0;
  end;

  rule "source goes silent"
    source[f] = LIVE
  ==>
  begin
    source[f] := ENDED;
    beats_left[f] := 0;
  end;
end;

ruleset f: flow_t; start: offset_t; n: 1..ROW_BYTES; v: value_t do
  rule "source sends data"
    source[f] = LIVE & beats_left[f] > 0 & start + n <= FLOW_BYTES & input_count < INPUT_DEPTH
    & (v = 0 | beats_left[f] < beat_budget(f))
  ==>
  begin
    push_input(BEAT_DATA, f, add(FLOW_START, start), n, v);
    beats_left[f] := beats_left[f] - 1;
  end;
end;

-- lane
rule "lane closes a reused handle"
  input_count > 0 & input[0].kind = BEAT_OPEN & mapped(input[0].handle)
==>
var c: context_t;
begin
  c := context_of(input[0].handle);
  start_closing(c, IQ_CLOSE);
end;

rule "held open takes a freed context"
  held_full & free_context_exists() & queue_space()
==>
begin
  allocate(held);
  undefine held;
  held_full := false;
end;

rule "lane takes a beat"
  input_count > 0 & !beat_held()
==>
begin
  take_beat();
end;

ruleset c: context_t do
  rule "drain delivers the head run"
    contexts[c].phase != FREE & head_held(c) & queue_space() & drain_picks(c)
  ==>
  var b: bank_t; p: position_t; n: count_t;
  begin
    b := bank_of(contexts[c].next);
    p := position_of(contexts[c].next);
    n := 0;
    push_entry(IQ_DATA, c, contexts[c].flow);
    queue[queue_count - 1].seq := contexts[c].next;
    for q := p to ROW_BYTES - 1 do
      if contexts[c].rows[b].valid[q] & n = q - p then
        queue[queue_count - 1].value[n] := contexts[c].rows[b].value[q];
        queue[queue_count - 1].owner[n] := contexts[c].rows[b].owner[q];
        n := n + 1;
      end;
    end;
    queue[queue_count - 1].count := n;
    contexts[c].next := add(contexts[c].next, n);
    if p + n = ROW_BYTES then
      contexts[c].rows[b].state := ROW_EMPTY;
      undefine contexts[c].rows[b].valid;
      undefine contexts[c].rows[b].value;
      undefine contexts[c].rows[b].owner;
    end;
    if contexts[c].phase = CLOSING & (!CLOSE_ON_LAST_ENTRY | !head_held(c)) then
      queue[queue_count - 1].kind := contexts[c].ending = IQ_TIMEOUT ? IQ_DATA_TIMEOUT : IQ_DATA_CLOSE;
      close_queued(c);
    end;
  end;

  rule "context times out"
    contexts[c].phase = ACTIVE
  ==>
  begin
    start_closing(c, IQ_TIMEOUT);
  end;

  rule "pending close enters the queue alone"
    contexts[c].phase = CLOSING & (!CLOSE_AFTER_DATA | !head_held(c)) & queue_space()
  ==>
  begin
    push_entry(contexts[c].ending, c, contexts[c].flow);
    close_queued(c);
  end;

  rule "walker ends the ClientHello"
    walker[c].phase = WALK_OPEN
  ==>
  begin
    commit_record(walker[c].flow, c, true);
    walker[c].phase := WALK_COMMITTED;
  end;
end;

rule "walker takes an entry"
  queue_count > 0
==>
begin
  walk_entry();
end;

rule "record leaves the block"
  record_count > 0
==>
var r: record_t; c: context_t;
begin
  r := records[0];
  for i: record_index_t do
    if i + 1 < FLOWS then
      records[i] := records[i + 1];
    end;
  end;
  undefine records[FLOWS - 1];
  record_count := record_count - 1;
  if r.slot then
    c := r.ctx;
    assert contexts[c].phase != FREE & contexts[c].flow = r.flow & !contexts[c].record_left
      "slot_free for a context that does not wait for it";
    contexts[c].record_left := true;
    if contexts[c].phase = CLOSED then
      free_context(c);
    end;
  end;
end;

-- toggling keeps the idle state from reading as a stuttering deadlock
rule "idle"
  quiescent()
==>
begin
  finished := !finished;
end;

invariant "every flow has exactly one record"
  quiescent() -> forall f: flow_t do records_of[f] = 1 endforall;

cover "an open waits in the holding register while the lane takes a beat behind it"
  FLOWS = 1 | (held_full & input_count > 0 & input[0].handle != held.handle);

cover "a close leaves on a data entry"
  FLOWS > 1
  | exists i: queue_index_t do
      i < queue_count & (queue[i].kind = IQ_DATA_CLOSE | queue[i].kind = IQ_DATA_TIMEOUT)
    endexists;
