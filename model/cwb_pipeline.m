-- Cycle model of the tag pipeline, tracker, GO writes and released-line table of one set.

const
  WAYS: 2;
  LINES: 2;           -- 3 in the released-line configuration, so that the set evicts
  QUARTERS: 2;        -- a line cut to two quarters, so that two records fill it
  RECORDS: 4;
  SNOOPS: 2;          -- 0 in the released-line configuration
  OWN_ENTRIES: 2;
  PUSH_ENTRIES: 2;    -- 1 in a second run of the released-line configuration
  REPLAY_DEPTH: 4;
  SNOOP_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  TABLE_ENTRIES: 2;

type
  way_t: 0..WAYS-1;
  line_t: scalarset(LINES);
  quarter_t: scalarset(QUARTERS);
  record_t: 1..RECORDS;
  record_count_t: 1..RECORDS+1;
  value_t: 0..RECORDS;             -- 0 is the line as the host first holds it
  own_t: 0..OWN_ENTRIES-1;
  push_t: 0..PUSH_ENTRIES-1;
  table_t: 0..TABLE_ENTRIES-1;     -- 0 is the newest entry
  mask_t: array[quarter_t] of boolean;
  line_data_t: array[quarter_t] of value_t;
  table_flags_t: array[table_t] of boolean;
  response_t: 0..OWN_ENTRIES+PUSH_ENTRIES;

  state_t: enum { invalid, pending, owned, pushing };

  word_t: record
    tagged: boolean;               -- false: no tag and no history
    tag: line_t;
    state: state_t;
    bits: mask_t;
  end;
  set_words_t: array[way_t] of word_t;

  op_kind_t: enum { op_record, op_snoop };
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    item: record_t;
    line: line_t;
    replayed: boolean;
  end;

  outcome_t: enum { no_action, tag_write, evict, to_replay };
  decision_t: record
    outcome: outcome_t;            -- evict: tag write of the victim, and the record replays
    way: way_t;
    word: word_t;
    data_write: boolean;
    request_own: boolean;          -- RdOwn from ownership entry own
    own: own_t;
    request_push: boolean;         -- DirtyEvict from push entry push
    push: push_t;
    snoop_forward: boolean;
  end;

  pointer_t: record
    own: own_t;
  end;

  own_entry_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    bits: mask_t;
    fill_mask: mask_t;
    data_in: boolean;
    go_in: boolean;
    queued: boolean;               -- its tag write waits in the response queue
    granted: boolean;              -- ghost, the host has sent the data
  end;

  push_entry_t: record
    valid: boolean;
    line: line_t;
    way: way_t;
    bits: mask_t;
    snooped: boolean;
    pulled: boolean;
  end;

  table_entry_t: record
    valid: boolean;
    other: boolean;                -- a line of another set
    line: line_t;
    bits: mask_t;
  end;

var
  -- RECORD SOURCE
  line_of: array[record_t] of line_t;
  quarter_of: array[record_t] of quarter_t;
  next_record: record_count_t;

  -- HEAD
  snoop_queue: array[0..SNOOP_DEPTH-1] of line_t;
  snoop_count: 0..SNOOP_DEPTH;
  replay: array[0..REPLAY_DEPTH-1] of record_t;
  replay_count: 0..REPLAY_DEPTH;
  replay_in_flight: boolean;

  -- PIPELINE
  p1: op_t;
  p2: op_t;
  p2_read: set_words_t;
  p3: op_t;
  p3_view: set_words_t;
  p3_found: table_flags_t;              -- table entry of the record in P3
  p3_found_bits: mask_t;
  p4: op_t;
  p4_decision: decision_t;
  p5_valid: array[way_t] of boolean;    -- every tag write of the previous edge
  p5_word: set_words_t;
  lru: way_t;                           -- way that an eviction takes first
  push_ready: boolean;                  -- a free push entry is flagged

  -- TAG MACROS AND DATA MACROS
  macro: set_words_t;
  data: array[way_t] of line_data_t;

  -- RELEASED-LINE TABLE
  table: array[table_t] of table_entry_t;

  -- TRACKER AND RESPONSE WRITE QUEUES
  own: array[own_t] of own_entry_t;
  push: array[push_t] of push_entry_t;
  response_queue: array[way_t] of array[0..RESPONSE_DEPTH-1] of pointer_t;
  response_count: array[way_t] of 0..RESPONSE_DEPTH;

  -- HOST
  directory_engine: array[line_t] of boolean;
  memory: array[line_t] of line_data_t;
  rd_own_waiting: array[own_t] of boolean;    -- received, data not yet sent
  go_due: array[own_t] of boolean;            -- data sent, GO not yet sent
  evict_waiting: array[push_t] of boolean;    -- received, write pull not yet sent
  evict_pulled: array[push_t] of boolean;
  evict_stale: array[push_t] of boolean;
  snoops_left: 0..SNOOPS;
  snoop_outstanding: array[line_t] of boolean;
  snoop_while_owned: array[line_t] of boolean;

  -- GHOST
  expected: array[line_t] of line_data_t;
  unperformed: array[line_t] of array[quarter_t] of value_t;
  last_merged: array[line_t] of array[quarter_t] of value_t;
  count: array[line_t] of mask_t;       -- quarters merged since the last push with all four or a drop
  dropped: boolean;                     -- a count of this set's lines has left the full table

-- HELPERS

function all_set(mask: mask_t): boolean;
begin
  for q: quarter_t do
    if !mask[q] then return false; end;
  end;
  return true;
end;

function any_set(mask: mask_t): boolean;
begin
  for q: quarter_t do
    if mask[q] then return true; end;
  end;
  return false;
end;

-- A line given up keeps its record bits unless all are set.
function released_bits(mask: mask_t): mask_t;
var result: mask_t;
begin
  result := mask;
  if all_set(mask) then
    for q: quarter_t do result[q] := false; end;
  end;
  return result;
end;

function other_way(w: way_t): way_t;
begin
  if w = 0 then return 1; end;
  return 0;
end;

procedure clear_op(var op: op_t);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.item;
  undefine op.line;
  undefine op.replayed;
end;

procedure clear_own(i: own_t);
begin
  own[i].valid := false;
  undefine own[i].line;
  undefine own[i].way;
  undefine own[i].bits;
  undefine own[i].fill_mask;
  undefine own[i].data_in;
  undefine own[i].go_in;
  undefine own[i].queued;
  undefine own[i].granted;
end;

procedure clear_push(j: push_t);
begin
  push[j].valid := false;
  undefine push[j].line;
  undefine push[j].way;
  undefine push[j].bits;
  undefine push[j].snooped;
  undefine push[j].pulled;
end;

procedure clear_count(l: line_t);
begin
  for q: quarter_t do count[l][q] := false; end;
end;

procedure queue_response(w: way_t; i: own_t);
begin
  assert response_count[w] < RESPONSE_DEPTH "response write queue overflow";
  response_queue[w][response_count[w]].own := i;
  response_count[w] := response_count[w] + 1;
end;

procedure pop_response(w: way_t);
begin
  for k: 0..RESPONSE_DEPTH-2 do
    if k + 1 < response_count[w] then
      response_queue[w][k] := response_queue[w][k + 1];
    end;
  end;
  response_count[w] := response_count[w] - 1;
  undefine response_queue[w][response_count[w]];
end;

-- The word a queued GO write puts into the macro, formed when it lands. A GO
-- that starts a push stores the word that the line keeps after the push.
function response_word(p: pointer_t; old: word_t): word_t;
var result: word_t;
begin
  result := old;
  assert own[p.own].valid & own[p.own].queued "response write for a released entry";
  if all_set(own[p.own].bits) then
    result.state := invalid;
    result.bits := released_bits(own[p.own].bits);
  else
    result.state := owned;
    result.bits := own[p.own].bits;
  end;
  return result;
end;

-- The word that a tag write stores: a push is stored as the invalid word that
-- the line keeps after it, and its live entry shows the line as pushing.
function stored_word(word: word_t): word_t;
var result: word_t;
begin
  result := word;
  if word.state = pushing then
    result.state := invalid;
    result.bits := released_bits(word.bits);
  end;
  return result;
end;

-- The line state that a live tracker entry gives a way, over its tag word.
function entry_view(w: way_t; word: word_t): word_t;
var result: word_t;
begin
  result := word;
  for i: own_t do
    if own[i].valid & own[i].way = w then
      result.tagged := true;
      result.tag := own[i].line;
      result.bits := own[i].bits;
      if own[i].go_in then
        result.state := owned;
      else
        result.state := pending;
      end;
    end;
  end;
  for j: push_t do
    if push[j].valid & push[j].way = w & !push[j].snooped then
      result.tagged := true;
      result.tag := push[j].line;
      result.state := pushing;
      result.bits := push[j].bits;
    end;
  end;
  return result;
end;

function free_own(): boolean;
begin
  for i: own_t do
    if !own[i].valid then return true; end;
  end;
  return false;
end;

function free_push(): boolean;
begin
  for j: push_t do
    if !push[j].valid then return true; end;
  end;
  return false;
end;

function first_free_own(): own_t;
begin
  for i: own_t do
    if !own[i].valid then return i; end;
  end;
  error "no free ownership entry";
end;

function first_free_push(): push_t;
begin
  for j: push_t do
    if !push[j].valid then return j; end;
  end;
  error "no free push entry";
end;

procedure perform(l: line_t; q: quarter_t; v: value_t);
begin
  expected[l][q] := v;
  undefine unperformed[l][q];
end;

-- START

-- Lines and quarters are scalarsets, so the verifier keeps one of every renaming.
ruleset l1: line_t; q1: quarter_t; l2: line_t; q2: quarter_t; l3: line_t; q3: quarter_t;
        l4: line_t; q4: quarter_t do
startstate "records to lines and quarters"
  line_of[1] := l1; quarter_of[1] := q1;
  line_of[2] := l2; quarter_of[2] := q2;
  line_of[3] := l3; quarter_of[3] := q3;
  line_of[4] := l4; quarter_of[4] := q4;
  next_record := 1;

  undefine snoop_queue;
  snoop_count := 0;
  undefine replay;
  replay_count := 0;
  replay_in_flight := false;

  clear_op(p1);
  clear_op(p2);
  undefine p2_read;
  clear_op(p3);
  undefine p3_view;
  undefine p3_found;
  undefine p3_found_bits;
  clear_op(p4);
  undefine p4_decision;
  for w: way_t do p5_valid[w] := false; end;
  undefine p5_word;
  lru := 0;
  push_ready := false;

  for w: way_t do
    macro[w].tagged := false;
    undefine macro[w].tag;
    macro[w].state := invalid;
    for q: quarter_t do macro[w].bits[q] := false; end;
  end;
  undefine data;

  for t: table_t do
    table[t].valid := false;
    undefine table[t].other;
    undefine table[t].line;
    undefine table[t].bits;
  end;

  for i: own_t do clear_own(i); end;
  for j: push_t do clear_push(j); end;
  undefine response_queue;
  for w: way_t do response_count[w] := 0; end;

  for l: line_t do
    directory_engine[l] := false;
    for q: quarter_t do memory[l][q] := 0; expected[l][q] := 0; end;
    snoop_outstanding[l] := false;
    undefine snoop_while_owned[l];
    clear_count(l);
  end;
  for i: own_t do rd_own_waiting[i] := false; go_due[i] := false; end;
  for j: push_t do
    evict_waiting[j] := false;
    evict_pulled[j] := false;
    undefine evict_stale[j];
  end;
  snoops_left := SNOOPS;
  undefine unperformed;
  undefine last_merged;
  dropped := false;
end;
end;

-- RELEASED-LINE TABLE

-- One clock edge of the table: the take frees the entry found for P3, a kept line enters at
-- entry 0 and moves the entries ahead of the first free one down, and the record in P2 is looked
-- up with that free and move applied.
procedure table_edge(take: boolean; found: table_flags_t; keep: boolean; kept: table_entry_t;
                     look: boolean; look_line: line_t;
                     var next_found: table_flags_t; var next_bits: mask_t);
var old: array[table_t] of table_entry_t; shift: table_flags_t; live: table_flags_t; ahead: boolean;
begin
  old := table;
  ahead := true;
  for t: table_t do
    shift[t] := keep & ahead;
    ahead := ahead & old[t].valid & !found[t];
  end;

  -- lookup
  for t: table_t do
    live[t] := look & old[t].valid & !old[t].other & !(take & found[t]);
    if live[t] then live[t] := old[t].line = look_line; end;
  end;
  for q: quarter_t do next_bits[q] := false; end;
  for t: table_t do
    if live[t] then
      for q: quarter_t do
        if old[t].bits[q] then next_bits[q] := true; end;
      end;
    end;
  end;
  if shift[TABLE_ENTRIES-1] & live[TABLE_ENTRIES-1] then
    for q: quarter_t do next_bits[q] := false; end;
  end;
  next_found[0] := !shift[0] & live[0];
  for t: table_t do
    if t > 0 then
      if shift[t] then
        next_found[t] := live[t - 1];
      else
        next_found[t] := live[t];
      end;
    end;
  end;
  if keep & look & !kept.other then
    if kept.line = look_line then
      next_bits := kept.bits;
      for t: table_t do next_found[t] := t = 0; end;
    end;
  end;

  -- the oldest count drops out when every entry stays valid
  if shift[TABLE_ENTRIES-1] & old[TABLE_ENTRIES-1].valid & !(take & found[TABLE_ENTRIES-1]) then
    assert forall t: table_t do old[t].valid & !(take & found[t]) end "count dropped while the table has room";
    if !old[TABLE_ENTRIES-1].other then
      clear_count(old[TABLE_ENTRIES-1].line);
      dropped := true;
    end;
  end;

  -- entries
  for t: table_t do
    if shift[t] then
      if t = 0 then
        table[t] := kept;
      else
        table[t] := old[t - 1];
      end;
    elsif take & found[t] then
      table[t].valid := false;
      undefine table[t].other;
      undefine table[t].line;
      undefine table[t].bits;
    end;
  end;
end;

-- P3 DECISION

-- P3 cancels every queued response write to a way that it writes, because its
-- own word is formed from those entries already.
procedure cancel_responses(w: way_t);
var p: pointer_t;
begin
  while response_count[w] > 0 do
    p := response_queue[w][0];
    assert own[p.own].data_in "cancelled GO write before its fill";
    clear_own(p.own);
    pop_response(w);
  end;
end;

procedure host_receives_request(is_own: boolean; i: own_t; j: push_t; l: line_t);
begin
  if is_own then
    assert !directory_engine[l] | snoop_outstanding[l] "RdOwn for a line the engine owns";
    rd_own_waiting[i] := true;
  else
    evict_waiting[j] := true;
    evict_stale[j] := !directory_engine[l];
  end;
end;

-- A push of a line with all four records starts a new count.
procedure start_push_at(w: way_t; l: line_t; bits: mask_t; var decision: decision_t);
var j: push_t;
begin
  assert push_ready & free_push() "no free push entry";
  j := first_free_push();
  push[j].valid := true;
  push[j].line := l;
  push[j].way := w;
  push[j].bits := bits;
  push[j].snooped := false;
  push[j].pulled := false;
  decision.request_push := true;
  decision.push := j;
  if all_set(bits) then clear_count(l); end;
end;

procedure decide(start_view: set_words_t; var decision: decision_t;
                 var take: boolean; var keep: boolean; var kept: table_entry_t);
var view: set_words_t; hit: boolean; way: way_t; word: word_t; q: quarter_t;
    r: record_t; l: line_t; i: own_t; free_found: boolean; bits: mask_t;
    victim: way_t; owned_found: boolean; pushing_found: boolean;
begin
  decision.outcome := no_action;
  decision.data_write := false;
  decision.request_own := false;
  decision.request_push := false;
  decision.snoop_forward := false;
  take := false;
  keep := false;
  undefine kept;
  view := start_view;

  l := p3.line;
  hit := false;
  for w: way_t do
    if view[w].tagged & view[w].tag = l then
      assert !hit "line in two ways";
      hit := true;
      way := w;
    end;
  end;

  if p3.kind = op_snoop then
    if hit & (view[way].state = owned | view[way].state = pushing) then
      decision.outcome := tag_write;
      decision.way := way;
      decision.snoop_forward := true;
      word := view[way];
      word.state := invalid;
      word.bits := released_bits(view[way].bits);
      decision.word := word;
      if all_set(view[way].bits) then clear_count(l); end;
      for j: push_t do
        if push[j].valid & push[j].way = way & !push[j].snooped then
          push[j].snooped := true;
        end;
      end;
      cancel_responses(way);
      for k: own_t do
        if own[k].valid & own[k].way = way then
          assert own[k].go_in "snoop forwards a line before its GO";
          clear_own(k);
        end;
      end;
    end;
    return;
  end;

  -- records keep their order while the replay FIFO holds any
  r := p3.item;
  q := quarter_of[r];
  if (replay_count > 0 & !p3.replayed) | (hit & view[way].state = pushing) then
    decision.outcome := to_replay;
    return;
  end;

  -- the fourth record of an owned line waits for a push entry
  if hit & view[way].state = owned & !push_ready then
    bits := view[way].bits;
    bits[q] := true;
    if all_set(bits) then
      decision.outcome := to_replay;
      return;
    end;
  end;

  -- way choice: an invalid way without record bits, then a released way
  if !hit then
    free_found := false;
    for w: way_t do
      if !free_found & view[w].state = invalid & !any_set(view[w].bits) then
        free_found := true;
        way := w;
      end;
    end;
    for w: way_t do
      if !free_found & view[w].state = invalid then
        free_found := true;
        way := w;
        keep := true;
      end;
    end;

    -- no invalid way: push the least recently used owned line, and the record waits
    if !free_found then
      decision.outcome := to_replay;
      pushing_found := false;
      owned_found := false;
      for w: way_t do
        if view[w].state = pushing then pushing_found := true; end;
      end;
      if view[lru].state = owned then
        owned_found := true;
        victim := lru;
      end;
      for w: way_t do
        if !owned_found & view[w].state = owned then
          owned_found := true;
          victim := w;
        end;
      end;
      if owned_found & push_ready & !pushing_found then
        decision.outcome := evict;
        decision.way := victim;
        cancel_responses(victim);
        word := view[victim];
        word.state := pushing;
        decision.word := word;
        start_push_at(victim, view[victim].tag, view[victim].bits, decision);
      end;
      return;
    end;

    if keep then
      assert view[way].tagged & !all_set(view[way].bits) "released way without a count to keep";
      kept.valid := true;
      kept.other := false;
      kept.line := view[way].tag;
      kept.bits := view[way].bits;
    end;
    cancel_responses(way);
    for j: push_t do
      if push[j].valid & push[j].way = way & !push[j].snooped then
        error "allocation over a live push";
      end;
    end;
    view[way].tagged := true;
    view[way].tag := l;
    view[way].state := invalid;
    for k: quarter_t do view[way].bits[k] := false; end;
    undefine data[way];
  end;

  assert isundefined(last_merged[l][q]) | last_merged[l][q] < r "record merged after a later one";
  last_merged[l][q] := r;
  count[l][q] := true;
  lru := other_way(way);

  decision.outcome := tag_write;
  decision.way := way;
  decision.data_write := true;
  word := view[way];
  word.bits[q] := true;

  switch view[way].state
  case invalid:
    -- the line resumes the count that the table kept for it
    take := true;
    for k: quarter_t do
      if p3_found_bits[k] then word.bits[k] := true; end;
    end;
    cancel_responses(way);
    assert free_own() "no free ownership entry";
    i := first_free_own();
    own[i].valid := true;
    own[i].line := l;
    own[i].way := way;
    own[i].bits := word.bits;
    for k: quarter_t do own[i].fill_mask[k] := false; end;
    own[i].fill_mask[q] := true;
    own[i].data_in := false;
    own[i].go_in := false;
    own[i].queued := false;
    own[i].granted := false;
    unperformed[l][q] := r;
    word.state := pending;
    decision.request_own := true;
    decision.own := i;
  case pending:
    for k: own_t do
      if own[k].valid & own[k].way = way then
        own[k].bits[q] := true;
        own[k].fill_mask[q] := true;
        if own[k].granted then
          perform(l, q, r);
        else
          unperformed[l][q] := r;
        end;
      end;
    end;
  case owned:
    perform(l, q, r);
    cancel_responses(way);
    if all_set(word.bits) then
      word.state := pushing;
      start_push_at(way, l, word.bits, decision);
    end;
  end;
  decision.word := word;
end;

-- ONE CLOCK CYCLE

-- Inputs that the host may give in one cycle: the next record, read data, and a GO (responses
-- 1 to OWN_ENTRIES) or a GO_WritePull (the push entries after them).
function host_may(offer: boolean; rdata_tag: 0..OWN_ENTRIES; response: response_t): boolean;
begin
  if offer & next_record > RECORDS then return false; end;
  if rdata_tag < OWN_ENTRIES then
    if !rd_own_waiting[rdata_tag] then return false; end;
    if snoop_outstanding[own[rdata_tag].line] then return false; end;
  end;
  if response = 0 then return true; end;
  if response <= OWN_ENTRIES then return go_due[response - 1]; end;
  return evict_waiting[response - OWN_ENTRIES - 1];
end;

-- The host snoops a line only outside the cycles between its data and its GO.
function snoop_may(l: line_t; rdata_tag: 0..OWN_ENTRIES): boolean;
begin
  if snoops_left = 0 | snoop_outstanding[l] | snoop_count = SNOOP_DEPTH then return false; end;
  if exists i: own_t do go_due[i] & own[i].line = l end then return false; end;
  if rdata_tag < OWN_ENTRIES then
    if rd_own_waiting[rdata_tag] then
      if own[rdata_tag].line = l then return false; end;
    end;
  end;
  return true;
end;

-- An operation of another set in a P3 slot that this set leaves empty keeps a line of that set
-- in the table, while a line of this set is there, or takes one of those lines back.
function other_set_may(other_set: 1..2): boolean;
begin
  if p3.valid then return false; end;
  if other_set = 1 then
    return exists t: table_t do table[t].valid & !table[t].other end;
  end;
  return exists t: table_t do table[t].valid & table[t].other end;
end;

procedure cycle(offer: boolean; rdata_tag: 0..OWN_ENTRIES; response: response_t;
                snoop_now: boolean; snoop_line: line_t; other_set: 0..2);
var old_macro: set_words_t; writes: array[way_t] of boolean; new_words: set_words_t;
    w4_way: way_t; decision: decision_t; p: pointer_t;
    view: set_words_t; view3: set_words_t; head: op_t; wdata_busy: boolean; j: push_t; go_tag: own_t; pull_tag: push_t;
    landing_push: boolean; d: decision_t; blocked: boolean;
    landed: array[way_t] of boolean; p3_busy: array[way_t] of boolean; landed_pointer: array[way_t] of pointer_t;
    take: boolean; keep: boolean; kept: table_entry_t; found: table_flags_t; found_other: boolean;
    next_found: table_flags_t; next_bits: mask_t; look: boolean;
    free_start: 0..PUSH_ENTRIES; push_taken: boolean;
begin
  old_macro := macro;
  new_words := macro;
  free_start := 0;
  for k: push_t do
    if !push[k].valid then free_start := free_start + 1; end;
  end;
  push_taken := false;

  -- P3 and P2 see the tracker as it stands at the start of the cycle
  undefine view3;
  if p3.valid then
    for w: way_t do view3[w] := entry_view(w, p3_view[w]); end;
  end;
  undefine view;
  if p2.valid then
    view := p2_read;
    for w: way_t do
      if p5_valid[w] then view[w] := p5_word[w]; end;
    end;
    if p4.valid & (p4_decision.outcome = tag_write | p4_decision.outcome = evict) then
      view[p4_decision.way] := stored_word(p4_decision.word);
    end;
    for w: way_t do view[w] := entry_view(w, view[w]); end;
  end;
  for w: way_t do writes[w] := false; end;
  wdata_busy := false;

  -- P4: tag write, data write, requests, snoop answer
  if p4.valid & (p4_decision.outcome = tag_write | p4_decision.outcome = evict) then
    w4_way := p4_decision.way;
    writes[w4_way] := true;
    new_words[w4_way] := stored_word(p4_decision.word);
    if p4_decision.data_write then
      data[w4_way][quarter_of[p4.item]] := p4.item;
    end;
    if p4_decision.request_own then
      host_receives_request(true, p4_decision.own, 0, p4.line);
    end;
    if p4_decision.request_push then
      host_receives_request(false, 0, p4_decision.push, p4_decision.word.tag);
    end;
  end;
  if p4.valid & p4.kind = op_snoop then
    assert snoop_outstanding[p4.line] "snoop answer without a snoop";
    if p4_decision.outcome = tag_write & p4_decision.snoop_forward then
      assert snoop_while_owned[p4.line] "RspIFwdM for a line the host held";
      for q: quarter_t do
        assert data[p4_decision.way][q] = expected[p4.line][q] "snoop data is not the latest";
      end;
      memory[p4.line] := data[p4_decision.way];
      wdata_busy := true;
    else
      assert !directory_engine[p4.line] | !snoop_while_owned[p4.line]
        "RspIHitI from the owner of the line";
    end;
    directory_engine[p4.line] := false;
    for k: push_t do
      if (evict_waiting[k] | evict_pulled[k]) & push[k].valid & push[k].line = p4.line then
        evict_stale[k] := true;
      end;
    end;
    snoop_outstanding[p4.line] := false;
    undefine snoop_while_owned[p4.line];
  end;

  -- P3: decide
  undefine decision;
  take := false;
  keep := false;
  undefine kept;
  for t: table_t do found[t] := false; end;
  if p3.valid then
    if p3.kind = op_record then found := p3_found; end;
    decide(view3, decision, take, keep, kept);
    if decision.outcome = to_replay | decision.outcome = evict then
      if !p3.replayed then
        assert replay_count < REPLAY_DEPTH "replay FIFO overflow";
        replay[replay_count] := p3.item;
        replay_count := replay_count + 1;
      end;
    elsif p3.kind = op_record & p3.replayed then
      for k: 0..REPLAY_DEPTH-2 do
        if k + 1 < replay_count then replay[k] := replay[k + 1]; end;
      end;
      replay_count := replay_count - 1;
      undefine replay[replay_count];
    end;
    if p3.kind = op_record & p3.replayed then
      replay_in_flight := false;
    end;
  end;

  -- another set's operation in the empty P3 slot
  if other_set = 1 then
    keep := true;
    kept.valid := true;
    kept.other := true;
    undefine kept.line;
    undefine kept.bits;
  elsif other_set = 2 then
    take := true;
    found_other := false;
    for t: table_t do
      if !found_other & table[t].valid & table[t].other then
        found_other := true;
        found[t] := true;
      end;
    end;
  end;

  -- table edge, with the record in P2 looked up
  look := p2.valid & p2.kind = op_record;
  undefine next_found;
  undefine next_bits;
  if look & !keep & !exists t: table_t do table[t].valid end then
    for t: table_t do next_found[t] := false; end;
    for q: quarter_t do next_bits[q] := false; end;
  elsif look then
    table_edge(take, found, keep, kept, true, p2.line, next_found, next_bits);
  elsif take | keep then
    table_edge(take, found, keep, kept, false, line_of[1], next_found, next_bits);
    undefine next_found;
    undefine next_bits;
  end;

  -- GO writes land on ways that P4 and P3 leave alone
  -- A GO write also waits while the op in P3 hits its way, so that P3
  -- always sees the entry and cancels the write if it changes the line.
  for w: way_t do
    p3_busy[w] := false;
    if p3.valid then
      p3_busy[w] := view3[w].tagged & view3[w].tag = p3.line;
      if (decision.outcome = tag_write | decision.outcome = evict) & decision.way = w then
        p3_busy[w] := true;
      end;
    end;
  end;
  for w: way_t do
    landed[w] := false;
    if !writes[w] & !p3_busy[w] & response_count[w] > 0 then
      p := response_queue[w][0];
      -- a GO write that starts a push waits for the flagged push entry, which P3 takes first
      blocked := false;
      if all_set(own[p.own].bits) then
        blocked := !push_ready;
        if p3.valid then
          if decision.request_push then blocked := true; end;
        end;
        for v: way_t do
          if v < w & landed[v] then
            if all_set(own[landed_pointer[v].own].bits) then blocked := true; end;
          end;
        end;
      end;
      if !blocked then
        landed[w] := true;
        landed_pointer[w] := p;
        writes[w] := true;
        new_words[w] := response_word(p, old_macro[w]);
        pop_response(w);
      end;
    end;
  end;

  -- entries whose writes landed are released at the edge
  for w: way_t do
    if landed[w] then
      p := landed_pointer[w];
      if all_set(own[p.own].bits) then
        undefine d;
        push_taken := true;
        start_push_at(w, own[p.own].line, own[p.own].bits, d);
        host_receives_request(false, 0, d.push, own[p.own].line);
      end;
      clear_own(p.own);
    end;
  end;

  -- P2: the word that P3 decides in this cycle comes last
  if p2.valid & p3.valid then
    if decision.outcome = tag_write | decision.outcome = evict then
      view[decision.way] := decision.word;
    end;
  end;

  -- P0: head picks a snoop, then the replay FIFO, then a new record
  clear_op(head);
  if snoop_count > 0 then
    head.valid := true;
    head.kind := op_snoop;
    head.line := snoop_queue[0];
    head.replayed := false;
    for k: 0..SNOOP_DEPTH-2 do
      if k + 1 < snoop_count then snoop_queue[k] := snoop_queue[k + 1]; end;
    end;
    snoop_count := snoop_count - 1;
    undefine snoop_queue[snoop_count];
  elsif replay_count > 0 then
    if !replay_in_flight then
      head.valid := true;
      head.kind := op_record;
      head.item := replay[0];
      head.line := line_of[replay[0]];
      head.replayed := true;
      replay_in_flight := true;
    end;
  elsif offer then
    head.valid := true;
    head.kind := op_record;
    head.item := next_record;
    head.line := line_of[next_record];
    head.replayed := false;
    next_record := next_record + 1;
  end;

  -- host: read data and fill
  if rdata_tag < OWN_ENTRIES then
    assert own[rdata_tag].valid & !own[rdata_tag].data_in "read data without an entry";
    for q: quarter_t do
      if !own[rdata_tag].fill_mask[q] then
        data[own[rdata_tag].way][q] := memory[own[rdata_tag].line][q];
      end;
    end;
    own[rdata_tag].data_in := true;
    own[rdata_tag].granted := true;
    for q: quarter_t do
      if !isundefined(unperformed[own[rdata_tag].line][q]) then
        perform(own[rdata_tag].line, q, unperformed[own[rdata_tag].line][q]);
      end;
    end;
    directory_engine[own[rdata_tag].line] := true;
    rd_own_waiting[rdata_tag] := false;
    go_due[rdata_tag] := true;
  end;

  -- push data, after snoop data
  if !wdata_busy then
    landing_push := false;
    for k: push_t do
      if !landing_push & push[k].valid & push[k].pulled then
        landing_push := true;
        j := k;
      end;
    end;
    if landing_push then
      assert evict_pulled[j] "write data without a write pull";
      if !push[j].snooped then
        assert !evict_stale[j] & directory_engine[push[j].line] "push over data the host took back";
        for q: quarter_t do
          assert data[push[j].way][q] = expected[push[j].line][q] "push data is not the latest";
        end;
        memory[push[j].line] := data[push[j].way];
        directory_engine[push[j].line] := false;
      end;
      clear_push(j);
      evict_pulled[j] := false;
      undefine evict_stale[j];
    end;
  end;

  -- host: GO or GO_WritePull
  if response > 0 & response <= OWN_ENTRIES then
    go_tag := response - 1;
    assert own[go_tag].valid & !own[go_tag].go_in "GO without an entry";
    assert own[go_tag].data_in "GO before its data";
    own[go_tag].go_in := true;
    own[go_tag].queued := true;
    queue_response(own[go_tag].way, go_tag);
    go_due[go_tag] := false;
  elsif response > OWN_ENTRIES then
    pull_tag := response - OWN_ENTRIES - 1;
    assert push[pull_tag].valid & !push[pull_tag].pulled "GO_WritePull without an entry";
    push[pull_tag].pulled := true;
    evict_waiting[pull_tag] := false;
    evict_pulled[pull_tag] := true;
  end;

  -- host: snoop request
  if snoop_now then
    snoops_left := snoops_left - 1;
    snoop_outstanding[snoop_line] := true;
    snoop_while_owned[snoop_line] := directory_engine[snoop_line];
    snoop_queue[snoop_count] := snoop_line;
    snoop_count := snoop_count + 1;
  end;

  -- clock edge
  -- The free push entry is flagged a cycle ahead, so an entry released at this edge is handed
  -- out only from the cycle after next.
  if p3.valid then
    if decision.request_push then push_taken := true; end;
  end;
  if push_taken then
    push_ready := free_start > 1;
  elsif !push_ready then
    push_ready := free_start > 0;
  end;

  macro := new_words;
  for w: way_t do
    p5_valid[w] := writes[w];
    if writes[w] then
      p5_word[w] := new_words[w];
    else
      undefine p5_word[w];
    end;
  end;

  p4 := p3;
  if p3.valid & decision.outcome != to_replay then
    p4_decision := decision;
  else
    clear_op(p4);
    undefine p4_decision;
  end;

  p3 := p2;
  p3_view := view;
  if look then
    p3_found := next_found;
    p3_found_bits := next_bits;
  else
    undefine p3_found;
    undefine p3_found_bits;
  end;

  p2 := p1;
  if p1.valid then
    p2_read := old_macro;
  else
    undefine p2_read;
  end;

  p1 := head;
end;

ruleset offer: boolean; rdata_tag: 0..OWN_ENTRIES; response: response_t do
  rule "cycle"
    host_may(offer, rdata_tag, response)
  ==>
    cycle(offer, rdata_tag, response, false, line_of[1], 0);
  end;

  ruleset snoop_line: line_t do
    rule "cycle with a snoop"
      snoop_may(snoop_line, rdata_tag) & host_may(offer, rdata_tag, response)
    ==>
      cycle(offer, rdata_tag, response, true, snoop_line, 0);
    end;
  end;

  ruleset other_set: 1..2 do
    rule "cycle with another set in P3"
      other_set_may(other_set) & host_may(offer, rdata_tag, response)
    ==>
      cycle(offer, rdata_tag, response, false, line_of[1], other_set);
    end;
  end;
end;

-- QUIESCENCE

function drained(): boolean;
begin
  for l: line_t do
    if snoop_outstanding[l] then return false; end;
    for q: quarter_t do
      if !isundefined(unperformed[l][q]) then return false; end;
    end;
  end;
  for i: own_t do
    if own[i].valid | rd_own_waiting[i] | go_due[i] then return false; end;
  end;
  for j: push_t do
    if push[j].valid | evict_waiting[j] | evict_pulled[j] then return false; end;
  end;
  for w: way_t do
    if response_count[w] > 0 then return false; end;
  end;
  return next_record > RECORDS & replay_count = 0 & snoop_count = 0
    & !p1.valid & !p2.valid & !p3.valid & !p4.valid;
end;

-- The way word that an operation entering P2 now would see, tracker entries included.
function current_word(w: way_t): word_t;
var word: word_t;
begin
  word := macro[w];
  if p4.valid & (p4_decision.outcome = tag_write | p4_decision.outcome = evict) then
    if p4_decision.way = w then word := stored_word(p4_decision.word); end;
  end;
  return entry_view(w, word);
end;

-- The record bits that the design holds for a line, in its way or in the table. A line that
-- pushes all four has started a new count.
function held_count(l: line_t): mask_t;
var word: word_t; none: mask_t;
begin
  for q: quarter_t do none[q] := false; end;
  for w: way_t do
    word := current_word(w);
    if word.tagged then
      if word.tag = l then
        if word.state = pushing & all_set(word.bits) then return none; end;
        return word.bits;
      end;
    end;
  end;
  for t: table_t do
    if table[t].valid & !table[t].other then
      if table[t].line = l then return table[t].bits; end;
    end;
  end;
  return none;
end;

function count_held(l: line_t): boolean;
var held: mask_t;
begin
  held := held_count(l);
  return held = count[l];
end;

function in_way(l: line_t): boolean;
var word: word_t;
begin
  for w: way_t do
    word := current_word(w);
    if word.tagged then
      if word.tag = l then return true; end;
    end;
  end;
  return false;
end;

-- A queued GO write or the record in P3 would start a push now.
function push_wanted(): boolean;
var word: word_t; bits: mask_t;
begin
  for w: way_t do
    if response_count[w] > 0 then
      if all_set(own[response_queue[w][0].own].bits) then return true; end;
    end;
  end;
  if !p3.valid then return false; end;
  if p3.kind != op_record then return false; end;
  for w: way_t do
    word := entry_view(w, p3_view[w]);
    if word.tagged then
      if word.tag = p3.line then
        if word.state != owned then return false; end;
        bits := word.bits;
        bits[quarter_of[p3.item]] := true;
        return all_set(bits);
      end;
    end;
  end;
  for w: way_t do
    word := entry_view(w, p3_view[w]);
    if word.state != owned then return false; end;
  end;
  return true;
end;

-- PROPERTIES

invariant "drained line holds the latest data"
  drained() ->
  forall w: way_t do
    (macro[w].tagged & macro[w].state = owned)
    -> forall q: quarter_t do data[w][q] = expected[macro[w].tag][q] end
  end;

invariant "drained line left by the engine is in memory"
  drained() ->
  forall l: line_t do
    (!exists w: way_t do macro[w].tagged & macro[w].tag = l & macro[w].state = owned end)
    -> forall q: quarter_t do memory[l][q] = expected[l][q] end
  end;

invariant "drained tag words are settled"
  drained() ->
  forall w: way_t do macro[w].state = invalid | macro[w].state = owned end;

invariant "full line never stays owned"
  drained() ->
  forall w: way_t do !(macro[w].state = owned & all_set(macro[w].bits)) end;

invariant "record bits held equal the records merged"
  forall l: line_t do count_held(l) end;

invariant "complete count has an ownership entry whose GO write pushes it"
  forall l: line_t do
    all_set(count[l]) -> exists i: own_t do own[i].valid & own[i].line = l end
  end;

invariant "table holds a line once, outside the ways, with fewer than four bits"
  forall t: table_t do
    (table[t].valid & !table[t].other)
    -> (!in_way(table[t].line) & !all_set(table[t].bits) & any_set(table[t].bits)
        & forall u: table_t do
            (u != t & table[u].valid & !table[u].other) -> table[u].line != table[t].line
          end)
  end;

liveness "pipeline drains" drained();

-- REACHED CASES

-- A case that needs a snoop, a line more than the ways or a single push entry holds at once where
-- the configuration has none.
cover "record replayed"
  replay_count > 0;
cover "GO write waits behind P4"
  response_count[0] > 0 & p4.valid & p4_decision.outcome = tag_write & p4_decision.way = 0;
cover "push waits for a push entry"
  PUSH_ENTRIES > 1 | (!free_push() & push_wanted());
cover "push waits for the free flag"
  PUSH_ENTRIES > 1 | (!push_ready & free_push() & push_wanted());
cover "response write bypassed from P5"
  p2.valid & p5_valid[0] & !(p4.valid & p4_decision.outcome = tag_write & p4_decision.way = 0)
  & p2_read[0].state != p5_word[0].state;
cover "fill with a record on its way"
  exists i: own_t do own[i].valid & !own[i].data_in
    & p4.valid & p4.kind = op_record & p4.line = own[i].line
    & own[i].fill_mask[quarter_of[p4.item]] end;
cover "snoop meets a push over its stored word"
  SNOOPS = 0
  | (p3.valid & p3.kind = op_snoop & exists j: push_t do push[j].valid & !push[j].snooped
       & push[j].line = p3.line & macro[push[j].way].state = invalid end);
cover "two pushes of one line"
  SNOOPS = 0
  | exists j: push_t do exists k: push_t do
      j != k & push[j].valid & push[k].valid & push[j].line = push[k].line end end;
cover "snooped push"
  SNOOPS = 0 | exists j: push_t do push[j].valid & push[j].snooped end;
cover "eviction"
  LINES <= WAYS | (p4.valid & p4_decision.outcome = evict);
cover "line kept in the table"
  LINES <= WAYS | exists t: table_t do table[t].valid & !table[t].other end;
cover "record completes a kept count"
  LINES <= WAYS
  | (p3.valid & p3.kind = op_record & any_set(p3_found_bits) & !p3_found_bits[quarter_of[p3.item]]);
cover "count found in the oldest entry"
  LINES <= WAYS | (p3.valid & p3.kind = op_record & p3_found[TABLE_ENTRIES-1] & any_set(p3_found_bits));
cover "count dropped from a full table"
  LINES <= WAYS | dropped;
