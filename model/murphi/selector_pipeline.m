-- ============================================================================
-- selector_pipeline.m
-- Loader, bank windows and selector, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Constants
-- ============================================================================

const
  BANKS        : 2;
  DEPTH        : 2;
  PARTS        : 2;
  ROWS         : 2;
  CREDITS      : 2;
  REQUESTS_0   : 3;
  REQUESTS_1   : 2;

  -- controller cycles, scaled down
  T_RCD        : 1;
  T_RP         : 1;
  T_RAS        : 2;
  T_COL_PRE    : 3;
  T_CCD        : 2;
  DATA         : 2;

  -- cycles from the opening command to the end of the last data beat
  FIT_HIT      : T_CCD + DATA;
  FIT_CLOSED   : T_RCD + T_CCD + DATA;
  FIT_CONFLICT : T_RP + T_RCD + T_CCD + DATA;

  SHORT        : 4;
  LONG         : 11;

  -- partition 1 may backfill partition 0's windows, never the reverse
  CRITICAL     : 0;

  -- 0 correct rules, otherwise the rule that is broken:
  -- 1 no same-cycle bank state bypass
  -- 2 no last-free-entry reservation
  -- 3 no eviction
  -- 4 no priority for started requests
  -- 5 fit check ignores owed columns
  -- 6 entry flags kept across a window change
  -- 7 blocked mark taken before the same-cycle last burst
  -- 8 eviction victim chosen before the same-cycle command
  -- 9 row commands allowed to a bank that a started request holds
  -- 10 backfill starts in a bank where an owner entry needs a row command
  FAULT        : 0;

-- ============================================================================
-- Types
-- ============================================================================

type
  bank_t     : 0 .. BANKS - 1;
  slot_t     : 0 .. DEPTH - 1;
  count_t    : 0 .. DEPTH;
  part_t     : 0 .. PARTS - 1;
  row_t      : 0 .. ROWS - 1;
  seq_t      : 0 .. REQUESTS_0 - 1;
  accepted_t : 0 .. REQUESTS_0;
  queue_t    : 0 .. CREDITS - 1;
  fill_t     : 0 .. CREDITS;
  burst_t    : 0 .. 1;
  wait_t     : 0 .. 3;
  left_t     : 1 .. LONG;
  class_t    : enum { HIT, CLOSED, CONFLICT };
  level_t    : 0 .. 5;
  owed_t     : 0 .. 2 * BANKS * DEPTH;

  request_t : record
    part     : part_t;
    bank     : bank_t;
    row      : row_t;
    seq      : seq_t;
  end;

  entry_t : record
    request  : request_t;
    class    : class_t;
    started  : boolean;
    bursts   : burst_t;
    blocked  : boolean;
    blocker  : seq_t;
    owner    : boolean;
    backfill : boolean;
    window   : boolean;
  end;

  bank_window_t : record
    count    : count_t;
    entry    : array [slot_t] of entry_t;
  end;

  queue_fifo_t : record
    count    : fill_t;
    entry    : array [queue_t] of request_t;
  end;

  slot_window_t : record
    owned    : boolean;
    owner    : part_t;
    long     : boolean;
  end;

  windows_t  : array [bank_t] of bank_window_t;

var
  queue      : array [part_t] of queue_fifo_t;
  accepted   : array [part_t] of accepted_t;
  pending    : windows_t;

  open       : array [bank_t] of boolean;
  open_row   : array [bank_t] of row_t;
  col_wait   : array [bank_t] of wait_t;
  act_wait   : array [bank_t] of wait_t;
  pre_wait   : array [bank_t] of wait_t;
  col_gap    : wait_t;

  current    : slot_window_t;
  next       : slot_window_t;
  left       : left_t;
  parity     : boolean;

  owner_due  : boolean;
  owner_done : boolean;
  load_due   : boolean;
  load_done  : boolean;

  -- registered bank state as seen before this cycle's command
  was_open   : array [bank_t] of boolean;
  was_row    : array [bank_t] of row_t;

-- ============================================================================
-- Window helpers
-- ============================================================================

function limit(p : part_t) : accepted_t;
begin
  if p = 0 then
    return REQUESTS_0;
  end;
  return REQUESTS_1;
end;

function owns(w : slot_window_t; p : part_t) : boolean;
begin
  return w.owned & w.owner = p;
end;

function may_backfill(w : slot_window_t; p : part_t) : boolean;
begin
  if !w.owned then
    return true;
  end;
  return w.owner = CRITICAL & p != CRITICAL;
end;

function length(long : boolean) : left_t;
begin
  if long then
    return LONG;
  end;
  return SHORT;
end;

-- window in which an entry written this cycle is first selected
function coming() : slot_window_t;
begin
  if left = 1 then
    return next;
  end;
  return current;
end;

function outstanding(p : part_t) : fill_t;
var
  n : fill_t;
begin
  n := queue[p].count;
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count & pending[b].entry[i].request.part = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function loaded(p : part_t) : boolean;
begin
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count & pending[b].entry[i].request.part = p then
        return true;
      end;
    end;
  end;
  return false;
end;

function same_address(a : request_t; b : request_t) : boolean;
begin
  return a.part = b.part & a.bank = b.bank & a.row = b.row;
end;

-- ============================================================================
-- Bank state
-- ============================================================================

function class_of(b : bank_t; r : row_t) : class_t;
begin
  if !open[b] then
    return CLOSED;
  elsif open_row[b] = r then
    return HIT;
  end;
  return CONFLICT;
end;

procedure reclass(b : bank_t; mover : slot_t);
var
  was : class_t;
begin
  for i : slot_t do
    if i < pending[b].count then
      was := pending[b].entry[i].class;
      pending[b].entry[i].class := class_of(b, pending[b].entry[i].request.row);
      if i != mover & pending[b].entry[i].started then
        assert !(was = HIT & pending[b].entry[i].class != HIT)
               & !(was = CLOSED & pending[b].entry[i].class = CONFLICT)
          "started request lost its row";
      end;
    end;
  end;
end;

function ready(b : bank_t; c : class_t) : boolean;
begin
  switch c
  case HIT:
    return col_wait[b] = 0 & col_gap = 0;
  case CLOSED:
    return act_wait[b] = 0;
  case CONFLICT:
    return pre_wait[b] = 0;
  end;
end;

function fit(c : class_t; spare : owed_t) : boolean;
begin
  switch c
  case HIT:
    return left - 2 * spare >= FIT_HIT;
  case CLOSED:
    return left - 2 * spare >= FIT_CLOSED;
  case CONFLICT:
    return left - 2 * spare >= FIT_CONFLICT;
  end;
end;

function owed() : owed_t;
var
  n : owed_t;
begin
  n := 0;
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count & pending[b].entry[i].started then
        n := n + 2 - pending[b].entry[i].bursts;
      end;
    end;
  end;
  return n;
end;

-- a started request that still owes a column holds its bank's row
function held(b : bank_t; skip : slot_t) : boolean;
begin
  for i : slot_t do
    if i < pending[b].count & i != skip & pending[b].entry[i].started then
      return true;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Selector
-- ============================================================================

-- Backfill holds off a bank in which an owner entry needs PRE or ACT,
-- because every backfill column moves the bank's precharge time out again.
function owner_row_waiting(b : bank_t) : boolean;
begin
  for i : slot_t do
    if i < pending[b].count then
      if pending[b].entry[i].owner & pending[b].entry[i].class != HIT then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Level of an entry's next command, 0 when it cannot issue this cycle.
function level(b : bank_t; i : slot_t) : level_t;
var
  e : entry_t;
  base : level_t;
begin
  e := pending[b].entry[i];
  if !ready(b, e.class) then
    return 0;
  end;
  if e.class != HIT & FAULT != 9 & held(b, i) then
    return 0;
  end;

  if e.started & FAULT != 4 then
    return 1;
  end;

  if e.owner then
    base := 2;
  elsif e.backfill then
    base := 4;
  else
    return 0;
  end;
  if e.class != HIT then
    base := base + 1;
  end;

  if e.started then
    return base;
  end;
  if e.blocked then
    return 0;
  end;
  if base >= 4 & FAULT != 10 & owner_row_waiting(b) then
    return 0;
  end;
  if FAULT = 5 then
    if !fit(e.class, 0) then
      return 0;
    end;
  elsif !fit(e.class, owed()) then
    return 0;
  end;
  return base;
end;

function best_level() : level_t;
var
  best : level_t;
  l : level_t;
begin
  best := 0;
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count then
        l := level(b, i);
        if l != 0 & (best = 0 | l < best) then
          best := l;
        end;
      end;
    end;
  end;
  return best;
end;

-- oldest entry of bank b at level l, DEPTH when none
function pick(b : bank_t; l : level_t) : 0 .. DEPTH;
begin
  for i : slot_t do
    if i < pending[b].count then
      if level(b, i) = l then
        return i;
      end;
    end;
  end;
  return DEPTH;
end;

-- ============================================================================
-- Window edits
-- ============================================================================

procedure remove(b : bank_t; i : slot_t);
begin
  for k : slot_t do
    if k >= i & k + 1 < pending[b].count then
      pending[b].entry[k] := pending[b].entry[k + 1];
    end;
  end;
  pending[b].count := pending[b].count - 1;
  undefine pending[b].entry[pending[b].count];
end;

procedure clear_marks(b : bank_t; r : request_t);
begin
  for k : slot_t do
    if k < pending[b].count then
      if pending[b].entry[k].blocked
         & pending[b].entry[k].request.part = r.part
         & pending[b].entry[k].blocker = r.seq then
        pending[b].entry[k].blocked := false;
        undefine pending[b].entry[k].blocker;
      end;
    end;
  end;
end;

function has_dependent(w : bank_window_t; r : request_t) : boolean;
begin
  for k : slot_t do
    if k < w.count then
      if w.entry[k].blocked & w.entry[k].request.part = r.part
         & w.entry[k].blocker = r.seq then
        return true;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Checks at issue
-- ============================================================================

function older_pending(r : request_t) : boolean;
begin
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count then
        if same_address(pending[b].entry[i].request, r)
           & pending[b].entry[i].request.seq < r.seq then
          return true;
        end;
      end;
    end;
  end;
  for p : part_t do
    for k : queue_t do
      if k < queue[p].count then
        if same_address(queue[p].entry[k], r) & queue[p].entry[k].seq < r.seq then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- ============================================================================
-- Command issue
-- ============================================================================

procedure issue(b : bank_t; i : slot_t);
var
  e : entry_t;
begin
  e := pending[b].entry[i];

  -- window ownership
  if !e.started then
    assert owns(current, e.request.part) | may_backfill(current, e.request.part)
      "request started outside its windows";
    pending[b].entry[i].started := true;
    pending[b].entry[i].window := parity;
  end;
  if owns(current, e.request.part) then
    owner_done := true;
  end;

  switch e.class
  case CONFLICT:
    assert open[b] "PRE to a closed bank";
    open[b] := false;
    undefine open_row[b];
    act_wait[b] := T_RP;
    reclass(b, i);

  case CLOSED:
    assert !open[b] "ACT to an open bank";
    open[b] := true;
    open_row[b] := e.request.row;
    col_wait[b] := T_RCD;
    pre_wait[b] := T_RAS;
    reclass(b, i);

  case HIT:
    assert open[b] "column command to a closed bank";
    assert open_row[b] = e.request.row "column command to the wrong row";
    col_gap := T_CCD;
    if pre_wait[b] < T_COL_PRE then
      pre_wait[b] := T_COL_PRE;
    end;
    if e.bursts = 0 then
      assert !older_pending(e.request) "same-address requests out of order";
      pending[b].entry[i].bursts := 1;
    else
      assert left >= DATA "data ends after the window";
      assert pending[b].entry[i].window = parity "request spans two windows";
      remove(b, i);
      clear_marks(b, e.request);
    end;
  end;
end;

-- ============================================================================
-- Loader
-- ============================================================================

function reserved_ok(p : part_t; free : count_t) : boolean;
begin
  if free >= 2 | FAULT = 2 then
    return free >= 1;
  end;
  return free = 1 & (owns(current, p) | owns(next, p));
end;

procedure insert(r : request_t; before : windows_t);
var
  b : bank_t;
  e : entry_t;
  w : slot_window_t;
  view : bank_window_t;
begin
  b := r.bank;
  e.request := r;

  -- bank state after this cycle's command
  if FAULT = 1 & !was_open[b] then
    e.class := CLOSED;
  elsif FAULT = 1 then
    if was_row[b] = r.row then
      e.class := HIT;
    else
      e.class := CONFLICT;
    end;
  else
    e.class := class_of(b, r.row);
  end;

  e.started := false;
  e.bursts := 0;
  undefine e.window;

  -- youngest older entry of the same address
  if FAULT = 7 then
    view := before[b];
  else
    view := pending[b];
  end;
  e.blocked := false;
  undefine e.blocker;
  for k : slot_t do
    if k < view.count then
      if same_address(view.entry[k].request, r) then
        e.blocked := true;
        e.blocker := view.entry[k].request.seq;
      end;
    end;
  end;

  if owns(current, r.part) then
    load_done := true;
  end;

  w := coming();
  e.owner := owns(w, r.part);
  e.backfill := may_backfill(w, r.part) & !e.owner;

  pending[b].entry[pending[b].count] := e;
  pending[b].count := pending[b].count + 1;
end;

procedure pop(p : part_t);
begin
  for k : queue_t do
    if k + 1 < queue[p].count then
      queue[p].entry[k] := queue[p].entry[k + 1];
    end;
  end;
  queue[p].count := queue[p].count - 1;
  undefine queue[p].entry[queue[p].count];
end;

procedure push_front(r : request_t);
var
  p : part_t;
begin
  p := r.part;
  for k : queue_t do
    if CREDITS - 1 - k >= 1 & CREDITS - 1 - k <= queue[p].count then
      queue[p].entry[CREDITS - 1 - k] := queue[p].entry[CREDITS - 2 - k];
    end;
  end;
  queue[p].entry[0] := r;
  queue[p].count := queue[p].count + 1;
end;

-- try to load the head of partition p, true when it was loaded
function load(p : part_t; before : windows_t) : boolean;
var
  r : request_t;
  b : bank_t;
  free : count_t;
  victim : 0 .. DEPTH;
  view : bank_window_t;
  others : boolean;
begin
  if queue[p].count = 0 then
    return false;
  end;
  r := queue[p].entry[0];
  b := r.bank;

  -- free entries as registered at the start of the cycle
  free := DEPTH - before[b].count;
  if reserved_ok(p, free) then
    pop(p);
    insert(r, before);
    return true;
  end;

  if free != 0 | FAULT = 3 | !owns(current, p) then
    return false;
  end;

  -- eviction for the current owner's oldest queued request
  if FAULT = 8 then
    view := before[b];
  else
    view := pending[b];
  end;
  others := true;
  for k : slot_t do
    if k < view.count & view.entry[k].request.part = p then
      others := false;
    end;
  end;
  if !others then
    return false;
  end;

  victim := DEPTH;
  for k : slot_t do
    if k < view.count then
      if !view.entry[k].started & !has_dependent(view, view.entry[k].request) then
        if victim = DEPTH then
          victim := k;
        elsif view.entry[k].request.seq > view.entry[victim].request.seq then
          victim := k;
        end;
      end;
    end;
  end;
  if victim = DEPTH then
    return false;
  end;

  -- find the victim again in the window after this cycle's command
  for k : slot_t do
    if k < pending[b].count then
      if pending[b].entry[k].request = view.entry[victim].request then
        assert !pending[b].entry[k].started "evicted a started request";
        push_front(pending[b].entry[k].request);
        remove(b, k);
        pop(p);
        insert(r, before);
        return true;
      end;
    end;
  end;
  return false;
end;

procedure loader(before : windows_t);
var
  done : boolean;
begin
  done := false;
  if current.owned then
    done := load(current.owner, before);
  end;
  if !done & next.owned then
    done := load(next.owner, before);
  end;
  for p : part_t do
    if !done then
      done := load(p, before);
    end;
  end;
end;

-- ============================================================================
-- Window change
-- ============================================================================

procedure recompute_flags();
begin
  for b : bank_t do
    for i : slot_t do
      if i < pending[b].count then
        pending[b].entry[i].owner := owns(next, pending[b].entry[i].request.part);
        pending[b].entry[i].backfill := may_backfill(next, pending[b].entry[i].request.part)
                                         & !pending[b].entry[i].owner;
      end;
    end;
  end;
end;

procedure count_down();
begin
  for b : bank_t do
    if col_wait[b] > 0 then col_wait[b] := col_wait[b] - 1; end;
    if act_wait[b] > 0 then act_wait[b] := act_wait[b] - 1; end;
    if pre_wait[b] > 0 then pre_wait[b] := pre_wait[b] - 1; end;
  end;
  if col_gap > 0 then col_gap := col_gap - 1; end;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

-- kind 0 owned by 0, 1 owned by 1, 2 idle, then short or long
-- Bank 1 sees row 0 only and partition 1 sends to bank 0 only, which keeps
-- the state space in reach.
ruleset choice : 0 .. BANKS; arrival : 0 .. PARTS * BANKS * ROWS;
        kind : 0 .. 2; long : boolean do
  rule "cycle"
    (left = 1 | (kind = 0 & !long))
    & (arrival = 0
       | (accepted[(arrival - 1) / (BANKS * ROWS)] < limit((arrival - 1) / (BANKS * ROWS))
          & ((arrival - 1) / (BANKS * ROWS) = 0 | ((arrival - 1) / ROWS) % BANKS = 0)
          & (((arrival - 1) / ROWS) % BANKS = 0 | (arrival - 1) % ROWS = 0)))
    & (choice = BANKS
       | (best_level() != 0 & pick(choice, best_level()) != DEPTH))
    & (choice != BANKS | best_level() = 0)
  ==>
  var
    before : windows_t;
    l : level_t;
    p : part_t;
    r : request_t;
  begin
    before := pending;
    was_open := open;
    was_row := open_row;

    -- selector
    if choice != BANKS then
      l := best_level();
      issue(choice, pick(choice, l));
    end;

    -- loader
    loader(before);

    -- acceptance
    if arrival != 0 then
      p := (arrival - 1) / (BANKS * ROWS);
      if outstanding(p) < CREDITS then
        r.part := p;
        r.bank := ((arrival - 1) / ROWS) % BANKS;
        r.row := (arrival - 1) % ROWS;
        r.seq := accepted[p];
        accepted[p] := accepted[p] + 1;
        queue[p].entry[queue[p].count] := r;
        queue[p].count := queue[p].count + 1;
      end;
    end;

    count_down();
    undefine was_open;
    undefine was_row;

    -- slot sequencer
    if left = 1 then
      assert !(owner_due & !owner_done) "owner not served in its long window";
      assert !(load_due & !load_done) "owner queue not loaded in its long window";
      if FAULT != 6 then
        recompute_flags();
      end;
      current := next;
      left := length(current.long);
      parity := !parity;
      next.long := long;
      if kind = 2 then
        next.owned := false;
        undefine next.owner;
      else
        next.owned := true;
        next.owner := kind;
      end;
      owner_done := false;
      owner_due := current.owned & current.long & loaded(current.owner);
      load_done := false;
      load_due := current.owned & current.long & queue[current.owner].count != 0;
    else
      left := left - 1;
    end;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  for p : part_t do
    queue[p].count := 0;
    undefine queue[p].entry;
    accepted[p] := 0;
  end;
  for b : bank_t do
    pending[b].count := 0;
    undefine pending[b].entry;
    open[b] := false;
    undefine open_row[b];
    col_wait[b] := 0;
    act_wait[b] := 0;
    pre_wait[b] := 0;
  end;
  col_gap := 0;
  undefine was_open;
  undefine was_row;
  current.owned := true;
  current.owner := 0;
  current.long := true;
  next.owned := true;
  next.owner := 1;
  next.long := true;
  left := LONG;
  parity := false;
  owner_due := false;
  owner_done := false;
  load_due := false;
  load_done := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "blocked mark names an older pending entry"
  forall b : bank_t do forall i : slot_t do
    (i < pending[b].count & pending[b].entry[i].blocked)
    -> exists k : slot_t do
         k < pending[b].count
         & same_address(pending[b].entry[k].request, pending[b].entry[i].request)
         & pending[b].entry[k].request.seq = pending[b].entry[i].blocker
         & pending[b].entry[k].request.seq < pending[b].entry[i].request.seq
       end
  end end;

invariant "credits cover queue and windows"
  forall p : part_t do outstanding(p) <= CREDITS end;
