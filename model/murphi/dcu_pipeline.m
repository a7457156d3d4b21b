-- Clarkston-DCU bank pipeline model, one rule firing per core_clk cycle

const
  CLUSTER_COUNT: 2;
  -- Lines 0 to LINE_COUNT-2 map to set 0 and the last line to set 1
  LINE_COUNT: 4;
  SET_COUNT: 2;
  -- Tag macro w holds the tags of way w, the sharer macro holds both ways
  WAY_COUNT: 2;
  TRACKER_ENTRIES: 2;
  SNOOP_DEPTH: 2;
  QUEUE_DEPTH: 2;
  RESULT_DEPTH: 2;
  BUFFER_DEPTH: 2;
  -- Stands in for the 255 limit of the 8-bit outstanding count
  OUTSTANDING_LIMIT: 1;
  ACK_PATTERNS: 4;

  -- Environment budgets. Every run starts with one of two request
  -- budgets: one fill with up to three snoops, or two fills with one.
  SNOOP_BUDGET: 3;
  FILL_BUDGET: 2;
  FENCE_BUDGET: 1;

  -- Protocol fixes. run.sh turns each one off in a copy of this file and
  -- expects the checker to fail, so that every fix is seen to matter.
  FENCE_WAITS_FOR_POISON: true;
  FENCE_DRAINS_OUTPUT_BUFFER: true;
  FILL_WRITES_TRACKER_AT_HANDSHAKE: true;
  COUNT_AT_REGISTER_LOAD: true;
  FILL_WAITS_FOR_OLDER_SNOOPS: true;
  SNAPSHOT_TAKES_GRANTED_POISON: true;
  SET_HAZARD_CHECK: true;

  -- Cluster faults, so that the deadlock and order checks are seen to fail
  CLUSTERS_ACKNOWLEDGE: true;
  ACKS_MATCH_INVALIDATIONS: true;

type
  ClusterId: 0..CLUSTER_COUNT-1;
  LineId: 0..LINE_COUNT-1;
  SetId: 0..SET_COUNT-1;
  WayId: 0..WAY_COUNT-1;
  Mask: array [ClusterId] of boolean;
  SharerRow: array [WayId] of Mask;
  TagRow: array [WayId] of LineId;

  -- Filling: accepted, data read from memory, not yet in the cache
  CopyState: enum { Invalid, Filling, Held };
  Copy: record
    state: CopyState;
    stale: boolean;
    doomed: boolean;
  end;

  InvKind: enum { SnoopInv, BackInv, PoisonInv };
  Invalidation: record
    kind: InvKind;
    line: LineId;
    mask: Mask;
    fence_owed: boolean;
  end;

  -- Queued: in the fill-lookup queue. Waiting: in the bank's holding register.
  LookupState: enum { Queued, Waiting, Started, Done };
  -- The 64-cycle fill window is far longer than a lookup, so we let it
  -- end in any cycle after the entry's lookup is done, oldest entry first.
  -- The fill data arrives in that cycle, the latest that the window allows.
  -- Ending it before the lookup is done would only hand the data over
  -- sooner, and the entry still could not retire.
  Entry: record
    line: LineId;
    cluster: ClusterId;
    expired: boolean;
    lookup: LookupState;
    poisoned: boolean;
    fence_owed: boolean;
  end;

  -- Lookup in cycle 3, its read data is still in the macros
  EntryArray: array [0..TRACKER_ENTRIES-1] of Entry;

  ReadLookup: record
    valid: boolean;
    is_fill: boolean;
    line: LineId;
    cluster: ClusterId;
  end;

  -- Lookup in cycles 4 and 5, with its new rows and result known
  Outcome: record
    valid: boolean;
    is_fill: boolean;
    set: SetId;
    write_sharers: boolean;
    sharers: SharerRow;
    write_tag: boolean;
    tag_way: WayId;
    tag: LineId;
    has_result: boolean;
    result: Invalidation;
  end;

  TagBuffer: record
    valid: boolean;
    set: SetId;
    tag: LineId;
  end;

  SharerBuffer: record
    valid: boolean;
    set: SetId;
    row: SharerRow;
  end;

  -- Starting is the cycle after the handshake, in which intake is still open
  Phase: enum { Idle, Starting, Drain, PoisonWait, AckWait };

  State: record
    -- Environment
    snoops_left: 0..SNOOP_BUDGET;
    fills_left: 0..FILL_BUDGET;
    fences_left: 0..FENCE_BUDGET;
    copies: array [ClusterId] of array [LineId] of Copy;
    pending_acks: array [ClusterId] of 0..OUTSTANDING_LIMIT+1;

    -- Snoop input FIFO, match register and bank queue
    fifo: array [0..SNOOP_DEPTH-1] of LineId;
    fifo_count: 0..SNOOP_DEPTH;
    match_valid: boolean;
    match_line: LineId;
    queue: array [0..QUEUE_DEPTH-1] of LineId;
    queue_count: 0..QUEUE_DEPTH;
    queue_ahead: array [0..QUEUE_DEPTH-1] of boolean;

    -- Bank pipeline and macros
    s3: ReadLookup;
    s4: Outcome;
    s5: Outcome;
    tag_ram: array [SetId] of TagRow;
    sharer_ram: array [SetId] of SharerRow;
    tag_wb: array [WayId] of TagBuffer;
    sharer_wb: SharerBuffer;
    victim: WayId;
    results: array [0..RESULT_DEPTH-1] of Invalidation;
    result_count: 0..RESULT_DEPTH;

    -- Fill tracker, head at index 0
    entries: EntryArray;
    entry_count: 0..TRACKER_ENTRIES;

    -- Output stage and acknowledge counts
    buffer: array [0..BUFFER_DEPTH-1] of Invalidation;
    buffer_count: 0..BUFFER_DEPTH;
    out_valid: boolean;
    out_reg: Invalidation;
    outstanding: array [ClusterId] of 0..OUTSTANDING_LIMIT+1;
    ack_reg: Mask;

    -- Fence
    phase: Phase;
    owed: array [ClusterId] of 0..OUTSTANDING_LIMIT+1;

    -- Request inputs of the current cycle
    inputs_taken: boolean;
    snoop_in: 0..LINE_COUNT;
    fill_in: 0..LINE_COUNT;
    fill_cluster: ClusterId;
    fence_in: boolean;
    expire_in: boolean;
  end;

var
  s: State;

-- Address fields

function set_of(l: LineId): SetId;
begin
  if l = LINE_COUNT - 1 then
    return 1;
  end;
  return 0;
end;

function ack_bit(bits: 0..ACK_PATTERNS-1; c: ClusterId): boolean;
begin
  return ((bits >> c) & 1) = 1;
end;

function mask_empty(m: Mask): boolean;
begin
  return forall c: ClusterId do !m[c] end;
end;

-- Decisions, all taken from the state at the start of the cycle

function intake_open(): boolean;
begin
  return s.phase != Drain;
end;

function snoop_ready(): boolean;
begin
  return intake_open() & s.fifo_count <= SNOOP_DEPTH - 1;
end;

function fill_ready(): boolean;
begin
  return intake_open() & s.entry_count < TRACKER_ENTRIES;
end;

function lookups_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if s.s3.valid then n := n + 1; end;
  if s.s4.valid then n := n + 1; end;
  if s.s5.valid then n := n + 1; end;
  return n;
end;

-- The lookup in cycle 5 brings a row for a macro whose buffer is full, so
-- the buffered row is written now and the bank starts no read.
function forced_write(): boolean;
begin
  if !s.s5.valid then
    return false;
  end;
  if s.s5.write_sharers & s.sharer_wb.valid then
    return true;
  end;
  if s.s5.write_tag then
    if s.tag_wb[s.s5.tag_way].valid then
      return true;
    end;
  end;
  return false;
end;

function set_hazard(set: SetId): boolean;
begin
  if !SET_HAZARD_CHECK then
    return false;
  end;
  if s.sharer_wb.valid & s.sharer_wb.set = set then
    return true;
  end;
  for w: WayId do
    if s.tag_wb[w].valid & s.tag_wb[w].set = set then
      return true;
    end;
  end;
  if s.s3.valid & set_of(s.s3.line) = set then
    return true;
  end;
  if s.s4.valid & s.s4.set = set then
    return true;
  end;
  if s.s5.valid & s.s5.set = set then
    return true;
  end;
  return false;
end;

function read_allowed(set: SetId): boolean;
begin
  return !forced_write()
       & !set_hazard(set)
       & RESULT_DEPTH - s.result_count > lookups_in_flight();
end;

function fill_in_state(state: LookupState): 0..TRACKER_ENTRIES;
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < s.entry_count then
      if s.entries[i].lookup = state then
        return i;
      end;
    end;
  end;
  return TRACKER_ENTRIES;
end;

function waiting_fill(): 0..TRACKER_ENTRIES;
begin
  return fill_in_state(Waiting);
end;

-- Without the fix the fill is written into the tracker only as its lookup
-- starts, so snoops cannot see it while it waits for the bank.
function entry_visible(e: Entry): boolean;
begin
  return FILL_WRITES_TRACKER_AT_HANDSHAKE | e.lookup = Started | e.lookup = Done;
end;

function snoop_eligible(): boolean;
begin
  return s.queue_count > 0 & read_allowed(set_of(s.queue[0]));
end;

-- A fill must not start before the snoops of its set that were queued
-- when it reached the bank. They were compared with the tracker before the
-- fill could be seen, so a lookup of theirs after the fill's would clear
-- its sharer bit unseen.
function fill_eligible(): boolean;
var i: 0..TRACKER_ENTRIES;
begin
  i := waiting_fill();
  if i = TRACKER_ENTRIES then
    return false;
  end;
  for k := 0 to QUEUE_DEPTH - 1 do
    if k < s.queue_count then
      if s.queue_ahead[k] then
        return false;
      end;
    end;
  end;
  return read_allowed(set_of(s.entries[i].line));
end;

function expiring_entry(): 0..TRACKER_ENTRIES;
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < s.entry_count then
      if !s.entries[i].expired then
        if s.entries[i].lookup = Done then
          return i;
        end;
        return TRACKER_ENTRIES;
      end;
    end;
  end;
  return TRACKER_ENTRIES;
end;

-- The entry may retire at the end of the cycle in which its window ends
function window_over(i: 0..TRACKER_ENTRIES-1): boolean;
begin
  if s.entries[i].expired then
    return true;
  end;
  return s.inputs_taken & s.expire_in & expiring_entry() = i;
end;

function poison_request(): boolean;
begin
  return s.entry_count > 0
       & s.entries[0].lookup = Done
       & window_over(0)
       & s.entries[0].poisoned;
end;

function held(m: Mask): boolean;
begin
  return exists c: ClusterId do m[c] & s.outstanding[c] = OUTSTANDING_LIMIT end;
end;

function drained(): boolean;
begin
  return s.fifo_count = 0
       & !s.match_valid
       & s.queue_count = 0
       & (forall i: 0..TRACKER_ENTRIES-1 do
            i >= s.entry_count | s.entries[i].lookup = Done end)
       & !s.s3.valid
       & !s.s4.valid
       & !s.s5.valid
       & s.result_count = 0
       & (s.buffer_count = 0 | !FENCE_DRAINS_OUTPUT_BUFFER);
end;

function fence_poison_sent(): boolean;
begin
  return (forall i: 0..TRACKER_ENTRIES-1 do
            i >= s.entry_count | !s.entries[i].fence_owed end)
       & (forall i: 0..BUFFER_DEPTH-1 do
            i >= s.buffer_count | !s.buffer[i].fence_owed end);
end;

function unit_idle(): boolean;
begin
  return s.phase = Idle
       & s.fifo_count = 0
       & !s.match_valid
       & s.queue_count = 0
       & s.entry_count = 0
       & !s.s3.valid
       & !s.s4.valid
       & !s.s5.valid
       & s.result_count = 0
       & s.buffer_count = 0
       & !s.out_valid
       & (forall c: ClusterId do s.pending_acks[c] = 0 & !s.ack_reg[c] end);
end;

-- Ownership check

-- The directory as the next lookup of that set would see it once the
-- write-back buffers are written
function directory_lists(c: ClusterId; l: LineId): boolean;
var set: SetId;
    tag: LineId;
    row: SharerRow;
begin
  set := set_of(l);
  if s.sharer_wb.valid & s.sharer_wb.set = set then
    row := s.sharer_wb.row;
  else
    row := s.sharer_ram[set];
  end;
  for w: WayId do
    if row[w][c] then
      if s.tag_wb[w].valid & s.tag_wb[w].set = set then
        tag := s.tag_wb[w].tag;
      else
        tag := s.tag_ram[set][w];
      end;
      if tag = l then
        return true;
      end;
    end;
  end;
  return false;
end;

function covered(c: ClusterId; l: LineId): boolean;
begin
  if directory_lists(c, l) then
    return true;
  end;
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < s.entry_count then
      if s.entries[i].line = l & s.entries[i].cluster = c then
        return true;
      end;
    end;
  end;
  for i := 0 to RESULT_DEPTH - 1 do
    if i < s.result_count then
      if s.results[i].line = l & s.results[i].mask[c] then
        return true;
      end;
    end;
  end;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < s.buffer_count then
      if s.buffer[i].line = l & s.buffer[i].mask[c] then
        return true;
      end;
    end;
  end;
  if s.out_valid then
    if s.out_reg.line = l & s.out_reg.mask[c] then
      return true;
    end;
  end;
  return false;
end;

function in_register(c: ClusterId): 0..1;
begin
  if s.out_valid then
    if s.out_reg.mask[c] then
      return 1;
    end;
  end;
  return 0;
end;

function ack_in_port(c: ClusterId): 0..1;
begin
  if s.ack_reg[c] then
    return 1;
  end;
  return 0;
end;

-- Cycle 4 tag compare, sharer test and victim choice on the rows read
procedure compare(var result: Outcome; var victim: WayId; lookup: ReadLookup;
                  tags: TagRow; row: SharerRow);
var hit: boolean;
    way: WayId;
    free: boolean;
begin
  undefine result;
  result.valid := true;
  result.is_fill := lookup.is_fill;
  result.set := set_of(lookup.line);
  result.write_sharers := false;
  result.write_tag := false;
  result.has_result := false;

  hit := false;
  for w: WayId do
    if !hit & !mask_empty(row[w]) then
      if tags[w] = lookup.line then
        hit := true;
        way := w;
      end;
    end;
  end;

  if !lookup.is_fill then
    if hit then
      result.has_result := true;
      result.result.kind := SnoopInv;
      result.result.line := lookup.line;
      result.result.mask := row[way];
      result.result.fence_owed := false;
      result.write_sharers := true;
      result.sharers := row;
      for c: ClusterId do
        result.sharers[way][c] := false;
      end;
    end;
    return;
  end;

  result.write_sharers := true;
  result.sharers := row;
  if hit then
    result.sharers[way][lookup.cluster] := true;
    return;
  end;

  free := false;
  for w: WayId do
    if !free & mask_empty(row[w]) then
      free := true;
      way := w;
    end;
  end;
  if !free then
    way := victim;
    victim := (victim + 1) % WAY_COUNT;
    result.has_result := true;
    result.result.kind := BackInv;
    result.result.line := tags[way];
    result.result.mask := row[way];
    result.result.fence_owed := false;
  end;
  result.write_tag := true;
  result.tag_way := way;
  result.tag := lookup.line;
  for c: ClusterId do
    result.sharers[way][c] := false;
  end;
  result.sharers[way][lookup.cluster] := true;
end;

procedure poison_line(var entries: EntryArray;
                      count: 0..TRACKER_ENTRIES; l: LineId);
begin
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < count then
      if entries[i].line = l & entry_visible(entries[i]) then
        entries[i].poisoned := true;
      end;
    end;
  end;
end;

-- Start from an empty directory, or from one in which set 0 is full with
-- line 0 held by cluster 0 and line 1 by cluster 1, so that a fill evicts

ruleset populated: boolean; two_fills: boolean do
  startstate "after reset sweep"
  begin
    undefine s;
    if two_fills then
      s.snoops_left := 1;
      s.fills_left := 2;
    else
      s.snoops_left := 3;
      s.fills_left := 1;
    end;
    s.fences_left := FENCE_BUDGET;
    for c: ClusterId do
      for l: LineId do
        s.copies[c][l].state := Invalid;
      end;
      s.pending_acks[c] := 0;
      s.outstanding[c] := 0;
      s.ack_reg[c] := false;
    end;
    s.fifo_count := 0;
    s.match_valid := false;
    s.queue_count := 0;
    s.s3.valid := false;
    s.s4.valid := false;
    s.s5.valid := false;
    for set: SetId do
      for w: WayId do
        for c: ClusterId do
          s.sharer_ram[set][w][c] := false;
        end;
      end;
    end;
    for w: WayId do
      s.tag_wb[w].valid := false;
    end;
    s.sharer_wb.valid := false;
    s.victim := 0;
    s.result_count := 0;
    s.entry_count := 0;
    s.buffer_count := 0;
    s.out_valid := false;
    s.phase := Idle;
    s.inputs_taken := false;

    if populated then
      for w: WayId do
        s.tag_ram[0][w] := w;
        s.sharer_ram[0][w][w] := true;
        s.copies[w][w].state := Held;
        s.copies[w][w].stale := false;
        s.copies[w][w].doomed := false;
      end;
    end;
  end;
end;

-- A cycle with a request (snoop, fill, command or the end of a fill
-- window) takes two rule firings: the first latches the request, the
-- second picks the cluster side's inv_ready and acknowledges and the two
-- free choices of the plan (which lookup starts when both may, which
-- requester wins the output when both ask), then clocks every register.
-- A cycle without a request is the second firing alone. Splitting it
-- keeps the rule count per state low.

ruleset snoop_in: 0..LINE_COUNT;
        fill_in: 0..LINE_COUNT;
        fill_cluster: ClusterId;
        fence_in: boolean;
        expire: boolean do
rule "request inputs"
  (snoop_in < LINE_COUNT | fill_in < LINE_COUNT | fence_in | expire)
  & (fill_in < LINE_COUNT | fill_cluster = 0)
  & !s.inputs_taken
  & (snoop_in = LINE_COUNT | (s.snoops_left > 0 & snoop_ready()))
  & (fill_in = LINE_COUNT
     | (s.fills_left > 0 & fill_ready() & s.copies[fill_cluster][fill_in].state = Invalid))
  & (!fence_in | (s.phase = Idle & s.fences_left > 0))
  & (!expire | expiring_entry() < TRACKER_ENTRIES)
==>
begin
  s.inputs_taken := true;
  s.snoop_in := snoop_in;
  s.fill_in := fill_in;
  s.fill_cluster := fill_cluster;
  s.fence_in := fence_in;
  s.expire_in := expire;
end;
end;

ruleset inv_ready: boolean;
        ack_bits: 0..ACK_PATTERNS-1;
        fill_first: boolean;
        poison_first: boolean do
rule "core_clk cycle"
  (inv_ready | s.out_valid)
  & (forall c: ClusterId do
       !ack_bit(ack_bits, c) | (CLUSTERS_ACKNOWLEDGE & s.pending_acks[c] > 0) end)
  & (!poison_first
     | (s.buffer_count < BUFFER_DEPTH & s.result_count > 0 & poison_request()))
  & (!fill_first | (snoop_eligible() & fill_eligible()))
==>
var
  snoop_in: 0..LINE_COUNT;
  fill_in: 0..LINE_COUNT;
  fill_cluster: ClusterId;
  fence_in: boolean;
  expiring: 0..TRACKER_ENTRIES;
  was_idle: boolean;
  cooperative: boolean;
  before: State;
  p: State;
  start_fill: boolean;
  start_snoop: boolean;
  reading: boolean;
  fill_index: 0..TRACKER_ENTRIES;
  grant_bank: boolean;
  grant_poison: boolean;
  winner: Invalidation;
  handshake: boolean;
  register_free: boolean;
  candidate: Invalidation;
  have_candidate: boolean;
  from_buffer: boolean;
  load: boolean;
  leave: boolean;
  advance: boolean;
  retire: boolean;
  done_index: 0..TRACKER_ENTRIES;
  entries: EntryArray;
  count: 0..TRACKER_ENTRIES;
  outstanding: 0..OUTSTANDING_LIMIT+1;
  next_phase: Phase;
  fence_done: boolean;
  lookup: ReadLookup;
  reach_index: 0..TRACKER_ENTRIES;
  kept: 0..QUEUE_DEPTH;
  tags: TagRow;
  victim: WayId;
  set: SetId;
begin
  if s.inputs_taken then
    snoop_in := s.snoop_in;
    fill_in := s.fill_in;
    fill_cluster := s.fill_cluster;
    fence_in := s.fence_in;
  else
    snoop_in := LINE_COUNT;
    fill_in := LINE_COUNT;
    fill_cluster := 0;
    fence_in := false;
  end;
  expiring := TRACKER_ENTRIES;
  if s.inputs_taken & s.expire_in then
    expiring := expiring_entry();
  end;

  -- A deadlock is a cycle that changes nothing although windows end when
  -- they may, the cluster side takes every invalidation and acknowledges
  -- all it owes, and no request arrives.
  was_idle := unit_idle();
  cooperative := inv_ready
               & snoop_in = LINE_COUNT
               & fill_in = LINE_COUNT
               & !fence_in
               & expiring = expiring_entry()
               & forall c: ClusterId do
                   ack_bit(ack_bits, c) = (CLUSTERS_ACKNOWLEDGE & s.pending_acks[c] > 0)
                 end;

  -- Bank stages keep their numbers from the scheduler in cycle 2 on. A
  -- fill reaches the scheduler two cycles after its handshake, through the
  -- fill-lookup queue and the holding register, and a snoop three cycles
  -- after its own.

  -- Scheduler, cycle 2
  fill_index := waiting_fill();
  start_fill := fill_eligible() & (!snoop_eligible() | fill_first);
  start_snoop := snoop_eligible() & !start_fill;
  reading := start_fill | start_snoop;

  -- The oldest fill in the fill-lookup queue moves into the holding
  -- register when that is empty or its fill starts
  reach_index := TRACKER_ENTRIES;
  if fill_index = TRACKER_ENTRIES | start_fill then
    reach_index := fill_in_state(Queued);
  end;

  -- Fence phases
  next_phase := s.phase;
  fence_done := false;
  if s.phase = Starting then
    next_phase := Drain;
  elsif s.phase = Drain & drained() then
    if FENCE_WAITS_FOR_POISON then
      next_phase := PoisonWait;
    else
      next_phase := AckWait;
    end;
  elsif s.phase = PoisonWait & fence_poison_sent() then
    next_phase := AckWait;
  elsif s.phase = AckWait & forall c: ClusterId do s.owed[c] = 0 end then
    next_phase := Idle;
    fence_done := true;
  end;

  -- Output arbitration, cycle 6
  grant_poison := false;
  grant_bank := false;
  if s.buffer_count < BUFFER_DEPTH then
    if poison_request() & (s.result_count = 0 | poison_first) then
      grant_poison := true;
      winner.kind := PoisonInv;
      winner.line := s.entries[0].line;
      for c: ClusterId do
        winner.mask[c] := false;
      end;
      winner.mask[s.entries[0].cluster] := true;
      winner.fence_owed := s.entries[0].fence_owed;
      -- A poisoned head granted in the cycle that takes the snapshot
      -- belongs to it, although its entry leaves before the mark is set.
      if SNAPSHOT_TAKES_GRANTED_POISON & s.phase = Drain & next_phase = PoisonWait then
        winner.fence_owed := true;
      end;
    elsif s.result_count > 0 then
      grant_bank := true;
      winner := s.results[0];
    end;
  end;

  -- inv_ready is the output register's load enable
  handshake := s.out_valid & inv_ready;
  register_free := !s.out_valid | inv_ready;
  have_candidate := false;
  from_buffer := false;
  if s.buffer_count > 0 then
    candidate := s.buffer[0];
    have_candidate := true;
    from_buffer := true;
  elsif grant_bank | grant_poison then
    candidate := winner;
    have_candidate := true;
  end;
  load := false;
  if register_free & have_candidate then
    load := !held(candidate.mask);
  end;

  -- Snoop intake. The match register is left for the bank queue only when
  -- the queue has room, and the head of the FIFO moves in behind it.
  leave := s.match_valid & s.queue_count < QUEUE_DEPTH;
  advance := s.fifo_count > 0 & (!s.match_valid | leave);

  -- Tracker head retirement
  retire := grant_poison;
  if s.entry_count > 0 then
    if s.entries[0].lookup = Done & window_over(0) & !s.entries[0].poisoned then
      retire := true;
    end;
  end;

  -- Fill finishing its lookup in cycle 5
  done_index := TRACKER_ENTRIES;
  if s.s5.valid & s.s5.is_fill then
    for i := TRACKER_ENTRIES - 1 to 0 by -1 do
      if i < s.entry_count then
        if s.entries[i].lookup = Started then
          done_index := i;
        end;
      end;
    end;
    assert done_index < TRACKER_ENTRIES "fill lookup finishes with no started tracker entry";
  end;

  p := s;
  s.inputs_taken := false;
  undefine s.snoop_in;
  undefine s.fill_in;
  undefine s.fill_cluster;
  undefine s.fence_in;
  undefine s.expire_in;
  before := s;

  -- inv_ack is used one cycle after its pulse
  for c: ClusterId do
    if p.ack_reg[c] then
      assert p.outstanding[c] > 0 "acknowledge with nothing outstanding";
    end;
    s.ack_reg[c] := ack_bit(ack_bits, c);
    if s.ack_reg[c] & ACKS_MATCH_INVALIDATIONS then
      s.pending_acks[c] := p.pending_acks[c] - 1;
    end;
  end;

  -- Outstanding counts
  for c: ClusterId do
    outstanding := p.outstanding[c];
    if p.ack_reg[c] then
      outstanding := outstanding - 1;
    end;
    if COUNT_AT_REGISTER_LOAD then
      if load & candidate.mask[c] then
        outstanding := outstanding + 1;
      end;
    else
      if handshake & p.out_reg.mask[c] then
        outstanding := outstanding + 1;
      end;
    end;
    assert outstanding <= OUTSTANDING_LIMIT "outstanding count wraps past its limit";
    s.outstanding[c] := outstanding;
  end;

  -- Output register and buffer
  if load then
    s.out_reg := candidate;
    undefine s.out_reg.kind;
    s.out_reg.fence_owed := false;
    s.out_valid := true;
  elsif register_free then
    s.out_valid := false;
    undefine s.out_reg;
  end;
  if load & from_buffer then
    for i := 0 to BUFFER_DEPTH - 1 do
      if i + 1 < p.buffer_count then
        s.buffer[i] := p.buffer[i + 1];
      end;
    end;
    s.buffer_count := p.buffer_count - 1;
    undefine s.buffer[s.buffer_count];
  end;
  if (grant_bank | grant_poison) & !(load & !from_buffer) then
    assert s.buffer_count < BUFFER_DEPTH "output buffer overflow";
    s.buffer[s.buffer_count] := winner;
    undefine s.buffer[s.buffer_count].kind;
    s.buffer_count := s.buffer_count + 1;
  end;

  -- Result FIFO
  if grant_bank then
    for i := 0 to RESULT_DEPTH - 1 do
      if i + 1 < p.result_count then
        s.results[i] := p.results[i + 1];
      end;
    end;
    s.result_count := p.result_count - 1;
    undefine s.results[s.result_count];
  end;
  if p.s5.valid & p.s5.has_result then
    assert s.result_count < RESULT_DEPTH "result FIFO overflow";
    s.results[s.result_count] := p.s5.result;
    s.result_count := s.result_count + 1;
  end;

  -- Tracker poison, window and lookup state, then retire and allocate.
  -- Poison looks at the entries as they stood at the start of the cycle.
  entries := p.entries;
  count := p.entry_count;
  if leave then
    poison_line(entries, count, p.match_line);
  end;
  if grant_bank then
    if winner.kind = BackInv then
      poison_line(entries, count, winner.line);
    end;
  end;
  for i := 0 to TRACKER_ENTRIES - 1 do
    if i < count then
      if i = expiring then
        entries[i].expired := true;
      end;
      if start_fill & i = fill_index then
        entries[i].lookup := Started;
      end;
      if i = done_index then
        entries[i].lookup := Done;
      end;
      if i = reach_index then
        entries[i].lookup := Waiting;
      end;
    end;
  end;
  if p.phase = Drain & next_phase = PoisonWait then
    for i := 0 to TRACKER_ENTRIES - 1 do
      if i < count then
        entries[i].fence_owed := entries[i].poisoned;
      end;
    end;
  end;
  if retire then
    for i := 0 to TRACKER_ENTRIES - 1 do
      if i + 1 < count then
        entries[i] := entries[i + 1];
      end;
    end;
    count := count - 1;
    undefine entries[count];
  end;
  if fill_in < LINE_COUNT then
    s.fills_left := p.fills_left - 1;
    entries[count].line := fill_in;
    entries[count].cluster := fill_cluster;
    entries[count].expired := false;
    entries[count].lookup := Queued;
    entries[count].poisoned := false;
    entries[count].fence_owed := false;
    count := count + 1;
  end;
  s.entries := entries;
  s.entry_count := count;

  -- Every buffered row is written in a cycle without a read
  if !reading then
    for w: WayId do
      if p.tag_wb[w].valid then
        s.tag_ram[p.tag_wb[w].set][w] := p.tag_wb[w].tag;
        undefine s.tag_wb[w];
        s.tag_wb[w].valid := false;
      end;
    end;
    if p.sharer_wb.valid then
      s.sharer_ram[p.sharer_wb.set] := p.sharer_wb.row;
      undefine s.sharer_wb;
      s.sharer_wb.valid := false;
    end;
  end;

  -- Cycle 5 rows into the write-back buffers
  if p.s5.valid then
    if p.s5.write_tag then
      assert !s.tag_wb[p.s5.tag_way].valid "tag row lost from a full write-back buffer";
      s.tag_wb[p.s5.tag_way].valid := true;
      s.tag_wb[p.s5.tag_way].set := p.s5.set;
      s.tag_wb[p.s5.tag_way].tag := p.s5.tag;
    end;
    if p.s5.write_sharers then
      assert !s.sharer_wb.valid "sharer row lost from a full write-back buffer";
      s.sharer_wb.valid := true;
      s.sharer_wb.set := p.s5.set;
      s.sharer_wb.row := p.s5.sharers;
    end;
  end;

  -- Cycles 3 and 4 compare the rows read at the end of cycle 2
  s.s5 := p.s4;
  if p.s3.valid then
    lookup := p.s3;
    set := set_of(lookup.line);
    for w: WayId do
      if mask_empty(p.sharer_ram[set][w]) then
        undefine tags[w];
      else
        tags[w] := p.tag_ram[set][w];
      end;
    end;
    victim := p.victim;
    compare(s.s4, victim, lookup, tags, p.sharer_ram[set]);
    s.victim := victim;
  else
    undefine s.s4;
    s.s4.valid := false;
  end;

  -- Cycle 2 lookup start
  undefine s.s3;
  s.s3.valid := false;
  if start_fill then
    s.s3.valid := true;
    s.s3.is_fill := true;
    s.s3.line := p.entries[fill_index].line;
    s.s3.cluster := p.entries[fill_index].cluster;
  elsif start_snoop then
    s.s3.valid := true;
    s.s3.is_fill := false;
    s.s3.line := p.queue[0];
  end;

  -- Bank queue
  if start_snoop then
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < p.queue_count then
        s.queue[i] := p.queue[i + 1];
        s.queue_ahead[i] := p.queue_ahead[i + 1];
      end;
    end;
    s.queue_count := p.queue_count - 1;
    undefine s.queue[s.queue_count];
    undefine s.queue_ahead[s.queue_count];
  end;
  if leave then
    s.queue[s.queue_count] := p.match_line;
    s.queue_ahead[s.queue_count] := false;
    s.queue_count := s.queue_count + 1;
  end;

  -- The fill entering the holding register must wait for the snoops of
  -- its set that were queued at the start of the cycle and do not start
  if FILL_WAITS_FOR_OLDER_SNOOPS & reach_index < TRACKER_ENTRIES then
    kept := p.queue_count;
    if start_snoop then
      kept := kept - 1;
    end;
    for k := 0 to QUEUE_DEPTH - 1 do
      if k < s.queue_count then
        s.queue_ahead[k] := k < kept & set_of(s.queue[k]) = set_of(p.entries[reach_index].line);
      end;
    end;
  end;

  -- Match register and snoop input FIFO
  if advance then
    s.match_valid := true;
    s.match_line := p.fifo[0];
  elsif leave then
    s.match_valid := false;
    undefine s.match_line;
  end;
  if advance then
    for i := 0 to SNOOP_DEPTH - 1 do
      if i + 1 < p.fifo_count then
        s.fifo[i] := p.fifo[i + 1];
      end;
    end;
    s.fifo_count := p.fifo_count - 1;
    undefine s.fifo[s.fifo_count];
  end;
  if snoop_in < LINE_COUNT then
    s.snoops_left := p.snoops_left - 1;
    s.fifo[s.fifo_count] := snoop_in;
    s.fifo_count := s.fifo_count + 1;
  end;

  -- An invalidation drops a held copy and leaves a fill in progress alone.
  -- It is taken before fill data that arrives in the same cycle.
  if handshake then
    for c: ClusterId do
      if p.out_reg.mask[c] then
        if s.copies[c][p.out_reg.line].state = Held then
          s.copies[c][p.out_reg.line].state := Invalid;
          undefine s.copies[c][p.out_reg.line].stale;
          undefine s.copies[c][p.out_reg.line].doomed;
        end;
        s.pending_acks[c] := s.pending_acks[c] + 1;
      end;
    end;
  end;

  -- Fill data arrives as the window ends
  if expiring < TRACKER_ENTRIES then
    assert s.copies[p.entries[expiring].cluster][p.entries[expiring].line].state = Filling
      "fill data for a line the cluster is not filling";
    s.copies[p.entries[expiring].cluster][p.entries[expiring].line].state := Held;
  end;

  -- The data is read as the fill is accepted, and a snoop accepted in the
  -- same cycle counts as the later of the two
  if fill_in < LINE_COUNT then
    s.copies[fill_cluster][fill_in].state := Filling;
    s.copies[fill_cluster][fill_in].stale := false;
    s.copies[fill_cluster][fill_in].doomed := false;
  end;
  if snoop_in < LINE_COUNT then
    for c: ClusterId do
      if s.copies[c][snoop_in].state != Invalid then
        s.copies[c][snoop_in].stale := true;
      end;
    end;
  end;

  -- Command channel and fence. Snoops and fills accepted in the cycle
  -- after the fence's handshake count as earlier work too.
  if fence_in then
    s.fences_left := p.fences_left - 1;
    s.phase := Starting;
  else
    s.phase := next_phase;
  end;
  if p.phase = Starting then
    for c: ClusterId do
      for l: LineId do
        if s.copies[c][l].state != Invalid then
          s.copies[c][l].doomed := s.copies[c][l].stale;
        end;
      end;
    end;
  end;
  if p.phase = AckWait then
    for c: ClusterId do
      if p.ack_reg[c] & p.owed[c] > 0 then
        s.owed[c] := p.owed[c] - 1;
      end;
    end;
  end;
  if next_phase = AckWait & p.phase != AckWait then
    for c: ClusterId do
      outstanding := p.outstanding[c];
      if p.ack_reg[c] then
        outstanding := outstanding - 1;
      end;
      s.owed[c] := outstanding;
    end;
  end;
  if fence_done then
    for c: ClusterId do
      for l: LineId do
        if s.copies[c][l].state != Invalid then
          assert !s.copies[c][l].doomed "fence completed while a cluster holds data older than a write accepted before it";
        end;
      end;
      undefine s.owed[c];
    end;
  end;

  -- Once the last fence has responded, no stale copy is ever checked
  -- again, so clear the marks to merge states that differ only there
  if s.fences_left = 0 & s.phase = Idle then
    for c: ClusterId do
      for l: LineId do
        if s.copies[c][l].state != Invalid then
          s.copies[c][l].stale := false;
        end;
      end;
    end;
  end;

  -- A free way's tag is never read, so drop it to keep states apart only
  -- where they differ
  for set2: SetId do
    for w: WayId do
      if mask_empty(s.sharer_ram[set2][w]) then
        undefine s.tag_ram[set2][w];
      end;
    end;
  end;

  if cooperative & !was_idle then
    assert s != before "deadlock: no progress with a cooperative cluster side";
  end;
end;
end;

-- Properties

invariant "ownership: every held line is covered"
  !s.inputs_taken ->
  forall c: ClusterId do forall l: LineId do
    s.copies[c][l].state = Held -> covered(c, l)
  end end;

invariant "order: outstanding count matches invalidations not yet acknowledged"
  (COUNT_AT_REGISTER_LOAD & !s.inputs_taken) ->
  forall c: ClusterId do
    s.outstanding[c] = s.pending_acks[c] + ack_in_port(c) + in_register(c)
  end;

-- Each of these must be reached, or the run fails

cover "a fill lookup evicts a line"
  s.s5.valid & s.s5.has_result & s.s5.result.kind = BackInv;

-- With two sets the set hazard allows two lookups in flight at most
cover "two lookups in flight"
  lookups_in_flight() = 2;

cover "a lookup waits for a result slot"
  (s.queue_count > 0 | waiting_fill() < TRACKER_ENTRIES)
  & RESULT_DEPTH - s.result_count <= lookups_in_flight();

cover "a write-back row is forced out by the next one"
  forced_write() & !s.inputs_taken;

cover "the set hazard holds a queued snoop"
  s.queue_count > 0 & !forced_write() & set_hazard(set_of(s.queue[0]));

cover "a fill waits in the fill-lookup queue behind a held fill"
  fill_in_state(Queued) < TRACKER_ENTRIES & waiting_fill() < TRACKER_ENTRIES
  & !s.inputs_taken;

cover "the set hazard holds a fill"
  waiting_fill() < TRACKER_ENTRIES & !forced_write()
  & set_hazard(set_of(s.entries[waiting_fill()].line));

cover "a full bank queue holds a snoop in the match register"
  s.match_valid & s.queue_count = QUEUE_DEPTH & !s.inputs_taken;

cover "a snoop and a fill are accepted in the same cycle"
  s.inputs_taken & s.snoop_in < LINE_COUNT & s.fill_in < LINE_COUNT;

cover "a poisoned fill waits while a bank result takes the output"
  s.entry_count > 0 & s.entries[0].expired & s.entries[0].poisoned
  & s.result_count > 0;

cover "the output register holds back an invalidation at the count limit"
  s.buffer_count > 0 & held(s.buffer[0].mask);

cover "a fence waits for a poison invalidation"
  s.phase = PoisonWait & !fence_poison_sent();

cover "a fence waits for acknowledges"
  s.phase = AckWait & exists c: ClusterId do s.owed[c] > 0 end;

cover "a fence completes"
  s.phase = Idle & s.fences_left = 0;
