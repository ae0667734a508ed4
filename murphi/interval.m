const
  INTERVALS   : 3;   -- intervals in each core's program
  UNDECIDED   : 3;   -- the port takes no record of k+UNDECIDED before k is decided
  RETRY_LIMIT : 2;
  BLOCK_IDS   : false;
  FRAMES      : true;
  HELD_STORES : false;   -- a store can be held in R1 with one record caught behind it
  RESETS      : true;

  -- planted bugs, each must make the check fail
  BUG_NO_FRAME_HOLD      : false;
  BUG_SKIP_ENTRY_COMPARE : false;
  BUG_OWED_PASSED_ONLY   : false;   -- markers still behind a held record are not owed
  BUG_SELECT_RESET       : false;   -- rst_n clears the frame select

  -- swap both frame halves at every agreement, as first planned
  SWAP_WHOLE_FRAME : false;

type
  core_t   : scalarset(2);
  number_t : 0..INTERVALS + 1;
  slot_t   : 1..INTERVALS;
  value_t  : enum { NONE, V0, V1 };
  kind_t   : enum { STORE, BLOCK_ID, FRAME_WORD, MARKER, RESTART, BAD };
  half_t   : 0..1;

  content_t : record   -- what a core sent in one interval
    store    : value_t;
    block_id : value_t;
    frame    : value_t;
  end;

  entry_t : record     -- checker's view of one core in one undecided interval
    stores : 0..1;
    store  : value_t;
    crc    : value_t;
    canon  : 0..1;
    marker : boolean;
  end;

  stage_t : record     -- a record held in R1, or the one caught behind it
    valid : boolean;
    kind  : kind_t;
    value : value_t;
  end;

var
  -- CORES
  position : array [core_t] of 0..3;          -- next step: store, block ID, frame word, marker
  program  : array [core_t] of number_t;      -- interval the core is sending
  aware    : array [core_t] of boolean;       -- core has seen its rollback output
  sent     : array [core_t] of array [slot_t] of content_t;

  -- RECORD PIPELINE
  r1       : array [core_t] of stage_t;       -- held store or waiting frame record
  second   : array [core_t] of stage_t;

  -- CHECKER
  current  : array [core_t] of number_t;      -- interval of the core's record in R1
  log      : array [core_t] of array [slot_t] of entry_t;
  differ   : array [slot_t] of boolean;       -- entry or frame compare failed
  agreed   : 0..INTERVALS;
  rollback : array [core_t] of boolean;
  dropping : array [core_t] of boolean;       -- records after a protocol error
  poisoned : boolean;
  settle   : 0..INTERVALS;                    -- last interval decided before the error rollback
  owed     : 0..INTERVALS;                    -- the same, from the cores' own counts
  retries  : 0..RETRY_LIMIT;
  hold     : boolean;

  -- FRAME MEMORY
  half     : array [core_t] of array [half_t] of value_t;
  verified : array [core_t] of half_t;
  fresh    : array [core_t] of boolean;       -- working half written since the last decision
  written  : array [core_t] of number_t;      -- interval that wrote the working half
  good     : array [core_t] of value_t;       -- frame of the last agreed interval that sent one

function other(c : core_t) : core_t;
begin
  for d : core_t do
    if d != c then
      return d;
    endif;
  endfor;
  error "one core only";
end;

function both_markers() : number_t;
var n : number_t;
begin
  n := INTERVALS + 1;
  for c : core_t do
    if current[c] - 1 < n then
      n := current[c] - 1;
    endif;
  endfor;
  return n;
end;

function min(a : number_t; b : number_t) : number_t;
begin
  if a < b then return a; else return b; endif;
end;

function max(a : number_t; b : number_t) : number_t;
begin
  if a > b then return a; else return b; endif;
end;

function muted(c : core_t) : boolean;
begin
  return hold | rollback[c] | dropping[c];
end;

-- interval of the next record taken at the port
function port_interval(c : core_t) : number_t;
begin
  if second[c].valid & second[c].kind = MARKER then
    return current[c] + 1;
  endif;
  return current[c];
end;

procedure clear_stage(var s : stage_t);
begin
  s.valid := false;
  undefine s.kind;
  undefine s.value;
end;

procedure clear_interval(k : slot_t);
begin
  for c : core_t do
    log[c][k].stores := 0;
    undefine log[c][k].store;
    log[c][k].crc := NONE;
    log[c][k].canon := 0;
    log[c][k].marker := false;
  endfor;
  differ[k] := false;
end;

procedure clear_undecided();
begin
  for k : slot_t do
    if k > agreed then
      clear_interval(k);
    endif;
  endfor;
  for c : core_t do
    current[c] := agreed + 1;
    dropping[c] := false;
    fresh[c] := false;
    undefine written[c];
    clear_stage(r1[c]);
    clear_stage(second[c]);
  endfor;
  poisoned := false;
  undefine settle;
  undefine owed;
end;

procedure start_rollback();
begin
  clear_undecided();
  for c : core_t do
    rollback[c] := true;
  endfor;
  if retries < RETRY_LIMIT then
    retries := retries + 1;
  endif;
  if retries = RETRY_LIMIT then
    hold := true;
  endif;
end;

-- The erroneous record of core c is checked now. Intervals whose two markers were accepted
-- before this are still decided, counting the other core's marker caught behind a held store.
procedure protocol_error(c : core_t);
var d : core_t;
    waiting : number_t;
begin
  d := other(c);
  waiting := current[d] - 1;
  if second[d].valid & second[d].kind = MARKER & !BUG_OWED_PASSED_ONLY then
    waiting := waiting + 1;
  endif;
  if !poisoned then
    poisoned := true;
    settle := max(agreed, min(current[c] - 1, waiting));
    if rollback[d] then
      owed := agreed;
    else
      owed := min(current[c] - 1, program[d] - 1);
    endif;
  else
    -- a second error drops the markers still owed
    settle := max(agreed, min(settle, both_markers()));
    owed := min(owed, current[c] - 1);
  endif;
  dropping[c] := true;
  clear_stage(r1[c]);
  clear_stage(second[c]);
end;

procedure write_frame(c : core_t; v : value_t);
var k : number_t;
    d : core_t;
    w : half_t;
begin
  k := current[c];
  d := other(c);
  w := 1 - verified[c];
  half[c][w] := v;
  fresh[c] := true;
  written[c] := k;
  log[c][k].canon := 1;
  if log[d][k].canon = 1 then
    assert written[d] = k "frame compared against another interval";
    if half[d][1 - verified[d]] != v then
      differ[k] := true;
    endif;
  endif;
end;

procedure log_store(c : core_t; v : value_t);
var k : number_t;
    d : core_t;
begin
  k := current[c];
  d := other(c);
  if log[c][k].stores != 0 then
    error "second store in a one-store interval";
  endif;
  log[c][k].stores := 1;
  log[c][k].store := v;
  if log[d][k].stores = 1 then
    if log[d][k].store != v then
      differ[k] := true;
    endif;
  endif;
end;

-- A record reaches R1 and is checked.
procedure arrive(c : core_t; kind : kind_t; v : value_t; held : boolean);
var k : number_t;
begin
  if muted(c) then
    return;
  endif;
  if (kind = RESTART | kind = BAD) then
    protocol_error(c);
    return;
  endif;

  k := current[c];
  if k > INTERVALS | k > agreed + UNDECIDED then
    error "record accepted beyond the interval limit";
  endif;

  switch kind
  case STORE:
    if held then
      r1[c].valid := true;
      r1[c].kind := STORE;
      r1[c].value := v;
    else
      log_store(c, v);
    endif;

  case BLOCK_ID:
    log[c][k].crc := v;

  case FRAME_WORD:
    if k > agreed + 1 & !BUG_NO_FRAME_HOLD then
      r1[c].valid := true;
      r1[c].kind := FRAME_WORD;
      r1[c].value := v;
    else
      write_frame(c, v);
    endif;

  case MARKER:
    log[c][k].marker := true;
    current[c] := k + 1;

  else
    error "unexpected record";
  endswitch;
end;

-- Ready of the record port: the interval limit, the frame hold and the second register.
function accepts(c : core_t) : boolean;
begin
  if muted(c) then
    return true;
  endif;
  if second[c].valid | (r1[c].valid & r1[c].kind = FRAME_WORD) then
    return false;
  endif;
  return port_interval(c) <= agreed + UNDECIDED;
end;

procedure send(c : core_t; kind : kind_t; v : value_t; held : boolean);
begin
  if program[c] <= INTERVALS & !muted(c) then
    switch kind
    case STORE:
      sent[c][program[c]].store := v;
    case BLOCK_ID:
      sent[c][program[c]].block_id := v;
    case FRAME_WORD:
      sent[c][program[c]].frame := v;
    else
    endswitch;
  endif;
  if muted(c) then
    -- accepted and dropped
  elsif r1[c].valid then
    -- a restart marker outside rollback acts as any illegal record
    second[c].valid := true;
    second[c].kind := (kind = RESTART) ? BAD : kind;
    second[c].value := v;
  else
    arrive(c, kind, v, held);
  endif;
end;

startstate "reset"
begin
  for c : core_t do
    position[c] := 0;
    program[c] := 1;
    aware[c] := false;
    current[c] := 1;
    rollback[c] := false;
    dropping[c] := false;
    clear_stage(r1[c]);
    clear_stage(second[c]);
    half[c][0] := V0;
    half[c][1] := NONE;
    verified[c] := 0;
    fresh[c] := false;
    undefine written[c];
    good[c] := V0;
    for k : slot_t do
      sent[c][k].store := NONE;
      sent[c][k].block_id := NONE;
      sent[c][k].frame := NONE;
    endfor;
  endfor;
  for k : slot_t do
    clear_interval(k);
  endfor;
  agreed := 0;
  poisoned := false;
  undefine settle;
  undefine owed;
  retries := 0;
  hold := false;
end;

-- CORE RECORDS
ruleset c : core_t; v : value_t; held : boolean do
  rule "store"
    v != NONE & (HELD_STORES | !held) & program[c] <= INTERVALS & !aware[c] & position[c] = 0 & accepts(c)
  ==>
  begin
    position[c] := 1;
    send(c, STORE, v, held);
  end;
end;

ruleset c : core_t; v : value_t do
  rule "block id"
    BLOCK_IDS & v = V0 & program[c] <= INTERVALS & !aware[c] & position[c] = 1 & accepts(c)
  ==>
  begin
    position[c] := 2;
    send(c, BLOCK_ID, v, false);
  end;

  rule "frame word"
    FRAMES & v != NONE & program[c] <= INTERVALS & !aware[c] & position[c] >= 1 & position[c] <= 2
    & accepts(c)
  ==>
  begin
    position[c] := 3;
    send(c, FRAME_WORD, v, false);
  end;
end;

ruleset c : core_t do
  rule "marker"
    program[c] <= INTERVALS & !aware[c] & position[c] >= 1 & accepts(c)
  ==>
  begin
    position[c] := 0;
    send(c, MARKER, NONE, false);
    program[c] := program[c] + 1;
  end;

  rule "illegal record"
    program[c] <= INTERVALS & !aware[c] & accepts(c)
  ==>
  begin
    send(c, BAD, NONE, false);
  end;

  rule "restart outside rollback"
    program[c] <= INTERVALS & !aware[c] & !rollback[c] & accepts(c)
  ==>
  begin
    send(c, RESTART, NONE, false);
  end;

  -- R1 HOLDS
  rule "held store moves on"
    r1[c].valid & r1[c].kind = STORE
  ==>
  var s : stage_t;
  begin
    log_store(c, r1[c].value);
    clear_stage(r1[c]);
    if second[c].valid then
      s := second[c];
      clear_stage(second[c]);
      arrive(c, s.kind, s.value, false);
    endif;
  end;

  -- Every older interval of the core is written, so the buffer holds only its own
  -- interval and the store can never get an entry.
  rule "held store stuck"
    r1[c].valid & r1[c].kind = STORE & agreed + 1 >= current[c]
  ==>
  begin
    protocol_error(c);
  end;

  rule "frame record moves on"
    r1[c].valid & r1[c].kind = FRAME_WORD & current[c] = agreed + 1
  ==>
  var v : value_t;
  begin
    v := r1[c].value;
    clear_stage(r1[c]);
    write_frame(c, v);
  end;

  -- CORE ROLLBACK
  rule "see rollback"
    rollback[c] & !aware[c]
  ==>
  begin
    aware[c] := true;
  end;

  rule "restart"
    aware[c] & rollback[c] & !hold
  ==>
  begin
    assert half[c][verified[c]] = good[c] "restored frame is not the last agreed one";
    rollback[c] := false;
    current[c] := agreed + 1;
    aware[c] := false;
    position[c] := 0;
    program[c] := agreed + 1;
    for k : slot_t do
      if k > agreed then
        sent[c][k].store := NONE;
        sent[c][k].block_id := NONE;
        sent[c][k].frame := NONE;
      endif;
    endfor;
  end;
end;

-- DECISION
rule "decide"
  agreed < INTERVALS
  & forall c : core_t do log[c][agreed + 1].marker end
  & (!poisoned | agreed + 1 <= settle)
==>
var k : slot_t;
    same : boolean;
begin
  k := agreed + 1;
  same := BUG_SKIP_ENTRY_COMPARE | !differ[k];
  for c : core_t do
    if log[c][k].stores != log[other(c)][k].stores
       | log[c][k].crc != log[other(c)][k].crc
       | log[c][k].canon != log[other(c)][k].canon then
      same := false;
    endif;
  endfor;

  if same then
    for c : core_t do
      assert sent[c][k] = sent[other(c)][k] "interval agreed with different content";
    endfor;
    agreed := k;
    retries := 0;
    for c : core_t do
      if fresh[c] | SWAP_WHOLE_FRAME then
        verified[c] := 1 - verified[c];
      endif;
      if sent[c][k].frame != NONE then
        good[c] := sent[c][k].frame;
      endif;
      fresh[c] := false;
      undefine written[c];
    endfor;
    for c : core_t do
      sent[c][k].store := NONE;
      sent[c][k].block_id := NONE;
      sent[c][k].frame := NONE;
    endfor;
    clear_interval(k);
  else
    start_rollback();
  endif;
end;

rule "protocol rollback"
  poisoned & agreed >= settle
==>
begin
  assert agreed >= owed "an interval accepted by both cores before the error was not decided";
  start_rollback();
end;

-- rst_n keeps the TCM and each word's verified half, and drops the rest.
rule "reset"
  RESETS
==>
begin
  clear_undecided();
  for c : core_t do
    rollback[c] := false;
    aware[c] := false;
    position[c] := 0;
    program[c] := agreed + 1;
    if BUG_SELECT_RESET then
      verified[c] := 0;
    endif;
    for k : slot_t do
      if k > agreed then
        sent[c][k].store := NONE;
        sent[c][k].block_id := NONE;
        sent[c][k].frame := NONE;
      endif;
    endfor;
  endfor;
  retries := 0;
  hold := false;
end;

-- PROPERTIES
invariant "verified frame is the last agreed one"
  forall c : core_t do half[c][verified[c]] = good[c] end;

invariant "at most three undecided intervals"
  forall c : core_t do muted(c) | current[c] <= agreed + UNDECIDED + 1 end;

invariant "undecided intervals hold nothing past the core"
  forall c : core_t do forall k : slot_t do
    k <= current[c] | muted(c)
    | (log[c][k].stores = 0 & log[c][k].canon = 0 & !log[c][k].marker)
  end end;

liveness "program completes or holds"
  hold | (agreed = INTERVALS & forall c : core_t do program[c] = INTERVALS + 1 & !rollback[c] end);
