-- ============================================================================
-- pipeline.m    Merge, completion, egress and ager, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WINDOW       : 2;
  SLOTS        : 3;
  MESSAGES     : 3;
  FRAGMENTS    : 2;
  LINE_DEPTH   : 2;
  EGRESS_DEPTH : 2;

type
  seq_t      : 0..MESSAGES - 1;
  position_t : 0..MESSAGES;
  frag_t     : 0..FRAGMENTS - 1;
  count_t    : 1..FRAGMENTS;
  index_t    : 0..WINDOW - 1;
  slot_t     : scalarset(SLOTS);
  line_t     : 0..1;

  state_t    : enum { EMPTY, OPEN, GAP_FREEING, GAP_READY };
  verdict_t  : enum { ACCEPT, DUPLICATE, LATE, NO_SLOT };
  class_t    : enum { NONE, SYNC, DROP, ISSUE, HOLD, RESYNC };
  action_t   : enum { IDLE, OFFER, LOSE };
  ager_t     : enum { QUIET, TICK };
  owner_t    : enum { FREE, TAKEN };

  stage_t : record
    valid : boolean;
    line  : line_t;
    seq   : seq_t;
    frag  : frag_t;
    late  : boolean;
  end;

  verdict_reg_t : record
    valid  : boolean;
    line   : line_t;
    accept : boolean;
    slot   : slot_t;
    index  : index_t;
  end;

  context_t : record
    state    : state_t;
    seq      : seq_t;
    received : array [frag_t] of boolean;
    landed   : 0..FRAGMENTS;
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
    offer   : boolean;
    fill    : 0..LINE_DEPTH;
    pending : array [0..LINE_DEPTH - 1] of pending_t;
    land    : boolean;
    land_at : index_t;
  end;

  egress_entry_t : record
    index : index_t;
    gap   : boolean;
    read  : 0..FRAGMENTS;
    freed : 0..FRAGMENTS;
  end;

  beat_t : record
    seq  : seq_t;
    frag : frag_t;
  end;

-- ============================================================================
-- Registers
-- ============================================================================

var
  count            : array [seq_t] of count_t;
  line             : array [line_t] of line_state_t;
  last_issued      : line_t;

  merge_reg        : stage_t;
  c1_reg           : stage_t;
  verdict_reg      : verdict_reg_t;

  synced           : boolean;
  next_seq         : position_t;
  next_seq_delayed : position_t;
  clear_pending    : boolean;
  clear_index      : index_t;
  context          : array [index_t] of context_t;

  free             : record
                       fill  : 0..SLOTS;
                       entry : array [0..SLOTS - 1] of slot_t;
                     end;
  payload          : array [slot_t] of beat_t;

  egress           : record
                       fill  : 0..EGRESS_DEPTH;
                       issue : position_t;
                       entry : array [0..EGRESS_DEPTH - 1] of egress_entry_t;
                     end;
  gap_pending      : boolean;
  gap_seq          : seq_t;
  gap_count        : 1..MESSAGES;

  ager_busy        : boolean;
  ager_index       : index_t;
  ager_frag        : 0..FRAGMENTS;

  -- scoreboard
  owner            : array [slot_t] of owner_t;
  expected         : position_t;
  accepted         : array [seq_t] of array [frag_t] of boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function received_count(c : context_t) : 0..FRAGMENTS;
var n : 0..FRAGMENTS;
begin
  n := 0;
  for f : frag_t do
    if c.received[f] then n := n + 1; endif;
  end;
  return n;
end;

function is_complete(c : context_t) : boolean;
begin
  return received_count(c) = count[c.seq];
end;

function ready(c : context_t) : boolean;
begin
  return (c.state = OPEN & !c.picked & is_complete(c) & c.landed = count[c.seq]) |
         (c.state = GAP_READY & !c.picked);
end;

function window_empty() : boolean;
begin
  return forall i : index_t do context[i].state = EMPTY end;
end;

function in_flight(s : seq_t; f : frag_t) : boolean;
begin
  return (merge_reg.valid & merge_reg.seq = s & merge_reg.frag = f) |
         (c1_reg.valid & c1_reg.seq = s & c1_reg.frag = f);
end;

function ahead(l : line_t) : boolean;
begin
  return line[l].offer & synced & line[l].seq >= next_seq_delayed + WINDOW;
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

procedure advance_line(l : line_t);
begin
  if line[l].frag + 1 < count[line[l].seq] then
    line[l].frag := line[l].frag + 1;
  else
    line[l].seq := line[l].seq + 1;
    line[l].frag := 0;
  endif;
end;

function quiescent() : boolean;
begin
  return (forall l : line_t do
            line[l].seq = MESSAGES & line[l].fill = 0 & !line[l].land
          end) &
         !merge_reg.valid & !c1_reg.valid & !verdict_reg.valid &
         window_empty() & egress.fill = 0 &
         !gap_pending & !clear_pending & !ager_busy;
end;

-- ============================================================================
-- Merge classification, one line
-- ============================================================================

function classify(l : line_t; head_timeout : boolean) : class_t;
var s : seq_t;
    f : frag_t;
    i : index_t;
begin
  if !line[l].offer then return NONE; endif;
  s := line[l].seq;
  f := line[l].frag;
  i := s % WINDOW;

  if !synced then return SYNC; endif;
  if s < next_seq_delayed then return DROP; endif;

  if s >= next_seq_delayed + WINDOW then
    if window_empty() & !clear_pending & !merge_reg.valid & !c1_reg.valid &
       !gap_pending & (ahead(1 - l) | head_timeout) then
      return RESYNC;
    endif;
    return HOLD;
  endif;

  if context[i].state != EMPTY & context[i].received[f] then return DROP; endif;
  if in_flight(s, f) then return DROP; endif;
  return ISSUE;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

procedure cycle(action : array [line_t] of action_t;
                landing : array [line_t] of boolean;
                ager : ager_t);
var class        : array [line_t] of class_t;
    winner       : 0..2;
    same         : boolean;
    sync_now     : boolean;
    retire_now   : boolean;
    retire_index : index_t;
    c2_write     : boolean;
    c2_index     : index_t;
    v            : verdict_t;
    s            : slot_t;
    i            : index_t;
    new_merge    : stage_t;
    new_c1       : stage_t;
    new_verdict  : verdict_reg_t;
    old_next     : position_t;
    pops         : 0..1;
    k            : 0..EGRESS_DEPTH;
    f            : 0..FRAGMENTS;
    timeout_at   : 0..WINDOW;
    before       : array [index_t] of context_t;
    known        : array [line_t] of boolean;
begin
  -- egress and ager decide on the registered context state
  before := context;
  old_next := next_seq;
  sync_now := false;
  retire_now := false;
  undefine retire_index;
  c2_write := false;
  undefine c2_index;
  pops := 0;

  -- ------------------------------------------------------------------------
  -- Merge
  -- ------------------------------------------------------------------------

  for l : line_t do
    class[l] := classify(l, ager = TICK);
    known[l] := !line[l].offer | line[l].seq >= MESSAGES;
    if !known[l] then
      known[l] := line[l].seq < next_seq | accepted[line[l].seq][line[l].frag] |
                  in_flight(line[l].seq, line[l].frag);
    endif;
  end;

  -- tie: one fragment on both lines goes to line A
  same := line[0].offer & line[1].offer &
          line[0].seq = line[1].seq & line[0].frag = line[1].frag;

  winner := 2;
  if (class[0] = SYNC | class[0] = ISSUE | class[0] = RESYNC) then winner := 0; endif;
  if (class[1] = SYNC | class[1] = ISSUE | class[1] = RESYNC) then
    if winner = 2 then
      winner := 1;
    elsif !same & last_issued = 0 then
      winner := 1;
    endif;
  endif;

  undefine new_merge;
  new_merge.valid := false;
  if winner != 2 then
    new_merge.valid := true;
    new_merge.line := winner;
    new_merge.seq := line[winner].seq;
    new_merge.frag := line[winner].frag;
    last_issued := winner;
    if class[winner] = SYNC | class[winner] = RESYNC then
      sync_now := true;
    endif;
    if class[winner] = RESYNC then
      assert !gap_pending "second resynchronization before its gap record";
      gap_pending := true;
      gap_seq := next_seq;
      gap_count := line[winner].seq - next_seq;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- C1: window test against the current next_seq
  -- ------------------------------------------------------------------------

  new_c1 := merge_reg;
  if merge_reg.valid then
    new_c1.late := merge_reg.seq < next_seq | merge_reg.seq >= next_seq + WINDOW;
  endif;

  -- ------------------------------------------------------------------------
  -- C2: context read, test and set, slot pop, write back
  -- ------------------------------------------------------------------------

  undefine new_verdict;
  new_verdict.valid := false;
  if c1_reg.valid then
    i := c1_reg.seq % WINDOW;
    undefine s;
    if c1_reg.late | c1_reg.seq < next_seq then
      v := LATE;
    else
      switch context[i].state
      case EMPTY:
        v := ACCEPT;
      case OPEN:
        if context[i].seq != c1_reg.seq then
          error "header meets a context of another message";
        endif;
        if context[i].received[c1_reg.frag] then v := DUPLICATE; else v := ACCEPT; endif;
      case GAP_FREEING, GAP_READY:
        v := LATE;
      endswitch;
    endif;

    if v = DUPLICATE then
      assert accepted[c1_reg.seq][c1_reg.frag] "fragment dropped as a duplicate of nothing";
    endif;
    if v = ACCEPT & free.fill = 0 then v := NO_SLOT; endif;

    if v = ACCEPT then
      if clear_pending & clear_index = i then
        error "completion loop writes a context in its clear cycle";
      endif;
      s := free.entry[0];
      assert owner[s] = FREE "slot popped while allocated";
      owner[s] := TAKEN;
      pops := 1;
      c2_write := true;
      c2_index := i;
      if context[i].state = EMPTY then
        context[i].state := OPEN;
        context[i].seq := c1_reg.seq;
        for g : frag_t do context[i].received[g] := false; end;
        context[i].landed := 0;
        context[i].picked := false;
      endif;
      context[i].received[c1_reg.frag] := true;
      context[i].map[c1_reg.frag] := s;
      accepted[c1_reg.seq][c1_reg.frag] := true;
    endif;

    new_verdict.valid := true;
    new_verdict.line := c1_reg.line;
    new_verdict.accept := v = ACCEPT;
    if v = ACCEPT then
      new_verdict.slot := s;
      new_verdict.index := i;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Landing, both lines may hit one context
  -- ------------------------------------------------------------------------

  for l : line_t do
    if line[l].land then
      if context[line[l].land_at].state != OPEN then
        error "landing in a context that is not open";
      endif;
      if context[line[l].land_at].landed >= received_count(context[line[l].land_at]) then
        error "more landings than accepted fragments";
      endif;
      context[line[l].land_at].landed := context[line[l].land_at].landed + 1;
    endif;
  end;

  -- ------------------------------------------------------------------------
  -- Egress: free and retire, read, pick
  -- ------------------------------------------------------------------------

  -- free one slot of the oldest message, after its read
  if egress.fill > 0 then
    i := egress.entry[0].index;
    if !egress.entry[0].gap & egress.entry[0].freed < egress.entry[0].read then
      push_slot(context[i].map[egress.entry[0].freed]);
      egress.entry[0].freed := egress.entry[0].freed + 1;
    endif;
    if egress.entry[0].gap | egress.entry[0].freed = count[context[i].seq] then
      if i != next_seq % WINDOW | context[i].seq != next_seq then
        error "retire of a context that is not the head";
      endif;
      retire_now := true;
      retire_index := i;
      for j : 0..EGRESS_DEPTH - 2 do
        if j + 1 < egress.fill then egress.entry[j] := egress.entry[j + 1]; endif;
      end;
      egress.fill := egress.fill - 1;
      undefine egress.entry[egress.fill];
    endif;
  endif;

  -- read one fragment, oldest message first
  k := 0;
  while k < egress.fill &
        (egress.entry[k].gap |
         egress.entry[k].read = count[context[egress.entry[k].index].seq]) do
    k := k + 1;
  end;
  if k < egress.fill then
    i := egress.entry[k].index;
    f := egress.entry[k].read;
    s := context[i].map[f];
    assert owner[s] = TAKEN "egress reads a free slot";
    assert !isundefined(payload[s].seq) "egress reads a slot that was never written";
    assert payload[s].seq = context[i].seq & payload[s].frag = f
      "egress reads another message's fragment";
    egress.entry[k].read := f + 1;
  endif;

  -- pick, or send the resynchronization gap first
  if gap_pending & !sync_now then
    assert gap_seq = expected "gap record out of order";
    expected := expected + gap_count;
    gap_pending := false;
    undefine gap_seq;
    undefine gap_count;
  elsif synced & !gap_pending & egress.fill < EGRESS_DEPTH &
        egress.issue < MESSAGES & egress.issue < next_seq + WINDOW then
    i := egress.issue % WINDOW;
    if ready(before[i]) then
      if context[i].seq != egress.issue then
        error "egress found another message at its issue pointer";
      endif;
      assert context[i].seq = expected "message sent out of order";
      expected := expected + 1;
      context[i].picked := true;
      egress.entry[egress.fill].index := i;
      egress.entry[egress.fill].gap := context[i].state = GAP_READY;
      egress.entry[egress.fill].read := 0;
      egress.entry[egress.fill].freed := 0;
      egress.fill := egress.fill + 1;
      egress.issue := egress.issue + 1;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Ager
  -- ------------------------------------------------------------------------

  if ager_busy then
    f := ager_frag;
    while f < FRAGMENTS & !context[ager_index].received[f] do f := f + 1; end;
    if f < FRAGMENTS then
      push_slot(context[ager_index].map[f]);
      ager_frag := f + 1;
    else
      assert context[ager_index].state = GAP_FREEING "ager freed a context that it did not time out";
      context[ager_index].state := GAP_READY;
      ager_busy := false;
      undefine ager_index;
      undefine ager_frag;
    endif;

  elsif ager = TICK then
    timeout_at := WINDOW;
    for j : index_t do
      if timeout_at = WINDOW & before[j].state = OPEN & !is_complete(before[j]) &
         !before[j].picked & before[j].landed = received_count(before[j]) then
        timeout_at := j;
      endif;
    end;
    -- the completion loop wins a context that it writes in the same cycle
    if timeout_at < WINDOW & !(c2_write & c2_index = timeout_at) then
      context[timeout_at].state := GAP_FREEING;
      ager_busy := true;
      ager_index := timeout_at;
      ager_frag := 0;
    endif;
  endif;

  if ager = TICK & synced & old_next < MESSAGES & !sync_now then
    i := old_next % WINDOW;
    if before[i].state = EMPTY & !(c2_write & c2_index = i) &
       (exists j : index_t do before[j].state != EMPTY end) then
      context[i].state := GAP_READY;
      context[i].seq := old_next;
      for g : frag_t do context[i].received[g] := false; end;
      context[i].landed := 0;
      context[i].picked := false;
    endif;
  endif;

  -- ------------------------------------------------------------------------
  -- Context clear, one cycle after the advance
  -- ------------------------------------------------------------------------

  if clear_pending then
    switch context[clear_index].state
    case OPEN, GAP_READY:
      for g : frag_t do accepted[context[clear_index].seq][g] := false; end;
      undefine context[clear_index];
      context[clear_index].state := EMPTY;
    else
      error "clear of a context that egress did not retire";
    endswitch;
    clear_pending := false;
    undefine clear_index;
  endif;

  -- ------------------------------------------------------------------------
  -- next_seq and its delayed copy
  -- ------------------------------------------------------------------------

  assert !(sync_now & retire_now) "advance and synchronization in one cycle";
  next_seq_delayed := next_seq;
  if retire_now then
    next_seq := next_seq + 1;
    clear_pending := true;
    clear_index := retire_index;
  endif;
  if sync_now then
    if !synced then expected := new_merge.seq; endif;
    synced := true;
    next_seq := new_merge.seq;
    next_seq_delayed := new_merge.seq;
    egress.issue := new_merge.seq;
  endif;

  -- ------------------------------------------------------------------------
  -- Free list: one pop, then the egress and ager pushes
  -- ------------------------------------------------------------------------

  if pops = 1 then
    for j : 0..SLOTS - 2 do
      if j + 1 < free.fill then free.entry[j] := free.entry[j + 1]; endif;
    end;
    free.fill := free.fill - 1;
    undefine free.entry[free.fill];
  endif;

  -- ------------------------------------------------------------------------
  -- Lines: verdict, landing, header offer
  -- ------------------------------------------------------------------------

  -- verdict of the header judged last cycle
  if verdict_reg.valid then
    k := 0;
    while k < line[verdict_reg.line].fill & line[verdict_reg.line].pending[k].accepted do
      k := k + 1;
    end;
    if k = line[verdict_reg.line].fill then
      error "verdict for a fragment that the line does not hold";
    endif;
    if verdict_reg.accept then
      line[verdict_reg.line].pending[k].accepted := true;
      line[verdict_reg.line].pending[k].slot := verdict_reg.slot;
      line[verdict_reg.line].pending[k].index := verdict_reg.index;
    else
      for j : 0..LINE_DEPTH - 2 do
        if j >= k & j + 1 < line[verdict_reg.line].fill then
          line[verdict_reg.line].pending[j] := line[verdict_reg.line].pending[j + 1];
        endif;
      end;
      line[verdict_reg.line].fill := line[verdict_reg.line].fill - 1;
      undefine line[verdict_reg.line].pending[line[verdict_reg.line].fill];
    endif;
  endif;

  for l : line_t do

    -- write the oldest accepted fragment and register its landing
    undefine line[l].land_at;
    line[l].land := false;
    if landing[l] & line[l].fill > 0 & line[l].pending[0].accepted then
      assert owner[line[l].pending[0].slot] = TAKEN "landing in a free slot";
      payload[line[l].pending[0].slot].seq := line[l].pending[0].seq;
      payload[line[l].pending[0].slot].frag := line[l].pending[0].frag;
      line[l].land := true;
      line[l].land_at := line[l].pending[0].index;
      for j : 0..LINE_DEPTH - 2 do
        if j + 1 < line[l].fill then line[l].pending[j] := line[l].pending[j + 1]; endif;
      end;
      line[l].fill := line[l].fill - 1;
      undefine line[l].pending[line[l].fill];
    endif;

    -- header taken, dropped or held
    switch class[l]
    case DROP:
      assert known[l] "merge dropped a fragment that nobody accepted";
      advance_line(l);
      line[l].offer := false;
    case SYNC, ISSUE, RESYNC:
      if winner = l then
        line[l].pending[line[l].fill].seq := line[l].seq;
        line[l].pending[line[l].fill].frag := line[l].frag;
        line[l].pending[line[l].fill].accepted := false;
        line[l].fill := line[l].fill + 1;
        advance_line(l);
        line[l].offer := false;
      elsif same then
        advance_line(l);
        line[l].offer := false;
      endif;
    else
    endswitch;

    -- next header, or a fragment lost on this line
    if !line[l].offer & line[l].seq < MESSAGES & line[l].fill < LINE_DEPTH then
      switch action[l]
      case OFFER:
        line[l].offer := true;
      case LOSE:
        advance_line(l);
      else
      endswitch;
    endif;
  end;

  merge_reg := new_merge;
  c1_reg := new_c1;
  verdict_reg := new_verdict;

  if quiescent() then
    assert free.fill = SLOTS "free list misses a slot when idle";
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

ruleset action_a : action_t; action_b : action_t;
        landing_a : boolean; landing_b : boolean; ager : ager_t do
  rule "clock"
  var action  : array [line_t] of action_t;
      landing : array [line_t] of boolean;
  begin
    action[0] := action_a;
    action[1] := action_b;
    landing[0] := landing_a;
    landing[1] := landing_b;
    cycle(action, landing, ager);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset shape : 0..7 do
  startstate
  var rest : 0..7;
  begin
    rest := shape;
    for s : seq_t do
      count[s] := rest % 2 + 1;
      rest := rest / 2;
    end;

    for l : line_t do
      undefine line[l];
      line[l].seq := 0;
      line[l].frag := 0;
      line[l].offer := false;
      line[l].fill := 0;
      line[l].land := false;
    end;
    last_issued := 1;

    undefine merge_reg;
    merge_reg.valid := false;
    undefine c1_reg;
    c1_reg.valid := false;
    undefine verdict_reg;
    verdict_reg.valid := false;

    synced := false;
    next_seq := 0;
    next_seq_delayed := 0;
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
    for s : seq_t do
      for f : frag_t do accepted[s][f] := false; end;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================


invariant "slot owned once"
  forall s : slot_t do
    (owner[s] = FREE) =
      (exists k : 0..SLOTS - 1 do k < free.fill & free.entry[k] = s end)
  end;

invariant "next_seq_delayed trails next_seq by at most one"
  next_seq_delayed = next_seq | next_seq_delayed + 1 = next_seq;

-- A drained block is the end of a run. Every other state must have an input
-- that changes it, or the run is stuck.
assume "the run ends when drained" !quiescent();
