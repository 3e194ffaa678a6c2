-- sizes
const
  CONTEXTS: 2;
  FLOWS: 1;
  HANDLES: 1;
  ROW_BYTES: 2;
  WINDOW_BYTES: 4;
  SEQ_SPAN: 16;
  FLOW_START: 14;
  FLOW_BYTES: 5;
  DATA_BEATS: 3;
  FIRST_FLOW_BEATS: 3;
  SECOND_FLOW_BEATS: 1;
  QUEUE_DEPTH: 3;
  SPARE_CREDITS: 2;
  RESULT_ENTRIES: 2;
  NAME_QUEUE_DEPTH: 2;
  NAME_WORDS: 0;
  NAME_CHOICES: NAME_WORDS > 0 ? 4 : 0;
  CHECK_PROGRESS: true;

-- each fix can be set false to reproduce the fault it removes
  TRIM_SEES_FLIGHT: true;
  CLOSE_AFTER_DATA: true;
  HOLD_AT_LIMIT: true;
  HOLD_OPEN: true;
  CREDIT_PER_ENTRY: true;
  FREE_AFTER_LEAVE: true;
  HOLD_WAITING_FLOW: true;
  CLOSE_ON_LAST_ENTRY: true;
  DIVERT_TO_WINDOW: true;
  FREE_ON_BOTH_EVENTS: true;
  AHEAD_SEES_WRITES: true;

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
  alloc_t: 0..1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  record_index_t: 0..FLOWS-1;
  record_count_t: 0..FLOWS;
  credit_t: 0..RESULT_ENTRIES+1;
  result_index_t: 0..RESULT_ENTRIES-1;
  result_count_t: 0..RESULT_ENTRIES;
  name_queue_index_t: 0..NAME_QUEUE_DEPTH-1;
  name_queue_count_t: 0..NAME_QUEUE_DEPTH;
  word_count_t: 0..NAME_WORDS;
  close_index_t: 0..CONTEXTS-1;
  close_count_t: 0..CONTEXTS;

  beat_kind_t: enum { BEAT_OPEN, BEAT_DATA, BEAT_CLOSE, BEAT_NOCTX };
  beat_t: record
    kind: beat_kind_t;
    handle: handle_t;
    seq: seq_t;
    count: count_t;
    value: value_t;
    flow: flow_t;
  end;

  stage_t: record
    full: boolean;
    beat: beat_t;
    ctx: context_t;
    alloc: alloc_t;
  end;

  word_t: array [position_t] of boolean;
  flags_t: array [context_t] of boolean;
  merge_t: record
    full: boolean;
    ctx: context_t;
    alloc: alloc_t;
    flow: flow_t;
    seq: seq_t;
    count: count_t;
    value: value_t;
    read: array [bank_t] of boolean;
    old: array [bank_t] of word_t;
  end;

  forward_t: record
    full: boolean;
    ctx: context_t;
    word: word_t;
  end;

  drain_t: record
    full: boolean;
    ctx: context_t;
    touched: boolean;
    valid: word_t;
    value: array [position_t] of value_t;
    owner: array [position_t] of flow_t;
    ahead: boolean;
    ahead_touched: boolean;
    ahead_valid: word_t;
    ahead_value: array [position_t] of value_t;
    ahead_owner: array [position_t] of flow_t;
  end;

  entry_kind_t: enum { IQ_DATA, IQ_CLOSE, IQ_TIMEOUT, IQ_NOCTX, IQ_DATA_CLOSE, IQ_DATA_TIMEOUT };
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
    valid: word_t;
    value: array [position_t] of value_t;
    owner: array [position_t] of flow_t;
  end;

  phase_t: enum { FREE, ACTIVE, CLOSING, CLOSE_QUEUED, CLOSED };
  context_entry_t: record
    phase: phase_t;
    handle: handle_t;
    flow: flow_t;
    alloc: alloc_t;
    next: seq_t;
    ending: entry_kind_t;
    record_left: boolean;
    head_ready: boolean;
    rows: array [bank_t] of row_state_t;
  end;

  walker_phase_t: enum { WALK_IDLE, WALK_OPEN, WALK_COMMITTED };
  walker_entry_t: record
    phase: walker_phase_t;
    flow: flow_t;
    next: seq_t;
    words: word_count_t;
  end;

  -- name of a record: none found, last word carried, every word sent before it,
  -- or sent ahead of its last word
  name_t: enum { NAME_NONE, NAME_CARRIED, NAME_BEFORE, NAME_AHEAD };
  transfer_t: record
    is_record: boolean;
    ctx: context_t;
    flow: flow_t;
    slot: boolean;
    name: name_t;
    index: word_count_t;
  end;

  bus_t: record
    full: boolean;
    transfer: transfer_t;
  end;

  pulse_t: record
    full: boolean;
    ctx: context_t;
  end;

  held_t: record
    full: boolean;
    beat: beat_t;
  end;

  open_t: record
    full: boolean;
    ctx: context_t;
    flow: flow_t;
  end;

  lane_t: record
    input: stage_t;
    lookup: stage_t;
    held: held_t;
    side_open: open_t;
    open_port: open_t;
    trim: stage_t;
    merge1: merge_t;
    merge2: merge_t;
    forward: array [bank_t] of forward_t;
    conflict_read: boolean;
    drain: drain_t;
    contexts: array [context_t] of context_entry_t;
    close_order: array [close_index_t] of context_t;
    close_count: close_count_t;
    window: array [context_t] of array [bank_t] of row_t;
    queue: array [queue_index_t] of entry_t;
    queue_count: queue_count_t;
    credits: queue_count_t;
    credit_return: boolean;
    walker: array [context_t] of walker_entry_t;
    close_done: pulse_t;
    name_queue: array [name_queue_index_t] of transfer_t;
    name_queue_count: name_queue_count_t;
    result: bus_t;
    result_credits: credit_t;
    grant: boolean;
    slot_free: pulse_t;
  end;

  source_phase_t: enum { NOT_OPENED, LIVE, ENDED };
  record_t: record
    flow: flow_t;
    ctx: context_t;
    slot: boolean;
    complete: boolean;
  end;

  stored_t: record
    words: word_count_t;
    flow: flow_t;
  end;

  follower_t: record
    pending: boolean;
    ctx: context_t;
    flow: flow_t;
    index: word_count_t;
  end;

var
  source: array [flow_t] of source_phase_t;
  beats_left: array [flow_t] of 0..DATA_BEATS;
  lane: lane_t;
  top_buffer: array [result_index_t] of transfer_t;
  top_buffer_count: result_count_t;
  top_stored: array [context_t] of stored_t;
  top_follower: follower_t;
  top_grant: boolean;
  top_records: array [record_index_t] of record_t;
  top_count: record_count_t;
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

function offset_of(s: seq_t): 0..SEQ_SPAN-1;
begin
  return (s - FLOW_START + SEQ_SPAN) % SEQ_SPAN;
end;

function handle_of(f: flow_t): handle_t;
begin
  return f % HANDLES;
end;

function beat_budget(f: flow_t): 0..DATA_BEATS;
begin
  return f = 0 ? FIRST_FLOW_BEATS : SECOND_FLOW_BEATS;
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

function covers(s: seq_t; n: count_t; b: bank_t): boolean;
begin
  return exists k: position_t do k < n & bank_of(add(s, k)) = b endexists;
end;

function row_state_of(word: word_t): row_state_t;
begin
  if forall p: position_t do word[p] endforall then
    return ROW_COMPLETE;
  end;
  if exists p: position_t do word[p] endexists then
    return ROW_PARTIAL;
  end;
  return ROW_EMPTY;
end;

-- lookups on a lane snapshot
function mapped(old: lane_t; h: handle_t): boolean;
begin
  return exists c: context_t do
    old.contexts[c].phase = ACTIVE & old.contexts[c].handle = h
  endexists;
end;

function context_of(old: lane_t; h: handle_t): context_t;
begin
  for c: context_t do
    if old.contexts[c].phase = ACTIVE & old.contexts[c].handle = h then
      return c;
    end;
  end;
  error "handle not mapped";
end;

-- free for an open in this cycle, after this cycle's release events
function free_now(c: context_t): boolean;
begin
  return lane.contexts[c].phase = FREE
       | (!FREE_ON_BOTH_EVENTS
          & (lane.contexts[c].phase = CLOSED
             | (lane.contexts[c].phase = CLOSE_QUEUED & lane.contexts[c].record_left)));
end;

function any_free(): boolean;
begin
  return exists c: context_t do free_now(c) endexists;
end;

function lowest_free(): context_t;
begin
  for c: context_t do
    if free_now(c) then
      return c;
    end;
  end;
  error "no free context";
end;


function in_flight(old: lane_t; c: context_t): boolean;
begin
  return (old.merge1.full & old.merge1.ctx = c)
       | (old.merge2.full & old.merge2.ctx = c);
end;

function row_in_flight(old: lane_t; c: context_t; b: bank_t): boolean;
begin
  return (old.merge1.full & old.merge1.ctx = c & covers(old.merge1.seq, old.merge1.count, b))
       | (old.merge2.full & old.merge2.ctx = c & covers(old.merge2.seq, old.merge2.count, b));
end;

function current(old: lane_t; c: context_t; a: alloc_t): boolean;
begin
  return old.contexts[c].phase != FREE & old.contexts[c].alloc = a;
end;

-- no beat of the context between the lookup and the merge write
function quiet(old: lane_t; c: context_t): boolean;
begin
  return !(old.trim.full & old.trim.ctx = c) & !in_flight(old, c);
end;

function below(old: lane_t; c: context_t; s: seq_t): boolean;
begin
  return serial(s, old.contexts[c].next) < 0;
end;

function beyond(old: lane_t; c: context_t; s: seq_t): boolean;
begin
  return !below(old, c, s)
       & serial(s, add(row_start(old.contexts[c].next), WINDOW_BYTES)) >= 0;
end;

function kept_first(old: lane_t; c: context_t; beat: beat_t): 0..ROW_BYTES;
begin
  for k := 0 to beat.count - 1 do
    if !below(old, c, add(beat.seq, k)) then
      return k;
    end;
  end;
  return beat.count;
end;

function kept_end(old: lane_t; c: context_t; beat: beat_t): 0..ROW_BYTES;
begin
  for k := 0 to beat.count - 1 do
    if beyond(old, c, add(beat.seq, k)) then
      return k;
    end;
  end;
  return beat.count;
end;

function initial_credits(): credit_t;
begin
  return CREDIT_PER_ENTRY ? RESULT_ENTRIES : RESULT_ENTRIES + 1;
end;

function queue_free(old: lane_t): boolean;
begin
  return old.credits > 0;
end;

procedure push_entry(kind: entry_kind_t; c: context_t; f: flow_t);
begin
  assert lane.queue_count < QUEUE_DEPTH "in-order queue overflow";
  assert lane.credits > 0 "in-order queue write without a credit";
  lane.credits := lane.credits - 1;
  undefine lane.queue[lane.queue_count];
  lane.queue[lane.queue_count].kind := kind;
  lane.queue[lane.queue_count].ctx := c;
  lane.queue[lane.queue_count].flow := f;
  lane.queue_count := lane.queue_count + 1;
end;

procedure accept_first_copy(f: flow_t; s: seq_t; v: value_t);
begin
  assert offset_of(s) < FLOW_BYTES "byte outside its flow";
  if isundefined(first_copy[f][offset_of(s)]) then
    first_copy[f][offset_of(s)] := v;
  end;
end;

procedure clear_row(c: context_t; b: bank_t);
begin
  lane.contexts[c].rows[b] := ROW_EMPTY;
  undefine lane.window[c][b];
end;

procedure free_context(c: context_t);
var a: alloc_t;
begin
  undefine first_copy[lane.contexts[c].flow];
  a := lane.contexts[c].alloc;
  undefine lane.contexts[c];
  lane.contexts[c].phase := FREE;
  lane.contexts[c].alloc := a;
  -- allocation clears the rows again, so clearing them here only keeps the state count down
  for b: bank_t do
    clear_row(c, b);
  end;
end;

-- name unit, transfers in the order the walker makes them
procedure push_transfer(is_record: boolean; c: context_t; f: flow_t; slot: boolean; name: name_t; index: word_count_t);
begin
  assert lane.name_queue_count < NAME_QUEUE_DEPTH "name unit overflow";
  undefine lane.name_queue[lane.name_queue_count];
  lane.name_queue[lane.name_queue_count].is_record := is_record;
  lane.name_queue[lane.name_queue_count].ctx := c;
  lane.name_queue[lane.name_queue_count].flow := f;
  lane.name_queue[lane.name_queue_count].slot := slot;
  if is_record then
    lane.name_queue[lane.name_queue_count].name := name;
  end;
  if !is_record | name != NAME_NONE then
    lane.name_queue[lane.name_queue_count].index := index;
  end;
  lane.name_queue_count := lane.name_queue_count + 1;
end;

-- the record's index is its name length in words
procedure commit_record(f: flow_t; c: context_t; slot: boolean; name: name_t; words: word_count_t);
begin
  switch name
  case NAME_NONE:
    push_transfer(true, c, f, slot, name, 0);
  case NAME_CARRIED:
    push_transfer(true, c, f, slot, name, words + 1);
  case NAME_BEFORE:
    push_transfer(true, c, f, slot, name, words);
  case NAME_AHEAD:
    push_transfer(true, c, f, slot, name, words + 2);
    push_transfer(false, c, f, false, NAME_NONE, words + 1);
  end;
end;

-- names the walker may give a record it commits with this many words sent
function name_allowed(name: name_t; words: word_count_t; data: boolean): boolean;
begin
  switch name
  case NAME_NONE:
    return true;
  case NAME_CARRIED:
    return words + 1 <= NAME_WORDS;
  case NAME_BEFORE:
    return words >= 1;
  case NAME_AHEAD:
    return data & words + 2 <= NAME_WORDS;
  end;
end;

-- the walker stalls while the name unit cannot take a record and the word behind it
function walker_ready(old: lane_t): boolean;
begin
  return old.queue_count > 0 & old.name_queue_count + 2 <= NAME_QUEUE_DEPTH;
end;

-- the walker's commit and name choices for the entry at the queue head
function walker_commits(old: lane_t; finish: boolean): boolean;
var e: entry_t;
begin
  if !walker_ready(old) then
    return false;
  end;
  e := old.queue[0];
  return old.walker[e.ctx].phase = WALK_OPEN & (e.kind != IQ_NOCTX) & (e.kind != IQ_DATA | finish);
end;

function carries_data(kind: entry_kind_t): boolean;
begin
  return kind = IQ_DATA | kind = IQ_DATA_CLOSE | kind = IQ_DATA_TIMEOUT;
end;

function walker_names(old: lane_t; finish: boolean): boolean;
var e: entry_t;
begin
  if !walker_ready(old) then
    return false;
  end;
  e := old.queue[0];
  return e.kind = IQ_DATA & !finish & old.walker[e.ctx].phase = WALK_OPEN
       & old.walker[e.ctx].words < NAME_WORDS;
end;

-- walker, one entry a cycle
procedure walk_close(old: lane_t; c: context_t; name: name_t);
begin
  assert offset_of(lane.walker[c].next) = contiguous_end(old.walker[c].flow)
    "flow closed before its contiguous bytes were delivered";
  if old.walker[c].phase = WALK_OPEN then
    commit_record(old.walker[c].flow, c, true, name, old.walker[c].words);
  end;
  undefine lane.walker[c];
  lane.walker[c].phase := WALK_IDLE;
  lane.close_done.full := true;
  lane.close_done.ctx := c;
end;

procedure walker_cycle(old: lane_t; finish: boolean; word: boolean; name: name_t);
var e: entry_t; c: context_t;
begin
  -- open port, beside the queue
  if old.open_port.full then
    c := old.open_port.ctx;
    assert old.walker[c].phase = WALK_IDLE "open for a context the walker holds";
    lane.walker[c].phase := WALK_OPEN;
    lane.walker[c].flow := old.open_port.flow;
    lane.walker[c].next := FLOW_START;
    lane.walker[c].words := 0;
  end;

  if !walker_ready(old) then
    return;
  end;
  e := old.queue[0];
  c := e.ctx;
  assert e.kind = IQ_NOCTX | !(old.open_port.full & old.open_port.ctx = c)
    "entry of a context whose open has not reached the walker";

  for i: queue_index_t do
    if i + 1 < QUEUE_DEPTH then
      lane.queue[i] := lane.queue[i + 1];
    end;
  end;
  undefine lane.queue[QUEUE_DEPTH - 1];
  lane.queue_count := lane.queue_count - 1;
  lane.credit_return := true;

  switch e.kind
  case IQ_DATA, IQ_DATA_CLOSE, IQ_DATA_TIMEOUT:
    assert old.walker[c].phase != WALK_IDLE "data for a context the walker does not hold";
    assert e.flow = old.walker[c].flow "data entry of another flow";
    assert e.seq = old.walker[c].next "data out of order";
    for k := 0 to e.count - 1 do
      assert e.owner[k] = old.walker[c].flow "byte of another flow";
      assert !isundefined(first_copy[e.flow][offset_of(add(e.seq, k))])
           & e.value[k] = first_copy[e.flow][offset_of(add(e.seq, k))] "byte is not the first copy";
    end;
    lane.walker[c].next := add(old.walker[c].next, e.count);
    if e.kind != IQ_DATA then
      walk_close(old, c, name);
    elsif finish & old.walker[c].phase = WALK_OPEN then
      commit_record(e.flow, c, true, name, old.walker[c].words);
      lane.walker[c].phase := WALK_COMMITTED;
      undefine lane.walker[c].words;
    elsif word then
      push_transfer(false, c, e.flow, false, NAME_NONE, old.walker[c].words);
      lane.walker[c].words := old.walker[c].words + 1;
    end;
  case IQ_CLOSE, IQ_TIMEOUT:
    assert old.walker[c].phase != WALK_IDLE "close for a context the walker does not hold";
    walk_close(old, c, name);
  case IQ_NOCTX:
    commit_record(e.flow, 0, false, NAME_NONE, 0);
  end;
end;

-- merge write, second merge stage
procedure merge_write(old: lane_t; var head_set: flags_t);
var m: merge_t; c: context_t; word: word_t; fresh: boolean; s: seq_t; p: position_t; overlap: boolean;
begin
  m := old.merge2;
  if !m.full then
    return;
  end;
  c := m.ctx;
  if !current(old, c, m.alloc) then
    return;
  end;
  assert old.contexts[c].phase = ACTIVE | old.contexts[c].phase = CLOSING
    "merge writes a context whose close has passed";
  overlap := false;
  fresh := false;
  for b: bank_t do
    if covers(m.seq, m.count, b) then
      -- valid bits of an empty row are never used, whatever was read or forwarded
      if old.contexts[c].rows[b] = ROW_EMPTY then
        for q: position_t do
          word[q] := false;
        end;
      elsif old.forward[b].full & old.forward[b].ctx = c then
        word := old.forward[b].word;
      else
        assert m.read[b] "merge found a filled row it did not read";
        word := m.old[b];
      end;
      for k := 0 to m.count - 1 do
        s := add(m.seq, k);
        p := position_of(s);
        if bank_of(s) = b & !below(old, c, s) then
          if word[p] then
            overlap := true;
          else
            word[p] := true;
            lane.window[c][b].valid[p] := true;
            lane.window[c][b].value[p] := m.value;
            lane.window[c][b].owner[p] := m.flow;
            fresh := true;
          end;
        end;
      end;
      for q: position_t do
        if !word[q] then
          lane.window[c][b].valid[q] := false;
        end;
      end;
      lane.contexts[c].rows[b] := row_state_of(word);
      if lane.contexts[c].rows[b] = ROW_EMPTY then
        undefine lane.window[c][b];
      end;
      lane.forward[b].full := true;
      lane.forward[b].ctx := c;
      lane.forward[b].word := word;
    end;
  end;
  lane.conflict_read := overlap;
  if fresh then
    head_set[c] := true;
  end;
end;

-- merge read, first merge stage
procedure merge_read(old: lane_t);
var c: context_t;
begin
  lane.merge2 := old.merge1;
  undefine lane.merge1;
  lane.merge1.full := false;
  if !old.merge1.full then
    return;
  end;
  c := old.merge1.ctx;
  for b: bank_t do
    lane.merge2.read[b] := false;
    undefine lane.merge2.old[b];
    if covers(old.merge1.seq, old.merge1.count, b) & old.contexts[c].rows[b] != ROW_EMPTY then
      lane.merge2.read[b] := true;
      lane.merge2.old[b] := old.window[c][b].valid;
    end;
  end;
end;

function merge_reads(old: lane_t): boolean;
begin
  return old.merge1.full
       & exists b: bank_t do
           covers(old.merge1.seq, old.merge1.count, b)
           & old.contexts[old.merge1.ctx].rows[b] != ROW_EMPTY
         endexists;
end;

-- drain delivery, second drain stage
function drain_run(old: lane_t): count_t;
var n: count_t; p: position_t;
begin
  n := 0;
  p := position_of(old.contexts[old.drain.ctx].next);
  for q: position_t do
    if q >= p & q - p = n & old.drain.valid[q] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- trim stage decisions
function trim_straight(old: lane_t): boolean;
var c: context_t; beat: beat_t; low: 0..ROW_BYTES; high: 0..ROW_BYTES;
begin
  beat := old.trim.beat;
  c := old.trim.ctx;
  low := kept_first(old, c, beat);
  high := kept_end(old, c, beat);
  if low >= high | add(beat.seq, low) != old.contexts[c].next then
    return false;
  end;
  for b: bank_t do
    if covers(add(beat.seq, low), high - low, b) then
      if old.contexts[c].rows[b] != ROW_EMPTY then
        return false;
      end;
      if TRIM_SEES_FLIGHT & row_in_flight(old, c, b) then
        return false;
      end;
    end;
  end;
  return true;
end;

function trim_holds_for_limit(old: lane_t): boolean;
begin
  return old.trim.full & old.trim.beat.kind = BEAT_DATA
       & current(old, old.trim.ctx, old.trim.alloc)
       & HOLD_AT_LIMIT & kept_end(old, old.trim.ctx, old.trim.beat) < old.trim.beat.count
       & (old.contexts[old.trim.ctx].head_ready | in_flight(old, old.trim.ctx));
end;

-- a second open, or a beat of the waiting open's handle, stays in the lookup register
function lookup_holds(old: lane_t): boolean;
var beat: beat_t;
begin
  if !old.lookup.full then
    return false;
  end;
  beat := old.lookup.beat;
  if beat.kind = BEAT_OPEN then
    return mapped(old, beat.handle) | old.held.full;
  end;
  return HOLD_WAITING_FLOW & old.held.full & beat.handle = old.held.beat.handle;
end;

-- an ending context leaves the close order once its close is queued
procedure update_close_order(old: lane_t);
var n: close_count_t;
begin
  n := 0;
  for i: close_index_t do
    if i < old.close_count then
      if lane.contexts[old.close_order[i]].phase = CLOSING then
        lane.close_order[n] := old.close_order[i];
        n := n + 1;
      end;
    end;
  end;
  for c: context_t do
    if lane.contexts[c].phase = CLOSING & old.contexts[c].phase != CLOSING then
      lane.close_order[n] := c;
      n := n + 1;
    end;
  end;
  for i: close_index_t do
    if i >= n then
      undefine lane.close_order[i];
    end;
  end;
  lane.close_count := n;
end;

-- a record of the context that has not left the store
function record_waits(c: context_t): boolean;
begin
  return (exists i: record_index_t do
            i < top_count & top_records[i].slot & top_records[i].ctx = c endexists)
       | (exists i: result_index_t do
            i < top_buffer_count & top_buffer[i].is_record & top_buffer[i].slot & top_buffer[i].ctx = c endexists)
       | (lane.result.full & lane.result.transfer.is_record & lane.result.transfer.slot
          & lane.result.transfer.ctx = c)
       | (exists i: name_queue_index_t do
            i < lane.name_queue_count & lane.name_queue[i].is_record & lane.name_queue[i].slot & lane.name_queue[i].ctx = c endexists);
end;

procedure allocate(c: context_t; beat: beat_t);
begin
  assert !record_waits(c) "context reused before its record left";
  lane.contexts[c].phase := ACTIVE;
  lane.contexts[c].handle := beat.handle;
  lane.contexts[c].flow := beat.flow;
  lane.contexts[c].alloc := (lane.contexts[c].alloc + 1) % 2;
  lane.contexts[c].next := beat.seq;
  lane.contexts[c].record_left := false;
  lane.contexts[c].head_ready := false;
  for i: bank_t do
    clear_row(c, i);
  end;
  open_taken[beat.flow] := true;
end;

-- name store, the transfer at the head of the result buffer
procedure store_take(t: transfer_t);
var c: context_t; r: record_t;
begin
  c := t.ctx;
  if top_follower.pending then
    assert !t.is_record & c = top_follower.ctx & t.flow = top_follower.flow & t.index = top_follower.index
      "last word of a record sent ahead is not the lane's next transfer";
    for i: record_index_t do
      if i < top_count & top_records[i].flow = t.flow then
        top_records[i].complete := true;
      end;
    end;
    undefine top_follower;
    top_follower.pending := false;
    return;
  end;

  if !t.is_record | t.slot then
    assert !exists i: record_index_t do
             i < top_count & top_records[i].slot & top_records[i].ctx = c & top_records[i].flow != t.flow
           endexists "context reused before its record left";
  end;

  -- name word
  if !t.is_record then
    if top_stored[c].words = 0 then
      top_stored[c].flow := t.flow;
    end;
    assert top_stored[c].flow = t.flow "name word of another flow";
    assert t.index = top_stored[c].words "name word lost or out of order";
    top_stored[c].words := top_stored[c].words + 1;
    return;
  end;

  -- record
  assert records_of[t.flow] = 0 "second record for a flow";
  records_of[t.flow] := 1;
  if t.slot then
    if top_stored[c].words > 0 then
      assert top_stored[c].flow = t.flow "name word of another flow";
    end;
    switch t.name
    case NAME_NONE:
    case NAME_CARRIED:
      assert top_stored[c].words + 1 = t.index "name word lost or out of order";
    case NAME_BEFORE:
      assert top_stored[c].words = t.index "name word lost or out of order";
    case NAME_AHEAD:
      assert top_stored[c].words + 2 = t.index "name word lost or out of order";
      top_follower.pending := true;
      top_follower.ctx := c;
      top_follower.flow := t.flow;
      top_follower.index := t.index - 1;
    end;
    undefine top_stored[c];
    top_stored[c].words := 0;
  end;
  r.flow := t.flow;
  r.ctx := c;
  r.slot := t.slot;
  r.complete := !t.slot | t.name != NAME_AHEAD;
  top_records[top_count] := r;
  top_count := top_count + 1;
  if !FREE_AFTER_LEAVE & t.slot then
    lane.slot_free.full := true;
    lane.slot_free.ctx := c;
  end;
end;

function writes_row(old: lane_t; c: context_t; b: bank_t): boolean;
begin
  return old.merge2.full & old.merge2.ctx = c & covers(old.merge2.seq, old.merge2.count, b);
end;

procedure drain_read(old: lane_t; c: context_t; b: bank_t);
begin
  lane.drain.full := true;
  lane.drain.ctx := c;
  lane.drain.touched := old.merge2.full & old.merge2.ctx = c;
  lane.drain.valid := old.window[c][b].valid;
  for q: position_t do
    if old.window[c][b].valid[q] then
      lane.drain.value[q] := old.window[c][b].value[q];
      lane.drain.owner[q] := old.window[c][b].owner[q];
    end;
  end;

  -- with a complete head row, the valid word of a partial row after it is read ahead
  lane.drain.ahead := false;
  if old.contexts[c].rows[b] = ROW_COMPLETE & old.contexts[c].rows[1 - b] = ROW_PARTIAL
     & !writes_row(old, c, 1 - b) then
    lane.drain.ahead := true;
    lane.drain.ahead_touched := false;
    lane.drain.ahead_valid := old.window[c][1 - b].valid;
    for q: position_t do
      if old.window[c][1 - b].valid[q] then
        lane.drain.ahead_value[q] := old.window[c][1 - b].value[q];
        lane.drain.ahead_owner[q] := old.window[c][1 - b].owner[q];
      end;
    end;
  end;
end;

-- the head enters the row read ahead, which is delivered in the next cycle without a read
procedure drain_land(old: lane_t; c: context_t; b: bank_t);
begin
  undefine lane.drain;
  lane.drain.full := true;
  lane.drain.ctx := c;
  lane.drain.touched := old.drain.ahead_touched | (AHEAD_SEES_WRITES & writes_row(old, c, b));
  lane.drain.valid := old.drain.ahead_valid;
  for q: position_t do
    if old.drain.ahead_valid[q] then
      lane.drain.value[q] := old.drain.ahead_value[q];
      lane.drain.owner[q] := old.drain.ahead_owner[q];
    end;
  end;
  lane.drain.ahead := false;
end;

-- one core clock cycle
procedure cycle(expire: 0..CONTEXTS; grant: boolean; leave: boolean; finish: boolean; word: boolean; name: name_t;
                divert: boolean);
var old: lane_t; c: context_t; beat: beat_t; port_taken: boolean; trim_moves: boolean;
    low: 0..ROW_BYTES; high: 0..ROW_BYTES; s: seq_t; n: count_t; r: record_t; b: bank_t;
    lookup_moves: boolean; drain_picked: boolean; head_set: flags_t; head_clear: flags_t;
    pass: boolean; last: boolean;
begin
  old := lane;
  for i: context_t do
    head_set[i] := false;
    head_clear[i] := false;
  end;
  lane.credit_return := false;
  lane.close_done.full := false;
  undefine lane.close_done.ctx;
  lane.slot_free.full := false;
  undefine lane.slot_free.ctx;
  lane.conflict_read := false;
  for i: bank_t do
    lane.forward[i].full := false;
    undefine lane.forward[i].ctx;
    undefine lane.forward[i].word;
  end;

  -- held open one cycle behind its allocation, then at the open port
  undefine lane.open_port;
  lane.open_port.full := false;
  if old.side_open.full then
    lane.open_port := old.side_open;
  end;
  undefine lane.side_open;
  lane.side_open.full := false;

  -- registered pulses into the context table
  if old.credit_return then
    lane.credits := lane.credits + 1;
  end;
  if old.close_done.full then
    c := old.close_done.ctx;
    assert old.contexts[c].phase = CLOSE_QUEUED "close_done for a context that is not closing";
    lane.contexts[c].phase := CLOSED;
  end;
  if old.slot_free.full then
    c := old.slot_free.ctx;
    assert old.contexts[c].phase != FREE & !old.contexts[c].record_left
      "slot_free for a context that does not wait for it";
    lane.contexts[c].record_left := true;
  end;
  for i: context_t do
    if lane.contexts[i].phase = CLOSED & lane.contexts[i].record_left then
      free_context(i);
    end;
  end;

  -- result bus into the store
  -- A transfer must find room before this cycle's grant, because the word of a granted record is
  -- written from its entry in the next cycle.
  if old.result.full then
    assert top_buffer_count < RESULT_ENTRIES "transfer arrives at a full result buffer";
  end;
  lane.grant := top_grant;
  top_grant := false;
  if grant then
    store_take(top_buffer[0]);
    for i: result_index_t do
      if i + 1 < RESULT_ENTRIES then
        top_buffer[i] := top_buffer[i + 1];
      end;
    end;
    undefine top_buffer[RESULT_ENTRIES - 1];
    top_buffer_count := top_buffer_count - 1;
    top_grant := true;
  end;
  if old.result.full then
    top_buffer[top_buffer_count] := old.result.transfer;
    top_buffer_count := top_buffer_count + 1;
  end;
  if leave then
    r := top_records[0];
    for i: record_index_t do
      if i + 1 < FLOWS then
        top_records[i] := top_records[i + 1];
      end;
    end;
    undefine top_records[FLOWS - 1];
    top_count := top_count - 1;
    if r.slot & FREE_AFTER_LEAVE then
      lane.slot_free.full := true;
      lane.slot_free.ctx := r.ctx;
    end;
  end;

  -- walker
  walker_cycle(old, finish, word, name);

  -- result register, one transfer a cycle on a credit or on the credit returning in this cycle
  undefine lane.result;
  lane.result.full := false;
  lane.result_credits := old.result_credits + (old.grant ? 1 : 0);
  if lane.name_queue_count > 0 & (old.result_credits > 0 | old.grant) then
    lane.result.full := true;
    lane.result.transfer := lane.name_queue[0];
    for i: name_queue_index_t do
      if i + 1 < NAME_QUEUE_DEPTH then
        lane.name_queue[i] := lane.name_queue[i + 1];
      end;
    end;
    undefine lane.name_queue[NAME_QUEUE_DEPTH - 1];
    lane.name_queue_count := lane.name_queue_count - 1;
    lane.result_credits := lane.result_credits - 1;
  end;

  -- idle timeout
  if expire < CONTEXTS then
    lane.contexts[expire].phase := CLOSING;
    lane.contexts[expire].ending := IQ_TIMEOUT;
  end;

  -- merge
  merge_write(old, head_set);
  merge_read(old);

  -- queue write port: drain first, then trim, then the drain's close alone
  port_taken := false;

  -- drain delivery
  if old.drain.full then
    c := old.drain.ctx;
    assert old.contexts[c].phase = ACTIVE | old.contexts[c].phase = CLOSING
      "drain delivers for a context whose close has passed";
    n := drain_run(old);
    if n = 0 then
      lane.drain.full := false;
      if !old.drain.touched then
        head_clear[c] := true;
      end;
      if old.contexts[c].phase = CLOSING & quiet(old, c) & !old.drain.touched
         & old.credits > SPARE_CREDITS then
        port_taken := true;
        push_entry(old.contexts[c].ending, c, old.contexts[c].flow);
        lane.contexts[c].phase := CLOSE_QUEUED;
      end;
    elsif old.credits > SPARE_CREDITS then
      port_taken := true;
      push_entry(IQ_DATA, c, old.contexts[c].flow);
      lane.queue[lane.queue_count - 1].seq := old.contexts[c].next;
      lane.queue[lane.queue_count - 1].count := n;
      for k := 0 to n - 1 do
        lane.queue[lane.queue_count - 1].value[k] := old.drain.value[position_of(old.contexts[c].next) + k];
        lane.queue[lane.queue_count - 1].owner[k] := old.drain.owner[position_of(old.contexts[c].next) + k];
      end;
      lane.contexts[c].next := add(old.contexts[c].next, n);
      lane.drain.full := false;
      pass := position_of(old.contexts[c].next) + n = ROW_BYTES;
      b := bank_of(old.contexts[c].next);
      if pass then
        clear_row(c, b);
      elsif !old.drain.touched then
        head_clear[c] := true;
        -- a partial row with nothing held above the run becomes empty, unless the merge writes it now
        if !exists q: position_t do q >= position_of(old.contexts[c].next) + n & old.drain.valid[q] endexists
           & !writes_row(old, c, b) then
          clear_row(c, b);
        end;
      end;

      -- the close leaves on the entry after which nothing is held at the head
      if pass then
        last := old.contexts[c].rows[bank_of(add(old.contexts[c].next, n))] = ROW_EMPTY;
      else
        last := !old.drain.touched;
      end;
      if old.contexts[c].phase = CLOSING & (!CLOSE_ON_LAST_ENTRY | (quiet(old, c) & last)) then
        lane.queue[lane.queue_count - 1].kind :=
          old.contexts[c].ending = IQ_TIMEOUT ? IQ_DATA_TIMEOUT : IQ_DATA_CLOSE;
        lane.contexts[c].phase := CLOSE_QUEUED;
      end;
      if pass & old.drain.ahead & lane.contexts[c].phase != CLOSE_QUEUED then
        drain_land(old, c, 1 - b);
      end;
    else
      lane.drain.touched := old.drain.touched | (old.merge2.full & old.merge2.ctx = c);
      if old.drain.ahead then
        lane.drain.ahead_touched := old.drain.ahead_touched
                                    | (AHEAD_SEES_WRITES & writes_row(old, c, 1 - bank_of(old.contexts[c].next)));
      end;
    end;
    if !lane.drain.full then
      undefine lane.drain;
      lane.drain.full := false;
    end;
  end;

  -- trim
  trim_moves := !old.trim.full;
  if old.trim.full then
    beat := old.trim.beat;
    c := old.trim.ctx;
    switch beat.kind
    case BEAT_OPEN:
      -- an open takes no queue entry and passes beside the port
      assert !lane.open_port.full "two opens at the open port";
      lane.open_port.full := true;
      lane.open_port.ctx := c;
      lane.open_port.flow := beat.flow;
      trim_moves := true;
    case BEAT_NOCTX:
      if !port_taken & old.credits > 0 then
        port_taken := true;
        push_entry(IQ_NOCTX, c, beat.flow);
        trim_moves := true;
      end;
    case BEAT_CLOSE:
      -- a close with nothing at the head goes straight to the queue, otherwise the drain sends it
      trim_moves := true;
      b := bank_of(old.contexts[c].next);
      if old.contexts[c].phase = CLOSING & !port_taken & old.credits > 0
         & (!CLOSE_AFTER_DATA | (old.contexts[c].rows[b] = ROW_EMPTY & !in_flight(old, c))) then
        port_taken := true;
        push_entry(IQ_CLOSE, c, beat.flow);
        lane.contexts[c].phase := CLOSE_QUEUED;
      end;
    case BEAT_DATA:
      if !current(old, c, old.trim.alloc) then
        trim_moves := true;
      elsif !trim_holds_for_limit(old) then
        low := kept_first(old, c, beat);
        high := kept_end(old, c, beat);
        if trim_straight(old) & !divert then
          if !port_taken & old.credits > 0 then
            port_taken := true;
            trim_moves := true;
            push_entry(IQ_DATA, c, beat.flow);
            lane.queue[lane.queue_count - 1].seq := add(beat.seq, low);
            lane.queue[lane.queue_count - 1].count := high - low;
            for k := low to high - 1 do
              lane.queue[lane.queue_count - 1].value[k - low] := beat.value;
              lane.queue[lane.queue_count - 1].owner[k - low] := beat.flow;
              accept_first_copy(beat.flow, add(beat.seq, k), beat.value);
            end;
            s := add(beat.seq, high);
            lane.contexts[c].next := s;
            if old.contexts[c].rows[bank_of(s)] != ROW_EMPTY then
              head_set[c] := true;
            end;
          end;
        else
          -- while a closing context drains, an in-order beat goes through the window
          trim_moves := true;
          if high < beat.count then
            assert offset_of(beat.seq) > contiguous_end(beat.flow) "in-order bytes dropped at the window limit";
          end;
          if low < high then
            for k := low to high - 1 do
              accept_first_copy(beat.flow, add(beat.seq, k), beat.value);
            end;
            if DIVERT_TO_WINDOW | !trim_straight(old) then
              lane.merge1.full := true;
              lane.merge1.ctx := c;
              lane.merge1.alloc := old.trim.alloc;
              lane.merge1.flow := beat.flow;
              lane.merge1.seq := add(beat.seq, low);
              lane.merge1.count := high - low;
              lane.merge1.value := beat.value;
            end;
          end;
        end;
      end;
    end;
  end;

  -- drain pick: closing contexts first, oldest close first, then open contexts with the drain flag
  drain_picked := false;
  if !old.drain.full | !lane.drain.full then
    for j: close_index_t do
      if !drain_picked & j < old.close_count then
        c := old.close_order[j];
        if old.contexts[c].phase = CLOSING & !(old.drain.full & old.drain.ctx = c) then
          b := bank_of(old.contexts[c].next);
          if old.contexts[c].rows[b] = ROW_EMPTY then
            -- a closing context that is not quiet gives way and is picked again later
            head_clear[c] := true;
            if quiet(old, c) & !port_taken & old.credits > SPARE_CREDITS then
              drain_picked := true;
              port_taken := true;
              push_entry(old.contexts[c].ending, c, old.contexts[c].flow);
              lane.contexts[c].phase := CLOSE_QUEUED;
            end;
          else
            drain_picked := true;
            if !merge_reads(old) & !old.conflict_read then
              drain_read(old, c, b);
            end;
          end;
        end;
      end;
    end;
    if !drain_picked & !merge_reads(old) & !old.conflict_read then
      for i: context_t do
        if !drain_picked & old.contexts[i].phase = ACTIVE & old.contexts[i].head_ready
           & !(old.drain.full & old.drain.ctx = i) then
          drain_picked := true;
          b := bank_of(old.contexts[i].next);
          if old.contexts[i].rows[b] = ROW_EMPTY then
            head_clear[i] := true;
          else
            drain_read(old, i, b);
          end;
        end;
      end;
    end;
  end;

  -- a set of the drain flag wins over a clear in the same cycle
  for i: context_t do
    if old.contexts[i].phase != FREE then
      if head_set[i] then
        lane.contexts[i].head_ready := true;
      elsif head_clear[i] then
        lane.contexts[i].head_ready := false;
      end;
    end;
  end;

  -- the waiting open takes the first context that becomes free, beside the beat stream
  if old.held.full & any_free() & !(old.trim.full & old.trim.beat.kind = BEAT_OPEN) then
    c := lowest_free();
    allocate(c, old.held.beat);
    lane.side_open.full := true;
    lane.side_open.ctx := c;
    lane.side_open.flow := old.held.beat.flow;
    undefine lane.held;
    lane.held.full := false;
  end;

  -- lookup
  lookup_moves := old.lookup.full & trim_moves & !lookup_holds(old);
  if trim_moves then
    undefine lane.trim;
    lane.trim.full := false;
  end;
  if old.lookup.full & trim_moves then
    beat := old.lookup.beat;
    if beat.kind != BEAT_OPEN & lookup_moves then
      assert open_taken[beat.flow] "beat of a flow passed its waiting open";
    end;
    switch beat.kind
    case BEAT_OPEN:
      if mapped(old, beat.handle) then
        c := context_of(old, beat.handle);
        lane.contexts[c].phase := CLOSING;
        lane.contexts[c].ending := IQ_CLOSE;
        lane.trim.full := true;
        lane.trim.beat := beat;
        lane.trim.beat.kind := BEAT_CLOSE;
        lane.trim.ctx := c;
        lane.trim.alloc := old.contexts[c].alloc;
      elsif old.held.full then
      elsif any_free() then
        c := lowest_free();
        allocate(c, beat);
        lane.trim.full := true;
        lane.trim.beat := beat;
        lane.trim.ctx := c;
        lane.trim.alloc := lane.contexts[c].alloc;
      elsif HOLD_OPEN & exists i: context_t do old.contexts[i].phase != ACTIVE endexists then
        lane.held.full := true;
        lane.held.beat := beat;
      else
        assert forall i: context_t do old.contexts[i].phase = ACTIVE endforall
          "no-context record while a context was finishing";
        open_taken[beat.flow] := true;
        lane.trim.full := true;
        lane.trim.beat := beat;
        lane.trim.beat.kind := BEAT_NOCTX;
        lane.trim.ctx := 0;
        lane.trim.alloc := 0;
      end;
    case BEAT_CLOSE:
      if mapped(old, beat.handle) then
        c := context_of(old, beat.handle);
        lane.contexts[c].phase := CLOSING;
        lane.contexts[c].ending := IQ_CLOSE;
        lane.trim.full := true;
        lane.trim.beat := beat;
        lane.trim.ctx := c;
        lane.trim.alloc := old.contexts[c].alloc;
      end;
    case BEAT_DATA:
      if mapped(old, beat.handle) then
        c := context_of(old, beat.handle);
        lane.trim.full := true;
        lane.trim.beat := beat;
        lane.trim.ctx := c;
        lane.trim.alloc := old.contexts[c].alloc;
      end;
    end;
  end;
  if lookup_moves then
    lane.lookup := old.input;
    undefine lane.input;
    lane.input.full := false;
  elsif !old.lookup.full then
    lane.lookup := old.input;
    undefine lane.input;
    lane.input.full := false;
  end;

  update_close_order(old);
end;

-- quiescence
function quiescent(): boolean;
begin
  return !lane.input.full & !lane.lookup.full & !lane.held.full & !lane.side_open.full & !lane.open_port.full
       & !lane.trim.full & !lane.merge1.full
       & !lane.merge2.full & !lane.drain.full & lane.queue_count = 0 & lane.name_queue_count = 0
       & !lane.result.full & top_buffer_count = 0 & !lane.grant & !top_grant & top_count = 0
       & !lane.credit_return & !lane.close_done.full & !lane.slot_free.full
       & (forall f: flow_t do source[f] = ENDED endforall)
       & (forall c: context_t do lane.contexts[c].phase = FREE endforall);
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
  undefine lane;
  lane.held.full := false;
  lane.side_open.full := false;
  lane.open_port.full := false;
  lane.close_count := 0;
  undefine top_stored;
  lane.input.full := false;
  lane.lookup.full := false;
  lane.trim.full := false;
  lane.merge1.full := false;
  lane.merge2.full := false;
  for b: bank_t do
    lane.forward[b].full := false;
  end;
  lane.conflict_read := false;
  lane.drain.full := false;
  for c: context_t do
    lane.contexts[c].phase := FREE;
    lane.contexts[c].alloc := 0;
    for b: bank_t do
      clear_row(c, b);
    end;
    lane.walker[c].phase := WALK_IDLE;
    top_stored[c].words := 0;
  end;
  lane.queue_count := 0;
  lane.credits := QUEUE_DEPTH;
  lane.credit_return := false;
  lane.close_done.full := false;
  lane.name_queue_count := 0;
  lane.result.full := false;
  lane.result_credits := initial_credits();
  lane.grant := false;
  lane.slot_free.full := false;
  undefine top_buffer;
  top_buffer_count := 0;
  undefine top_follower;
  top_follower.pending := false;
  top_grant := false;
  undefine top_records;
  top_count := 0;
  finished := false;
end;

-- source, into the lane input buffer
ruleset f: flow_t do
  rule "source opens a flow"
    source[f] = NOT_OPENED & !lane.input.full & (f < HANDLES | source[f - HANDLES] = ENDED)
  ==>
  begin
    lane.input.full := true;
    lane.input.beat.kind := BEAT_OPEN;
    lane.input.beat.handle := handle_of(f);
    lane.input.beat.seq := FLOW_START;
    lane.input.beat.count := 0;
    lane.input.beat.value := 0;
    lane.input.beat.flow := f;
    source[f] := LIVE;
    beats_left[f] := beat_budget(f);
  end;

  rule "source closes a flow"
    source[f] = LIVE & !lane.input.full
  ==>
  begin
    lane.input.full := true;
    lane.input.beat.kind := BEAT_CLOSE;
    lane.input.beat.handle := handle_of(f);
    lane.input.beat.seq := FLOW_START;
    lane.input.beat.count := 0;
    lane.input.beat.value := 0;
    lane.input.beat.flow := f;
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
    source[f] = LIVE & beats_left[f] > 0 & start + n <= FLOW_BYTES & !lane.input.full
    & (v = 0 | beats_left[f] < beat_budget(f))
  ==>
  begin
    lane.input.full := true;
    lane.input.beat.kind := BEAT_DATA;
    lane.input.beat.handle := handle_of(f);
    lane.input.beat.seq := add(FLOW_START, start);
    lane.input.beat.count := n;
    lane.input.beat.value := v;
    lane.input.beat.flow := f;
    beats_left[f] := beats_left[f] - 1;
  end;
end;

-- clock, with the inputs the environment chooses for this cycle
-- walker choice: 0 nothing, 1 a name word, 2 to 4 the name of the record it commits
function name_of(choice: 0..4): name_t;
begin
  switch choice
  case 2:
    return NAME_CARRIED;
  case 3:
    return NAME_BEFORE;
  case 4:
    return NAME_AHEAD;
  else
    return NAME_NONE;
  end;
end;

-- the drain may hold a closing context while an in-order beat is judged
function may_divert(): boolean;
begin
  return lane.trim.full & lane.trim.beat.kind = BEAT_DATA & current(lane, lane.trim.ctx, lane.trim.alloc)
       & exists c: context_t do lane.contexts[c].phase = CLOSING endexists;
end;

ruleset expire: 0..CONTEXTS; grant: boolean; leave: boolean; finish: boolean; choice: 0..NAME_CHOICES;
        divert: boolean do
  rule "core clock"
    !quiescent()
    & (!divert | may_divert())
    & (expire = CONTEXTS | lane.contexts[expire].phase = ACTIVE)
    & (!grant | (top_buffer_count > 0 & (!top_buffer[0].is_record | top_count < FLOWS)))
    & (!leave | (top_count > 0 & top_records[0].complete))
    & (!finish | (walker_ready(lane) & lane.queue[0].kind = IQ_DATA
                  & lane.walker[lane.queue[0].ctx].phase = WALK_OPEN))
    & (choice = 0
       | (choice = 1 & walker_names(lane, finish))
       | (choice >= 2 & walker_commits(lane, finish)
          & name_allowed(name_of(choice), lane.walker[lane.queue[0].ctx].words, carries_data(lane.queue[0].kind))))
  ==>
  begin
    cycle(expire, grant, leave, finish, choice = 1, name_of(choice), divert);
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

invariant "a held head byte has the drain pending"
  forall c: context_t do
    lane.contexts[c].phase != FREE
    & lane.contexts[c].rows[bank_of(lane.contexts[c].next)] != ROW_EMPTY
    & lane.window[c][bank_of(lane.contexts[c].next)].valid[position_of(lane.contexts[c].next)]
    -> lane.contexts[c].head_ready
  endforall;

invariant "result credits are conserved"
  lane.result_credits + (lane.result.full ? 1 : 0) + top_buffer_count
  + (top_grant ? 1 : 0) + (lane.grant ? 1 : 0) = initial_credits();

-- the result bus cases are reached at every size with names
cover "a transfer waits with no credit and the result buffer full"
  NAME_WORDS = 0
  | (lane.name_queue_count > 0 & lane.result_credits = 0 & top_buffer_count = RESULT_ENTRIES);

cover "a transfer is sent on the credit returning in this cycle"
  NAME_WORDS = 0 | (lane.name_queue_count > 0 & lane.result_credits = 0 & lane.grant);

cover "a record sent ahead waits for its last word"
  NAME_WORDS < 2 | top_follower.pending;

liveness "the lane can always return to idle"
  !CHECK_PROGRESS | quiescent();

cover "an open waits in the holding register while a beat of another flow passes"
  FLOWS < 3
  | (lane.held.full & lane.trim.full & lane.trim.beat.flow != lane.held.beat.flow);

cover "a valid word is read ahead"
  FIRST_FLOW_BEATS < 3 | (lane.drain.full & lane.drain.ahead);

cover "a close leaves on a data entry"
  FIRST_FLOW_BEATS < 2
  | exists i: queue_index_t do
      i < lane.queue_count & (lane.queue[i].kind = IQ_DATA_CLOSE | lane.queue[i].kind = IQ_DATA_TIMEOUT)
    endexists;
