-- SIZES
const
  PORTS       : 2;
  LINES       : 2;
  ENTRIES     : 2;   -- range entries per port
  SLOTS       : 2;   -- atomic queue slots per port
  REQUESTS    : 2;   -- headers offered per port
  ATOMICS     : 2;   -- atomics among them
  CPL_SLOTS   : 1;   -- completion buffer of each fabric stop
  DOWN_WRITES : 1;   -- downstream posted writes per port

-- VARIANTS
-- OWN_HOLD true makes the fabric stop keep a prefetched line until the
-- atomic operation arrives. ATOMIC_CREDIT false drops the transaction-layer
-- credit and the completion reservation at fab_own. WRITE_ORDER false makes
-- the fabric stop wait for every lower arrival sequence number, atomics
-- included, before it makes a write visible.
  OWN_HOLD      : false;
  ATOMIC_CREDIT : true;
  WRITE_ORDER   : true;
  OWN_ENABLE    : true;

type
  Port  : scalarset(PORTS);
  Line  : scalarset(LINES);
  Entry : 0..ENTRIES-1;
  Slot  : 0..SLOTS-1;
  Seq   : 0..REQUESTS-1;
  Count : 0..REQUESTS;
  Beats : 0..LINES;
  Span  : array [Line] of boolean;
  Kind  : enum { write, atomic };

  -- one request by arrival sequence, for the transaction layer and the checks
  Request : record
    kind     : Kind;
    span     : Span;      -- write lines, or the atomic's one line
    sent     : Beats;     -- beats sent by the transaction layer
    at_stop  : boolean;   -- header or operation taken by the fabric stop
    done     : boolean;   -- write observed or atomic performed
    returned : boolean;   -- atomic completion back at the transaction layer
  end;

  TransactionLayer : record
    issued     : Count;
    atomics    : 0..ATOMICS;
    credits    : 0..SLOTS;
    post_full  : boolean;   -- posted write queued behind tl_hdr
    post_span  : Span;
    hdr_full   : boolean;   -- tl_hdr_valid
    hdr_seq    : Seq;
    down_block : boolean;   -- downstream posted write ahead of the completions
    down_count : 0..DOWN_WRITES;
  end;

  RangeState : enum { range_free, range_unsent, range_sending, range_wait_ack };
  RangeEntry : record
    state    : RangeState;
    seq      : Seq;
    received : Beats;
    sent     : Beats;
  end;

  SlotState : enum { slot_free, slot_wait_own, slot_own_asked, slot_owned };
  AtomicSlot : record
    state   : SlotState;
    seq     : Seq;
    operand : boolean;
  end;

  OrderingBuffer : record
    arrivals : Count;
    table    : array [Entry] of RangeEntry;
    queue    : array [Slot] of AtomicSlot;
    alloc    : Slot;      -- next atomic slot in ring order
    draining : Entry;     -- write on fab_req, undefined between requests
    op_full  : boolean;   -- atomic operation on fab_req
    op_slot  : Slot;
    own_full : boolean;   -- fab_own_valid
    own_slot : Slot;
  end;

  StopWrite : record
    full     : boolean;
    complete : boolean;
    seq      : Seq;
  end;

  StopAtomicState : enum { stop_idle, stop_granted };
  StopAtomic : record
    state : StopAtomicState;
    seq   : Seq;
  end;

  FabricStop : record
    open      : Entry;                   -- write being received
    writes    : array [Entry] of StopWrite;
    atomics   : array [Slot] of StopAtomic;
    ops       : array [Slot] of Seq;       -- operations taken, oldest first
    op_count  : 0..SLOTS;
    hold      : array [Line] of boolean; -- prefetched ownership
    cpl_used  : 0..CPL_SLOTS;            -- reserved or filled completion slots
    cpl_count : 0..CPL_SLOTS;
    cpl_fifo  : array [0..CPL_SLOTS-1] of Seq;
  end;

  MemoryLine : record
    last_write  : array [Port] of Seq;   -- newest write applied, by port
    last_atomic : array [Port] of Seq;
  end;

var
  request : array [Port] of array [Seq] of Request;
  tl      : array [Port] of TransactionLayer;
  aob     : array [Port] of OrderingBuffer;
  stop    : array [Port] of FabricStop;
  memory  : array [Line] of MemoryLine;

-- HELPERS
function span_beats(s : Span) : Beats;
var n : Beats;
begin
  n := 0;
  for l : Line do
    if s[l] then n := n + 1; endif;
  endfor;
  return n;
end;

function request_beats(p : Port; s : Seq) : Beats;
begin
  if request[p][s].kind = write then
    return span_beats(request[p][s].span);
  endif;
  return 1;
end;

function overlap(a : Span; b : Span) : boolean;
begin
  return exists l : Line do a[l] & b[l] endexists;
end;

function fab_req_idle(p : Port) : boolean;
begin
  return isundefined(aob[p].draining) & !aob[p].op_full;
end;

function earlier_write_pending(p : Port; s : Seq) : boolean;
begin
  return exists e : Entry do
    aob[p].table[e].state != range_free & aob[p].table[e].seq < s
  endexists;
end;

function earlier_write_overlaps(p : Port; s : Seq) : boolean;
begin
  return exists e : Entry do
    aob[p].table[e].state != range_free & aob[p].table[e].seq < s
    & overlap(request[p][aob[p].table[e].seq].span, request[p][s].span)
  endexists;
end;

function earlier_atomic_queued(p : Port; s : Seq) : boolean;
begin
  return exists k : Slot do
    aob[p].queue[k].state != slot_free & aob[p].queue[k].seq < s
  endexists;
end;

function quiet(p : Port) : boolean;
begin
  return !tl[p].post_full & !tl[p].hdr_full & !tl[p].down_block
    & forall s : Seq do
        s >= tl[p].issued
        | (request[p][s].done & (request[p][s].kind = write | request[p][s].returned))
      endforall;
end;

function line_blocked(p : Port; l : Line) : boolean;
begin
  return OWN_HOLD & exists q : Port do q != p & stop[q].hold[l] endexists;
end;

procedure take_line(p : Port; l : Line);
begin
  for q : Port do
    if q != p then
      stop[q].hold[l] := false;
    endif;
  endfor;
end;

procedure new_request(p : Port; k : Kind; s : Span);
var n : Seq;
begin
  n := tl[p].issued;
  request[p][n].kind := k;
  request[p][n].span := s;
  request[p][n].sent := 0;
  request[p][n].at_stop := false;
  request[p][n].done := false;
  if k = atomic then
    request[p][n].returned := false;
  endif;
  tl[p].issued := tl[p].issued + 1;
  tl[p].hdr_full := true;
  tl[p].hdr_seq := n;
end;

-- START
startstate "reset"
  for p : Port do
    for s : Seq do
      undefine request[p][s];
    endfor;

    tl[p].issued := 0;
    tl[p].atomics := 0;
    tl[p].credits := SLOTS;
    tl[p].post_full := false;
    undefine tl[p].post_span;
    tl[p].hdr_full := false;
    undefine tl[p].hdr_seq;
    tl[p].down_block := false;
    tl[p].down_count := 0;

    aob[p].arrivals := 0;
    for e : Entry do
      aob[p].table[e].state := range_free;
      undefine aob[p].table[e].seq;
      undefine aob[p].table[e].received;
      undefine aob[p].table[e].sent;
    endfor;
    for k : Slot do
      aob[p].queue[k].state := slot_free;
      undefine aob[p].queue[k].seq;
      undefine aob[p].queue[k].operand;
    endfor;
    aob[p].alloc := 0;
    undefine aob[p].draining;
    aob[p].op_full := false;
    undefine aob[p].op_slot;
    aob[p].own_full := false;
    undefine aob[p].own_slot;

    undefine stop[p].open;
    for e : Entry do
      stop[p].writes[e].full := false;
      undefine stop[p].writes[e].complete;
      undefine stop[p].writes[e].seq;
    endfor;
    for k : Slot do
      stop[p].atomics[k].state := stop_idle;
      undefine stop[p].atomics[k].seq;
    endfor;
    undefine stop[p].ops;
    stop[p].op_count := 0;
    for l : Line do
      stop[p].hold[l] := false;
    endfor;
    stop[p].cpl_used := 0;
    stop[p].cpl_count := 0;
    undefine stop[p].cpl_fifo;
  endfor;

  for l : Line do
    undefine memory[l];
  endfor;
endstartstate;

ruleset p : Port do

-- TRANSACTION LAYER
-- A write span is the set {a, b}, so a = b gives a one-line write.
ruleset a : Line; b : Line do
  rule "tl presents a write header"
    !tl[p].hdr_full & !tl[p].post_full & tl[p].issued < REQUESTS
  ==>
  var s : Span;
  begin
    for l : Line do
      s[l] := (l = a | l = b);
    endfor;
    new_request(p, write, s);
  endrule;

  rule "switch queues a write behind tl_hdr"
    tl[p].hdr_full & !tl[p].post_full & tl[p].issued < REQUESTS
  ==>
  begin
    tl[p].post_full := true;
    for l : Line do
      tl[p].post_span[l] := (l = a | l = b);
    endfor;
  endrule;
endruleset;

rule "tl presents the queued write"
  !tl[p].hdr_full & tl[p].post_full
==>
begin
  new_request(p, write, tl[p].post_span);
  tl[p].post_full := false;
  undefine tl[p].post_span;
endrule;

-- an atomic never passes a queued posted write
ruleset l : Line do
  rule "tl presents an atomic header"
    !tl[p].hdr_full & !tl[p].post_full & tl[p].issued < REQUESTS
    & tl[p].atomics < ATOMICS & (!ATOMIC_CREDIT | tl[p].credits > 0)
  ==>
  var s : Span;
  begin
    for m : Line do
      s[m] := (m = l);
    endfor;
    new_request(p, atomic, s);
    tl[p].atomics := tl[p].atomics + 1;
    if ATOMIC_CREDIT then
      tl[p].credits := tl[p].credits - 1;
    endif;
  endrule;
endruleset;

-- tl_dat never stalls here, so a beat moves in one step
rule "beat handshake"
  exists s : Seq do
    s < aob[p].arrivals & request[p][s].sent < request_beats(p, s)
  endexists
==>
var s : Seq;
    last : boolean;
    expected : Count;
    found : boolean;
begin
  -- transaction layer: oldest accepted header with beats to send
  found := false;
  for t : Seq do
    if !found & t < aob[p].arrivals then
      if request[p][t].sent < request_beats(p, t) then
        found := true;
        s := t;
      endif;
    endif;
  endfor;
  request[p][s].sent := request[p][s].sent + 1;
  last := (request[p][s].sent = request_beats(p, s));

  -- ordering buffer: oldest accepted header still short of beats
  expected := REQUESTS;
  for e : Entry do
    if aob[p].table[e].state != range_free then
      if aob[p].table[e].received < request_beats(p, aob[p].table[e].seq)
         & aob[p].table[e].seq < expected then
        expected := aob[p].table[e].seq;
      endif;
    endif;
  endfor;
  for k : Slot do
    if aob[p].queue[k].state != slot_free then
      if !aob[p].queue[k].operand & aob[p].queue[k].seq < expected then
        expected := aob[p].queue[k].seq;
      endif;
    endif;
  endfor;
  if s != expected then
    error "beat for a header that expects none";
  endif;

  if request[p][s].kind = write then
    for e : Entry do
      if aob[p].table[e].state != range_free then
        if aob[p].table[e].seq = s then
          aob[p].table[e].received := aob[p].table[e].received + 1;
          if last != (aob[p].table[e].received = request_beats(p, s)) then
            error "last mark on the wrong beat";
          endif;
        endif;
      endif;
    endfor;
  else
    for k : Slot do
      if aob[p].queue[k].state != slot_free then
        if aob[p].queue[k].seq = s then
          aob[p].queue[k].operand := true;
        endif;
      endif;
    endfor;
  endif;
endrule;

rule "tl receives a completion"
  stop[p].cpl_count > 0 & !tl[p].down_block
==>
var s : Seq;
begin
  s := stop[p].cpl_fifo[0];
  if request[p][s].kind != atomic | request[p][s].returned | !request[p][s].done then
    error "completion for no outstanding atomic";
  endif;
  request[p][s].returned := true;
  for i : 0..CPL_SLOTS-1 do
    if i + 1 < CPL_SLOTS then
      stop[p].cpl_fifo[i] := stop[p].cpl_fifo[i + 1];
    endif;
  endfor;
  undefine stop[p].cpl_fifo[CPL_SLOTS - 1];
  stop[p].cpl_count := stop[p].cpl_count - 1;
  stop[p].cpl_used := stop[p].cpl_used - 1;
  if ATOMIC_CREDIT then
    tl[p].credits := tl[p].credits + 1;
  endif;
endrule;

-- SWITCH BELOW THE PORT
-- A downstream posted write sits ahead of the completions. The switch takes
-- it only when no upstream write of its own waits for tl_hdr.
rule "downstream posted write"
  !tl[p].down_block & tl[p].down_count < DOWN_WRITES
==>
begin
  tl[p].down_block := true;
  tl[p].down_count := tl[p].down_count + 1;
endrule;

rule "switch takes the downstream write"
  tl[p].down_block & !tl[p].post_full
  & !(tl[p].hdr_full & request[p][tl[p].hdr_seq].kind = write)
==>
begin
  tl[p].down_block := false;
endrule;

-- ORDERING BUFFER
rule "header handshake"
  tl[p].hdr_full
  & (request[p][tl[p].hdr_seq].kind = write
       -> exists e : Entry do aob[p].table[e].state = range_free endexists)
  & (request[p][tl[p].hdr_seq].kind = atomic
       -> aob[p].queue[aob[p].alloc].state = slot_free)
==>
var s : Seq;
    found : boolean;
begin
  s := tl[p].hdr_seq;
  if s != aob[p].arrivals then
    error "header out of arrival order";
  endif;
  aob[p].arrivals := aob[p].arrivals + 1;

  if request[p][s].kind = write then
    found := false;
    for e : Entry do
      if !found & aob[p].table[e].state = range_free then
        found := true;
        aob[p].table[e].state := range_unsent;
        aob[p].table[e].seq := s;
        aob[p].table[e].received := 0;
        aob[p].table[e].sent := 0;
      endif;
    endfor;
  else
    aob[p].queue[aob[p].alloc].state := slot_wait_own;
    aob[p].queue[aob[p].alloc].seq := s;
    aob[p].queue[aob[p].alloc].operand := false;
    aob[p].alloc := (aob[p].alloc + 1) % SLOTS;
  endif;

  tl[p].hdr_full := false;
  undefine tl[p].hdr_seq;
endrule;

-- The stop takes write beats without stalling, so each beat is one step.
-- The drain never passes an older unsent range that overlaps.
ruleset e : Entry do
  rule "write beat handshake"
    aob[p].table[e].state != range_free
    & aob[p].table[e].state != range_wait_ack
    & aob[p].table[e].received > aob[p].table[e].sent
    & ((aob[p].table[e].state = range_unsent & fab_req_idle(p)
        & !exists f : Entry do
             aob[p].table[f].state = range_unsent
             & aob[p].table[f].seq < aob[p].table[e].seq
             & overlap(request[p][aob[p].table[f].seq].span,
                       request[p][aob[p].table[e].seq].span)
           endexists)
       | (aob[p].table[e].state = range_sending & aob[p].draining = e))
  ==>
  var s : Seq;
      first : boolean;
      last : boolean;
  begin
    s := aob[p].table[e].seq;
    first := (aob[p].table[e].state = range_unsent);
    aob[p].table[e].sent := aob[p].table[e].sent + 1;
    last := (aob[p].table[e].sent = request_beats(p, s));
    aob[p].table[e].state := range_sending;
    aob[p].draining := e;
    if last then
      aob[p].table[e].state := range_wait_ack;
      undefine aob[p].draining;
    endif;

    -- fabric stop side
    if first then
      if !isundefined(stop[p].open) then
        error "request header while a write is open";
      endif;
      if exists t : Seq do
           t < s & request[p][t].kind = write & !request[p][t].at_stop
           & overlap(request[p][t].span, request[p][s].span)
         endexists then
        error "overlapping write left ahead of an older one";
      endif;
      request[p][s].at_stop := true;
      stop[p].writes[e].full := true;
      stop[p].writes[e].complete := false;
      stop[p].writes[e].seq := s;
      stop[p].open := e;
    else
      if isundefined(stop[p].open) then
        error "write beat without a request header";
      elsif stop[p].open != e then
        error "write beat for another entry";
      endif;
    endif;
    if last then
      stop[p].writes[e].complete := true;
      undefine stop[p].open;
    endif;
  endrule;
endruleset;

-- ownership requests leave in arrival order
ruleset k : Slot do
  rule "aob requests ownership"
    !aob[p].own_full
    & aob[p].queue[k].state = slot_wait_own
    & !exists j : Slot do
         aob[p].queue[j].state = slot_wait_own & aob[p].queue[j].seq < aob[p].queue[k].seq
       endexists
    & (OWN_ENABLE -> !earlier_write_overlaps(p, aob[p].queue[k].seq))
    & (!OWN_ENABLE -> !earlier_write_pending(p, aob[p].queue[k].seq))
  ==>
  begin
    aob[p].queue[k].state := slot_own_asked;
    aob[p].own_full := true;
    aob[p].own_slot := k;
  endrule;

  rule "aob presents an atomic operation"
    fab_req_idle(p)
    & aob[p].queue[k].state = slot_owned
    & aob[p].queue[k].operand
    & !earlier_atomic_queued(p, aob[p].queue[k].seq)
    & !earlier_write_pending(p, aob[p].queue[k].seq)
  ==>
  begin
    aob[p].op_full := true;
    aob[p].op_slot := k;
  endrule;
endruleset;

-- FABRIC STOP
-- With the credit rule the operation is taken at once, against the
-- completion slot reserved at fab_own. Without it the stop waits for
-- completion space while the operation holds fab_req.
rule "atomic operation handshake"
  aob[p].op_full
  & (!ATOMIC_CREDIT -> stop[p].cpl_used < CPL_SLOTS)
==>
var k : Slot;
    s : Seq;
begin
  k := aob[p].op_slot;
  s := aob[p].queue[k].seq;
  if stop[p].atomics[k].state != stop_granted then
    error "atomic operation without an ownership handshake";
  endif;
  if stop[p].atomics[k].seq != s then
    error "atomic operation for another slot";
  endif;
  if exists t : Seq do
       t < s & request[p][t].kind = write & !request[p][t].done
     endexists then
    error "atomic left before an earlier write was observed";
  endif;
  if exists t : Seq do
       t < s & request[p][t].kind = atomic & !request[p][t].at_stop
     endexists then
    error "atomic left ahead of an earlier atomic";
  endif;
  request[p][s].at_stop := true;
  stop[p].atomics[k].state := stop_idle;
  undefine stop[p].atomics[k].seq;
  stop[p].ops[stop[p].op_count] := s;
  stop[p].op_count := stop[p].op_count + 1;
  if !ATOMIC_CREDIT then
    stop[p].cpl_used := stop[p].cpl_used + 1;
  endif;

  -- the handshake frees the slot
  aob[p].queue[k].state := slot_free;
  undefine aob[p].queue[k].seq;
  undefine aob[p].queue[k].operand;
  aob[p].op_full := false;
  undefine aob[p].op_slot;
endrule;

rule "ownership handshake"
  aob[p].own_full
  & (ATOMIC_CREDIT -> stop[p].cpl_used < CPL_SLOTS)
==>
var k : Slot;
    s : Seq;
begin
  k := aob[p].own_slot;
  s := aob[p].queue[k].seq;
  if stop[p].atomics[k].state != stop_idle then
    error "ownership request for a busy slot";
  endif;
  if exists t : Seq do
       t < s & request[p][t].kind = atomic & !request[p][t].at_stop
       & !exists j : Slot do
            stop[p].atomics[j].state = stop_granted & stop[p].atomics[j].seq = t
          endexists
     endexists then
    error "ownership requested out of arrival order";
  endif;
  stop[p].atomics[k].state := stop_granted;
  stop[p].atomics[k].seq := s;
  if ATOMIC_CREDIT then
    stop[p].cpl_used := stop[p].cpl_used + 1;
  endif;
  aob[p].queue[k].state := slot_owned;
  aob[p].own_full := false;
  undefine aob[p].own_slot;
endrule;

ruleset k : Slot; l : Line do
  rule "stop prefetches a line"
    stop[p].atomics[k].state = stop_granted
    & request[p][stop[p].atomics[k].seq].span[l]
    & !exists q : Port do stop[q].hold[l] endexists
  ==>
  begin
    stop[p].hold[l] := true;
  endrule;
endruleset;

ruleset l : Line do
  rule "stop performs an atomic"
    stop[p].op_count > 0
    & request[p][stop[p].ops[0]].span[l]
    & !line_blocked(p, l)
  ==>
  var s : Seq;
  begin
    s := stop[p].ops[0];
    take_line(p, l);
    stop[p].hold[l] := true;

    if exists t : Seq do t < s & request[p][t].kind = write & !request[p][t].done endexists then
      error "atomic performed before an earlier write";
    endif;
    if !isundefined(memory[l].last_atomic[p]) then
      if memory[l].last_atomic[p] > s then
        error "atomics applied out of order";
      endif;
    endif;
    memory[l].last_atomic[p] := s;
    request[p][s].done := true;

    stop[p].hold[l] := false;
    for i : Slot do
      if i + 1 < stop[p].op_count then
        stop[p].ops[i] := stop[p].ops[i + 1];
      endif;
    endfor;
    stop[p].op_count := stop[p].op_count - 1;
    undefine stop[p].ops[stop[p].op_count];
    stop[p].cpl_fifo[stop[p].cpl_count] := s;
    stop[p].cpl_count := stop[p].cpl_count + 1;
  endrule;
endruleset;

-- A write becomes visible once the writes before it have. It takes its
-- lines from any prefetch unless ownership is held. The acknowledgment
-- is taken by the ordering buffer in the same step.
ruleset e : Entry do
  rule "stop observes a write"
    stop[p].writes[e].full & stop[p].writes[e].complete
    & !exists t : Seq do
         t < stop[p].writes[e].seq
         & ((WRITE_ORDER & request[p][t].kind = write & !request[p][t].done)
            | (!WRITE_ORDER & (!request[p][t].at_stop
                               | (request[p][t].kind = write & !request[p][t].done))))
       endexists
    & !exists l : Line do
         request[p][stop[p].writes[e].seq].span[l] & line_blocked(p, l)
       endexists
  ==>
  var s : Seq;
  begin
    s := stop[p].writes[e].seq;
    for l : Line do
      if request[p][s].span[l] then
        take_line(p, l);
        if !isundefined(memory[l].last_write[p]) then
          if memory[l].last_write[p] > s then
            error "write to a line applied after a younger one";
          endif;
        endif;
        memory[l].last_write[p] := s;
      endif;
    endfor;
    request[p][s].done := true;
    stop[p].writes[e].full := false;
    undefine stop[p].writes[e].complete;
    undefine stop[p].writes[e].seq;

    -- fab_ack
    if aob[p].table[e].state != range_wait_ack then
      error "acknowledgment for an entry that waits for none";
    endif;
    aob[p].table[e].state := range_free;
    undefine aob[p].table[e].seq;
    undefine aob[p].table[e].received;
    undefine aob[p].table[e].sent;
  endrule;
endruleset;

endruleset;

-- every request issued and finished
rule "idle"
  forall p : Port do quiet(p) & tl[p].issued = REQUESTS endforall
==>
begin
endrule;

-- PROPERTIES
invariant "one owner per line"
  forall l : Line do
    forall p : Port do
      forall q : Port do
        p = q | !(stop[p].hold[l] & stop[q].hold[l])
      endforall
    endforall
  endforall;

-- per port, a line ends with the last write in arrival order that covers it
invariant "final value per line"
  forall p : Port do
    quiet(p) ->
      forall l : Line do
        forall s : Seq do
          (s < tl[p].issued & request[p][s].kind = write & request[p][s].span[l])
          -> (!isundefined(memory[l].last_write[p]) & memory[l].last_write[p] >= s)
        endforall
      endforall
  endforall;

-- SCENARIOS THAT MUST BE REACHED
cover "crossed ownership with writes waiting on both lines"
  exists p : Port do exists q : Port do exists l : Line do exists m : Line do
    p != q & l != m & stop[p].hold[l] & stop[q].hold[m]
    & exists s : Seq do
        s < tl[p].issued & request[p][s].kind = write & request[p][s].span[m] & !request[p][s].done
      endexists
    & exists s : Seq do
        s < tl[q].issued & request[q][s].kind = write & request[q][s].span[l] & !request[q][s].done
      endexists
  endexists endexists endexists endexists;

cover "write observed ahead of an earlier atomic"
  exists p : Port do exists s : Seq do exists t : Seq do
    s < t & t < tl[p].issued & request[p][s].kind = atomic & !request[p][s].done
    & request[p][t].kind = write & request[p][t].done
  endexists endexists endexists;

cover "completion held behind a downstream write"
  exists p : Port do tl[p].down_block & stop[p].cpl_count > 0 endexists;
