-- Slice message model

const
  CORE_COUNT: 3;
  LINE_COUNT: 1;
  WAY_COUNT: 1;
  TRACKER_COUNT: 1;
  WRITEBACK_COUNT: 1;
  INV_QUEUE_DEPTH: 2;
  INV_SLOTS: 1;
  CHANNEL_DEPTH: 2;
  VALUE_MAX: 1;
  ARRAY_ERRORS: 1;

type
  Core: scalarset(CORE_COUNT);
  Line: 0..LINE_COUNT-1;
  Way: 0..WAY_COUNT-1;
  Tracker: 0..TRACKER_COUNT-1;
  Writeback: 0..WRITEBACK_COUNT-1;
  Value: 0..VALUE_MAX;
  CoreSet: array[Core] of boolean;

  RequestKind: enum {R_NONE, R_READ, R_STORE};
  RequestStage: enum {S_QUEUED, S_MISS, S_DECIDED};
  Request: record
    kind: RequestKind;
    line: Line;
    value: Value;
    stage: RequestStage;
  end;

  -- old[c] marks a copy that predates core c's store in flight
  Copy: record
    valid: boolean;
    value: Value;
    old: CoreSet;
  end;

  MessageKind: enum {M_RESPONSE, M_ACK, M_INV, M_INV_ALL};
  Message: record
    kind: MessageKind;
    line: Line;
    value: Value;
    old: CoreSet;
  end;
  Channel: record
    count: 0..CHANNEL_DEPTH;
    entry: array[0..CHANNEL_DEPTH-1] of Message;
  end;

  WayState: record
    valid: boolean;
    line: Line;
    value: Value;
    dirty: boolean;
    sharers: CoreSet;
  end;

  InvEntry: record
    all_lines: boolean;
    line: Line;
    cores: CoreSet;
  end;

  AckEntry: record
    core: Core;
    wait: 0..INV_QUEUE_DEPTH;
  end;

  TrackerState: record
    busy: boolean;
    kind: RequestKind;
    core: Core;
    line: Line;
    way: Way;
    value: Value;
    data_ready: boolean;
    data: Value;
  end;

  WritebackState: record
    busy: boolean;
    line: Line;
    value: Value;
  end;

var
  ready: boolean;
  request: array[Core] of Request;
  l1: array[Core] of array[Line] of Copy;
  channel: array[Core] of Channel;
  way: array[Way] of WayState;
  inv_queue: array[0..INV_QUEUE_DEPTH-1] of InvEntry;
  inv_count: 0..INV_QUEUE_DEPTH;
  ack_queue: array[0..CORE_COUNT-1] of AckEntry;
  ack_count: 0..CORE_COUNT;
  tracker: array[Tracker] of TrackerState;
  writeback: array[Writeback] of WritebackState;
  memory: array[Line] of Value;
  truth: array[Line] of Value;
  errors: 0..ARRAY_ERRORS;

-- Lookups

function Cached(l: Line): boolean;
begin
  return exists w: Way do way[w].valid & way[w].line = l end;
end;

function TrackerHoldsLine(l: Line): boolean;
begin
  return exists t: Tracker do tracker[t].busy & tracker[t].line = l end;
end;

function TrackerHoldsWay(w: Way): boolean;
begin
  return exists t: Tracker do tracker[t].busy & tracker[t].way = w end;
end;

function TrackerFree(): boolean;
begin
  return exists t: Tracker do !tracker[t].busy end;
end;

function WritebackHoldsLine(l: Line): boolean;
begin
  return exists e: Writeback do writeback[e].busy & writeback[e].line = l end;
end;

function WritebackFree(): boolean;
begin
  return exists e: Writeback do !writeback[e].busy end;
end;

function AnySharer(s: CoreSet): boolean;
begin
  return exists d: Core do s[d] end;
end;

function InvHits(m: Message; l: Line): boolean;
begin
  return m.kind = M_INV_ALL | (m.kind = M_INV & m.line = l);
end;

-- Invalidation of line l for core d still queued or in the crossbar
function InvPending(d: Core; l: Line): boolean;
begin
  return (exists i: 0..INV_QUEUE_DEPTH-1 do
            i < inv_count & inv_queue[i].cores[d] & (inv_queue[i].all_lines | inv_queue[i].line = l)
          end)
       | (exists j: 0..CHANNEL_DEPTH-1 do
            j < channel[d].count & InvHits(channel[d].entry[j], l)
          end);
end;

-- Invalidation of line l in core d's crossbar channel behind position p
function InvBehind(d: Core; l: Line; p: -1..CHANNEL_DEPTH-1): boolean;
begin
  return exists j: 0..CHANNEL_DEPTH-1 do
    j > p & j < channel[d].count & InvHits(channel[d].entry[j], l)
  end;
end;

function InvsInChannel(d: Core): 0..CHANNEL_DEPTH;
var n: 0..CHANNEL_DEPTH;
begin
  n := 0;
  for j: 0..CHANNEL_DEPTH-1 do
    if j < channel[d].count & (channel[d].entry[j].kind = M_INV | channel[d].entry[j].kind = M_INV_ALL) then
      n := n + 1;
    end;
  end;
  return n;
end;

function NoOldFor(c: Core): boolean;
begin
  return forall d: Core do
           (forall l: Line do !l1[d][l].valid | !l1[d][l].old[c] end)
         & (forall j: 0..CHANNEL_DEPTH-1 do
              j >= channel[d].count | channel[d].entry[j].kind != M_RESPONSE
              | !channel[d].entry[j].old[c]
            end)
         end;
end;

function StorePending(d: Core; l: Line): boolean;
begin
  return request[d].kind = R_STORE & request[d].line = l & request[d].stage != S_DECIDED;
end;

-- Another core still sees a value of l other than v with no invalidation behind it
function StaleElsewhere(c: Core; l: Line; v: Value): boolean;
begin
  return exists d: Core do
    d != c & !StorePending(d, l)
    & ((l1[d][l].valid & l1[d][l].value != v & !InvBehind(d, l, -1))
       | (exists j: 0..CHANNEL_DEPTH-1 do
            j < channel[d].count & channel[d].entry[j].kind = M_RESPONSE
            & channel[d].entry[j].line = l & channel[d].entry[j].value != v
            & !InvBehind(d, l, j)
          end))
  end;
end;

-- Crossbar and queues

procedure Send(d: Core; kind: MessageKind; l: Line; v: Value);
var n: 0..CHANNEL_DEPTH;
begin
  assert channel[d].count < CHANNEL_DEPTH "crossbar channel overflow";
  n := channel[d].count;
  undefine channel[d].entry[n];
  channel[d].entry[n].kind := kind;
  if kind != M_INV_ALL then
    channel[d].entry[n].line := l;
  end;
  if kind = M_RESPONSE then
    channel[d].entry[n].value := v;
    for e: Core do channel[d].entry[n].old[e] := false; end;
  end;
  channel[d].count := n + 1;
end;

procedure PopChannel(d: Core);
begin
  for j: 0..CHANNEL_DEPTH-2 do
    channel[d].entry[j] := channel[d].entry[j+1];
  end;
  undefine channel[d].entry[CHANNEL_DEPTH-1];
  channel[d].count := channel[d].count - 1;
end;

procedure QueueInv(all_lines: boolean; l: Line; cores: CoreSet);
begin
  assert inv_count < INV_QUEUE_DEPTH "invalidation queue overflow";
  undefine inv_queue[inv_count];
  inv_queue[inv_count].all_lines := all_lines;
  if !all_lines then
    inv_queue[inv_count].line := l;
  end;
  inv_queue[inv_count].cores := cores;
  inv_count := inv_count + 1;
end;

procedure QueueAck(c: Core);
begin
  assert ack_count < CORE_COUNT "acknowledgement queue overflow";
  ack_queue[ack_count].core := c;
  ack_queue[ack_count].wait := inv_count;
  ack_count := ack_count + 1;
end;

procedure DropCopy(d: Core; l: Line);
begin
  undefine l1[d][l];
  l1[d][l].valid := false;
end;

-- Mark every copy of l that another core holds with a value other than v
procedure MarkOld(c: Core; l: Line; v: Value);
begin
  for d: Core do
    if d != c then
      if l1[d][l].valid & l1[d][l].value != v & !InvBehind(d, l, -1) & !StorePending(d, l) then
        l1[d][l].old[c] := true;
      end;
      for j: 0..CHANNEL_DEPTH-1 do
        if j < channel[d].count then
          if channel[d].entry[j].kind = M_RESPONSE & channel[d].entry[j].line = l
             & channel[d].entry[j].value != v & !InvBehind(d, l, j) then
            channel[d].entry[j].old[c] := true;
          end;
        end;
      end;
    end;
  end;
end;

-- A copy with an invalidation behind it in the crossbar counts as gone
procedure ClearOld(d: Core; all_lines: boolean; l: Line);
begin
  for k: Line do
    if (all_lines | k = l) & l1[d][k].valid then
      for e: Core do l1[d][k].old[e] := false; end;
    end;
  end;
  for j: 0..CHANNEL_DEPTH-1 do
    if j < channel[d].count then
      if channel[d].entry[j].kind = M_RESPONSE & (all_lines | channel[d].entry[j].line = l) then
        for e: Core do channel[d].entry[j].old[e] := false; end;
      end;
    end;
  end;
end;

procedure FreeWay(w: Way);
begin
  undefine way[w];
  way[w].valid := false;
end;

-- Reset state

startstate
var everyone: CoreSet;
begin
  ready := false;
  for c: Core do
    undefine request[c];
    request[c].kind := R_NONE;
    undefine channel[c];
    channel[c].count := 0;
    for l: Line do
      l1[c][l].valid := true;
      l1[c][l].value := VALUE_MAX;
      for e: Core do l1[c][l].old[e] := false; end;
    end;
  end;
  for w: Way do FreeWay(w); end;
  undefine inv_queue;
  inv_count := 0;
  undefine ack_queue;
  ack_count := 0;
  for t: Tracker do
    undefine tracker[t];
    tracker[t].busy := false;
  end;
  for e: Writeback do
    undefine writeback[e];
    writeback[e].busy := false;
  end;
  for l: Line do
    memory[l] := 0;
    truth[l] := 0;
  end;
  errors := 0;

  -- Stale L1 contents are cleared by the inv_all that precedes req_ready
  for c: Core do everyone[c] := true; end;
  QueueInv(true, 0, everyone);
end;

-- Cores

ruleset c: Core; l: Line do
  rule "core reads"
    ready & request[c].kind = R_NONE & !l1[c][l].valid
  ==>
  begin
    request[c].kind := R_READ;
    request[c].line := l;
    request[c].stage := S_QUEUED;
  end;

  rule "core evicts"
    l1[c][l].valid
  ==>
  begin
    DropCopy(c, l);
  end;
end;

ruleset c: Core; l: Line; v: Value do
  rule "core stores"
    ready & request[c].kind = R_NONE
  ==>
  begin
    if l1[c][l].valid then
      l1[c][l].value := v;
    end;
    request[c].kind := R_STORE;
    request[c].line := l;
    request[c].value := v;
    request[c].stage := S_QUEUED;
  end;
end;

ruleset c: Core do
  rule "core receives"
    channel[c].count > 0
  ==>
  var m: Message;
  begin
    m := channel[c].entry[0];
    PopChannel(c);
    switch m.kind
    case M_RESPONSE:
      if request[c].kind != R_READ | request[c].stage != S_DECIDED | request[c].line != m.line then
        error "response that the core does not expect";
      end;
      l1[c][m.line].valid := true;
      l1[c][m.line].value := m.value;
      l1[c][m.line].old := m.old;
      undefine request[c];
      request[c].kind := R_NONE;
    case M_ACK:
      if request[c].kind != R_STORE | request[c].stage != S_DECIDED | request[c].line != m.line then
        error "acknowledgement that the core does not expect";
      end;
      undefine request[c];
      request[c].kind := R_NONE;
    case M_INV:
      if l1[c][m.line].valid then
        DropCopy(c, m.line);
      end;
    case M_INV_ALL:
      for k: Line do
        if l1[c][k].valid then
          DropCopy(c, k);
        end;
      end;
    end;
  end;
end;

-- Slice hits

ruleset c: Core; w: Way do
  rule "slice read hit"
    request[c].kind = R_READ & request[c].stage = S_QUEUED
    & way[w].valid & way[w].line = request[c].line
    & inv_count = 0
  ==>
  begin
    assert way[w].value = truth[way[w].line] "read response older than the line";
    assert !StaleElsewhere(c, way[w].line, way[w].value) "read response before an older copy is invalidated";
    way[w].sharers[c] := true;
    Send(c, M_RESPONSE, way[w].line, way[w].value);
    request[c].stage := S_DECIDED;
  end;

  rule "slice store hit"
    request[c].kind = R_STORE & request[c].stage = S_QUEUED
    & way[w].valid & way[w].line = request[c].line
    & (way[w].value = request[c].value | inv_count < INV_QUEUE_DEPTH)
  ==>
  var others: CoreSet;
  begin
    if way[w].value != request[c].value then
      for d: Core do others[d] := way[w].sharers[d] & d != c; end;
      if AnySharer(others) then
        QueueInv(false, way[w].line, others);
      end;
      way[w].value := request[c].value;
      way[w].dirty := true;
      for d: Core do way[w].sharers[d] := way[w].sharers[d] & d = c; end;
      truth[way[w].line] := request[c].value;
    end;
    MarkOld(c, way[w].line, request[c].value);
    QueueAck(c);
    request[c].stage := S_DECIDED;
  end;
end;

-- Slice misses

ruleset c: Core; w: Way do
  rule "slice miss"
    request[c].kind != R_NONE & request[c].stage = S_QUEUED
    & !Cached(request[c].line)
    & !TrackerHoldsLine(request[c].line)
    & !WritebackHoldsLine(request[c].line)
    & TrackerFree() & !TrackerHoldsWay(w)
    & (!way[w].valid | !way[w].dirty | WritebackFree())
    & (!way[w].valid | !AnySharer(way[w].sharers) | inv_count < INV_QUEUE_DEPTH)
  ==>
  var t: Tracker;
  var e: Writeback;
  begin
    -- Victim back-invalidation and writeback
    if way[w].valid then
      if AnySharer(way[w].sharers) then
        QueueInv(false, way[w].line, way[w].sharers);
      end;
      if way[w].dirty then
        e := 0;
        while writeback[e].busy do e := e + 1; end;
        writeback[e].busy := true;
        writeback[e].line := way[w].line;
        writeback[e].value := way[w].value;
      end;
    end;
    FreeWay(w);

    -- Tracker and AR
    t := 0;
    while tracker[t].busy do t := t + 1; end;
    tracker[t].busy := true;
    tracker[t].kind := request[c].kind;
    tracker[t].core := c;
    tracker[t].line := request[c].line;
    tracker[t].way := w;
    if request[c].kind = R_STORE then
      tracker[t].value := request[c].value;
    end;
    tracker[t].data_ready := false;
    request[c].stage := S_MISS;
  end;
end;

-- Memory

ruleset t: Tracker do
  rule "memory answers read"
    tracker[t].busy & !tracker[t].data_ready
  ==>
  begin
    tracker[t].data := memory[tracker[t].line];
    tracker[t].data_ready := true;
  end;
end;

ruleset e: Writeback do
  rule "memory takes writeback"
    writeback[e].busy
  ==>
  begin
    memory[writeback[e].line] := writeback[e].value;
    undefine writeback[e];
    writeback[e].busy := false;
  end;
end;

-- Fills

ruleset t: Tracker do
  rule "slice fills"
    tracker[t].busy & tracker[t].data_ready
    & (tracker[t].kind = R_STORE | inv_count = 0)
  ==>
  var w: Way;
  var c: Core;
  var l: Line;
  begin
    w := tracker[t].way;
    c := tracker[t].core;
    l := tracker[t].line;
    assert !way[w].valid "fill into a valid way";
    assert request[c].stage = S_MISS & request[c].line = l "fill without its request";
    assert tracker[t].data = truth[l] "fill data older than the line";
    way[w].valid := true;
    way[w].line := l;
    for d: Core do way[w].sharers[d] := false; end;
    if tracker[t].kind = R_READ then
      way[w].value := tracker[t].data;
      way[w].dirty := false;
      way[w].sharers[c] := true;
      assert !StaleElsewhere(c, l, tracker[t].data) "read response before an older copy is invalidated";
      Send(c, M_RESPONSE, l, tracker[t].data);
    else
      way[w].value := tracker[t].value;
      way[w].dirty := tracker[t].value != tracker[t].data;
      truth[l] := tracker[t].value;
      MarkOld(c, l, tracker[t].value);
      QueueAck(c);
    end;
    request[c].stage := S_DECIDED;
    undefine tracker[t];
    tracker[t].busy := false;
  end;
end;

-- Invalidation and acknowledgement ports

rule "invalidation crosses"
  inv_count > 0
  & forall d: Core do !inv_queue[0].cores[d] | InvsInChannel(d) < INV_SLOTS end
==>
begin
  for d: Core do
    if inv_queue[0].cores[d] then
      if inv_queue[0].all_lines then
        Send(d, M_INV_ALL, 0, 0);
      else
        Send(d, M_INV, inv_queue[0].line, 0);
      end;
      ClearOld(d, inv_queue[0].all_lines, inv_queue[0].line);
    end;
  end;
  for i: 0..INV_QUEUE_DEPTH-2 do inv_queue[i] := inv_queue[i+1]; end;
  undefine inv_queue[INV_QUEUE_DEPTH-1];
  inv_count := inv_count - 1;
  for a: 0..CORE_COUNT-1 do
    if a < ack_count & ack_queue[a].wait > 0 then
      ack_queue[a].wait := ack_queue[a].wait - 1;
    end;
  end;
  ready := true;
end;

rule "acknowledgement crosses"
  ack_count > 0 & ack_queue[0].wait = 0
==>
var c: Core;
begin
  c := ack_queue[0].core;
  assert NoOldFor(c) "acknowledgement before an older copy is invalidated";
  Send(c, M_ACK, request[c].line, 0);
  for a: 0..CORE_COUNT-2 do ack_queue[a] := ack_queue[a+1]; end;
  undefine ack_queue[CORE_COUNT-1];
  ack_count := ack_count - 1;
end;

-- Array errors

ruleset w: Way; everyone: boolean do
  rule "tag word uncorrectable"
    errors < ARRAY_ERRORS & way[w].valid & inv_count < INV_QUEUE_DEPTH
  ==>
  var cores: CoreSet;
  begin
    -- The line is lost, so memory holds its value from now on
    for d: Core do cores[d] := everyone | way[w].sharers[d]; end;
    if AnySharer(cores) then
      QueueInv(true, 0, cores);
    end;
    truth[way[w].line] := memory[way[w].line];
    FreeWay(w);
    errors := errors + 1;
  end;
end;

ruleset w: Way do
  rule "sharer word uncorrectable"
    errors < ARRAY_ERRORS & way[w].valid
  ==>
  begin
    for d: Core do way[w].sharers[d] := true; end;
    way[w].dirty := true;
    errors := errors + 1;
  end;
end;

-- Properties

invariant "slice or memory holds the line"
  forall l: Line do
    (exists w: Way do way[w].valid & way[w].line = l & way[w].value = truth[l] end)
    | (!Cached(l)
       & ((exists e: Writeback do writeback[e].busy & writeback[e].line = l & writeback[e].value = truth[l] end)
          | (!WritebackHoldsLine(l) & memory[l] = truth[l])))
  end;

invariant "every L1 copy is tracked"
  forall d: Core do forall l: Line do
    !l1[d][l].valid | InvPending(d, l)
    | exists w: Way do way[w].valid & way[w].line = l & way[w].sharers[d] end
  end end;

invariant "every L1 copy holds the current value"
  forall d: Core do forall l: Line do
    !l1[d][l].valid | InvPending(d, l) | l1[d][l].value = truth[l] | StorePending(d, l)
  end end;

ruleset c: Core do
  liveness "every request is answered" request[c].kind = R_NONE;
end;
