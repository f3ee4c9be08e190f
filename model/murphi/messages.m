-- Message protocol of one slice: new packets, the network, the receiver and
-- the feedback that retires or replays them. The network loses, reorders and
-- repeats messages, and each table operation is atomic here, since the
-- pipeline model covers their timing. Each buffer handle is the packet's own
-- PSN, so an entry left over from an earlier packet shows at once. Queue
-- pairs are left out because the slice keeps no state per queue pair.

const
  WINDOW: 2;
  PSN_SPACE: 4;
  PATHS: 2;
  RETRY_LIMIT: 1;
  REPLAY_DEPTH: 2;
  NETWORK_SIZE: 2;
  SACK_WIDTH: 2;

type
  Psn: 0..PSN_SPACE-1;
  Slot: 0..WINDOW-1;
  Path: 0..PATHS-1;
  Retry: 0..RETRY_LIMIT;
  Count: 0..WINDOW;
  Channel: scalarset(NETWORK_SIZE);
  Kind: enum {Data, Ack, Sack, Nack};

  Message: record
    kind: Kind;
    psn: Psn;
    retry: Retry;
    bits: array [0..SACK_WIDTH-1] of boolean;
  end;

  Entry: record
    handle: Psn;
    path: Path;
    retry: Retry;
  end;

  Replay: record
    psn: Psn;
    retry: Retry;
  end;

var
  network: array [Channel] of Message;

  -- slice
  base: Psn;
  next: Psn;
  written: Psn;
  entries: array [Slot] of Entry;
  acked: array [Slot] of boolean;
  pending: array [Slot] of boolean;
  counts: array [Path] of Count;
  queue: array [0..REPLAY_DEPTH-1] of Replay;
  queued: 0..REPLAY_DEPTH;

  -- receiver
  received: array [Psn] of boolean;

  -- reference state for the checks
  reported: array [Psn] of array [Retry] of boolean;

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

-- network

function network_full(): boolean;
begin
  return forall c: Channel do !isundefined(network[c].kind) end;
end;

procedure transmit(m: Message);
begin
  for c: Channel do
    if isundefined(network[c].kind) then
      network[c] := m;
      return;
    end;
  end;
end;

-- A PSN is given to a new packet only once nothing about its previous packet
-- is left in the network or the replay queue. This stands for the 16-bit PSN
-- space outliving every message and queue entry.
function mentioned(p: Psn): boolean;
begin
  for c: Channel do
    if !isundefined(network[c].kind) then
      if network[c].kind = Sack then
        for i: 0..SACK_WIDTH-1 do
          if network[c].bits[i] & (network[c].psn + i) % PSN_SPACE = p then
            return true;
          end;
        end;
      elsif network[c].psn = p then
        return true;
      end;
    end;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i < queued & queue[i].psn = p then
      return true;
    end;
  end;
  return false;
end;

-- slice actions

procedure retire(p: Psn);
begin
  if in_window(p) then
    if !entry_written(p) then
      error "feedback for a PSN that was never sent";
    end;
    if !acked[slot(p)] then
      assert received[p] "retired a packet that was never delivered";
      acked[slot(p)] := true;
      counts[entries[slot(p)].path] := counts[entries[slot(p)].path] - 1;
    end;
  end;
end;

procedure push_replay(p: Psn; r: Retry);
begin
  queue[queued].psn := p;
  queue[queued].retry := r;
  queued := queued + 1;
  pending[slot(p)] := true;
end;

procedure pop_replay();
begin
  for i: 0..REPLAY_DEPTH-2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[REPLAY_DEPTH-1];
  queued := queued - 1;
end;

function replay_stale(): boolean;
var p: Psn;
begin
  p := queue[0].psn;
  return !in_window(p) | acked[slot(p)] | queue[0].retry != entries[slot(p)].retry;
end;

startstate
begin
  undefine network;
  base := 0;
  next := 0;
  written := 0;
  undefine entries;
  for s: Slot do
    acked[s] := false;
    pending[s] := false;
  end;
  for pa: Path do
    counts[pa] := 0;
  end;
  undefine queue;
  queued := 0;
  for p: Psn do
    received[p] := false;
  end;
  undefine reported;
end;

-- intake

rule "assign PSN"
  offset(next) < WINDOW & !mentioned(next)
==>
begin
  for r: Retry do
    reported[next][r] := false;
  end;
  next := successor(next);
end;

ruleset pa: Path do
  rule "send new packet"
    written != next & counts[pa] < WINDOW
  ==>
  var m: Message;
  begin
    entries[slot(written)].handle := written;
    entries[slot(written)].path := pa;
    entries[slot(written)].retry := 0;
    counts[pa] := counts[pa] + 1;

    undefine m;
    m.kind := Data;
    m.psn := written;
    m.retry := 0;
    transmit(m);

    written := successor(written);
  end;
end;

-- network and receiver

ruleset c: Channel do
  rule "lose message"
    !isundefined(network[c].kind)
  ==>
  begin
    undefine network[c];
  end;

  rule "lose data, receiver sends NACK"
    !isundefined(network[c].kind) & network[c].kind = Data
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := Nack;
    m.psn := network[c].psn;
    m.retry := network[c].retry;
    reported[m.psn][m.retry] := true;
    network[c] := m;
  end;

  -- A receiver that sees a gap may NACK a copy that is only late.
  rule "NACK a late copy"
    !isundefined(network[c].kind) & network[c].kind = Data & !network_full()
  ==>
  var m: Message;
  begin
    undefine m;
    m.kind := Nack;
    m.psn := network[c].psn;
    m.retry := network[c].retry;
    reported[m.psn][m.retry] := true;
    transmit(m);
  end;

  rule "repeat NACK"
    !isundefined(network[c].kind) & network[c].kind = Nack & !network_full()
  ==>
  begin
    transmit(network[c]);
  end;

  -- The receiver answers a copy with nothing, an ACK, or a SACK block that
  -- starts at the copy's PSN or the one before it.
  ruleset answer: 0..3 do
    rule "deliver data"
      !isundefined(network[c].kind) & network[c].kind = Data
    ==>
    var p: Psn;
    var start: Psn;
    begin
      p := network[c].psn;
      if in_window(p) then
        received[p] := true;
      end;
      undefine network[c];
      if answer = 1 then
        network[c].kind := Ack;
        network[c].psn := p;
      elsif answer > 1 then
        start := (p + PSN_SPACE + 2 - answer) % PSN_SPACE;
        network[c].kind := Sack;
        network[c].psn := start;
        for i: 0..SACK_WIDTH-1 do
          network[c].bits[i] := received[(start + i) % PSN_SPACE];
        end;
      end;
    end;
  end;

  rule "ACK arrives"
    !isundefined(network[c].kind) & network[c].kind = Ack
  ==>
  begin
    retire(network[c].psn);
    undefine network[c];
  end;

  rule "SACK arrives"
    !isundefined(network[c].kind) & network[c].kind = Sack
  ==>
  begin
    for i: 0..SACK_WIDTH-1 do
      if network[c].bits[i] then
        retire((network[c].psn + i) % PSN_SPACE);
      end;
    end;
    undefine network[c];
  end;

  -- A NACK that would be queued waits while the replay queue is full.
  rule "NACK arrives"
    !isundefined(network[c].kind) & network[c].kind = Nack
    & (queued < REPLAY_DEPTH | !in_window(network[c].psn)
       | acked[slot(network[c].psn)] | pending[slot(network[c].psn)])
  ==>
  var p: Psn;
  begin
    p := network[c].psn;
    if in_window(p) & !entry_written(p) then
      error "NACK for a PSN that was never sent";
    end;
    if in_window(p) & !acked[slot(p)] & !pending[slot(p)] then
      push_replay(p, network[c].retry);
    end;
    undefine network[c];
  end;
end;

-- timeout scan

ruleset p: Psn do
  rule "timeout"
    in_window(p) & entry_written(p) & !acked[slot(p)] & !pending[slot(p)]
    & queued < REPLAY_DEPTH
  ==>
  begin
    reported[p][entries[slot(p)].retry] := true;
    push_replay(p, entries[slot(p)].retry);
  end;
end;

-- replay engine

rule "drop stale replay"
  queued > 0 & replay_stale()
==>
begin
  pending[slot(queue[0].psn)] := false;
  pop_replay();
end;

rule "report failed"
  queued > 0 & !replay_stale() & entries[slot(queue[0].psn)].retry >= RETRY_LIMIT
==>
var p: Psn;
begin
  p := queue[0].psn;
  assert reported[p][RETRY_LIMIT] "packet failed before its last copy was reported lost";
  acked[slot(p)] := true;
  counts[entries[slot(p)].path] := counts[entries[slot(p)].path] - 1;
  pending[slot(p)] := false;
  pop_replay();
end;

ruleset pa: Path do
  rule "send replay"
    queued > 0 & !replay_stale() & entries[slot(queue[0].psn)].retry < RETRY_LIMIT
    & pa != entries[slot(queue[0].psn)].path & counts[pa] < WINDOW
  ==>
  var p: Psn;
  var m: Message;
  begin
    p := queue[0].psn;
    alias e: entries[slot(p)] do
      if isundefined(e.handle) then
        error "replay reads an entry that was never written";
      end;
      assert e.handle = p "replay carries another packet's entry";
      assert reported[p][e.retry] "replay of a copy that was never reported lost";

      counts[e.path] := counts[e.path] - 1;
      counts[pa] := counts[pa] + 1;
      e.path := pa;
      e.retry := e.retry + 1;

      undefine m;
      m.kind := Data;
      m.psn := p;
      m.retry := e.retry;
      transmit(m);
    end;
    pending[slot(p)] := false;
    pop_replay();
  end;
end;

-- window advance

-- After the base moves, every PSN in the state is renumbered down by one so
-- that the base always reads 0. This folds the rotations of the PSN space
-- into one state and changes no behaviour.
procedure renumber();
var old_entries: array [Slot] of Entry;
var old_acked: array [Slot] of boolean;
var old_pending: array [Slot] of boolean;
begin
  next := (next + PSN_SPACE - 1) % PSN_SPACE;
  written := (written + PSN_SPACE - 1) % PSN_SPACE;
  old_entries := entries;
  old_acked := acked;
  old_pending := pending;
  for s: Slot do
    entries[s] := old_entries[(s + 1) % WINDOW];
    acked[s] := old_acked[(s + 1) % WINDOW];
    pending[s] := old_pending[(s + 1) % WINDOW];
  end;
  for s: Slot do
    if !isundefined(entries[s].handle) then
      entries[s].handle := (entries[s].handle + PSN_SPACE - 1) % PSN_SPACE;
    end;
  end;
  for c: Channel do
    if !isundefined(network[c].kind) then
      network[c].psn := (network[c].psn + PSN_SPACE - 1) % PSN_SPACE;
    end;
  end;
  for i: 0..REPLAY_DEPTH-1 do
    if i < queued then
      queue[i].psn := (queue[i].psn + PSN_SPACE - 1) % PSN_SPACE;
    end;
  end;
  for p: Psn do
    if p < PSN_SPACE - 1 then
      received[p] := received[p + 1];
      if isundefined(reported[p + 1][0]) then
        undefine reported[p];
      else
        reported[p] := reported[p + 1];
      end;
    end;
  end;
  received[PSN_SPACE - 1] := false;
  undefine reported[PSN_SPACE - 1];
end;

rule "advance base"
  base != written & acked[slot(base)]
==>
begin
  acked[slot(base)] := false;
  received[base] := false;
  undefine entries[slot(base)];
  undefine reported[base];
  renumber();
end;

-- checks

function packets_on(pa: Path): Count;
var n: Count;
begin
  n := 0;
  for p: Psn do
    if in_window(p) & entry_written(p) & !acked[slot(p)] then
      if entries[slot(p)].path = pa then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function queued_for(s: Slot): 0..REPLAY_DEPTH;
var n: 0..REPLAY_DEPTH;
begin
  n := 0;
  for i: 0..REPLAY_DEPTH-1 do
    if i < queued then
      if slot(queue[i].psn) = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "at most WINDOW packets own entries"
  offset(next) <= WINDOW;

invariant "each written entry holds its own packet"
  forall p: Psn do
    in_window(p) & entry_written(p)
    -> entries[slot(p)].handle = p
  end;

invariant "counts equal the unretired packets on each path"
  forall pa: Path do
    counts[pa] = packets_on(pa)
  end;

invariant "at most one replay of a PSN queued, and only with its pending bit"
  forall s: Slot do
    queued_for(s) <= 1 & pending[s] = (queued_for(s) = 1)
  end;


-- scenarios that must be reached

cover "replay queue full"
  queued = REPLAY_DEPTH;

cover "a packet on its last copy"
  exists s: Slot do !isundefined(entries[s].retry) & entries[s].retry = RETRY_LIMIT end;

cover "a stale NACK waits in the replay queue"
  queued > 0 & replay_stale();
