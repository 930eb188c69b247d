-- ============================================================================
-- load_commit.m
-- Rule image load, commit and core reset handshake
-- ============================================================================

-- The model leaves out what the RTL settles by construction or by timing.
-- Image bytes, the CRC arithmetic and the header checks are folded into one
-- word value per image word, where a garbled word stands for any image that
-- fails a check. The guard after a flip is a fixed cycle count in the RTL;
-- here it ends only when no search is left on the new shadow bank, which is
-- the timing assumption that the count must meet. SPI transactions, the
-- polling of COMMIT_STATUS and the interrupt pin are one request slot and one
-- response slot.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  VERSIONS      : 3;
  ENGINES       : 2;
  WORDS         : 2;
  MAX_RESETS    : 2;
  MAX_LOSSES    : 2;
  MAX_BAD       : 1;
  MAX_CORRUPT   : 1;

  CHECK_COUNT    : true;
  CHECK_COMPLETE : true;
  FLIP_GUARD     : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  version_t   : 0..VERSIONS;
  content_t   : 0..VERSIONS + 1;
  bank_t      : 0..1;
  word_t      : 0..WORDS - 1;
  pointer_t   : 0..WORDS;
  count_t     : 0..VERSIONS;
  engine_t    : scalarset(ENGINES);

  request_kind_t  : enum { LOAD_START, IMAGE_WORD, COMMIT };
  response_kind_t : enum { ACK, NACK };
  nack_t          : enum { NACK_COUNT, NACK_INCOMPLETE, NACK_CRC, NACK_BUSY };

  request_t : record
    kind     : request_kind_t;
    word     : content_t;
    expected : count_t;
  end;

  response_t : record
    kind  : response_kind_t;
    code  : nack_t;
    count : count_t;
  end;

  host_phase_t : enum { HOST_IDLE, HOST_LOADING, HOST_RETRY, HOST_WAITING,
                        HOST_DONE };

  load_state_t : enum { LOAD_IDLE, LOAD_RUNNING, LOAD_DONE };

  search_t : record
    active : boolean;
    bank   : bank_t;
    rules  : boolean;
    seen   : version_t;
  end;

const
  GARBLED : VERSIONS + 1;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- channels, undefined when empty
  request          : request_t;
  response         : response_t;

  -- host
  host_phase       : host_phase_t;
  host_version     : version_t;
  host_count       : count_t;
  host_sent        : pointer_t;

  -- loader, cleared by core reset
  load_state       : load_state_t;
  load_pointer     : pointer_t;
  load_version     : content_t;
  load_good        : boolean;
  shadow_complete  : boolean;
  guard            : boolean;
  rechecking       : boolean;
  engines_enable   : boolean;

  -- committed rule state, cleared only by configuration
  bank_select      : bank_t;
  bank_valid       : array [bank_t] of boolean;
  default_version  : array [bank_t] of content_t;
  commit_count     : count_t;
  active_crc       : version_t;
  irq_crc          : boolean;

  -- lane RAM contents
  content          : array [bank_t] of array [word_t] of content_t;

  -- rule engines
  search           : array [engine_t] of search_t;

  -- bounds and history
  resets           : 0..MAX_RESETS;
  losses           : 0..MAX_LOSSES;
  bad_images       : 0..MAX_BAD;
  corruptions      : 0..MAX_CORRUPT;
  newest_seen      : version_t;
  newest_committed : version_t;
  load_disturbed   : boolean;
  reset_bank       : bank_t;
  reset_version    : version_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function shadow_bank() : bank_t;
begin
  return 1 - bank_select;
end;

procedure send_response(kind : response_kind_t; code : nack_t);
begin
  assert isundefined(response.kind) "response slot overwritten";
  response.kind  := kind;
  response.count := commit_count;
  if kind = NACK then
    response.code := code;
  end;
end;

procedure host_send(kind : request_kind_t);
begin
  assert isundefined(request.kind) "request slot overwritten";
  request.kind := kind;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "configuration"
begin
  undefine request;
  undefine response;

  host_phase   := HOST_IDLE;
  host_version := 1;
  host_count   := 0;
  undefine host_sent;

  load_state      := LOAD_IDLE;
  undefine load_pointer;
  undefine load_version;
  undefine load_good;
  shadow_complete := false;
  guard           := false;
  rechecking      := false;
  engines_enable  := true;

  bank_select  := 0;
  for b : bank_t do
    bank_valid[b]      := false;
    default_version[b] := 0;
    for w : word_t do
      content[b][w] := 0;
    end;
  end;
  commit_count := 0;
  active_crc   := 0;
  irq_crc      := false;

  for e : engine_t do
    search[e].active := false;
    undefine search[e].bank;
    undefine search[e].rules;
    undefine search[e].seen;
  end;

  resets           := 0;
  losses           := 0;
  bad_images       := 0;
  corruptions      := 0;
  newest_seen      := 0;
  newest_committed := 0;
  load_disturbed   := false;
  undefine reset_bank;
  undefine reset_version;
end;

-- ----------------------------------------------------------------------------
-- Host
-- ----------------------------------------------------------------------------

rule "host starts a load"
  host_phase = HOST_IDLE & isundefined(request.kind)
==>
begin
  host_send(LOAD_START);
  host_phase := HOST_LOADING;
  host_sent  := 0;
end;

ruleset garble : boolean do
  rule "host sends an image word"
    host_phase = HOST_LOADING & host_sent < WORDS & isundefined(request.kind)
    & (!garble | bad_images < MAX_BAD)
  ==>
  begin
    host_send(IMAGE_WORD);
    if garble then
      request.word := GARBLED;
      bad_images   := bad_images + 1;
    else
      request.word := host_version;
    end;
    host_sent := host_sent + 1;
  end;
end;

rule "host commits the loaded image"
  host_phase = HOST_LOADING & host_sent = WORDS & isundefined(request.kind)
==>
begin
  host_send(COMMIT);
  request.expected := host_count;
  host_phase := HOST_WAITING;
  undefine host_sent;
end;

rule "host commits without a new load"
  host_phase = HOST_IDLE & isundefined(request.kind)
==>
begin
  host_send(COMMIT);
  request.expected := host_count;
  host_phase := HOST_WAITING;
end;

rule "host repeats a commit after BUSY"
  host_phase = HOST_RETRY & isundefined(request.kind)
==>
begin
  host_send(COMMIT);
  request.expected := host_count;
  host_phase := HOST_WAITING;
end;

-- A poll that finds COMMIT_STATUS idle means that the answer was lost or
-- cleared by a core reset. The host repeats the commit with the same count.
rule "host repeats a commit after a lost answer"
  host_phase = HOST_WAITING & isundefined(request.kind)
  & isundefined(response.kind)
==>
begin
  host_send(COMMIT);
  request.expected := host_count;
end;

procedure host_committed();
begin
  assert newest_committed = host_version "host and loader disagree on the image";
  if host_version = VERSIONS then
    host_phase := HOST_DONE;
  else
    host_version := host_version + 1;
    host_phase   := HOST_IDLE;
  end;
end;

rule "host receives an answer"
  !isundefined(response.kind)
==>
begin
  if host_phase != HOST_WAITING then
    error "answer while no commit is outstanding";
  end;

  switch response.kind
  case ACK:
    assert response.count = host_count + 1 "ACK count is not one more";
    host_count := response.count;
    host_committed();
  case NACK:
    switch response.code
    case NACK_COUNT:
      -- Only this host commits, so a count one ahead means that its own
      -- earlier commit took effect and the ACK was lost.
      assert response.count = host_count + 1 "NACK COUNT with a foreign count";
      host_count := response.count;
      host_committed();
    case NACK_INCOMPLETE, NACK_CRC:
      assert response.count = host_count "count moved on a NACK";
      host_phase := HOST_IDLE;
    case NACK_BUSY:
      assert response.count = host_count "count moved on a NACK";
      host_phase := HOST_RETRY;
    end;
  end;

  undefine response;
end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

rule "answer lost"
  !isundefined(response.kind) & losses < MAX_LOSSES
==>
begin
  undefine response;
  losses := losses + 1;
end;

-- ----------------------------------------------------------------------------
-- Loader
-- ----------------------------------------------------------------------------

procedure flip();
var
  shadow : bank_t;
begin
  shadow := shadow_bank();
  assert load_version != GARBLED "garbled image committed";
  assert load_version > newest_committed "commit restores an older image";

  default_version[shadow]  := load_version;
  bank_valid[shadow]       := true;
  bank_valid[bank_select]  := false;
  bank_select              := shadow;
  commit_count             := commit_count + 1;
  active_crc               := load_version;
  newest_committed         := load_version;

  shadow_complete := false;
  load_state      := LOAD_IDLE;
  undefine load_pointer;
  undefine load_version;
  undefine load_good;
  if FLIP_GUARD then
    guard := true;
  end;
end;

procedure commit(expected : count_t);
begin
  -- The count is checked first. A repeated commit during the re-check must
  -- learn that its first attempt took effect, which NACK BUSY would hide.
  if CHECK_COUNT & expected != commit_count then
    send_response(NACK, NACK_COUNT);
  elsif rechecking then
    send_response(NACK, NACK_BUSY);
  elsif CHECK_COMPLETE & !shadow_complete then
    send_response(NACK, NACK_INCOMPLETE);
  elsif !CHECK_COMPLETE & (isundefined(load_good) | isundefined(load_version)) then
    -- Without the completeness check the loader flips whatever the shadow
    -- bank holds, which is the previous image after a flip.
    load_version := content[shadow_bank()][0];
    if load_version > VERSIONS then
      send_response(NACK, NACK_CRC);
    else
      load_good := true;
      flip();
      send_response(ACK, NACK_COUNT);
    end;
  elsif !load_good then
    send_response(NACK, NACK_CRC);
  else
    flip();
    send_response(ACK, NACK_COUNT);
  end;
end;

-- Image words wait while the guard after a flip is active. Every other
-- request is taken at once.
rule "loader takes a request"
  !isundefined(request.kind)
  & !(request.kind = IMAGE_WORD & load_state = LOAD_RUNNING & guard)
==>
begin
  switch request.kind
  case LOAD_START:
    load_state      := LOAD_RUNNING;
    load_pointer    := 0;
    load_good       := true;
    undefine load_version;
    shadow_complete := false;
    load_disturbed  := false;

  case IMAGE_WORD:
    switch load_state
    case LOAD_RUNNING:
      content[shadow_bank()][load_pointer] := request.word;
      if load_pointer = 0 then
        load_version := request.word;
      end;
      if request.word = GARBLED | request.word != load_version then
        load_good := false;
      end;
      load_pointer := load_pointer + 1;
      if load_pointer = WORDS then
        load_state      := LOAD_DONE;
        shadow_complete := true;
      end;
    case LOAD_IDLE:
      -- Words without a start are dropped, which is expected only when a
      -- core reset cut the load short.
      if !load_disturbed then
        error "image word without a load start";
      end;
    else
      error "image word beyond the image length";
    end;

  case COMMIT:
    commit(request.expected);
  end;

  undefine request;
end;

rule "guard after a flip ends"
  guard
  & forall e : engine_t do
      !(search[e].active & search[e].bank = shadow_bank())
    endforall
==>
begin
  guard := false;
end;

-- ----------------------------------------------------------------------------
-- Core reset and re-check
-- ----------------------------------------------------------------------------

ruleset corrupt : boolean do
  rule "core reset"
    resets < MAX_RESETS
    & (!corrupt | (corruptions < MAX_CORRUPT & bank_valid[bank_select]))
  ==>
  begin
    resets := resets + 1;

    -- SPI writes in flight and COMMIT_STATUS are lost
    undefine request;
    undefine response;
    if host_phase = HOST_LOADING then
      load_disturbed := true;
    end;

    load_state      := LOAD_IDLE;
    undefine load_pointer;
    undefine load_version;
    undefine load_good;
    shadow_complete := false;
    guard           := false;

    for e : engine_t do
      search[e].active := false;
      undefine search[e].bank;
      undefine search[e].rules;
      undefine search[e].seen;
    end;

    if corrupt then
      content[bank_select][0] := GARBLED;
      corruptions := corruptions + 1;
    end;

    reset_bank := bank_select;
    if bank_valid[bank_select] then
      reset_version := active_crc;
    else
      reset_version := 0;
    end;

    rechecking     := bank_valid[bank_select];
    engines_enable := !rechecking;
  end;
end;

rule "re-check of the active bank"
  rechecking
==>
var
  crc_ok : boolean;
begin
  crc_ok := default_version[bank_select] = active_crc
            & forall w : word_t do content[bank_select][w] = active_crc endforall;

  if crc_ok then
    assert bank_select = reset_bank & bank_valid[bank_select]
           & active_crc = reset_version "committed rules changed by a core reset";
  else
    bank_valid[bank_select] := false;
    irq_crc     := true;
    newest_seen := 0;
  end;

  rechecking     := false;
  engines_enable := true;
end;

-- ----------------------------------------------------------------------------
-- Rule engines
-- ----------------------------------------------------------------------------

ruleset e : engine_t do
  rule "header search starts"
    engines_enable & !search[e].active
  ==>
  var
    seen : content_t;
  begin
    search[e].active := true;
    search[e].bank   := bank_select;
    search[e].rules  := bank_valid[bank_select];
    if search[e].rules then
      seen := content[bank_select][0];
    else
      seen := 0;
    end;
    assert seen != GARBLED "search reads a garbled word";
    assert seen >= newest_seen "search sees an older image";
    search[e].seen := seen;
    newest_seen    := seen;
  end;

  rule "header search ends"
    search[e].active
  ==>
  begin
    if search[e].rules then
      assert forall w : word_t do
               content[search[e].bank][w] = search[e].seen
             endforall
             & default_version[search[e].bank] = search[e].seen
             "header sees mixed banks";
    end;
    search[e].active := false;
    undefine search[e].bank;
    undefine search[e].rules;
    undefine search[e].seen;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "engines stay disabled during the re-check"
  rechecking -> !engines_enable;

invariant "no search during the re-check"
  rechecking -> forall e : engine_t do !search[e].active endforall;

invariant "fallback to configuration defaults raises the interrupt"
  (newest_committed > 0 & !bank_valid[bank_select] & !rechecking) -> irq_crc;

invariant "commit count matches the committed images"
  commit_count = newest_committed;

liveness "host finishes every commit"
  host_phase = HOST_DONE;
