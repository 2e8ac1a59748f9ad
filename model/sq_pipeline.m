-- Tobol-SQ bank pipeline, one rule per core clock cycle

const
  STORES: 2;
  SETS: 2;
  ENTRIES: 3;
  OVERFLOW_ENTRY: 2;
  DRAIN_DEPTH: 2;
  OVERFLOW_SEARCH: 2;
  FLUSH_FIRST: 2;
  GATE_COLLIDING_READ: true;

type
  store_t: 0..STORES-1;
  set_t: 0..SETS-1;
  entry_t: 0..ENTRIES-1;
  word_t: 0..SETS-1;

  handle_t: record
    entry: entry_t;
    generation: boolean;
  end;

  entry_state_t: record
    valid: boolean;
    killed: boolean;
    committed: boolean;
    data_valid: boolean;
    owner: store_t;
    data: store_t;
  end;

  insert_t: record
    valid: boolean;
    store: store_t;
    full: boolean;
    allocated: boolean;
    entry: entry_t;
    flushed: boolean;
    expect_flushed: boolean;
  end;

  data_write_t: record
    valid: boolean;
    store: store_t;
    handle: handle_t;
  end;

  commit_t: record
    valid: boolean;
    store: store_t;
    handle: handle_t;
  end;

  load_t: record
    valid: boolean;
    overflow_hit: boolean;
    overflow_owner: store_t;
    overflow_committed: boolean;
    overflow_data_valid: boolean;
    word: word_t;
    reads: boolean;
    data_valid: boolean;
  end;

  drain_t: record
    valid: boolean;
    handle: handle_t;
    store: store_t;
    data: store_t;
  end;

  free_t: record
    valid: boolean;
    entry: entry_t;
  end;

  phase_t: enum { IDLE, INSERTING, HELD, COMMITTED, DRAINING, DEAD };

  store_state_t: record
    phase: phase_t;
    set: set_t;
    handle: handle_t;
    data_sent: boolean;
  end;

var
  -- bank and overflow state
  entries: array[entry_t] of entry_state_t;
  generation: array[entry_t] of boolean;
  filter: array[set_t] of 0..1;
  macro: array[word_t] of store_t;
  walk_active: boolean;
  walk_set: set_t;

  -- pipelines: index k holds what works in cycle t+1+k after a transfer in t,
  -- so 0 is Q1, 2 is Q3 (state change), 3 is Q4 (macro) and 4 is t+5
  inserts: array[0..4] of insert_t;
  data_writes: array[0..3] of data_write_t;
  data_lost: boolean;
  commits: array[0..2] of commit_t;
  flushes: array[0..2] of boolean;
  frees: array[0..2] of free_t;
  loads: array[0..3] of load_t;

  -- drain: queue, one return slot read through Q1 to Q4, output register
  drain_queue: array[0..DRAIN_DEPTH-1] of handle_t;
  drain_count: 0..DRAIN_DEPTH;
  drain_reads: array[0..3] of drain_t;
  drain_output: drain_t;

  -- core
  stores: array[store_t] of store_state_t;
  newest: store_t;
  commit_order: array[0..STORES-1] of store_t;
  commit_count: 0..STORES;

function matches(h: handle_t): boolean;
begin
  return entries[h.entry].valid & !entries[h.entry].killed
       & generation[h.entry] = h.generation;
end;

function live(s: store_t): boolean;
begin
  return stores[s].phase = INSERTING | stores[s].phase = HELD;
end;

-- Of two stores that a load can see, whether a is the one it must take
function younger(a: store_t; b: store_t; a_committed: boolean; b_committed: boolean): boolean;
begin
  if a_committed & b_committed then
    return commit_order[0] = b;
  elsif b_committed then
    return true;
  elsif a_committed then
    return false;
  else
    return a = newest;
  end;
end;

-- Set 0 holds the loads' address, set 1 another one
function searchable(e: entry_t): boolean;
begin
  return entries[e].valid & !entries[e].killed & stores[entries[e].owner].set = 0;
end;

procedure sample_overflow(var l: load_t);
begin
  undefine l.overflow_owner;
  undefine l.overflow_committed;
  undefine l.overflow_data_valid;
  l.overflow_hit := searchable(OVERFLOW_ENTRY);
  if l.overflow_hit then
    l.overflow_owner := entries[OVERFLOW_ENTRY].owner;
    l.overflow_committed := entries[OVERFLOW_ENTRY].committed;
    l.overflow_data_valid := entries[OVERFLOW_ENTRY].data_valid;
  end;
end;

-- Q3 of a load: bank set and filter now, overflow as sampled, merged, and
-- checked against both taken at this one instant
procedure search(var l: load_t);
var
  bank_hit: boolean;
  merged_hit: boolean;
  merged_owner: store_t;
  merged_data_valid: boolean;
  instant_hit: boolean;
  instant_owner: store_t;
  instant_data_valid: boolean;
begin
  bank_hit := filter[0] > 0 & searchable(0);
  merged_hit := bank_hit | l.overflow_hit;
  if bank_hit & (!l.overflow_hit
       | younger(entries[0].owner, l.overflow_owner, entries[0].committed, l.overflow_committed)) then
    merged_owner := entries[0].owner;
    merged_data_valid := entries[0].data_valid;
  elsif l.overflow_hit then
    merged_owner := l.overflow_owner;
    merged_data_valid := l.overflow_data_valid;
  end;

  instant_hit := searchable(0) | searchable(OVERFLOW_ENTRY);
  if searchable(0) & (!searchable(OVERFLOW_ENTRY)
       | younger(entries[0].owner, entries[OVERFLOW_ENTRY].owner,
                 entries[0].committed, entries[OVERFLOW_ENTRY].committed)) then
    instant_owner := entries[0].owner;
    instant_data_valid := entries[0].data_valid;
  elsif searchable(OVERFLOW_ENTRY) then
    instant_owner := entries[OVERFLOW_ENTRY].owner;
    instant_data_valid := entries[OVERFLOW_ENTRY].data_valid;
  end;

  assert merged_hit = instant_hit "load hit differs from one instant";
  if merged_hit then
    assert merged_owner = instant_owner & merged_data_valid = instant_data_valid
      "load store differs from one instant";
  end;

  -- the macro is read for a bank hit, data or not, for the address compare
  l.reads := bank_hit;
  undefine l.overflow_hit;
  undefine l.overflow_owner;
  undefine l.overflow_committed;
  undefine l.overflow_data_valid;
  if bank_hit then
    l.word := 0;
    l.data_valid := entries[0].data_valid;
  end;
end;

startstate
begin
  for e: entry_t do
    undefine entries[e];
    entries[e].valid := false;
    generation[e] := false;
  end;
  for s: set_t do
    filter[s] := 0;
  end;
  undefine macro;
  walk_active := false;
  undefine walk_set;
  for i: 0..4 do undefine inserts[i]; inserts[i].valid := false; end;
  for i: 0..3 do undefine data_writes[i]; data_writes[i].valid := false; end;
  data_lost := false;
  for i: 0..2 do
    undefine commits[i]; commits[i].valid := false;
    flushes[i] := false;
    undefine frees[i]; frees[i].valid := false;
  end;
  for i: 0..3 do undefine loads[i]; loads[i].valid := false; end;
  undefine drain_queue;
  drain_count := 0;
  for i: 0..3 do undefine drain_reads[i]; drain_reads[i].valid := false; end;
  undefine drain_output;
  drain_output.valid := false;
  for s: store_t do
    undefine stores[s];
    stores[s].phase := IDLE;
  end;
  undefine newest;
  undefine commit_order;
  commit_count := 0;
end;

-- insert: 0 none, 1 to set 0, 2 to set 1; data: 0 none, else store + 1;
-- west: 0 none, STORES + 1 flush, else commit of store + 1
ruleset insert: 0..2; data: 0..STORES; west: 0..STORES+1; load: boolean do
alias commit: (west <= STORES ? west : 0); flush: west = STORES + 1 do
rule "cycle"
  (insert = 0 | (!data_lost & exists s: store_t do stores[s].phase = IDLE end))
  & (!load | !(exists i: 0..3 do loads[i].valid end))
  & (data = 0 | ((stores[data-1].phase = HELD | stores[data-1].phase = COMMITTED)
                 & !stores[data-1].data_sent
                 & !(exists i: 0..3 do data_writes[i].valid end)))
  & (!flush | !(flushes[0] | flushes[1]))
  & (commit = 0 | (stores[commit-1].phase = HELD & drain_count < DRAIN_DEPTH
                   & !(exists s: store_t do s != commit-1 & live(s) & newest = commit-1 end)))
  & (!flush | exists s: store_t do live(s) end)
==>
var
  new_store: store_t;
  found: boolean;
  write_valid: boolean;
  write_word: word_t;
  insert_valid: boolean;
  insert_word: word_t;
  read: drain_t;
  e: entry_t;
  next_entries: array[entry_t] of entry_state_t;
  next_generation: array[entry_t] of boolean;
  next_filter: array[set_t] of 0..1;
  replay: boolean;
  lost: boolean;
begin
  -- Q4: macro ports on the edge that ends this cycle
  write_valid := data_writes[3].valid & data_writes[3].handle.entry != OVERFLOW_ENTRY;
  if write_valid then
    write_word := data_writes[3].handle.entry;
  end;
  insert_valid := inserts[3].valid & inserts[3].allocated;
  if insert_valid then
    insert_word := inserts[3].entry;
  end;
  if GATE_COLLIDING_READ & loads[3].valid & loads[3].reads & write_valid
     & write_word = loads[3].word then
    assert !loads[3].data_valid "gated read of a load that saw data";
    loads[3].reads := false;
  end;
  if loads[3].valid & loads[3].reads then
    assert !(write_valid & write_word = loads[3].word) "load reads the word being written";
    assert !(insert_valid & insert_word = loads[3].word) "load reads the word being inserted";
  end;
  read := drain_reads[3];
  if read.valid & read.handle.entry != OVERFLOW_ENTRY then
    assert !(write_valid & write_word = read.handle.entry) "drain reads the word being written";
    assert !(insert_valid & insert_word = read.handle.entry) "drain reads the word being inserted";
    read.data := macro[read.handle.entry];
  end;
  if write_valid then
    macro[write_word] := data_writes[3].store;
  end;

  -- drain output register
  undefine frees[0];
  frees[0].valid := false;
  if drain_output.valid then
    assert commit_count > 0 & commit_order[0] = drain_output.store "drain out of commit order";
    assert drain_output.data = drain_output.store "drain data";
    for i: 0..STORES-2 do
      if i + 1 < commit_count then
        commit_order[i] := commit_order[i+1];
      else
        undefine commit_order[i];
      end;
    end;
    undefine commit_order[STORES-1];
    commit_count := commit_count - 1;
    stores[drain_output.store].phase := DRAINING;
    frees[0].valid := true;
    frees[0].entry := drain_output.handle.entry;
    undefine drain_output;
    drain_output.valid := false;
  end;
  if read.valid then
    drain_output := read;
  end;

  -- Q3: every change is computed from this cycle's state and applied at the end
  if loads[OVERFLOW_SEARCH].valid then
    sample_overflow(loads[OVERFLOW_SEARCH]);
  end;
  if loads[2].valid then
    search(loads[2]);
  end;

  next_entries := entries;
  next_generation := generation;
  next_filter := filter;

  replay := false;
  if drain_reads[2].valid then
    e := drain_reads[2].handle.entry;
    assert matches(drain_reads[2].handle) & entries[e].committed "drain of a stale entry";
    if !entries[e].data_valid then
      replay := true;
    elsif e = OVERFLOW_ENTRY then
      drain_reads[2].data := entries[e].data;
    end;
  end;

  if data_writes[2].valid then
    e := data_writes[2].handle.entry;
    if matches(data_writes[2].handle) & !entries[e].data_valid then
      assert entries[e].owner = data_writes[2].store "data write to a re-allocated entry";
      next_entries[e].data_valid := true;
      next_entries[e].data := data_writes[2].store;
    else
      assert stores[data_writes[2].store].phase = DEAD "data write of a live store dropped";
      undefine data_writes[2];
      data_writes[2].valid := false;
    end;
  end;

  if commits[2].valid then
    e := commits[2].handle.entry;
    assert matches(commits[2].handle) & !entries[e].committed "commit of a free, killed or stale entry";
    next_entries[e].committed := true;
  end;

  if frees[2].valid then
    e := frees[2].entry;
    assert entries[e].valid & entries[e].committed "free of an entry that is not committed";
    stores[entries[e].owner].phase := IDLE;
    undefine next_entries[e];
    next_entries[e].valid := false;
    next_generation[e] := !generation[e];
    if e != OVERFLOW_ENTRY then
      next_filter[e] := filter[e] - 1;
    end;
  end;

  if walk_active then
    if entries[walk_set].valid & entries[walk_set].killed then
      undefine next_entries[walk_set];
      next_entries[walk_set].valid := false;
      next_generation[walk_set] := !generation[walk_set];
      next_filter[walk_set] := filter[walk_set] - 1;
    end;
    if walk_set = SETS - 1 then
      walk_active := false;
      undefine walk_set;
    else
      walk_set := walk_set + 1;
    end;
  end;

  if inserts[2].valid then
    e := stores[inserts[2].store].set;
    inserts[2].full := entries[e].valid;
    inserts[2].allocated := !entries[e].valid & !flushes[2];
    if inserts[2].allocated then
      inserts[2].entry := e;
      undefine next_entries[e];
      next_entries[e].valid := true;
      next_entries[e].killed := false;
      next_entries[e].committed := false;
      next_entries[e].data_valid := false;
      next_entries[e].owner := inserts[2].store;
      next_filter[e] := filter[e] + 1;
    end;
  end;

  -- flush: kill in Q3, and drop the inserts in Q3, return and overflow write
  if flushes[2] then
    for f: entry_t do
      if entries[f].valid & !entries[f].killed & !entries[f].committed
         & !(commits[2].valid & commits[2].handle.entry = f) then
        assert stores[entries[f].owner].phase = DEAD "flush kills a store the core kept";
        next_entries[f].killed := true;
        if f = OVERFLOW_ENTRY then
          undefine next_entries[f];
          next_entries[f].valid := false;
          next_generation[f] := !generation[f];
        end;
      end;
    end;
    for i: FLUSH_FIRST..4 do
      if inserts[i].valid then
        inserts[i].flushed := true;
      end;
    end;
    walk_active := true;
    walk_set := 0;
  end;

  -- t+5: overflow write and insert response
  if inserts[4].valid then
    new_store := inserts[4].store;
    assert inserts[4].flushed = inserts[4].expect_flushed "insert response against the flush rule";
    if inserts[4].flushed then
      if stores[new_store].phase = INSERTING then
        stores[new_store].phase := IDLE;
      end;
    elsif inserts[4].full then
      if !entries[OVERFLOW_ENTRY].valid then
        undefine next_entries[OVERFLOW_ENTRY];
        next_entries[OVERFLOW_ENTRY].valid := true;
        next_entries[OVERFLOW_ENTRY].killed := false;
        next_entries[OVERFLOW_ENTRY].committed := false;
        next_entries[OVERFLOW_ENTRY].data_valid := false;
        next_entries[OVERFLOW_ENTRY].owner := new_store;
        if stores[new_store].phase = INSERTING then
          stores[new_store].phase := HELD;
          stores[new_store].handle.entry := OVERFLOW_ENTRY;
          stores[new_store].handle.generation := generation[OVERFLOW_ENTRY];
        end;
      elsif stores[new_store].phase = INSERTING then
        stores[new_store].phase := IDLE;
      end;
    elsif stores[new_store].phase = INSERTING then
      stores[new_store].phase := HELD;
      stores[new_store].handle.entry := inserts[4].entry;
      stores[new_store].handle.generation := generation[inserts[4].entry];
    end;
  end;

  entries := next_entries;
  generation := next_generation;
  filter := next_filter;

  -- Q1: the insert takes the write port, the data write waits
  lost := data_writes[0].valid & inserts[0].valid & data_writes[0].handle.entry != OVERFLOW_ENTRY;
  data_lost := lost;

  -- registers move on
  for i := 4 to 1 by -1 do
    inserts[i] := inserts[i-1];
  end;
  data_writes[3] := data_writes[2];
  data_writes[2] := data_writes[1];
  if lost then
    undefine data_writes[1];
    data_writes[1].valid := false;
  else
    data_writes[1] := data_writes[0];
    undefine data_writes[0];
    data_writes[0].valid := false;
  end;
  for i := 2 to 1 by -1 do
    commits[i] := commits[i-1];
    flushes[i] := flushes[i-1];
    frees[i] := frees[i-1];
  end;
  for i := 3 to 1 by -1 do
    loads[i] := loads[i-1];
  end;

  -- drain: a replay goes round again from Q1, else the next handle issues
  read := drain_reads[2];
  drain_reads[3] := drain_reads[2];
  drain_reads[2] := drain_reads[1];
  drain_reads[1] := drain_reads[0];
  undefine drain_reads[0];
  drain_reads[0].valid := false;
  if replay then
    undefine drain_reads[3];
    drain_reads[3].valid := false;
    drain_reads[0] := read;
  elsif drain_count > 0 & !drain_output.valid
     & !(exists i: 0..3 do drain_reads[i].valid end) then
    drain_reads[0].valid := true;
    drain_reads[0].handle := drain_queue[0];
    drain_reads[0].store := commit_order[0];
    for i: 0..DRAIN_DEPTH-2 do
      if i + 1 < drain_count then
        drain_queue[i] := drain_queue[i+1];
      else
        undefine drain_queue[i];
      end;
    end;
    undefine drain_queue[DRAIN_DEPTH-1];
    drain_count := drain_count - 1;
  end;

  -- transfers of this cycle
  undefine commits[0];
  commits[0].valid := false;
  if commit > 0 then
    commits[0].valid := true;
    commits[0].store := commit - 1;
    commits[0].handle := stores[commit-1].handle;
    stores[commit-1].phase := COMMITTED;
    commit_order[commit_count] := commit - 1;
    commit_count := commit_count + 1;
    drain_queue[drain_count] := stores[commit-1].handle;
    drain_count := drain_count + 1;
  end;

  flushes[0] := flush;
  if flush then
    for s: store_t do
      if live(s) then
        stores[s].phase := DEAD;
      end;
    end;
    for i: 1..2 do
      if inserts[i].valid then
        inserts[i].expect_flushed := true;
      end;
    end;
  end;

  undefine inserts[0];
  inserts[0].valid := false;
  if insert > 0 then
    found := false;
    for s: store_t do
      if !found & stores[s].phase = IDLE then
        found := true;
        new_store := s;
      end;
    end;
    undefine stores[new_store];
    stores[new_store].phase := INSERTING;
    stores[new_store].set := insert - 1;
    stores[new_store].data_sent := false;
    newest := new_store;
    inserts[0].valid := true;
    inserts[0].store := new_store;
    inserts[0].flushed := false;
    inserts[0].expect_flushed := flush;
  end;

  if data > 0 then
    data_writes[0].valid := true;
    data_writes[0].store := data - 1;
    data_writes[0].handle := stores[data-1].handle;
    stores[data-1].data_sent := true;
  end;

  undefine loads[0];
  loads[0].valid := false;
  if load then
    loads[0].valid := true;
  end;

  -- a killed store is forgotten once nothing of it is left
  for s: store_t do
    if stores[s].phase = DEAD
       & !(exists i: 0..4 do inserts[i].valid & inserts[i].store = s end)
       & !(exists i: 0..3 do data_writes[i].valid & data_writes[i].store = s end)
       & !(exists f: entry_t do entries[f].valid & entries[f].owner = s end) then
      undefine stores[s];
      stores[s].phase := IDLE;
    end;
  end;
end;
end;
end;

invariant "filter never below the valid entries"
  forall s: set_t do filter[s] >= (entries[s].valid ? 1 : 0) end;

invariant "one entry per store"
  forall e: entry_t do forall f: entry_t do
    e = f | !entries[e].valid | !entries[f].valid | entries[e].killed | entries[f].killed
    | entries[e].owner != entries[f].owner
  end end;
