-- Barwing-COW lookup pipeline, edges 1 to 5

const
  -- ordering fixes, each turned off in turn by model-faults
  SAME_BANK_HOLD: true;

  -- a released waiting redirect carries a slot and a word to its decision
  RESERVE_BEFORE_RELEASE: true;

  -- a new redirect defers to waiting redirects and to a released one at edge 3
  ARRIVAL_ORDER: true;

  -- a full write-back buffer writes its bank before any read of the bank
  WRITE_BACK_FIRST: true;

  -- the edge 1 compare also holds matches on reads in edges 2 to 5
  MATCH_READS: true;

  -- a piece with a match still pending waits at edge 5, not edge 3
  QUEUE_IN_ORDER: true;

  -- a piece leaves edge 2 only with a wait place for it and edges 3 to 5
  WAIT_CREDIT: true;

  -- a registered hit clears when its slot retires
  CLEAR_HIT_ON_RETIRE: true;

  -- no redirect takes or is released with a slot and a word while the log
  -- memory drains
  LOG_DRAIN_HOLD: true;

  -- the drain is kept only while the log memory holds records
  DRAIN_ENDS_WHEN_EMPTY: true;

  -- off only to see what follows a redirect that passes a waiting one
  CHECK_REDIRECT_ORDER: true;

  PIECES: 4;
  CHUNKS: 4;
  BANKS: 2;
  ROWS: 2;
  BITS: 2;
  SLOTS: 2;
  WAIT_PLACES: 3;
  FREE_WORDS: 2;
  DRAIN_CYCLES: 24;
  LOG_DRAIN_CYCLES: 3;

type
  piece_id: 0..PIECES-1;
  piece_count: 0..PIECES;
  chunk_t: 0..CHUNKS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  bit_t: 0..BITS-1;
  index_t: 0..BANKS*ROWS*BITS-1;
  slot_t: 0..SLOTS-1;
  slot_count: 0..SLOTS;
  place_t: 0..WAIT_PLACES-1;
  place_count: 0..WAIT_PLACES;
  word_count: 0..FREE_WORDS;
  stage_t: 1..4;
  log_count: 0..SLOTS;

  -- the log head and consumer in one cycle
  -- 0: room for a read, 1: room and a record taken in this cycle and the
  -- one before, 2: no room, 3: head full and no record taken. With the
  -- memory empty, 0 lets a push pass the memory and 2 sends it in.
  log_event_t: 0..3;

  op_t: enum { READ, WRITE };
  word_t: array [bit_t] of boolean;

  piece_t: record
    id: piece_id;
    chunk: chunk_t;
    op: op_t;
    hit: array [slot_t] of boolean;
    pending: array [piece_id] of boolean;
    behind: boolean;
    word: word_t;
    redirect_wait: boolean;
    reserved: boolean;
    released: boolean;
  end;

  holder_t: record
    valid: boolean;
    p: piece_t;
  end;

  place_state_t: record
    valid: boolean;
    candidate: boolean;
    p: piece_t;
  end;

  entry_t: record
    valid: boolean;
    chunk: chunk_t;
  end;

  buffer_t: record
    valid: boolean;
    row: row_t;
    word: word_t;
  end;

  read_t: record
    valid: boolean;
    bank: bank_t;
  end;

var
  stage: array [stage_t] of holder_t;
  edge5_full: boolean;
  wait: array [place_t] of place_state_t;
  entry: array [slot_t] of entry_t;
  sram: array [bank_t] of array [row_t] of word_t;
  buffer: array [bank_t] of buffer_t;
  last_read: read_t;
  free_words: word_count;
  slot_retired: boolean;
  next_id: piece_count;
  owned: array [chunk_t] of boolean;
  log_stored: log_count;
  log_draining: boolean;

-- bitmap index mapping
-- Chunks 0 and 2 share a word, chunk 3 is in the same bank as 0 on the
-- other row, and chunk 1 is alone in bank 1.
function index_of(c: chunk_t): index_t;
begin
  if c = 3 then
    return 4;
  endif;
  return c;
end;

function bank_of(c: chunk_t): bank_t;
begin
  return index_of(c) % BANKS;
end;

function bit_of(c: chunk_t): bit_t;
begin
  return (index_of(c) / BANKS) % BITS;
end;

function row_of(c: chunk_t): row_t;
begin
  return index_of(c) / (BANKS * BITS);
end;

function effective_bit(c: chunk_t): boolean;
begin
  if buffer[bank_of(c)].valid & buffer[bank_of(c)].row = row_of(c) then
    return buffer[bank_of(c)].word[bit_of(c)];
  endif;
  return sram[bank_of(c)][row_of(c)][bit_of(c)];
end;

function live_entries(): slot_count;
var n: slot_count;
begin
  n := 0;
  for s: slot_t do
    if entry[s].valid then
      n := n + 1;
    endif;
  end;
  return n;
end;

function live_entry_on(c: chunk_t): boolean;
begin
  return exists s: slot_t do entry[s].valid & entry[s].chunk = c end;
end;

-- a slot retired in the last cycle is not yet counted free
function slots_taken(): 0..SLOTS+1;
begin
  return live_entries() + (slot_retired ? 1 : 0);
end;

-- released redirects in edges 3 and 4 hold a slot and a word each
function reservations(): slot_count;
var n: slot_count;
begin
  n := 0;
  for k: stage_t do
    if k >= 3 & stage[k].valid & stage[k].p.reserved then
      n := n + 1;
    endif;
  end;
  return n;
end;

-- slot and word free beyond the reservations
function spare_resources(): boolean;
var held: slot_count;
begin
  held := reservations();
  return free_words > held & SLOTS > slots_taken() + held;
end;

function redirect_waiting(): boolean;
begin
  return exists w: place_t do wait[w].valid & wait[w].p.redirect_wait end;
end;

function waiting(): place_count;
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

-- an earlier released piece of the chunk still in edges 3 to 5
function released_in_lookup(c: chunk_t): boolean;
begin
  return exists k: stage_t do
    k >= 2 & stage[k].valid & stage[k].p.chunk = c & stage[k].p.released
  end;
end;

-- an older piece of the chunk still before its decision
function older_undecided(c: chunk_t; id: piece_id): boolean;
begin
  return exists k: stage_t do
           k <= 3 & stage[k].valid & stage[k].p.chunk = c & stage[k].p.id < id
         end
         | exists w: place_t do
           wait[w].valid & wait[w].p.chunk = c & wait[w].p.id < id
         end;
end;

-- a waiting piece with nothing ahead of it on its chunk
function place_clear(w: place_t; retiring: boolean; rs: slot_t): boolean;
begin
  return !exists s: slot_t do
           entry[s].valid & entry[s].chunk = wait[w].p.chunk
           & !(retiring & s = rs)
         end
         & !exists k: place_t do
           k < w & wait[k].valid & wait[k].p.chunk = wait[w].p.chunk
         end
         & !released_in_lookup(wait[w].p.chunk);
end;

function bank_held(b: bank_t): boolean;
begin
  return (SAME_BANK_HOLD & last_read.valid & last_read.bank = b)
         | (WRITE_BACK_FIRST & buffer[b].valid);
end;

-- a write that may still redirect
function write_to_come(): boolean;
begin
  return next_id < PIECES
         | exists k: stage_t do stage[k].valid & stage[k].p.op = WRITE end
         | exists w: place_t do wait[w].valid & wait[w].p.op = WRITE end;
end;

-- strip fields that only the lookup stages use
procedure park(var p: piece_t);
begin
  undefine p.hit;
  undefine p.pending;
  undefine p.behind;
  undefine p.word;
end;

procedure clear_match(var p: piece_t);
begin
  for s: slot_t do
    p.hit[s] := false;
  end;
  for i: piece_id do
    p.pending[i] := false;
  end;
  p.behind := false;
end;

-- resolve matches pending on a write that has just decided
procedure resolve(var p: piece_t; writer: piece_id; outcome: 0..2; slot: slot_t);
begin
  if p.pending[writer] then
    p.pending[writer] := false;
    switch outcome
    case 1:
      p.hit[slot] := true;
    case 2:
      p.behind := true;
    endswitch;
  endif;
end;

procedure append_wait(p: piece_t);
var w: place_count;
begin
  w := waiting();
  assert w < WAIT_PLACES "wait queue overrun";
  wait[w].valid := true;
  wait[w].candidate := false;
  wait[w].p := p;
  park(wait[w].p);
end;

procedure remove_wait(w: place_t);
begin
  for k: place_t do
    if k >= w & k < WAIT_PLACES - 1 then
      wait[k] := wait[k + 1];
    endif;
  end;
  wait[WAIT_PLACES - 1].valid := false;
  wait[WAIT_PLACES - 1].candidate := false;
  undefine wait[WAIT_PLACES - 1].p;
end;

-- one rising edge of clk
procedure edge(arrive: boolean; c: chunk_t; o: op_t; refill: boolean;
               retiring: boolean; rs: slot_t; out_ready: boolean;
               log_event: log_event_t);
var
  incoming: piece_t;
  have_incoming: boolean;
  p: piece_t;
  clean: boolean;
  release: place_count;
  spare: boolean;
  take: boolean;
  waiter: boolean;
  release_pending: boolean;
  queued: place_count;
  outcome: 0..2;
  slot: slot_t;
  decided: boolean;
  load: boolean;
  load_bank: bank_t;
  load_row: row_t;
  load_word: word_t;
  r3_free: boolean;
  r4_free: boolean;
  r2_free: boolean;
  r2_must_wait: boolean;
  credit: boolean;
  r2_to_wait: boolean;
  read_valid: boolean;
  read_bank: bank_t;
  word: word_t;
  found: boolean;
  head_room: boolean;
  drain_next: boolean;
  written: boolean;
  kept: boolean;
begin
  queued := waiting();
  spare := spare_resources();
  take := spare & !(LOG_DRAIN_HOLD & log_draining);
  waiter := redirect_waiting();
  release_pending := exists w: place_t do
                       wait[w].valid & wait[w].candidate
                     end;
  credit := !WAIT_CREDIT
            | queued + (stage[3].valid ? 1 : 0) + (stage[4].valid ? 1 : 0)
              < WAIT_PLACES;

  -- compare the piece in edge 1
  have_incoming := stage[1].valid;
  if have_incoming then
    incoming := stage[1].p;
    for s: slot_t do
      incoming.hit[s] := entry[s].valid & entry[s].chunk = incoming.chunk
                         & !(retiring & s = rs);
    end;
    for i: piece_id do
      incoming.pending[i] := false;
    end;
    for k: stage_t do
      if k >= 2 & stage[k].valid & stage[k].p.chunk = incoming.chunk
         & (MATCH_READS | stage[k].p.op = WRITE) then
        incoming.pending[stage[k].p.id] := true;
      endif;
    end;
    incoming.behind := exists w: place_t do
      wait[w].valid & wait[w].p.chunk = incoming.chunk
    end;
  endif;

  -- pick the oldest candidate that may read now
  -- A waiting redirect goes only as the oldest one, and only while a slot
  -- and a word are free beyond those that released redirects hold.
  release := WAIT_PLACES;
  for w: place_t do
    if release = WAIT_PLACES & wait[w].valid & wait[w].candidate then
      clean := true;
      if wait[w].p.redirect_wait then
        clean := take
                 & !exists k: place_t do
                   k < w & wait[k].valid & wait[k].p.redirect_wait
                 end;
      endif;
      if clean & bank_held(bank_of(wait[w].p.chunk)) then
        clean := false;
      endif;
      if clean then
        release := w;
      endif;
    endif;
  end;

  -- find the candidates of the next cycle
  for w: place_t do
    wait[w].candidate := wait[w].valid & place_clear(w, retiring, rs)
                         & (!wait[w].p.redirect_wait | take);
  end;

  -- edge 6: the piece decided last cycle leaves
  if edge5_full & out_ready then
    edge5_full := false;
  endif;

  -- edge 5: decide
  load := false;
  decided := false;
  slot := 0;
  r4_free := !stage[4].valid;
  if stage[4].valid & !edge5_full then
    p := stage[4].p;
    assert !exists i: piece_id do p.pending[i] end
      "decision with a match still pending";
    outcome := 0;
    if (exists s: slot_t do p.hit[s] end) | p.behind then
      if queued < WAIT_PLACES then
        outcome := 2;
        p.redirect_wait := false;
      endif;
    elsif p.op = READ | p.word[bit_of(p.chunk)] then
      decided := true;
    else
      if p.reserved then
        found := true;
      elsif p.redirect_wait then
        found := take;
      else
        found := take
                 & (!ARRIVAL_ORDER
                    | (!waiter & !(stage[3].valid & stage[3].p.reserved)));
      endif;
      if found then
        decided := true;
        outcome := 1;
      elsif queued < WAIT_PLACES then
        outcome := 2;
        p.redirect_wait := true;
      endif;
    endif;

    if decided then
      assert !live_entry_on(p.chunk) "piece passes a live redirect of its chunk";
      assert !older_undecided(p.chunk, p.id)
        "pieces of one chunk leave out of order";
      if p.op = WRITE & outcome = 0 then
        assert owned[p.chunk] "in-place write to a chunk that is not owned";
      endif;
      if outcome = 1 then
        assert !owned[p.chunk] "redirect of an owned chunk";
        assert free_words > 0 & slots_taken() < SLOTS
          "redirect without a free slot or word";
        assert !CHECK_REDIRECT_ORDER | p.redirect_wait
               | (!waiter & !(stage[3].valid & stage[3].p.redirect_wait))
          "redirect passes an older waiting redirect";
        assert p.reserved | !log_draining
          "redirect takes a slot and a word while the log drains";
        owned[p.chunk] := true;
        free_words := free_words - 1;
        found := false;
        for s: slot_t do
          if !found & !entry[s].valid then
            found := true;
            slot := s;
          endif;
        end;
        entry[slot].valid := true;
        entry[slot].chunk := p.chunk;
        load := true;
        load_bank := bank_of(p.chunk);
        load_row := row_of(p.chunk);
        load_word := p.word;
        load_word[bit_of(p.chunk)] := true;

        -- bypass to the piece selecting its bit at this edge
        if stage[3].valid & bank_of(stage[3].p.chunk) = load_bank
           & row_of(stage[3].p.chunk) = load_row then
          stage[3].p.word := load_word;
        endif;
      endif;
      edge5_full := true;
      r4_free := true;
    elsif outcome = 2 then
      append_wait(p);
      queued := queued + 1;
      r4_free := true;
    endif;

    -- resolve matches on this piece
    if r4_free then
      for k: stage_t do
        if k >= 2 & k <= 3 & stage[k].valid then
          resolve(stage[k].p, p.id, outcome, slot);
        endif;
      end;
      if have_incoming then
        resolve(incoming, p.id, outcome, slot);
      endif;
    endif;
  endif;

  -- registered hits clear when their slot retires
  if retiring & CLEAR_HIT_ON_RETIRE then
    for k: stage_t do
      if k >= 2 & stage[k].valid then
        stage[k].p.hit[rs] := false;
      endif;
    end;
  endif;

  -- edge 4: select the bit
  r3_free := !stage[3].valid;
  if stage[3].valid & r4_free then
    stage[4] := stage[3];
    r3_free := true;
  elsif r4_free then
    stage[4].valid := false;
    undefine stage[4].p;
  endif;
  if stage[3].valid & r3_free then
    stage[3].valid := false;
    undefine stage[3].p;
  endif;

  -- edge 3: wait or read the bank
  read_valid := false;
  r2_must_wait := false;
  r2_to_wait := false;
  r2_free := !stage[2].valid;
  if stage[2].valid then
    r2_must_wait := (exists s: slot_t do stage[2].p.hit[s] end)
                    | stage[2].p.behind;
    if QUEUE_IN_ORDER & exists i: piece_id do stage[2].p.pending[i] end then
      r2_must_wait := false;
    endif;
    r2_to_wait := r2_must_wait & queued < WAIT_PLACES & credit;
  endif;

  if r3_free & release < WAIT_PLACES then
    p := wait[release].p;
    remove_wait(release);
    clear_match(p);
    p.released := true;
    p.reserved := RESERVE_BEFORE_RELEASE & p.redirect_wait;
    assert !p.redirect_wait | !log_draining
      "redirect takes a slot and a word while the log drains";
    read_valid := true;
    read_bank := bank_of(p.chunk);
    stage[3].valid := true;
    stage[3].p := p;
  elsif r3_free & stage[2].valid & !r2_must_wait & credit & !release_pending then
    if !bank_held(bank_of(stage[2].p.chunk)) then
      read_valid := true;
      read_bank := bank_of(stage[2].p.chunk);
      stage[3] := stage[2];
      stage[3].p.redirect_wait := false;
      stage[3].p.reserved := false;
      r2_free := true;
    endif;
  endif;

  if read_valid then
    word := sram[read_bank][row_of(stage[3].p.chunk)];
    if buffer[read_bank].valid
       & buffer[read_bank].row = row_of(stage[3].p.chunk) then
      word := buffer[read_bank].word;
    endif;
    if load & load_bank = read_bank & load_row = row_of(stage[3].p.chunk) then
      word := load_word;
    endif;
    stage[3].p.word := word;
    last_read.valid := true;
    last_read.bank := read_bank;
  else
    last_read.valid := false;
    undefine last_read.bank;
  endif;

  if r2_to_wait then
    p := stage[2].p;
    p.redirect_wait := false;
    p.reserved := false;
    append_wait(p);
    if have_incoming then
      resolve(incoming, p.id, 2, 0);
    endif;
    r2_free := true;
  endif;

  -- edge 2: register the compare
  if r2_free then
    if have_incoming then
      stage[2].valid := true;
      stage[2].p := incoming;
      stage[1].valid := false;
      undefine stage[1].p;
    else
      stage[2].valid := false;
      undefine stage[2].p;
    endif;
  endif;

  -- edge 1: take a new piece
  if !stage[1].valid & arrive & next_id < PIECES then
    stage[1].valid := true;
    undefine stage[1].p;
    stage[1].p.id := next_id;
    stage[1].p.chunk := c;
    stage[1].p.op := o;
    stage[1].p.redirect_wait := false;
    stage[1].p.reserved := false;
    stage[1].p.released := false;
    next_id := next_id + 1;
  endif;

  -- write-back buffers drain in a cycle without a read
  written := load;
  for b: bank_t do
    if buffer[b].valid & !(read_valid & read_bank = b) then
      written := true;
      sram[b][buffer[b].row] := buffer[b].word;
      buffer[b].valid := false;
      undefine buffer[b].row;
      undefine buffer[b].word;
    endif;
  end;
  if load then
    buffer[load_bank].valid := true;
    buffer[load_bank].row := load_row;
    buffer[load_bank].word := load_word;
  endif;

  -- check the bits only in a cycle that changes them
  if written then
    for k: chunk_t do
      kept := effective_bit(k);
      assert kept | !owned[k] "ownership bit lost";
      assert !kept | owned[k] "ownership bit set without a redirect";
    end;
  endif;

  -- retire and refill
  slot_retired := retiring;
  if retiring then
    entry[rs].valid := false;
    undefine entry[rs].chunk;
  endif;
  if refill then
    free_words := free_words + 1;
  endif;

  -- Count the list empty once no write is left to take a word, so that
  -- states differ only in a count that still matters.
  if !write_to_come() then
    free_words := 0;
  endif;

  -- register the drain from the memory as it stood in this cycle
  head_room := log_event <= 1;
  if DRAIN_ENDS_WHEN_EMPTY then
    drain_next := log_stored > 0
                  & ((log_draining & log_event != 3)
                     | (head_room & log_event = 1));
  else
    drain_next := (log_draining & log_event != 3)
                  | (log_stored > 0 & head_room & log_event = 1);
  endif;

  -- push the record of a redirect, or read the memory in a cycle without one
  -- A record belongs to a live entry, so the memory never holds more records
  -- than there are live entries.
  if load then
    if log_stored > 0 | log_event >= 2 then
      assert log_stored < SLOTS "log memory overrun";
      log_stored := log_stored + 1;
    endif;
  elsif log_stored > 0 & head_room then
    log_stored := log_stored - 1;
  endif;
  log_draining := drain_next;
end;

ruleset owned_at_start: boolean do
  startstate "bitmap"
  begin
    for k: stage_t do
      stage[k].valid := false;
      undefine stage[k].p;
    end;
    edge5_full := false;
    for w: place_t do
      wait[w].valid := false;
      wait[w].candidate := false;
      undefine wait[w].p;
    end;
    for s: slot_t do
      entry[s].valid := false;
      undefine entry[s].chunk;
    end;
    for b: bank_t do
      for r: row_t do
        for i: bit_t do
          sram[b][r][i] := false;
        end;
      end;
      buffer[b].valid := false;
      undefine buffer[b].row;
      undefine buffer[b].word;
    end;
    for k: chunk_t do
      owned[k] := k = 1 & owned_at_start;
    end;
    for k: chunk_t do
      sram[bank_of(k)][row_of(k)][bit_of(k)] := owned[k];
    end;
    last_read.valid := false;
    undefine last_read.bank;
    log_stored := 0;
    log_draining := false;
    free_words := 0;
    slot_retired := false;
    next_id := 0;
  end;
end;

-- a redirect could be decided and push its record in this cycle
function could_push(out_ready: boolean): boolean;
begin
  return stage[4].valid & stage[4].p.op = WRITE & (out_ready | !edge5_full);
end;

-- new piece: 0 for none, then reads of chunks 0 to 3, then writes
function arrival_chunk(arrival: 0..2*CHUNKS): chunk_t;
begin
  if arrival = 0 then
    return 0;
  endif;
  return (arrival - 1) % CHUNKS;
end;

function arrival_op(arrival: 0..2*CHUNKS): op_t;
begin
  if arrival > CHUNKS then
    return WRITE;
  endif;
  return READ;
end;

-- retired slot: 0 for none
function retire_slot(retire: 0..SLOTS): slot_t;
begin
  if retire = 0 then
    return 0;
  endif;
  return retire - 1;
end;

-- An entry retires only once its record has left the memory. An empty
-- memory offers a choice only for a push, and a push goes into it only
-- behind the record of an older live entry, which stands for the head that
-- must be full first. A drain has no use for a start and no drain for a
-- stall.
ruleset arrival: 0..2*CHUNKS; refill: boolean; retire: 0..SLOTS;
        out_ready: boolean; log_event: log_event_t do
  rule "clock"
    (out_ready | edge5_full)
    & (arrival = 0 | next_id < PIECES)
    & (!refill | (free_words < FREE_WORDS & write_to_come()))
    & (retire = 0
       | (entry[retire_slot(retire)].valid & live_entries() > log_stored))
    & (log_stored = 0
       -> (log_event = 0
           | (log_event = 2 & could_push(out_ready) & live_entries() > 0)))
    & (log_draining -> log_event != 1)
    & (!log_draining -> log_event != 3)
  ==>
  begin
    edge(arrival > 0, arrival_chunk(arrival), arrival_op(arrival), refill,
         retire > 0, retire_slot(retire), out_ready, log_event);
  end;
end;

function reservations_covered(): boolean;
var held: slot_count;
begin
  held := reservations();
  return held <= free_words & slots_taken() + held <= SLOTS;
end;

function drained(): boolean;
begin
  return !stage[1].valid & !stage[2].valid & !stage[3].valid
         & !stage[4].valid & waiting() = 0;
end;

-- from every state, a willing environment lets every piece leave and ends
-- every log drain
rule "drain check"
  !drained() | log_stored > 0 | log_draining
==>
var
  saved_stage: array [stage_t] of holder_t;
  saved_edge5_full: boolean;
  saved_wait: array [place_t] of place_state_t;
  saved_entry: array [slot_t] of entry_t;
  saved_sram: array [bank_t] of array [row_t] of word_t;
  saved_buffer: array [bank_t] of buffer_t;
  saved_last_read: read_t;
  saved_free_words: word_count;
  saved_slot_retired: boolean;
  saved_next_id: piece_count;
  saved_owned: array [chunk_t] of boolean;
  saved_log_stored: log_count;
  saved_log_draining: boolean;
  cycles: 0..DRAIN_CYCLES;
  drain_run: 0..LOG_DRAIN_CYCLES;
  oldest: slot_t;
begin
  saved_stage := stage;
  saved_edge5_full := edge5_full;
  saved_wait := wait;
  saved_entry := entry;
  saved_sram := sram;
  saved_buffer := buffer;
  saved_last_read := last_read;
  saved_free_words := free_words;
  saved_slot_retired := slot_retired;
  saved_next_id := next_id;
  saved_owned := owned;
  saved_log_stored := log_stored;
  saved_log_draining := log_draining;

  -- run with no new pieces, be_ ready, a refill every cycle, the oldest
  -- entry retired as soon as its record has left the memory, and the log
  -- consumer taking a record every cycle
  cycles := 0;
  drain_run := 0;
  while (!drained() | log_stored > 0 | log_draining) & cycles < DRAIN_CYCLES do
    if log_draining then
      assert drain_run < LOG_DRAIN_CYCLES "log drain never ends";
      drain_run := drain_run + 1;
    else
      drain_run := 0;
    endif;
    oldest := 0;
    if !entry[0].valid then
      oldest := SLOTS - 1;
    endif;
    edge(false, 0, READ, free_words < FREE_WORDS,
         entry[oldest].valid & live_entries() > log_stored, oldest, true, 1);
    cycles := cycles + 1;

    -- hold the invariant on every drained cycle too
    assert reservations_covered() "redirect without a free slot or word";
  end;
  assert !log_draining "log drain never ends";
  assert drained() "pieces never leave the lookup";

  stage := saved_stage;
  edge5_full := saved_edge5_full;
  wait := saved_wait;
  entry := saved_entry;
  sram := saved_sram;
  buffer := saved_buffer;
  last_read := saved_last_read;
  free_words := saved_free_words;
  slot_retired := saved_slot_retired;
  next_id := saved_next_id;
  owned := saved_owned;
  log_stored := saved_log_stored;
  log_draining := saved_log_draining;
end;

invariant "redirect without a free slot or word"
  reservations_covered();

