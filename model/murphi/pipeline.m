-- Slice pipeline, stepped one clock cycle per rule. Descriptors, feedback,
-- path-table responses and timeouts are free inputs in every cycle, and the
-- tables and stages below change the way the RTL changes them at the edge.
-- Two destinations, one in each count bank, give two count rows, and a path
-- whose count reaches COUNT_MASK is masked as a count of 255 is.
--
-- Left out are path scores (the least count wins, the lowest path on a tie),
-- transmit credits, the four op slots (never all in use at this window), the
-- second PSN bank, the order and latency of path-table answers (scores may
-- come in any cycle), the holder read's turn at the count port (a holder
-- takes its row at the start, which gives the same value), a change of
-- pending row (each row keeps its own pending delta), the read_held cycle of
-- the replay engine, and the wait of a failed report for the inject path.
-- The retry limit is 1, because a limit of 2 triples the states and the
-- liveness check then runs far past five minutes. The start allowance is
-- held to 12 cycles, against the RTL's 20: 16 passes in about four minutes,
-- and 20 passed once in 295 s (526,372 states), too near the limit to run
-- by default.

const
  WINDOW: 2;
  PSN_SPACE: 4;
  PATHS: 3;
  DESTS: 2;
  COUNT_MASK: 1;
  RETRY_LIMIT: 1;
  REPLAY_DEPTH: 2;
  RETIRE_DEPTH: 2;
  WAITING: 2;
  LEAD_LIMIT: 12;
  START_COST: 4;

type
  Psn: 0..PSN_SPACE-1;
  Slot: 0..WINDOW-1;
  Path: 0..PATHS-1;
  Dest: 0..DESTS-1;
  Retry: 0..RETRY_LIMIT;
  Count: 0..3;
  Delta: 0..WINDOW;
  Signed: -4..4;
  Age: 0..3;
  Lead: 0..LEAD_LIMIT;
  OpKind: enum {New, Replay};
  Feedback: enum {None, Ack, Sack, Nack};
  Row: array [Path] of Count;

  Entry: record
    handle: Psn;
    dest: Dest;
    path: Path;
    retry: Retry;
  end;

  Operation: record
    kind: OpKind;
    psn: Psn;
    handle: Psn;
    dest: Dest;
    old_path: Path;
    retry: Retry;
    row: Row;
  end;

  Selected: record
    kind: OpKind;
    psn: Psn;
    handle: Psn;
    dest: Dest;
    path: Path;
    old_path: Path;
    retry: Retry;
  end;

  Offer: record
    psn: Psn;
    failed: boolean;
    entry: Entry;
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

  -- count rows and their pending deltas
  counts: array [Dest] of Row;
  collected: array [Dest] of array [Path] of Delta;

  -- start allowance
  start_lead: Lead;
  start_recent: boolean;

  -- selection spacing
  sum_age: Age;
  sum_last_dest: Dest;

  -- operations waiting for scores, then the sum, group and write stages
  waiting: array [0..WAITING-1] of Operation;
  waiting_count: 0..WAITING;
  sum_valid: boolean;
  sum_stage: Selected;
  group_valid: boolean;
  group_stage: Selected;
  write_valid: boolean;
  write: Selected;

  -- replay engine, replay and retire queues
  offer_valid: boolean;
  offer: Offer;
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
  if offer_valid & offer.psn = p then
    return true;
  end;
  for i: 0..WAITING-1 do
    if i < waiting_count & waiting[i].kind = Replay & waiting[i].psn = p then
      return true;
    end;
  end;
  if sum_valid & sum_stage.kind = Replay & sum_stage.psn = p then
    return true;
  end;
  if group_valid & group_stage.kind = Replay & group_stage.psn = p then
    return true;
  end;
  if write_valid & write.kind = Replay & write.psn = p then
    return true;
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

-- Selection is open every other cycle, and for the count row of the
-- operation selected last only once that operation's count write has
-- reached the row holders, four cycles after its selection.
function sum_open(d: Dest): boolean;
begin
  return sum_age = 3 | (sum_age != 0 & d != sum_last_dest);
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

procedure pop_replay();
begin
  for i: 0..REPLAY_DEPTH-2 do
    replays[i] := replays[i + 1];
  end;
  undefine replays[REPLAY_DEPTH-1];
  replay_count := replay_count - 1;
end;

procedure add_waiting(op: Operation);
begin
  waiting[waiting_count] := op;
  waiting_count := waiting_count + 1;
end;

-- Inputs are offered only where they can change the state, since any other
-- value of an input gives the same next state as its idle value.

function unacked(p: Psn): boolean;
begin
  return in_window(p) & entry_written(p) & !acked[slot(p)];
end;

function feedback_useful(kind: Feedback; p: Psn; r: Retry): boolean;
begin
  switch kind
  case None:
    return p = 0 & r = 0;
  case Ack:
    return r = 0 & unacked(p);
  case Sack:
    return r = 0 & unacked(p) & unacked(successor(p));
  case Nack:
    return unacked(p) & r <= entries[slot(p)].retry & !pending[slot(p)]
      & replay_count < REPLAY_DEPTH;
  end;
  return false;
end;

function inputs_useful(descriptor: 0..DESTS; kind: Feedback; fb_psn: Psn; fb_retry: Retry;
                       response: boolean; scan: 0..WINDOW): boolean;
var p: Psn;
begin
  if descriptor > 0 then
    if start_lead < START_COST | start_recent | offer_valid | offset(next) >= WINDOW then
      return false;
    end;
  end;
  if response then
    if waiting_count = 0 then
      return false;
    end;
    if !sum_open(waiting[0].dest) then
      return false;
    end;
  end;
  if scan > 0 then
    p := (base + scan - 1) % PSN_SPACE;
    if write_valid | !entry_written(p) | acked[slot(p)] | pending[slot(p)] then
      return false;
    end;
  end;
  return feedback_useful(kind, fb_psn, fb_retry);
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
  for d: Dest do
    for pa: Path do
      counts[d][pa] := 0;
      collected[d][pa] := 0;
    end;
  end;
  start_lead := LEAD_LIMIT;
  start_recent := false;
  sum_age := 3;
  undefine sum_last_dest;
  undefine waiting;
  waiting_count := 0;
  sum_valid := false;
  undefine sum_stage;
  group_valid := false;
  undefine group_stage;
  write_valid := false;
  undefine write;
  offer_valid := false;
  undefine offer;
  undefine replays;
  replay_count := 0;
  undefine retires;
  retire_count := 0;
end;

-- A descriptor names its destination, and 0 means no descriptor.
ruleset descriptor: 0..DESTS; kind: Feedback; fb_psn: Psn; fb_retry: Retry;
        response: boolean; scan: 0..WINDOW do
  rule "clock"
    inputs_useful(descriptor, kind, fb_psn, fb_retry, response, scan)
  ==>
  var psn_port_busy: boolean;
  var can_start: boolean;
  var started: boolean;
  var start_dest: Signed;
  var offered: boolean;
  var selected: boolean;
  var p: Psn;
  var op: Operation;
  var landed: array [Dest] of array [Path] of Signed;
  var newest: Signed;
  var best: Signed;
  var chosen: Signed;
  var next_sum: Selected;
  var clear_pending: Signed;
  var retire_path: Signed;
  var retire_dest: Dest;
  var assigned: boolean;
  var retire_blocked: boolean;
  begin
    assigned := false;

    -- The compare table is looked up before any stage moves, as a registered
    -- table would be. A lookup after the move misses a replay that is
    -- passing from one stage to the next in this cycle.
    retire_blocked := retire_count > 0 & replay_in_flight(retires[0]);
    psn_port_busy := write_valid;
    can_start := start_lead >= START_COST & !start_recent;
    offered := offer_valid;
    started := false;
    start_dest := -1;
    clear_pending := -1;
    retire_path := -1;
    undefine retire_dest;
    selected := false;
    undefine next_sum;

    -- selection of the oldest operation, from its holder and pending delta
    if response & waiting_count > 0 then
      op := waiting[0];
      if sum_open(op.dest) then
        selected := true;
        best := 4;
        chosen := -1;
        for pa: Path do
          newest := op.row[pa] - collected[op.dest][pa];
          if newest < COUNT_MASK & !(op.kind = Replay & op.old_path = pa) & newest < best then
            best := newest;
            chosen := pa;
          end;
        end;
        if chosen < 0 then
          error "no path left for an operation";
        end;
        next_sum.kind := op.kind;
        next_sum.psn := op.psn;
        next_sum.handle := op.handle;
        next_sum.dest := op.dest;
        next_sum.path := chosen;
        next_sum.retry := op.retry;
        if op.kind = Replay then
          next_sum.old_path := op.old_path;
        end;
        for i: 0..WAITING-2 do
          waiting[i] := waiting[i + 1];
        end;
        undefine waiting[WAITING-1];
        waiting_count := waiting_count - 1;
      end;
    end;

    -- replay or failed report start from the held entry
    if offered & can_start then
      started := true;
      p := offer.psn;
      if offer.failed then
        clear_pending := slot(p);
        acknowledge(p);
      else
        undefine op;
        op.kind := Replay;
        op.psn := p;
        op.handle := offer.entry.handle;
        op.dest := offer.entry.dest;
        op.old_path := offer.entry.path;
        op.retry := offer.entry.retry + 1;
        op.row := counts[op.dest];
        add_waiting(op);
        start_dest := op.dest;
      end;
      offer_valid := false;
      undefine offer;
    end;

    -- replay engine entry read
    if !offered & replay_count > 0 & !psn_port_busy then
      psn_port_busy := true;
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
          else
            assert e.handle = p "replay reads another packet's entry";
            offer_valid := true;
            offer.psn := p;
            offer.failed := e.retry >= RETRY_LIMIT;
            offer.entry := e;
          end;
        end;
      end;
      pop_replay();
    end;

    -- new packet start, after any held replay
    if descriptor > 0 & can_start & !offered & waiting_count < WAITING
       & offset(next) < WINDOW & !queued_for_replay(next) then
      started := true;
      undefine op;
      op.kind := New;
      op.psn := next;
      op.handle := next;
      op.dest := descriptor - 1;
      op.retry := 0;
      op.row := counts[op.dest];
      add_waiting(op);
      start_dest := op.dest;
      assigned := true;
    end;

    -- retire engine waits while the PSN is in the compare table
    if retire_count > 0 & !psn_port_busy then
      p := retires[0];
      if !retire_blocked then
        psn_port_busy := true;
        assert in_window(p) "retirement of a PSN behind the base";
        retire_path := entries[slot(p)].path;
        retire_dest := entries[slot(p)].dest;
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

    -- Count write with the pending delta folded in. A row's pending delta is
    -- also written on its own when its bank has neither a write nor a new
    -- holder in this cycle. Every holder of the row takes the written value
    -- at the edge, which is the only forwarding that selection gets.
    for d: Dest do
      for pa: Path do
        landed[d][pa] := 0;
      end;
      if (write_valid & write.dest = d) | start_dest != d then
        for pa: Path do
          landed[d][pa] := - collected[d][pa];
          collected[d][pa] := 0;
        end;
      end;
    end;
    if write_valid then
      landed[write.dest][write.path] := landed[write.dest][write.path] + 1;
      if write.kind = Replay then
        landed[write.dest][write.old_path] := landed[write.dest][write.old_path] - 1;
      end;
    end;
    for d: Dest do
      for pa: Path do
        counts[d][pa] := counts[d][pa] + landed[d][pa];
        for i: 0..WAITING-1 do
          if i < waiting_count & waiting[i].dest = d then
            waiting[i].row[pa] := waiting[i].row[pa] + landed[d][pa];
          end;
        end;
      end;
    end;
    if retire_path >= 0 then
      collected[retire_dest][retire_path] := collected[retire_dest][retire_path] + 1;
    end;

    -- entry write and transmit descriptor
    if write_valid then
      assert in_window(write.psn) "entry write for a PSN outside the window";
      assert write.handle = write.psn "transmit descriptor carries another packet's handle";
      entries[slot(write.psn)].handle := write.handle;
      entries[slot(write.psn)].dest := write.dest;
      entries[slot(write.psn)].path := write.path;
      entries[slot(write.psn)].retry := write.retry;
      if write.kind = New then
        assert write.psn = written "first entry writes out of order";
        written := successor(written);
      else
        pending[slot(write.psn)] := false;
      end;
    end;

    -- select stages move with no forwarding into selection
    write_valid := group_valid;
    write := group_stage;
    group_valid := sum_valid;
    group_stage := sum_stage;
    sum_valid := selected;
    sum_stage := next_sum;

    -- selection age and row
    if selected then
      sum_age := 0;
      sum_last_dest := next_sum.dest;
    elsif sum_age != 3 then
      sum_age := sum_age + 1;
      if sum_age = 3 then
        undefine sum_last_dest;
      end;
    end;

    -- start allowance
    start_recent := started;
    if started then
      start_lead := start_lead - (START_COST - 1);
    else
      if start_lead != LEAD_LIMIT then
        start_lead := start_lead + 1;
      end;
    end;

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

-- Every written, unretired PSN adds one to its row and path.
function rows_match(): boolean;
var expected: array [Dest] of array [Path] of Signed;
var p: Psn;
begin
  for d: Dest do
    for pa: Path do
      expected[d][pa] := counts[d][pa] - collected[d][pa];
    end;
  end;
  for k: 0..WINDOW-1 do
    p := (base + k) % PSN_SPACE;
    if k < offset(written) & !retired[slot(p)] then
      alias e: entries[slot(p)] do
        expected[e.dest][e.path] := expected[e.dest][e.path] - 1;
      end;
    end;
  end;
  return forall d: Dest do forall pa: Path do expected[d][pa] = 0 end end;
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
  if offer_valid & slot(offer.psn) = s then
    n := n + 1;
  end;
  for i: 0..WAITING-1 do
    if i < waiting_count & waiting[i].kind = Replay & slot(waiting[i].psn) = s then
      n := n + 1;
    end;
  end;
  if sum_valid & sum_stage.kind = Replay & slot(sum_stage.psn) = s then
    n := n + 1;
  end;
  if group_valid & group_stage.kind = Replay & slot(group_stage.psn) = s then
    n := n + 1;
  end;
  if write_valid & write.kind = Replay & slot(write.psn) = s then
    n := n + 1;
  end;
  return n;
end;

invariant "count rows match the PSN table"
  rows_match();

invariant "no count past the mask"
  forall d: Dest do
    forall pa: Path do
      counts[d][pa] <= COUNT_MASK
    end
  end;

invariant "at most one replay of a PSN in flight, and only with its pending bit"
  forall s: Slot do
    replays_for(s) <= 1 & pending[s] = (replays_for(s) = 1)
  end;

invariant "base never passes a PSN in flight"
  (forall i: 0..WAITING-1 do i < waiting_count -> in_window(waiting[i].psn) end)
  & (offer_valid -> in_window(offer.psn))
  & (sum_valid -> in_window(sum_stage.psn))
  & (group_valid -> in_window(group_stage.psn))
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
  write_valid & exists pa: Path do collected[write.dest][pa] > 0 end;

cover "replay queue full"
  replay_count = REPLAY_DEPTH;

cover "a packet on its last copy"
  exists s: Slot do !isundefined(entries[s].retry) & entries[s].retry = RETRY_LIMIT end;

cover "two selections two cycles apart on different rows"
  write_valid & sum_valid & write.dest != sum_stage.dest;

cover "an operation waits for the count write on its row"
  waiting_count > 0 & sum_age != 0 & !sum_open(waiting[0].dest);

-- The allowance is full at every start while starts are four or more cycles
-- apart, so the first start on a part-spent allowance comes less than four
-- cycles after the start before it.
cover "a start on a part-spent allowance"
  start_recent & start_lead < LEAD_LIMIT - (START_COST - 1);

cover "a replay waits for a start allowance"
  offer_valid & start_lead < START_COST;
