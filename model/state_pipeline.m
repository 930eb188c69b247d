-- ============================================================================
-- state_pipeline.m
-- Slot, stash and maintenance step model of the state engine
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

-- Buckets have one way, so three keys fill the two buckets of a third and
-- force it into the stash. The overflow count saturates at one so that the
-- saturated case is reached with three keys. The fourth bucket and key are
-- used only by the scenario that needs a move of level 2.
const
  SLOTS          : 2;
  BUCKETS        : 4;
  KEYS           : 4;
  STASH          : 1;
  PORTS          : 2;
  QUEUE_DEPTH    : 2;
  WRITE_DEPTH    : 4;
  REQUESTS       : 2;
  SWEEPS         : 2;
  RESETS         : 1;
  EXPIRIES       : 1;
  OVERFLOW_MAX   : 1;
  MOVE_DEPTH     : 2;
  LAYOUTS        : 256;    -- 4 ^ KEYS start placements

type
  slot_t         : scalarset(SLOTS);
  bucket_t       : 0..BUCKETS-1;
  key_t          : 0..KEYS-1;
  stash_t        : 0..STASH-1;
  port_t         : scalarset(PORTS);
  tag_t          : 0..REQUESTS-1;
  position_t     : 0..QUEUE_DEPTH-1;
  depth_t        : 0..QUEUE_DEPTH;
  write_index_t  : 0..WRITE_DEPTH-1;
  write_count_t  : 0..WRITE_DEPTH;
  version_t      : 0..1;
  overflow_t     : 0..OVERFLOW_MAX;
  candidate_t    : 0..1;

  request_kind_t : enum { OPEN, UPDATE, CLOSE };
  slot_kind_t    : enum { LOOKUP, RELOCATE, PLACE, FREE, STASH_FREE };
  phase_t        : enum { IDLE, READ_P, READ_S, WRITE, DONE };
  place_t        : enum { ABSENT, AT_PRIMARY, AT_SECONDARY, STASHED };
  scenario_t     : enum { TWO_LOOKUPS, LOOKUP_AND_SWEEPS, REQUESTS_AND_RESET,
                          DEEP_MIGRATION };

  job_t          : enum { NO_JOB, SWEEP_JOB, MIGRATE_JOB };
  stage_t        : enum { SEARCH_BUCKET, FREE_WAIT, SCAN_STASH, STASH_FREE_WAIT,
                          SEARCH_P, SEARCH_S, SEARCH_ALTERNATE, SEARCH_MIDDLE,
                          SEARCH_FAR, RELOCATE_FAR_WAIT, RELOCATE_WAIT,
                          PLACE_WAIT };

  entry_t : record
    valid        : boolean;
    key          : key_t;
    secondary    : boolean;
    expired      : boolean;
    version      : version_t;
  end;

  -- State and key word of the one way, with the overflow count of way 0
  bucket_word_t : record
    entry        : entry_t;
    overflow     : overflow_t;
  end;

  stash_entry_t : record
    valid        : boolean;
    key          : key_t;
    expired      : boolean;
    version      : version_t;
    retry        : boolean;
    passed_p     : boolean;
    passed_s     : boolean;
  end;

  slot_rec_t : record
    phase        : phase_t;
    kind         : slot_kind_t;
    key          : key_t;
    request      : request_kind_t;
    port         : port_t;
    tag          : tag_t;
    to_secondary : boolean;
    stash_index  : stash_t;
    older        : array [slot_t] of boolean;
    wait_p       : array [slot_t] of boolean;
    wait_s       : array [slot_t] of boolean;
    copy_p       : bucket_word_t;
    copy_s       : bucket_word_t;
    read_s       : boolean;
    stash_hit    : boolean;
    hit_index    : stash_t;
    ready        : boolean;
    unanswered   : boolean;
    writes       : write_count_t;
  end;

  write_t : record
    bucket       : bucket_t;
    word         : bucket_word_t;
    slot         : slot_t;
  end;

  request_t : record
    valid        : boolean;
    key          : key_t;
    kind         : request_kind_t;
    port         : port_t;
    tag          : tag_t;
  end;

  result_t : record
    valid        : boolean;
    port         : port_t;
    tag          : tag_t;
  end;

  order_entry_t : record
    lookup       : boolean;
    tag          : tag_t;
    answered     : boolean;
  end;

  order_queue_t : record
    count        : depth_t;
    entry        : array [position_t] of order_entry_t;
  end;

  maint_rec_t : record
    job          : job_t;
    stage        : stage_t;
    bucket       : bucket_t;
    index        : stash_t;
    key          : key_t;
    copy_p       : bucket_word_t;
    copy_s       : bucket_word_t;
    copy_middle  : bucket_word_t;
    candidate    : candidate_t;
    issue        : boolean;
    step_kind    : slot_kind_t;
    step_key     : key_t;
    step_to_secondary : boolean;
  end;

var
  memory         : array [bucket_t] of bucket_word_t;
  stash          : array [stash_t] of stash_entry_t;
  slot           : array [slot_t] of slot_rec_t;
  write_queue    : array [write_index_t] of write_t;
  write_count    : write_count_t;
  request_fifo   : request_t;
  result_fifo    : result_t;
  order_queue    : array [port_t] of order_queue_t;
  maint          : maint_rec_t;
  migrate_next   : stash_t;
  swept          : boolean;
  sweeps_due     : 0..SWEEPS;
  migrated_last  : boolean;
  live           : array [key_t] of boolean;
  version        : array [key_t] of version_t;
  requests_left  : 0..REQUESTS;
  sweeps_left    : 0..SWEEPS;
  resets_left    : 0..RESETS;
  expiries_left  : 0..EXPIRIES;
  bypass_allowed : boolean;
  fourth_key     : boolean;
  search_depth   : 1..MOVE_DEPTH;
  expire_first   : boolean;
  one_port       : boolean;
  last_port      : port_t;
  start_ok       : boolean;

-- ----------------------------------------------------------------------------
-- Abstract hash
-- ----------------------------------------------------------------------------

-- Key 0 uses buckets 0 and 1, key 1 buckets 0 and 2, key 2 buckets 1 and 2,
-- so every pair of these keys shares a bucket. Key 3 uses buckets 2 and 3.
function primary_of(k: key_t): bucket_t;
begin
  switch k
    case 0, 1: return 0;
    case 2:    return 1;
  else         return 2;
  endswitch;
end;

function secondary_of(k: key_t): bucket_t;
begin
  switch k
    case 0:    return 1;
    case 1, 2: return 2;
  else         return 3;
  endswitch;
end;

function alternate_of(k: key_t; secondary: boolean): bucket_t;
begin
  if secondary then return primary_of(k); else return secondary_of(k); endif;
end;

function home_of(k: key_t; secondary: boolean): bucket_t;
begin
  if secondary then return secondary_of(k); else return primary_of(k); endif;
end;

function touches(k: key_t; b: bucket_t): boolean;
begin
  return primary_of(k) = b | secondary_of(k) = b;
end;

-- ----------------------------------------------------------------------------
-- Words and stash
-- ----------------------------------------------------------------------------

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_stash_entry(var e: stash_entry_t);
begin
  undefine e;
  e.valid := false;
end;

function matches(w: bucket_word_t; k: key_t; secondary: boolean): boolean;
begin
  return w.entry.valid & w.entry.key = k & w.entry.secondary = secondary;
end;

function stash_of(k: key_t): 0..STASH;
begin
  for e: stash_t do
    if stash[e].valid & stash[e].key = k then return e; endif;
  endfor;
  return STASH;
end;

function stash_free(): 0..STASH;
begin
  for e: stash_t do
    if !stash[e].valid then return e; endif;
  endfor;
  return STASH;
end;

-- ----------------------------------------------------------------------------
-- Slots
-- ----------------------------------------------------------------------------

function holder(i: slot_t): boolean;
begin
  return slot[i].phase = READ_P | slot[i].phase = READ_S
         | slot[i].phase = WRITE;
end;

function reading(i: slot_t): boolean;
begin
  return slot[i].phase = READ_P | slot[i].phase = READ_S;
end;

function waiting_p(i: slot_t): boolean;
begin
  return exists j: slot_t do slot[i].wait_p[j] endexists;
end;

function waiting_s(i: slot_t): boolean;
begin
  return exists j: slot_t do slot[i].wait_s[j] endexists;
end;

function free_slot(): boolean;
begin
  return exists i: slot_t do slot[i].phase = IDLE endexists;
end;

-- Only a slot in a read phase keeps wait masks, and only an unanswered
-- lookup keeps its mask of older lookups.
procedure clear_slot(i: slot_t);
begin
  undefine slot[i];
  slot[i].phase := IDLE;
  for l: slot_t do
    if l != i & slot[l].phase != IDLE & slot[l].unanswered then
      slot[l].older[i] := false;
    endif;
    if l != i & reading(l) then
      slot[l].wait_p[i] := false;
      slot[l].wait_s[i] := false;
    endif;
  endfor;
end;

-- Each bucket of the key has its own mask of older holders. The mask of
-- older lookups holds only those still unanswered.
procedure allocate(i: slot_t; kind: slot_kind_t; k: key_t);
begin
  undefine slot[i];
  slot[i].phase      := READ_P;
  slot[i].kind       := kind;
  slot[i].key        := k;
  slot[i].writes     := 0;
  slot[i].unanswered := false;
  slot[i].ready      := false;
  for j: slot_t do
    if kind = LOOKUP then
      slot[i].older[j] := j != i & slot[j].phase != IDLE & slot[j].unanswered;
    endif;
    slot[i].wait_p[j] := j != i & holder(j) & touches(slot[j].key, primary_of(k));
    slot[i].wait_s[j] := j != i & holder(j) & touches(slot[j].key, secondary_of(k));
  endfor;
end;

-- A released lookup keeps only what its answer needs.
procedure release(i: slot_t);
begin
  slot[i].phase := DONE;
  undefine slot[i].kind;
  undefine slot[i].key;
  undefine slot[i].writes;
  for l: slot_t do
    if l != i & reading(l) then
      slot[l].wait_p[i] := false;
      slot[l].wait_s[i] := false;
    endif;
  endfor;
  if !slot[i].unanswered then clear_slot(i); endif;
end;

procedure push_write(i: slot_t; b: bucket_t; w: bucket_word_t);
begin
  assert write_count < WRITE_DEPTH "write queue overflow";
  write_queue[write_count].bucket := b;
  write_queue[write_count].word   := w;
  write_queue[write_count].slot   := i;
  write_count := write_count + 1;
  slot[i].writes := slot[i].writes + 1;
end;

-- ----------------------------------------------------------------------------
-- Maintenance unit
-- ----------------------------------------------------------------------------

-- A step of the last move needs nothing of the search, and the move before
-- it needs only its candidate.
procedure issue_step(kind: slot_kind_t; k: key_t; to_secondary: boolean;
                     stage: stage_t);
begin
  if stage = RELOCATE_WAIT | stage = PLACE_WAIT then
    undefine maint.copy_p;
    undefine maint.copy_s;
    undefine maint.candidate;
  endif;
  undefine maint.copy_middle;
  maint.issue             := true;
  maint.step_kind         := kind;
  maint.step_key          := k;
  maint.step_to_secondary := to_secondary;
  maint.stage             := stage;
end;

procedure finish_job();
begin
  if maint.job = SWEEP_JOB then swept := true; endif;
  undefine maint;
  maint.job   := NO_JOB;
  maint.issue := false;
end;

procedure migration_failed();
begin
  cover "a migration job fails" true;
  swept := false;
  if stash[maint.index].valid & stash[maint.index].key = maint.key then
    stash[maint.index].retry    := true;
    stash[maint.index].passed_p := false;
    stash[maint.index].passed_s := false;
  endif;
  finish_job();
end;

-- The stash is scanned after the bucket of the sweep job.
procedure scan_from(first: 0..STASH);
var b: bucket_t; k: key_t;
begin
  b := maint.bucket;
  for e: stash_t do
    if e >= first & maint.job = SWEEP_JOB & maint.stage != STASH_FREE_WAIT
       & stash[e].valid then
      k := stash[e].key;
      if primary_of(k) = b & stash[e].expired then
        maint.index := e;
        issue_step(STASH_FREE, k, false, STASH_FREE_WAIT);
      elsif stash[e].retry then
        if primary_of(k) = b then stash[e].passed_p := true; endif;
        if secondary_of(k) = b then stash[e].passed_s := true; endif;
        if stash[e].passed_p & stash[e].passed_s then
          cover "the sweep has passed both buckets of a retry" true;
          stash[e].retry := false;
          undefine stash[e].passed_p;
          undefine stash[e].passed_s;
        endif;
      endif;
    endif;
  endfor;
  if maint.stage != STASH_FREE_WAIT then finish_job(); endif;
end;

function candidate_entry(c: candidate_t): entry_t;
begin
  if c = 0 then return maint.copy_p.entry; else return maint.copy_s.entry; endif;
end;

-- An entry may leave for its secondary only while its bucket's count has room.
function candidate_may_move(c: candidate_t): boolean;
var e: entry_t;
begin
  e := candidate_entry(c);
  if c = 0 then return e.secondary | maint.copy_p.overflow < OVERFLOW_MAX; endif;
  return e.secondary | maint.copy_s.overflow < OVERFLOW_MAX;
end;

function candidate_valid(c: candidate_t): boolean;
var e: entry_t;
begin
  e := candidate_entry(c);
  return e.valid & (c = 0 | maint.copy_p.overflow < OVERFLOW_MAX);
end;

procedure next_middle(first: 0..2);
var c: 0..2;
begin
  c := first;
  while c < 2 do
    if candidate_valid(c) & candidate_may_move(c) then
      maint.candidate := c;
      maint.stage     := SEARCH_MIDDLE;
      return;
    endif;
    c := c + 1;
  endwhile;
  migration_failed();
end;

procedure next_candidate(first: 0..2);
var c: 0..2;
begin
  c := first;
  while c < 2 do
    if candidate_valid(c) then
      maint.candidate := c;
      maint.stage     := SEARCH_ALTERNATE;
      return;
    endif;
    c := c + 1;
  endwhile;
  if search_depth >= 2 then next_middle(0); else migration_failed(); endif;
end;

procedure step_outcome(ok: boolean);
var e: entry_t;
begin
  switch maint.stage
    case FREE_WAIT:
      scan_from(0);
    case STASH_FREE_WAIT:
      maint.stage := SCAN_STASH;
      scan_from(maint.index + 1);
    case RELOCATE_FAR_WAIT:
      if ok then
        e := candidate_entry(maint.candidate);
        issue_step(RELOCATE, e.key, !e.secondary, RELOCATE_WAIT);
      else
        migration_failed();
      endif;
    case RELOCATE_WAIT:
      if ok then issue_step(PLACE, maint.key, false, PLACE_WAIT);
      else migration_failed(); endif;
    case PLACE_WAIT:
      if ok then finish_job(); else migration_failed(); endif;
  else
    error "step outcome without a waiting job";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Decisions of lookups
-- ----------------------------------------------------------------------------

function needs_secondary(i: slot_t): boolean;
begin
  alias s: slot[i] do
  return !matches(s.copy_p, s.key, false) & !s.stash_hit
         & (s.copy_p.overflow != 0
            | (s.request = OPEN & s.copy_p.entry.valid));
  endalias;
end;

procedure decide_lookup(i: slot_t);
var k: key_t; found: boolean; in_s: boolean; hit: entry_t; live_hit: boolean;
    stash_live: boolean; e: entry_t; p: bucket_word_t; sw: bucket_word_t;
    spare: 0..STASH; x: stash_t;
begin
  alias s: slot[i] do
  k     := s.key;
  found := false;
  in_s  := false;
  if matches(s.copy_p, k, false) then
    found := true;
    hit   := s.copy_p.entry;
  elsif s.read_s then
    if matches(s.copy_s, k, true) then
      found := true;
      in_s  := true;
      hit   := s.copy_s.entry;
    endif;
  endif;
  live_hit   := found & !hit.expired;
  stash_live := false;
  if !found & s.stash_hit then
    x := s.hit_index;
    stash_live := stash[x].valid & !stash[x].expired;
  endif;

  -- Checks
  if live_hit then
    assert live[k] "hit on a key that is not live";
    assert hit.version = version[k] "lost update: table entry misses an update";
  elsif stash_live then
    assert live[k] "stash hit on a key that is not live";
    assert stash[x].key = k "stash hit names the entry of another key";
    assert stash[x].version = version[k] "lost update: stash entry misses an update";
  else
    assert !live[k] "false miss of a live key";
  endif;

  p  := s.copy_p;
  sw := s.copy_s;

  if s.request = CLOSE then
    if live_hit then
      if in_s then
        assert p.overflow > 0 "overflow count below zero on close";
        p.overflow := p.overflow - 1;
        clear_entry(sw.entry);
        push_write(i, primary_of(k), p);
        push_write(i, secondary_of(k), sw);
      else
        clear_entry(p.entry);
        push_write(i, primary_of(k), p);
      endif;
      live[k] := false;
    elsif stash_live then
      cover "a close frees a stash entry" true;
      clear_stash_entry(stash[x]);
      live[k] := false;
    endif;

  elsif live_hit | (found & s.request = OPEN) then
    e := hit;
    e.expired  := false;
    e.version  := (version[k] + 1) % 2;
    version[k] := e.version;
    live[k]    := true;
    if in_s & !p.entry.valid then
      cover "a hit in S moves its entry home" true;
      -- Move home on a hit in S
      assert p.overflow > 0 "overflow count below zero on a move home";
      e.secondary := false;
      p.entry     := e;
      p.overflow  := p.overflow - 1;
      clear_entry(sw.entry);
      push_write(i, primary_of(k), p);
      push_write(i, secondary_of(k), sw);
    elsif in_s then
      sw.entry := e;
      push_write(i, secondary_of(k), sw);
    else
      p.entry := e;
      push_write(i, primary_of(k), p);
    endif;

  elsif stash_live | (!found & s.stash_hit & s.request = OPEN) then
    cover "a lookup updates its stash entry" stash_live;
    cover "an open reopens an expired stash entry" !stash_live;
    stash[x].expired := false;
    stash[x].version := (version[k] + 1) % 2;
    version[k]       := stash[x].version;
    live[k]          := true;

  elsif s.request = OPEN then
    undefine e;
    e.valid   := true;
    e.key     := k;
    e.expired := false;
    e.version := (version[k] + 1) % 2;
    if !p.entry.valid then
      e.secondary := false;
      p.entry     := e;
      push_write(i, primary_of(k), p);
      version[k]  := e.version;
      live[k]     := true;
    else
      assert s.read_s "open decided without the secondary bucket";
      if !sw.entry.valid & p.overflow < OVERFLOW_MAX then
        e.secondary := true;
        sw.entry    := e;
        p.overflow  := p.overflow + 1;
        push_write(i, primary_of(k), p);
        push_write(i, secondary_of(k), sw);
        version[k]  := e.version;
        live[k]     := true;
      else
        spare := stash_free();
        cover "an open is refused with the stash full" spare = STASH;
        if spare < STASH then
          undefine stash[spare];
          stash[spare].valid   := true;
          stash[spare].key     := k;
          stash[spare].expired := false;
          stash[spare].version := e.version;
          stash[spare].retry   := false;
          version[k]           := e.version;
          live[k]              := true;
        endif;
      endif;
    endif;
  endif;

  s.ready := true;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Decisions of maintenance steps
-- ----------------------------------------------------------------------------

-- Every step confirms what its search saw on the words it has re-read.
procedure decide_step(i: slot_t);
var k: key_t; ok: boolean; p: bucket_word_t; sw: bucket_word_t; e: entry_t;
    x: stash_t;
begin
  alias s: slot[i] do
  k  := s.key;
  ok := false;
  p  := s.copy_p;
  sw := s.copy_s;

  switch s.kind
    case RELOCATE:
      if s.to_secondary then
        if matches(p, k, false) & !sw.entry.valid
           & p.overflow < OVERFLOW_MAX then
          e := p.entry;
          e.secondary := true;
          sw.entry    := e;
          clear_entry(p.entry);
          p.overflow  := p.overflow + 1;
          ok := true;
        endif;
      else
        if matches(sw, k, true) & !p.entry.valid then
          assert p.overflow > 0 "overflow count below zero on a relocation";
          e := sw.entry;
          e.secondary := false;
          p.entry     := e;
          p.overflow  := p.overflow - 1;
          clear_entry(sw.entry);
          ok := true;
        endif;
      endif;
      if ok then
        push_write(i, primary_of(k), p);
        push_write(i, secondary_of(k), sw);
      endif;

    case PLACE:
      x := s.stash_index;
      if stash[x].valid & stash[x].key = k then
        undefine e;
        e.valid   := true;
        e.key     := k;
        e.expired := stash[x].expired;
        e.version := stash[x].version;
        if !p.entry.valid then
          e.secondary := false;
          p.entry     := e;
          push_write(i, primary_of(k), p);
          ok := true;
        elsif !sw.entry.valid & p.overflow < OVERFLOW_MAX then
          e.secondary := true;
          sw.entry    := e;
          p.overflow  := p.overflow + 1;
          push_write(i, primary_of(k), p);
          push_write(i, secondary_of(k), sw);
          ok := true;
        endif;
        if ok then clear_stash_entry(stash[x]); endif;
      endif;

    case FREE:
      if matches(p, k, false) then
        if p.entry.expired then
          clear_entry(p.entry);
          push_write(i, primary_of(k), p);
          ok := true;
        endif;
      elsif matches(sw, k, true) then
        if sw.entry.expired then
          assert p.overflow > 0 "overflow count below zero on a free";
          p.overflow := p.overflow - 1;
          clear_entry(sw.entry);
          push_write(i, primary_of(k), p);
          push_write(i, secondary_of(k), sw);
          ok := true;
        endif;
      endif;

    case STASH_FREE:
      x := s.stash_index;
      if stash[x].valid & stash[x].key = k & stash[x].expired then
        clear_stash_entry(stash[x]);
        ok := true;
      endif;
  else
    error "lookup decided as a step";
  endswitch;

  cover "a relocation step writes" s.kind = RELOCATE & ok;
  cover "a level-2 relocation step writes"
    s.kind = RELOCATE & ok & maint.stage = RELOCATE_FAR_WAIT;
  cover "a relocation step fails its confirmation" s.kind = RELOCATE & !ok;
  cover "a place step writes into S" s.kind = PLACE & ok & s.writes = 2;
  cover "a place step fails its confirmation" s.kind = PLACE & !ok;
  cover "a free step of the sweep writes" s.kind = FREE & ok;
  cover "a free step finds its entry live again" s.kind = FREE & !ok;
  cover "a stash free step of the sweep runs" s.kind = STASH_FREE & ok;
  step_outcome(ok);
  endalias;
end;

-- The reads, the request and the wait masks are spent once the slot has
-- decided.
procedure decide(i: slot_t);
begin
  if slot[i].kind = LOOKUP then decide_lookup(i); else decide_step(i); endif;
  undefine slot[i].request;
  undefine slot[i].to_secondary;
  undefine slot[i].stash_index;
  undefine slot[i].copy_p;
  undefine slot[i].copy_s;
  undefine slot[i].read_s;
  undefine slot[i].stash_hit;
  undefine slot[i].hit_index;
  undefine slot[i].wait_p;
  undefine slot[i].wait_s;
  if slot[i].writes = 0 then release(i); else slot[i].phase := WRITE; endif;
end;

-- ----------------------------------------------------------------------------
-- Quiet keys for the invariants
-- ----------------------------------------------------------------------------

function quiet(b: bucket_t): boolean;
begin
  for i: slot_t do
    if slot[i].phase != IDLE & slot[i].phase != DONE
       & touches(slot[i].key, b) then
      return false;
    endif;
  endfor;
  for w: write_index_t do
    if w < write_count & write_queue[w].bucket = b then return false; endif;
  endfor;
  return true;
end;

function key_quiet(k: key_t): boolean;
begin
  return quiet(primary_of(k)) & quiet(secondary_of(k));
end;

function overflow_quiet(b: bucket_t): boolean;
begin
  if !quiet(b) then return false; endif;
  for k: key_t do
    if primary_of(k) = b & !quiet(secondary_of(k)) then return false; endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Invariants over table and stash
-- ----------------------------------------------------------------------------

-- The invariants are evaluated on every successor, so each takes one pass
-- over table and stash and tests its claim before the costlier quiet
-- condition, which only a failed claim needs. A quiet key must have at most
-- one copy.
function single_copies(): boolean;
var n: array [key_t] of 0..BUCKETS+STASH;
begin
  for k: key_t do n[k] := 0; endfor;
  for b: bucket_t do
    if memory[b].entry.valid then
      n[memory[b].entry.key] := n[memory[b].entry.key] + 1;
    endif;
  endfor;
  for e: stash_t do
    if stash[e].valid then n[stash[e].key] := n[stash[e].key] + 1; endif;
  endfor;
  return forall k: key_t do n[k] <= 1 | !key_quiet(k) endforall;
end;

-- The count of a quiet bucket must equal its keys resident in their S.
function overflow_exact(): boolean;
var n: array [bucket_t] of 0..KEYS; k: key_t;
begin
  for b: bucket_t do n[b] := 0; endfor;
  for c: bucket_t do
    if memory[c].entry.valid & memory[c].entry.secondary then
      k := memory[c].entry.key;
      if secondary_of(k) = c then n[primary_of(k)] := n[primary_of(k)] + 1; endif;
    endif;
  endfor;
  return forall b: bucket_t do
           memory[b].overflow = n[b] | !overflow_quiet(b)
         endforall;
end;

-- A quiet key must be live exactly when it has an unexpired copy.
function live_as_stored(): boolean;
var present: array [key_t] of boolean;
begin
  for k: key_t do present[k] := false; endfor;
  for b: bucket_t do
    if memory[b].entry.valid & !memory[b].entry.expired then
      present[memory[b].entry.key] := true;
    endif;
  endfor;
  for e: stash_t do
    if stash[e].valid & !stash[e].expired then present[stash[e].key] := true; endif;
  endfor;
  return forall k: key_t do live[k] = present[k] | !key_quiet(k) endforall;
end;

-- Every copy of a quiet live key must carry its last version.
function versions_current(): boolean;
var k: key_t;
begin
  for b: bucket_t do
    if memory[b].entry.valid then
      k := memory[b].entry.key;
      if live[k] & memory[b].entry.version != version[k] & key_quiet(k) then
        return false;
      endif;
    endif;
  endfor;
  for e: stash_t do
    if stash[e].valid then
      k := stash[e].key;
      if live[k] & stash[e].version != version[k] & key_quiet(k) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

function lookup_may_read_p(i: slot_t): boolean;
begin
  return slot[i].phase = READ_P & slot[i].kind = LOOKUP & !waiting_p(i);
end;

function lookup_may_read_s(i: slot_t): boolean;
begin
  return slot[i].phase = READ_S & !waiting_p(i) & !waiting_s(i);
end;

function step_may_read(i: slot_t): boolean;
begin
  return slot[i].phase = READ_P & slot[i].kind != LOOKUP
         & !waiting_p(i) & !waiting_s(i);
end;

function answerable(i: slot_t): boolean;
begin
  return slot[i].phase != IDLE & slot[i].unanswered & slot[i].ready
         & !result_fifo.valid
         & !(exists j: slot_t do
               slot[i].older[j] & slot[j].unanswered
               & slot[j].port = slot[i].port
             endexists);
end;

function maint_can_search(): boolean;
begin
  return maint.job != NO_JOB & !maint.issue
         & (maint.stage = SEARCH_BUCKET | maint.stage = SEARCH_P
            | maint.stage = SEARCH_S | maint.stage = SEARCH_ALTERNATE
            | maint.stage = SEARCH_MIDDLE | maint.stage = SEARCH_FAR);
end;

function work_pending(): boolean;
begin
  return request_fifo.valid | result_fifo.valid | write_count > 0
         | maint.job != NO_JOB | sweeps_due > 0
         | (exists i: slot_t do slot[i].phase != IDLE endexists)
         | (exists p: port_t do order_queue[p].count > 0 endexists);
end;

function progress_possible(): boolean;
begin
  return (request_fifo.valid & free_slot())
         | (maint.issue & free_slot())
         | write_count > 0
         | result_fifo.valid
         | maint_can_search()
         | (maint.job = NO_JOB & sweeps_due > 0)
         | (exists i: slot_t do
              lookup_may_read_p(i) | lookup_may_read_s(i) | step_may_read(i)
              | answerable(i)
            endexists);
end;

-- ----------------------------------------------------------------------------
-- Core order queues
-- ----------------------------------------------------------------------------

-- Answered entries leave from the head at once, in tag order. An answered
-- entry behind the head keeps neither its kind nor its tag.
procedure order_drain(p: port_t);
begin
  while order_queue[p].count > 0 & order_queue[p].entry[0].answered do
    for n: position_t do
      if n + 1 < order_queue[p].count then
        order_queue[p].entry[n] := order_queue[p].entry[n + 1];
      endif;
    endfor;
    order_queue[p].count := order_queue[p].count - 1;
    undefine order_queue[p].entry[order_queue[p].count];
  endwhile;
  for n: position_t do
    if n < order_queue[p].count & order_queue[p].entry[n].answered then
      undefine order_queue[p].entry[n].lookup;
      undefine order_queue[p].entry[n].tag;
    endif;
  endfor;
end;

procedure order_push(p: port_t; lookup: boolean; t: tag_t);
var n: depth_t;
begin
  n := order_queue[p].count;
  order_queue[p].entry[n].lookup   := lookup;
  order_queue[p].entry[n].tag      := t;
  order_queue[p].entry[n].answered := !lookup;
  order_queue[p].count := n + 1;
  order_drain(p);
end;

rule "result reaches the order queue"
  result_fifo.valid
==>
var p: port_t; found: boolean;
begin
  p := result_fifo.port;
  found := false;
  for n: position_t do
    if !found & n < order_queue[p].count & !order_queue[p].entry[n].answered
       & order_queue[p].entry[n].lookup then
      found := true;
      assert order_queue[p].entry[n].tag = result_fifo.tag
             "result matched with another lookup of its port";
      order_queue[p].entry[n].answered := true;
    endif;
  endfor;
  assert found "result without a waiting lookup";
  undefine result_fifo;
  result_fifo.valid := false;
  order_drain(p);
end;

-- ----------------------------------------------------------------------------
-- Requests
-- ----------------------------------------------------------------------------

-- The port of a one-port scenario and the flags that only requests read are
-- forgotten after the last request.
procedure request_taken();
begin
  requests_left := requests_left - 1;
  if requests_left = 0 then
    undefine last_port;
    undefine one_port;
    undefine fourth_key;
    undefine bypass_allowed;
    undefine expire_first;
  endif;
end;

-- An expiry that the scenario allows only before the first request is given
-- up by that request.
ruleset p: port_t; k: key_t; kind: request_kind_t do
  rule "lookup request arrives"
    requests_left > 0 & order_queue[p].count < QUEUE_DEPTH & !request_fifo.valid
    & (k < 3 | fourth_key)
    & (!one_port | requests_left = REQUESTS | p = last_port)
  ==>
  begin
    if one_port then last_port := p; endif;
    if expire_first then expiries_left := 0; endif;
    request_fifo.valid := true;
    request_fifo.key   := k;
    request_fifo.kind  := kind;
    request_fifo.port  := p;
    request_fifo.tag   := REQUESTS - requests_left;
    order_push(p, true, REQUESTS - requests_left);
    request_taken();
  end;
end;

ruleset p: port_t do
  rule "no-lookup request answered in the core"
    requests_left > 0 & bypass_allowed & order_queue[p].count < QUEUE_DEPTH
  ==>
  begin
    order_push(p, false, REQUESTS - requests_left);
    request_taken();
  end;
end;

-- ----------------------------------------------------------------------------
-- Intake
-- ----------------------------------------------------------------------------

ruleset i: slot_t do
rule "request takes a slot"
  request_fifo.valid & slot[i].phase = IDLE
==>
begin
  allocate(i, LOOKUP, request_fifo.key);
  slot[i].request    := request_fifo.kind;
  slot[i].port       := request_fifo.port;
  slot[i].tag        := request_fifo.tag;
  slot[i].unanswered := true;
  undefine request_fifo;
  request_fifo.valid := false;
end;

rule "step takes a slot"
  maint.issue & slot[i].phase = IDLE
==>
begin
  allocate(i, maint.step_kind, maint.step_key);
  if maint.step_kind = RELOCATE then
    slot[i].to_secondary := maint.step_to_secondary;
  endif;
  if maint.step_kind = PLACE | maint.step_kind = STASH_FREE then
    slot[i].stash_index := maint.index;
  endif;
  maint.issue := false;
  undefine maint.step_kind;
  undefine maint.step_key;
  undefine maint.step_to_secondary;
end;
end;

-- ----------------------------------------------------------------------------
-- Slot groups and decisions
-- ----------------------------------------------------------------------------

-- The stash compare starts with the P group, once the older holders of P
-- have released. Older holders of S may still change S meanwhile.
ruleset i: slot_t do
  rule "lookup reads P"
    lookup_may_read_p(i)
  ==>
  var x: 0..STASH;
  begin
    alias s: slot[i] do
    cover "a lookup reads P ahead of an older holder of S" waiting_s(i);
    s.copy_p := memory[primary_of(s.key)];
    s.read_s := false;
    x := stash_of(s.key);
    s.stash_hit := x < STASH;
    if x < STASH then s.hit_index := x; endif;
    if !needs_secondary(i) then
      cover "a lookup decides ahead of an older holder of S" waiting_s(i);
      decide(i);
    else
      s.phase := READ_S;
    endif;
    endalias;
  end;

  rule "lookup reads S"
    lookup_may_read_s(i)
  ==>
  begin
    slot[i].copy_s := memory[secondary_of(slot[i].key)];
    slot[i].read_s := true;
    decide(i);
  end;

  rule "step reads P and S"
    step_may_read(i)
  ==>
  begin
    slot[i].copy_p := memory[primary_of(slot[i].key)];
    slot[i].copy_s := memory[secondary_of(slot[i].key)];
    slot[i].read_s := true;
    decide(i);
  end;

  -- A result leaves ahead of its write-back when no older lookup of the same
  -- port is still unanswered.
  rule "result leaves the engine"
    answerable(i)
  ==>
  begin
    cover "a younger result of another port leaves first"
      exists j: slot_t do slot[i].older[j] endexists;
    result_fifo.valid := true;
    result_fifo.port  := slot[i].port;
    result_fifo.tag   := slot[i].tag;
    slot[i].unanswered := false;
    undefine slot[i].port;
    undefine slot[i].tag;
    undefine slot[i].ready;
    undefine slot[i].older;
    for l: slot_t do
      if l != i & slot[l].phase != IDLE & slot[l].unanswered then
        slot[l].older[i] := false;
      endif;
    endfor;
    if slot[i].phase = DONE then clear_slot(i); endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank
-- ----------------------------------------------------------------------------

-- A holder releases when its last write has reached the bank.
rule "write reaches the bank"
  write_count > 0
==>
var i: slot_t;
begin
  memory[write_queue[0].bucket] := write_queue[0].word;
  i := write_queue[0].slot;
  for w: write_index_t do
    if w + 1 < write_count then write_queue[w] := write_queue[w + 1]; endif;
  endfor;
  write_count := write_count - 1;
  undefine write_queue[write_count];
  slot[i].writes := slot[i].writes - 1;
  if slot[i].writes = 0 then release(i); endif;
end;

-- ----------------------------------------------------------------------------
-- Maintenance jobs and unreserved searches
-- ----------------------------------------------------------------------------

-- A phase pulse leaves the sweep one more bucket behind.
rule "sweep job falls due"
  sweeps_left > 0
==>
begin
  sweeps_left := sweeps_left - 1;
  sweeps_due  := sweeps_due + 1;
end;

-- The alternation flag is read only while a sweep job is due, so it is
-- forgotten once no sweep job can fall due any more.
procedure forget_alternation();
begin
  if sweeps_left = 0 & sweeps_due = 0 then undefine migrated_last; endif;
end;

function migration_ready(): boolean;
begin
  return swept
         & exists e: stash_t do stash[e].valid & !stash[e].retry endexists;
end;

-- The bucket of a sweep job is free, which covers every phase offset.
ruleset b: bucket_t do
  rule "sweep job starts"
    maint.job = NO_JOB & sweeps_due > 0 & (migrated_last | !migration_ready())
  ==>
  begin
    cover "a sweep job follows a migration job while both wait"
      migrated_last & migration_ready();
    migrated_last := false;
    sweeps_due   := sweeps_due - 1;
    forget_alternation();
    maint.job    := SWEEP_JOB;
    maint.stage  := SEARCH_BUCKET;
    maint.bucket := b;
  end;
end;

-- Migration jobs follow each other while they succeed and no sweep job is
-- due, and a failed one clears swept until a sweep job has finished. When
-- both wait, the two kinds alternate.
rule "migration job starts"
  maint.job = NO_JOB & migration_ready() & !(sweeps_due > 0 & migrated_last)
==>
var chosen: boolean; e: stash_t;
begin
  cover "a migration job goes ahead of a due sweep job" sweeps_due > 0;
  cover "a migration job follows a migration job"
    !isundefined(migrated_last) & migrated_last;
  migrated_last := true;
  forget_alternation();
  chosen := false;
  for a: stash_t do
    e := (migrate_next + a) % STASH;
    if !chosen & stash[e].valid & !stash[e].retry then
      chosen := true;
      maint.job    := MIGRATE_JOB;
      maint.stage  := SEARCH_P;
      maint.index  := e;
      maint.key    := stash[e].key;
      migrate_next := (e + 1) % STASH;
    endif;
  endfor;
end;

-- The search never reads the expiry or the version of what it saw.
function search_read(b: bucket_t): bucket_word_t;
var w: bucket_word_t;
begin
  w := memory[b];
  undefine w.entry.expired;
  undefine w.entry.version;
  return w;
end;

rule "maintenance search reads a bucket"
  maint_can_search()
==>
var w: bucket_word_t; c: entry_t; d: entry_t; home_overflow: overflow_t;
begin
  switch maint.stage
    case SEARCH_BUCKET:
      w := memory[maint.bucket];
      if w.entry.valid & w.entry.expired then
        issue_step(FREE, w.entry.key, false, FREE_WAIT);
      else
        maint.stage := SCAN_STASH;
        scan_from(0);
      endif;

    case SEARCH_P:
      maint.copy_p := search_read(primary_of(maint.key));
      maint.stage  := SEARCH_S;

    case SEARCH_S:
      maint.copy_s := search_read(secondary_of(maint.key));
      if !maint.copy_p.entry.valid
         | (!maint.copy_s.entry.valid & maint.copy_p.overflow < OVERFLOW_MAX) then
        issue_step(PLACE, maint.key, false, PLACE_WAIT);
      else
        next_candidate(0);
      endif;

    case SEARCH_ALTERNATE:
      if maint.candidate = 0 then
        c := maint.copy_p.entry;
        home_overflow := maint.copy_p.overflow;
      else
        c := maint.copy_s.entry;
        home_overflow := maint.copy_s.overflow;
      endif;
      w := memory[alternate_of(c.key, c.secondary)];
      if !w.entry.valid & (c.secondary | home_overflow < OVERFLOW_MAX) then
        issue_step(RELOCATE, c.key, !c.secondary, RELOCATE_WAIT);
      else
        next_candidate(maint.candidate + 1);
      endif;

    -- Level 2 reads the alternate of the candidate again, then the
    -- alternate of the entry found there.
    case SEARCH_MIDDLE:
      c := candidate_entry(maint.candidate);
      maint.copy_middle := search_read(alternate_of(c.key, c.secondary));
      d := maint.copy_middle.entry;
      if d.valid & (d.secondary | maint.copy_middle.overflow < OVERFLOW_MAX) then
        maint.stage := SEARCH_FAR;
      else
        next_middle(maint.candidate + 1);
      endif;

    case SEARCH_FAR:
      d := maint.copy_middle.entry;
      w := memory[alternate_of(d.key, d.secondary)];
      if !w.entry.valid then
        issue_step(RELOCATE, d.key, !d.secondary, RELOCATE_FAR_WAIT);
      else
        next_middle(maint.candidate + 1);
      endif;
  else
    error "search in a waiting stage";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Expiry and state reset
-- ----------------------------------------------------------------------------

ruleset b: bucket_t do
  rule "table entry expires"
    expiries_left > 0
    & memory[b].entry.valid & !memory[b].entry.expired & quiet(b)
  ==>
  begin
    expiries_left := expiries_left - 1;
    memory[b].entry.expired := true;
    live[memory[b].entry.key] := false;
  end;
end;

ruleset e: stash_t do
  rule "stash entry expires"
    expiries_left > 0
    & stash[e].valid & !stash[e].expired & key_quiet(stash[e].key)
  ==>
  begin
    expiries_left := expiries_left - 1;
    stash[e].expired := true;
    live[stash[e].key] := false;
  end;
end;

-- The flush of both crossings abandons every slot and step, and the order
-- queues answer each lookup still waiting with DROP, reason STATE_RESET. The
-- scrub that follows is taken as done within the reset. The maintenance unit
-- restarts with swept set, as its reset does. No entry survives the reset,
-- so the version bits start again from zero.
rule "state reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  migrate_next  := 0;
  swept         := true;
  migrated_last := false;
  forget_alternation();
  for k: key_t do version[k] := 0; endfor;
  for i: slot_t do
    undefine slot[i];
    slot[i].phase := IDLE;
  endfor;
  undefine write_queue;
  write_count := 0;
  undefine request_fifo;
  request_fifo.valid := false;
  undefine result_fifo;
  result_fifo.valid := false;
  undefine maint;
  maint.job   := NO_JOB;
  maint.issue := false;
  for b: bucket_t do
    clear_entry(memory[b].entry);
    memory[b].overflow := 0;
  endfor;
  for e: stash_t do clear_stash_entry(stash[e]); endfor;
  for k: key_t do live[k] := false; endfor;
  for p: port_t do
    for n: position_t do
      if n < order_queue[p].count then
        cover "a state reset answers a waiting lookup"
          !order_queue[p].entry[n].answered & order_queue[p].entry[n].lookup;
        order_queue[p].entry[n].answered := true;
      endif;
    endfor;
    order_drain(p);
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start states
-- ----------------------------------------------------------------------------

-- Every consistent placement of the three keys is a start state.
ruleset layout: 0..LAYOUTS-1; scenario: scenario_t do
startstate "table and stash preloaded"
var place: array [key_t] of place_t; b: bucket_t; spare: 0..STASH;
    rest: 0..LAYOUTS-1;
begin
  rest := layout;
  for k: key_t do
    switch rest % 4
      case 0: place[k] := ABSENT;
      case 1: place[k] := AT_PRIMARY;
      case 2: place[k] := AT_SECONDARY;
    else      place[k] := STASHED;
    endswitch;
    rest := rest / 4;
  endfor;
  start_ok := true;
  for c: bucket_t do
    clear_entry(memory[c].entry);
    memory[c].overflow := 0;
  endfor;
  for e: stash_t do clear_stash_entry(stash[e]); endfor;
  for k: key_t do
    live[k]    := place[k] != ABSENT;
    version[k] := 0;
    if place[k] = STASHED then
      spare := stash_free();
      if spare = STASH then
        start_ok := false;
      else
        stash[spare].valid   := true;
        stash[spare].key     := k;
        stash[spare].expired := false;
        stash[spare].version := 0;
        stash[spare].retry   := false;
      endif;
    elsif place[k] != ABSENT then
      b := home_of(k, place[k] = AT_SECONDARY);
      if memory[b].entry.valid then
        start_ok := false;
      else
        memory[b].entry.valid     := true;
        memory[b].entry.key       := k;
        memory[b].entry.secondary := place[k] = AT_SECONDARY;
        memory[b].entry.expired   := false;
        memory[b].entry.version   := 0;
      endif;
    endif;
  endfor;
  for k: key_t do
    if place[k] = AT_SECONDARY & start_ok then
      if memory[primary_of(k)].overflow = OVERFLOW_MAX then
        start_ok := false;
      else
        memory[primary_of(k)].overflow := memory[primary_of(k)].overflow + 1;
      endif;
    endif;
  endfor;
  for i: slot_t do
    undefine slot[i];
    slot[i].phase := IDLE;
  endfor;
  undefine write_queue;
  write_count := 0;
  undefine request_fifo;
  request_fifo.valid := false;
  undefine result_fifo;
  result_fifo.valid := false;
  for p: port_t do
    undefine order_queue[p];
    order_queue[p].count := 0;
  endfor;
  undefine maint;
  maint.job     := NO_JOB;
  maint.issue   := false;
  migrate_next  := 0;
  swept         := true;
  sweeps_due    := 0;
  migrated_last := false;
  fourth_key   := scenario = DEEP_MIGRATION;
  expire_first := scenario = TWO_LOOKUPS;
  one_port     := scenario = TWO_LOOKUPS;
  undefine last_port;
  search_depth := 1;
  if !fourth_key & place[3] != ABSENT then start_ok := false; endif;
  switch scenario
    case TWO_LOOKUPS:
      requests_left  := REQUESTS;
      sweeps_left    := 0;
      resets_left    := 0;
      expiries_left  := EXPIRIES;
      bypass_allowed := false;
    case DEEP_MIGRATION:
      requests_left  := 1;
      sweeps_left    := 0;
      resets_left    := 0;
      expiries_left  := EXPIRIES;
      bypass_allowed := false;
      search_depth   := 2;
    case LOOKUP_AND_SWEEPS:
      requests_left  := 1;
      sweeps_left    := SWEEPS;
      resets_left    := 0;
      expiries_left  := EXPIRIES;
      bypass_allowed := false;
  else
      requests_left  := REQUESTS;
      sweeps_left    := 0;
      resets_left    := RESETS;
      expiries_left  := 0;
      bypass_allowed := true;
  endswitch;
  forget_alternation();
end;
end;

assume "start table consistent" start_ok;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no duplicate key in table and stash"
  single_copies();

invariant "overflow counts exact"
  overflow_exact();

invariant "entries live in their own buckets"
  forall b: bucket_t do
    !memory[b].entry.valid
    | home_of(memory[b].entry.key, memory[b].entry.secondary) = b
    | !quiet(b)
  endforall;

invariant "table and stash agree with completed requests"
  live_as_stored();

invariant "live entries carry the last version"
  versions_current();

invariant "pipeline progresses while work is pending"
  work_pending() -> progress_possible();

-- ----------------------------------------------------------------------------
-- Scenarios reached
-- ----------------------------------------------------------------------------

cover "a lookup waits for a step"
  exists i: slot_t do exists j: slot_t do
    slot[i].phase = READ_P & (slot[i].wait_p[j] | slot[i].wait_s[j])
    & slot[i].kind = LOOKUP
    & slot[j].kind != LOOKUP
  endexists endexists;

cover "a step waits for a lookup"
  exists i: slot_t do exists j: slot_t do
    slot[i].phase = READ_P & (slot[i].wait_p[j] | slot[i].wait_s[j])
    & slot[i].kind != LOOKUP
    & slot[j].kind = LOOKUP
  endexists endexists;

