-- model size
const
  CORES: 2;
  IDS: 2;
  LINES: 2;
  WAYS: 2;
  MSHRS: 2;
  EVICTS: 1;
  CORE_QUEUE_DEPTH: 2;
  STASH_CREDITS: 1;
  FILL_BEATS: 2;
  FABRIC_OUT_DEPTH: 3;

  -- 0 checks the protocol; 1 to 6 each break one rule to show that a check fires
  MUTANT: 0;

type
  core_t: scalarset(CORES);
  id_t: scalarset(IDS);
  line_t: scalarset(LINES);
  mshr_t: scalarset(MSHRS);
  evict_t: scalarset(EVICTS);
  way_t: scalarset(WAYS);
  age_t: 0..IDS-1;
  beat_count_t: 0..FILL_BEATS;
  queue_count_t: 0..CORE_QUEUE_DEPTH;
  queue_index_t: 0..CORE_QUEUE_DEPTH-1;
  fabric_count_t: 0..FABRIC_OUT_DEPTH;
  fabric_index_t: 0..FABRIC_OUT_DEPTH-1;
  credit_t: 0..STASH_CREDITS;
  mask_t: array [way_t] of boolean;

  owner_t: enum { OWNER_CORE, OWNER_STASH };

  -- a copy of one line's data, and whether it is the latest in the serial order
  cell_t: record
    line: line_t;
    fresh: boolean;
  end;

  way_entry_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    owner: owner_t;
    data: cell_t;
  end;

  pending_t: record
    valid: boolean;
    line: line_t;
    write: boolean;
    age: age_t;
  end;

  core_entry_t: record
    core: core_t;
    id: id_t;
    line: line_t;
    write: boolean;
  end;

  mshr_state_t: enum { MSHR_FREE, MSHR_COPY, MSHR_SEND, MSHR_FILL, MSHR_REPLAY };

  mshr_entry_t: record
    state: mshr_state_t;
    line: line_t;
    way: way_t;
    core: core_t;
    id: id_t;
    write: boolean;
    beats: beat_count_t;
  end;

  evict_state_t: enum { EVICT_FREE, EVICT_COPY, EVICT_SEND };

  evict_entry_t: record
    state: evict_state_t;
    line: line_t;
    way: way_t;
    owner: owner_t;
    data: cell_t;
  end;

  stash_state_t: enum { STASH_IDLE, STASH_QUEUED, STASH_COPY };

  stash_line_t: record
    state: stash_state_t;
    line: line_t;
    way: way_t;
    fresh: boolean;
  end;

  transfer_kind_t: enum { TRANSFER_READ, TRANSFER_WRITE_BACK };

  transfer_t: record
    kind: transfer_kind_t;
    line: line_t;
    read_id: mshr_t;
    write_back_id: evict_t;
    owner: owner_t;
    data: cell_t;
  end;

  fabric_read_t: record
    busy: boolean;
    line: line_t;
    data: cell_t;
    beats: beat_count_t;
    before_reset: boolean;
  end;

var
  way: array [way_t] of way_entry_t;
  core_mask: mask_t;
  stash_mask: mask_t;
  mshr: array [mshr_t] of mshr_entry_t;
  evict: array [evict_t] of evict_entry_t;
  stash: stash_line_t;
  core_queue: array [queue_index_t] of core_entry_t;
  core_queue_count: queue_count_t;
  fabric_out: array [fabric_index_t] of transfer_t;
  fabric_out_count: fabric_count_t;
  draining: boolean;

  pending: array [core_t] of array [id_t] of pending_t;
  dma_credits: credit_t;
  credits_owed: credit_t;

  memory: array [line_t] of cell_t;
  fabric_read: array [mshr_t] of fabric_read_t;

  resets_left: 0..1;

-- lookups

function resident(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l endexists;
end;

function line_blocked(l: line_t): boolean;
begin
  if MUTANT != 5 then
    if exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].line = l endexists then
      return true;
    endif;
  endif;
  if MUTANT != 1 then
    if exists x: evict_t do evict[x].state != EVICT_FREE & evict[x].line = l endexists then
      return true;
    endif;
  endif;
  return stash.state = STASH_COPY & stash.line = l;
end;

function reserved(w: way_t): boolean;
begin
  if MUTANT = 4 then
    return false;
  endif;
  if exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].way = w endexists then
    return true;
  endif;
  if exists x: evict_t do evict[x].state = EVICT_COPY & evict[x].way = w endexists then
    return true;
  endif;
  return stash.state = STASH_COPY & stash.way = w;
end;

function victim_dirty(w: way_t): boolean;
begin
  return way[w].valid & way[w].dirty;
end;

function has_data(w: way_t): boolean;
begin
  return !isundefined(way[w].data.fresh);
end;

-- serial order

procedure make_stale(l: line_t);
begin
  for w: way_t do
    if has_data(w) then
      if way[w].data.line = l then
        way[w].data.fresh := false;
      endif;
    endif;
  endfor;
  for x: evict_t do
    if evict[x].state = EVICT_SEND then
      if evict[x].data.line = l then
        evict[x].data.fresh := false;
      endif;
    endif;
  endfor;
  for i: fabric_index_t do
    if i < fabric_out_count then
      if fabric_out[i].kind = TRANSFER_WRITE_BACK then
        if fabric_out[i].data.line = l then
          fabric_out[i].data.fresh := false;
        endif;
      endif;
    endif;
  endfor;
  for e: mshr_t do
    if fabric_read[e].busy then
      if fabric_read[e].data.line = l then
        fabric_read[e].data.fresh := false;
      endif;
    endif;
  endfor;
  memory[l].fresh := false;
end;

-- responses

procedure respond(c: core_t; i: id_t; l: line_t; write: boolean; data: cell_t);
begin
  assert pending[c][i].valid "response for an id with no request";
  assert pending[c][i].line = l & pending[c][i].write = write "response for another request";
  for j: id_t do
    if j != i & pending[c][j].valid then
      if pending[c][j].line = l & pending[c][j].age < pending[c][i].age then
        error "request performed ahead of an older request of the same core to the same line";
      endif;
    endif;
  endfor;
  if !write then
    assert !isundefined(data.fresh) "read returned a beat that was never written";
    assert data.line = l "read returned another line";
    assert data.fresh "read returned stale data";
  endif;
  for j: id_t do
    if pending[c][j].valid & pending[c][j].age > pending[c][i].age then
      pending[c][j].age := pending[c][j].age - 1;
    endif;
  endfor;
  undefine pending[c][i];
  pending[c][i].valid := false;
end;

procedure perform_core(c: core_t; i: id_t; l: line_t; write: boolean; w: way_t);
begin
  if write then
    make_stale(l);
    way[w].data.line := l;
    way[w].data.fresh := true;
    way[w].dirty := true;
    respond(c, i, l, write, way[w].data);
  else
    respond(c, i, l, write, way[w].data);
  endif;
end;

-- queues

procedure pop_core_queue();
begin
  for i: queue_index_t do
    if i + 1 < core_queue_count then
      core_queue[i] := core_queue[i + 1];
    endif;
  endfor;
  core_queue_count := core_queue_count - 1;
  undefine core_queue[core_queue_count];
end;

procedure push_fabric_out(t: transfer_t);
begin
  assert fabric_out_count < FABRIC_OUT_DEPTH "fabric request overflow";
  fabric_out[fabric_out_count] := t;
  fabric_out_count := fabric_out_count + 1;
end;

procedure pop_fabric_out();
begin
  for i: fabric_index_t do
    if i + 1 < fabric_out_count then
      fabric_out[i] := fabric_out[i + 1];
    endif;
  endfor;
  fabric_out_count := fabric_out_count - 1;
  undefine fabric_out[fabric_out_count];
end;

procedure start_eviction(x: evict_t; w: way_t);
begin
  evict[x].state := EVICT_COPY;
  evict[x].line := way[w].line;
  evict[x].way := w;
  evict[x].owner := way[w].owner;
  undefine evict[x].data;
end;

procedure write_stash_line(w: way_t; l: line_t; fresh: boolean);
begin
  way[w].data.line := l;
  way[w].data.fresh := fresh;
  credits_owed := credits_owed + 1;
end;

procedure clear_bank();
begin
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
  endfor;
  for e: mshr_t do
    undefine mshr[e];
    mshr[e].state := MSHR_FREE;
  endfor;
  for x: evict_t do
    undefine evict[x];
    evict[x].state := EVICT_FREE;
  endfor;
  undefine stash;
  stash.state := STASH_IDLE;
  undefine core_queue;
  core_queue_count := 0;
  undefine fabric_out;
  fabric_out_count := 0;
end;

-- start: after initialization, with any pair of way masks

ruleset core_bits: 1..3; stash_bits: 1..3 do
  startstate "initialized"
  var position: 0..WAYS;
  begin
    clear_bank();
    position := 0;
    for w: way_t do
      core_mask[w] := ((core_bits >> position) & 1) = 1;
      stash_mask[w] := ((stash_bits >> position) & 1) = 1;
      position := position + 1;
    endfor;
    draining := false;
    for c: core_t do
      for i: id_t do
        undefine pending[c][i];
        pending[c][i].valid := false;
      endfor;
    endfor;
    dma_credits := STASH_CREDITS;
    credits_owed := 0;
    for l: line_t do
      memory[l].line := l;
      memory[l].fresh := true;
    endfor;
    for e: mshr_t do
      undefine fabric_read[e];
      fabric_read[e].busy := false;
    endfor;
    resets_left := 1;
  end;
end;

-- requesters

ruleset c: core_t; i: id_t; l: line_t; write: boolean do
  rule "core sends a request"
    !draining & !pending[c][i].valid & core_queue_count < CORE_QUEUE_DEPTH
  ==>
  var older: age_t;
  begin
    older := 0;
    for j: id_t do
      if pending[c][j].valid then
        older := older + 1;
      endif;
    endfor;
    pending[c][i].valid := true;
    pending[c][i].line := l;
    pending[c][i].write := write;
    pending[c][i].age := older;
    core_queue[core_queue_count].core := c;
    core_queue[core_queue_count].id := i;
    core_queue[core_queue_count].line := l;
    core_queue[core_queue_count].write := write;
    core_queue_count := core_queue_count + 1;
  end;
end;

ruleset l: line_t do
  rule "dma sends a stash line"
    !draining & dma_credits > 0 & stash.state = STASH_IDLE
  ==>
  begin
    dma_credits := dma_credits - 1;
    stash.state := STASH_QUEUED;
    stash.line := l;
  end;
end;

rule "dma takes a credit"
  credits_owed > 0
==>
begin
  assert dma_credits < STASH_CREDITS "credit returned for a line that was never sent";
  credits_owed := credits_owed - 1;
  dma_credits := dma_credits + 1;
end;

-- core lookups

ruleset w: way_t do
  rule "core lookup hits"
    core_queue_count > 0
    & way[w].valid & way[w].line = core_queue[0].line
    & !line_blocked(core_queue[0].line)
  ==>
  var head: core_entry_t;
  begin
    head := core_queue[0];
    pop_core_queue();
    perform_core(head.core, head.id, head.line, head.write, w);
  end;
end;

ruleset w: way_t; e: mshr_t do
  rule "core lookup misses, clean victim"
    core_queue_count > 0
    & !resident(core_queue[0].line) & !line_blocked(core_queue[0].line)
    & mshr[e].state = MSHR_FREE
    & core_mask[w] & !reserved(w) & !victim_dirty(w)
  ==>
  var head: core_entry_t;
  begin
    head := core_queue[0];
    pop_core_queue();
    mshr[e].state := MSHR_SEND;
    mshr[e].line := head.line;
    mshr[e].way := w;
    mshr[e].core := head.core;
    mshr[e].id := head.id;
    mshr[e].write := head.write;
    mshr[e].beats := 0;
    way[w].valid := true;
    way[w].line := head.line;
    way[w].dirty := false;
    way[w].owner := OWNER_CORE;
  end;
end;

ruleset w: way_t; e: mshr_t; x: evict_t do
  rule "core lookup misses, dirty victim"
    core_queue_count > 0
    & !resident(core_queue[0].line) & !line_blocked(core_queue[0].line)
    & mshr[e].state = MSHR_FREE & evict[x].state = EVICT_FREE
    & core_mask[w] & !reserved(w) & victim_dirty(w)
  ==>
  var head: core_entry_t;
  begin
    head := core_queue[0];
    pop_core_queue();
    start_eviction(x, w);
    if MUTANT = 3 then
      mshr[e].state := MSHR_SEND;
    else
      mshr[e].state := MSHR_COPY;
    endif;
    mshr[e].line := head.line;
    mshr[e].way := w;
    mshr[e].core := head.core;
    mshr[e].id := head.id;
    mshr[e].write := head.write;
    mshr[e].beats := 0;
    way[w].valid := true;
    way[w].line := head.line;
    way[w].dirty := false;
    way[w].owner := OWNER_CORE;
  end;
end;

-- stash lookups

ruleset w: way_t do
  rule "stash lookup hits"
    stash.state = STASH_QUEUED
    & way[w].valid & way[w].line = stash.line
    & !line_blocked(stash.line)
  ==>
  begin
    make_stale(stash.line);
    if !way[w].dirty then
      way[w].dirty := true;
      way[w].owner := OWNER_STASH;
    endif;
    write_stash_line(w, stash.line, true);
    undefine stash;
    stash.state := STASH_IDLE;
  end;
end;

ruleset w: way_t do
  rule "stash lookup misses, clean victim"
    stash.state = STASH_QUEUED
    & !resident(stash.line) & !line_blocked(stash.line)
    & stash_mask[w] & !reserved(w) & !victim_dirty(w)
  ==>
  begin
    make_stale(stash.line);
    way[w].valid := true;
    way[w].line := stash.line;
    way[w].dirty := true;
    way[w].owner := OWNER_STASH;
    write_stash_line(w, stash.line, true);
    undefine stash;
    stash.state := STASH_IDLE;
  end;
end;

ruleset w: way_t; x: evict_t do
  rule "stash lookup misses, dirty victim"
    stash.state = STASH_QUEUED
    & !resident(stash.line) & !line_blocked(stash.line)
    & evict[x].state = EVICT_FREE
    & stash_mask[w] & !reserved(w) & victim_dirty(w)
  ==>
  begin
    start_eviction(x, w);
    make_stale(stash.line);
    way[w].valid := true;
    way[w].line := stash.line;
    way[w].dirty := true;
    way[w].owner := OWNER_STASH;
    stash.state := STASH_COPY;
    stash.way := w;
    stash.fresh := true;
  end;
end;

rule "stash line written after its copy-out"
  stash.state = STASH_COPY
  & !exists x: evict_t do evict[x].state = EVICT_COPY & evict[x].way = stash.way endexists
==>
begin
  write_stash_line(stash.way, stash.line, stash.fresh);
  undefine stash;
  stash.state := STASH_IDLE;
end;

-- eviction buffer

ruleset x: evict_t do
  rule "eviction copy-out"
    evict[x].state = EVICT_COPY
  ==>
  var t: transfer_t;
  begin
    assert has_data(evict[x].way) "copy-out of a way with no data";
    assert way[evict[x].way].data.line = evict[x].line "copy-out reads another line";
    evict[x].data := way[evict[x].way].data;
    evict[x].state := EVICT_SEND;
    for e: mshr_t do
      if mshr[e].state = MSHR_COPY & mshr[e].way = evict[x].way then
        mshr[e].state := MSHR_SEND;
      endif;
    endfor;
    undefine t;
    t.kind := TRANSFER_WRITE_BACK;
    t.line := evict[x].line;
    t.write_back_id := x;
    t.owner := evict[x].owner;
    t.data := evict[x].data;
    push_fabric_out(t);
  end;
end;

-- miss-status entries

ruleset e: mshr_t do
  rule "miss sends its read"
    mshr[e].state = MSHR_SEND
  ==>
  var t: transfer_t;
  begin
    undefine t;
    t.kind := TRANSFER_READ;
    t.line := mshr[e].line;
    t.read_id := e;
    push_fabric_out(t);
    mshr[e].state := MSHR_FILL;
  end;
end;

ruleset e: mshr_t do
  rule "miss replays"
    mshr[e].state = MSHR_REPLAY
  ==>
  var w: way_t;
  begin
    w := mshr[e].way;
    assert way[w].valid & way[w].line = mshr[e].line "replay misses";
    perform_core(mshr[e].core, mshr[e].id, mshr[e].line, mshr[e].write, w);
    undefine mshr[e];
    mshr[e].state := MSHR_FREE;
  end;
end;

-- fabric

rule "fabric accepts a transfer"
  fabric_out_count > 0
  & (MUTANT != 6 | !exists e: mshr_t do fabric_read[e].busy endexists)
==>
var t: transfer_t;
begin
  t := fabric_out[0];
  pop_fabric_out();
  if t.kind = TRANSFER_READ then
    assert !fabric_read[t.read_id].busy "read id already outstanding at the fabric";
    fabric_read[t.read_id].busy := true;
    fabric_read[t.read_id].line := t.line;
    fabric_read[t.read_id].data := memory[t.line];
    fabric_read[t.read_id].beats := 0;
    fabric_read[t.read_id].before_reset := false;
  else
    assert evict[t.write_back_id].state = EVICT_SEND "write-back from an idle eviction entry";
    assert t.data.line = t.line "write-back carries another line";
    assert t.owner = evict[t.write_back_id].owner "write-back carries the wrong owner";
    memory[t.line] := t.data;
    undefine evict[t.write_back_id];
    evict[t.write_back_id].state := EVICT_FREE;
  endif;
end;

ruleset e: mshr_t do
  rule "fabric sends a fill beat"
    fabric_read[e].busy
    & (MUTANT != 6 | fabric_out_count = 0)
  ==>
  begin
    fabric_read[e].beats := fabric_read[e].beats + 1;
    if !draining then
      assert mshr[e].state = MSHR_FILL "fill for a miss-status entry that expects none";
      assert fabric_read[e].line = mshr[e].line "fill answers another line";
      mshr[e].beats := mshr[e].beats + 1;
      if mshr[e].beats = FILL_BEATS then
        way[mshr[e].way].data := fabric_read[e].data;
        mshr[e].state := MSHR_REPLAY;
      endif;
    endif;
    if fabric_read[e].beats = FILL_BEATS then
      undefine fabric_read[e];
      fabric_read[e].busy := false;
    endif;
  end;
end;

-- reset and drain

rule "clock reset"
  resets_left > 0
==>
begin
  clear_bank();
  for c: core_t do
    for i: id_t do
      undefine pending[c][i];
      pending[c][i].valid := false;
    endfor;
  endfor;
  dma_credits := 0;
  credits_owed := 0;
  for e: mshr_t do
    if fabric_read[e].busy then
      fabric_read[e].before_reset := true;
    endif;
  endfor;
  for l: line_t do
    memory[l].fresh := true;
  endfor;
  draining := true;
  resets_left := 0;
end;

rule "drain window ends"
  draining
  & (MUTANT = 2 | !exists e: mshr_t do fabric_read[e].busy & fabric_read[e].before_reset endexists)
==>
begin
  draining := false;
  credits_owed := STASH_CREDITS;
end;

-- properties

invariant "a line is held in one way at most"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].line != way[w].line
  endforall endforall;

invariant "a filled line holds its latest data"
  forall w: way_t do
    (way[w].valid
     & !exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].way = w endexists
     & !(stash.state = STASH_COPY & stash.way = w))
    -> (has_data(w) & way[w].data.line = way[w].line & way[w].data.fresh)
  endforall;

invariant "a clean line matches the fabric"
  forall w: way_t do
    (way[w].valid & !way[w].dirty
     & !exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].way = w endexists)
    -> memory[way[w].line].fresh
  endforall;

invariant "a line held nowhere else is in the fabric"
  forall l: line_t do
    (!resident(l)
     & !exists x: evict_t do evict[x].state != EVICT_FREE & evict[x].line = l endexists)
    -> memory[l].fresh
  endforall;

invariant "an eviction entry holds its line's latest data"
  forall x: evict_t do
    evict[x].state = EVICT_SEND -> (evict[x].data.line = evict[x].line & evict[x].data.fresh)
  endforall;

liveness "every request is answered"
  !draining & stash.state = STASH_IDLE & credits_owed = 0
  & forall c: core_t do forall i: id_t do !pending[c][i].valid endforall endforall;
