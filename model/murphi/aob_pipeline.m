-- SIZES
const
  ENTRIES    : 3;   -- range table
  SLOTS      : 2;   -- atomic queue
  LINES      : 3;
  RING       : 6;   -- data ring slots, group = slot mod 2
  REQUESTS   : 4;   -- headers offered after each reset
  ATOMICS    : 2;
  PASS_LIMIT : 2;   -- CTRL.pass_limit in beats
  STARVE_WAIT : 2;  -- cycles held at the head before the B0 rule acts (512 in the RTL)
  STOP_SPACE : 2;   -- ordering space the fabric stop reserves, in beats
  CHOICES    : 3 * LINES - 1;

-- VARIANTS
-- COMPLETE_VALID false drops the completion-valid bit, so an atomic may be
-- sent on a completion OR that still belongs to the previous atomic.
-- PASS_LIMITED false lets younger ranges pass the oldest without bound.
-- ANTI_STARVATION true is revision B0: once the head has been held for
-- STARVE_WAIT cycles the drain starts only the oldest pending range.
-- STARVE_GATE false keeps B0's counter but leaves the pass enable open.
  COMPLETE_VALID  : true;
  PASS_LIMITED    : true;
  OWN_ENABLE      : true;
  ANTI_STARVATION : false;
  STARVE_GATE     : true;

type
  Line   : 0..LINES-1;
  Span   : array [Line] of boolean;
  Entry  : 0..ENTRIES-1;
  Slot   : 0..SLOTS-1;
  RingSlot : 0..RING-1;
  Seq    : 0..REQUESTS-1;
  Count  : 0..REQUESTS;
  Beat   : 0..1;
  Beats  : 0..2;
  Kind   : enum { write, atomic };

  -- arrival-sequence view used by the transaction layer, the stop and the checks
  Request : record
    kind     : Kind;
    span     : Span;
    beats    : Beats;
    sent     : Beats;     -- beats handed over on tl_dat
    started  : boolean;   -- first beat or operation taken on fab_req
    received : Beats;     -- beats taken on fab_req
    visible  : boolean;   -- write made visible by the stop
    acked    : boolean;   -- fab_ack given
    owned    : boolean;   -- fab_own handshake done
  end;

  RangeState : enum { range_free, range_pending, range_sending, range_wait_ack };
  RangeEntry : record
    state         : RangeState;
    seq           : Seq;
    received      : Beats;      -- beats written into the ring
    sent          : Beats;      -- beats read from the ring
    first_slot    : RingSlot;
    before_head   : boolean;    -- sticky, set when the head changes
    before_oldest : boolean;    -- sticky, set when the oldest incomplete changes
  end;

  SlotState : enum { slot_free, slot_queued, slot_own_asked, slot_owned };
  AtomicSlot : record
    state   : SlotState;
    seq     : Seq;
    line    : Line;
    operand : boolean;
  end;

  RingState : enum { ring_free, ring_reserved, ring_written };
  RingBeat : record
    state : RingState;
    seq   : Seq;
    beat  : Beat;
  end;

  OutKind : enum { out_write, out_atomic };
  Output : record
    valid : boolean;
    kind  : OutKind;
    seq   : Seq;
    beat  : Beat;
    first : boolean;
    last  : boolean;
    slot  : Slot;
  end;

var
  request   : array [Seq] of Request;
  issued    : Count;
  atomics   : 0..ATOMICS;
  hdr_held  : boolean;       -- tl_hdr_valid held without a handshake

  arrivals  : Count;
  table     : array [Entry] of RangeEntry;
  queue     : array [Slot] of AtomicSlot;
  alloc     : Slot;
  head      : Slot;          -- undefined when empty
  next_head : Slot;
  own_valid : boolean;       -- fab_own output register
  own_slot  : Slot;
  oldest    : Slot;          -- oldest incomplete atomic
  or_first  : boolean;       -- completion OR, first stage
  or_second : boolean;       -- completion OR, second stage
  complete_age : 0..2;       -- edges since the oldest changed

  ring      : array [RingSlot] of RingBeat;
  write_ptr : RingSlot;
  in_valid  : boolean;       -- beat register ahead of the ring write
  in_slot   : RingSlot;
  in_kind   : Kind;
  in_seq    : Seq;

  current   : Entry;         -- range being read, undefined between ranges
  passed    : 0..REQUESTS*2; -- beats started ahead of the oldest pending range
  starve_count : 0..STARVE_WAIT; -- cycles the head has been held, B0 only
  out       : Output;        -- fab_req output register

-- HELPERS
function overlap(a : Span; b : Span) : boolean;
begin
  return exists l : Line do a[l] & b[l] endexists;
end;

function choice_first_line(s : Span) : Line;
var found : Line;
    seen : boolean;
begin
  seen := false;
  for l : Line do
    if s[l] & !seen then
      seen := true;
      found := l;
    endif;
  endfor;
  return found;
end;

-- header choice: 1..LINES one-line writes, then two-line writes, then atomics
function choice_first(h : 0..CHOICES) : Line;
begin
  if h <= LINES then return h - 1; endif;
  if h <= 2 * LINES - 1 then return h - LINES - 1; endif;
  return h - 2 * LINES;
end;

function choice_last(h : 0..CHOICES) : Line;
begin
  if h > LINES & h <= 2 * LINES - 1 then return h - LINES; endif;
  return choice_first(h);
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do table[e].state = range_free endexists;
end;

function oldest_pending() : Count;
var best : Count;
begin
  best := REQUESTS;
  for e : Entry do
    if table[e].state = range_pending then
      if table[e].seq < best then best := table[e].seq; endif;
    endif;
  endfor;
  return best;
end;

function entry_of(s : Seq) : Entry;
var found : Entry;
begin
  for e : Entry do
    if table[e].state != range_free then
      if table[e].seq = s then found := e; endif;
    endif;
  endfor;
  return found;
end;

-- oldest queued atomic younger than s that still needs ownership
function queued_after(s : Count) : Count;
var best : Count;
begin
  best := REQUESTS;
  for k : Slot do
    if queue[k].state = slot_queued then
      if (s = REQUESTS | queue[k].seq > s) & queue[k].seq < best then
        best := queue[k].seq;
      endif;
    endif;
  endfor;
  return best;
end;

function slot_of(s : Seq) : Slot;
var found : Slot;
begin
  for k : Slot do
    if queue[k].state != slot_free then
      if queue[k].seq = s then found := k; endif;
    endif;
  endfor;
  return found;
end;

-- the stop holds beats of writes that wait for an older write
function stop_blocked(s : Seq) : boolean;
begin
  return exists t : Seq do
    t < s & t < issued & request[t].kind = write & request[t].received < request[t].beats
  endexists;
end;

function stop_held() : 0..REQUESTS*2;
var n : 0..REQUESTS*2;
begin
  n := 0;
  for s : Seq do
    if s < issued then
      if request[s].kind = write & stop_blocked(s) then
        n := n + request[s].received;
      endif;
    endif;
  endfor;
  return n;
end;

function stop_must_refuse() : boolean;
begin
  return out.valid & out.kind = out_write & stop_blocked(out.seq)
         & stop_held() >= STOP_SPACE;
end;

-- the oldest pending range has a beat, and ingress writes its first slot's group
function oldest_collides() : boolean;
var s : Count;
begin
  s := oldest_pending();
  if s = REQUESTS | !in_valid then return false; endif;
  if in_kind != write then return false; endif;
  return table[entry_of(s)].received > 0
         & table[entry_of(s)].first_slot % 2 = in_slot % 2;
end;

function all_done() : boolean;
begin
  return issued = REQUESTS & !hdr_held & !in_valid & !out.valid & !own_valid
    & forall s : Seq do
        (request[s].kind = write & request[s].acked)
        | (request[s].kind = atomic & request[s].started)
      endforall;
end;

procedure reset_all();
begin
  undefine request;
  issued := 0;
  atomics := 0;
  hdr_held := false;

  arrivals := 0;
  for e : Entry do
    table[e].state := range_free;
    undefine table[e].seq;
    undefine table[e].received;
    undefine table[e].sent;
    undefine table[e].first_slot;
    table[e].before_head := false;
    table[e].before_oldest := false;
  endfor;
  for k : Slot do
    queue[k].state := slot_free;
    undefine queue[k].seq;
    undefine queue[k].line;
    undefine queue[k].operand;
  endfor;
  alloc := 0;
  undefine head;
  undefine next_head;
  own_valid := false;
  undefine own_slot;
  undefine oldest;
  or_first := false;
  or_second := false;
  complete_age := 0;

  for r : RingSlot do
    ring[r].state := ring_free;
    undefine ring[r].seq;
    undefine ring[r].beat;
  endfor;
  write_ptr := 0;
  in_valid := false;
  undefine in_slot;
  undefine in_kind;
  undefine in_seq;

  undefine current;
  passed := 0;
  starve_count := 0;
  out.valid := false;
  undefine out.kind;
  undefine out.seq;
  undefine out.beat;
  undefine out.first;
  undefine out.last;
  undefine out.slot;
end;

startstate "reset"
  reset_all();
endstartstate;

-- ONE CLOCK CYCLE
-- Inputs: a new header (0 none, else a write span or an atomic line),
-- tl_dat_valid, fab_req_ready, fab_own_ready, and an acknowledgment
-- (ENTRIES means none).
ruleset h : 0..CHOICES; d : boolean; r : boolean; o : boolean; a : 0..ENTRIES do
rule "cycle"
  (h != 0 -> (!hdr_held & issued < REQUESTS & (h >= 2 * LINES -> atomics < ATOMICS)))
  & (d -> exists s : Seq do s < arrivals & request[s].sent < request[s].beats endexists)
  & (r -> (out.valid & !stop_must_refuse()))
  & (o -> own_valid)
  & (a < ENTRIES -> (table[a].state = range_wait_ack
                      & request[table[a].seq].visible & !request[table[a].seq].acked))
==>
var
  hdr_valid : boolean;
  new_kind : Kind;
  new_span : Span;
  hdr_fire : boolean;
  new_seq : Seq;
  dat_seq : Seq;
  dat_fire : boolean;
  found : boolean;
  busy_group : 0..2;          -- group written by ingress this cycle, 2 for none
  out_free : boolean;
  req_fire : boolean;
  own_fire : boolean;
  hit : boolean;
  issue : boolean;
  held : boolean;
  starve_active : boolean;
  pass_enable : boolean;
  send_due : boolean;
  read_entry : Entry;
  read_slot : RingSlot;
  read_first : boolean;
  candidate : Count;
  oldest_range : Count;
  new_head : Count;
  new_next : Count;
  oldest_changed : boolean;
  or_now : boolean;
  s : Seq;
  e : Entry;
  f : Entry;
begin
  -- TRANSACTION LAYER HEADER
  -- a new header takes its sequence number when it is first presented
  hdr_valid := hdr_held | h != 0;
  if hdr_held then
    new_kind := request[arrivals].kind;
  elsif h != 0 then
    new_kind := (h >= 2 * LINES ? atomic : write);
    for l : Line do
      new_span[l] := (l >= choice_first(h) & l <= choice_last(h));
    endfor;
    new_seq := issued;
    request[new_seq].kind := new_kind;
    request[new_seq].span := new_span;
    request[new_seq].beats := (new_kind = atomic ? 1 : choice_last(h) - choice_first(h) + 1);
    request[new_seq].sent := 0;
    request[new_seq].started := false;
    request[new_seq].received := 0;
    request[new_seq].visible := false;
    request[new_seq].acked := false;
    request[new_seq].owned := false;
    issued := issued + 1;
    if new_kind = atomic then atomics := atomics + 1; endif;
  endif;
  hdr_fire := false;
  if hdr_valid then
    if new_kind = write then
      hdr_fire := free_entry_exists();
    else
      hdr_fire := (queue[alloc].state = slot_free);
    endif;
  endif;

  -- TRANSACTION LAYER DATA
  dat_fire := false;
  if d then
    found := false;
    for u : Seq do
      if !found & u < arrivals then
        if request[u].sent < request[u].beats then
          found := true;
          dat_seq := u;
        endif;
      endif;
    endfor;
    if request[dat_seq].kind = write then
      dat_fire := (ring[write_ptr].state = ring_free);
    else
      dat_fire := true;
    endif;
  endif;

  busy_group := 2;
  if in_valid then
    if in_kind = write then
      busy_group := in_slot % 2;
    endif;
  endif;

  or_now := exists f : Entry do
    table[f].state != range_free & table[f].before_oldest
  endexists;

  -- FABRIC HANDSHAKES
  req_fire := out.valid & r;
  own_fire := own_valid & o;
  out_free := !out.valid | req_fire;

  -- OWNERSHIP DECISION AT THE HEAD
  issue := false;
  if !isundefined(head) then
    if OWN_ENABLE then
      hit := exists f : Entry do
        table[f].state != range_free & table[f].before_head
        & request[table[f].seq].span[queue[head].line]
      endexists;
    else
      hit := exists f : Entry do
        table[f].state != range_free & table[f].before_head
      endexists;
    endif;
    issue := !hit & (!own_valid | own_fire);
  endif;
  held := !isundefined(head) & !issue;

  -- ANTI-STARVATION RULE
  starve_active := ANTI_STARVATION & starve_count = STARVE_WAIT;
  pass_enable := !(starve_active & STARVE_GATE);

  -- COMPLETION CONDITION
  send_due := false;
  if !isundefined(oldest) then
    send_due := queue[oldest].state = slot_owned & queue[oldest].operand
                & (!COMPLETE_VALID | complete_age = 2) & !or_second
                & isundefined(current)
                & !(out.valid & out.kind = out_atomic);
  endif;

  -- DRAIN
  undefine read_entry;
  if out_free & !send_due then
    if !isundefined(current) then
      e := current;
      read_slot := (table[e].first_slot + table[e].sent) % RING;
      if table[e].received > table[e].sent & read_slot % 2 != busy_group then
        read_entry := e;
        read_first := false;
      endif;
    else
      -- the oldest pending range first, a younger one only when the
      -- oldest collides with the ingress write
      oldest_range := oldest_pending();
      if oldest_range < REQUESTS then
        e := entry_of(oldest_range);
        if table[e].received > 0 then
          if table[e].first_slot % 2 != busy_group then
            read_entry := e;
            passed := 0;
          else
            candidate := REQUESTS;
            for u : Seq do
              if candidate = REQUESTS & u > oldest_range & u < arrivals then
                if request[u].kind = write then
                  f := entry_of(u);
                  if pass_enable & table[f].state = range_pending & table[f].received > 0
                     & table[f].first_slot % 2 != busy_group
                     & (!PASS_LIMITED | passed + request[u].beats <= PASS_LIMIT)
                     & !exists g : Entry do
                          table[g].state = range_pending & table[g].seq < u
                          & overlap(request[table[g].seq].span, request[u].span)
                        endexists then
                    candidate := u;
                    read_entry := f;
                  endif;
                endif;
              endif;
            endfor;
            if candidate < REQUESTS then
              if passed + request[candidate].beats <= REQUESTS*2 then
                passed := passed + request[candidate].beats;
              endif;
            endif;
          endif;
        endif;
      endif;
      if !isundefined(read_entry) then
        read_first := true;
        read_slot := table[read_entry].first_slot;
        if starve_active & table[read_entry].seq != oldest_range then
          error "younger range started while the anti-starvation rule is active";
        endif;
      endif;
    endif;
  endif;

  -- FABRIC STOP SIDE OF THE OUTPUT REGISTER
  if req_fire then
    s := out.seq;
    if out.kind = out_write then
      if out.first then
        if exists u : Seq do
             u < s & request[u].kind = write & !request[u].started
             & overlap(request[u].span, request[s].span)
           endexists then
          error "overlapping write left ahead of an older one";
        endif;
        request[s].started := true;
      endif;
      if out.beat != request[s].received then
        error "write beat out of order or from the wrong slot";
      endif;
      request[s].received := request[s].received + 1;
      if out.last != (request[s].received = request[s].beats) then
        error "last mark on the wrong beat";
      endif;
    else
      if !request[s].owned then
        error "atomic sent without an ownership handshake";
      endif;
      if exists u : Seq do u < s & request[u].kind = write & !request[u].acked endexists then
        error "atomic sent before an earlier write was acknowledged";
      endif;
      if exists u : Seq do u < s & request[u].kind = atomic & !request[u].started endexists then
        error "atomic sent ahead of an earlier atomic";
      endif;
      request[s].started := true;
    endif;
  endif;

  if own_fire then
    s := queue[own_slot].seq;
    if exists u : Seq do u < s & u < issued & request[u].kind = atomic & !request[u].owned endexists then
      error "ownership requested out of arrival order";
    endif;
    request[s].owned := true;
  endif;

  -- CLOCK EDGE

  -- acknowledgment frees its entry
  if a < ENTRIES then
    request[table[a].seq].acked := true;
    table[a].state := range_free;
    undefine table[a].seq;
    undefine table[a].received;
    undefine table[a].sent;
    undefine table[a].first_slot;
    table[a].before_head := false;
    table[a].before_oldest := false;
  endif;

  -- ring write from the beat register
  if in_valid then
    if in_kind = write then
      ring[in_slot].state := ring_written;
      table[entry_of(in_seq)].received := table[entry_of(in_seq)].received + 1;
    else
      queue[slot_of(in_seq)].operand := true;
    endif;
    in_valid := false;
    undefine in_slot;
    undefine in_kind;
    undefine in_seq;
  endif;

  -- beat handshake into the beat register
  if dat_fire then
    in_valid := true;
    in_kind := request[dat_seq].kind;
    in_seq := dat_seq;
    if in_kind = write then
      in_slot := write_ptr;
      ring[write_ptr].state := ring_reserved;
      ring[write_ptr].seq := dat_seq;
      ring[write_ptr].beat := request[dat_seq].sent;
      if request[dat_seq].sent = 0 then
        table[entry_of(dat_seq)].first_slot := write_ptr;
      endif;
      write_ptr := (write_ptr + 1) % RING;
    endif;
    request[dat_seq].sent := request[dat_seq].sent + 1;
  endif;

  -- output register
  if req_fire then
    if out.kind = out_atomic then
      queue[out.slot].state := slot_free;
      undefine queue[out.slot].seq;
      undefine queue[out.slot].line;
      undefine queue[out.slot].operand;
    endif;
    out.valid := false;
    undefine out.kind;
    undefine out.seq;
    undefine out.beat;
    undefine out.first;
    undefine out.last;
    undefine out.slot;
  endif;

  if !isundefined(read_entry) then
    e := read_entry;
    if ring[read_slot].state != ring_written then
      error "drain read a slot before it was written";
    endif;
    if ring[read_slot].seq != table[e].seq | ring[read_slot].beat != table[e].sent then
      error "data ring slot holds another beat";
    endif;
    out.valid := true;
    out.kind := out_write;
    out.seq := ring[read_slot].seq;
    out.beat := ring[read_slot].beat;
    out.first := read_first;
    ring[read_slot].state := ring_free;
    undefine ring[read_slot].seq;
    undefine ring[read_slot].beat;
    table[e].sent := table[e].sent + 1;
    out.last := (table[e].sent = request[table[e].seq].beats);
    if read_first then
      table[e].state := range_sending;
    endif;
    current := e;
    if out.last then
      table[e].state := range_wait_ack;
      undefine current;
    endif;
  elsif send_due & out_free then
    out.valid := true;
    out.kind := out_atomic;
    out.seq := queue[oldest].seq;
    out.beat := 0;
    out.first := true;
    out.last := true;
    out.slot := oldest;
  endif;

  -- wait count of the head, cleared when it issues or the head is empty
  if ANTI_STARVATION then
    if held then
      if starve_count < STARVE_WAIT then
        starve_count := starve_count + 1;
      endif;
    else
      starve_count := 0;
    endif;
  endif;

  -- ownership request register and the head
  if own_fire then
    queue[own_slot].state := slot_owned;
    own_valid := false;
    undefine own_slot;
  endif;

  new_head := REQUESTS;
  if issue then
    queue[head].state := slot_own_asked;
    own_valid := true;
    own_slot := head;
    undefine head;
  endif;
  if isundefined(head) & !isundefined(next_head) then
    head := next_head;
    undefine next_head;
    new_head := queue[head].seq;
  endif;

  -- next head staged from the queue flops, one cycle after the slot is written
  if isundefined(next_head) then
    if isundefined(head) then
      new_next := queued_after(REQUESTS);
    else
      new_next := queued_after(queue[head].seq);
    endif;
    if new_next < REQUESTS then
      next_head := slot_of(new_next);
    endif;
  endif;

  if new_head < REQUESTS then
    for f : Entry do
      if table[f].state != range_free then
        table[f].before_head := (table[f].seq < new_head);
      endif;
    endfor;
  endif;

  -- oldest incomplete atomic and the two-stage completion OR
  or_second := or_first;
  or_first := or_now;
  if complete_age < 2 then
    complete_age := complete_age + 1;
  endif;

  oldest_changed := false;
  if !isundefined(oldest) then
    if queue[oldest].state = slot_free then
      undefine oldest;
      oldest_changed := true;
    endif;
  endif;

  -- header handshake
  if hdr_fire then
    new_seq := arrivals;
    if new_seq + 1 != issued then
      error "header out of arrival order";
    endif;
    arrivals := arrivals + 1;
    if new_kind = write then
      found := false;
      for f : Entry do
        if !found & table[f].state = range_free then
          found := true;
          table[f].state := range_pending;
          table[f].seq := new_seq;
          table[f].received := 0;
          table[f].sent := 0;
          table[f].before_head := false;
          table[f].before_oldest := false;
        endif;
      endfor;
    else
      queue[alloc].state := slot_queued;
      queue[alloc].seq := new_seq;
      queue[alloc].line := choice_first_line(request[new_seq].span);
      queue[alloc].operand := false;
      alloc := (alloc + 1) % SLOTS;
    endif;
  endif;
  hdr_held := hdr_valid & !hdr_fire;

  -- the oldest incomplete atomic is the oldest slot in the queue
  if isundefined(oldest) then
    found := false;
    for j : Slot do
      if queue[j].state != slot_free then
        if !found then
          found := true;
          oldest := j;
        elsif queue[j].seq < queue[oldest].seq then
          oldest := j;
        endif;
      endif;
    endfor;
    if found then
      oldest_changed := true;
    endif;
  endif;
  if oldest_changed then
    complete_age := 0;
    if !isundefined(oldest) then
      for f : Entry do
        if table[f].state != range_free then
          table[f].before_oldest := (table[f].seq < queue[oldest].seq);
        endif;
      endfor;
    endif;
  endif;

  -- the stop makes complete writes visible in arrival order of writes
  for u : Seq do
    if u < issued then
      if request[u].kind = write & !request[u].visible
         & request[u].received = request[u].beats
         & !exists v : Seq do
              v < u & request[v].kind = write & !request[v].visible
            endexists then
        request[u].visible := true;
      endif;
    endif;
  endfor;
endrule;
endruleset;

rule "restart after the workload"
  all_done()
==>
begin
  reset_all();
endrule;

-- SCENARIOS THAT MUST BE REACHED
cover "oldest atomic ready while the completion OR is stale"
  !isundefined(oldest) & complete_age < 2
  & queue[oldest].state = slot_owned & queue[oldest].operand
  & exists f : Entry do table[f].state != range_free & table[f].before_oldest endexists;

cover "younger ranges passed the oldest up to the limit"
  passed = PASS_LIMIT & oldest_pending() < REQUESTS;

cover "fabric stop ordering space full"
  stop_held() >= STOP_SPACE;

-- In A0 the rule does not exist and this cover is met trivially.
cover "anti-starvation rule active while the oldest pending range collides"
  !ANTI_STARVATION | (starve_count = STARVE_WAIT & oldest_collides());
