-- model size
const
  LINES: 2;
  WAYS: 2;
  BEATS: 2;
  MSHRS: 2;
  EVICTS: 1;
  CORE_QUEUE_DEPTH: 2;
  STASH_QUEUE_DEPTH: 2;
  FILL_QUEUE_DEPTH: 2;
  RESPONSE_QUEUE_DEPTH: 4;
  STASH_CREDITS: 1;
  CORE_INPUTS: 8;
  CORE_REQUESTS: 3;
  STASH_LINES: 1;

  -- way masks as bit patterns, and the stash insertion rank of the set
  CORE_MASK: 1;
  STASH_MASK: 1;
  INSERT_RANK: 1;
  PROVE_LIVENESS: true;

  -- 0 checks the pipeline; 1 to 6 each break one rule to show that a check fires
  MUTANT: 0;

type
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  rank_t: 0..WAYS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  mshr_t: 0..MSHRS-1;
  evict_t: 0..EVICTS-1;
  older_t: 0..CORE_QUEUE_DEPTH+MSHRS;
  mask_t: array [way_t] of boolean;

  owner_t: enum { OWNER_CORE, OWNER_STASH };

  -- a copy of one beat, and whether it is the latest write in the serial order
  cell_t: record
    line: line_t;
    fresh: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    owner: owner_t;
  end;

  recency_t: record
    rank: array [way_t] of rank_t;
    unread: array [way_t] of boolean;
  end;

  core_request_t: record
    line: line_t;
    beat: beat_t;
    write: boolean;
    older: older_t;
  end;

  stash_beat_t: record
    line: line_t;
    beat: beat_t;
  end;

  fill_beat_t: record
    mshr: mshr_t;
    beat: beat_t;
    data: cell_t;
  end;

  issue_kind_t: enum { ISSUE_NONE, ISSUE_FILL, ISSUE_STASH_WRITE, ISSUE_COPY, ISSUE_REPLAY,
                       ISSUE_CORE, ISSUE_STASH_LOOKUP };

  issue_t: record
    kind: issue_kind_t;
    mshr: mshr_t;
    evict: evict_t;
    beat: beat_t;
    recency: recency_t;
  end;

  access_kind_t: enum { ACCESS_NONE, ACCESS_READ, ACCESS_WRITE, ACCESS_COPY };

  access_t: record
    kind: access_kind_t;
    way: way_t;
    beat: beat_t;
    line: line_t;
    data: cell_t;
    respond: boolean;
    evict: evict_t;
    stash_last: boolean;
  end;

  tag_write_t: record
    valid: boolean;
    way: way_t;
    tag: tag_t;
  end;

  update_t: record
    valid: boolean;
    word: recency_t;
  end;

  mshr_state_t: enum { MSHR_FREE, MSHR_COPY, MSHR_SEND, MSHR_FILL, MSHR_REPLAY };

  mshr_entry_t: record
    state: mshr_state_t;
    request: core_request_t;
    way: way_t;
    arrived: beat_count_t;
    written: beat_count_t;
    replay_issued: boolean;
  end;

  evict_state_t: enum { EVICT_FREE, EVICT_COPY, EVICT_SEND };

  evict_entry_t: record
    state: evict_state_t;
    line: line_t;
    way: way_t;
    owner: owner_t;
    issued: beat_count_t;
    captured: beat_count_t;
    loaded: beat_count_t;
    data: array [beat_t] of cell_t;
  end;

  stash_state_t: enum { STASH_IDLE, STASH_WRITE, STASH_WAIT_COPY };

  stash_line_t: record
    state: stash_state_t;
    line: line_t;
    way: way_t;
    fresh: array [beat_t] of boolean;
  end;

  transfer_kind_t: enum { TRANSFER_READ, TRANSFER_WRITE_BACK };

  transfer_t: record
    valid: boolean;
    kind: transfer_kind_t;
    line: line_t;
    mshr: mshr_t;
    evict: evict_t;
    beat: beat_t;
    owner: owner_t;
    data: cell_t;
  end;

  fabric_read_t: record
    busy: boolean;
    line: line_t;
    data: array [beat_t] of cell_t;
    delivered: beat_count_t;
  end;

  dma_t: record
    active: boolean;
    line: line_t;
    next: beat_t;
  end;

var
  tag: array [way_t] of tag_t;
  data: array [way_t] of array [beat_t] of cell_t;
  recency: recency_t;
  core_mask: mask_t;
  stash_mask: mask_t;
  insert_rank: rank_t;

  core_queue: array [0..CORE_QUEUE_DEPTH-1] of core_request_t;
  core_count: 0..CORE_QUEUE_DEPTH;
  core_issued: boolean;
  core_wait: boolean;
  stash_queue: array [0..STASH_QUEUE_DEPTH-1] of stash_beat_t;
  stash_count: 0..STASH_QUEUE_DEPTH;
  stash_issued: boolean;
  stash_wait: boolean;
  fill_queue: array [0..FILL_QUEUE_DEPTH-1] of fill_beat_t;
  fill_count: 0..FILL_QUEUE_DEPTH;
  fill_issued: boolean;
  stash_turn: boolean;

  b1: issue_t;
  b2: access_t;
  b3_respond: boolean;
  response_count: 0..RESPONSE_QUEUE_DEPTH;

  tag_write: tag_write_t;
  update: update_t;
  update_before: update_t;

  mshr: array [mshr_t] of mshr_entry_t;
  evict: array [evict_t] of evict_entry_t;
  stash: stash_line_t;
  fabric_out: transfer_t;

  memory: array [line_t] of array [beat_t] of cell_t;
  fabric_read: array [mshr_t] of fabric_read_t;
  write_back_open: boolean;
  dma: dma_t;
  dma_credits: 0..STASH_CREDITS;
  core_requests_left: 0..CORE_REQUESTS;
  stash_lines_left: 0..STASH_LINES;
  credits_owed: 0..STASH_CREDITS;
  serial_recency: recency_t;
  resting: boolean;

-- tag and recency views with the bypasses

function seen_tag(w: way_t): tag_t;
begin
  if tag_write.valid & tag_write.way = w & MUTANT != 2 then
    return tag_write.tag;
  endif;
  return tag[w];
end;

function seen_recency(): recency_t;
begin
  if update.valid then
    return update.word;
  endif;
  if update_before.valid & MUTANT != 1 then
    return update_before.word;
  endif;
  return b1.recency;
end;

function promote(word: recency_t; w: way_t; n: rank_t; unread: boolean): recency_t;
var result: recency_t;
var r: rank_t;
begin
  result := word;
  r := word.rank[w];
  for v: way_t do
    if v != w then
      if n < r & word.rank[v] >= n & word.rank[v] < r then
        result.rank[v] := word.rank[v] + 1;
      endif;
      if n > r & word.rank[v] > r & word.rank[v] <= n then
        result.rank[v] := word.rank[v] - 1;
      endif;
    endif;
  endfor;
  result.rank[w] := n;
  result.unread[w] := unread;
  return result;
end;

-- reservations and blocks

function reserved(w: way_t): boolean;
begin
  if exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].way = w endexists then
    return true;
  endif;
  if exists x: evict_t do evict[x].state = EVICT_COPY & evict[x].way = w endexists then
    return true;
  endif;
  return stash.state != STASH_IDLE & stash.way = w;
end;

function line_blocked(l: line_t): boolean;
begin
  if exists e: mshr_t do mshr[e].state != MSHR_FREE & mshr[e].request.line = l endexists then
    return true;
  endif;
  if exists x: evict_t do evict[x].state != EVICT_FREE & evict[x].line = l endexists then
    return true;
  endif;
  return stash.state != STASH_IDLE & stash.line = l;
end;

function response_room(): boolean;
var pending: 0..RESPONSE_QUEUE_DEPTH+3;
begin
  pending := response_count;
  if b1.kind = ISSUE_CORE | b1.kind = ISSUE_REPLAY then
    pending := pending + 1;
  endif;
  if b2.kind != ACCESS_NONE & b2.kind != ACCESS_COPY then
    if b2.respond then
      pending := pending + 1;
    endif;
  endif;
  if b3_respond then
    pending := pending + 1;
  endif;
  return pending < RESPONSE_QUEUE_DEPTH;
end;

-- serial order

procedure make_stale(l: line_t; b: beat_t);
begin
  for w: way_t do
    if !isundefined(data[w][b].fresh) then
      if data[w][b].line = l then
        data[w][b].fresh := false;
      endif;
    endif;
  endfor;
  for x: evict_t do
    if evict[x].state != EVICT_FREE & b < evict[x].captured then
      if evict[x].data[b].line = l then
        evict[x].data[b].fresh := false;
      endif;
    endif;
  endfor;
  if fabric_out.valid & fabric_out.kind = TRANSFER_WRITE_BACK then
    if fabric_out.line = l & fabric_out.beat = b then
      fabric_out.data.fresh := false;
    endif;
  endif;
  for e: mshr_t do
    if fabric_read[e].busy then
      if fabric_read[e].data[b].line = l then
        fabric_read[e].data[b].fresh := false;
      endif;
    endif;
  endfor;
  for i: 0..FILL_QUEUE_DEPTH-1 do
    if i < fill_count then
      if fill_queue[i].beat = b & fill_queue[i].data.line = l then
        fill_queue[i].data.fresh := false;
      endif;
    endif;
  endfor;
  if stash.state != STASH_IDLE & stash.line = l then
    stash.fresh[b] := false;
  endif;
  memory[l][b].fresh := false;
end;

procedure perform_order(request: core_request_t);
begin
  assert request.older = 0 "request performed ahead of an older request to the same line";
  for i: 0..CORE_QUEUE_DEPTH-1 do
    if i < core_count then
      if core_queue[i].line = request.line & core_queue[i].older > 0 then
        core_queue[i].older := core_queue[i].older - 1;
      endif;
    endif;
  endfor;
  for e: mshr_t do
    if mshr[e].state != MSHR_FREE then
      if mshr[e].request.line = request.line & mshr[e].request.older > 0 then
        mshr[e].request.older := mshr[e].request.older - 1;
      endif;
    endif;
  endfor;
end;

-- queues

procedure pop_core();
begin
  for i: 0..CORE_QUEUE_DEPTH-2 do
    if i + 1 < core_count then
      core_queue[i] := core_queue[i + 1];
    endif;
  endfor;
  core_count := core_count - 1;
  undefine core_queue[core_count];
end;

procedure pop_stash();
begin
  for i: 0..STASH_QUEUE_DEPTH-2 do
    if i + 1 < stash_count then
      stash_queue[i] := stash_queue[i + 1];
    endif;
  endfor;
  stash_count := stash_count - 1;
  undefine stash_queue[stash_count];
end;

procedure pop_fill();
begin
  for i: 0..FILL_QUEUE_DEPTH-2 do
    if i + 1 < fill_count then
      fill_queue[i] := fill_queue[i + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];
end;

procedure clear_issue(var op: issue_t);
begin
  undefine op;
  op.kind := ISSUE_NONE;
end;

procedure clear_access(var op: access_t);
begin
  undefine op;
  op.kind := ACCESS_NONE;
end;

-- start: after the initialization walk

startstate "initialized"
  begin
    for w: way_t do
      undefine tag[w];
      tag[w].valid := false;
      undefine data[w];
      recency.rank[w] := w;
      recency.unread[w] := false;
      core_mask[w] := ((CORE_MASK >> w) & 1) = 1;
      stash_mask[w] := ((STASH_MASK >> w) & 1) = 1;
    endfor;
    serial_recency := recency;
    insert_rank := INSERT_RANK;

    undefine core_queue;
    core_count := 0;
    core_issued := false;
    core_wait := false;
    undefine stash_queue;
    stash_count := 0;
    stash_issued := false;
    stash_wait := false;
    undefine fill_queue;
    fill_count := 0;
    fill_issued := false;
    stash_turn := false;

    clear_issue(b1);
    clear_access(b2);
    b3_respond := false;
    response_count := 0;
    undefine tag_write;
    tag_write.valid := false;
    undefine update;
    update.valid := false;
    undefine update_before;
    update_before.valid := false;

    for e: mshr_t do
      undefine mshr[e];
      mshr[e].state := MSHR_FREE;
      undefine fabric_read[e];
      fabric_read[e].busy := false;
    endfor;
    for x: evict_t do
      undefine evict[x];
      evict[x].state := EVICT_FREE;
    endfor;
    undefine stash;
    stash.state := STASH_IDLE;
    undefine fabric_out;
    fabric_out.valid := false;

    for l: line_t do
      for b: beat_t do
        memory[l][b].line := l;
        memory[l][b].fresh := true;
      endfor;
    endfor;
    write_back_open := false;
    undefine dma;
    dma.active := false;
    dma_credits := STASH_CREDITS;
    credits_owed := 0;
    core_requests_left := CORE_REQUESTS;
    stash_lines_left := STASH_LINES;
    resting := false;
  end;

-- one clock cycle; the inputs are the requesters' and the fabric's choices for the cycle

ruleset core_input: 0..CORE_INPUTS; stash_input: 0..LINES; fill_input: 0..MSHRS;
        fabric_ready: boolean do
  rule "clock"
    (core_input = 0 | (core_count < CORE_QUEUE_DEPTH & core_requests_left > 0))
    & (stash_input = 0
       | (stash_count < STASH_QUEUE_DEPTH
          & (dma.active -> stash_input = 1)
          & (!dma.active -> (dma_credits > 0 & stash_lines_left > 0))))
    & (fill_input = 0 | fabric_read[fill_input - 1].busy)
    & (fabric_ready -> fabric_out.valid)
  ==>
  var next: issue_t;
  var decided: access_t;
  var start_tag_write: tag_write_t;
  var new_tag_write: tag_write_t;
  var start_update: update_t;
  var new_update: update_t;
  var word: recency_t;
  var seen: tag_t;
  var hit: boolean;
  var hit_way: way_t;
  var victim_found: boolean;
  var victim: way_t;
  var free_mshr_found: boolean;
  var free_mshr: mshr_t;
  var free_evict_found: boolean;
  var free_evict: evict_t;
  var request: core_request_t;
  var line: line_t;
  var cell: cell_t;
  var commit_core: boolean;
  var commit_stash: boolean;
  var commit_fill: boolean;
  var reject_core: boolean;
  var reject_stash: boolean;
  var rewind_stash: boolean;
  var release: boolean;
  var e: mshr_t;
  var x: evict_t;
  var older: older_t;
  var tag_port_busy: boolean;
  var core_ready: boolean;
  var stash_ready: boolean;
  begin
    start_tag_write := tag_write;
    start_update := update;
    undefine new_tag_write;
    new_tag_write.valid := false;
    undefine new_update;
    new_update.valid := false;
    commit_core := false;
    commit_stash := false;
    commit_fill := false;
    reject_core := false;
    reject_stash := false;
    rewind_stash := false;
    release := false;

    -- b1 scheduler, from the registered state
    clear_issue(next);
    tag_port_busy := tag_write.valid;
    if fill_count > (fill_issued ? 1 : 0) & MUTANT != 6 then
      next.kind := ISSUE_FILL;
    elsif (stash.state = STASH_WRITE | b1.kind = ISSUE_STASH_LOOKUP)
          & stash_count > (stash_issued ? 1 : 0) then
      next.kind := ISSUE_STASH_WRITE;
      next.beat := stash_queue[stash_issued ? 1 : 0].beat;
    elsif exists y: evict_t do evict[y].state = EVICT_COPY & evict[y].issued < BEATS endexists then
      for y: evict_t do
        if next.kind = ISSUE_NONE & evict[y].state = EVICT_COPY & evict[y].issued < BEATS then
          next.kind := ISSUE_COPY;
          next.evict := y;
          next.beat := evict[y].issued;
        endif;
      endfor;
    elsif !tag_port_busy & response_room()
          & exists f: mshr_t do mshr[f].state = MSHR_REPLAY & !mshr[f].replay_issued endexists then
      for f: mshr_t do
        if next.kind = ISSUE_NONE & mshr[f].state = MSHR_REPLAY & !mshr[f].replay_issued then
          next.kind := ISSUE_REPLAY;
          next.mshr := f;
          next.recency := recency;
        endif;
      endfor;
    elsif !tag_port_busy then
      core_ready := !core_wait & core_count > (core_issued ? 1 : 0) & response_room();
      stash_ready := !stash_wait & stash.state = STASH_IDLE & b1.kind != ISSUE_STASH_LOOKUP
                     & b1.kind != ISSUE_STASH_WRITE
                     & !stash_issued & stash_count = BEATS;
      if stash_ready & (stash_turn | !core_ready) then
        next.kind := ISSUE_STASH_LOOKUP;
        next.recency := recency;
      elsif core_ready then
        next.kind := ISSUE_CORE;
        next.recency := recency;
      endif;
    endif;
    if MUTANT = 6 & next.kind = ISSUE_NONE & fill_count > (fill_issued ? 1 : 0) then
      next.kind := ISSUE_FILL;
    endif;

    -- b4: response queue
    if response_count > 0 then
      response_count := response_count - 1;
    endif;
    if b3_respond then
      assert response_count < RESPONSE_QUEUE_DEPTH "response queue overflow";
      response_count := response_count + 1;
    endif;
    b3_respond := false;

    -- b3: data macro access
    switch b2.kind
    case ACCESS_WRITE:
      data[b2.way][b2.beat] := b2.data;
      if b2.stash_last then
        credits_owed := credits_owed + 1;
      endif;
      b3_respond := b2.respond;
    case ACCESS_READ:
      cell := data[b2.way][b2.beat];
      assert !isundefined(cell.fresh) "read returned a beat that was never written";
      assert cell.line = b2.line "read returned another line";
      assert cell.fresh "read returned stale data";
      b3_respond := b2.respond;
    case ACCESS_COPY:
      x := b2.evict;
      cell := data[b2.way][b2.beat];
      assert !isundefined(cell.fresh) "copy-out of a beat that was never written";
      assert cell.line = evict[x].line "copy-out reads another line";
      evict[x].data[b2.beat] := cell;
      evict[x].captured := evict[x].captured + 1;
    endswitch;

    -- b2: decision for the op issued last cycle
    clear_access(decided);
    switch b1.kind
    case ISSUE_FILL:
      e := fill_queue[0].mshr;
      assert mshr[e].state = MSHR_FILL "fill beat for an entry that waits for none";
      decided.kind := ACCESS_WRITE;
      decided.way := mshr[e].way;
      decided.beat := fill_queue[0].beat;
      decided.data := fill_queue[0].data;
      decided.respond := false;
      decided.stash_last := false;
      mshr[e].written := mshr[e].written + 1;
      if mshr[e].written = BEATS then
        mshr[e].state := MSHR_REPLAY;
        mshr[e].replay_issued := false;
      endif;
      commit_fill := true;

    case ISSUE_STASH_WRITE:
      assert stash.state != STASH_IDLE "stash beat with no line being written";
      assert stash_queue[0].line = stash.line "stash beat of another line";
      assert stash_queue[0].beat = b1.beat "stash beats out of order";
      decided.kind := ACCESS_WRITE;
      decided.way := stash.way;
      decided.beat := b1.beat;
      decided.data.line := stash.line;
      decided.data.fresh := stash.fresh[b1.beat];
      decided.respond := false;
      decided.stash_last := b1.beat = BEATS - 1;
      commit_stash := true;
      if b1.beat = BEATS - 1 then
        undefine stash;
        stash.state := STASH_IDLE;
        release := true;
      endif;

    case ISSUE_COPY:
      decided.kind := ACCESS_COPY;
      decided.way := evict[b1.evict].way;
      decided.beat := b1.beat;
      decided.evict := b1.evict;

    case ISSUE_REPLAY:
      e := b1.mshr;
      request := mshr[e].request;
      seen := seen_tag(mshr[e].way);
      assert seen.valid & seen.line = request.line "replay misses";
      word := seen_recency();
      assert word = serial_recency "recency loop read a stale word";
      perform_order(request);
      word := promote(word, mshr[e].way, 0, false);
      serial_recency := word;
      new_update.valid := true;
      new_update.word := word;
      decided.way := mshr[e].way;
      decided.beat := request.beat;
      decided.line := request.line;
      decided.respond := true;
      decided.stash_last := false;
      if request.write then
        make_stale(request.line, request.beat);
        decided.kind := ACCESS_WRITE;
        decided.data.line := request.line;
        decided.data.fresh := true;
        if !seen.dirty then
          new_tag_write.valid := true;
          new_tag_write.way := mshr[e].way;
          new_tag_write.tag := seen;
          new_tag_write.tag.dirty := true;
        endif;
      else
        decided.kind := ACCESS_READ;
      endif;
      undefine mshr[e];
      mshr[e].state := MSHR_FREE;
      release := true;

    case ISSUE_CORE, ISSUE_STASH_LOOKUP:
      word := seen_recency();
      assert word = serial_recency "recency loop read a stale word";
      if b1.kind = ISSUE_CORE then
        line := core_queue[0].line;
      else
        assert stash_queue[0].beat = 0 "stash lookup without beat 0";
        line := stash_queue[0].line;
      endif;

      hit := false;
      for w: way_t do
        seen := seen_tag(w);
        if seen.valid & seen.line = line then
          hit := true;
          hit_way := w;
        endif;
      endfor;

      victim_found := false;
      for w: way_t do
        if !reserved(w) & (b1.kind = ISSUE_CORE ? core_mask[w] : stash_mask[w]) then
          if !victim_found then
            victim_found := true;
            victim := w;
          elsif word.rank[w] > word.rank[victim] then
            victim := w;
          endif;
        endif;
      endfor;
      free_mshr_found := false;
      for f: mshr_t do
        if !free_mshr_found & mshr[f].state = MSHR_FREE then
          free_mshr_found := true;
          free_mshr := f;
        endif;
      endfor;
      free_evict_found := false;
      for y: evict_t do
        if !free_evict_found & evict[y].state = EVICT_FREE then
          free_evict_found := true;
          free_evict := y;
        endif;
      endfor;

      if line_blocked(line) & !(MUTANT = 5 & hit & b1.kind = ISSUE_CORE) then
        if b1.kind = ISSUE_CORE then
          reject_core := true;
        else
          reject_stash := true;
        endif;

      elsif b1.kind = ISSUE_CORE & hit then
        request := core_queue[0];
        perform_order(request);
        commit_core := true;
        word := promote(word, hit_way, 0, false);
        serial_recency := word;
        new_update.valid := true;
        new_update.word := word;
        decided.way := hit_way;
        decided.beat := request.beat;
        decided.line := request.line;
        decided.respond := true;
        decided.stash_last := false;
        seen := seen_tag(hit_way);
        if request.write then
          make_stale(request.line, request.beat);
          decided.kind := ACCESS_WRITE;
          decided.data.line := request.line;
          decided.data.fresh := true;
          if !seen.dirty then
            new_tag_write.valid := true;
            new_tag_write.way := hit_way;
            new_tag_write.tag := seen;
            new_tag_write.tag.dirty := true;
          endif;
        else
          decided.kind := ACCESS_READ;
        endif;

      elsif b1.kind = ISSUE_CORE then
        if victim_found then
          seen := seen_tag(victim);
        endif;
        if !free_mshr_found | !victim_found | (seen.valid & seen.dirty & !free_evict_found) then
          reject_core := true;
        else
          request := core_queue[0];
          commit_core := true;
          e := free_mshr;
          mshr[e].request := request;
          mshr[e].way := victim;
          mshr[e].arrived := 0;
          mshr[e].written := 0;
          mshr[e].replay_issued := false;
          if seen.valid & seen.dirty then
            x := free_evict;
            evict[x].state := EVICT_COPY;
            evict[x].line := seen.line;
            evict[x].way := victim;
            evict[x].owner := seen.owner;
            evict[x].issued := 0;
            evict[x].captured := 0;
            evict[x].loaded := 0;
            mshr[e].state := MSHR_COPY;
          else
            mshr[e].state := MSHR_SEND;
            undefine data[victim];
          endif;
          new_tag_write.valid := true;
          new_tag_write.way := victim;
          new_tag_write.tag.valid := true;
          new_tag_write.tag.line := line;
          new_tag_write.tag.dirty := false;
          new_tag_write.tag.owner := OWNER_CORE;
        endif;

      else
        if hit then
          victim := hit_way;
          victim_found := true;
        endif;
        if victim_found then
          seen := seen_tag(victim);
        endif;
        if !victim_found | (!hit & seen.valid & seen.dirty & !free_evict_found) then
          reject_stash := true;
        else
          for b: beat_t do
            make_stale(line, b);
          endfor;
          stash.line := line;
          stash.way := victim;
          for b: beat_t do
            stash.fresh[b] := true;
          endfor;
          word := promote(word, victim, insert_rank, true);
          serial_recency := word;
          new_update.valid := true;
          new_update.word := word;
          if hit then
            if !seen.dirty then
              new_tag_write.valid := true;
              new_tag_write.way := victim;
              new_tag_write.tag := seen;
              new_tag_write.tag.dirty := true;
              new_tag_write.tag.owner := OWNER_STASH;
            endif;
          else
            new_tag_write.valid := true;
            new_tag_write.way := victim;
            new_tag_write.tag.valid := true;
            new_tag_write.tag.line := line;
            new_tag_write.tag.dirty := true;
            new_tag_write.tag.owner := OWNER_STASH;
          endif;
          if !hit & seen.valid & seen.dirty then
            x := free_evict;
            evict[x].state := EVICT_COPY;
            evict[x].line := seen.line;
            evict[x].way := victim;
            evict[x].owner := seen.owner;
            evict[x].issued := 0;
            evict[x].captured := 0;
            evict[x].loaded := 0;
            stash.state := STASH_WAIT_COPY;
            if MUTANT = 3 then
              commit_stash := true;
            else
              rewind_stash := true;
            endif;
          else
            if !hit then
              undefine data[victim];
            endif;
            stash.state := STASH_WRITE;
            commit_stash := true;
            decided.kind := ACCESS_WRITE;
            decided.way := victim;
            decided.beat := 0;
            decided.data.line := line;
            decided.data.fresh := true;
            decided.respond := false;
            decided.stash_last := BEATS = 1;
          endif;
        endif;
      endif;
    endswitch;

    -- copy-out complete: the write-back, the miss's read or the stash line may go ahead
    for y: evict_t do
      if evict[y].state = EVICT_COPY & evict[y].captured = BEATS then
        evict[y].state := EVICT_SEND;
        undefine data[evict[y].way];
        for f: mshr_t do
          if mshr[f].state = MSHR_COPY & mshr[f].way = evict[y].way then
            mshr[f].state := MSHR_SEND;
          endif;
        endfor;
        if stash.state = STASH_WAIT_COPY & stash.way = evict[y].way then
          stash.state := STASH_WRITE;
        endif;
      endif;
    endfor;

    -- tag and recency macro writes at the edge
    if start_tag_write.valid then
      tag[start_tag_write.way] := start_tag_write.tag;
    endif;
    tag_write := new_tag_write;
    if start_update.valid then
      recency := start_update.word;
    endif;
    update_before := start_update;
    update := new_update;

    -- issue pointers: commit, rewind, squash
    if next.kind = ISSUE_COPY then
      evict[next.evict].issued := evict[next.evict].issued + 1;
    endif;
    if next.kind = ISSUE_REPLAY then
      mshr[next.mshr].replay_issued := true;
    endif;

    if commit_fill then
      pop_fill();
    endif;
    fill_issued := next.kind = ISSUE_FILL;

    if commit_core then
      pop_core();
    endif;
    if reject_core & next.kind = ISSUE_CORE then
      clear_issue(next);
    endif;
    core_issued := next.kind = ISSUE_CORE;

    if commit_stash then
      pop_stash();
    endif;
    if (reject_stash | rewind_stash) & (next.kind = ISSUE_STASH_WRITE | next.kind = ISSUE_STASH_LOOKUP) then
      clear_issue(next);
    endif;
    stash_issued := next.kind = ISSUE_STASH_WRITE | next.kind = ISSUE_STASH_LOOKUP;

    if next.kind = ISSUE_CORE then
      stash_turn := true;
    elsif next.kind = ISSUE_STASH_LOOKUP then
      stash_turn := false;
    endif;

    b1 := next;
    b2 := decided;

    -- fabric request register
    if fabric_out.valid & fabric_ready then
      if fabric_out.kind = TRANSFER_READ then
        assert !write_back_open "read between write-back beats";
        e := fabric_out.mshr;
        assert !fabric_read[e].busy "read id already outstanding at the fabric";
        fabric_read[e].busy := true;
        fabric_read[e].line := fabric_out.line;
        fabric_read[e].data := memory[fabric_out.line];
        fabric_read[e].delivered := 0;
      else
        x := fabric_out.evict;
        assert fabric_out.data.line = fabric_out.line "write-back carries another line";
        assert fabric_out.owner = evict[x].owner "write-back carries the wrong owner";
        memory[fabric_out.line][fabric_out.beat] := fabric_out.data;
        write_back_open := fabric_out.beat != BEATS - 1;
        if fabric_out.beat = BEATS - 1 then
          undefine evict[x];
          evict[x].state := EVICT_FREE;
          release := true;
        endif;
      endif;
      undefine fabric_out;
      fabric_out.valid := false;
    endif;
    if !fabric_out.valid then
      for y: evict_t do
        if !fabric_out.valid & evict[y].state = EVICT_SEND & evict[y].loaded > 0 & evict[y].loaded < BEATS then
          fabric_out.valid := true;
          fabric_out.evict := y;
        endif;
      endfor;
      for y: evict_t do
        if !fabric_out.valid & evict[y].state = EVICT_SEND & evict[y].loaded = 0 then
          fabric_out.valid := true;
          fabric_out.evict := y;
        endif;
      endfor;
      if fabric_out.valid then
        x := fabric_out.evict;
        fabric_out.kind := TRANSFER_WRITE_BACK;
        fabric_out.line := evict[x].line;
        fabric_out.beat := evict[x].loaded;
        fabric_out.owner := evict[x].owner;
        fabric_out.data := evict[x].data[evict[x].loaded];
        evict[x].loaded := evict[x].loaded + 1;
      else
        for f: mshr_t do
          if !fabric_out.valid & mshr[f].state = MSHR_SEND then
            fabric_out.valid := true;
            fabric_out.kind := TRANSFER_READ;
            fabric_out.line := mshr[f].request.line;
            fabric_out.mshr := f;
            mshr[f].state := MSHR_FILL;
          endif;
        endfor;
      endif;
    endif;

    -- fill beat from the fabric; the bank always takes it
    if fill_input > 0 then
      e := fill_input - 1;
      assert mshr[e].state = MSHR_FILL "fill for an entry that expects none";
      assert fabric_read[e].line = mshr[e].request.line "fill answers another line";
      assert fabric_read[e].delivered = mshr[e].arrived "fill beats out of order";
      assert fill_count < FILL_QUEUE_DEPTH "fill queue overflow";
      fill_queue[fill_count].mshr := e;
      fill_queue[fill_count].beat := mshr[e].arrived;
      fill_queue[fill_count].data := fabric_read[e].data[mshr[e].arrived];
      fill_count := fill_count + 1;
      mshr[e].arrived := mshr[e].arrived + 1;
      fabric_read[e].delivered := fabric_read[e].delivered + 1;
      if fabric_read[e].delivered = BEATS then
        undefine fabric_read[e];
        fabric_read[e].busy := false;
      endif;
    endif;

    -- stash beat and credit
    if credits_owed > 0 then
      assert dma_credits < STASH_CREDITS "credit returned for a line that was never sent";
      credits_owed := credits_owed - 1;
      dma_credits := dma_credits + 1;
    endif;
    if stash_input > 0 then
      if !dma.active then
        dma.active := true;
        dma.line := stash_input - 1;
        dma.next := 0;
        dma_credits := dma_credits - 1;
        stash_lines_left := stash_lines_left - 1;
      endif;
      stash_queue[stash_count].line := dma.line;
      stash_queue[stash_count].beat := dma.next;
      stash_count := stash_count + 1;
      if dma.next = BEATS - 1 then
        undefine dma;
        dma.active := false;
      else
        dma.next := dma.next + 1;
      endif;
    endif;

    -- core request
    if core_input > 0 then
      request.line := ((core_input - 1) / (2 * BEATS)) % LINES;
      request.beat := ((core_input - 1) / 2) % BEATS;
      request.write := ((core_input - 1) % 2) = 1;
      older := 0;
      for i: 0..CORE_QUEUE_DEPTH-1 do
        if i < core_count then
          if core_queue[i].line = request.line then
            older := older + 1;
          endif;
        endif;
      endfor;
      for f: mshr_t do
        if mshr[f].state != MSHR_FREE then
          if mshr[f].request.line = request.line then
            older := older + 1;
          endif;
        endif;
      endfor;
      request.older := older;
      core_queue[core_count] := request;
      core_requests_left := core_requests_left - 1;
      core_count := core_count + 1;
    endif;

    -- a rejected head waits for a release
    if release then
      core_wait := false;
      stash_wait := false;
    endif;
    if reject_core then
      core_wait := MUTANT = 4 | !release;
    endif;
    if reject_stash then
      stash_wait := MUTANT = 4 | !release;
    endif;
  end;
end;

-- the finished bank rests, so that a stuck bank shows as a deadlock

function idle(): boolean;
begin
  return core_count = 0 & stash_count = 0 & fill_count = 0 & !dma.active & credits_owed = 0
    & b1.kind = ISSUE_NONE & b2.kind = ACCESS_NONE & !b3_respond & response_count = 0
    & !fabric_out.valid & stash.state = STASH_IDLE
    & (forall f: mshr_t do mshr[f].state = MSHR_FREE & !fabric_read[f].busy endforall)
    & (forall y: evict_t do evict[y].state = EVICT_FREE endforall);
end;

rule "rest"
  idle() & core_requests_left = 0 & stash_lines_left = 0
==>
begin
  resting := !resting;
end;

-- properties

invariant "a line is held in one way at most"
  forall v: way_t do forall w: way_t do
    (v != w & tag[v].valid & tag[w].valid) -> tag[v].line != tag[w].line
  endforall endforall;

liveness "every request is answered"
  !PROVE_LIVENESS | idle();
