-- Tag pipeline model

const
  CORE_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  AGE_MAX: 1;
  QUEUE_DEPTH: 1;
  TRACKER_COUNT: 2;
  WRITEBACK_BUFFERS: 1;
  WRITEBACK_ENTRIES: 1;
  INV_QUEUE_DEPTH: 2;
  ACK_QUEUE_DEPTH: 2;
  SLOTS: 4;

type
  Core: scalarset(CORE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: 0..WAY_COUNT-1;
  Age: 0..AGE_MAX;
  Tracker: scalarset(TRACKER_COUNT);
  Writeback: 0..WRITEBACK_ENTRIES-1;
  Slot: 0..SLOTS-1;
  Entry: 0..QUEUE_DEPTH-1;
  CoreSet: array[Core] of boolean;
  WaySet: array[Way] of boolean;

  WayRow: record
    valid: boolean;
    line: Line;
    age: Age;
    sharers: CoreSet;
    dirty: boolean;
  end;
  Rows: array[Way] of WayRow;

  Kind: enum {K_READ, K_STORE, K_FILL};
  Outcome: enum {O_HIT, O_MISS, O_REPLAY, O_CANCEL, O_FILL};
  WaitReason: enum {W_NONE, W_FILL, W_WRITEBACK, W_TRACKER, W_BUFFER};

  Lookup: record
    in_tracker: boolean;
    in_table: boolean;
    tracker_free: boolean;
    writeback_free: boolean;
    held: WaySet;
  end;

  -- One operation in the tag pipeline, s is the first cycle of its slot
  Operation: record
    valid: boolean;
    kind: Kind;
    fill_kind: Kind;
    core: Core;
    line: Line;
    entry: Entry;
    tracker: Tracker;
    fill_dirty: boolean;
    cancel: boolean;
    read_rows: Rows;
    late_write: boolean;
    lookup: Lookup;
    outcome: Outcome;
    way: Way;
    victim_valid: boolean;
    victim_line: Line;
    victim_writeback: boolean;
    likely_dirty: WaySet;
    compare_rows: Rows;
    decided_rows: Rows;
  end;

  QueueEntry: record
    core: Core;
    kind: Kind;
    line: Line;
    issued: boolean;
    wait: WaitReason;
  end;

  TrackerStage: enum {T_FREE, T_BOOKED, T_MEMORY, T_READY, T_ENTERED};
  TrackerState: record
    stage: TrackerStage;
    kind: Kind;
    core: Core;
    line: Line;
    way: Way;
    dirty: boolean;
  end;

  WritebackStage: enum {B_FREE, B_BOOKED, B_READING};
  WritebackState: record
    stage: WritebackStage;
    line: Line;
    way: Way;
  end;

  InvEntry: record
    line: Line;
    cores: CoreSet;
  end;

  AckEntry: record
    core: Core;
    wait: 0..INV_QUEUE_DEPTH;
  end;

var
  phase: 0..1;
  macro: Rows;
  pipe: array[Slot] of Operation;
  queue: array[Entry] of QueueEntry;
  queue_count: 0..QUEUE_DEPTH;
  tracker: array[Tracker] of TrackerState;
  ready_order: array[0..TRACKER_COUNT-1] of Tracker;
  ready_count: 0..TRACKER_COUNT;
  writeback: array[Writeback] of WritebackState;
  inv_queue: array[0..INV_QUEUE_DEPTH-1] of InvEntry;
  inv_count: 0..INV_QUEUE_DEPTH;
  ack_queue: array[0..ACK_QUEUE_DEPTH-1] of AckEntry;
  ack_count: 0..ACK_QUEUE_DEPTH;
  modified: WaySet;
  arrived: boolean;
  stepped: boolean;

-- Row functions

procedure Touch(var rows: Rows; w: Way);
var old: Age;
begin
  old := rows[w].age;
  for x: Way do
    if x != w & rows[x].age <= old & rows[x].age < AGE_MAX then
      rows[x].age := rows[x].age + 1;
    end;
  end;
  rows[w].age := 0;
end;

function HitWay(rows: Rows; l: Line): -1..WAY_COUNT-1;
begin
  for w: Way do
    if rows[w].valid & rows[w].line = l then
      return w;
    end;
  end;
  return -1;
end;

-- Invalid unheld ways first, then the oldest unheld way, lowest number on a tie
function Victim(rows: Rows; held: WaySet): -1..WAY_COUNT-1;
var best: -1..WAY_COUNT-1;
begin
  for w: Way do
    if !held[w] & !rows[w].valid then
      return w;
    end;
  end;
  best := -1;
  for w: Way do
    if !held[w] then
      if best = -1 then
        best := w;
      elsif rows[w].age > rows[best].age then
        best := w;
      end;
    end;
  end;
  return best;
end;

function AnyCore(s: CoreSet): boolean;
begin
  return exists c: Core do s[c] end;
end;

procedure Invalidate(var rows: Rows; w: Way);
begin
  rows[w].valid := false;
  undefine rows[w].line;
end;

-- Sequential reference

-- Rows after one operation applied to the final rows of the operation before it
function Sequential(before: Rows; op: Operation; silent: boolean): Rows;
var rows: Rows;
var w: -1..WAY_COUNT-1;
var dirty: boolean;
begin
  rows := before;
  if op.outcome = O_CANCEL then
    return rows;
  end;

  if op.kind = K_FILL then
    rows[op.way].valid := true;
    rows[op.way].line := op.line;
    Touch(rows, op.way);
    for c: Core do rows[op.way].sharers[c] := op.fill_kind = K_READ & c = op.core; end;
    rows[op.way].dirty := op.fill_dirty;
    return rows;
  end;

  w := HitWay(rows, op.line);
  if w != -1 then
    Touch(rows, w);
    if op.kind = K_READ then
      rows[w].sharers[op.core] := true;
    elsif !silent then
      rows[w].dirty := true;
      for c: Core do rows[w].sharers[c] := rows[w].sharers[c] & c = op.core; end;
    end;
    return rows;
  end;

  if op.lookup.in_tracker | op.lookup.in_table | !op.lookup.tracker_free then
    return rows;
  end;
  w := Victim(rows, op.lookup.held);
  if w = -1 then
    return rows;
  end;
  dirty := rows[w].valid & (rows[w].dirty | op.likely_dirty[w]);
  if dirty & !op.lookup.writeback_free then
    return rows;
  end;
  Invalidate(rows, w);
  for c: Core do rows[w].sharers[c] := false; end;
  rows[w].dirty := false;
  return rows;
end;

-- Lookups in the miss unit

function TrackerHoldsLine(l: Line): boolean;
begin
  return exists t: Tracker do tracker[t].stage != T_FREE & tracker[t].line = l end;
end;

function TableHoldsLine(l: Line): boolean;
begin
  return exists e: Writeback do writeback[e].stage != B_FREE & writeback[e].line = l end;
end;

function TrackerFree(): boolean;
begin
  return exists t: Tracker do tracker[t].stage = T_FREE end;
end;

function WritebackFree(): boolean;
var buffers: 0..WRITEBACK_ENTRIES;
begin
  buffers := 0;
  for e: Writeback do
    if writeback[e].stage = B_BOOKED | writeback[e].stage = B_READING then
      buffers := buffers + 1;
    end;
  end;
  return buffers < WRITEBACK_BUFFERS & exists e: Writeback do writeback[e].stage = B_FREE end;
end;

-- Request queue

-- A wait ends when its cause is gone, so a release between lookup and replay is not lost
function WaitOver(i: Entry): boolean;
begin
  switch queue[i].wait
  case W_NONE:
    return true;
  case W_FILL:
    return !TrackerHoldsLine(queue[i].line);
  case W_WRITEBACK:
    return !TableHoldsLine(queue[i].line);
  case W_TRACKER:
    return TrackerFree();
  case W_BUFFER:
    return TrackerFree() & WritebackFree();
  end;
  return true;
end;

procedure RemoveEntry(i: Entry);
begin
  for j: Entry do
    if j >= i & j < QUEUE_DEPTH-1 then
      queue[j] := queue[j+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
  for s: Slot do
    if pipe[s].valid & pipe[s].kind != K_FILL then
      if !isundefined(pipe[s].entry) then
        if pipe[s].entry > i then
          pipe[s].entry := pipe[s].entry - 1;
        end;
      end;
    end;
  end;
end;

procedure Requeue(s: Slot; reason: WaitReason);
begin
  queue[pipe[s].entry].issued := false;
  queue[pipe[s].entry].wait := reason;
  undefine pipe[s].entry;
end;

-- Arbiter conditions

-- Undecided operations ahead that may still queue an invalidation
function InvReservations(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if s >= 1 & s <= 2 & pipe[s].valid & pipe[s].kind != K_FILL then
      n := n + 1;
    end;
  end;
  return n;
end;

function AckReservations(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: Slot do
    if s >= 1 & s <= 2 & pipe[s].valid
       & (pipe[s].kind = K_STORE | (pipe[s].kind = K_FILL & pipe[s].fill_kind = K_STORE)) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Holds for an operation that answers a read of l at fixed cycles
function ReadHeld(l: Line): boolean;
begin
  return inv_count > 0
       | exists s: Slot do
           s >= 1 & s <= 2 & pipe[s].valid
           & !(pipe[s].kind = K_FILL | (pipe[s].kind = K_READ & pipe[s].line = l))
         end;
end;

function RequestAdmissible(i: Entry): boolean;
begin
  return INV_QUEUE_DEPTH - inv_count > InvReservations()
       & (queue[i].kind != K_STORE | ack_count + AckReservations() < ACK_QUEUE_DEPTH)
       & (queue[i].kind != K_READ
          | (!ReadHeld(queue[i].line) & !(pipe[1].valid & pipe[1].kind = K_STORE)));
end;

function FillAdmissible(t: Tracker): boolean;
begin
  if tracker[t].kind = K_READ then
    return !ReadHeld(tracker[t].line);
  else
    return ack_count + AckReservations() < ACK_QUEUE_DEPTH;
  end;
end;

-- Any entry may issue ahead of older ones for other lines, never ahead of one for its own line
function Eligible(i: Entry): boolean;
begin
  return i < queue_count
       & !queue[i].issued & WaitOver(i) & RequestAdmissible(i)
       & !exists j: Entry do j < i & !queue[j].issued & queue[j].line = queue[i].line end;
end;

-- Queues at the ports

function BeatThisCycle(): boolean;
begin
  return pipe[3].valid
       & ((pipe[3].kind = K_READ & pipe[3].outcome = O_HIT)
          | (pipe[3].kind = K_FILL & pipe[3].fill_kind = K_READ));
end;

procedure QueueInv(l: Line; cores: CoreSet);
begin
  assert inv_count < INV_QUEUE_DEPTH "invalidation queue overflow";
  inv_queue[inv_count].line := l;
  inv_queue[inv_count].cores := cores;
  inv_count := inv_count + 1;
end;

procedure QueueAck(c: Core);
begin
  assert ack_count < ACK_QUEUE_DEPTH "acknowledgement queue overflow";
  ack_queue[ack_count].core := c;
  ack_queue[ack_count].wait := inv_count;
  ack_count := ack_count + 1;
end;

-- Pipeline stages

procedure Admit(pick: 0..QUEUE_DEPTH+1);
var t: Tracker;
var i: Entry;
begin
  if pick >= 1 & pick <= QUEUE_DEPTH then
    i := pick - 1;
    pipe[0].valid := true;
    pipe[0].kind := queue[i].kind;
    pipe[0].core := queue[i].core;
    pipe[0].line := queue[i].line;
    pipe[0].entry := i;
    pipe[0].cancel := false;
    queue[i].issued := true;
  elsif pick = QUEUE_DEPTH+1 then
    t := ready_order[0];
    pipe[0].valid := true;
    pipe[0].kind := K_FILL;
    pipe[0].fill_kind := tracker[t].kind;
    pipe[0].core := tracker[t].core;
    pipe[0].line := tracker[t].line;
    pipe[0].tracker := t;
    pipe[0].way := tracker[t].way;
    pipe[0].fill_dirty := tracker[t].dirty;
    pipe[0].cancel := false;
    tracker[t].stage := T_ENTERED;
    for k: 0..TRACKER_COUNT-1 do
      if k+1 < ready_count then
        ready_order[k] := ready_order[k+1];
      end;
    end;
    ready_count := ready_count - 1;
    undefine ready_order[ready_count];
  end;
  if pipe[0].valid then
    pipe[0].read_rows := macro;
    pipe[0].late_write := false;
  end;
end;

procedure LookUp(s: Slot);
begin
  pipe[s].lookup.in_tracker := TrackerHoldsLine(pipe[s].line);
  pipe[s].lookup.in_table := TableHoldsLine(pipe[s].line);
  pipe[s].lookup.tracker_free := TrackerFree();
  pipe[s].lookup.writeback_free := WritebackFree();
  for w: Way do
    pipe[s].lookup.held[w] := exists t: Tracker do tracker[t].stage != T_FREE & tracker[t].way = w end;
  end;
end;

-- Younger operation on the same line one slot behind goes back as well
procedure CancelBehind(s: Slot);
begin
  if s > 0 then
    if pipe[s-1].valid & pipe[s-1].kind != K_FILL & pipe[s-1].line = pipe[s].line then
      pipe[s-1].cancel := true;
    end;
  end;
end;

procedure Compare(s: Slot);
var rows: Rows;
var w: -1..WAY_COUNT-1;
var t: Tracker;
var found: boolean;
var e: Writeback;
begin
  -- Take sharers and dirty from the nearest decided operation ahead
  if s+2 < SLOTS & pipe[s+2].valid then
    rows := pipe[s+2].decided_rows;
  elsif pipe[s].late_write then
    rows := macro;
  else
    rows := pipe[s].read_rows;
  end;

  -- Take tags and ages from the operation one slot ahead, whose compare is done
  if s+1 < SLOTS & pipe[s+1].valid then
    for x: Way do
      rows[x].valid := pipe[s+1].compare_rows[x].valid;
      if rows[x].valid then
        rows[x].line := pipe[s+1].compare_rows[x].line;
      else
        undefine rows[x].line;
      end;
      rows[x].age := pipe[s+1].compare_rows[x].age;
    end;
  end;
  undefine pipe[s].read_rows;
  undefine pipe[s].late_write;

  -- Victim counts as dirty under an undecided store hit one slot ahead
  for x: Way do
    pipe[s].likely_dirty[x] := s+1 < SLOTS & pipe[s+1].valid & pipe[s+1].kind = K_STORE
                               & pipe[s+1].outcome = O_HIT & pipe[s+1].way = x;
  end;

  if pipe[s].kind = K_FILL then
    assert !rows[pipe[s].way].valid "fill into a valid way";
    rows[pipe[s].way].valid := true;
    rows[pipe[s].way].line := pipe[s].line;
    Touch(rows, pipe[s].way);
    pipe[s].outcome := O_FILL;
  elsif pipe[s].cancel then
    pipe[s].outcome := O_CANCEL;
    Requeue(s, W_NONE);
    CancelBehind(s);
  else
    w := HitWay(rows, pipe[s].line);
    if w != -1 then
      Touch(rows, w);
      pipe[s].outcome := O_HIT;
      pipe[s].way := w;
    elsif pipe[s].lookup.in_tracker then
      pipe[s].outcome := O_REPLAY;
      Requeue(s, W_FILL);
    elsif pipe[s].lookup.in_table then
      pipe[s].outcome := O_REPLAY;
      Requeue(s, W_WRITEBACK);
    else
      w := -1;
      if pipe[s].lookup.tracker_free then
        w := Victim(rows, pipe[s].lookup.held);
      end;
      if w = -1 then
        pipe[s].outcome := O_REPLAY;
        Requeue(s, W_TRACKER);
      elsif rows[w].valid & (rows[w].dirty | pipe[s].likely_dirty[w]) & !pipe[s].lookup.writeback_free then
        pipe[s].outcome := O_REPLAY;
        Requeue(s, W_BUFFER);
      else
        -- Miss: tracker, victim and writeback
        pipe[s].outcome := O_MISS;
        pipe[s].way := w;
        pipe[s].victim_valid := rows[w].valid;
        pipe[s].victim_writeback := rows[w].valid & (rows[w].dirty | pipe[s].likely_dirty[w]);
        if rows[w].valid then
          pipe[s].victim_line := rows[w].line;
        end;
        found := false;
        for k: Tracker do
          if !found & tracker[k].stage = T_FREE then
            t := k;
            found := true;
          end;
        end;
        tracker[t].stage := T_BOOKED;
        tracker[t].kind := pipe[s].kind;
        tracker[t].core := pipe[s].core;
        tracker[t].line := pipe[s].line;
        tracker[t].way := w;
        if pipe[s].victim_writeback then
          e := 0;
          while writeback[e].stage != B_FREE do e := e + 1; end;
          writeback[e].stage := B_BOOKED;
          writeback[e].line := rows[w].line;
          writeback[e].way := w;
        end;
        Invalidate(rows, w);
        assert !exists i: Entry do
          i < pipe[s].entry & queue[i].line = pipe[s].line
        end "request passes an older one for its line";
        RemoveEntry(pipe[s].entry);
        undefine pipe[s].entry;
      end;
    end;
    if pipe[s].outcome = O_REPLAY then
      CancelBehind(s);
    end;
  end;
  pipe[s].compare_rows := rows;
end;

procedure Decide(s: Slot; silent: boolean);
var rows: Rows;
var expected: Rows;
var others: CoreSet;
var w: Way;
begin
  -- Sharers and dirty from the operation one slot ahead
  rows := pipe[s].compare_rows;
  if s+1 < SLOTS & pipe[s+1].valid then
    for x: Way do
      rows[x].sharers := pipe[s+1].decided_rows[x].sharers;
      rows[x].dirty := pipe[s+1].decided_rows[x].dirty;
    end;
  end;

  switch pipe[s].outcome
  case O_HIT:
    w := pipe[s].way;
    assert !exists i: Entry do
      i < pipe[s].entry & queue[i].line = pipe[s].line
    end "request passes an older one for its line";
    if pipe[s].kind = K_READ then
      rows[w].sharers[pipe[s].core] := true;
    else
      if !silent then
        for c: Core do others[c] := rows[w].sharers[c] & c != pipe[s].core; end;
        if AnyCore(others) then
          QueueInv(pipe[s].line, others);
        end;
        rows[w].dirty := true;
        for c: Core do rows[w].sharers[c] := rows[w].sharers[c] & c = pipe[s].core; end;
        modified[w] := true;
      end;
      QueueAck(pipe[s].core);
    end;
    RemoveEntry(pipe[s].entry);
    undefine pipe[s].entry;
  case O_MISS:
    w := pipe[s].way;
    if pipe[s].victim_valid then
      if AnyCore(rows[w].sharers) then
        QueueInv(pipe[s].victim_line, rows[w].sharers);
      end;
      if modified[w] & !pipe[s].victim_writeback then
        error "dirty line dropped at eviction";
      end;
    end;
    modified[w] := false;
    for c: Core do rows[w].sharers[c] := false; end;
    rows[w].dirty := false;
    -- Read data and the victim read can only arrive after the decision
    for t: Tracker do
      if tracker[t].stage = T_BOOKED & tracker[t].way = w then
        tracker[t].stage := T_MEMORY;
      end;
    end;
    for e: Writeback do
      if writeback[e].stage = B_BOOKED & writeback[e].way = w then
        writeback[e].stage := B_READING;
      end;
    end;
  case O_FILL:
    w := pipe[s].way;
    for c: Core do rows[w].sharers[c] := pipe[s].fill_kind = K_READ & c = pipe[s].core; end;
    rows[w].dirty := pipe[s].fill_dirty;
    modified[w] := pipe[s].fill_dirty;
    if pipe[s].fill_kind = K_STORE then
      QueueAck(pipe[s].core);
    end;
  else
  end;

  -- Rows must match one operation at a time on the final rows ahead
  if s+1 < SLOTS & pipe[s+1].valid then
    expected := Sequential(pipe[s+1].decided_rows, pipe[s], silent);
  else
    expected := Sequential(macro, pipe[s], silent);
  end;
  assert rows = expected "pipeline rows differ from the sequential model";

  pipe[s].decided_rows := rows;
  undefine pipe[s].compare_rows;
  undefine pipe[s].lookup;
  undefine pipe[s].likely_dirty;
  undefine pipe[s].victim_valid;
  undefine pipe[s].victim_line;
  undefine pipe[s].victim_writeback;
  undefine pipe[s].cancel;
  undefine pipe[s].fill_dirty;
end;

procedure WriteRows(s: Slot);
var t: Tracker;
begin
  macro := pipe[s].decided_rows;
  for x: Slot do
    if pipe[x].valid & !isundefined(pipe[x].late_write) then
      pipe[x].late_write := true;
    end;
  end;
  if pipe[s].kind = K_FILL then
    t := pipe[s].tracker;
    undefine tracker[t];
    tracker[t].stage := T_FREE;
  end;
end;

-- Reset state

startstate
begin
  phase := 0;
  for w: Way do
    macro[w].valid := false;
    undefine macro[w].line;
    macro[w].age := 0;
    for c: Core do macro[w].sharers[c] := false; end;
    macro[w].dirty := false;
    modified[w] := false;
  end;
  for s: Slot do
    undefine pipe[s];
    pipe[s].valid := false;
  end;
  undefine queue;
  queue_count := 0;
  for t: Tracker do
    undefine tracker[t];
    tracker[t].stage := T_FREE;
  end;
  undefine ready_order;
  ready_count := 0;
  for e: Writeback do
    undefine writeback[e];
    writeback[e].stage := B_FREE;
  end;
  undefine inv_queue;
  inv_count := 0;
  undefine ack_queue;
  ack_count := 0;
  arrived := false;
  stepped := false;
end;

-- Clock

procedure PopAck();
begin
  for a: 0..ACK_QUEUE_DEPTH-1 do
    if a+1 < ack_count then ack_queue[a] := ack_queue[a+1]; end;
  end;
  ack_count := ack_count - 1;
  undefine ack_queue[ack_count];
end;

procedure PopInv();
begin
  for k: 0..INV_QUEUE_DEPTH-1 do
    if k+1 < inv_count then inv_queue[k] := inv_queue[k+1]; end;
  end;
  inv_count := inv_count - 1;
  undefine inv_queue[inv_count];
  for a: 0..ACK_QUEUE_DEPTH-1 do
    if a < ack_count & ack_queue[a].wait > 0 then
      ack_queue[a].wait := ack_queue[a].wait - 1;
    end;
  end;
end;

-- Ports that act in every cycle, the acknowledgement ahead of the invalidation
procedure Ports(inv_ready: boolean);
begin
  if ack_count > 0 & ack_queue[0].wait = 0 & !BeatThisCycle() then
    PopAck();
  end;
  if BeatThisCycle() then
    assert inv_count = 0 "read beat ahead of an older invalidation";
  end;
  if inv_ready then
    PopInv();
  end;
end;

-- First cycle of a slot: admission, compare
--   pick 0 leaves the slot empty or to another set, then one queue entry each, then the oldest ready fill
ruleset inv_ready: boolean; pick: 0..QUEUE_DEPTH+1 do
  rule "first cycle of a slot"
    phase = 0
    & (!inv_ready | inv_count > 0)
    & (pick = 0 | pick = QUEUE_DEPTH+1 | Eligible(pick-1))
    & (pick != QUEUE_DEPTH+1 | (ready_count > 0 & FillAdmissible(ready_order[0])))
  ==>
  begin
    Ports(inv_ready);
    Admit(pick);
    if pipe[1].valid then Compare(1); end;
    phase := 1;
  end;
end;

-- Second cycle of a slot: lookup, decision, row write
ruleset silent: boolean do
  rule "second cycle of a slot"
    phase = 1
    & (!silent | (pipe[2].valid & pipe[2].kind = K_STORE & pipe[2].outcome = O_HIT))
  ==>
  begin
    Ports(false);
    if pipe[0].valid then LookUp(0); end;
    if pipe[2].valid then Decide(2, silent); end;
    if pipe[3].valid then WriteRows(3); end;
    for s: Slot do
      if s < SLOTS-1 then
        pipe[SLOTS-1-s] := pipe[SLOTS-2-s];
      end;
    end;
    undefine pipe[0];
    pipe[0].valid := false;
    arrived := false;
    stepped := false;
    phase := 0;
  end;
end;

-- Requests and the memory side, at most one of each a slot

ruleset core: Core; store: boolean; line: Line do
  rule "request arrives"
    phase = 1 & !arrived & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].core := core;
    if store then queue[queue_count].kind := K_STORE; else queue[queue_count].kind := K_READ; end;
    queue[queue_count].line := line;
    queue[queue_count].issued := false;
    queue[queue_count].wait := W_NONE;
    queue_count := queue_count + 1;
    arrived := true;
  end;
end;

ruleset t: Tracker; changed: boolean do
  rule "fill data written"
    phase = 1 & !stepped
    & tracker[t].stage = T_MEMORY
    & (tracker[t].kind = K_STORE | !changed)
    -- The victim read of a way precedes the fill write into it
    & !exists e: Writeback do
         (writeback[e].stage = B_BOOKED | writeback[e].stage = B_READING) & writeback[e].way = tracker[t].way
       end
  ==>
  begin
    tracker[t].stage := T_READY;
    tracker[t].dirty := changed;
    ready_order[ready_count] := t;
    ready_count := ready_count + 1;
    stepped := true;
  end;
end;

ruleset e: Writeback do
  -- One writeback entry stands for buffer and table, so it frees at the write response
  rule "victim written back"
    phase = 1 & !stepped & writeback[e].stage = B_READING
  ==>
  begin
    undefine writeback[e];
    writeback[e].stage := B_FREE;
    stepped := true;
  end;
end;

-- Properties

liveness "the slice drains"
  queue_count = 0 & inv_count = 0 & ack_count = 0
  & (forall t: Tracker do tracker[t].stage = T_FREE end)
  & (forall e: Writeback do writeback[e].stage = B_FREE end)
  & (forall s: Slot do !pipe[s].valid end);
