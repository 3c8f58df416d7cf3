-- Message model of one line between the engine and a directory-like host.

const
  QUARTERS: 2;        -- a line cut to two quarters, so that two records fill it
  RECORDS: 2;
  PUSH_ENTRIES: 2;
  SNOOPS: 2;
  WDATA_DEPTH: 3;
  REQ_DEPTH: 3;

type
  quarter_t: 0..QUARTERS-1;
  record_t: 1..RECORDS;
  record_count_t: 1..RECORDS+1;
  push_t: 0..PUSH_ENTRIES-1;
  snoop_count_t: 0..SNOOPS;

  -- 0 is the line as the host first holds it, RECORDS+1 is a host write
  value_t: 0..RECORDS+1;
  line_data_t: array[quarter_t] of value_t;
  mask_t: array[quarter_t] of boolean;

  line_state_t: enum { invalid, pending, owned, pushing };
  opcode_t: enum { rd_own, dirty_evict };
  wdata_kind_t: enum { push_write, snoop_write };
  snoop_answer_t: enum { rsp_hit_i, rsp_fwd_m };
  directory_t: enum { host_owns, engine_owns };
  grant_t: enum { grant_idle, grant_data_sent, grant_data_done, grant_go_sent };
  flush_t: enum { flush_idle, flush_running, flush_done };

  request_t: record
    opcode: opcode_t;
    tag: push_t;                   -- push entry of a DirtyEvict
  end;

  wdata_t: record
    kind: wdata_kind_t;
    tag: push_t;
    bogus: boolean;
    data: line_data_t;
  end;

  ownership_entry_t: record
    valid: boolean;
    data_in: boolean;
    fill_mask: mask_t;
    granted: boolean;              -- ghost, the host has sent the data
  end;

  push_entry_t: record
    valid: boolean;
    snooped: boolean;
    pulled: boolean;
    launched: boolean;
  end;

var
  -- RECORD SOURCE
  quarter_of: array[record_t] of quarter_t;
  next_record: record_count_t;
  record_waiting: boolean;         -- accepted, not yet merged
  flush: flush_t;

  -- ENGINE LINE
  line_present: boolean;           -- a way holds this line's tag
  line_state: line_state_t;
  line_bits: mask_t;
  line_data: line_data_t;

  -- TRACKER
  ownership: ownership_entry_t;
  push: array[push_t] of push_entry_t;

  -- CHANNELS
  req_queue: array[0..REQ_DEPTH-1] of request_t;
  req_count: 0..REQ_DEPTH;
  rdata_valid: boolean;
  rdata: line_data_t;
  go_valid: boolean;
  pull_valid: array[push_t] of boolean;
  snp_req_valid: boolean;
  snp_rsp_valid: boolean;
  snp_rsp: snoop_answer_t;
  wdata_queue: array[0..WDATA_DEPTH-1] of wdata_t;
  wdata_count: 0..WDATA_DEPTH;

  -- HOST
  directory: directory_t;
  memory: line_data_t;
  rd_own_received: boolean;
  grant: grant_t;
  evict_received: array[push_t] of boolean;   -- received, write pull not yet sent
  evict_pulled: array[push_t] of boolean;     -- write pull sent, data not yet in
  evict_stale: array[push_t] of boolean;
  snoops_left: snoop_count_t;
  snoop_outstanding: boolean;
  snoop_while_owned: boolean;
  snoop_answer_in: boolean;
  snoop_answer: snoop_answer_t;
  snoop_data_in: boolean;
  snoop_data: line_data_t;

  -- GHOST
  expected: line_data_t;           -- latest write in coherence order
  unperformed: array[quarter_t] of value_t;   -- merged, waiting for its grant

-- HELPERS

function all_set(mask: mask_t): boolean;
begin
  for q: quarter_t do
    if !mask[q] then return false; end;
  end;
  return true;
end;

function free_push_entry(): boolean;
begin
  for t: push_t do
    if !push[t].valid then return true; end;
  end;
  return false;
end;

procedure send_request(opcode: opcode_t; tag: push_t);
begin
  assert req_count < REQ_DEPTH "request queue overflow";
  req_queue[req_count].opcode := opcode;
  if opcode = dirty_evict then
    req_queue[req_count].tag := tag;
  end;
  req_count := req_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQ_DEPTH-2 do
    if i + 1 < req_count then
      req_queue[i] := req_queue[i + 1];
    end;
  end;
  req_count := req_count - 1;
  undefine req_queue[req_count];
end;

procedure pop_wdata();
begin
  for i: 0..WDATA_DEPTH-2 do
    if i + 1 < wdata_count then
      wdata_queue[i] := wdata_queue[i + 1];
    end;
  end;
  wdata_count := wdata_count - 1;
  undefine wdata_queue[wdata_count];
end;

-- A push takes a free push entry and sends DirtyEvict at once.
procedure start_push();
var found: boolean;
begin
  assert free_push_entry() "no free push entry";
  found := false;
  for t: push_t do
    if !found & !push[t].valid then
      found := true;
      push[t].valid := true;
      push[t].snooped := false;
      push[t].pulled := false;
      push[t].launched := false;
      send_request(dirty_evict, t);
    end;
  end;
  line_state := pushing;
end;

-- A line given up keeps its record bits unless all are set, because a full
-- line has reached the host and its next record starts a new count.
procedure release_line();
begin
  line_state := invalid;
  if all_set(line_bits) then
    for q: quarter_t do line_bits[q] := false; end;
  end;
end;

procedure perform(q: quarter_t; v: value_t);
begin
  expected[q] := v;
  undefine unperformed[q];
end;

-- START

ruleset first: quarter_t; second: quarter_t do
startstate "records to quarters"
  quarter_of[1] := first;
  quarter_of[2] := second;
  next_record := 1;
  record_waiting := false;
  flush := flush_idle;

  line_present := false;
  line_state := invalid;
  for q: quarter_t do line_bits[q] := false; end;
  undefine line_data;

  ownership.valid := false;
  undefine ownership.data_in;
  undefine ownership.fill_mask;
  undefine ownership.granted;
  for t: push_t do
    push[t].valid := false;
    undefine push[t].snooped;
    undefine push[t].pulled;
    undefine push[t].launched;
  end;

  undefine req_queue;
  req_count := 0;
  rdata_valid := false;
  undefine rdata;
  go_valid := false;
  for t: push_t do pull_valid[t] := false; end;
  snp_req_valid := false;
  snp_rsp_valid := false;
  undefine snp_rsp;
  undefine wdata_queue;
  wdata_count := 0;

  directory := host_owns;
  for q: quarter_t do memory[q] := 0; end;
  rd_own_received := false;
  grant := grant_idle;
  for t: push_t do
    evict_received[t] := false;
    evict_pulled[t] := false;
    undefine evict_stale[t];
  end;
  snoops_left := SNOOPS;
  snoop_outstanding := false;
  undefine snoop_while_owned;
  undefine snoop_answer_in;
  undefine snoop_answer;
  undefine snoop_data_in;
  undefine snoop_data;

  for q: quarter_t do expected[q] := 0; end;
  undefine unperformed;
end;
end;

-- RECORDS

rule "accept record"
  next_record <= RECORDS & !record_waiting & flush != flush_running
==>
begin
  record_waiting := true;
end;

-- A record to a pushing line waits until the push has completed.
rule "merge record"
  record_waiting & !(line_present & line_state = pushing)
==>
var q: quarter_t; r: record_t;
begin
  r := next_record;
  q := quarter_of[r];

  if !line_present then
    line_present := true;
    line_state := invalid;
    for i: quarter_t do line_bits[i] := false; end;
    undefine line_data;
  end;

  line_data[q] := r;
  line_bits[q] := true;

  switch line_state
  case owned:
    perform(q, r);
    if all_set(line_bits) then
      start_push();
    end;
  case pending:
    ownership.fill_mask[q] := true;
    if ownership.granted then
      perform(q, r);
    else
      unperformed[q] := r;
    end;
  case invalid:
    assert !ownership.valid "ownership entry busy on an invalid line";
    ownership.valid := true;
    ownership.data_in := false;
    for i: quarter_t do ownership.fill_mask[i] := false; end;
    ownership.fill_mask[q] := true;
    ownership.granted := false;
    unperformed[q] := r;
    line_state := pending;
    send_request(rd_own, 0);
  end;

  record_waiting := false;
  next_record := next_record + 1;
end;

-- ENVIRONMENT OF THE SET

-- Another line of the set needs a way, or a flush walks the set.
rule "push owned line"
  line_present & line_state = owned & free_push_entry()
==>
begin
  start_push();
end;

rule "way taken by another line"
  line_present & line_state = invalid & !ownership.valid
==>
begin
  line_present := false;
  for q: quarter_t do line_bits[q] := false; end;
  undefine line_data;
end;

rule "start flush"
  flush = flush_idle
==>
begin
  flush := flush_running;
end;

-- The flush also waits for an accepted record, so that it ends with every
-- accepted record on its way to the host.
rule "end flush"
  flush = flush_running & !record_waiting
  & !(line_present & line_state != invalid)
==>
begin
  for q: quarter_t do
    assert isundefined(unperformed[q]) "flush ended with a record not performed";
  end;
  flush := flush_done;
end;

-- ENGINE SIDE OF THE LINK

rule "engine takes read data"
  rdata_valid
==>
begin
  assert ownership.valid & !ownership.data_in "read data without an ownership entry";
  assert line_present & line_state = pending "read data for a line not pending";
  for q: quarter_t do
    if !ownership.fill_mask[q] then
      line_data[q] := rdata[q];
    end;
  end;
  ownership.data_in := true;
  rdata_valid := false;
  undefine rdata;
  grant := grant_data_done;
end;

rule "engine takes GO"
  go_valid
==>
begin
  assert ownership.valid "GO without an ownership entry";
  assert ownership.data_in "GO before its data";
  assert line_present & line_state = pending "GO for a line not pending";
  ownership.valid := false;
  undefine ownership.data_in;
  undefine ownership.fill_mask;
  undefine ownership.granted;
  if all_set(line_bits) | flush = flush_running then
    start_push();
  else
    line_state := owned;
  end;
  go_valid := false;
  grant := grant_idle;
end;

ruleset t: push_t do
rule "engine takes GO_WritePull"
  pull_valid[t]
==>
begin
  assert push[t].valid & !push[t].pulled "GO_WritePull without a push entry";
  push[t].pulled := true;
  pull_valid[t] := false;
end;

rule "engine sends push data"
  push[t].valid & push[t].pulled & !push[t].launched & wdata_count < WDATA_DEPTH
==>
begin
  wdata_queue[wdata_count].kind := push_write;
  wdata_queue[wdata_count].tag := t;
  wdata_queue[wdata_count].bogus := push[t].snooped;
  if !push[t].snooped then
    wdata_queue[wdata_count].data := line_data;
  end;
  wdata_count := wdata_count + 1;
  push[t].launched := true;
end;
end;

rule "engine takes snoop"
  snp_req_valid & !snp_rsp_valid & wdata_count < WDATA_DEPTH
==>
begin
  if line_present & (line_state = owned | line_state = pushing) then
    for q: quarter_t do
      assert line_data[q] = expected[q] "snoop data misses a record";
    end;
    wdata_queue[wdata_count].kind := snoop_write;
    wdata_queue[wdata_count].tag := 0;
    wdata_queue[wdata_count].bogus := false;
    wdata_queue[wdata_count].data := line_data;
    wdata_count := wdata_count + 1;
    snp_rsp := rsp_fwd_m;
    if line_state = pushing then
      for t: push_t do
        if push[t].valid & !push[t].snooped then
          push[t].snooped := true;
        end;
      end;
    end;
    release_line();
  else
    snp_rsp := rsp_hit_i;
  end;
  snp_rsp_valid := true;
  snp_req_valid := false;
end;

-- HOST

rule "host takes request"
  req_count > 0
==>
begin
  if req_queue[0].opcode = rd_own then
    assert !rd_own_received "second RdOwn for one line";
    rd_own_received := true;
  else
    evict_received[req_queue[0].tag] := true;
    evict_stale[req_queue[0].tag] := directory = host_owns;
  end;
  pop_request();
end;

rule "host grants line"
  rd_own_received & !snoop_outstanding & grant = grant_idle & !rdata_valid
==>
begin
  assert directory = host_owns "RdOwn for a line the engine owns";
  directory := engine_owns;
  rdata := memory;
  rdata_valid := true;
  grant := grant_data_sent;
  rd_own_received := false;
  ownership.granted := true;
  for q: quarter_t do
    if !isundefined(unperformed[q]) then
      perform(q, unperformed[q]);
    end;
  end;
end;

-- The GO is offered only after its data transfer has completed.
rule "host sends GO"
  grant = grant_data_done
==>
begin
  go_valid := true;
  grant := grant_go_sent;
end;

ruleset t: push_t do
rule "host sends GO_WritePull"
  evict_received[t]
==>
begin
  evict_received[t] := false;
  evict_pulled[t] := true;
  pull_valid[t] := true;
end;
end;

-- A snoop to a granted line is offered only after the GO transfer.
rule "host sends snoop"
  snoops_left > 0 & !snoop_outstanding & grant = grant_idle
==>
begin
  snoops_left := snoops_left - 1;
  snoop_outstanding := true;
  snoop_while_owned := directory = engine_owns;
  snoop_answer_in := false;
  snoop_data_in := false;
  snp_req_valid := true;
end;

procedure finish_snoop();
begin
  if snoop_answer = rsp_fwd_m then
    assert snoop_while_owned "RspIFwdM for a line the host held";
    for q: quarter_t do
      assert snoop_data[q] = expected[q] "snoop data is not the latest";
    end;
    memory := snoop_data;
  else
    assert directory = host_owns "RspIHitI from the owner of the line";
  end;
  directory := host_owns;
  for t: push_t do
    if evict_received[t] | evict_pulled[t] then
      evict_stale[t] := true;
    end;
  end;
  snoop_outstanding := false;
  undefine snoop_while_owned;
  undefine snoop_answer_in;
  undefine snoop_answer;
  undefine snoop_data_in;
  undefine snoop_data;
end;

rule "host takes snoop response"
  snp_rsp_valid
==>
begin
  assert snoop_outstanding & !snoop_answer_in "snoop response without a snoop";
  snoop_answer_in := true;
  snoop_answer := snp_rsp;
  snp_rsp_valid := false;
  undefine snp_rsp;
  if snoop_answer = rsp_hit_i | snoop_data_in then
    finish_snoop();
  end;
end;

rule "host takes write data"
  wdata_count > 0
==>
var t: push_t;
begin
  if wdata_queue[0].kind = snoop_write then
    assert snoop_outstanding & !snoop_data_in "snoop data without a snoop";
    assert !snoop_answer_in | snoop_answer = rsp_fwd_m "snoop data after RspIHitI";
    snoop_data_in := true;
    snoop_data := wdata_queue[0].data;
    if snoop_answer_in then
      finish_snoop();
    end;
  else
    t := wdata_queue[0].tag;
    assert evict_pulled[t] "write data without a write pull";
    if !wdata_queue[0].bogus then
      assert !evict_stale[t] & directory = engine_owns "push over data the host took back";
      for q: quarter_t do
        assert wdata_queue[0].data[q] = expected[q] "push data is not the latest";
      end;
      memory := wdata_queue[0].data;
      directory := host_owns;
    end;
    evict_pulled[t] := false;
    undefine evict_stale[t];

    -- engine side of the same transfer
    assert push[t].valid & push[t].launched "write data without a push entry";
    if !push[t].snooped then
      assert line_present & line_state = pushing "push ends on a line not pushing";
      release_line();
    end;
    push[t].valid := false;
    undefine push[t].snooped;
    undefine push[t].pulled;
    undefine push[t].launched;
  end;
  pop_wdata();
end;

ruleset q: quarter_t do
rule "host writes line"
  directory = host_owns & !snoop_outstanding & grant = grant_idle
  & memory[q] != RECORDS+1
==>
begin
  memory[q] := RECORDS+1;
  expected[q] := RECORDS+1;
end;
end;

-- QUIESCENCE

function drained(): boolean;
begin
  for q: quarter_t do
    if !isundefined(unperformed[q]) | memory[q] != expected[q] then return false; end;
  end;
  for t: push_t do
    if push[t].valid | pull_valid[t] | evict_received[t] | evict_pulled[t] then return false; end;
  end;
  return next_record > RECORDS & !record_waiting
    & !(line_present & line_state != invalid) & !ownership.valid
    & req_count = 0 & !rdata_valid & !go_valid & !snp_req_valid & !snp_rsp_valid
    & wdata_count = 0 & !rd_own_received & grant = grant_idle & !snoop_outstanding;
end;

rule "idle when drained"
  drained()
==>
begin
end;

-- PROPERTIES

invariant "one owner"
  (line_present & (line_state = owned | line_state = pushing)) -> directory = engine_owns;

invariant "owned line holds the latest data"
  (line_present & line_state = owned)
  -> forall q: quarter_t do line_data[q] = expected[q] end;

invariant "pending line never before its GO"
  ownership.valid -> (line_present & line_state = pending);

liveness "every record reaches the host" drained();

invariant "full line never stays owned"
  (line_present & line_state = owned) -> !all_set(line_bits);

-- REACHED CASES

cover "snooped push answered bogus"
  wdata_count > 0 & wdata_queue[0].kind = push_write & wdata_queue[0].bogus;
cover "two pushes outstanding"
  push[0].valid & push[1].valid;
cover "GO to a full line"
  go_valid & all_set(line_bits);
cover "snoop while pending"
  snp_req_valid & line_present & line_state = pending;
cover "push data ahead of snoop data"
  wdata_count > 1 & wdata_queue[0].kind = push_write & !wdata_queue[0].bogus
  & wdata_queue[1].kind = snoop_write;
cover "fill over a host write"
  rdata_valid & exists q: quarter_t do rdata[q] = RECORDS+1 & ownership.fill_mask[q] end;
cover "released line resumes its count"
  line_present & line_state = pending & exists q: quarter_t do line_bits[q] & !ownership.fill_mask[q] end;
cover "flush pushes a pending line at its GO"
  flush = flush_running & go_valid & !all_set(line_bits);
