-- ===========================================================================
-- pipeline.m : lookup pipeline and miss tracking, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and rule switches
-- ---------------------------------------------------------------------------

const
  SLOTS      : 2;
  INDICES    : 3;
  ENTRIES    : 2;
  WAYS       : 2;
  LINES      : 3;
  DECODE     : 3;
  NULL       : LINES;
  NO_ENTRY   : ENTRIES;

  -- Each switch below keeps one rule of the specification. The rule check
  -- turns them off one at a time and expects the model to fail.
  DROP_ON_REPLACE   : true;
  CLEAR_STAGED      : true;
  HOLD_FOR_ISSUE    : true;
  FILL_SENDS_BACK   : true;
  FILL_SLICE_DELAY  : true;
  DRAIN_BEFORE_LOAD : true;
  TAG_WALK          : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  Slot       : scalarset(SLOTS);
  Index      : 0..INDICES-1;
  Entry      : 0..ENTRIES-1;
  Way        : scalarset(WAYS);
  Line       : 0..LINES-1;
  Desc       : 0..LINES;
  Config     : 0..1;
  Port       : enum { IDLE_PORT, PREFETCH, ISSUE };
  FillChoice : 0..NO_ENTRY;
  EntryState : enum { FREE, SENT };

  Lookup : record
    valid : boolean;
    slot  : Slot;
    index : Index;
  end;

  Compare : record
    valid   : boolean;
    slot    : Slot;
    inrange : boolean;
    offset  : Index;
    line    : Line;
    hit     : boolean;
    way     : Way;
  end;

  Result : record
    valid : boolean;
    slot  : Slot;
    data  : Desc;
  end;

  Miss : record
    state     : EntryState;
    offset    : Index;
    line      : Line;
    waiters   : array [Slot] of boolean;
    allocator : Slot;
    owned     : boolean;
  end;

  Tag : record
    valid  : boolean;
    offset : Index;
  end;

  Dfu : record
    req     : Lookup;
    issue   : record valid : boolean; slot : Slot; expect : Desc; end;

    qindex  : array [Slot] of Index;
    pending : array [Slot] of boolean;
    replay  : array [Slot] of boolean;
    live    : array [Slot] of boolean;
    rr      : Slot;

    addr    : Lookup;
    tagrd   : Lookup;
    cmp     : Compare;
    bank    : Result;
    dec     : array [1..DECODE] of Result;
    write   : Result;

    tag     : array [Way] of Tag;
    data    : array [Way] of Line;
    victim  : Way;

    miss    : array [Entry] of Miss;
    fill    : record valid : boolean; id : Entry; line : Line; end;

    staged  : array [Slot] of boolean;
    stage   : array [Slot] of Desc;

    config  : Config;
    commit  : boolean;
    bist    : boolean;
    walk    : boolean;

    l1      : array [Entry] of record valid : boolean; line : Line; end;
    expect  : array [Slot] of Desc;
    quiet   : boolean;
  end;

var
  d : Dfu;

-- ---------------------------------------------------------------------------
-- Heaps
-- ---------------------------------------------------------------------------

-- Configuration 0 has base line 0 and three descriptors. Configuration 1
-- moves the base up one line and holds two, so index 2 is out of range and
-- index 0 hits the line that carried index 1 before the load.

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

function OtherWay(w : Way) : Way;
var
  r : Way;
begin
  for x : Way do
    if x != w then
      r := x;
    end;
  end;
  return r;
end;

function OtherSlot(s : Slot) : Slot;
var
  r : Slot;
begin
  for x : Slot do
    if x != s then
      r := x;
    end;
  end;
  return r;
end;

-- ---------------------------------------------------------------------------
-- Where a slot stands
-- ---------------------------------------------------------------------------

function Holds(r : Result; s : Slot) : boolean;
begin
  return r.valid & r.slot = s;
end;

function InFlight(s : Slot) : boolean;
begin
  return (d.addr.valid & d.addr.slot = s)
       | (d.tagrd.valid & d.tagrd.slot = s)
       | (d.cmp.valid & d.cmp.slot = s)
       | Holds(d.bank, s)
       | (exists i : 1..DECODE do Holds(d.dec[i], s) end)
       | Holds(d.write, s);
end;

function Waiting(s : Slot) : boolean;
begin
  return exists e : Entry do d.miss[e].state != FREE & d.miss[e].waiters[s] end;
end;

function Busy(s : Slot) : boolean;
begin
  return d.pending[s] | InFlight(s) | Waiting(s);
end;

function Places(s : Slot) : 0..16;
var
  count : 0..16;
begin
  count := 0;
  if d.pending[s] then count := count + 1; end;
  if d.addr.valid & d.addr.slot = s then count := count + 1; end;
  if d.tagrd.valid & d.tagrd.slot = s then count := count + 1; end;
  if d.cmp.valid & d.cmp.slot = s then count := count + 1; end;
  if Holds(d.bank, s) then count := count + 1; end;
  for i : 1..DECODE do
    if Holds(d.dec[i], s) then count := count + 1; end;
  end;
  if Holds(d.write, s) then count := count + 1; end;
  for e : Entry do
    if d.miss[e].state != FREE then
      if d.miss[e].waiters[s] then count := count + 1; end;
    end;
  end;
  return count;
end;

function Drained() : boolean;
begin
  return !d.req.valid
       & (forall s : Slot do !Busy(s) end)
       & (forall e : Entry do d.miss[e].state = FREE end);
end;

function Idle() : boolean;
begin
  return Drained() & !d.issue.valid & !d.commit & !d.bist & !d.walk;
end;

-- ---------------------------------------------------------------------------
-- Ports
-- ---------------------------------------------------------------------------

function IssueReads() : boolean;
var
  s : Slot;
begin
  if !d.issue.valid | d.write.valid then
    return false;
  end;
  s := d.issue.slot;
  return d.staged[s] | !Busy(s);
end;

function NewRequest() : boolean;
var
  s : Slot;
begin
  s := d.req.slot;
  if d.live[s] then
    return d.qindex[s] != d.req.index;
  end;
  return true;
end;

function Held() : boolean;
begin
  return HOLD_FOR_ISSUE
       & d.req.valid
       & NewRequest()
       & d.issue.valid
       & d.issue.slot = d.req.slot
       & !IssueReads();
end;

function PrefReady() : boolean;
begin
  return !d.commit & !d.bist & !d.walk & (!d.req.valid | !Held());
end;

function TexReady() : boolean;
begin
  return !d.bist & (!d.issue.valid | IssueReads());
end;

function FillAllowed(fillin : FillChoice) : boolean;
begin
  if fillin != NO_ENTRY then
    return d.l1[fillin].valid;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- One core_clk cycle
-- ---------------------------------------------------------------------------

procedure ClearLookup(var r : Lookup);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearResult(var r : Result);
begin
  undefine r;
  r.valid := false;
end;

procedure SetResult(var r : Result; s : Slot; v : Desc);
begin
  r.valid := true;
  r.slot := s;
  r.data := v;
end;

procedure DropResult(var r : Result; s : Slot);
begin
  if r.valid then
    if r.slot = s then
      ClearResult(r);
    end;
  end;
end;

procedure DropLookup(var r : Lookup; s : Slot);
begin
  if r.valid then
    if r.slot = s then
      ClearLookup(r);
    end;
  end;
end;

procedure Cycle(port : Port; ps : Slot; pi : Index; fillin : FillChoice);
var
  n      : Dfu;
  s      : Slot;
  taken  : boolean;
  found  : boolean;
  fresh  : boolean;
  picked : boolean;
  pick   : Slot;
  cand   : array [Slot] of boolean;
  prio   : array [Slot] of boolean;
begin
  n := d;

  -- fill register
  taken := false;
  if d.fill.valid then
    assert d.miss[d.fill.id].state = SENT "fill for an entry that is not waiting";
    taken := true;
    cover "fill written" true;
    cover "fills on consecutive cycles" fillin != NO_ENTRY;
  end;

  -- staging write
  if d.write.valid then
    assert d.write.data = d.expect[d.write.slot] "staged descriptor is not that of the last request";
    n.staged[d.write.slot] := true;
    n.stage[d.write.slot] := d.write.data;
  end;

  -- issue reads staging
  if IssueReads() then
    s := d.issue.slot;
    if d.staged[s] then
      assert d.stage[s] = d.issue.expect "issue returned another descriptor";
      cover "issue reads staging" true;
    else
      assert d.issue.expect = NULL "null descriptor returned for a requested slot";
      cover "issue returns null at once" true;
    end;
    undefine n.issue;
    n.issue.valid := false;
  end;

  -- decoder
  n.write := d.dec[DECODE];
  for i : 1..DECODE do
    if i = 1 then
      n.dec[i] := d.bank;
    else
      n.dec[i] := d.dec[i - 1];
    end;
  end;
  ClearResult(n.bank);

  -- fill write: banks, victim tag, waiters
  if taken then
    alias m : d.miss[d.fill.id] do
      assert d.fill.line = m.line "fill line differs from its entry";
      n.tag[d.victim].valid := true;
      n.tag[d.victim].offset := m.offset;
      n.data[d.victim] := d.fill.line;
      n.victim := OtherWay(d.victim);
      for w : Slot do
        if m.waiters[w] then
          if m.owned & m.allocator = w then
            if FILL_SLICE_DELAY then
              SetResult(n.bank, w, d.fill.line);
              cover "allocator takes the fill slice" true;
            else
              assert !d.bank.valid "two results enter the decoder in one cycle";
              SetResult(n.dec[1], w, d.fill.line);
            end;
          else
            n.pending[w] := true;
            n.replay[w] := true;
            cover "waiter returns for replay" true;
          end;
        end;
      end;
    end;
    undefine n.miss[d.fill.id];
    n.miss[d.fill.id].state := FREE;
  end;

  -- tag compare, tracker match, bank read
  if d.cmp.valid then
    s := d.cmp.slot;
    if taken & FILL_SENDS_BACK then
      n.pending[s] := true;
      cover "compare stage sent back by a fill" true;
      cover "fill victim is the matched way" d.cmp.inrange & d.cmp.hit & d.cmp.way = d.victim;
      cover "miss sent back by a fill of its line" d.cmp.inrange & !d.cmp.hit & d.fill.line = d.cmp.line;
    elsif !d.cmp.inrange then
      assert !n.bank.valid "bank data stage taken twice";
      SetResult(n.bank, s, NULL);
      cover "index out of range" true;
    elsif d.cmp.hit then
      assert !n.bank.valid "bank data stage taken twice";
      SetResult(n.bank, s, n.data[d.cmp.way]);
      n.victim := OtherWay(d.cmp.way);
    else
      found := false;
      for e : Entry do
        if !found & d.miss[e].state != FREE then
          if d.miss[e].line = d.cmp.line then
            found := true;
            n.miss[e].waiters[s] := true;
            cover "miss merged" true;
            cover "miss merged by another slot" d.miss[e].owned & d.miss[e].allocator != s;
          end;
        end;
      end;
      for e : Entry do
        if !found & d.miss[e].state = FREE then
          found := true;
          n.miss[e].state := SENT;
          n.miss[e].offset := d.cmp.offset;
          n.miss[e].line := d.cmp.line;
          for w : Slot do
            n.miss[e].waiters[w] := (w = s);
          end;
          n.miss[e].allocator := s;
          n.miss[e].owned := true;
          n.l1[e].valid := true;
          n.l1[e].line := n.miss[e].line;
        end;
      end;
      if !found then
        n.pending[s] := true;
        cover "tracker full" true;
      end;
    end;
  end;

  -- tag read
  undefine n.cmp;
  n.cmp.valid := false;
  if d.tagrd.valid then
    s := d.tagrd.slot;
    if taken & FILL_SENDS_BACK then
      n.pending[s] := true;
      cover "tag read sent back by a fill" true;
    else
      n.cmp.valid := true;
      n.cmp.slot := s;
      n.cmp.inrange := InRange(d.config, d.tagrd.index);
      if n.cmp.inrange then
        n.cmp.offset := d.tagrd.index;
        n.cmp.line := LineOf(d.config, d.tagrd.index);
        n.cmp.hit := false;
        for w : Way do
          if d.tag[w].valid then
            if d.tag[w].offset = d.tagrd.index then
              n.cmp.hit := true;
              n.cmp.way := w;
            end;
          end;
        end;
      end;
    end;
  end;
  n.tagrd := d.addr;

  -- fill port
  undefine n.fill;
  n.fill.valid := false;
  if fillin != NO_ENTRY then
    n.fill.valid := true;
    n.fill.id := fillin;
    n.fill.line := d.l1[fillin].line;
    undefine n.l1[fillin];
    n.l1[fillin].valid := false;
  end;

  -- request register: coalesce or replace
  fresh := false;
  cover "request held for an issue" Held();
  cover "request coalesced" d.req.valid & !NewRequest();
  if d.req.valid & !Held() then
    s := d.req.slot;
    if NewRequest() then
      fresh := true;
      cover "request replaces a lookup in flight" InFlight(s);
      cover "request replaces a waiter" Waiting(s);
      cover "request replaces the allocator" exists e : Entry do d.miss[e].state != FREE & d.miss[e].owned & d.miss[e].allocator = s end;
      n.qindex[s] := d.req.index;
      n.pending[s] := true;
      n.replay[s] := false;
      n.live[s] := true;
      n.expect[s] := DescOf(d.config, d.req.index);
      if CLEAR_STAGED then
        n.staged[s] := false;
        undefine n.stage[s];
      end;
      if DROP_ON_REPLACE then
        DropLookup(n.addr, s);
        DropLookup(n.tagrd, s);
        if n.cmp.valid then
          if n.cmp.slot = s then
            undefine n.cmp;
            n.cmp.valid := false;
          end;
        end;
        DropResult(n.bank, s);
        for i : 1..DECODE do
          DropResult(n.dec[i], s);
        end;
        DropResult(n.write, s);
        for e : Entry do
          if n.miss[e].state != FREE then
            n.miss[e].waiters[s] := false;
            if n.miss[e].owned then
              if n.miss[e].allocator = s then
                n.miss[e].owned := false;
                undefine n.miss[e].allocator;
              end;
            end;
          end;
        end;
      end;
    end;
    ClearLookup(n.req);
  end;

  -- picker: replays first, then round robin, with the new request bypassed
  for w : Slot do
    cand[w] := d.pending[w] | (fresh & w = d.req.slot);
    prio[w] := cand[w] & d.replay[w] & !(fresh & w = d.req.slot);
  end;
  picked := false;
  if exists w : Slot do prio[w] end then
    picked := true;
    cover "replay picked ahead of a request" exists w : Slot do cand[w] & !prio[w] end;
    if prio[d.rr] then pick := d.rr; else pick := OtherSlot(d.rr); end;
  elsif exists w : Slot do cand[w] end then
    picked := true;
    if cand[d.rr] then pick := d.rr; else pick := OtherSlot(d.rr); end;
  end;
  ClearLookup(n.addr);
  if picked then
    n.addr.valid := true;
    n.addr.slot := pick;
    n.addr.index := n.qindex[pick];
    n.pending[pick] := false;
    n.replay[pick] := false;
    n.rr := OtherSlot(pick);
  end;

  -- prefetch and texture ports
  if port = PREFETCH then
    n.req.valid := true;
    n.req.slot := ps;
    n.req.index := pi;
  elsif port = ISSUE then
    s := ps;
    n.issue.valid := true;
    n.issue.slot := s;
    if d.req.valid & d.req.slot = s then
      n.issue.expect := DescOf(d.config, d.req.index);
    else
      n.issue.expect := d.expect[s];
    end;
  end;

  -- configuration load, tag walk, BIST
  if d.walk then
    for w : Way do
      undefine n.tag[w];
      n.tag[w].valid := false;
      undefine n.data[w];
    end;
    n.walk := false;
  elsif d.commit & (Drained() | !DRAIN_BEFORE_LOAD) then
    n.config := 1 - d.config;
    for w : Slot do
      n.live[w] := false;
    end;
    n.commit := false;
    n.walk := TAG_WALK;
    cover "configuration loaded with a slot staged" exists w : Slot do d.staged[w] end;
  elsif d.bist & Drained() & !d.issue.valid then
    for w : Slot do
      n.staged[w] := false;
      undefine n.stage[w];
      n.live[w] := false;
      undefine n.qindex[w];
      n.expect[w] := NULL;
    end;
    for w : Way do
      undefine n.tag[w];
      n.tag[w].valid := false;
      undefine n.data[w];
    end;
    n.bist := false;
    cover "BIST discards a staged descriptor" exists w : Slot do d.staged[w] end;
  end;

  d := n;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

ruleset r : Slot; v : Way do
  startstate "reset"
  begin
    undefine d;
    ClearLookup(d.req);
    d.issue.valid := false;
    for s : Slot do
      d.pending[s] := false;
      d.replay[s] := false;
      d.live[s] := false;
      d.staged[s] := false;
      d.expect[s] := NULL;
    end;
    d.rr := r;
    ClearLookup(d.addr);
    ClearLookup(d.tagrd);
    d.cmp.valid := false;
    ClearResult(d.bank);
    for i : 1..DECODE do
      ClearResult(d.dec[i]);
    end;
    ClearResult(d.write);
    for w : Way do
      d.tag[w].valid := false;
    end;
    d.victim := v;
    for e : Entry do
      d.miss[e].state := FREE;
      d.l1[e].valid := false;
    end;
    d.fill.valid := false;
    d.config := 0;
    d.commit := false;
    d.bist := false;
    d.walk := false;
    d.quiet := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Transitions
-- ---------------------------------------------------------------------------

ruleset s : Slot; i : Index; fillin : FillChoice do
  rule "prefetch request"
    !d.quiet & PrefReady() & FillAllowed(fillin)
  ==>
  begin
    Cycle(PREFETCH, s, i, fillin);
  end;
end;

ruleset s : Slot; fillin : FillChoice do
  rule "texture issue"
    !d.quiet & TexReady() & FillAllowed(fillin)
  ==>
  begin
    Cycle(ISSUE, s, 0, fillin);
  end;

  -- Every slot gives the same idle cycle, so symmetry folds them into one.
  rule "cycle"
    !d.quiet & FillAllowed(fillin)
  ==>
  begin
    Cycle(IDLE_PORT, s, 0, fillin);
  end;
end;

-- Once traffic stops, the L1 returns one held miss in every cycle and
-- nothing else arrives, so every state has one successor. A cycle that
-- changes nothing before the unit is idle is reported as a deadlock.
ruleset s : Slot do
  rule "cycle without traffic"
    d.quiet & !Idle()
  ==>
  var
    fillin : FillChoice;
  begin
    fillin := NO_ENTRY;
    for e : Entry do
      if fillin = NO_ENTRY & d.l1[e].valid then
        fillin := e;
      end;
    end;
    Cycle(IDLE_PORT, s, 0, fillin);
  end;
end;

rule "traffic stops"
  !d.quiet
==>
begin
  d.quiet := true;
end;

rule "traffic resumes"
  d.quiet & Idle()
==>
begin
  d.quiet := false;
end;

rule "commit"
  !d.quiet & !d.commit & !d.bist & !d.walk
==>
begin
  d.commit := true;
end;

rule "bist start"
  !d.quiet & !d.commit & !d.bist & !d.walk
==>
begin
  d.bist := true;
end;

-- ---------------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------------

invariant "one entry per line"
  forall a : Entry do forall b : Entry do
    (a != b & d.miss[a].state != FREE & d.miss[b].state != FREE)
    -> d.miss[a].line != d.miss[b].line
  end end;

invariant "one tag per line"
  forall a : Way do forall b : Way do
    (a != b & d.tag[a].valid & d.tag[b].valid) -> d.tag[a].offset != d.tag[b].offset
  end end;

invariant "no tag for a line in flight"
  forall e : Entry do forall w : Way do
    (d.miss[e].state != FREE & d.tag[w].valid) -> d.tag[w].offset != d.miss[e].offset
  end end;

invariant "a slot is in one place"
  forall s : Slot do Places(s) <= 1 end;

invariant "allocator is a waiter"
  forall e : Entry do
    (d.miss[e].state != FREE & d.miss[e].owned) -> d.miss[e].waiters[d.miss[e].allocator]
  end;

invariant "L1 holds exactly the sent misses"
  forall e : Entry do
    (d.l1[e].valid -> (d.miss[e].state = SENT & d.miss[e].line = d.l1[e].line))
    & (d.miss[e].state = SENT -> (d.l1[e].valid | (d.fill.valid & d.fill.id = e)))
  end;

-- ---------------------------------------------------------------------------
-- Data and order
-- ---------------------------------------------------------------------------

invariant "staged descriptor is that of the last request"
  forall s : Slot do d.staged[s] -> d.stage[s] = d.expect[s] end;

invariant "a staged slot has nothing in flight"
  forall s : Slot do d.staged[s] -> !Busy(s) end;

invariant "a live slot is pending, in flight, waiting or staged"
  forall s : Slot do d.live[s] -> (Busy(s) | d.staged[s]) end;
