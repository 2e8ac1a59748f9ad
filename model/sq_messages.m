-- Tobol-SQ store queue, messages between the core and the queue

const
  AGES: 4;
  WINDOW: 2;
  FLUSH_REACH: 2;
  WAYS: 1;
  ENTRIES: 2;
  OVERFLOW_ENTRY: 1;
  STORES: 2;
  DRAIN_DEPTH: 2;
  SEQUENCES: 4;
  REQUEST_DEPTH: 1;

type
  age_t: 0..AGES-1;
  position_t: 0..WINDOW;
  entry_t: 0..ENTRIES-1;
  store_t: scalarset(STORES);
  mask_t: 1..3;
  sequence_t: 0..SEQUENCES-1;

  handle_t: record
    entry: entry_t;
    generation: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    killed: boolean;
    committed: boolean;
    data_valid: boolean;
    age: age_t;
    mask: mask_t;
    sequence: sequence_t;
    data: store_t;
    owner: store_t;
  end;

  phase_t: enum { IDLE, NEW, INSERTING, HELD, REFUSED, COMMITTED, DEAD };

  store_state_t: record
    phase: phase_t;
    age: age_t;
    mask: mask_t;
    handle: handle_t;
    data_sent: boolean;
  end;

  kind_t: enum { INSERT, DATA, COMMIT, FLUSH, LOAD };

  request_t: record
    kind: kind_t;
    store: store_t;
    handle: handle_t;
  end;

  status_t: enum { NOMATCH, FORWARD, PARTIAL, NODATA };

var
  -- queue
  entries: array[entry_t] of entry_state_t;
  generation: array[entry_t] of boolean;
  next_sequence: sequence_t;
  drain_queue: array[0..DRAIN_DEPTH-1] of handle_t;
  drain_count: 0..DRAIN_DEPTH;
  drain_output: record
    valid: boolean;
    entry: entry_t;
    data: store_t;
    mask: mask_t;
  end;
  pending: record
    valid: boolean;
    store: store_t;
    set_full: boolean;
    entry: entry_t;
    flushed: boolean;
  end;

  -- request channel in transfer order
  requests: array[0..REQUEST_DEPTH-1] of request_t;
  request_count: 0..REQUEST_DEPTH;
  flush: record
    active: boolean;
    age: age_t;
    killed: array[store_t] of boolean;
  end;
  load: record
    active: boolean;
    alive: boolean;
    age: age_t;
    mask: mask_t;
    oldest: age_t;
  end;

  -- core
  stores: array[store_t] of store_state_t;
  oldest: age_t;
  next_age: age_t;
  commit_order: array[entry_t] of store_t;
  commit_count: 0..ENTRIES;

function distance(a: age_t; b: age_t): age_t;
begin
  return (a - b + AGES) % AGES;
end;

function in_flight(): position_t;
begin
  return distance(next_age, oldest);
end;

function overlaps(a: mask_t; b: mask_t): boolean;
begin
  return (a % 2 = 1 & b % 2 = 1) | (a >= 2 & b >= 2);
end;

function overlap(a: mask_t; b: mask_t): mask_t;
begin
  if a = b then
    return a;
  elsif a = 3 then
    return b;
  else
    return a;
  end;
end;

function live_store(s: store_t): boolean;
begin
  return stores[s].phase = NEW | stores[s].phase = INSERTING
       | stores[s].phase = HELD | stores[s].phase = REFUSED;
end;

function matches(h: handle_t): boolean;
begin
  return entries[h.entry].valid & !entries[h.entry].killed
       & generation[h.entry] = h.generation;
end;

function commits_requested(): 0..REQUEST_DEPTH;
var count: 0..REQUEST_DEPTH;
begin
  count := 0;
  for i: 0..REQUEST_DEPTH-1 do
    if i < request_count & requests[i].kind = COMMIT then
      count := count + 1;
    end;
  end;
  return count;
end;

function requested(s: store_t): boolean;
begin
  return exists i: 0..REQUEST_DEPTH-1 do
    i < request_count & requests[i].kind != FLUSH & requests[i].kind != LOAD
    & requests[i].store = s
  end;
end;

procedure send(kind: kind_t; s: store_t; h: handle_t);
begin
  requests[request_count].kind := kind;
  requests[request_count].store := s;
  requests[request_count].handle := h;
  request_count := request_count + 1;
end;

procedure send_order(kind: kind_t);
begin
  undefine requests[request_count];
  requests[request_count].kind := kind;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_DEPTH-1 do
    if i + 1 < request_count then
      requests[i] := requests[i+1];
    else
      undefine requests[i];
    end;
  end;
  request_count := request_count - 1;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].valid := false;
  generation[e] := !generation[e];
end;

procedure allocate(e: entry_t; s: store_t);
begin
  undefine entries[e];
  entries[e].valid := true;
  entries[e].killed := false;
  entries[e].committed := false;
  entries[e].data_valid := false;
  entries[e].age := stores[s].age;
  entries[e].mask := stores[s].mask;
  entries[e].owner := s;
end;

-- Every age is kept relative to the oldest instruction, and every sequence
-- relative to the next one. The queue compares both modulo, so shifting them
-- all together loses no case and keeps the state count down.
procedure retire_oldest();
begin
  for e: entry_t do
    if entries[e].valid then
      entries[e].age := (entries[e].age + AGES - 1) % AGES;
    end;
  end;
  for s: store_t do
    if stores[s].phase != IDLE then
      stores[s].age := (stores[s].age + AGES - 1) % AGES;
    end;
  end;
  if flush.active then
    flush.age := (flush.age + AGES - 1) % AGES;
  end;
  if load.active then
    load.age := (load.age + AGES - 1) % AGES;
    load.oldest := (load.oldest + AGES - 1) % AGES;
  end;
  next_age := (next_age + AGES - 1) % AGES;
end;

-- Queue side order, as the design computes it
function older_in_queue(e: entry_t): boolean;
var d: age_t;
begin
  d := distance(load.age, entries[e].age);
  return entries[e].committed | (d >= 1 & d <= WINDOW - 1);
end;

function younger_in_queue(a: entry_t; b: entry_t): boolean;
var d: 0..SEQUENCES;
begin
  if entries[a].committed & entries[b].committed then
    d := (entries[a].sequence - entries[b].sequence + SEQUENCES) % SEQUENCES;
    return d >= 1 & d <= SEQUENCES / 2 - 1;
  elsif entries[b].committed then
    return true;
  elsif entries[a].committed then
    return false;
  else
    d := distance(entries[a].age, entries[b].age);
    return d >= 1 & d <= WINDOW - 1;
  end;
end;

-- Reference order, from program order and commit order
function rank(s: store_t): entry_t;
var found: entry_t;
begin
  for i: entry_t do
    if i < commit_count & commit_order[i] = s then
      found := i;
    end;
  end;
  return found;
end;

function older_in_program(s: store_t): boolean;
begin
  return stores[s].phase = COMMITTED
       | distance(stores[s].age, load.oldest) < distance(load.age, load.oldest);
end;

function younger_in_program(a: store_t; b: store_t): boolean;
begin
  if stores[a].phase = COMMITTED & stores[b].phase = COMMITTED then
    return rank(a) > rank(b);
  elsif stores[b].phase = COMMITTED then
    return true;
  elsif stores[a].phase = COMMITTED then
    return false;
  else
    return distance(stores[a].age, load.oldest) > distance(stores[b].age, load.oldest);
  end;
end;

function searchable(e: entry_t): boolean;
begin
  return entries[e].valid & !entries[e].killed & overlaps(entries[e].mask, load.mask);
end;

procedure check_load();
var
  candidate: array[entry_t] of boolean;
  expected: array[entry_t] of boolean;
  chosen: entry_t;
  chosen_valid: boolean;
  reference: entry_t;
  reference_valid: boolean;
  status: status_t;
  reference_status: status_t;
begin
  for e: entry_t do
    candidate[e] := searchable(e) & older_in_queue(e);
    expected[e] := searchable(e) & older_in_program(entries[e].owner);
  end;

  chosen_valid := false;
  reference_valid := false;
  for e: entry_t do
    if candidate[e] & forall f: entry_t do
         f = e | !candidate[f] | younger_in_queue(e, f) end then
      chosen := e;
      chosen_valid := true;
    end;
    if expected[e] & forall f: entry_t do
         f = e | !expected[f] | younger_in_program(entries[e].owner, entries[f].owner) end then
      reference := e;
      reference_valid := true;
    end;
  end;

  if !chosen_valid then
    status := NOMATCH;
  elsif !entries[chosen].data_valid then
    status := NODATA;
  elsif overlap(entries[chosen].mask, load.mask) = load.mask then
    status := FORWARD;
  else
    status := PARTIAL;
  end;

  if !reference_valid then
    reference_status := NOMATCH;
  elsif !entries[reference].data_valid then
    reference_status := NODATA;
  elsif overlap(stores[entries[reference].owner].mask, load.mask) = load.mask then
    reference_status := FORWARD;
  else
    reference_status := PARTIAL;
  end;

  cover status = PARTIAL "load answered PARTIAL";
  cover status = FORWARD & entries[chosen].committed "load forwarded a committed store";
  assert status = reference_status "load status";
  if status = FORWARD | status = PARTIAL then
    assert entries[chosen].data = entries[reference].owner "load data";
  end;
end;

startstate
begin
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    generation[e] := false;
  end;
  next_sequence := 0;
  undefine drain_queue;
  drain_count := 0;
  undefine drain_output;
  drain_output.valid := false;
  undefine pending;
  pending.valid := false;
  undefine requests;
  request_count := 0;
  undefine flush;
  flush.active := false;
  undefine load;
  load.active := false;
  for s: store_t do
    undefine stores[s];
    stores[s].phase := IDLE;
  end;
  oldest := 0;
  next_age := 0;
  undefine commit_order;
  commit_count := 0;
end;

-- Core: instructions enter and leave the reorder buffer

rule "issue other instruction"
  in_flight() < WINDOW
==>
begin
  next_age := (next_age + 1) % AGES;
end;

ruleset s: store_t; m: mask_t do
  rule "issue store"
    stores[s].phase = IDLE & in_flight() < WINDOW
  ==>
  begin
    stores[s].phase := NEW;
    stores[s].age := next_age;
    stores[s].mask := m;
    stores[s].data_sent := false;
    next_age := (next_age + 1) % AGES;
  end;
end;

rule "retire other instruction"
  in_flight() > 0
  & !(exists s: store_t do live_store(s) & stores[s].age = oldest end)
  & !(load.active & load.alive & load.age = oldest)
==>
begin
  retire_oldest();
end;

ruleset s: store_t do
  rule "send insert"
    (stores[s].phase = NEW | stores[s].phase = REFUSED) & request_count < REQUEST_DEPTH
  ==>
  var h: handle_t;
  begin
    undefine h;
    send(INSERT, s, h);
    stores[s].phase := INSERTING;
  end;

  rule "send data"
    (stores[s].phase = HELD | stores[s].phase = COMMITTED) & !stores[s].data_sent
    & request_count < REQUEST_DEPTH
  ==>
  begin
    send(DATA, s, stores[s].handle);
    stores[s].data_sent := true;
  end;

  rule "send commit"
    stores[s].phase = HELD & stores[s].age = oldest & request_count < REQUEST_DEPTH
    & drain_count + commits_requested() < DRAIN_DEPTH
  ==>
  begin
    send(COMMIT, s, stores[s].handle);
    stores[s].phase := COMMITTED;
    commit_order[commit_count] := s;
    commit_count := commit_count + 1;
    retire_oldest();
  end;

  rule "forget dead store"
    stores[s].phase = DEAD & !requested(s) & !(pending.valid & pending.store = s)
    & !(exists e: entry_t do
          entries[e].valid & !entries[e].killed & entries[e].owner = s end)
  ==>
  begin
    undefine stores[s];
    stores[s].phase := IDLE;
  end;
end;

ruleset keep: 0..WINDOW-1 do
  rule "send flush"
    keep < in_flight() & !flush.active & request_count < REQUEST_DEPTH
  ==>
  
  begin
    flush.active := true;
    flush.age := (oldest + keep + AGES - 1) % AGES;
    for s: store_t do
      flush.killed[s] := live_store(s) & distance(stores[s].age, oldest) >= keep;
      if flush.killed[s] then
        stores[s].phase := DEAD;
        undefine stores[s].handle;
        undefine stores[s].data_sent;
      end;
    end;
    if load.active & distance(load.age, oldest) >= keep then
      load.alive := false;
    end;
    next_age := (oldest + keep) % AGES;
    send_order(FLUSH);
  end;
end;

ruleset position: 0..WINDOW-1; m: mask_t do
  rule "send load"
    position < in_flight() & !load.active & request_count < REQUEST_DEPTH
    & !(exists s: store_t do
          live_store(s) & stores[s].age = (oldest + position) % AGES end)
  ==>
  
  begin
    load.active := true;
    load.alive := true;
    load.age := (oldest + position) % AGES;
    load.mask := m;
    load.oldest := oldest;
    send_order(LOAD);
  end;
end;

-- Queue: requests in transfer order

rule "apply insert"
  request_count > 0 & requests[0].kind = INSERT & !pending.valid
==>
var s: store_t; found: boolean;
begin
  s := requests[0].store;
  pop_request();
  pending.valid := true;
  pending.store := s;
  pending.flushed := false;
  found := false;
  for way: 0..WAYS-1 do
    if !found & !entries[way].valid then
      found := true;
      pending.entry := way;
      allocate(way, s);
    end;
  end;
  pending.set_full := !found;
end;

rule "insert response"
  pending.valid
==>
var s: store_t; accepted: boolean; h: handle_t;
begin
  s := pending.store;
  accepted := false;
  if pending.flushed then
    assert stores[s].phase = DEAD "insert flushed that the core kept";
  elsif pending.set_full then
    if !entries[OVERFLOW_ENTRY].valid then
      allocate(OVERFLOW_ENTRY, s);
      h.entry := OVERFLOW_ENTRY;
      accepted := true;
    end;
  else
    h.entry := pending.entry;
    accepted := true;
  end;

  cover pending.flushed "insert answered FLUSHED";
  cover !pending.flushed & !accepted "insert answered FULL";
  if stores[s].phase != DEAD then
    if accepted then
      h.generation := generation[h.entry];
      stores[s].phase := HELD;
      stores[s].handle := h;
    else
      stores[s].phase := REFUSED;
    end;
  end;
  undefine pending;
  pending.valid := false;
end;

rule "apply data write"
  request_count > 0 & requests[0].kind = DATA
==>
var s: store_t; h: handle_t;
begin
  s := requests[0].store;
  h := requests[0].handle;
  pop_request();
  if matches(h) & !entries[h.entry].data_valid then
    assert entries[h.entry].owner = s "data write to another store's entry";
    entries[h.entry].data_valid := true;
    entries[h.entry].data := s;
  else
    assert stores[s].phase = DEAD "data write of a live store dropped";
  end;
end;

rule "apply commit"
  request_count > 0 & requests[0].kind = COMMIT
==>
var s: store_t; h: handle_t;
begin
  s := requests[0].store;
  h := requests[0].handle;
  pop_request();
  assert matches(h) & !entries[h.entry].committed "commit of a free, killed or stale entry";
  assert entries[h.entry].owner = s "commit of another store's entry";
  assert drain_count < DRAIN_DEPTH "drain queue overrun";
  entries[h.entry].committed := true;
  entries[h.entry].sequence := next_sequence;
  for e: entry_t do
    if entries[e].valid & entries[e].committed then
      entries[e].sequence := (entries[e].sequence + SEQUENCES - 1) % SEQUENCES;
    end;
  end;
  drain_queue[drain_count] := h;
  drain_count := drain_count + 1;
end;

rule "apply flush"
  request_count > 0 & requests[0].kind = FLUSH
==>
var hit: boolean; d: age_t;
begin
  pop_request();
  for e: entry_t do
    if entries[e].valid & !entries[e].killed & !entries[e].committed then
      d := distance(entries[e].age, flush.age);
      hit := d >= 1 & d <= FLUSH_REACH;
      cover hit & d = FLUSH_REACH "flush kills at the far end of the window";
      assert hit = flush.killed[entries[e].owner] "flush kill differs from the core's";
      if hit then
        entries[e].killed := true;
        if e = OVERFLOW_ENTRY then
          free_entry(e);
        end;
      end;
    end;
  end;
  if pending.valid & !pending.flushed then
    d := distance(stores[pending.store].age, flush.age);
    hit := d >= 1 & d <= FLUSH_REACH;
    assert hit = flush.killed[pending.store] "flush of an insert in flight differs from the core's";
    pending.flushed := hit;
  end;
  undefine flush;
  flush.active := false;
end;

rule "apply load"
  request_count > 0 & requests[0].kind = LOAD
==>
begin
  pop_request();
  if load.alive then
    check_load();
  end;
  undefine load;
  load.active := false;
end;

rule "walk frees killed ways"
  exists way: 0..WAYS-1 do entries[way].valid & entries[way].killed end
==>
begin
  for way: 0..WAYS-1 do
    if entries[way].valid & entries[way].killed then
      free_entry(way);
    end;
  end;
end;

rule "drain read"
  drain_count > 0 & !drain_output.valid
  & (!matches(drain_queue[0]) | entries[drain_queue[0].entry].data_valid)
==>
var e: entry_t;
begin
  e := drain_queue[0].entry;
  assert matches(drain_queue[0]) & entries[e].committed "drain of a stale entry";
  drain_output.valid := true;
  drain_output.entry := e;
  drain_output.data := entries[e].data;
  drain_output.mask := entries[e].mask;
  for i: 0..DRAIN_DEPTH-2 do
    drain_queue[i] := drain_queue[i+1];
  end;
  undefine drain_queue[DRAIN_DEPTH-1];
  drain_count := drain_count - 1;
end;

rule "drain transfer"
  drain_output.valid
==>
var s: store_t;
begin
  s := entries[drain_output.entry].owner;
  assert commit_count > 0 & commit_order[0] = s "drain out of commit order";
  assert drain_output.data = s & drain_output.mask = stores[s].mask "drain data";
  for i: 0..ENTRIES-2 do
    if i + 1 < commit_count then
      commit_order[i] := commit_order[i+1];
    else
      undefine commit_order[i];
    end;
  end;
  undefine commit_order[ENTRIES-1];
  commit_count := commit_count - 1;
  undefine stores[s];
  stores[s].phase := IDLE;
  free_entry(drain_output.entry);
  undefine drain_output;
  drain_output.valid := false;
end;

-- Ownership
invariant "one entry per store"
  forall e: entry_t do forall f: entry_t do
    e = f | !entries[e].valid | !entries[f].valid | entries[e].killed | entries[f].killed
    | entries[e].owner != entries[f].owner
  end end;

invariant "a live handle names its own entry"
  forall s: store_t do
    (stores[s].phase = HELD | stores[s].phase = COMMITTED)
    -> (matches(stores[s].handle) & entries[stores[s].handle.entry].owner = s)
  end;

invariant "an entry belongs to a store in flight"
  forall e: entry_t do
    (entries[e].valid & !entries[e].killed) -> stores[entries[e].owner].phase != IDLE
  end;

-- Deadlock freedom
liveness "committed stores drain"
  commit_count = 0;
