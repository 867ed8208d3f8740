-- ============================================================================
-- messages.m    Message protocol of the reassembler, one channel
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WINDOW      : 2;
  SLOTS       : 3;
  MESSAGES    : 4;
  FRAGMENTS   : 2;
  QUEUE_DEPTH : 2;
  LINE_DEPTH  : 2;

type
  seq_t      : 0..MESSAGES - 1;
  position_t : 0..MESSAGES;
  frag_t     : 0..FRAGMENTS - 1;
  count_t    : 1..FRAGMENTS;
  index_t    : 0..WINDOW - 1;
  slot_t     : scalarset(SLOTS);
  fill_t     : 0..SLOTS;
  line_t     : scalarset(2);

  state_t    : enum { EMPTY, OPEN, GAP_FREEING, GAP_READY };
  verdict_t  : enum { ACCEPT, DUPLICATE, LATE, NO_SLOT };
  class_t    : enum { SYNC, DROP_LATE, DROP_DUPLICATE, ISSUE, HOLD, RESYNC, WAIT };
  owner_t    : enum { FREE, TAKEN };

  header_t : record
    line : line_t;
    seq  : seq_t;
    frag : frag_t;
  end;

  context_t : record
    state    : state_t;
    seq      : seq_t;
    received : array [frag_t] of boolean;
    landed   : 0..FRAGMENTS;
    damaged  : boolean;
    picked   : boolean;
    map      : array [frag_t] of slot_t;
  end;

  pending_t : record
    seq      : seq_t;
    frag     : frag_t;
    accepted : boolean;
    slot     : slot_t;
    index    : index_t;
  end;

  line_state_t : record
    seq     : position_t;
    frag    : frag_t;
    held    : boolean;
    fill    : 0..LINE_DEPTH;
    pending : array [0..LINE_DEPTH - 1] of pending_t;
  end;

  egress_entry_t : record
    index   : index_t;
    reading : boolean;
    frag    : 0..FRAGMENTS;
  end;

  beat_t : record
    seq  : seq_t;
    frag : frag_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  count         : array [seq_t] of count_t;
  line          : array [line_t] of line_state_t;

  queue         : record
                    fill  : 0..QUEUE_DEPTH;
                    entry : array [0..QUEUE_DEPTH - 1] of header_t;
                  end;

  synced        : boolean;
  next_seq      : position_t;
  view_seq      : position_t;
  clear_pending : boolean;
  clear_index   : index_t;
  context       : array [index_t] of context_t;

  free          : record
                    fill  : fill_t;
                    entry : array [0..SLOTS - 1] of slot_t;
                  end;
  payload       : array [slot_t] of beat_t;

  egress        : record
                    fill  : 0..WINDOW;
                    issue : position_t;
                    entry : array [0..WINDOW - 1] of egress_entry_t;
                  end;
  gap_pending   : boolean;
  gap_seq       : seq_t;
  gap_count     : 1..MESSAGES;

  ager_busy     : boolean;
  ager_index    : index_t;
  ager_frag     : 0..FRAGMENTS;

  -- scoreboard
  owner         : array [slot_t] of owner_t;
  expected      : position_t;
  lost          : array [line_t] of array [seq_t] of array [frag_t] of boolean;
  accepted      : array [seq_t] of array [frag_t] of boolean;
  starved       : array [seq_t] of boolean;
  missing       : array [seq_t] of boolean;
  damaged       : array [seq_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function received_count(i : index_t) : 0..FRAGMENTS;
var n : 0..FRAGMENTS;
begin
  n := 0;
  for f : frag_t do
    if context[i].received[f] then n := n + 1; endif;
  end;
  return n;
end;

function is_complete(i : index_t) : boolean;
begin
  return received_count(i) = count[context[i].seq];
end;

function ready(i : index_t) : boolean;
begin
  return (context[i].state = OPEN & !context[i].picked & is_complete(i) &
          context[i].landed = count[context[i].seq]) |
         (context[i].state = GAP_READY & !context[i].picked);
end;

function window_empty() : boolean;
begin
  return forall i : index_t do context[i].state = EMPTY end;
end;

-- A message may leave as a gap only if both lines lost one of its fragments,
-- or a copy was refused for want of a slot.
function may_skip(s : seq_t) : boolean;
begin
  return starved[s] | missing[s] |
         exists f : frag_t do
           f < count[s] & forall l : line_t do lost[l][s][f] end
         end;
end;

-- Timeouts are longer than any A/B skew: a timeout that concerns message s is
-- taken only after both lines have passed s and no copy of it is in flight.
function settled(s : seq_t) : boolean;
begin
  return (forall l : line_t do line[l].seq > s end) &
         (forall k : 0..QUEUE_DEPTH - 1 do
            k >= queue.fill | queue.entry[k].seq > s
          end);
end;

function in_queue(s : seq_t; f : frag_t) : boolean;
begin
  return exists k : 0..QUEUE_DEPTH - 1 do
           k < queue.fill & queue.entry[k].seq = s & queue.entry[k].frag = f
         end;
end;

procedure advance_line(l : line_t);
begin
  if line[l].frag + 1 < count[line[l].seq] then
    line[l].frag := line[l].frag + 1;
  else
    line[l].seq := line[l].seq + 1;
    line[l].frag := 0;
  endif;
  line[l].held := false;

  -- once both lines have passed a message, keep only whether it is missing
  for s : seq_t do
    if forall k : line_t do line[k].seq > s end then
      missing[s] := missing[s] | may_skip(s);
      for k : line_t do
        for f : frag_t do lost[k][s][f] := false; end;
      end;
    endif;
  end;
end;

procedure remove_pending(l : line_t; k : 0..LINE_DEPTH - 1);
begin
  for j : 0..LINE_DEPTH - 2 do
    if j >= k & j + 1 < line[l].fill then
      line[l].pending[j] := line[l].pending[j + 1];
    endif;
  end;
  line[l].fill := line[l].fill - 1;
  undefine line[l].pending[line[l].fill];
end;

-- ============================================================================
-- Free list
-- ============================================================================

function pop_slot() : slot_t;
var s : slot_t;
begin
  assert free.fill > 0 "pop from an empty free list";
  s := free.entry[0];
  assert owner[s] = FREE "slot popped while allocated";
  owner[s] := TAKEN;
  for k : 0..SLOTS - 2 do
    if k + 1 < free.fill then free.entry[k] := free.entry[k + 1]; endif;
  end;
  free.fill := free.fill - 1;
  undefine free.entry[free.fill];
  return s;
end;

procedure push_slot(s : slot_t);
begin
  assert owner[s] = TAKEN "slot freed twice";
  assert free.fill < SLOTS "free list overflow";
  owner[s] := FREE;
  free.entry[free.fill] := s;
  free.fill := free.fill + 1;
  undefine payload[s];
end;

-- ============================================================================
-- Scoreboard at the egress port
-- ============================================================================

procedure send_message(s : seq_t; faulty : boolean);
begin
  assert s = expected "message sent out of order";
  assert faulty = damaged[s] "error flag of another message";
  expected := expected + 1;
  damaged[s] := false;
  starved[s] := false;
  missing[s] := false;
end;

procedure send_gap(s : seq_t; n : 1..MESSAGES);
begin
  assert s = expected "gap record out of order";
  for k : seq_t do
    if k >= s & k < s + n then
      assert may_skip(k) "message delivered by a line sent as a gap";
      starved[k] := false;
      missing[k] := false;
    endif;
  end;
  expected := expected + n;
end;

-- ============================================================================
-- Completion loop
-- ============================================================================

procedure verdict_to_line(h : header_t; v : verdict_t; s : slot_t; i : index_t);
var k : 0..LINE_DEPTH;
begin
  k := 0;
  while k < line[h.line].fill & line[h.line].pending[k].accepted do
    k := k + 1;
  end;
  if k = line[h.line].fill then
    error "verdict for a fragment that the line does not hold";
  endif;
  if line[h.line].pending[k].seq != h.seq | line[h.line].pending[k].frag != h.frag then
    error "verdict out of order at the line";
  endif;

  if v = ACCEPT then
    line[h.line].pending[k].accepted := true;
    line[h.line].pending[k].slot := s;
    line[h.line].pending[k].index := i;
  else
    remove_pending(h.line, k);
  endif;
end;

procedure complete_header();
var h : header_t;
    i : index_t;
    v : verdict_t;
    s : slot_t;
begin
  h := queue.entry[0];
  for k : 0..QUEUE_DEPTH - 2 do
    if k + 1 < queue.fill then queue.entry[k] := queue.entry[k + 1]; endif;
  end;
  queue.fill := queue.fill - 1;
  undefine queue.entry[queue.fill];
  i := h.seq % WINDOW;
  undefine s;

  -- window test against the current next_seq
  if h.seq < next_seq | h.seq >= next_seq + WINDOW then
    v := LATE;
  else
    switch context[i].state
    case EMPTY:
      v := ACCEPT;
    case OPEN:
      if context[i].seq != h.seq then
        error "header meets a context of another message";
      endif;
      if context[i].received[h.frag] then
        v := DUPLICATE;
      else
        v := ACCEPT;
      endif;
    case GAP_FREEING, GAP_READY:
      if context[i].seq != h.seq then
        error "header meets a gap of another message";
      endif;
      v := LATE;
    endswitch;
  endif;

  if v = DUPLICATE then
    assert accepted[h.seq][h.frag] "fragment dropped as a duplicate of nothing";
  endif;

  if v = ACCEPT & free.fill = 0 then
    v := NO_SLOT;
    starved[h.seq] := true;
  endif;

  -- accept
  if v = ACCEPT then
    s := pop_slot();
    if context[i].state = EMPTY then
      context[i].state := OPEN;
      context[i].seq := h.seq;
      for f : frag_t do context[i].received[f] := false; end;
      context[i].landed := 0;
      context[i].damaged := false;
      context[i].picked := false;
    endif;
    context[i].received[h.frag] := true;
    context[i].map[h.frag] := s;
    accepted[h.seq][h.frag] := true;
  endif;

  verdict_to_line(h, v, s, i);
end;

procedure land(i : index_t; s : seq_t; faulty : boolean);
begin
  switch context[i].state
  case OPEN:
    if context[i].seq != s then
      error "landing in a context of another message";
    endif;
    if context[i].landed >= received_count(i) then
      error "more landings than accepted fragments";
    endif;
    context[i].landed := context[i].landed + 1;
    context[i].damaged := context[i].damaged | faulty;
  else
    error "landing in a context that is not open";
  endswitch;
end;

procedure retire(i : index_t);
begin
  if i != next_seq % WINDOW | context[i].seq != next_seq | !context[i].picked then
    error "retire of a context that is not the head";
  endif;
  switch context[i].state
  case OPEN, GAP_READY:
    next_seq := next_seq + 1;
    clear_pending := true;
    clear_index := i;
  else
    error "retire of a context that is not ready";
  endswitch;
end;

-- ============================================================================
-- Merge classification
-- ============================================================================

function classify(l : line_t) : class_t;
var s : seq_t;
    f : frag_t;
begin
  s := line[l].seq;
  f := line[l].frag;

  if !synced then
    if queue.fill < QUEUE_DEPTH & line[l].fill < LINE_DEPTH then
      return SYNC;
    endif;
    return WAIT;
  endif;

  if s < view_seq then
    return DROP_LATE;
  endif;

  if s >= view_seq + WINDOW then
    if window_empty() & queue.fill = 0 & !gap_pending &
       line[l].fill < LINE_DEPTH &
       ((exists other : line_t do
           other != l & line[other].held & line[other].seq < MESSAGES &
           line[other].seq >= view_seq + WINDOW
         end) |
        (line[l].held & settled(s - 1))) then
      return RESYNC;
    endif;
    return HOLD;
  endif;

  if context[s % WINDOW].state != EMPTY & context[s % WINDOW].received[f] then
    return DROP_DUPLICATE;
  endif;
  if in_queue(s, f) then
    return DROP_DUPLICATE;
  endif;

  if queue.fill < QUEUE_DEPTH & line[l].fill < LINE_DEPTH then
    return ISSUE;
  endif;
  return WAIT;
end;

procedure issue_header(l : line_t);
begin
  queue.entry[queue.fill].line := l;
  queue.entry[queue.fill].seq := line[l].seq;
  queue.entry[queue.fill].frag := line[l].frag;
  queue.fill := queue.fill + 1;

  line[l].pending[line[l].fill].seq := line[l].seq;
  line[l].pending[line[l].fill].frag := line[l].frag;
  line[l].pending[line[l].fill].accepted := false;
  line[l].fill := line[l].fill + 1;
end;

-- ============================================================================
-- Lines
-- ============================================================================

ruleset l : line_t do

  rule "line loses a fragment"
    line[l].seq < MESSAGES & !line[l].held
  ==>
  begin
    lost[l][line[l].seq][line[l].frag] := true;
    advance_line(l);
  end;

  rule "merge takes a header"
    line[l].seq < MESSAGES &
    classify(l) != WAIT &
    !(classify(l) = HOLD & line[l].held)
  ==>
  var s : seq_t;
  begin
    s := line[l].seq;
    switch classify(l)
    case SYNC:
      synced := true;
      next_seq := s;
      view_seq := s;
      expected := s;
      egress.issue := s;
      issue_header(l);
      advance_line(l);

    case RESYNC:
      assert !gap_pending "second resynchronization before its gap record";
      gap_pending := true;
      gap_seq := next_seq;
      gap_count := s - next_seq;
      next_seq := s;
      view_seq := s;
      egress.issue := s;
      issue_header(l);
      advance_line(l);

    case DROP_LATE:
      advance_line(l);

    case DROP_DUPLICATE:
      assert accepted[s][line[l].frag] | in_queue(s, line[l].frag)
        "merge dropped a fragment that nobody accepted";
      advance_line(l);

    case ISSUE:
      issue_header(l);
      advance_line(l);

    case HOLD:
      line[l].held := true;
    endswitch;
  end;

  ruleset faulty : boolean do
    rule "line lands its oldest fragment"
      line[l].fill > 0 & line[l].pending[0].accepted
    ==>
    var p : pending_t;
    begin
      p := line[l].pending[0];
      assert owner[p.slot] = TAKEN "landing in a free slot";
      payload[p.slot].seq := p.seq;
      payload[p.slot].frag := p.frag;
      if faulty then damaged[p.seq] := true; endif;
      land(p.index, p.seq, faulty);
      remove_pending(l, 0);
    end;
  end;

end;

-- ============================================================================
-- Completion loop
-- ============================================================================

rule "completion loop judges a header"
  queue.fill > 0
==>
begin
  complete_header();
end;

rule "completion clears the retired context"
  clear_pending
==>
begin
  switch context[clear_index].state
  case OPEN, GAP_READY:
    for f : frag_t do accepted[context[clear_index].seq][f] := false; end;
    undefine context[clear_index];
    context[clear_index].state := EMPTY;
  else
    error "clear of a context that egress did not retire";
  endswitch;
  view_seq := next_seq;
  clear_pending := false;
  undefine clear_index;
end;

-- ============================================================================
-- Egress
-- ============================================================================

rule "egress sends the resynchronization gap"
  gap_pending
==>
begin
  send_gap(gap_seq, gap_count);
  gap_pending := false;
  undefine gap_seq;
  undefine gap_count;
end;

rule "egress picks the message at its issue pointer"
  synced & !gap_pending &
  egress.fill < WINDOW &
  egress.issue < MESSAGES &
  egress.issue < next_seq + WINDOW &
  ready(egress.issue % WINDOW)
==>
var i : index_t;
begin
  i := egress.issue % WINDOW;
  if context[i].seq != egress.issue then
    error "egress found another message at its issue pointer";
  endif;
  context[i].picked := true;
  egress.entry[egress.fill].index := i;
  egress.entry[egress.fill].frag := 0;
  if context[i].state = OPEN then
    send_message(context[i].seq, context[i].damaged);
    egress.entry[egress.fill].reading := true;
  else
    send_gap(context[i].seq, 1);
    egress.entry[egress.fill].reading := false;
  endif;
  egress.fill := egress.fill + 1;
  egress.issue := egress.issue + 1;
end;

rule "egress reads a fragment"
  exists k : 0..WINDOW - 1 do k < egress.fill & egress.entry[k].reading end
==>
var k : 0..WINDOW;
    i : index_t;
    f : frag_t;
    s : slot_t;
begin
  k := 0;
  while !egress.entry[k].reading do k := k + 1; end;
  i := egress.entry[k].index;
  f := egress.entry[k].frag;
  s := context[i].map[f];
  assert owner[s] = TAKEN "egress reads a free slot";
  assert !isundefined(payload[s].seq) "egress reads a slot that was never written";
  assert payload[s].seq = context[i].seq & payload[s].frag = f
    "egress reads another message's fragment";
  if f + 1 = count[context[i].seq] then
    egress.entry[k].reading := false;
    egress.entry[k].frag := 0;
  else
    egress.entry[k].frag := f + 1;
  endif;
end;

rule "egress frees a slot or retires"
  egress.fill > 0 & !egress.entry[0].reading & !clear_pending
==>
var i : index_t;
begin
  i := egress.entry[0].index;
  if context[i].state = OPEN & egress.entry[0].frag < count[context[i].seq] then
    push_slot(context[i].map[egress.entry[0].frag]);
    egress.entry[0].frag := egress.entry[0].frag + 1;
  else
    retire(i);
    for k : 0..WINDOW - 2 do
      if k + 1 < egress.fill then egress.entry[k] := egress.entry[k + 1]; endif;
    end;
    egress.fill := egress.fill - 1;
    undefine egress.entry[egress.fill];
  endif;
end;

-- ============================================================================
-- Ager
-- ============================================================================

ruleset i : index_t do
  rule "ager times out an incomplete context"
    !ager_busy &
    context[i].state = OPEN & !is_complete(i) & !context[i].picked &
    context[i].landed = received_count(i) &
    settled(context[i].seq)
  ==>
  begin
    context[i].state := GAP_FREEING;
    ager_busy := true;
    ager_index := i;
    ager_frag := 0;
  end;
end;

rule "ager frees a slot of the timed-out context"
  ager_busy
==>
var f : 0..FRAGMENTS;
begin
  f := ager_frag;
  while f < FRAGMENTS & !context[ager_index].received[f] do f := f + 1; end;
  if f < FRAGMENTS then
    push_slot(context[ager_index].map[f]);
    ager_frag := f + 1;
  else
    switch context[ager_index].state
    case GAP_FREEING:
      context[ager_index].state := GAP_READY;
    else
      error "ager freed a context that it did not time out";
    endswitch;
    ager_busy := false;
    undefine ager_index;
    undefine ager_frag;
  endif;
end;

-- Every occupied context ages, complete or not, so a missing head behind a
-- window of complete messages still times out.
rule "ager times out a missing head"
  synced & next_seq < MESSAGES &
  context[next_seq % WINDOW].state = EMPTY &
  (exists k : index_t do context[k].state != EMPTY end) &
  settled(next_seq)
==>
var i : index_t;
begin
  i := next_seq % WINDOW;
  context[i].state := GAP_READY;
  context[i].seq := next_seq;
  for f : frag_t do context[i].received[f] := false; end;
  context[i].landed := 0;
  context[i].damaged := false;
  context[i].picked := false;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset shape : 0..15 do
  startstate
  var rest : 0..15;
  begin
    rest := shape;
    for s : seq_t do
      count[s] := rest % 2 + 1;
      rest := rest / 2;
    end;

    for l : line_t do
      line[l].seq := 0;
      line[l].frag := 0;
      line[l].held := false;
      line[l].fill := 0;
      undefine line[l].pending;
    end;

    queue.fill := 0;
    undefine queue.entry;

    synced := false;
    next_seq := 0;
    view_seq := 0;
    clear_pending := false;
    undefine clear_index;
    for i : index_t do
      undefine context[i];
      context[i].state := EMPTY;
    end;

    free.fill := 0;
    for s : slot_t do
      free.entry[free.fill] := s;
      free.fill := free.fill + 1;
      owner[s] := FREE;
    end;
    undefine payload;

    egress.fill := 0;
    egress.issue := 0;
    undefine egress.entry;
    gap_pending := false;
    undefine gap_seq;
    undefine gap_count;

    ager_busy := false;
    undefine ager_index;
    undefine ager_frag;

    expected := 0;
    for l : line_t do
      for s : seq_t do
        for f : frag_t do lost[l][s][f] := false; end;
      end;
    end;
    for s : seq_t do
      for f : frag_t do accepted[s][f] := false; end;
      starved[s] := false;
      missing[s] := false;
      damaged[s] := false;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function quiescent() : boolean;
begin
  return (forall l : line_t do line[l].seq = MESSAGES & line[l].fill = 0 end) &
         queue.fill = 0 & window_empty() & egress.fill = 0 &
         !gap_pending & !clear_pending & !ager_busy;
end;

invariant "free list holds every slot when idle"
  quiescent() -> free.fill = SLOTS;

invariant "every message delivered by a line is sent"
  quiescent() ->
    forall s : seq_t do
      (synced & s < expected) | may_skip(s)
    end;

invariant "slot owned once"
  forall s : slot_t do
    (owner[s] = FREE) =
      (exists k : 0..SLOTS - 1 do k < free.fill & free.entry[k] = s end)
  end;

liveness "the block drains" quiescent();
