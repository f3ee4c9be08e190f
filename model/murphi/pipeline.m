-- Slice pipeline, stepped one clock cycle per rule. Descriptors, feedback,
-- path-table responses and timeouts are free inputs in every cycle, and the
-- tables and stages below change the way the RTL changes them at the edge.
-- There is one destination, so every operation meets on one count row, and
-- a path whose count reaches COUNT_MASK is masked as a count of 255 is.

const
  WINDOW: 2;
  PSN_SPACE: 4;
  PATHS: 3;
  COUNT_MASK: 1;
  RETRY_LIMIT: 2;
  REPLAY_DEPTH: 2;
  RETIRE_DEPTH: 2;
  WAITING: 2;

type
  Psn: 0..PSN_SPACE-1;
  Slot: 0..WINDOW-1;
  Path: 0..PATHS-1;
  Retry: 0..RETRY_LIMIT;
  Count: 0..3;
  Delta: 0..WINDOW;
  Signed: -4..4;
  OpKind: enum {New, Replay};
  Feedback: enum {None, Ack, Sack, Nack};
  Row: array [Path] of Count;

  Entry: record
    handle: Psn;
    path: Path;
    retry: Retry;
  end;

  Operation: record
    kind: OpKind;
    psn: Psn;
    handle: Psn;
    old_path: Path;
    retry: Retry;
    row: Row;
  end;

  Write: record
    kind: OpKind;
    psn: Psn;
    handle: Psn;
    path: Path;
    old_path: Path;
    retry: Retry;
  end;

  ReplayRequest: record
    psn: Psn;
    retry: Retry;
  end;

var
  -- window and PSN table
  base: Psn;
  next: Psn;
  written: Psn;
  entries: array [Slot] of Entry;
  acked: array [Slot] of boolean;
  retired: array [Slot] of boolean;
  pending: array [Slot] of boolean;

  -- count row and pending-delta register
  counts: Row;
  collected: array [Path] of Delta;

  -- operations waiting for path scores, then the write stage
  waiting: array [0..WAITING-1] of Operation;
  waiting_count: 0..WAITING;
  write_valid: boolean;
  write: Write;

  -- replay and retire queues
  replays: array [0..REPLAY_DEPTH-1] of ReplayRequest;
  replay_count: 0..REPLAY_DEPTH;
  retires: array [0..RETIRE_DEPTH-1] of Psn;
  retire_count: 0..RETIRE_DEPTH;

-- window arithmetic

function offset(p: Psn): Psn;
begin
  return (p + PSN_SPACE - base) % PSN_SPACE;
end;

function in_window(p: Psn): boolean;
begin
  return offset(p) < offset(next);
end;

function entry_written(p: Psn): boolean;
begin
  return offset(p) < offset(written);
end;

function successor(p: Psn): Psn;
begin
  return (p + 1) % PSN_SPACE;
end;

function slot(p: Psn): Slot;
begin
  return p % WINDOW;
end;

-- compare table: PSNs between a replay's entry read and its entry write

function replay_in_flight(p: Psn): boolean;
begin
  if write_valid & write.kind = Replay & write.psn = p then
    return true;
  end;
  for i: 0..WAITING-1 do
    if i < waiting_count & waiting[i].kind = Replay & waiting[i].psn = p then
      return true;
    end;
  end;
  return false;
end;

-- Used only to keep a new PSN from meeting an older one with the same
-- value in the replay queue, which the 16-bit PSN space rules out.
function queued_for_replay(p: Psn): boolean;
begin
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & replays[i].psn = p then
      return true;
    end;
  end;
  return false;
end;

procedure push_retire(p: Psn);
begin
  retires[retire_count] := p;
  retire_count := retire_count + 1;
end;

procedure push_replay(p: Psn; r: Retry);
begin
  replays[replay_count].psn := p;
  replays[replay_count].retry := r;
  replay_count := replay_count + 1;
  pending[slot(p)] := true;
end;

-- feedback that the receiver can send in this state

function feedback_possible(kind: Feedback; p: Psn; r: Retry): boolean;
begin
  switch kind
  case None:
    return p = 0 & r = 0;
  case Ack:
    return r = 0 & (!in_window(p) | entry_written(p));
  case Sack:
    return r = 0
      & (!in_window(p) | entry_written(p))
      & (!in_window(successor(p)) | entry_written(successor(p)));
  case Nack:
    if !in_window(p) | !entry_written(p) then
      return false;
    end;
    if r > entries[slot(p)].retry then
      return false;
    end;
    return replay_count < REPLAY_DEPTH | acked[slot(p)] | pending[slot(p)];
  end;
  return false;
end;

procedure acknowledge(p: Psn);
begin
  if in_window(p) then
    if !acked[slot(p)] then
      acked[slot(p)] := true;
      push_retire(p);
    end;
  end;
end;

startstate
begin
  base := 0;
  next := 0;
  written := 0;
  undefine entries;
  for s: Slot do
    acked[s] := false;
    retired[s] := false;
    pending[s] := false;
  end;
  for pa: Path do
    counts[pa] := 0;
    collected[pa] := 0;
  end;
  undefine waiting;
  waiting_count := 0;
  write_valid := false;
  undefine write;
  undefine replays;
  replay_count := 0;
  undefine retires;
  retire_count := 0;
end;

ruleset descriptor: boolean; kind: Feedback; fb_psn: Psn; fb_retry: Retry;
        response: boolean; scan: 0..WINDOW do
  rule "clock"
    feedback_possible(kind, fb_psn, fb_retry)
  ==>
  var psn_port_busy: boolean;
  var count_port_busy: boolean;
  var started: boolean;
  var p: Psn;
  var op: Operation;
  var landed: array [Path] of Signed;
  var newest: Signed;
  var best: Signed;
  var chosen: Signed;
  var next_write_valid: boolean;
  var next_write: Write;
  var clear_pending: Signed;
  var retire_path: Signed;
  var assigned: boolean;
  var retire_blocked: boolean;
  begin
    assigned := false;

    -- The compare table is looked up before any stage moves, as a registered
    -- table would be. A lookup after the move misses a replay that is
    -- passing from selection to the write stage in this cycle.
    retire_blocked := retire_count > 0 & replay_in_flight(retires[0]);
    psn_port_busy := write_valid;
    count_port_busy := write_valid;
    clear_pending := -1;
    retire_path := -1;
    next_write_valid := false;
    undefine next_write;

    -- selection for the oldest operation with its scores
    if response & waiting_count > 0 then
      op := waiting[0];
      best := 4;
      chosen := -1;
      for pa: Path do
        newest := op.row[pa] - collected[pa];
        if write_valid then
          if write.path = pa then
            newest := newest + 1;
          end;
          if write.kind = Replay & write.old_path = pa then
            newest := newest - 1;
          end;
        end;
        if newest < COUNT_MASK & !(op.kind = Replay & op.old_path = pa) & newest < best then
          best := newest;
          chosen := pa;
        end;
      end;
      if chosen < 0 then
        error "no path left for an operation";
      end;
      next_write_valid := true;
      next_write.kind := op.kind;
      next_write.psn := op.psn;
      next_write.handle := op.handle;
      next_write.path := chosen;
      next_write.retry := op.retry;
      if op.kind = Replay then
        next_write.old_path := op.old_path;
      end;
      for i: 0..WAITING-2 do
        waiting[i] := waiting[i + 1];
      end;
      undefine waiting[WAITING-1];
      waiting_count := waiting_count - 1;
    end;

    -- replay start: entry read and count row read
    started := false;
    if !psn_port_busy & replay_count > 0 & waiting_count < WAITING then
      started := true;
      psn_port_busy := true;
      count_port_busy := true;
      p := replays[0].psn;
      if !in_window(p) then
        clear_pending := slot(p);
      elsif acked[slot(p)] then
        clear_pending := slot(p);
      else
        alias e: entries[slot(p)] do
          if isundefined(e.handle) then
            error "replay reads an entry that was never written";
          end;
          if replays[0].retry != e.retry then
            clear_pending := slot(p);
          elsif e.retry = RETRY_LIMIT then
            clear_pending := slot(p);
            acked[slot(p)] := true;
            push_retire(p);
          else
            assert e.handle = p "replay reads another packet's entry";
            undefine op;
            op.kind := Replay;
            op.psn := p;
            op.handle := e.handle;
            op.old_path := e.path;
            op.retry := e.retry + 1;
            op.row := counts;
            waiting[waiting_count] := op;
            waiting_count := waiting_count + 1;
          end;
        end;
      end;
      for i: 0..REPLAY_DEPTH-2 do
        replays[i] := replays[i + 1];
      end;
      undefine replays[REPLAY_DEPTH-1];
      replay_count := replay_count - 1;
    end;

    -- new packet start: PSN and count row read
    if descriptor & !started & !count_port_busy & waiting_count < WAITING
       & offset(next) < WINDOW & !queued_for_replay(next) then
      count_port_busy := true;
      undefine op;
      op.kind := New;
      op.psn := next;
      op.handle := next;
      op.retry := 0;
      op.row := counts;
      waiting[waiting_count] := op;
      waiting_count := waiting_count + 1;
      assigned := true;
    end;

    -- retire engine waits while the PSN is in the compare table
    if retire_count > 0 & !psn_port_busy then
      p := retires[0];
      if !retire_blocked then
        psn_port_busy := true;
        assert in_window(p) "retirement of a PSN behind the base";
        retire_path := entries[slot(p)].path;
        retired[slot(p)] := true;
        for i: 0..RETIRE_DEPTH-2 do
          if i + 1 < retire_count then
            retires[i] := retires[i + 1];
          else
            undefine retires[i];
          end;
        end;
        undefine retires[RETIRE_DEPTH-1];
        retire_count := retire_count - 1;
      end;
    end;

    -- Feedback goes first, and the scan sees a pending bit that a NACK sets in
    -- the same cycle. With the bit taken from the start of the cycle, both
    -- push one PSN.
    switch kind
    case Ack:
      acknowledge(fb_psn);
    case Sack:
      acknowledge(fb_psn);
      acknowledge(successor(fb_psn));
    case Nack:
      if !acked[slot(fb_psn)] & !pending[slot(fb_psn)] then
        push_replay(fb_psn, fb_retry);
      end;
    end;

    -- timeout scan in a free PSN table cycle
    if scan > 0 & !psn_port_busy then
      p := (base + scan - 1) % PSN_SPACE;
      if entry_written(p) & !acked[slot(p)] & !pending[slot(p)] & replay_count < REPLAY_DEPTH then
        push_replay(p, entries[slot(p)].retry);
      end;
    end;

    if clear_pending >= 0 then
      pending[clear_pending] := false;
    end;

    -- count row write: the operation's delta with the collected decrements folded in
    for pa: Path do
      landed[pa] := 0;
    end;
    if write_valid | !count_port_busy then
      for pa: Path do
        landed[pa] := - collected[pa];
        collected[pa] := 0;
      end;
    end;
    if write_valid then
      landed[write.path] := landed[write.path] + 1;
      if write.kind = Replay then
        landed[write.old_path] := landed[write.old_path] - 1;
      end;
    end;
    for pa: Path do
      counts[pa] := counts[pa] + landed[pa];
      for i: 0..WAITING-1 do
        if i < waiting_count then
          waiting[i].row[pa] := waiting[i].row[pa] + landed[pa];
        end;
      end;
    end;
    if retire_path >= 0 then
      collected[retire_path] := collected[retire_path] + 1;
    end;

    -- entry write and transmit descriptor
    if write_valid then
      assert in_window(write.psn) "entry write for a PSN outside the window";
      assert write.handle = write.psn "transmit descriptor carries another packet's handle";
      entries[slot(write.psn)].handle := write.handle;
      entries[slot(write.psn)].path := write.path;
      entries[slot(write.psn)].retry := write.retry;
      if write.kind = New then
        assert write.psn = written "first entry writes out of order";
        written := successor(written);
      else
        pending[slot(write.psn)] := false;
      end;
    end;
    write_valid := next_write_valid;
    write := next_write;
    if assigned then
      next := successor(next);
    end;

    -- window advance past one retired PSN
    if base != written & retired[slot(base)] & !replay_in_flight(base) then
      acked[slot(base)] := false;
      retired[slot(base)] := false;
      undefine entries[slot(base)];
      base := successor(base);
    end;
  end;
end;

-- checks

function on_path(pa: Path): Signed;
var n: Signed;
begin
  n := 0;
  for p: Psn do
    if entry_written(p) & !retired[slot(p)] then
      if entries[slot(p)].path = pa then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function replays_for(s: Slot): Signed;
var n: Signed;
begin
  n := 0;
  for i: 0..REPLAY_DEPTH-1 do
    if i < replay_count & slot(replays[i].psn) = s then
      n := n + 1;
    end;
  end;
  for i: 0..WAITING-1 do
    if i < waiting_count & waiting[i].kind = Replay & slot(waiting[i].psn) = s then
      n := n + 1;
    end;
  end;
  if write_valid & write.kind = Replay & slot(write.psn) = s then
    n := n + 1;
  end;
  return n;
end;

invariant "count row matches the PSN table"
  forall pa: Path do
    counts[pa] - collected[pa] = on_path(pa)
  end;

invariant "no count past the mask"
  forall pa: Path do
    counts[pa] <= COUNT_MASK
  end;

invariant "at most one replay of a PSN in flight, and only with its pending bit"
  forall s: Slot do
    replays_for(s) <= 1 & pending[s] = (replays_for(s) = 1)
  end;

invariant "base never passes a PSN in flight"
  (forall i: 0..WAITING-1 do i < waiting_count -> in_window(waiting[i].psn) end)
  & (write_valid -> in_window(write.psn))
  & (forall i: 0..RETIRE_DEPTH-1 do i < retire_count -> in_window(retires[i]) end);

liveness "the window drains"
  base = next;

-- scenarios that must be reached

cover "two operations wait for scores"
  waiting_count = WAITING;

cover "a retirement waits for a replay's entry write"
  retire_count > 0 & replay_in_flight(retires[0]);

cover "collected decrements fold into a write"
  write_valid & exists pa: Path do collected[pa] > 0 end;

cover "replay queue full"
  replay_count = REPLAY_DEPTH;

cover "a packet on its last copy"
  exists s: Slot do !isundefined(entries[s].retry) & entries[s].retry = RETRY_LIMIT end;
