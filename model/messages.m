-- SIZES
const
  INDICES: 4;
  WINDOW: 3;                 -- output positions, reused in index order
  LINES: 3;                  -- lines 0 and 1 share the one set of bank 0, line 2 sits in bank 1
  WAITERS: 2;
  PROBE_DEPTH: 2;
  REPLAY_DEPTH: 1;
  MISS_DEPTH: 2;
  MISS_HOLD_BELOW: 2;

-- TYPES
type
  Bank: 0..1;
  Line: 0..LINES-1;
  Index: 0..INDICES-1;
  IndexCount: 0..INDICES;
  Position: 0..WINDOW-1;
  Waiter: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  Visits: 0..WAITERS+1;
  VisitMap: array [Waiter] of Visits;
  ProbeSlot: 0..PROBE_DEPTH-1;
  ProbeCount: 0..PROBE_DEPTH;
  ReplaySlot: 0..REPLAY_DEPTH-1;
  ReplayCount: 0..REPLAY_DEPTH;
  MissSlot: 0..MISS_DEPTH-1;
  MissCount: 0..MISS_DEPTH;

  EntryState: enum { FREE, PENDING };

  Entry: record
    state: EntryState;
    tag: Line;
    head: Waiter;
    count: WaiterCount;
  end;

  Probe: record
    index: Index;
    line: Line;
  end;

  Replay: record
    probe: Probe;
    ready: boolean;
  end;

  WaiterEntry: record
    next: Waiter;
    position: Position;
  end;

  Walk: record
    head: Waiter;
    count: WaiterCount;
  end;

  StagedState: enum { EMPTY, LINE_ONLY, FULL };
  Outcome: enum { HELD, TAKEN, COLLIDED };

-- STATE
var
  table: array [Bank] of Entry;
  probes: array [Bank] of array [ProbeSlot] of Probe;
  probe_count: array [Bank] of ProbeCount;
  replay: array [Bank] of array [ReplaySlot] of Replay;
  replay_count: array [Bank] of ReplayCount;
  return_op_valid: array [Bank] of boolean;
  return_op_line: array [Bank] of Line;

  waiter: array [Waiter] of WaiterEntry;
  allocated: array [Waiter] of boolean;

  miss_valid: array [MissSlot] of boolean;
  miss_line: array [MissSlot] of Line;
  miss_hold: boolean;
  outstanding: array [Line] of boolean;
  return_valid: boolean;
  return_line: Line;

  walk_message_valid: boolean;
  walk_message: Walk;
  walk_valid: boolean;
  walk_line: Line;
  walk_pointer: Waiter;
  walk_remaining: WaiterCount;
  staged_state: StagedState;
  staged_line: Line;
  staged_walk: Walk;

  element_valid: array [Position] of boolean;
  element_line: array [Position] of Line;

  dispatched: IndexCount;
  expected: array [Index] of Line;
  written: array [Position] of Line;
  drained: IndexCount;

-- HELPERS
function BankOf(line: Line): Bank;
begin
  if line = LINES-1 then
    return 1;
  end;
  return 0;
end;

function PositionOf(index: Index): Position;
begin
  return index % WINDOW;
end;

procedure FreeEntry(var entry: Entry);
begin
  entry.state := FREE;
  undefine entry.tag;
  undefine entry.head;
  undefine entry.count;
end;

function FreeWaiter(): WaiterCount;
begin
  for w: Waiter do
    if !allocated[w] then
      return w;
    end;
  end;
  return WAITERS;
end;

procedure PushMiss(line: Line);
var
  placed: boolean;
  free_count: MissCount;
begin
  placed := false;
  for m: MissSlot do
    if !placed & !miss_valid[m] then
      miss_valid[m] := true;
      miss_line[m] := line;
      placed := true;
    end;
  end;
  if !placed then
    error "miss pushed into a full miss queue";
  end;
  free_count := 0;
  for m: MissSlot do
    if !miss_valid[m] then free_count := free_count + 1; end;
  end;
  miss_hold := free_count < MISS_HOLD_BELOW;
end;

procedure Reset();
begin
  for b: Bank do
    FreeEntry(table[b]);
    undefine probes[b];
    probe_count[b] := 0;
    undefine replay[b];
    replay_count[b] := 0;
    return_op_valid[b] := false;
  end;
  undefine return_op_line;
  undefine waiter;
  for w: Waiter do
    allocated[w] := false;
  end;
  for m: MissSlot do
    miss_valid[m] := false;
  end;
  undefine miss_line;
  miss_hold := false;
  for l: Line do
    outstanding[l] := false;
  end;
  return_valid := false;
  undefine return_line;
  walk_message_valid := false;
  undefine walk_message;
  walk_valid := false;
  undefine walk_line;
  undefine walk_pointer;
  undefine walk_remaining;
  staged_state := EMPTY;
  undefine staged_line;
  undefine staged_walk;
  for p: Position do
    element_valid[p] := false;
  end;
  undefine element_line;
  dispatched := 0;
  undefine expected;
  undefine written;
  drained := 0;
end;

function FetchedAgain(probe: Probe): boolean;
begin
  return exists i: Index do i >= drained & i < probe.index & expected[i] = probe.line end;
end;

-- PROBE DECISION
function Decide(b: Bank; probe: Probe; from_replay: boolean): Outcome;
var
  free: WaiterCount;
begin
  free := FreeWaiter();
  if table[b].state = FREE then
    cover miss_hold "allocation held by the miss flag";
    cover free = WAITERS "allocation held without a free waiter";
    if free = WAITERS | miss_hold then
      return HELD;
    end;
    cover FetchedAgain(probe) "line fetched again while an earlier element is in flight";
    allocated[free] := true;
    waiter[free].position := PositionOf(probe.index);
    undefine waiter[free].next;
    table[b].state := PENDING;
    table[b].tag := probe.line;
    table[b].head := free;
    table[b].count := 1;
    PushMiss(probe.line);
    return TAKEN;
  end;

  if table[b].tag = probe.line then
    if free = WAITERS then
      return HELD;
    end;
    allocated[free] := true;
    waiter[free].position := PositionOf(probe.index);
    waiter[free].next := table[b].head;
    table[b].head := free;
    table[b].count := table[b].count + 1;
    return TAKEN;
  end;

  if from_replay then
    cover true "replay collides again";
    return COLLIDED;
  end;
  cover replay_count[b] = REPLAY_DEPTH "collision held by a full replay queue";
  if replay_count[b] = REPLAY_DEPTH then
    return HELD;
  end;
  replay[b][replay_count[b]].probe := probe;
  replay[b][replay_count[b]].ready := false;
  replay_count[b] := replay_count[b] + 1;
  return COLLIDED;
end;

-- OWNERSHIP
function FollowChain(start: Waiter; length: WaiterCount; var visits: VisitMap): boolean;
var
  pointer: Waiter;
begin
  pointer := start;
  for k := 1 to length do
    if !allocated[pointer] | visits[pointer] > 0 then
      return false;
    end;
    visits[pointer] := 1;
    if k < length then
      if isundefined(waiter[pointer].next) then
        return false;
      end;
      pointer := waiter[pointer].next;
    end;
  end;
  return true;
end;

function WaitersOwnedOnce(): boolean;
var
  visits: VisitMap;
begin
  for w: Waiter do
    visits[w] := 0;
  end;
  for b: Bank do
    if table[b].state = PENDING then
      if !FollowChain(table[b].head, table[b].count, visits) then
        return false;
      end;
    end;
  end;
  if walk_message_valid then
    if !FollowChain(walk_message.head, walk_message.count, visits) then
      return false;
    end;
  end;
  if staged_state = FULL then
    if !FollowChain(staged_walk.head, staged_walk.count, visits) then
      return false;
    end;
  end;
  if walk_valid then
    if !FollowChain(walk_pointer, walk_remaining, visits) then
      return false;
    end;
  end;
  for w: Waiter do
    if allocated[w] != (visits[w] = 1) then
      return false;
    end;
  end;
  return true;
end;

function MissesInFlight(b: Bank; line: Line; any_line: boolean): 0..LINES+3;
var
  count: 0..LINES+3;
begin
  count := 0;
  for m: MissSlot do
    if miss_valid[m] then
      if BankOf(miss_line[m]) = b & (any_line | miss_line[m] = line) then count := count + 1; end;
    end;
  end;
  for l: Line do
    if outstanding[l] & BankOf(l) = b & (any_line | l = line) then count := count + 1; end;
  end;
  if return_valid then
    if BankOf(return_line) = b & (any_line | return_line = line) then count := count + 1; end;
  end;
  if return_op_valid[b] then
    if any_line | return_op_line[b] = line then count := count + 1; end;
  end;
  return count;
end;

function EntriesOwnedOnce(): boolean;
begin
  for b: Bank do
    if table[b].state = PENDING then
      if MissesInFlight(b, table[b].tag, true) != 1 | MissesInFlight(b, table[b].tag, false) != 1 then
        return false;
      end;
    elsif MissesInFlight(b, 0, true) != 0 then
      return false;
    end;
  end;
  return true;
end;

-- INDEX
ruleset line: Line do
  rule "dispatch index"
    dispatched < INDICES
    & dispatched < drained + WINDOW
    & probe_count[BankOf(line)] < PROBE_DEPTH
  ==>
  begin
    probes[BankOf(line)][probe_count[BankOf(line)]].index := dispatched;
    probes[BankOf(line)][probe_count[BankOf(line)]].line := line;
    probe_count[BankOf(line)] := probe_count[BankOf(line)] + 1;
    expected[dispatched] := line;
    dispatched := dispatched + 1;
  end;
end;

-- PROBE
ruleset b: Bank do
  rule "new probe"
    probe_count[b] > 0
  ==>
  begin
    if Decide(b, probes[b][0], false) != HELD then
      for i: ProbeSlot do
        if i < PROBE_DEPTH-1 then
          probes[b][i] := probes[b][i+1];
        end;
      end;
      undefine probes[b][PROBE_DEPTH-1];
      probe_count[b] := probe_count[b] - 1;
    end;
  end;
end;

ruleset b: Bank; slot: ReplaySlot do
  rule "replay probe"
    slot < replay_count[b] & replay[b][slot].ready
  ==>
  var
    outcome: Outcome;
  begin
    outcome := Decide(b, replay[b][slot].probe, true);
    if outcome = TAKEN then
      for i: ReplaySlot do
        if i >= slot & i < REPLAY_DEPTH-1 then
          replay[b][i] := replay[b][i+1];
        end;
      end;
      undefine replay[b][REPLAY_DEPTH-1];
      replay_count[b] := replay_count[b] - 1;
    elsif outcome = COLLIDED then
      replay[b][slot].ready := false;
    end;
  end;
end;

-- MISS
ruleset m: MissSlot do
  rule "issue miss"
    miss_valid[m]
  ==>
  var
    free_count: MissCount;
  begin
    for l: Line do
      if outstanding[l] & BankOf(l) = BankOf(miss_line[m]) then
        error "request for a tag that is already outstanding";
      end;
    end;
    outstanding[miss_line[m]] := true;
    miss_valid[m] := false;
    undefine miss_line[m];
    free_count := 0;
    for k: MissSlot do
      if !miss_valid[k] then free_count := free_count + 1; end;
    end;
    miss_hold := free_count < MISS_HOLD_BELOW;
  end;
end;

-- RETURN
ruleset l: Line do
  rule "memory returns line"
    outstanding[l] & !return_valid
  ==>
  begin
    outstanding[l] := false;
    return_valid := true;
    return_line := l;
  end;
end;

rule "return stage forwards line"
  return_valid & staged_state = EMPTY & !return_op_valid[BankOf(return_line)]
==>
begin
  staged_state := LINE_ONLY;
  staged_line := return_line;
  return_op_valid[BankOf(return_line)] := true;
  return_op_line[BankOf(return_line)] := return_line;
  return_valid := false;
  undefine return_line;
end;

ruleset b: Bank do
  rule "bank takes return op"
    return_op_valid[b]
  ==>
  begin
    if table[b].state != PENDING then
      error "return op for a free entry";
    end;
    if table[b].tag != return_op_line[b] then
      error "return op for another line";
    end;
    if walk_message_valid then
      error "walk sent while the last one is not taken";
    end;
    walk_message_valid := true;
    walk_message.head := table[b].head;
    walk_message.count := table[b].count;
    FreeEntry(table[b]);
    for i: ReplaySlot do
      if i < replay_count[b] then
        replay[b][i].ready := true;
      end;
    end;
    return_op_valid[b] := false;
    undefine return_op_line[b];
  end;
end;

-- WALK
rule "walker takes walk"
  walk_message_valid
==>
begin
  if staged_state != LINE_ONLY then
    error "walk without a staged line";
  end;
  staged_state := FULL;
  staged_walk := walk_message;
  walk_message_valid := false;
  undefine walk_message;
end;

rule "walker starts staged line"
  !walk_valid & staged_state = FULL
==>
begin
  walk_valid := true;
  walk_line := staged_line;
  walk_pointer := staged_walk.head;
  walk_remaining := staged_walk.count;
  staged_state := EMPTY;
  undefine staged_line;
  undefine staged_walk;
end;

rule "walker reads waiter"
  walk_valid
==>
var
  entry: WaiterEntry;
begin
  if !allocated[walk_pointer] then
    error "walker read a free waiter";
  end;
  entry := waiter[walk_pointer];
  if element_valid[entry.position] then
    error "element sent while the last one to its position is not taken";
  end;
  element_valid[entry.position] := true;
  element_line[entry.position] := walk_line;
  allocated[walk_pointer] := false;
  undefine waiter[walk_pointer];
  walk_remaining := walk_remaining - 1;
  if walk_remaining = 0 then
    walk_valid := false;
    undefine walk_line;
    undefine walk_pointer;
    undefine walk_remaining;
  else
    if isundefined(entry.next) then
      error "chain ends before its count";
    end;
    walk_pointer := entry.next;
  end;
end;

-- OUTPUT
ruleset p: Position do
  rule "reorder buffer takes element"
    element_valid[p]
  ==>
  var
    owner: IndexCount;
  begin
    owner := INDICES;
    for i: Index do
      if i >= drained & i < dispatched & PositionOf(i) = p then
        owner := i;
      end;
    end;
    if owner = INDICES then
      error "element for a position with no index in flight";
    end;
    if !isundefined(written[p]) then
      error "element for a position already written";
    end;
    if element_line[p] != expected[owner] then
      error "element taken from the wrong line";
    end;
    cover owner > drained "element taken ahead of an earlier index";
    cover owner >= WINDOW "element taken at a reused position";
    written[p] := element_line[p];
    element_valid[p] := false;
    undefine element_line[p];
  end;
end;

rule "output element"
  drained < INDICES & !isundefined(written[PositionOf(drained)])
==>
begin
  if written[PositionOf(drained)] != expected[drained] then
    error "output out of index order";
  end;
  undefine written[PositionOf(drained)];
  undefine expected[drained];
  drained := drained + 1;
end;

-- LIST END
rule "list complete"
  drained = INDICES
==>
begin
  for b: Bank do
    assert table[b].state = FREE & probe_count[b] = 0 & replay_count[b] = 0 "bank busy after the list";
  end;
  for w: Waiter do
    assert !allocated[w] "waiter leaked";
  end;
  Reset();
end;

startstate "reset"
begin
  Reset();
end;

-- PROPERTIES
invariant "waiter owned once" WaitersOwnedOnce();
invariant "entry owned once" EntriesOwnedOnce();
liveness "list completes" drained = INDICES;
