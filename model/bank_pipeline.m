-- SIZES
const
  INDICES: 4;
  LINES: 4;                  -- lines 0 to 2 share the one set of bank 0, line 3 sits in bank 1
  WAITERS: 3;
  BANK_QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 2;
  MISS_DEPTH: 2;
  MISS_HOLD_BELOW: 2;        -- one push port per bank
  BYPASS: true;
  REPLAY_WAKE_SAME_CYCLE: true;

-- TYPES
type
  Bank: 0..1;
  Line: 0..LINES-1;
  Position: 0..INDICES-1;
  PositionCount: 0..INDICES;
  Waiter: 0..WAITERS-1;
  WaiterCount: 0..WAITERS;
  Visits: 0..WAITERS+1;
  BankQueueSlot: 0..BANK_QUEUE_DEPTH-1;
  BankQueueCount: 0..BANK_QUEUE_DEPTH;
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

  WaiterEntry: record
    next: Waiter;
    position: Position;
  end;

  Probe: record
    position: Position;
    line: Line;
  end;

  Replay: record
    probe: Probe;
    ready: boolean;
  end;

  OpKind: enum { IDLE, NEW_PROBE, REPLAY_PROBE, RETURN_OP };
  Outcome: enum { HELD, ALLOCATED, APPENDED, COLLIDED, RETURNED };

  Stage: record
    kind: OpKind;
    probe: Probe;
    slot: ReplaySlot;
    line: Line;
    read_data: Entry;
    bypass_hit: boolean;
  end;

  StagedState: enum { EMPTY, WAITING, FULL };
  VisitMap: array [Waiter] of Visits;

-- STATE
var
  table: array [Bank] of Entry;
  stage: array [Bank] of Stage;
  bank_queue: array [Bank] of array [BankQueueSlot] of Probe;
  bank_queue_count: array [Bank] of BankQueueCount;
  replay: array [Bank] of array [ReplaySlot] of Replay;
  replay_count: array [Bank] of ReplayCount;

  waiter: array [Waiter] of WaiterEntry;
  allocated: array [Waiter] of boolean;
  grant_priority: Bank;

  miss_valid: array [MissSlot] of boolean;
  miss_line: array [MissSlot] of Line;
  miss_hold: boolean;
  outstanding: array [Line] of boolean;
  return_valid: boolean;
  return_line: Line;

  walk_valid: boolean;
  walk_line: Line;
  walk_pointer: Waiter;
  walk_remaining: WaiterCount;
  staged_state: StagedState;
  staged_line: Line;
  staged_head: Waiter;
  staged_count: WaiterCount;

  next_position: PositionCount;
  expected: array [Position] of Line;
  written: array [Position] of Line;
  drained: PositionCount;

-- HELPERS
function BankOf(line: Line): Bank;
begin
  if line = LINES-1 then
    return 1;
  end;
  return 0;
end;

procedure FreeEntry(var entry: Entry);
begin
  entry.state := FREE;
  undefine entry.tag;
  undefine entry.head;
  undefine entry.count;
end;

procedure ClearStage(var op: Stage);
begin
  op.kind := IDLE;
  undefine op.probe;
  undefine op.slot;
  undefine op.line;
  undefine op.read_data;
  undefine op.bypass_hit;
end;

procedure PopBankQueue(b: Bank);
begin
  for i: BankQueueSlot do
    if i < BANK_QUEUE_DEPTH-1 then
      bank_queue[b][i] := bank_queue[b][i+1];
    end;
  end;
  undefine bank_queue[b][BANK_QUEUE_DEPTH-1];
  bank_queue_count[b] := bank_queue_count[b] - 1;
end;

procedure RemoveReplay(b: Bank; slot: ReplaySlot);
begin
  for i: ReplaySlot do
    if i >= slot & i < REPLAY_DEPTH-1 then
      replay[b][i] := replay[b][i+1];
    end;
  end;
  undefine replay[b][REPLAY_DEPTH-1];
  replay_count[b] := replay_count[b] - 1;
end;

procedure Reset();
begin
  for b: Bank do
    FreeEntry(table[b]);
    ClearStage(stage[b]);
    undefine bank_queue[b];
    bank_queue_count[b] := 0;
    undefine replay[b];
    replay_count[b] := 0;
  end;
  undefine waiter;
  for w: Waiter do
    allocated[w] := false;
  end;
  grant_priority := 0;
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
  walk_valid := false;
  undefine walk_line;
  undefine walk_pointer;
  undefine walk_remaining;
  staged_state := EMPTY;
  undefine staged_line;
  undefine staged_head;
  undefine staged_count;
  next_position := 0;
  undefine expected;
  undefine written;
  drained := 0;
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
  if walk_valid then
    if !FollowChain(walk_pointer, walk_remaining, visits) then
      return false;
    end;
  end;
  if staged_state = FULL then
    if !FollowChain(staged_head, staged_count, visits) then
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

function Names(b: Bank; line: Line; candidate: Line; any_line: boolean): boolean;
begin
  return BankOf(candidate) = b & (any_line | candidate = line);
end;

function MissesInFlight(b: Bank; line: Line; any_line: boolean): 0..LINES+3;
var
  count: 0..LINES+3;
begin
  count := 0;
  for m: MissSlot do
    if miss_valid[m] then
      if Names(b, line, miss_line[m], any_line) then count := count + 1; end;
    end;
  end;
  for l: Line do
    if outstanding[l] & Names(b, line, l, any_line) then count := count + 1; end;
  end;
  if return_valid then
    if Names(b, line, return_line, any_line) then count := count + 1; end;
  end;
  if stage[b].kind = RETURN_OP then
    if Names(b, line, stage[b].line, any_line) then count := count + 1; end;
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

-- CYCLE
ruleset push: 0..2; lane0: Line; lane1: Line; issue: 0..MISS_DEPTH; arrive: 0..LINES do
  rule "cycle"
    drained < INDICES
    & (push >= 1 | lane0 = 0)
    & (push = 2 | lane1 = 0)
    & next_position + push <= INDICES
    & (push = 0 | bank_queue_count[BankOf(lane0)] <= BANK_QUEUE_DEPTH-2)
    & (push < 2 | bank_queue_count[BankOf(lane1)] <= BANK_QUEUE_DEPTH-2)
    & (issue = 0 | miss_valid[issue-1])
    & (arrive = 0 | (!return_valid & outstanding[arrive-1]))
  ==>
  var
    table_before: array [Bank] of Entry;
    return_valid_before: boolean;
    request: array [Bank] of boolean;
    grant: array [Bank] of boolean;
    free_found: boolean;
    free_waiter: Waiter;
    data: Entry;
    outcome: Outcome;
    woken: array [Bank] of boolean;
    wrote: array [Bank] of boolean;
    pushes: 0..2;
    push_line: array [0..1] of Line;
    entry: WaiterEntry;
    chosen: boolean;
    placed: boolean;
    lane_line: Line;
    free_count: MissCount;
    walk_read: boolean;
  begin
    table_before := table;
    return_valid_before := return_valid;
    pushes := 0;
    undefine push_line;

    -- WAITER PORT
    free_found := false;
    undefine free_waiter;
    for w: Waiter do
      if !free_found & !allocated[w] then
        free_found := true;
        free_waiter := w;
      end;
    end;
    for b: Bank do
      request[b] := stage[b].kind = NEW_PROBE | stage[b].kind = REPLAY_PROBE;
      grant[b] := false;
    end;
    walk_read := walk_valid;
    if !walk_valid & free_found then
      if request[grant_priority] then
        grant[grant_priority] := true;
        grant_priority := 1 - grant_priority;
      elsif request[1 - grant_priority] then
        grant[1 - grant_priority] := true;
      end;
    end;

    -- WALK
    if walk_valid then
      assert allocated[walk_pointer] "walker read a free waiter";
      entry := waiter[walk_pointer];
      assert entry.position >= drained & entry.position < next_position "walker wrote a position outside the window";
      assert isundefined(written[entry.position]) "position written twice";
      assert expected[entry.position] = walk_line "element taken from the wrong line";
      written[entry.position] := walk_line;
      allocated[walk_pointer] := false;
      undefine waiter[walk_pointer];
      walk_remaining := walk_remaining - 1;
      if walk_remaining = 0 then
        walk_valid := false;
        undefine walk_line;
        undefine walk_pointer;
        undefine walk_remaining;
      else
        assert !isundefined(entry.next) "chain ends before its count";
        walk_pointer := entry.next;
      end;
    end;
    if !walk_valid & staged_state = FULL then
      cover walk_read "walk continues into the staged line";
      walk_valid := true;
      walk_line := staged_line;
      walk_pointer := staged_head;
      walk_remaining := staged_count;
      staged_state := EMPTY;
      undefine staged_line;
      undefine staged_head;
      undefine staged_count;
    end;

    -- DECIDE
    for b: Bank do
      wrote[b] := false;
      woken[b] := false;
      outcome := HELD;
      if stage[b].kind != IDLE then
        if BYPASS & stage[b].bypass_hit then
          data := table[b];
        else
          data := stage[b].read_data;
        end;
      end;

      if stage[b].kind = RETURN_OP then
        assert data.state = PENDING & data.tag = stage[b].line "return for a line that is not pending";
        assert staged_state = WAITING & staged_line = stage[b].line "return without its staged line";
        staged_state := FULL;
        staged_head := data.head;
        staged_count := data.count;
        FreeEntry(table[b]);
        for i: ReplaySlot do
          if i < replay_count[b] then
            replay[b][i].ready := true;
          end;
        end;
        woken[b] := true;
        outcome := RETURNED;
      elsif (stage[b].kind = NEW_PROBE | stage[b].kind = REPLAY_PROBE) & grant[b] then
        if data.state = FREE then
          if !miss_hold then
            outcome := ALLOCATED;
          end;
        elsif data.tag = stage[b].probe.line then
          outcome := APPENDED;
        elsif stage[b].kind = REPLAY_PROBE | replay_count[b] < REPLAY_DEPTH then
          outcome := COLLIDED;
        end;
      end;

      if stage[b].kind = NEW_PROBE | stage[b].kind = REPLAY_PROBE then
        cover outcome = HELD & walk_read "probe held by a walk read";
        cover outcome = HELD & grant[1-b] "probe held by the other bank";
        cover outcome = HELD & !walk_read & !free_found "probe held without a free waiter";
        cover outcome = HELD & grant[b] & data.state = FREE "allocation held by the miss flag";
        cover outcome = HELD & grant[b] & data.state = PENDING "collision held by a full replay queue";
        cover outcome = COLLIDED & stage[b].kind = REPLAY_PROBE "replay collides again";
        cover outcome = ALLOCATED & stage[b].kind = REPLAY_PROBE "replay allocates";
        cover outcome = APPENDED & stage[b].kind = REPLAY_PROBE "replay appends";
        cover outcome = APPENDED & stage[b].bypass_hit "append through the bypass";
      end;
      cover stage[b].kind = RETURN_OP & stage[b].bypass_hit "return through the bypass";

      switch outcome
      case ALLOCATED:
        waiter[free_waiter].position := stage[b].probe.position;
        undefine waiter[free_waiter].next;
        allocated[free_waiter] := true;
        table[b].state := PENDING;
        table[b].tag := stage[b].probe.line;
        table[b].head := free_waiter;
        table[b].count := 1;
        push_line[pushes] := stage[b].probe.line;
        pushes := pushes + 1;
      case APPENDED:
        waiter[free_waiter].position := stage[b].probe.position;
        waiter[free_waiter].next := data.head;
        allocated[free_waiter] := true;
        table[b] := data;
        table[b].head := free_waiter;
        table[b].count := data.count + 1;
      case COLLIDED:
        if stage[b].kind = REPLAY_PROBE then
          replay[b][stage[b].slot].ready := false;
        else
          replay[b][replay_count[b]].probe := stage[b].probe;
          replay[b][replay_count[b]].ready := false;
          replay_count[b] := replay_count[b] + 1;
        end;
      else
      end;

      wrote[b] := outcome = ALLOCATED | outcome = APPENDED | outcome = RETURNED;
      if outcome != HELD & outcome != RETURNED then
        if stage[b].kind = NEW_PROBE then
          PopBankQueue(b);
        elsif outcome != COLLIDED then
          RemoveReplay(b, stage[b].slot);
        end;
      end;
    end;

    -- SELECT
    for b: Bank do
      ClearStage(stage[b]);
      chosen := false;
      if return_valid & staged_state = EMPTY then
        if BankOf(return_line) = b then
          stage[b].kind := RETURN_OP;
          stage[b].line := return_line;
          staged_state := WAITING;
          staged_line := return_line;
          return_valid := false;
          undefine return_line;
          chosen := true;
        end;
      end;
      if !chosen then
        for i: ReplaySlot do
          if !chosen & i < replay_count[b] then
            if replay[b][i].ready & (REPLAY_WAKE_SAME_CYCLE | !woken[b]) then
              stage[b].kind := REPLAY_PROBE;
              stage[b].probe := replay[b][i].probe;
              stage[b].slot := i;
              chosen := true;
            end;
          end;
        end;
      end;
      if !chosen & bank_queue_count[b] > 0 then
        stage[b].kind := NEW_PROBE;
        stage[b].probe := bank_queue[b][0];
        chosen := true;
      end;
      if chosen then
        stage[b].read_data := table_before[b];
        stage[b].bypass_hit := wrote[b];
      end;
    end;

    -- DISPATCH
    for lane := 0 to 1 do
      if lane < push then
        if lane = 0 then lane_line := lane0; else lane_line := lane1; end;
        bank_queue[BankOf(lane_line)][bank_queue_count[BankOf(lane_line)]].position := next_position;
        bank_queue[BankOf(lane_line)][bank_queue_count[BankOf(lane_line)]].line := lane_line;
        bank_queue_count[BankOf(lane_line)] := bank_queue_count[BankOf(lane_line)] + 1;
        expected[next_position] := lane_line;
        next_position := next_position + 1;
      end;
    end;

    -- MISS QUEUE
    if issue > 0 then
      assert !outstanding[miss_line[issue-1]] "two requests for one entry";
      outstanding[miss_line[issue-1]] := true;
      miss_valid[issue-1] := false;
      undefine miss_line[issue-1];
    end;
    for p := 0 to 1 do
      if p < pushes then
        placed := false;
        for m: MissSlot do
          if !placed & !miss_valid[m] then
            miss_valid[m] := true;
            miss_line[m] := push_line[p];
            placed := true;
          end;
        end;
        assert placed "miss queue overflow";
      end;
    end;
    free_count := 0;
    for m: MissSlot do
      if !miss_valid[m] then free_count := free_count + 1; end;
    end;
    miss_hold := free_count < MISS_HOLD_BELOW;

    -- RETURN
    if arrive > 0 & !return_valid_before then
      outstanding[arrive-1] := false;
      return_valid := true;
      return_line := arrive-1;
    end;

    -- DRAIN
    if !isundefined(written[drained]) then
      assert written[drained] = expected[drained] "drained element differs from its index";
      undefine written[drained];
      undefine expected[drained];
      drained := drained + 1;
    end;
  end;
end;

-- LIST END
rule "list complete"
  drained = INDICES
==>
begin
  for b: Bank do
    assert table[b].state = FREE & stage[b].kind = IDLE "bank busy after the list";
    assert bank_queue_count[b] = 0 & replay_count[b] = 0 "probe left after the list";
  end;
  for w: Waiter do
    assert !allocated[w] "waiter leaked";
  end;
  for m: MissSlot do
    assert !miss_valid[m] "miss left after the list";
  end;
  assert !walk_valid & staged_state = EMPTY & !return_valid "walker busy after the list";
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
