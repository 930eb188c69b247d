-- ============================================================================
-- state_pipeline.m
-- Cycle model of the connection-state pipeline
-- ============================================================================

-- The model runs at the smallest size at which a two-level move, crossing
-- primary and secondary buckets and a move home all occur: four buckets of one
-- way, four keys, two in-flight slots and a one-entry request queue. The
-- bucket graph is fixed by primary_of and secondary_of. Keys X and Y cross
-- (A and B), and Z and W chain A to C to D, so opening X with A and B full
-- needs a move of level two. Every consistent placement of the four keys is
-- a start state, and the slot that allocates first is either slot.
--
-- Requests of both ports merge in one queue, so each arrival is drawn from
-- every key and kind, which covers any interleaving of two ports. Whether two
-- slots serve different ports is chosen at each retirement, so the younger
-- slot may retire first whenever it is done. Kind OPEN
-- stands for an INSIDE opener, UPDATE for any frame that changes its entry on
-- a hit, and CLOSE for RST.
--
-- The model was cut down to finish on one core. Each run either brings two
-- requests and no sweep, or one request and one sweep job of any bucket at
-- any cycle, so a sweep never meets two slots at once. Results are always
-- accepted, so no back-pressure from the result FIFO is modelled, and requests
-- of kind NONE, which never reserve a bucket, are left out. The TCP state
-- machine and the last-seen arithmetic are reduced to a per-key version that
-- every completed update increments, and to an expired bit that the
-- environment sets on an entry of a bucket that nobody holds. The limiter,
-- the scrub and state reset are not modelled, because they refuse or answer
-- requests without bank access. The overflow count saturates at one instead
-- of seven. The read latency is two cycles from address to use and the hash
-- latency of the maintenance unit one cycle, both shorter than in the RTL.
-- Fingerprints are whole keys, so no false fingerprint match occurs, and the
-- key word of a freed entry is cleared in the model only. Verdicts are not
-- modelled, so the verdict that an opener gets before its move job is not
-- either. The maintenance unit gets its turn after TURN_AFTER lost cycles
-- instead of fourteen. The registered bus offers (an agent issues at most
-- every other cycle), the maintenance unit's grant taken over a cycle late,
-- the extra decision stages and the idle bus cycle between a write and a
-- following read are not modelled; each of them only delays an access or a
-- release.
--
-- Deadlock is checked as a cycle that changes nothing while work is pending.
-- Between arrivals the pipeline is deterministic, so such a cycle repeats
-- forever. Request and sweep budgets make every other run finite.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  SLOTS          : 2;
  MAINT          : 2;      -- agent index of the maintenance unit (= SLOTS)
  BUCKETS        : 4;
  WAYS           : 1;
  KEYS           : 4;
  OVERFLOW_MAX   : 1;
  REQUESTS       : 2;
  SWEEPS         : 1;
  READ_STAGES    : 1;
  WRITE_STAGES   : 2;
  COPIES         : 3;
  CELLS          : 3;      -- COPIES * WAYS
  CANDIDATES     : 2;      -- 2 * WAYS
  TURN_AFTER     : 2;      -- lost cycles before the maintenance unit's turn

type
  slot_t         : 0..SLOTS-1;
  count_t        : 0..SLOTS;
  agent_t        : 0..SLOTS;
  bucket_t       : 0..BUCKETS-1;
  way_t          : 0..WAYS-1;
  key_t          : 0..KEYS-1;
  copy_t         : 0..COPIES-1;
  cell_t         : 0..CELLS-1;
  candidate_t    : 0..CANDIDATES-1;
  version_t      : 0..1;
  overflow_t     : 0..OVERFLOW_MAX;
  outstanding_t  : 0..8;

  kind_t         : enum { OPEN, UPDATE, CLOSE, NONE };
  place_t        : enum { ABSENT, AT_PRIMARY, AT_SECONDARY };

  job_t          : enum { IDLE, MOVE, SWEEP };

  phase_t        : enum { FREE, READ_P, KEY_P, READ_S, KEY_S, DECIDE,
                          MOVE_WAIT, WRITE, RELEASE, DONE,
                          M_READ, M_KEY, M_HASH, M_ALT, M_L2_READ, M_L2_HASH,
                          M_L2_ALT, M_EXEC_READ, M_EXEC_WRITE, M_GAP,
                          M_RELEASE, W_READ, W_KEY, W_HASH, W_PRIMARY,
                          W_WRITE, W_GAP };

  state_word_t : record
    valid        : boolean;
    key          : key_t;
    secondary    : boolean;
    expired      : boolean;
    version      : version_t;
    overflow     : overflow_t;
  end;

  -- A slot or the maintenance unit, with its bucket copies. Cell c * WAYS + x
  -- is way x of copy c.
  agent_rec_t : record
    phase        : phase_t;
    job          : job_t;
    key          : key_t;
    kind         : kind_t;
    wait         : array [slot_t] of boolean;
    wait_maint   : boolean;
    read_s       : boolean;
    move_tried   : boolean;
    served       : boolean;
    slot         : slot_t;
    candidate    : candidate_t;
    way          : way_t;
    outer        : boolean;
    exec_way     : way_t;
    level_one    : array [candidate_t] of bucket_t;
    reserved     : array [bucket_t] of boolean;
    bucket       : array [copy_t] of bucket_t;
    state        : array [cell_t] of state_word_t;
    word_key     : array [cell_t] of key_t;
    match        : array [cell_t] of boolean;
    read_state   : array [cell_t] of boolean;
    read_key     : array [cell_t] of boolean;
    write_state  : array [cell_t] of boolean;
    write_key    : array [cell_t] of boolean;
    outstanding  : outstanding_t;
  end;

  write_t : record
    valid        : boolean;
    bucket       : bucket_t;
    way          : way_t;
    is_key       : boolean;
    state        : state_word_t;
    key          : key_t;
  end;

  read_t : record
    valid        : boolean;
    agent        : agent_t;
  end;

  request_t : record
    valid        : boolean;
    key          : key_t;
    kind         : kind_t;
  end;

var
  memory_state   : array [bucket_t] of array [way_t] of state_word_t;
  memory_key     : array [bucket_t] of array [way_t] of key_t;
  write_pipe     : array [0..WRITE_STAGES-1] of write_t;
  read_pipe      : array [0..READ_STAGES-1] of read_t;
  queue          : request_t;
  agent          : array [agent_t] of agent_rec_t;
  head           : slot_t;
  count          : count_t;
  sweep          : bucket_t;
  sweep_valid    : boolean;
  live           : array [key_t] of boolean;
  version        : array [key_t] of version_t;
  maint_lost     : 0..TURN_AFTER;
  younger_left   : boolean;  -- the last cycle retired the younger slot
  budget         : 0..REQUESTS;
  sweeps_left    : 0..SWEEPS;
  start_ok       : boolean;

  -- registers at the start of the cycle, undefined between cycles
  prev           : array [agent_t] of agent_rec_t;
  prev_queue     : request_t;
  prev_head      : slot_t;
  prev_count     : count_t;
  prev_sweep     : bucket_t;
  prev_sweep_valid : boolean;

-- ----------------------------------------------------------------------------
-- Abstract hash
-- ----------------------------------------------------------------------------

function primary_of(k: key_t): bucket_t;
begin
  switch k
    case 0: return 0;      -- X: A, B
    case 1: return 1;      -- Y: B, A
    case 2: return 0;      -- Z: A, C
  else      return 2;      -- W: C, D
  endswitch;
end;

function secondary_of(k: key_t): bucket_t;
begin
  switch k
    case 0: return 1;
    case 1: return 0;
    case 2: return 2;
  else      return 3;
  endswitch;
end;

function alternate_of(k: key_t; secondary: boolean): bucket_t;
begin
  if secondary then return primary_of(k); else return secondary_of(k); endif;
end;

function key_touches(k: key_t; b: bucket_t): boolean;
begin
  return primary_of(k) = b | secondary_of(k) = b;
end;

-- ----------------------------------------------------------------------------
-- Bucket copies
-- ----------------------------------------------------------------------------

function cell(c: copy_t; x: way_t): cell_t;
begin
  return c * WAYS + x;
end;

procedure clear_word(var s: state_word_t; keep_overflow: boolean);
var ov: overflow_t;
begin
  if keep_overflow then ov := s.overflow; endif;
  undefine s;
  s.valid := false;
  if keep_overflow then s.overflow := ov; endif;
end;

procedure clear_copies(var a: agent_rec_t);
begin
  undefine a.bucket;
  undefine a.state;
  undefine a.word_key;
  undefine a.match;
  for n: cell_t do
    a.read_state[n]  := false;
    a.read_key[n]    := false;
    a.write_state[n] := false;
    a.write_key[n]   := false;
  endfor;
  a.outstanding := 0;
end;

procedure clear_copy(var a: agent_rec_t; c: copy_t);
begin
  for x: way_t do
    undefine a.state[cell(c, x)];
    undefine a.word_key[cell(c, x)];
    undefine a.match[cell(c, x)];
    a.read_state[cell(c, x)]  := false;
    a.read_key[cell(c, x)]    := false;
    a.write_state[cell(c, x)] := false;
    a.write_key[cell(c, x)]   := false;
  endfor;
end;

procedure read_bucket(var a: agent_rec_t; c: copy_t);
begin
  for x: way_t do a.read_state[cell(c, x)] := true; endfor;
end;

function has_free_way(a: agent_rec_t; c: copy_t): boolean;
begin
  return exists x: way_t do !a.state[cell(c, x)].valid endexists;
end;

function first_free_way(a: agent_rec_t; c: copy_t): way_t;
begin
  for x: way_t do
    if !a.state[cell(c, x)].valid then return x; endif;
  endfor;
  error "no free way";
end;

function bucket_overflow(a: agent_rec_t; c: copy_t): overflow_t;
begin
  return a.state[cell(c, 0)].overflow;
end;

procedure set_overflow(var a: agent_rec_t; c: copy_t; v: overflow_t);
begin
  a.state[cell(c, 0)].overflow := v;
  a.write_state[cell(c, 0)]    := true;
end;

function reads_pending(a: agent_rec_t): boolean;
begin
  return exists n: cell_t do a.read_state[n] | a.read_key[n] endexists;
end;

function writes_pending(a: agent_rec_t): boolean;
begin
  return exists n: cell_t do a.write_state[n] | a.write_key[n] endexists;
end;

function access_done(a: agent_rec_t): boolean;
begin
  return !reads_pending(a) & a.outstanding = 0;
end;

-- Store an entry in a way, keeping the bucket's overflow count in way 0.
procedure put_entry(var a: agent_rec_t; c: copy_t; x: way_t; e: state_word_t);
var ov: overflow_t;
begin
  if x = 0 then ov := a.state[cell(c, 0)].overflow; endif;
  a.state[cell(c, x)] := e;
  if x = 0 then a.state[cell(c, 0)].overflow := ov;
  else undefine a.state[cell(c, x)].overflow; endif;
  a.write_state[cell(c, x)] := true;
end;

procedure free_entry(var a: agent_rec_t; c: copy_t; x: way_t);
begin
  clear_word(a.state[cell(c, x)], x = 0);
  a.write_state[cell(c, x)] := true;
end;

-- ----------------------------------------------------------------------------
-- Reservations
-- ----------------------------------------------------------------------------

function slot_holds(s: agent_rec_t): boolean;
begin
  return s.phase != FREE & s.phase != RELEASE & s.phase != DONE
         & s.kind != NONE;
end;

function age_of(i: slot_t): count_t;
begin
  return (i + SLOTS - prev_head) % SLOTS;
end;

function allocating(): boolean;
begin
  return prev_queue.valid & prev_count < SLOTS & prev_queue.kind != NONE;
end;

-- Bucket held at the start of the cycle by a slot other than one, or by the
-- request allocated in this cycle.
function slot_reserved(b: bucket_t; except: agent_t): boolean;
begin
  if allocating() & key_touches(prev_queue.key, b) then return true; endif;
  for i: slot_t do
    if i != except & slot_holds(prev[i]) & key_touches(prev[i].key, b) then
      return true;
    endif;
  endfor;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Quiet buckets for the invariants
-- ----------------------------------------------------------------------------

function quiet(b: bucket_t): boolean;
begin
  for i: slot_t do
    if agent[i].phase != FREE & agent[i].phase != DONE
       & agent[i].kind != NONE & key_touches(agent[i].key, b) then
      return false;
    endif;
  endfor;
  if agent[MAINT].reserved[b] then return false; endif;
  if agent[MAINT].job = MOVE then
    if key_touches(agent[agent[MAINT].slot].key, b) then return false; endif;
  endif;
  for s: 0..WRITE_STAGES-1 do
    if write_pipe[s].valid & write_pipe[s].bucket = b then return false; endif;
  endfor;
  return true;
end;

function key_quiet(k: key_t): boolean;
begin
  return quiet(primary_of(k)) & quiet(secondary_of(k));
end;

function copies_of(k: key_t): 0..BUCKETS*WAYS;
var n: 0..BUCKETS*WAYS;
begin
  n := 0;
  for b: bucket_t do for x: way_t do
    if memory_state[b][x].valid & memory_state[b][x].key = k then n := n + 1; endif;
  endfor; endfor;
  return n;
end;

function present_live(k: key_t): boolean;
begin
  return exists b: bucket_t do exists x: way_t do
           memory_state[b][x].valid & memory_state[b][x].key = k
           & !memory_state[b][x].expired
         endexists endexists;
end;

function overflow_count(b: bucket_t): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: key_t do
    if primary_of(k) = b then
      for x: way_t do
        if memory_state[secondary_of(k)][x].valid
           & memory_state[secondary_of(k)][x].key = k then
          n := n + 1;
        endif;
      endfor;
    endif;
  endfor;
  return n;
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
-- Bank and bus
-- ----------------------------------------------------------------------------

function agent_requests(i: agent_t): boolean;
begin
  if i = MAINT then
    return prev[i].job != IDLE
           & (reads_pending(prev[i]) | writes_pending(prev[i]));
  endif;
  switch prev[i].phase
    case READ_P, KEY_P, READ_S, KEY_S, WRITE:
      return !prev[i].wait_maint
             & !(exists j: slot_t do prev[i].wait[j] endexists)
             & (reads_pending(prev[i]) | writes_pending(prev[i]));
  else
    return false;
  endswitch;
end;

-- Slots win every cycle they want, oldest first. The maintenance unit wins
-- the cycles no slot wants, and its turn after TURN_AFTER lost cycles.
function arbitrate(): 0..SLOTS+1;
var winner: 0..SLOTS+1; best: 0..SLOTS+1;
begin
  winner := SLOTS + 1;
  best   := SLOTS + 1;
  if agent_requests(MAINT) & maint_lost = TURN_AFTER then
    return MAINT;
  endif;
  for i: slot_t do
    if agent_requests(i) & age_of(i) < best then
      winner := i;
      best   := age_of(i);
    endif;
  endfor;
  if agent_requests(MAINT) & best = SLOTS + 1 then
    winner := MAINT;
  endif;
  return winner;
end;

-- A move job requested, waiting or running.
function move_busy(i: slot_t): boolean;
begin
  return prev[MAINT].job = MOVE
         | exists j: slot_t do j != i & prev[j].phase = MOVE_WAIT endexists;
end;

-- Issue the first pending access of one agent. A read samples the bank in
-- its address cycle; a write reaches the bank WRITE_STAGES cycles later.
procedure issue(i: agent_t; var last_write: boolean);
var done: boolean; wrote: boolean; b: bucket_t; n: cell_t;
begin
  alias a: agent[i] do
  done       := false;
  wrote      := false;

  for c: copy_t do for x: way_t do
    n := cell(c, x);
    if !done & (a.read_state[n] | a.read_key[n]) then
      done := true;
      b := a.bucket[c];
      for s: 0..WRITE_STAGES-2 do
        assert !(write_pipe[s].valid & write_pipe[s].bucket = b
                 & write_pipe[s].way = x & write_pipe[s].is_key = !a.read_state[n])
               "read of a word whose write data is still in flight";
      endfor;
      if a.read_state[n] then
        a.state[n]      := memory_state[b][x];
        a.read_state[n] := false;
      else
        assert !isundefined(memory_key[b][x]) "key word of a live entry is stale";
        if i = MAINT then a.word_key[n] := memory_key[b][x];
        else a.match[n] := memory_key[b][x] = a.key; endif;
        a.read_key[n] := false;
      endif;
      a.outstanding := a.outstanding + 1;
      read_pipe[0].valid := true;
      read_pipe[0].agent := i;
    endif;
  endfor; endfor;

  for c: copy_t do for x: way_t do
    n := cell(c, x);
    if !done & (a.write_key[n] | a.write_state[n]) then
      done  := true;
      wrote := true;
      write_pipe[0].valid  := true;
      write_pipe[0].bucket := a.bucket[c];
      write_pipe[0].way    := x;
      if a.write_key[n] then
        write_pipe[0].is_key := true;
        if i = MAINT then write_pipe[0].key := a.word_key[n];
        else write_pipe[0].key := a.key; endif;
        a.write_key[n] := false;
      else
        write_pipe[0].is_key := false;
        write_pipe[0].state  := a.state[n];
        a.write_state[n] := false;
      endif;
    endif;
  endfor; endfor;

  last_write := wrote & !writes_pending(a);
  endalias;
end;

procedure commit_write();
var s: write_t;
begin
  s := write_pipe[WRITE_STAGES-1];
  if s.valid then
    if s.is_key then
      memory_key[s.bucket][s.way] := s.key;
    else
      memory_state[s.bucket][s.way] := s.state;
      if !s.state.valid then undefine memory_key[s.bucket][s.way]; endif;
    endif;
  endif;
  for i: 1..WRITE_STAGES-1 do
    write_pipe[WRITE_STAGES-i] := write_pipe[WRITE_STAGES-i-1];
  endfor;
  undefine write_pipe[0];
  write_pipe[0].valid := false;
end;

procedure return_read();
var r: read_t;
begin
  r := read_pipe[READ_STAGES-1];
  if r.valid then
    agent[r.agent].outstanding := agent[r.agent].outstanding - 1;
  endif;
  for i: 0..READ_STAGES-1 do
    if i < READ_STAGES-1 then
      read_pipe[READ_STAGES-1-i] := read_pipe[READ_STAGES-2-i];
    endif;
  endfor;
  undefine read_pipe[0];
  read_pipe[0].valid := false;
end;

-- ----------------------------------------------------------------------------
-- Slot lookup steps
-- ----------------------------------------------------------------------------

-- Fingerprint matches ask for the key word.
procedure fingerprint_reads(var s: agent_rec_t; c: copy_t; secondary: boolean;
                            var any: boolean);
begin
  any := false;
  for x: way_t do
    if s.state[cell(c, x)].valid & s.state[cell(c, x)].key = s.key
       & s.state[cell(c, x)].secondary = secondary then
      s.read_key[cell(c, x)] := true;
      any := true;
    endif;
  endfor;
end;

function full_hit(s: agent_rec_t; c: copy_t; secondary: boolean): boolean;
begin
  for x: way_t do
    if s.state[cell(c, x)].valid & s.state[cell(c, x)].key = s.key
       & s.state[cell(c, x)].secondary = secondary then
      assert s.match[cell(c, x)] "key word disagrees with its state word";
      return true;
    endif;
  endfor;
  return false;
end;

procedure after_primary(var s: agent_rec_t);
begin
  if full_hit(s, 0, false) then
    s.phase := DECIDE;
  elsif bucket_overflow(s, 0) != 0 | (s.kind = OPEN & !has_free_way(s, 0)) then
    s.read_s := true;
    read_bucket(s, 1);
    s.phase := READ_S;
  else
    s.phase := DECIDE;
  endif;
end;

procedure slot_step(i: slot_t);
var any: boolean;
begin
  alias s: agent[i] do
  switch prev[i].phase
    case READ_P:
      if access_done(prev[i]) then
        fingerprint_reads(s, 0, false, any);
        if any then s.phase := KEY_P; else after_primary(s); endif;
      endif;
    case KEY_P:
      if access_done(prev[i]) then after_primary(s); endif;
    case READ_S:
      if access_done(prev[i]) then
        fingerprint_reads(s, 1, true, any);
        if any then s.phase := KEY_S; else s.phase := DECIDE; endif;
      endif;
    case KEY_S:
      if access_done(prev[i]) then s.phase := DECIDE; endif;
    case WRITE:
      if !writes_pending(prev[i]) then s.phase := RELEASE; endif;
  else
  endswitch;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Decision unit
-- ----------------------------------------------------------------------------

procedure move_home(var s: agent_rec_t; x: way_t);
var e: state_word_t; home: way_t;
begin
  e := s.state[cell(1, x)];
  e.secondary := false;
  home := first_free_way(s, 0);
  assert bucket_overflow(s, 0) > 0 "overflow underflow on move home";
  set_overflow(s, 0, bucket_overflow(s, 0) - 1);
  put_entry(s, 0, home, e);
  s.write_key[cell(0, home)] := true;
  free_entry(s, 1, x);
end;

procedure decide(i: slot_t);
var found: boolean; c: copy_t; x: way_t; dead: boolean; e: state_word_t;
    home: way_t; k: key_t;
begin
  alias s: agent[i] do
  k := s.key;

  found := false;
  for y: way_t do
    if !found & s.state[cell(0, y)].valid & s.state[cell(0, y)].key = k
       & !s.state[cell(0, y)].secondary then
      found := true; c := 0; x := y;
    endif;
  endfor;
  if !found & s.read_s then
    for y: way_t do
      if !found & s.state[cell(1, y)].valid & s.state[cell(1, y)].key = k
         & s.state[cell(1, y)].secondary then
        found := true; c := 1; x := y;
      endif;
    endfor;
  endif;
  dead := found & s.state[cell(c, x)].expired;

  if found & !dead then
    assert live[k] "hit on a key that is not live";
    assert s.state[cell(c, x)].version = version[k]
           "lost update: the entry misses a completed update";
  else
    assert !live[k] "false miss of a live key";
  endif;

  if found & (s.kind = OPEN | (s.kind = UPDATE & !dead)) then
    e := s.state[cell(c, x)];
    e.expired := false;
    e.version := (version[k] + 1) % 2;
    version[k] := e.version;
    live[k] := true;
    put_entry(s, c, x, e);
    if c = 1 & has_free_way(s, 0) then move_home(s, x); endif;

  elsif found & s.kind = CLOSE & !dead then
    free_entry(s, c, x);
    if c = 1 then
      assert bucket_overflow(s, 0) > 0 "overflow underflow on close";
      set_overflow(s, 0, bucket_overflow(s, 0) - 1);
    endif;
    live[k] := false;

  elsif !found & s.kind = OPEN then
    undefine e;
    e.valid   := true;
    e.key     := k;
    e.expired := false;
    e.version := (version[k] + 1) % 2;
    if has_free_way(s, 0) then
      e.secondary := false;
      home := first_free_way(s, 0);
      put_entry(s, 0, home, e);
      s.write_key[cell(0, home)] := true;
      version[k] := e.version;
      live[k] := true;
    else
      assert s.read_s "open decided without the secondary bucket";
      if has_free_way(s, 1) & bucket_overflow(s, 0) < OVERFLOW_MAX then
        e.secondary := true;
        home := first_free_way(s, 1);
        put_entry(s, 1, home, e);
        s.write_key[cell(1, home)] := true;
        set_overflow(s, 0, bucket_overflow(s, 0) + 1);
        version[k] := e.version;
        live[k] := true;
      elsif !s.move_tried & !move_busy(i) then
        s.phase  := MOVE_WAIT;
        s.served := false;
      endif;
    endif;
  endif;

  if s.phase = DECIDE then
    if writes_pending(s) then s.phase := WRITE; else s.phase := RELEASE; endif;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Maintenance unit
-- ----------------------------------------------------------------------------

function move_primary(): bucket_t;
begin
  return primary_of(agent[agent[MAINT].slot].key);
end;

function move_secondary(): bucket_t;
begin
  return secondary_of(agent[agent[MAINT].slot].key);
end;

-- Re-read source and destination, then move one entry.
procedure start_exec(src: bucket_t; x: way_t; dst: bucket_t);
begin
  alias m: agent[MAINT] do
  clear_copies(m);
  m.bucket[0] := src;
  m.bucket[1] := dst;
  read_bucket(m, 0);
  read_bucket(m, 1);
  m.read_key[cell(0, x)] := true;
  m.exec_way := x;
  m.phase    := M_EXEC_READ;
  endalias;
end;

procedure next_level_two(from_c: candidate_t; from_way: 0..WAYS);
var found: boolean;
begin
  alias m: agent[MAINT] do
  found := false;
  for c: candidate_t do for f: way_t do
    if !found & !isundefined(m.level_one[c])
       & (c > from_c | (c = from_c & f >= from_way)) then
      found := true;
      m.candidate := c;
      m.way       := f;
      m.bucket[2] := m.level_one[c];
      clear_copy(m, 2);
      read_bucket(m, 2);
      m.read_key[cell(2, f)] := true;
      m.phase := M_L2_READ;
    endif;
  endfor; endfor;
  if !found then m.phase := M_RELEASE; endif;
  endalias;
end;

procedure next_candidate(from: 0..CANDIDATES);
var found: boolean;
begin
  alias m: agent[MAINT] do
  found := false;
  for c: candidate_t do
    if !found & c >= from then
      if m.state[c].valid
         & (m.state[c].secondary | bucket_overflow(m, c / WAYS) < OVERFLOW_MAX) then
        found := true;
        m.candidate := c;
        m.read_key[c] := true;
        m.phase := M_KEY;
      endif;
    endif;
  endfor;
  if !found then next_level_two(0, 0); endif;
  endalias;
end;

procedure sweep_way(from: 0..WAYS);
var found: boolean;
begin
  alias m: agent[MAINT] do
  found := false;
  for x: way_t do
    if !found & x >= from & m.state[cell(0, x)].valid then
      if m.state[cell(0, x)].expired then
        found := true;
        m.way := x;
        if m.state[cell(0, x)].secondary then
          m.read_key[cell(0, x)] := true;
          m.phase := W_KEY;
        else
          free_entry(m, 0, x);
          m.phase := W_WRITE;
        endif;
      endif;
    endif;
  endfor;
  if !found then m.phase := M_RELEASE; endif;
  endalias;
end;

procedure maint_idle();
var chosen: boolean; i: slot_t;
begin
  alias m: agent[MAINT] do
  chosen := false;
  for a: slot_t do
    i := (prev_head + a) % SLOTS;
    if !chosen & prev[i].phase = MOVE_WAIT & !prev[i].served then
      chosen := true;
      agent[i].served := true;
      m.job  := MOVE;
      m.slot := i;
      clear_copies(m);
      m.bucket[0] := primary_of(prev[i].key);
      m.bucket[1] := secondary_of(prev[i].key);
      read_bucket(m, 0);
      read_bucket(m, 1);
      undefine m.level_one;
      m.outer := false;
      m.phase := M_READ;
    endif;
  endfor;
  if !chosen & prev_sweep_valid then
    sweep_valid := false;
    undefine sweep;
    if !slot_reserved(prev_sweep, MAINT) then
      m.job := SWEEP;
      m.reserved[prev_sweep] := true;
      clear_copies(m);
      m.bucket[0] := prev_sweep;
      read_bucket(m, 0);
      m.phase := W_READ;
    endif;
  endif;
  endalias;
end;

procedure maint_step();
var e: state_word_t; k: key_t; alt: bucket_t; c: cell_t; dw: way_t;
    src: bucket_t; other: copy_t;
begin
  alias m: agent[MAINT]; o: prev[MAINT] do

  if o.job = IDLE then maint_idle(); return; endif;

  switch o.phase

  -- Move search, level one
  case M_READ:
    if access_done(o) then next_candidate(0); endif;

  case M_KEY:
    if access_done(o) then m.phase := M_HASH; endif;

  case M_HASH:
    c   := m.candidate;
    e   := m.state[c];
    k   := m.word_key[c];
    assert e.key = k "key word disagrees with its state word";
    assert m.bucket[c / WAYS] = alternate_of(k, !e.secondary)
           "entry lives outside its two buckets";
    alt := alternate_of(k, e.secondary);
    if alt = move_primary() | alt = move_secondary() then
      -- An entry of P that lives in its secondary can go home to S when S
      -- has room but the overflow count of P is saturated.
      if alt = move_primary() then other := 0; else other := 1; endif;
      if has_free_way(m, other) then
        m.outer := false;
        start_exec(m.bucket[c / WAYS], c % WAYS, alt);
      else
        next_candidate(c + 1);
      endif;
    elsif m.reserved[alt] | slot_reserved(alt, m.slot) then
      next_candidate(c + 1);
    else
      m.reserved[alt] := true;
      m.bucket[2] := alt;
      clear_copy(m, 2);
      read_bucket(m, 2);
      m.phase := M_ALT;
    endif;

  case M_ALT:
    if access_done(o) then
      c := m.candidate;
      if has_free_way(m, 2) then
        m.outer := false;
        start_exec(m.bucket[c / WAYS], c % WAYS, m.bucket[2]);
      else
        m.level_one[c] := m.bucket[2];
        next_candidate(c + 1);
      endif;
    endif;

  -- Move search, level two
  case M_L2_READ:
    if access_done(o) then m.phase := M_L2_HASH; endif;

  case M_L2_HASH:
    e   := m.state[cell(2, m.way)];
    k   := m.word_key[cell(2, m.way)];
    assert e.valid "level-two way is empty";
    assert e.key = k "key word disagrees with its state word";
    alt := alternate_of(k, e.secondary);
    if (!e.secondary & bucket_overflow(m, 2) = OVERFLOW_MAX)
       | alt = move_primary() | alt = move_secondary() | m.reserved[alt]
       | slot_reserved(alt, m.slot) then
      next_level_two(m.candidate, m.way + 1);
    else
      m.reserved[alt] := true;
      m.bucket[2] := alt;
      clear_copy(m, 2);
      read_bucket(m, 2);
      m.phase := M_L2_ALT;
    endif;

  case M_L2_ALT:
    if access_done(o) then
      if has_free_way(m, 2) then
        m.outer := true;
        start_exec(m.level_one[m.candidate], m.way, m.bucket[2]);
      else
        m.reserved[m.bucket[2]] := false;
        next_level_two(m.candidate, m.way + 1);
      endif;
    endif;

  -- One entry move: source copy 0, destination copy 1
  case M_EXEC_READ:
    if access_done(o) then
      e := m.state[cell(0, m.exec_way)];
      k := m.word_key[cell(0, m.exec_way)];
      assert e.valid & e.key = k "moved entry changed under the move";
      assert m.bucket[1] = alternate_of(k, e.secondary)
             "move destination is not the alternate bucket";
      dw := first_free_way(m, 1);
      if e.secondary then
        assert bucket_overflow(m, 1) > 0 "overflow underflow on move";
        set_overflow(m, 1, bucket_overflow(m, 1) - 1);
      else
        assert bucket_overflow(m, 0) < OVERFLOW_MAX "overflow overrun on move";
        set_overflow(m, 0, bucket_overflow(m, 0) + 1);
      endif;
      e.secondary := !e.secondary;
      put_entry(m, 1, dw, e);
      m.word_key[cell(1, dw)]  := k;
      m.write_key[cell(1, dw)] := true;
      free_entry(m, 0, m.exec_way);
      m.phase := M_EXEC_WRITE;
    endif;

  case M_GAP:
    m.outer := false;
    if m.candidate / WAYS = 0 then src := move_primary();
    else src := move_secondary(); endif;
    start_exec(src, m.candidate % WAYS, m.level_one[m.candidate]);

  -- Sweep of one bucket
  case W_READ:
    if access_done(o) then sweep_way(0); endif;

  case W_KEY:
    if access_done(o) then m.phase := W_HASH; endif;

  case W_HASH:
    k := m.word_key[cell(0, m.way)];
    assert m.state[cell(0, m.way)].key = k "key word disagrees with its state word";
    assert secondary_of(k) = m.bucket[0] "entry lives outside its two buckets";
    if slot_reserved(primary_of(k), MAINT) then
      sweep_way(m.way + 1);
    else
      m.reserved[primary_of(k)] := true;
      m.bucket[1] := primary_of(k);
      clear_copy(m, 1);
      m.read_state[cell(1, 0)] := true;
      m.phase := W_PRIMARY;
    endif;

  case W_PRIMARY:
    if access_done(o) then
      assert bucket_overflow(m, 1) > 0 "overflow underflow on sweep";
      set_overflow(m, 1, bucket_overflow(m, 1) - 1);
      free_entry(m, 0, m.way);
      m.phase := W_WRITE;
    endif;

  case W_GAP:
    sweep_way(m.way + 1);

  else
  endswitch;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- One state cycle
-- ----------------------------------------------------------------------------

procedure clear_agent(var s: agent_rec_t);
begin
  undefine s;
  s.phase := FREE;
end;

procedure idle_maint();
begin
  undefine agent[MAINT];
  agent[MAINT].job := IDLE;
  for b: bucket_t do agent[MAINT].reserved[b] := false; endfor;
  clear_copies(agent[MAINT]);
end;

procedure cycle(ready: boolean; younger_first: boolean);
var winner: 0..SLOTS+1; last: boolean; oldest: 0..SLOTS; i: slot_t; k: key_t;
    waits: boolean; progress: boolean;
begin
  prev             := agent;
  prev_queue       := queue;
  prev_head        := head;
  prev_count       := count;
  if sweep_valid then prev_sweep := sweep; endif;
  prev_sweep_valid := sweep_valid;

  younger_left := false;

  -- bank
  commit_write();
  winner := arbitrate();
  if agent_requests(MAINT) & winner != MAINT then
    if maint_lost < TURN_AFTER then maint_lost := maint_lost + 1; endif;
  else
    maint_lost := 0;
  endif;
  if winner <= SLOTS then
    issue(winner, last);
    -- A slot notices its empty write list in the next cycle and releases
    -- then, three cycles after its last write address.
    if last & winner = MAINT then
      if prev[MAINT].phase = M_EXEC_WRITE then
        if prev[MAINT].outer then agent[MAINT].phase := M_GAP;
        else agent[MAINT].phase := M_RELEASE; endif;
      elsif prev[MAINT].way + 1 < WAYS then
        agent[MAINT].phase := W_GAP;
      else
        agent[MAINT].phase := M_RELEASE;
      endif;
    endif;
  endif;
  return_read();

  -- slots and decision unit
  for j: slot_t do slot_step(j); endfor;
  oldest := SLOTS;
  for a: slot_t do
    if oldest = SLOTS & prev[(prev_head + a) % SLOTS].phase = DECIDE then
      oldest := (prev_head + a) % SLOTS;
    endif;
  endfor;
  if oldest < SLOTS then decide(oldest); endif;

  -- maintenance
  maint_step();

  -- releases
  for j: slot_t do
    if prev[j].phase = RELEASE then
      clear_copies(agent[j]);
      undefine agent[j].wait;
      undefine agent[j].wait_maint;
      undefine agent[j].read_s;
      undefine agent[j].move_tried;
      agent[j].phase := DONE;
      for l: slot_t do
        if slot_holds(prev[l]) then
          agent[l].wait[j] := false;
        endif;
      endfor;
    endif;
  endfor;
  if prev[MAINT].job != IDLE & prev[MAINT].phase = M_RELEASE then
    for l: slot_t do
      if slot_holds(prev[l]) then
        agent[l].wait_maint := false;
      endif;
    endfor;
    if prev[MAINT].job = MOVE then
      alias s: agent[prev[MAINT].slot] do
      clear_copies(s);
      s.bucket[0]  := primary_of(s.key);
      s.bucket[1]  := secondary_of(s.key);
      read_bucket(s, 0);
      s.read_s     := false;
      s.move_tried := true;
      undefine s.served;
      s.phase      := READ_P;
      endalias;
    endif;
    idle_maint();
  endif;

  -- allocation
  if prev_queue.valid & prev_count < SLOTS then
    i := (prev_head + prev_count) % SLOTS;
    k := prev_queue.key;
    clear_agent(agent[i]);
    agent[i].key  := k;
    agent[i].kind := prev_queue.kind;
    if prev_queue.kind = NONE then
      agent[i].phase := DONE;
    else
      for j: slot_t do
        agent[i].wait[j] := slot_holds(prev[j])
                            & (key_touches(k, primary_of(prev[j].key))
                               | key_touches(k, secondary_of(prev[j].key)));
      endfor;
      waits := prev[MAINT].job != IDLE & prev[MAINT].phase != M_RELEASE
               & (prev[MAINT].reserved[primary_of(k)]
                  | prev[MAINT].reserved[secondary_of(k)]);
      agent[i].wait_maint := waits;
      agent[i].read_s     := false;
      agent[i].move_tried := false;
      clear_copies(agent[i]);
      agent[i].bucket[0]  := primary_of(k);
      agent[i].bucket[1]  := secondary_of(k);
      read_bucket(agent[i], 0);
      agent[i].phase := READ_P;
    endif;
    undefine queue;
    queue.valid := false;
    count := count + 1;
  endif;

  -- Retirement in age order per port. The ports are not modelled, so the
  -- younger slot may leave first whenever the environment says that the
  -- older one serves another port.
  if prev_count > 0 & prev[prev_head].phase = DONE & ready then
    clear_agent(agent[prev_head]);
    head  := (prev_head + 1) % SLOTS;
    count := count - 1;
  elsif younger_first & prev_count = SLOTS & ready
        & prev[(prev_head + 1) % SLOTS].phase = DONE then
    clear_agent(agent[(prev_head + 1) % SLOTS]);
    count        := count - 1;
    younger_left := true;
  endif;

  -- A cycle that changes nothing while work is pending repeats forever,
  -- because the pipeline is deterministic between arrivals.
  progress := winner <= SLOTS | prev_count != count | prev_head != head
              | prev_queue.valid != queue.valid
              | prev[MAINT].job != agent[MAINT].job
              | exists r: 0..READ_STAGES-1 do read_pipe[r].valid endexists
              | exists r: 0..WRITE_STAGES-1 do write_pipe[r].valid endexists;
  for j: slot_t do
    if prev[j].phase != agent[j].phase then progress := true; endif;
  endfor;
  if prev[MAINT].job != IDLE & agent[MAINT].job != IDLE then
    if prev[MAINT].phase != agent[MAINT].phase then progress := true; endif;
  endif;
  assert progress | (prev_count = 0 & prev[MAINT].job = IDLE & !prev_queue.valid)
         "pipeline stuck: a cycle changed nothing while work was pending";

  undefine prev;
  undefine prev_queue;
  undefine prev_head;
  undefine prev_count;
  undefine prev_sweep;
  undefine prev_sweep_valid;
end;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

ruleset younger_first: boolean do
  rule "state cycle"
  begin
    cycle(true, younger_first);
  end;
end;

ruleset k: key_t; kind: kind_t do
  rule "request arrives"
    !queue.valid & budget > 0 & kind != NONE
  ==>
  begin
    budget      := budget - 1;
    queue.valid := true;
    queue.key   := k;
    queue.kind  := kind;
  end;
end;

ruleset b: bucket_t; x: way_t do
  rule "entry expires"
    memory_state[b][x].valid & !memory_state[b][x].expired & quiet(b)
  ==>
  begin
    memory_state[b][x].expired := true;
    live[memory_state[b][x].key] := false;
  end;
end;

ruleset b: bucket_t do
  rule "sweep reaches bucket"
    !sweep_valid & sweeps_left > 0
  ==>
  begin
    sweeps_left := sweeps_left - 1;
    sweep       := b;
    sweep_valid := true;
  end;
end;

-- Every consistent placement of the four keys is a start state.
ruleset p0: place_t; p1: place_t; p2: place_t; p3: place_t;
        sweeping: boolean; first: slot_t do
startstate "table preloaded"
var b: bucket_t; place: array [key_t] of place_t;
begin
  place[0] := p0;
  place[1] := p1;
  place[2] := p2;
  place[3] := p3;
  undefine memory_state;
  undefine memory_key;
  for c: bucket_t do
    for x: way_t do memory_state[c][x].valid := false; endfor;
    memory_state[c][0].overflow := 0;
  endfor;
  start_ok := true;
  for k: key_t do
    live[k]    := place[k] != ABSENT;
    version[k] := 0;
    if place[k] != ABSENT then
      b := alternate_of(k, place[k] = AT_PRIMARY);
      if memory_state[b][0].valid then
        start_ok := false;
      else
        memory_state[b][0].valid     := true;
        memory_state[b][0].key       := k;
        memory_state[b][0].secondary := place[k] = AT_SECONDARY;
        memory_state[b][0].expired   := false;
        memory_state[b][0].version   := 0;
        memory_key[b][0]             := k;
      endif;
    endif;
  endfor;
  for k: key_t do
    if place[k] = AT_SECONDARY & start_ok then
      if memory_state[primary_of(k)][0].overflow = OVERFLOW_MAX then
        start_ok := false;
      else
        memory_state[primary_of(k)][0].overflow :=
          memory_state[primary_of(k)][0].overflow + 1;
      endif;
    endif;
  endfor;
  undefine write_pipe;
  undefine read_pipe;
  for s: 0..WRITE_STAGES-1 do write_pipe[s].valid := false; endfor;
  for s: 0..READ_STAGES-1 do read_pipe[s].valid := false; endfor;
  undefine queue;
  queue.valid := false;
  for i: slot_t do clear_agent(agent[i]); endfor;
  idle_maint();
  head   := first;
  count  := 0;
  maint_lost   := 0;
  younger_left := false;
  if sweeping then
    budget      := 1;
    sweeps_left := SWEEPS;
  else
    budget      := REQUESTS;
    sweeps_left := 0;
  endif;
  undefine sweep;
  sweep_valid := false;
  undefine prev;
  undefine prev_queue;
  undefine prev_head;
  undefine prev_count;
  undefine prev_sweep;
  undefine prev_sweep_valid;
end;
end;

assume "start table consistent" start_ok;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no duplicate key"
  forall k: key_t do key_quiet(k) -> copies_of(k) <= 1 endforall;

invariant "overflow counts exact"
  forall b: bucket_t do
    overflow_quiet(b) -> memory_state[b][0].overflow = overflow_count(b)
  endforall;

invariant "entries live in their own buckets"
  forall b: bucket_t do forall x: way_t do
    quiet(b) & memory_state[b][x].valid
    -> memory_key[b][x] = memory_state[b][x].key
       & alternate_of(memory_state[b][x].key, !memory_state[b][x].secondary) = b
  endforall endforall;

invariant "table agrees with completed requests"
  forall k: key_t do key_quiet(k) -> live[k] = present_live(k) endforall;

invariant "live entries carry the last version"
  forall b: bucket_t do forall x: way_t do
    quiet(b) & memory_state[b][x].valid & !memory_state[b][x].expired
    -> memory_state[b][x].version = version[memory_state[b][x].key]
  endforall endforall;



cover "an open waits behind its own move"
  exists i: slot_t do exists j: slot_t do
    agent[i].phase = MOVE_WAIT & slot_holds(agent[j]) & i != j
    & agent[j].key = agent[i].key & agent[j].wait[i]
  endexists endexists;

cover "a slot waits on the maintenance unit"
  exists i: slot_t do slot_holds(agent[i]) & agent[i].wait_maint endexists;

cover "a move of level two runs"
  agent[MAINT].job = MOVE & agent[MAINT].phase = M_EXEC_READ & agent[MAINT].outer;

cover "a move of level one runs"
  agent[MAINT].job = MOVE & agent[MAINT].phase = M_ALT;

cover "an entry of P goes home to S for an open"
  agent[MAINT].job = MOVE & agent[MAINT].phase = M_EXEC_READ
  & agent[MAINT].bucket[1] = secondary_of(agent[agent[MAINT].slot].key);

cover "an entry moves home"
  exists i: slot_t do
    agent[i].phase = WRITE & agent[i].write_key[cell(0, 0)]
    & agent[i].write_state[cell(1, 0)]
  endexists;

cover "the maintenance unit lost its cycles to slots"
  maint_lost = TURN_AFTER;

cover "a younger slot retires before an older one"
  younger_left & agent[head].phase != DONE;

cover "an opener decides while another slot's move runs"
  agent[MAINT].job = MOVE
  & exists i: slot_t do agent[i].phase = DECIDE & agent[i].kind = OPEN
                        & !agent[i].move_tried & i != agent[MAINT].slot endexists;

cover "the sweep frees a secondary entry"
  agent[MAINT].job = SWEEP & agent[MAINT].phase = W_PRIMARY;
