const
  INTERVALS   : 3;   -- intervals in each core's program
  RETRY_LIMIT : 2;

  -- planted bugs, each must make the check fail
  BUG_NO_FRAME_HOLD      : false;
  BUG_SKIP_ENTRY_COMPARE : false;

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

var
  -- CORES
  position : array [core_t] of 0..3;          -- next step: store, block ID, frame word, marker
  program  : array [core_t] of number_t;      -- interval the core is sending
  aware    : array [core_t] of boolean;       -- core has seen its rollback output
  sent     : array [core_t] of array [slot_t] of content_t;

  -- CHECKER
  current  : array [core_t] of number_t;      -- interval of the core's next record
  log      : array [core_t] of array [slot_t] of entry_t;
  differ   : array [slot_t] of boolean;       -- entry or frame compare failed
  agreed   : 0..INTERVALS;
  rollback : array [core_t] of boolean;
  dropping : array [core_t] of boolean;       -- records after a protocol error
  poisoned : boolean;
  settle   : 0..INTERVALS;                    -- last interval decided before the error rollback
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

procedure start_rollback();
begin
  for k : slot_t do
    if k > agreed then
      clear_interval(k);
    endif;
  endfor;
  for c : core_t do
    rollback[c] := true;
    current[c] := agreed + 1;
    dropping[c] := false;
    fresh[c] := false;
    undefine written[c];
  endfor;
  poisoned := false;
  undefine settle;
  if retries < RETRY_LIMIT then
    retries := retries + 1;
  endif;
  if retries = RETRY_LIMIT then
    hold := true;
  endif;
end;

procedure protocol_error(c : core_t);
begin
  if !poisoned then
    poisoned := true;
    settle := both_markers();
    if settle < agreed then
      settle := agreed;
    endif;
  endif;
  dropping[c] := true;
end;

-- Ready of the record port: the hold rules.
function accepts(c : core_t; kind : kind_t) : boolean;
begin
  if hold | rollback[c] | dropping[c] then
    return true;
  endif;
  if current[c] > agreed + 2 then
    return false;
  endif;
  if kind = FRAME_WORD & current[c] > agreed + 1 & !BUG_NO_FRAME_HOLD then
    return false;
  endif;
  return true;
end;

procedure receive(c : core_t; kind : kind_t; v : value_t);
var k : number_t;
    d : core_t;
    w : half_t;
begin
  if hold | rollback[c] | dropping[c] then
    return;
  endif;

  k := current[c];
  d := other(c);
  if (kind = RESTART | kind = BAD) then
    protocol_error(c);
    return;
  endif;
  if k > INTERVALS | k > agreed + 2 then
    error "record beyond two undecided intervals";
  endif;

  switch kind
  case STORE:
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

  case BLOCK_ID:
    log[c][k].crc := v;

  case FRAME_WORD:
    if k > agreed + 1 & !BUG_NO_FRAME_HOLD then
      error "frame word of k+1 before k is decided";
    endif;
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

  case MARKER:
    log[c][k].marker := true;
    current[c] := k + 1;

  else
    error "unexpected record";
  endswitch;
end;

procedure send(c : core_t; kind : kind_t; v : value_t);
begin
  if program[c] <= INTERVALS & !(hold | rollback[c] | dropping[c]) then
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
  receive(c, kind, v);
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
  retries := 0;
  hold := false;
end;

-- CORE RECORDS
ruleset c : core_t; v : value_t do
  rule "store"
    v != NONE & program[c] <= INTERVALS & !aware[c] & position[c] = 0 & accepts(c, STORE)
  ==>
  begin
    position[c] := 1;
    send(c, STORE, v);
  end;

  rule "block id"
    v = V0 & program[c] <= INTERVALS & !aware[c] & position[c] = 1 & accepts(c, BLOCK_ID)
  ==>
  begin
    position[c] := 2;
    send(c, BLOCK_ID, v);
  end;

  rule "frame word"
    v != NONE & program[c] <= INTERVALS & !aware[c] & position[c] >= 1 & position[c] <= 2 & accepts(c, FRAME_WORD)
  ==>
  begin
    position[c] := 3;
    send(c, FRAME_WORD, v);
  end;
end;

ruleset c : core_t do
  rule "marker"
    program[c] <= INTERVALS & !aware[c] & position[c] >= 1 & accepts(c, MARKER)
  ==>
  begin
    position[c] := 0;
    send(c, MARKER, NONE);
    program[c] := program[c] + 1;
  end;

  rule "illegal record"
    program[c] <= INTERVALS & !aware[c] & accepts(c, BAD)
  ==>
  begin
    send(c, BAD, NONE);
  end;

  rule "restart outside rollback"
    program[c] <= INTERVALS & !aware[c] & !rollback[c] & accepts(c, RESTART)
  ==>
  begin
    send(c, RESTART, NONE);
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
  start_rollback();
end;

-- PROPERTIES
invariant "verified frame is the last agreed one"
  forall c : core_t do half[c][verified[c]] = good[c] end;

invariant "at most two undecided intervals"
  forall c : core_t do hold | rollback[c] | dropping[c] | current[c] <= agreed + 3 end;

invariant "undecided intervals hold nothing past the core"
  forall c : core_t do forall k : slot_t do
    k <= current[c] | hold | rollback[c] | dropping[c]
    | (log[c][k].stores = 0 & log[c][k].canon = 0 & !log[c][k].marker)
  end end;

liveness "program completes or holds"
  hold | (agreed = INTERVALS & forall c : core_t do program[c] = INTERVALS + 1 & !rollback[c] end);
