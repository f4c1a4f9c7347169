-- ===========================================================================
-- message.m : miss, fill and configuration messages of the DFU
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------

-- make model runs this model at two and at three entries. At two entries a
-- replay cannot miss again, because its line is the most recent in the set
-- and only one other fill can come before it. At three entries the tracker
-- is never full. Each cover below that depends on this holds trivially at
-- the other size.

const
  SLOTS   : 2;
  INDICES : 3;
  ENTRIES : 2;
  WAYS    : 2;
  LINES   : 3;
  NULL    : LINES;

  -- Each switch below keeps one rule of the specification. The rule check
  -- turns them off one at a time and expects the model to fail.
  DROP_ON_REPLACE    : true;
  CLEAR_OWNER        : true;
  DRAIN_BEFORE_LOAD  : true;
  L1_RESET_WITH_CORE : true;
  RESET_COVERS_CORE  : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Slot       : 0..SLOTS-1;
  Index      : 0..INDICES-1;
  Entry      : 0..ENTRIES-1;
  Way        : 0..WAYS-1;
  Line       : 0..LINES-1;
  Desc       : 0..LINES;
  Config     : 0..1;
  SlotState  : enum { IDLE, PENDING, WAITING, STAGED };
  CoreMode   : enum { RUN, DRAIN, WALK };

  Request : record
    state  : SlotState;
    replay : boolean;
    index  : Index;
    live   : boolean;
    data   : Desc;
    expect : Desc;
  end;

  Miss : record
    busy      : boolean;
    offset    : Index;
    line      : Line;
    waiters   : array [Slot] of boolean;
    allocator : Slot;
    owned     : boolean;
  end;

  Message : record
    valid : boolean;
    line  : Line;
  end;

  Tag : record
    valid  : boolean;
    offset : Index;
  end;

var
  slot     : array [Slot] of Request;
  miss     : array [Entry] of Miss;
  tag      : array [Way] of Tag;
  victim   : Way;

  -- miss requests to the L1, misses held by the L1, fills on their way back
  request  : array [Entry] of Message;
  held     : array [Entry] of Message;
  fill     : array [Entry] of Message;

  -- core side of the configuration handshake
  config   : Config;
  mode     : CoreMode;
  seen_req : boolean;
  ack      : boolean;

  -- ring side
  req      : boolean;
  seen_ack : boolean;
  snapshot : Config;
  ring_rst : boolean;

-- ---------------------------------------------------------------------------
-- Heaps
-- ---------------------------------------------------------------------------

-- Configuration 0 has base line 0 and three descriptors. Configuration 1
-- moves the base up one line and holds two.

function InRange(c : Config; i : Index) : boolean;
begin
  return c = 0 | i < INDICES - 1;
end;

function LineOf(c : Config; o : Index) : Line;
begin
  return c + o;
end;

function DescOf(c : Config; i : Index) : Desc;
begin
  if InRange(c, i) then
    return c + i;
  end;
  return NULL;
end;

function Other(w : 0..1) : 0..1;
begin
  return 1 - w;
end;

-- ---------------------------------------------------------------------------
-- Common steps
-- ---------------------------------------------------------------------------

procedure Stage(s : Slot; v : Desc);
begin
  assert v = slot[s].expect "staged descriptor is not that of the last request";
  slot[s].state := STAGED;
  slot[s].replay := false;
  slot[s].data := v;
end;

procedure FreeEntry(e : Entry);
begin
  undefine miss[e];
  miss[e].busy := false;
end;

procedure ClearMessage(var m : Message);
begin
  undefine m;
  m.valid := false;
end;

procedure ClearTags();
begin
  for w : Way do
    undefine tag[w];
    tag[w].valid := false;
  end;
end;

function Drained() : boolean;
begin
  return (forall s : Slot do slot[s].state = IDLE | slot[s].state = STAGED end)
       & (forall e : Entry do !miss[e].busy end);
end;

function ReplayWaits(s : Slot) : boolean;
begin
  return !slot[s].replay & (exists t : Slot do slot[t].state = PENDING & slot[t].replay end);
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

procedure CoreReset();
begin
  for s : Slot do
    undefine slot[s];
    slot[s].state := IDLE;
    slot[s].replay := false;
    slot[s].live := false;
    slot[s].expect := NULL;
  end;
  for e : Entry do
    FreeEntry(e);
    if L1_RESET_WITH_CORE then
      ClearMessage(request[e]);
      ClearMessage(held[e]);
      ClearMessage(fill[e]);
    end;
  end;
  ClearTags();
  victim := 0;
  config := snapshot;
  mode := RUN;
  seen_req := false;
  ack := false;
end;

startstate "reset"
begin
  req := false;
  seen_ack := false;
  snapshot := 0;
  ring_rst := false;
  for e : Entry do
    ClearMessage(request[e]);
    ClearMessage(held[e]);
    ClearMessage(fill[e]);
  end;
  CoreReset();
end;

-- ---------------------------------------------------------------------------
-- Prefetch requests
-- ---------------------------------------------------------------------------

ruleset s : Slot; i : Index do
  rule "request"
    mode = RUN & !(slot[s].live & slot[s].index = i)
  ==>
  begin
    cover "request replaces a waiter" slot[s].state = WAITING;
    cover "request replaces a staged descriptor" slot[s].state = STAGED;
    if slot[s].state = WAITING & DROP_ON_REPLACE then
      for e : Entry do
        if miss[e].busy then
          miss[e].waiters[s] := false;
          if miss[e].owned & miss[e].allocator = s & CLEAR_OWNER then
            miss[e].owned := false;
            undefine miss[e].allocator;
          end;
        end;
      end;
    end;
    slot[s].state := PENDING;
    slot[s].replay := false;
    slot[s].index := i;
    slot[s].live := true;
    undefine slot[s].data;
    slot[s].expect := DescOf(config, i);
  end;
end;

-- ---------------------------------------------------------------------------
-- Lookup: hit, merge, allocate
-- ---------------------------------------------------------------------------

ruleset s : Slot do
  rule "lookup"
    slot[s].state = PENDING & !ReplayWaits(s)
  ==>
  var
    offset : Index;
    done   : boolean;
  begin
    offset := slot[s].index;
    done := false;

    -- out of range
    if !InRange(config, offset) then
      Stage(s, NULL);
      done := true;
    end;

    -- hit
    for w : Way do
      if !done & tag[w].valid then
        if tag[w].offset = offset then
          Stage(s, LineOf(config, offset));
          victim := Other(w);
          done := true;
        end;
      end;
    end;

    -- merge with a miss to the same line
    for e : Entry do
      if !done & miss[e].busy then
        if miss[e].line = LineOf(config, offset) then
          miss[e].waiters[s] := true;
          cover "miss merged" true;
          cover "replay merged again" slot[s].replay | ENTRIES < LINES;
          slot[s].state := WAITING;
          slot[s].replay := false;
          done := true;
        end;
      end;
    end;

    -- allocate and send the miss request
    for e : Entry do
      if !done & !miss[e].busy then
        if request[e].valid | held[e].valid | fill[e].valid then
          error "miss ID in use at the L1 taken for a new line";
        end;
        miss[e].busy := true;
        cover "replay misses and allocates again" slot[s].replay | ENTRIES < LINES;
        miss[e].offset := offset;
        miss[e].line := LineOf(config, offset);
        for t : Slot do
          miss[e].waiters[t] := (t = s);
        end;
        miss[e].allocator := s;
        miss[e].owned := true;
        request[e].valid := true;
        request[e].line := miss[e].line;
        slot[s].state := WAITING;
        slot[s].replay := false;
        done := true;
      end;
    end;

    cover "tracker full" !done | ENTRIES >= LINES;
  end;
end;

-- ---------------------------------------------------------------------------
-- L1
-- ---------------------------------------------------------------------------

ruleset e : Entry do
  rule "L1 takes miss request"
    request[e].valid
  ==>
  begin
    if held[e].valid | fill[e].valid then
      error "L1 receives a miss ID that it still holds";
    end;
    held[e] := request[e];
    ClearMessage(request[e]);
  end;

  rule "L1 returns fill"
    held[e].valid
  ==>
  begin
    fill[e] := held[e];
    ClearMessage(held[e]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Fill: write, allocator, replays
-- ---------------------------------------------------------------------------

ruleset e : Entry do
  rule "fill"
    fill[e].valid
  ==>
  begin
    if !miss[e].busy then
      error "fill for an entry that is not waiting";
    end;
    if fill[e].line != miss[e].line then
      error "fill line differs from its entry";
    end;

    tag[victim].valid := true;
    tag[victim].offset := miss[e].offset;
    victim := Other(victim);

    for s : Slot do
      if miss[e].waiters[s] then
        if slot[s].state != WAITING then
          error "fill finds a waiter that is not waiting";
        end;
        if miss[e].owned & miss[e].allocator = s then
          Stage(s, fill[e].line);
        else
          cover "waiter returns for replay" true;
          cover "waiter of an entry that lost its allocator" !miss[e].owned;
          slot[s].state := PENDING;
          slot[s].replay := true;
        end;
      end;
    end;

    cover "fills outstanding on both entries" exists f : Entry do f != e & fill[f].valid end;
    FreeEntry(e);
    ClearMessage(fill[e]);
  end;
end;

-- ---------------------------------------------------------------------------
-- Configuration handshake, ring side
-- ---------------------------------------------------------------------------

ruleset v : Config do
  rule "ring commit"
    !ring_rst & !req & !seen_ack
  ==>
  begin
    if seen_req | mode = DRAIN then
      error "snapshot written while the core may load it";
    end;
    snapshot := v;
    req := true;
  end;
end;

rule "ring samples ack"
  seen_ack != ack
==>
begin
  seen_ack := ack;
  if ring_rst then
    seen_ack := false;
  elsif seen_ack & !req then
    error "acknowledge without a request";
  elsif seen_ack then
    req := false;
  end;
end;

rule "ring reset"
  !ring_rst
==>
begin
  cover "ring reset during a commit" req;
  cover "ring reset after the core has loaded" ack;
  ring_rst := true;
  req := false;
  seen_ack := false;
end;

-- The minimum ring reset outlasts the core's synchronizer and its reply, so
-- the ring leaves reset only after the core has seen the request fall.
rule "ring reset ends"
  ring_rst & (!RESET_COVERS_CORE | (!seen_req & !ack))
==>
begin
  ring_rst := false;
end;

-- ---------------------------------------------------------------------------
-- Configuration handshake, core side
-- ---------------------------------------------------------------------------

rule "core samples request"
  seen_req != req
==>
begin
  seen_req := req;
  if seen_req & ack then
    error "request rises before the acknowledge has fallen";
  end;
  if !seen_req then
    ack := false;
    if mode = DRAIN then
      cover "commit abandoned before the load" true;
      mode := RUN;
    end;
  end;
end;

rule "core starts drain"
  mode = RUN & seen_req & !ack
==>
begin
  mode := DRAIN;
end;

rule "core loads"
  mode = DRAIN & (Drained() | !DRAIN_BEFORE_LOAD)
==>
begin
  cover "load with the same base" snapshot = config;
  if snapshot != config then
    mode := WALK;
  else
    mode := RUN;
  end;
  config := snapshot;
  for s : Slot do
    slot[s].live := false;
  end;
  ack := true;
end;

rule "core tag walk"
  mode = WALK
==>
begin
  ClearTags();
  mode := RUN;
end;

rule "core reset"
  true
==>
begin
  cover "core reset with misses outstanding" exists e : Entry do miss[e].busy end;
  cover "core reset during a commit" req;
  CoreReset();
end;

-- ---------------------------------------------------------------------------
-- Ownership and credit
-- ---------------------------------------------------------------------------

invariant "one entry per line"
  forall a : Entry do forall b : Entry do
    (a != b & miss[a].busy & miss[b].busy) -> miss[a].line != miss[b].line
  end end;

invariant "one tag per line"
  forall a : Way do forall b : Way do
    (a != b & tag[a].valid & tag[b].valid) -> tag[a].offset != tag[b].offset
  end end;

invariant "no tag for a line in flight"
  forall e : Entry do forall w : Way do
    (miss[e].busy & tag[w].valid) -> tag[w].offset != miss[e].offset
  end end;

invariant "one message for each busy entry"
  forall e : Entry do
    (miss[e].busy -> (request[e].valid | held[e].valid | fill[e].valid))
    & !(request[e].valid & held[e].valid)
    & !(request[e].valid & fill[e].valid)
    & !(held[e].valid & fill[e].valid)
  end;

invariant "a waiting slot has exactly one entry"
  forall s : Slot do
    (slot[s].state = WAITING)
    = (exists e : Entry do miss[e].busy & miss[e].waiters[s] end)
  end;

invariant "allocator is a waiter"
  forall e : Entry do
    (miss[e].busy & miss[e].owned) -> miss[e].waiters[miss[e].allocator]
  end;

-- ---------------------------------------------------------------------------
-- Data
-- ---------------------------------------------------------------------------

invariant "staged descriptor is that of the last request"
  forall s : Slot do slot[s].state = STAGED -> slot[s].data = slot[s].expect end;

-- ---------------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------------

liveness "every accepted request is staged"
  mode = RUN & !req & !ack & !ring_rst
  & (forall s : Slot do slot[s].state = IDLE | slot[s].state = STAGED end)
  & (forall e : Entry do !miss[e].busy end);
