-- Barwing-COW redirect, copy and record messages

const
  -- ordering fixes, each turned off in turn by model-faults
  RECORD_AFTER_ISSUE: true;
  DRAIN_OUTPUT: true;

  VOLUMES: 2;
  CHUNKS: 1;
  HALVES: 2;
  COMMANDS: 3;
  SLOTS: 2;
  WAIT_PLACES: 2;
  OUT_PLACES: 2;
  FREE_WORDS: 2;
  FRESH: 3;
  SNAPSHOTS: 1;
  COPY_ERRORS: 1;

  -- physical chunks: one per volume and chunk at start, then the fresh ones
  PHYSICAL: VOLUMES * CHUNKS + FRESH;
  GARBAGE: COMMANDS + 1;

type
  volume_t: 0..VOLUMES-1;
  chunk_t: 0..CHUNKS-1;
  half_t: 0..HALVES-1;
  command_id: 0..COMMANDS-1;
  command_count: 0..COMMANDS;
  physical_t: 0..PHYSICAL-1;
  fresh_count: 0..FRESH;
  value_t: 0..GARBAGE;
  epoch_t: 0..SNAPSHOTS+1;
  slot_t: 0..SLOTS-1;
  place_t: 0..WAIT_PLACES-1;
  place_count: 0..WAIT_PLACES;
  out_t: 0..OUT_PLACES-1;
  out_count: 0..OUT_PLACES;
  word_t: 0..FREE_WORDS-1;
  word_count: 0..FREE_WORDS;
  op_t: enum { READ, WRITE_HALF, WRITE_WHOLE };
  copy_state_t: enum { NO_COPY, QUEUED, COPYING, COPIED };
  record_state_t: enum { UNLOGGED, LOGGED, TAKEN };
  context_state_t: enum { IDLE, READING, WRITING, STOPPED };
  chunk_data_t: array [half_t] of value_t;

  piece_t: record
    id: command_id;
    volume: volume_t;
    chunk: chunk_t;
    op: op_t;
    half: half_t;
    expect: chunk_data_t;
    epoch: epoch_t;
    redirect: boolean;
    slot: slot_t;
    target: physical_t;
  end;

  holder_t: record
    valid: boolean;
    p: piece_t;
  end;

  entry_t: record
    valid: boolean;
    volume: volume_t;
    chunk: chunk_t;
    target: physical_t;
    half: half_t;
    issued: boolean;
    copy: copy_state_t;
    record_state: record_state_t;
  end;

  left_t: record
    valid: boolean;
    id: command_id;
  end;

var
  -- front-end and reference
  next_id: command_count;
  latest: array [volume_t] of array [chunk_t] of chunk_data_t;
  last_left: array [volume_t] of array [chunk_t] of left_t;

  -- block
  owned: array [volume_t] of array [chunk_t] of boolean;
  wait: array [place_t] of holder_t;
  out: array [out_t] of holder_t;
  entry: array [slot_t] of entry_t;
  copy_queue: array [slot_t] of record valid: boolean; slot: slot_t; end;
  context: record
    state: context_state_t;
    slot: slot_t;
    data: value_t;
  end;
  log: array [slot_t] of record valid: boolean; slot: slot_t; end;
  free_list: array [word_t] of record valid: boolean; chunk: physical_t; end;
  hold: boolean;

  -- back-end, chunk map and firmware
  chunk_map: array [volume_t] of array [chunk_t] of physical_t;
  data: array [physical_t] of chunk_data_t;
  held_by: array [physical_t] of epoch_t;
  snapshot: array [volume_t] of epoch_t;
  snapshots_left: 0..SNAPSHOTS;
  pushed: fresh_count;
  copy_errors_left: 0..COPY_ERRORS;

function count_wait(): place_count;
var n: place_count;
begin
  n := 0;
  for w: place_t do
    if wait[w].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function count_out(): out_count;
var n: out_count;
begin
  n := 0;
  for k: out_t do
    if out[k].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function count_words(): word_count;
var n: word_count;
begin
  n := 0;
  for k: word_t do
    if free_list[k].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function free_slot_exists(): boolean;
begin
  return exists s: slot_t do !entry[s].valid end;
end;

function entry_on(v: volume_t; c: chunk_t): boolean;
begin
  return exists s: slot_t do
    entry[s].valid & entry[s].volume = v & entry[s].chunk = c
  end;
end;

function waiting_before(v: volume_t; c: chunk_t; limit: place_count): boolean;
begin
  return exists w: place_t do
    w < limit & wait[w].valid & wait[w].p.volume = v & wait[w].p.chunk = c
  end;
end;

-- a waiting write that would redirect now
function redirect_waits(w: place_t): boolean;
begin
  return wait[w].valid & wait[w].p.op != READ
         & !owned[wait[w].p.volume][wait[w].p.chunk];
end;

-- the chunk that a volume and chunk will name once its records are applied
function current(v: volume_t; c: chunk_t): physical_t;
begin
  for s: slot_t do
    if entry[s].valid & entry[s].volume = v & entry[s].chunk = c then
      return entry[s].target;
    endif;
  end;
  return chunk_map[v][c];
end;

function drained(): boolean;
begin
  return count_wait() = 0 & (!DRAIN_OUTPUT | count_out() = 0);
end;

procedure push_out(p: piece_t);
var n: out_count;
begin
  n := count_out();
  assert n < OUT_PLACES "output buffer overrun";
  out[n].valid := true;
  out[n].p := p;
end;

procedure push_wait(p: piece_t);
var n: place_count;
begin
  n := count_wait();
  assert n < WAIT_PLACES "wait queue overrun";
  wait[n].valid := true;
  wait[n].p := p;
  undefine wait[n].p.redirect;
  undefine wait[n].p.slot;
  undefine wait[n].p.target;
end;

procedure remove_wait(w: place_t);
begin
  for k: place_t do
    if k >= w & k < WAIT_PLACES - 1 then
      wait[k] := wait[k + 1];
    endif;
  end;
  wait[WAIT_PLACES - 1].valid := false;
  undefine wait[WAIT_PLACES - 1].p;
end;

procedure pop_out();
begin
  for k: out_t do
    if k < OUT_PLACES - 1 then
      out[k] := out[k + 1];
    endif;
  end;
  out[OUT_PLACES - 1].valid := false;
  undefine out[OUT_PLACES - 1].p;
end;

-- decide a piece that has nothing to wait for
procedure decide(p: piece_t);
var
  q: piece_t;
  slot: slot_t;
  found: boolean;
begin
  q := p;
  q.redirect := false;
  undefine q.slot;
  undefine q.target;
  if p.op != READ & !owned[p.volume][p.chunk] then
    assert held_by[current(p.volume, p.chunk)] != 0
      "redirect of a chunk that no snapshot holds";
    found := false;
    for s: slot_t do
      if !found & !entry[s].valid then
        found := true;
        slot := s;
      endif;
    end;
    assert found & free_list[0].valid "redirect without a slot or a free word";
    q.redirect := true;
    q.slot := slot;
    q.target := free_list[0].chunk;
    for k: word_t do
      if k < FREE_WORDS - 1 then
        free_list[k] := free_list[k + 1];
      endif;
    end;
    free_list[FREE_WORDS - 1].valid := false;
    undefine free_list[FREE_WORDS - 1].chunk;

    owned[p.volume][p.chunk] := true;
    entry[slot].valid := true;
    entry[slot].volume := p.volume;
    entry[slot].chunk := p.chunk;
    entry[slot].target := q.target;
    entry[slot].half := p.half;
    entry[slot].issued := false;
    entry[slot].record_state := UNLOGGED;
    if p.op = WRITE_HALF then
      entry[slot].copy := QUEUED;
      found := false;
      for k: slot_t do
        if !found & !copy_queue[k].valid then
          found := true;
          copy_queue[k].valid := true;
          copy_queue[k].slot := slot;
        endif;
      end;
    else
      entry[slot].copy := NO_COPY;
    endif;
  endif;
  push_out(q);
end;

-- pipeline: take a command (one chunk piece) and decide it
ruleset v: volume_t; c: chunk_t; o: op_t; h: half_t do
  rule "command"
    next_id < COMMANDS & !hold
    & (o = WRITE_HALF | h = 0)
    & count_out() < OUT_PLACES & count_wait() < WAIT_PLACES
  ==>
  var p: piece_t;
  begin
    undefine p;
    p.id := next_id;
    p.volume := v;
    p.chunk := c;
    p.op := o;
    p.half := h;
    p.epoch := snapshot[v];
    switch o
    case READ:
      p.expect := latest[v][c];
    case WRITE_HALF:
      latest[v][c][h] := next_id + 1;
    case WRITE_WHOLE:
      for k: half_t do
        latest[v][c][k] := next_id + 1;
      end;
    endswitch;
    next_id := next_id + 1;

    -- wait on a live entry, an older waiter, or for a slot and a word
    if entry_on(v, c) | waiting_before(v, c, WAIT_PLACES)
       | (o != READ & !owned[v][c]
          & (!free_slot_exists() | count_words() = 0
             | exists w: place_t do redirect_waits(w) end)) then
      push_wait(p);
    else
      decide(p);
    endif;
  end;
end;

-- pipeline: release the oldest waiting piece that can go
ruleset w: place_t do
  rule "release"
    wait[w].valid & count_out() < OUT_PLACES
    & !entry_on(wait[w].p.volume, wait[w].p.chunk)
    & !waiting_before(wait[w].p.volume, wait[w].p.chunk, w)
    & (redirect_waits(w) ->
         (free_slot_exists() & count_words() > 0
          & !exists k: place_t do k < w & redirect_waits(k) end))
  ==>
  var p: piece_t;
  begin
    p := wait[w].p;
    remove_wait(w);
    decide(p);
  end;
end;

-- back-end: take a piece on be_ and resolve it
rule "back-end takes a piece"
  out[0].valid
==>
var
  p: piece_t;
  target: physical_t;
begin
  p := out[0].p;
  pop_out();
  assert !last_left[p.volume][p.chunk].valid
         | last_left[p.volume][p.chunk].id < p.id
    "pieces of one chunk leave out of order";
  last_left[p.volume][p.chunk].valid := true;
  last_left[p.volume][p.chunk].id := p.id;

  if p.redirect then
    target := p.target;
    if !entry[p.slot].valid | entry[p.slot].issued
       | entry[p.slot].target != p.target then
      error "redirected piece taken for an entry that does not expect it";
    endif;
    entry[p.slot].issued := true;
  else
    target := chunk_map[p.volume][p.chunk];
  endif;

  switch p.op
  case READ:
    assert data[target][0] = p.expect[0] & data[target][1] = p.expect[1]
      "read returns data other than the latest write";
  case WRITE_HALF:
    assert p.redirect | held_by[target] = 0 | held_by[target] > p.epoch
      "in-place write lands on a snapshot's chunk";
    data[target][p.half] := p.id + 1;
  case WRITE_WHOLE:
    assert p.redirect | held_by[target] = 0 | held_by[target] > p.epoch
      "in-place write lands on a snapshot's chunk";
    for k: half_t do
      data[target][k] := p.id + 1;
    end;
  endswitch;
end;

-- copy engine: start the oldest job
rule "copy starts"
  context.state = IDLE & copy_queue[0].valid
==>
var s: slot_t;
begin
  s := copy_queue[0].slot;
  if !entry[s].valid | entry[s].copy != QUEUED then
    error "copy job for an entry that does not expect it";
  endif;
  entry[s].copy := COPYING;
  context.state := READING;
  context.slot := s;
  copy_queue[0] := copy_queue[1];
  copy_queue[1].valid := false;
  undefine copy_queue[1].slot;
end;

-- copy engine: read the other half through the volume window
ruleset okay: boolean do
  rule "copy read response"
    context.state = READING & (okay | copy_errors_left > 0)
  ==>
  var s: slot_t;
  begin
    s := context.slot;
    if okay then
      context.data := data[chunk_map[entry[s].volume][entry[s].chunk]]
                          [1 - entry[s].half];
      context.state := WRITING;
    else
      copy_errors_left := copy_errors_left - 1;
      context.state := STOPPED;
    endif;
  end;
end;

-- copy engine: write the other half through the physical window
ruleset okay: boolean do
  rule "copy write response"
    context.state = WRITING & (okay | copy_errors_left > 0)
  ==>
  var s: slot_t;
  begin
    s := context.slot;
    data[entry[s].target][1 - entry[s].half] := context.data;
    undefine context.data;
    if okay then
      if !entry[s].valid | entry[s].copy != COPYING then
        error "copy completion for an entry that does not expect it";
      endif;
      entry[s].copy := COPIED;
      context.state := IDLE;
      undefine context.slot;
    else
      copy_errors_left := copy_errors_left - 1;
      context.state := STOPPED;
    endif;
  end;
end;

-- firmware: restart a stopped copy
rule "firmware restarts the copy"
  context.state = STOPPED
==>
begin
  context.state := READING;
end;

-- scoreboard: push a record
ruleset s: slot_t do
  rule "record pushed"
    entry[s].valid & entry[s].record_state = UNLOGGED
    & (entry[s].copy = NO_COPY | entry[s].copy = COPIED)
    & (!RECORD_AFTER_ISSUE | entry[s].issued)
  ==>
  var found: boolean;
  begin
    found := false;
    for k: slot_t do
      if !found & !log[k].valid then
        found := true;
        log[k].valid := true;
        log[k].slot := s;
      endif;
    end;
    assert found "log overrun";
    entry[s].record_state := LOGGED;
  end;
end;

-- log consumer: apply the record to the chunk map, then take it
rule "record taken"
  log[0].valid
==>
var s: slot_t;
begin
  s := log[0].slot;
  if !entry[s].valid | entry[s].record_state != LOGGED then
    error "record taken for an entry that does not expect it";
  endif;
  chunk_map[entry[s].volume][entry[s].chunk] := entry[s].target;
  entry[s].record_state := TAKEN;
  log[0] := log[1];
  log[1].valid := false;
  undefine log[1].slot;
end;

-- scoreboard: retire
ruleset s: slot_t do
  rule "entry retires"
    entry[s].valid & entry[s].record_state = TAKEN & entry[s].issued
    & (entry[s].copy = NO_COPY | entry[s].copy = COPIED)
  ==>
  begin
    undefine entry[s];
    entry[s].valid := false;
  end;
end;

-- firmware: refill the free list
rule "firmware pushes a free chunk"
  pushed < FRESH & count_words() < FREE_WORDS
==>
var n: word_count;
begin
  n := count_words();
  free_list[n].valid := true;
  free_list[n].chunk := VOLUMES * CHUNKS + pushed;
  pushed := pushed + 1;
end;

-- firmware: snapshot, step 1 sets HOLD
rule "firmware sets hold"
  snapshots_left > 0 & !hold
==>
begin
  hold := true;
end;

-- firmware: snapshot, step 2 fills once drained
ruleset v: volume_t do
  rule "firmware takes a snapshot"
    hold & drained()
  ==>
  begin
    snapshot[v] := snapshot[v] + 1;
    for c: chunk_t do
      owned[v][c] := false;
      if held_by[current(v, c)] = 0 then
        held_by[current(v, c)] := snapshot[v];
      endif;
    end;
    snapshots_left := snapshots_left - 1;
    hold := false;
  end;
end;

rule "idle"
  next_id = COMMANDS & !hold & count_wait() = 0 & count_out() = 0
  & !exists s: slot_t do entry[s].valid end
==>
begin
end;

ruleset o0: boolean; o1: boolean do
  startstate "ownership"
  begin
    next_id := 0;
    owned[0][0] := o0;
    owned[1][0] := o1;
    for v: volume_t do
      snapshot[v] := 1;
      for c: chunk_t do
        latest[v][c][0] := 0;
        latest[v][c][1] := 0;
        last_left[v][c].valid := false;
        undefine last_left[v][c].id;
        chunk_map[v][c] := v * CHUNKS + c;
      end;
    end;
    for k: physical_t do
      if k < VOLUMES * CHUNKS then
        data[k][0] := 0;
        data[k][1] := 0;
        if owned[k / CHUNKS][k % CHUNKS] then
          held_by[k] := 0;
        else
          held_by[k] := 1;
        endif;
      else
        data[k][0] := GARBAGE;
        data[k][1] := GARBAGE;
        held_by[k] := 0;
      endif;
    end;
    for w: place_t do
      wait[w].valid := false;
      undefine wait[w].p;
    end;
    for k: out_t do
      out[k].valid := false;
      undefine out[k].p;
    end;
    for s: slot_t do
      undefine entry[s];
      entry[s].valid := false;
      copy_queue[s].valid := false;
      undefine copy_queue[s].slot;
      log[s].valid := false;
      undefine log[s].slot;
    end;
    context.state := IDLE;
    undefine context.slot;
    undefine context.data;
    for k: word_t do
      free_list[k].valid := false;
      undefine free_list[k].chunk;
    end;
    hold := false;
    snapshots_left := SNAPSHOTS;
    pushed := 0;
    copy_errors_left := COPY_ERRORS;
  end;
end;

invariant "owned chunk held by a snapshot"
  forall v: volume_t do forall c: chunk_t do
    owned[v][c] -> held_by[current(v, c)] = 0
  end end;

invariant "chunk map names a fresh chunk before its data is complete"
  forall v: volume_t do forall c: chunk_t do
    !entry_on(v, c) -> data[chunk_map[v][c]][0] != GARBAGE
                       & data[chunk_map[v][c]][1] != GARBAGE
  end end;

liveness "every command completes"
  next_id = COMMANDS & !hold & count_wait() = 0 & count_out() = 0
  & !exists s: slot_t do entry[s].valid end;
