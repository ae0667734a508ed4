const
  DEPTH      : 2;   -- buffer entries
  LOG_DEPTH  : 3;
  INTERVALS  : 2;   -- intervals in the core's program
  RESIDENT   : 2;   -- intervals a lane may hold, so the tag is the interval modulo RESIDENT
  UNDECIDED  : 3;   -- the port takes no record of k+UNDECIDED before k is decided
  BEGIN_WAIT : 3;   -- longest hold of an interval's first write by waiting loads
  B_LOADS    : true;

  -- planted bugs, each must make the check fail
  BUG_EARLY_RELEASE      : false;   -- free an entry at any write of its word
  BUG_LIMIT_PASSED_ONLY  : false;   -- port limit counts only markers that have left R1
  BUG_NO_HELD_FORWARD    : false;   -- lookup skips older stores still in R1 and the catch register
  BUG_NO_STUCK_LOOKUP    : false;   -- a store held only by a lookup is never taken as stuck
  BUG_OPTIMISTIC_READY   : false;   -- ready ignores a store that may be held in R1

  -- rules as first planned
  LOOKUP_AT_L1   : false;   -- lookup only when a load reaches L1
  BEGIN_ANY_LOAD : false;   -- every load waiting for a bank holds the first write

type
  word_t   : 0..1;                 -- word w sits in bank w
  bits_t   : 0..3;                 -- bit b is byte b
  strobe_t : 1..3;
  entry_t  : 0..DEPTH - 1;
  slot_t   : 0..LOG_DEPTH - 1;
  count_t  : 0..LOG_DEPTH;
  number_t : 0..INTERVALS + 1;
  tag_t    : 0..RESIDENT - 1;
  ahead_t  : 0..2;
  kind_t   : enum { STORE, MARKER };
  record_choice_t : enum { R_NONE, R_STORE, R_MARKER };
  other_choice_t  : enum { B_IDLE, B_LOAD };
  decision_t      : enum { D_NONE, D_AGREE, D_MISMATCH };

  record_t : record                -- R1 and the catch register
    valid  : boolean;
    kind   : kind_t;
    word   : word_t;
    strobe : strobe_t;
    data   : bits_t;
    number : number_t;
  end;

  buffer_entry_t : record
    valid  : boolean;
    word   : word_t;
    tag    : tag_t;
    strobe : strobe_t;
    data   : bits_t;
    slot   : slot_t;               -- log index of the latest store
    number : number_t;             -- interval, model only
  end;

  pending_t : record               -- P
    valid  : boolean;
    word   : word_t;
    strobe : strobe_t;
    data   : bits_t;
    slot   : slot_t;
    number : number_t;
  end;

  log_entry_t : record
    word   : word_t;
    strobe : strobe_t;
    data   : bits_t;
    number : number_t;
  end;

  load_t : record
    valid   : boolean;
    word    : word_t;
    ahead   : ahead_t;             -- older stores still in R1 or the catch register
    looked  : boolean;
    waiting : boolean;             -- lost its bank at least once
    mask    : bits_t;              -- forwarded bytes
    data    : bits_t;
    number  : number_t;            -- interval open at the handshake
    expect  : bits_t;              -- model only
    exempt  : boolean;             -- in flight at a rollback
  end;

  other_load_t : record            -- core B, arbitration only
    valid  : boolean;
    number : number_t;
  end;

var
  -- RECORD PATH
  port_number : number_t;          -- interval of the next record at the port
  rec_ready   : boolean;
  r1          : record_t;
  r1_held     : boolean;
  stuck_seen  : boolean;           -- the store in R1 can never proceed
  catch       : record_t;
  pending     : pending_t;
  buffer      : array [entry_t] of buffer_entry_t;
  dropping    : boolean;           -- after a protocol error
  poisoned    : boolean;
  settle      : number_t;

  -- LOG
  log         : array [slot_t] of log_entry_t;
  head        : slot_t;
  used        : count_t;

  -- INTERVALS
  closed      : number_t;          -- marker passed R1
  decided     : number_t;          -- agreed
  finished    : number_t;          -- TCM writes done
  pulsed      : number_t;          -- sm_commit given

  -- COMMIT AND TCM
  tcm         : array [word_t] of bits_t;
  begun       : boolean;
  merge_read  : boolean;
  sm_commit   : boolean;
  begin_wait  : 0..BEGIN_WAIT;

  -- LOAD PATH
  ld_ready    : boolean;
  l1          : load_t;
  l0          : load_t;
  other_load  : other_load_t;
  turn        : boolean;           -- bank 0: true when core A wins the next tie

  -- WIND-DOWN
  quiet       : boolean;           -- cores only close intervals, checker agrees

-- BYTE ARITHMETIC
function bit(x : bits_t; b : 0..1) : 0..1;
begin
  if b = 0 then
    return x % 2;
  else
    return x / 2;
  endif;
end;

function merge(old : bits_t; strobe : bits_t; data : bits_t) : bits_t;
var r : 0..3;
begin
  r := 0;
  for b : 0..1 do
    if bit(strobe, b) = 1 then
      r := r + bit(data, b) * (b + 1);
    else
      r := r + bit(old, b) * (b + 1);
    endif;
  endfor;
  return r;
end;

function combine(a : bits_t; b : bits_t) : bits_t;
begin
  return merge(a, b, 3);
end;

function tag_of(n : number_t) : tag_t;
begin
  return n % RESIDENT;
end;

function slot_at(i : count_t) : slot_t;
begin
  return (head + i) % LOG_DEPTH;
end;

-- Value of word w after every store accepted so far, model only.
function image(w : word_t) : bits_t;
var v : bits_t;
begin
  v := tcm[w];
  for i : 0..LOG_DEPTH - 1 do
    if i < used then
      if log[slot_at(i)].word = w then
        v := merge(v, log[slot_at(i)].strobe, log[slot_at(i)].data);
      endif;
    endif;
  endfor;
  if r1.valid & r1.kind = STORE & r1.word = w then
    v := merge(v, r1.strobe, r1.data);
  endif;
  if catch.valid & catch.kind = STORE & catch.word = w then
    v := merge(v, catch.strobe, catch.data);
  endif;
  return v;
end;

function held_stores() : ahead_t;
var n : ahead_t;
begin
  n := 0;
  if r1.valid & r1.kind = STORE then n := n + 1; endif;
  if catch.valid & catch.kind = STORE then n := n + 1; endif;
  return n;
end;

procedure clear_record(var r : record_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.word;
  undefine r.strobe;
  undefine r.data;
  undefine r.number;
end;

procedure clear_entry(e : entry_t);
begin
  buffer[e].valid := false;
  undefine buffer[e].word;
  undefine buffer[e].tag;
  undefine buffer[e].strobe;
  undefine buffer[e].data;
  undefine buffer[e].slot;
  undefine buffer[e].number;
end;

procedure clear_pending();
begin
  pending.valid := false;
  undefine pending.word;
  undefine pending.strobe;
  undefine pending.data;
  undefine pending.slot;
  undefine pending.number;
end;

procedure clear_load(var l : load_t);
begin
  l.valid := false;
  undefine l.word;
  undefine l.ahead;
  l.looked := false;
  l.waiting := false;
  undefine l.mask;
  undefine l.data;
  undefine l.number;
  undefine l.expect;
  l.exempt := false;
end;

procedure clear_other_load();
begin
  other_load.valid := false;
  undefine other_load.number;
end;

-- Forwarding: per byte, the youngest interval that holds it.
procedure lookup(var l : load_t);
var best : array [0..1] of number_t;
begin
  l.looked := true;
  l.mask := 0;
  l.data := 0;
  best[0] := 0;
  best[1] := 0;
  for e : entry_t do
    if buffer[e].valid & buffer[e].word = l.word then
      for b : 0..1 do
        if bit(buffer[e].strobe, b) = 1 & buffer[e].number > best[b] then
          best[b] := buffer[e].number;
          l.mask := merge(l.mask, b + 1, 3);
          l.data := merge(l.data, b + 1, buffer[e].data);
        endif;
      endfor;
    endif;
  endfor;

  -- older stores not yet out of R1 rank above every entry, the catch register above R1
  if !BUG_NO_HELD_FORWARD & !dropping then
    if l.ahead >= 1 & r1.valid & r1.kind = STORE then
      if r1.word = l.word then
        l.mask := combine(l.mask, r1.strobe);
        l.data := merge(l.data, r1.strobe, r1.data);
      endif;
    endif;
    if l.ahead = 2 & catch.valid & catch.kind = STORE then
      if catch.word = l.word then
        l.mask := combine(l.mask, catch.strobe);
        l.data := merge(l.data, catch.strobe, catch.data);
      endif;
    endif;
  endif;
  undefine l.ahead;
end;

-- A store leaves R1, so each load that it is older than has one held store fewer.
procedure store_left();
begin
  if l1.valid & !l1.looked then
    if l1.ahead > 0 then l1.ahead := l1.ahead - 1; endif;
  endif;
  if l0.valid & !l0.looked then
    if l0.ahead > 0 then l0.ahead := l0.ahead - 1; endif;
  endif;
end;

-- The load needs the bytes of the store waiting in P.
function aside(l : load_t) : boolean;
begin
  return pending.valid & pending.word = l.word;
end;

-- The store in R1 is younger than a load with no held store ahead of it.
function lookup_owed() : boolean;
begin
  return (l1.valid & !l1.looked & l1.ahead = 0) | (l0.valid & !l0.looked & l0.ahead = 0);
end;

procedure roll_back();
var keep : count_t;
begin
  keep := 0;
  for i : 0..LOG_DEPTH - 1 do
    if i < used then
      if log[slot_at(i)].number <= decided then
        keep := i + 1;
      endif;
    endif;
  endfor;
  for i : 0..LOG_DEPTH - 1 do
    if i >= keep & i < used then
      undefine log[slot_at(i)];
    endif;
  endfor;
  used := keep;

  for e : entry_t do
    if buffer[e].valid then
      if buffer[e].number > decided then
        clear_entry(e);
      endif;
    endif;
  endfor;
  if pending.valid then
    if pending.number > decided then
      clear_pending();
    endif;
  endif;
  clear_record(r1);
  clear_record(catch);
  r1_held := false;
  stuck_seen := false;

  -- loads in flight rank as older than every new interval
  if l1.valid then
    l1.exempt := true;
    if l1.number > decided + 1 then l1.number := decided + 1; endif;
    if !l1.looked then l1.ahead := 0; endif;
  endif;
  if l0.valid then
    l0.exempt := true;
    if l0.number > decided + 1 then l0.number := decided + 1; endif;
    if !l0.looked then l0.ahead := 0; endif;
  endif;
  port_number := decided + 1;
  closed := decided;
  dropping := false;
  poisoned := false;
  undefine settle;
end;

startstate "reset"
begin
  port_number := 1;
  rec_ready := true;
  clear_record(r1);
  r1_held := false;
  stuck_seen := false;
  clear_record(catch);
  clear_pending();
  for e : entry_t do clear_entry(e); endfor;
  dropping := false;
  poisoned := false;
  undefine settle;
  for s : slot_t do undefine log[s]; endfor;
  head := 0;
  used := 0;
  closed := 0;
  decided := 0;
  finished := 0;
  pulsed := 0;
  for w : word_t do tcm[w] := 0; endfor;
  turn := true;
  begun := false;
  merge_read := false;
  sm_commit := false;
  begin_wait := 0;
  ld_ready := true;
  clear_load(l1);
  clear_load(l0);
  clear_other_load();
  quiet := false;
end;

function done() : boolean;
begin
  return port_number > INTERVALS & finished = INTERVALS & pulsed = INTERVALS & !sm_commit
         & !r1.valid & !catch.valid & !l1.valid & !l0.valid & !other_load.valid;
end;

function decidable() : boolean;
begin
  return decided < closed & (!poisoned | decided < settle);
end;

ruleset rec : record_choice_t; rw : word_t; rs : strobe_t;
        ld : 0..2; other : other_choice_t; dec : decision_t do
rule "cycle"
  -- one encoding per input, and store data within its strobes
  (rec = R_STORE | (rw = 0 & rs = 1))
  & (rec != R_STORE | rs = 3 | (rs = 1 & rw = 0))
  & (rec = R_NONE | (rec_ready & port_number <= INTERVALS))
  & (ld = 0 | ld_ready)
  & (other = B_IDLE | (B_LOADS & !other_load.valid))
  & (dec = D_NONE | decidable())
  & (!quiet | (rw = 0 & rs = 1 & ld = 0 & other = B_IDLE
               & rec = ((rec_ready & port_number <= INTERVALS) ? R_MARKER : R_NONE)
               & dec = (decidable() ? D_AGREE : D_NONE)))
==>
var
  bank_busy   : array [word_t] of boolean;
  write_slot  : slot_t;
  write_now   : boolean;
  a_request   : boolean;
  b_request   : boolean;
  a_grant     : boolean;
  b_grant     : boolean;
  next_number : number_t;
  value       : bits_t;
  hit         : boolean;
  free        : boolean;
  target      : entry_t;
  own_only    : boolean;
  first       : boolean;
  new_load    : load_t;
  arrived     : boolean;
  left        : boolean;
  owed        : boolean;
  stuck       : boolean;
  limit       : number_t;
  decided_was : number_t;
  finished_was : number_t;
  before      : array [word_t] of bits_t;
  rd          : bits_t;
  failed      : boolean;
  store_risk  : boolean;
begin
  for w : word_t do before[w] := image(w); endfor;
  -- every store inverts its bytes, so a lost or extra store shows
  rd := merge(0, rs, 3 - before[rw]);
  failed := false;
  decided_was := decided;
  finished_was := finished;

  -- COMMIT ENGINE
  for w : word_t do bank_busy[w] := false; endfor;
  write_now := false;
  undefine write_slot;
  if sm_commit then
    sm_commit := false;
  elsif pulsed < finished then
    sm_commit := true;
    pulsed := pulsed + 1;
  endif;

  if finished < decided then
    if used > 0 & log[head].number = finished + 1 then
      first := !begun & !merge_read;
      if first & ((l1.valid & l1.looked & (l1.waiting | !LOOKUP_AT_L1)
                   & (BEGIN_ANY_LOAD | l1.number <= finished + 1))
                  | (l0.valid & l0.looked & (BEGIN_ANY_LOAD | l0.number <= finished + 1))
                  | (other_load.valid & (BEGIN_ANY_LOAD | other_load.number <= finished + 1))) then
        -- first write waits for older loads
        assert begin_wait < BEGIN_WAIT "commit start starved by loads";
        begin_wait := begin_wait + 1;
      else
        begin_wait := 0;
        bank_busy[log[head].word] := true;
        if log[head].strobe != 3 & !merge_read then
          merge_read := true;
        else
          write_now := true;
          write_slot := head;
        endif;
      endif;
    else
      finished := finished + 1;
      begun := false;
    endif;
  endif;

  -- LOOKUP
  -- a store waiting in P is older than every load not yet looked up
  if LOOKUP_AT_L1 then
    if l1.valid & !l1.looked & !aside(l1) & !r1_held then
      lookup(l1);
    endif;
  else
    if l1.valid & !l1.looked & !aside(l1) then
      lookup(l1);
    elsif l0.valid & !l0.looked & !aside(l0) & l1.looked then
      lookup(l0);
    endif;
  endif;

  -- STORE RISK
  -- Taken from the start of the cycle and this cycle's lookup and write: P occupied, no
  -- free entry while the store in R1 finds no entry of its interval for its word, the log
  -- full or about to be, or a load still owing its lookup.
  store_risk := pending.valid
              | (r1.valid & r1.kind = STORE & forall e : entry_t do buffer[e].valid end
                 & !exists e : entry_t do buffer[e].word = r1.word & buffer[e].tag = tag_of(r1.number) end)
              | (!write_now & (used = LOG_DEPTH | (used = LOG_DEPTH - 1 & r1.valid & r1.kind = STORE)))
              | (!LOOKUP_AT_L1 & lookup_owed());

  -- BANK ARBITRATION
  a_request := l1.valid & l1.looked;
  b_request := other_load.valid | other = B_LOAD;
  a_grant := a_request & !bank_busy[l1.word];
  -- core B loads bank 0 only
  b_grant := b_request & !bank_busy[0];
  if a_grant & b_grant & l1.word = 0 then
    a_grant := turn;
    b_grant := !turn;
    turn := !turn;
  endif;

  -- LOAD RESPONSE
  if a_grant then
    value := merge(tcm[l1.word], l1.mask, l1.data);
    if !l1.exempt then
      assert value = l1.expect "load returned a wrong value";
    endif;
    l1 := l0;
    clear_load(l0);
  elsif a_request & (LOOKUP_AT_L1 | BEGIN_ANY_LOAD) then
    l1.waiting := true;
  endif;
  if b_grant then
    clear_other_load();
  elsif b_request & !other_load.valid then
    other_load.valid := true;
    other_load.number := decided + 1;
  endif;

  -- R1 MATCH AND UPDATE
  arrived := false;
  left := false;
  if r1.valid & !dropping then
    if r1.number > decided + UNDECIDED | r1.number > finished + RESIDENT then
      error "record accepted beyond the interval limit";
    endif;
    if r1.kind = MARKER then
      closed := r1.number;
      clear_record(r1);
      r1_held := false;
    else
      hit := false;
      free := false;
      undefine target;
      for e : entry_t do
        if buffer[e].valid then
          if buffer[e].word = r1.word & buffer[e].tag = tag_of(r1.number) then
            hit := true;
            target := e;
          endif;
        elsif !hit & !free then
          free := true;
          target := e;
        endif;
      endfor;
      own_only := true;
      for e : entry_t do
        if buffer[e].valid then
          if buffer[e].number != r1.number then own_only := false; endif;
        endif;
      endfor;
      owed := !LOOKUP_AT_L1 & lookup_owed();
      stuck := (used = LOG_DEPTH & forall i : slot_t do log[i].number = r1.number | isundefined(log[i].number) end)
               | (pending.valid & !free & own_only & (!hit | (owed & !BUG_NO_STUCK_LOOKUP)));

      if stuck_seen then
        -- over the buffer or log depth, taken one cycle after it was found
        poisoned := true;
        settle := closed;
        dropping := true;
        failed := true;
        -- loads that counted the dropped store are not judged
        if l1.valid & !l1.looked then
          if l1.ahead > 0 then l1.exempt := true; l1.ahead := 0; endif;
        endif;
        if l0.valid & !l0.looked then
          if l0.ahead > 0 then l0.exempt := true; l0.ahead := 0; endif;
        endif;
        clear_record(r1);
        clear_record(catch);
        r1_held := false;
        stuck_seen := false;
      elsif used = LOG_DEPTH | owed | (!hit & pending.valid) then
        r1_held := true;
        stuck_seen := stuck;
      else
        log[slot_at(used)].word := r1.word;
        log[slot_at(used)].strobe := r1.strobe;
        log[slot_at(used)].data := r1.data;
        log[slot_at(used)].number := r1.number;
        if hit then
          assert buffer[target].number = r1.number "tag names another interval";
          buffer[target].strobe := combine(buffer[target].strobe, r1.strobe);
          buffer[target].data := merge(buffer[target].data, r1.strobe, r1.data);
          buffer[target].slot := slot_at(used);
          arrived := true;
        elsif free then
          buffer[target].valid := true;
          buffer[target].word := r1.word;
          buffer[target].tag := tag_of(r1.number);
          buffer[target].strobe := r1.strobe;
          buffer[target].data := r1.data;
          buffer[target].slot := slot_at(used);
          buffer[target].number := r1.number;
          arrived := true;
        else
          pending.valid := true;
          pending.word := r1.word;
          pending.strobe := r1.strobe;
          pending.data := r1.data;
          pending.slot := slot_at(used);
          pending.number := r1.number;
        endif;
        used := used + 1;
        left := true;
        clear_record(r1);
        r1_held := false;
      endif;
    endif;
  endif;

  -- TCM WRITE AND ENTRY RELEASE
  if write_now then
    tcm[log[write_slot].word] := merge(tcm[log[write_slot].word], log[write_slot].strobe, log[write_slot].data);
    begun := true;
    merge_read := false;
    for e : entry_t do
      if buffer[e].valid then
        if buffer[e].slot = write_slot
           | (BUG_EARLY_RELEASE & buffer[e].word = log[write_slot].word & buffer[e].number = log[write_slot].number) then
          assert !(arrived & target = e) "entry updated as it is freed";
          clear_entry(e);
          if pending.valid then
            for f : entry_t do
              if buffer[f].valid then
                if buffer[f].word = pending.word & buffer[f].tag = tag_of(pending.number) then
                  error "pending store matches an entry";
                endif;
              endif;
            endfor;
            buffer[e].valid := true;
            buffer[e].word := pending.word;
            buffer[e].tag := tag_of(pending.number);
            buffer[e].strobe := pending.strobe;
            buffer[e].data := pending.data;
            buffer[e].slot := pending.slot;
            buffer[e].number := pending.number;
            clear_pending();
          endif;
        endif;
      endif;
    endfor;
    if pending.valid then
      if pending.slot = write_slot then
        clear_pending();
      endif;
    endif;
    undefine log[write_slot];
    head := (head + 1) % LOG_DEPTH;
    used := used - 1;
  endif;
  if left then
    store_left();
  endif;

  -- RECORD PORT
  if rec != R_NONE then
    if dropping then
      -- accepted and dropped
    else
      if r1.valid then
        assert !catch.valid "record accepted with no room";
        catch.valid := true;
        catch.kind := (rec = R_STORE) ? STORE : MARKER;
        catch.word := rw;
        catch.strobe := rs;
        catch.data := rd;
        catch.number := port_number;
      else
        r1.valid := true;
        r1.kind := (rec = R_STORE) ? STORE : MARKER;
        r1.word := rw;
        r1.strobe := rs;
        r1.data := rd;
        r1.number := port_number;
      endif;
    endif;
  endif;

  -- LOAD PORT
  if ld != 0 then
    clear_load(new_load);
    new_load.valid := true;
    new_load.word := ld - 1;
    new_load.number := port_number;
    new_load.expect := before[ld - 1];
    -- its expected value counted the store just dropped as a protocol error
    new_load.exempt := failed;
    if l1.valid then
      l0 := new_load;
    else
      l1 := new_load;
    endif;
  endif;

  if rec = R_MARKER & !dropping then
    port_number := port_number + 1;
  endif;

  -- older stores still in R1 or the catch register, a store of this cycle being younger
  if ld != 0 then
    if l0.valid then
      if !l0.looked & isundefined(l0.ahead) then
        l0.ahead := held_stores() - ((rec = R_STORE & !dropping) ? 1 : 0);
      endif;
    endif;
    if l1.valid then
      if !l1.looked & isundefined(l1.ahead) then
        l1.ahead := held_stores() - ((rec = R_STORE & !dropping) ? 1 : 0);
      endif;
    endif;
  endif;

  -- catch register moves up
  if !r1.valid & catch.valid then
    r1 := catch;
    clear_record(catch);
  endif;

  -- DECISION
  if dec = D_AGREE then
    decided := decided + 1;
  elsif dec = D_MISMATCH then
    roll_back();
  elsif poisoned & decided >= settle then
    roll_back();
  endif;

  -- PORT LIMITS
  -- Ready comes from a flop, so the limits count the markers still in R1 and the catch
  -- register and use the counts from before this cycle's decision. Ready also falls while
  -- the store in R1 next cycle could be held.
  if BUG_LIMIT_PASSED_ONLY then
    limit := closed + 1;
  else
    limit := port_number;
  endif;
  rec_ready := !catch.valid
               & !((!dropping & limit > decided_was + UNDECIDED) | limit > finished_was + RESIDENT)
               & (BUG_OPTIMISTIC_READY | !(r1.valid & r1.kind = STORE & store_risk));
  ld_ready := !l0.valid;
end;
end;

-- PROPERTIES
invariant "entries name their own tag and a live interval"
  forall e : entry_t do
    !buffer[e].valid
    | (buffer[e].tag = tag_of(buffer[e].number)
       & buffer[e].number > finished
       & buffer[e].number < finished + 1 + RESIDENT)
  end;

invariant "no entry freed before its write"
  forall e : entry_t do
    !buffer[e].valid
    | (exists i : 0..LOG_DEPTH - 1 do
         i < used & slot_at(i) = buffer[e].slot
         & log[buffer[e].slot].word = buffer[e].word
         & log[buffer[e].slot].number = buffer[e].number
       end)
  end;

invariant "no two entries for one word and tag"
  forall e : entry_t do forall f : entry_t do
    e = f | !buffer[e].valid | !buffer[f].valid
    | buffer[e].word != buffer[f].word | buffer[e].tag != buffer[f].tag
  end end;

invariant "TCM written in log order and only by agreed intervals"
  forall i : 0..LOG_DEPTH - 1 do
    i >= used | log[slot_at(i)].number > finished
  end
  & finished <= decided;

invariant "sm_commit never ahead of the TCM writes"
  pulsed <= finished;

-- A store held in R1 can wait for the other core, so no record may be taken behind it.
invariant "no record taken behind a held store"
  !catch.valid;

-- From any state, cores that only close their intervals and a checker that agrees must
-- bring the lane to rest, so a state that stops changing on this path is a deadlock.
rule "wind down"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume"
  quiet & done()
==>
begin
  quiet := false;
end;
