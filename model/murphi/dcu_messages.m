-- Clarkston-DCU message model of the memory fabric, the unit and the clusters

const
  CLUSTER_COUNT: 2;
  LINE_COUNT: 2;
  TRACKER_ENTRIES: 2;
  SNOOP_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RESULT_DEPTH: 2;
  BUFFER_DEPTH: 2;
  -- Stands in for the 255 limit of the 8-bit outstanding count
  OUTSTANDING_LIMIT: 2;

  -- Environment budgets. Every run starts with one of two request
  -- budgets: three fills with one write, or two fills with three writes.
  WRITE_BUDGET: 3;
  FILL_BUDGET: 3;
  FENCE_BUDGET: 1;
  WINDOW_WRITE_BUDGET: 2;

  -- Protocol fixes. run.sh turns each one off in a copy of this file and
  -- expects the checker to fail, so that every fix is seen to matter.
  FENCE_WAITS_FOR_POISON: true;
  FENCE_DRAINS_OUTPUT_BUFFER: true;
  FILL_WRITES_TRACKER_AT_HANDSHAKE: true;
  DRIVER_FLUSHES_BEFORE_DISABLE: true;
  FILL_WAITS_FOR_OLDER_SNOOPS: true;

  -- Cluster faults, so that the deadlock and order checks are seen to fail
  CLUSTERS_ACKNOWLEDGE: true;
  ACKS_MATCH_INVALIDATIONS: true;

type
  Cluster: scalarset(CLUSTER_COUNT);
  Line: scalarset(LINE_COUNT);
  Mask: array [Cluster] of boolean;

  -- Fetched: fill accepted, data read from memory and on its way.
  -- Held: data in the descriptor cache.
  CopyState: enum { Invalid, Fetched, Held };
  Copy: record
    state: CopyState;
    stale: boolean;
    doomed: boolean;
  end;

  InvKind: enum { SnoopInv, BackInv, PoisonInv };
  Invalidation: record
    kind: InvKind;
    line: Line;
    mask: Mask;
    fence_owed: boolean;
  end;

  -- arrived stands for the 64-cycle age, since fill data reaches the
  -- cluster inside the fill window
  TrackerEntry: record
    line: Line;
    cluster: Cluster;
    done: boolean;
    arrived: boolean;
    poisoned: boolean;
    fence_owed: boolean;
  end;

  Inbox: record
    count: 0..OUTSTANDING_LIMIT;
    lines: array [0..OUTSTANDING_LIMIT-1] of Line;
  end;

  Phase: enum { Idle, WindowWrite, Drain, PoisonWait, AckWait };

var
  -- Fabric and driver
  writes_left: 0..WRITE_BUDGET;
  fills_left: 0..FILL_BUDGET;
  fences_left: 0..FENCE_BUDGET;
  window_writes_left: 0..WINDOW_WRITE_BUDGET;
  in_use: array [Line] of boolean;

  -- Clusters
  copies: array [Cluster] of array [Line] of Copy;
  inbox: array [Cluster] of Inbox;

  -- Snoop input and windows
  snoop_fifo: array [0..SNOOP_DEPTH-1] of Line;
  snoop_count: 0..SNOOP_DEPTH;
  window_enable: array [Line] of boolean;

  -- Bank of one set of one way
  queue: array [0..QUEUE_DEPTH-1] of Line;
  queue_count: 0..QUEUE_DEPTH;
  queue_ahead: array [0..QUEUE_DEPTH-1] of boolean;
  dir_tag: Line;
  dir_sharers: Mask;
  results: array [0..RESULT_DEPTH-1] of Invalidation;
  result_count: 0..RESULT_DEPTH;

  -- Fill tracker, head at index 0
  skid_valid: boolean;
  skid_line: Line;
  skid_cluster: Cluster;
  tracker: array [0..TRACKER_ENTRIES-1] of TrackerEntry;
  tracker_count: 0..TRACKER_ENTRIES;

  -- Output stage and acknowledge counts
  buffer: array [0..BUFFER_DEPTH-1] of Invalidation;
  buffer_count: 0..BUFFER_DEPTH;
  out_valid: boolean;
  out_reg: Invalidation;
  outstanding: array [Cluster] of 0..OUTSTANDING_LIMIT;

  -- Command channel and fence
  phase: Phase;
  pending_line: Line;
  pending_enable: boolean;
  pending_older: 0..SNOOP_DEPTH;
  owed: array [Cluster] of 0..OUTSTANDING_LIMIT;

-- Functions

function intake_open(): boolean;
begin
  return phase != Drain;
end;

function fill_ready(): boolean;
begin
  return fills_left > 0 & intake_open() & !skid_valid & tracker_count < TRACKER_ENTRIES;
end;

function dir_hit(l: Line): boolean;
begin
  return !isundefined(dir_tag) & dir_tag = l;
end;

function holds_data(c: Cluster; l: Line): boolean;
begin
  return copies[c][l].state = Fetched | copies[c][l].state = Held;
end;

function held(m: Mask): boolean;
begin
  return exists c: Cluster do m[c] & outstanding[c] = OUTSTANDING_LIMIT end;
end;

function first_waiting(): 0..TRACKER_ENTRIES;
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < tracker_count then
      if !tracker[i].done then
        return i;
      end;
    end;
  end;
  return TRACKER_ENTRIES;
end;

function awaiting_data(l: Line; c: Cluster): 0..TRACKER_ENTRIES;
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < tracker_count then
      if tracker[i].line = l & tracker[i].cluster = c & !tracker[i].arrived then
        return i;
      end;
    end;
  end;
  return TRACKER_ENTRIES;
end;

function in_register(c: Cluster): 0..1;
begin
  if out_valid then
    if out_reg.mask[c] then
      return 1;
    end;
  end;
  return 0;
end;

-- A cluster that holds a line is covered when the directory lists it, a
-- fill of its own is in flight, or an invalidation is on its way to it.
function covered(c: Cluster; l: Line): boolean;
begin
  if dir_hit(l) & dir_sharers[c] then
    return true;
  end;
  if skid_valid & skid_line = l & skid_cluster = c then
    return true;
  end;
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < tracker_count then
      if tracker[i].line = l & tracker[i].cluster = c then
        return true;
      end;
    end;
  end;
  for i := 0 to RESULT_DEPTH - 1 do
    if i < result_count then
      if results[i].line = l & results[i].mask[c] then
        return true;
      end;
    end;
  end;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].line = l & buffer[i].mask[c] then
        return true;
      end;
    end;
  end;
  if out_valid then
    if out_reg.line = l & out_reg.mask[c] then
      return true;
    end;
  end;
  for i := 0 to OUTSTANDING_LIMIT - 1 do
    if i < inbox[c].count then
      if inbox[c].lines[i] = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function pipeline_drained(): boolean;
begin
  return snoop_count = 0
       & queue_count = 0
       & !skid_valid
       & first_waiting() = TRACKER_ENTRIES
       & result_count = 0
       & (buffer_count = 0 | !FENCE_DRAINS_OUTPUT_BUFFER);
end;

function fence_poison_sent(): boolean;
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < tracker_count then
      if tracker[i].fence_owed then
        return false;
      end;
    end;
  end;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].fence_owed then
        return false;
      end;
    end;
  end;
  return true;
end;

function unit_idle(): boolean;
begin
  return phase = Idle
       & snoop_count = 0
       & queue_count = 0
       & !skid_valid
       & tracker_count = 0
       & result_count = 0
       & buffer_count = 0
       & !out_valid
       & forall c: Cluster do inbox[c].count = 0 end;
end;

procedure clear_copy(var copy: Copy);
begin
  copy.state := Invalid;
  undefine copy.stale;
  undefine copy.doomed;
end;

-- A fill reaching the bank must not start before the snoops of its set
-- queued there now. They were compared with the tracker before the fill
-- could be seen, so a lookup of theirs after the fill's would clear its
-- sharer bit unseen. The bank here has one set.
procedure fill_reaches_bank();
begin
  if FILL_WAITS_FOR_OLDER_SNOOPS then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < queue_count then
        queue_ahead[i] := true;
      end;
    end;
  end;
end;

procedure add_entry(l: Line; c: Cluster);
var first: boolean;
begin
  assert tracker_count < TRACKER_ENTRIES "fill accepted with no free tracker entry";
  first := first_waiting() = TRACKER_ENTRIES;
  tracker[tracker_count].line := l;
  tracker[tracker_count].cluster := c;
  tracker[tracker_count].done := false;
  tracker[tracker_count].arrived := false;
  tracker[tracker_count].poisoned := false;
  tracker[tracker_count].fence_owed := false;
  tracker_count := tracker_count + 1;
  if first then
    fill_reaches_bank();
  end;
end;

procedure retire_head();
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i + 1 < tracker_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

procedure poison_line(l: Line);
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < tracker_count then
      if tracker[i].line = l then
        tracker[i].poisoned := true;
      end;
    end;
  end;
end;

procedure push_result(kind: InvKind; l: Line; m: Mask);
begin
  assert result_count < RESULT_DEPTH "result FIFO overflow";
  assert exists c: Cluster do m[c] end "invalidation with an empty mask";
  results[result_count].kind := kind;
  results[result_count].line := l;
  results[result_count].mask := m;
  results[result_count].fence_owed := false;
  result_count := result_count + 1;
end;

procedure push_buffer(inv: Invalidation);
begin
  assert buffer_count < BUFFER_DEPTH "output buffer overflow";
  buffer[buffer_count] := inv;
  buffer_count := buffer_count + 1;
end;

procedure start_window_write(l: Line; enable: boolean);
begin
  window_writes_left := window_writes_left - 1;
  phase := WindowWrite;
  pending_line := l;
  pending_enable := enable;
  pending_older := snoop_count;
end;

procedure take_owed();
begin
  for c: Cluster do
    owed[c] := outstanding[c];
  end;
  phase := AckWait;
end;

-- Start after reset and window set-up, with every window enabled and nothing
-- cached

ruleset three_fills: boolean do
startstate "configured"
begin
  if three_fills then
    writes_left := 1;
    fills_left := 3;
  else
    writes_left := 3;
    fills_left := 2;
  end;
  fences_left := FENCE_BUDGET;
  window_writes_left := WINDOW_WRITE_BUDGET;
  for l: Line do
    in_use[l] := true;
    window_enable[l] := true;
  end;
  for c: Cluster do
    for l: Line do
      clear_copy(copies[c][l]);
    end;
    inbox[c].count := 0;
    undefine inbox[c].lines;
    outstanding[c] := 0;
    undefine owed[c];
  end;
  undefine snoop_fifo;
  snoop_count := 0;
  undefine queue;
  undefine queue_ahead;
  queue_count := 0;
  undefine dir_tag;
  for c: Cluster do
    dir_sharers[c] := false;
  end;
  undefine results;
  result_count := 0;
  skid_valid := false;
  undefine skid_line;
  undefine skid_cluster;
  undefine tracker;
  tracker_count := 0;
  undefine buffer;
  buffer_count := 0;
  out_valid := false;
  undefine out_reg;
  phase := Idle;
  undefine pending_line;
  undefine pending_enable;
  undefine pending_older;
end;
end;

-- Memory fabric

-- A write is visible to fill reads no later than the handshake of its snoop
ruleset l: Line do
  rule "fabric writes line"
    writes_left > 0 & intake_open() & snoop_count < SNOOP_DEPTH
  ==>
  begin
    writes_left := writes_left - 1;
    for c: Cluster do
      if holds_data(c, l) then
        copies[c][l].stale := true;
      end;
    end;
    snoop_fifo[snoop_count] := l;
    snoop_count := snoop_count + 1;
  end;
end;

-- Clusters

ruleset c: Cluster; l: Line do
  -- Reading the data as the fill is accepted gives the widest window for
  -- a write to make it stale, so we take that moment.
  rule "cluster requests fill"
    copies[c][l].state = Invalid & in_use[l] & fill_ready()
  ==>
  begin
    fills_left := fills_left - 1;
    copies[c][l].state := Fetched;
    copies[c][l].stale := false;
    copies[c][l].doomed := false;
    if FILL_WRITES_TRACKER_AT_HANDSHAKE then
      add_entry(l, c);
    else
      skid_valid := true;
      skid_line := l;
      skid_cluster := c;
    end;
  end;

  rule "fill data reaches cluster"
    copies[c][l].state = Fetched & awaiting_data(l, c) < TRACKER_ENTRIES
  ==>
  begin
    tracker[awaiting_data(l, c)].arrived := true;
    copies[c][l].state := Held;
  end;

  rule "cluster evicts line"
    copies[c][l].state = Held
  ==>
  begin
    clear_copy(copies[c][l]);
  end;
end;

-- A cluster drops a held copy, leaves a fill in progress alone, and
-- acknowledges every invalidation in the order received
ruleset c: Cluster do
  rule "cluster takes invalidation"
    CLUSTERS_ACKNOWLEDGE & inbox[c].count > 0
  ==>
  var l: Line;
  begin
    l := inbox[c].lines[0];
    if copies[c][l].state = Held then
      clear_copy(copies[c][l]);
    end;
    if ACKS_MATCH_INVALIDATIONS then
      for i := 0 to OUTSTANDING_LIMIT - 1 do
        if i + 1 < inbox[c].count then
          inbox[c].lines[i] := inbox[c].lines[i + 1];
        end;
      end;
      inbox[c].count := inbox[c].count - 1;
      undefine inbox[c].lines[inbox[c].count];
    end;

    assert outstanding[c] > 0 "acknowledge with nothing outstanding";
    outstanding[c] := outstanding[c] - 1;
    if phase = AckWait then
      if owed[c] > 0 then
        owed[c] := owed[c] - 1;
      end;
    end;
  end;
end;

-- Driver and command channel

ruleset l: Line do
  rule "driver disables window"
    phase = Idle & window_writes_left > 0 & window_enable[l]
    & (!DRIVER_FLUSHES_BEFORE_DISABLE
       | forall c: Cluster do copies[c][l].state = Invalid end)
  ==>
  begin
    in_use[l] := false;
    start_window_write(l, false);
  end;

  rule "driver enables window"
    phase = Idle & window_writes_left > 0 & !window_enable[l]
  ==>
  begin
    start_window_write(l, true);
  end;
end;

-- Every snoop accepted before the packet has left the input FIFO
rule "window register written"
  phase = WindowWrite & pending_older = 0
==>
begin
  window_enable[pending_line] := pending_enable;
  if pending_enable then
    in_use[pending_line] := true;
  end;
  phase := Idle;
  undefine pending_line;
  undefine pending_enable;
  undefine pending_older;
end;

-- Copies already stale when the fence is accepted must be gone by its response
rule "fence accepted"
  phase = Idle & fences_left > 0
==>
begin
  fences_left := fences_left - 1;
  for c: Cluster do
    for l: Line do
      if holds_data(c, l) then
        copies[c][l].doomed := copies[c][l].stale;
      end;
    end;
  end;
  phase := Drain;
end;

-- Phases A and B
rule "fence pipeline drained"
  phase = Drain & pipeline_drained()
==>
begin
  if FENCE_WAITS_FOR_POISON then
    for i := 0 to TRACKER_ENTRIES - 1 do
      if i < tracker_count then
        tracker[i].fence_owed := tracker[i].poisoned;
      end;
    end;
    phase := PoisonWait;
  else
    take_owed();
  end;
end;

-- Phases C and D
rule "fence poison invalidations sent"
  phase = PoisonWait & fence_poison_sent()
==>
begin
  take_owed();
end;

-- Phase E and the response
rule "fence completes"
  phase = AckWait & forall c: Cluster do owed[c] = 0 end
==>
begin
  for c: Cluster do
    for l: Line do
      if holds_data(c, l) then
        assert !copies[c][l].doomed "fence completed while a cluster holds data older than a write accepted before it";
      end;
    end;
  end;
  for c: Cluster do
    undefine owed[c];
  end;
  phase := Idle;
end;

-- Snoop input and window match

rule "snoop leaves input FIFO"
  snoop_count > 0
  & !(phase = WindowWrite & pending_older = 0)
  & (!window_enable[snoop_fifo[0]] | queue_count < QUEUE_DEPTH)
==>
var l: Line;
begin
  l := snoop_fifo[0];
  if window_enable[l] then
    poison_line(l);
    queue[queue_count] := l;
    queue_ahead[queue_count] := false;
    queue_count := queue_count + 1;
  end;
  for i := 0 to SNOOP_DEPTH - 1 do
    if i + 1 < snoop_count then
      snoop_fifo[i] := snoop_fifo[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoop_fifo[snoop_count];
  if phase = WindowWrite then
    if pending_older > 0 then
      pending_older := pending_older - 1;
    end;
  end;
end;

-- Fill tracker

rule "fill input register writes tracker"
  skid_valid & tracker_count < TRACKER_ENTRIES
==>
begin
  add_entry(skid_line, skid_cluster);
  skid_valid := false;
  undefine skid_line;
  undefine skid_cluster;
end;

rule "tracker retires fill"
  tracker_count > 0 & tracker[0].done & tracker[0].arrived & !tracker[0].poisoned
==>
begin
  retire_head();
end;

-- Directory lookups, each one atomic here

rule "bank looks up snoop"
  queue_count > 0 & result_count < RESULT_DEPTH
==>
var l: Line;
begin
  l := queue[0];
  if dir_hit(l) then
    push_result(SnoopInv, l, dir_sharers);
    for c: Cluster do
      dir_sharers[c] := false;
    end;
    undefine dir_tag;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
      queue_ahead[i] := queue_ahead[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  undefine queue_ahead[queue_count];
end;

rule "bank looks up fill"
  first_waiting() < TRACKER_ENTRIES & result_count < RESULT_DEPTH
  & forall i: 0..QUEUE_DEPTH-1 do i >= queue_count | !queue_ahead[i] end
==>
var i: 0..TRACKER_ENTRIES;
    l: Line;
    c: Cluster;
begin
  i := first_waiting();
  l := tracker[i].line;
  c := tracker[i].cluster;
  if dir_hit(l) then
    dir_sharers[c] := true;
  else
    if !isundefined(dir_tag) then
      push_result(BackInv, dir_tag, dir_sharers);
    end;
    dir_tag := l;
    for k: Cluster do
      dir_sharers[k] := false;
    end;
    dir_sharers[c] := true;
  end;
  tracker[i].done := true;
  if first_waiting() < TRACKER_ENTRIES then
    fill_reaches_bank();
  end;
end;

-- Output stage

rule "output grants bank result"
  result_count > 0 & buffer_count < BUFFER_DEPTH
==>
var inv: Invalidation;
begin
  inv := results[0];
  if inv.kind = BackInv then
    poison_line(inv.line);
  end;
  undefine inv.kind;
  push_buffer(inv);
  for i := 0 to RESULT_DEPTH - 1 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;

rule "output grants poison invalidation"
  tracker_count > 0 & tracker[0].done & tracker[0].arrived & tracker[0].poisoned
  & buffer_count < BUFFER_DEPTH
==>
var inv: Invalidation;
begin
  undefine inv.kind;
  inv.line := tracker[0].line;
  for c: Cluster do
    inv.mask[c] := false;
  end;
  inv.mask[tracker[0].cluster] := true;
  inv.fence_owed := tracker[0].fence_owed;
  push_buffer(inv);
  retire_head();
end;

-- The count rises as the invalidation enters the output register
rule "output register loads"
  buffer_count > 0 & !out_valid & !held(buffer[0].mask)
==>
begin
  out_reg := buffer[0];
  out_reg.fence_owed := false;
  out_valid := true;
  for c: Cluster do
    if out_reg.mask[c] then
      outstanding[c] := outstanding[c] + 1;
    end;
  end;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
end;

rule "invalidation handshake"
  out_valid
==>
begin
  for c: Cluster do
    if out_reg.mask[c] then
      assert inbox[c].count < OUTSTANDING_LIMIT "cluster receives more invalidations than the count allows";
      inbox[c].lines[inbox[c].count] := out_reg.line;
      inbox[c].count := inbox[c].count + 1;
    end;
  end;
  out_valid := false;
  undefine out_reg;
end;

-- Keeps the drained end state from reading as a deadlock
rule "unit idle"
  unit_idle()
==>
begin
end;

-- Properties

invariant "ownership: every held line is covered"
  forall c: Cluster do forall l: Line do
    copies[c][l].state = Held -> covered(c, l)
  end end;

invariant "order: outstanding count matches invalidations not yet acknowledged"
  forall c: Cluster do
    outstanding[c] = inbox[c].count + in_register(c)
  end;

-- Each of these must be reached, or the run fails

cover "a fill evicts a line that a cluster holds"
  exists i: 0..RESULT_DEPTH-1 do
    i < result_count & results[i].kind = BackInv end;

cover "an invalidation reaches a cluster whose fill is in flight"
  exists c: Cluster do
    inbox[c].count > 0 & copies[c][inbox[c].lines[0]].state = Fetched end;

cover "the output register holds back an invalidation at the count limit"
  buffer_count > 0 & !out_valid & held(buffer[0].mask);

cover "a fence waits for a poison invalidation"
  phase = PoisonWait & !fence_poison_sent();

cover "a fence waits for acknowledges"
  phase = AckWait & exists c: Cluster do owed[c] > 0 end;

cover "a fence completes"
  phase = Idle & fences_left = 0;

cover "a window is disabled"
  exists l: Line do !window_enable[l] end;

cover "a window write waits for older snoops"
  phase = WindowWrite & pending_older > 0;
