-- SIZES
const
  WAYS: 2;                -- ways of the one set that every block maps to
  BLOCKS: 2;              -- cut from 3 to keep the run with K + 1 resets under the limit, so no eviction
  ENTRIES: 2;             -- MSHR entries
  WAITERS: 4;             -- waiter store entries
  SECTORS: 2;
  HIT_CREDITS: 2;
  MISS_CREDITS: 1;        -- the backend FIFO is folded into the credits
  FILL_SLOTS: 2;          -- completions between the backend and the bank

  -- The flush tag has 2 bits here and 4 in the design. K is the number of later FLUSHes that the backend may accept
  -- before it transfers the FLUSH_DONE of an earlier one, so K = 3 is the largest bound that the 2-bit tag covers.
  TAG_VALUES: 4;
  K: 3;
  MAX_RESETS: K + 1;      -- core and power-up resets, enough for K + 1 FLUSHes owed and for the tag to wrap

  -- false: a READ leaves only while no WRITE or BYPASS descriptor waits on the hit port.
  -- true: a READ waits only for the descriptors outstanding when its entry was allocated.
  READ_COUNTS_OLDER: true;

type
  way_t: scalarset(WAYS);
  block_t: scalarset(BLOCKS);
  entry_t: scalarset(ENTRIES);
  sector_t: 0..SECTORS-1;
  mask_t: array[sector_t] of boolean;

  -- entry states
  entry_state_t: enum {FREE, ISSUE, READ_SENT, ANSWER, ANSWER_SENT, RELEASE};

  desc_kind_t: enum {HIT, WRITE, RELEASED, RETRY, BYPASS};
  desc_t: record
    kind: desc_kind_t;
    way: way_t;
    block: block_t;
    sectors: mask_t;
  end;

  miss_kind_t: enum {READ, FILL_ANSWER, FLUSH};
  tag_t: 0..TAG_VALUES-1;
  age_t: 0..K;            -- FLUSHes that the backend accepted after the one in question

  miss_t: record
    kind: miss_kind_t;
    entry: entry_t;
    way: way_t;
    block: block_t;
    sectors: mask_t;
    tag: tag_t;
  end;

  fill_kind_t: enum {READ_DONE, FLUSH_DONE};
  fill_t: record
    kind: fill_kind_t;
    entry: entry_t;
    block: block_t;
    stale: boolean;       -- READ_DONE of a READ accepted before a core reset (checking only)
    tag: tag_t;
    age: age_t;           -- of the FLUSH that a FLUSH_DONE answers (checking only)
  end;

  -- one sector of data: which block it came from and whether it is the latest value
  data_t: record
    block: block_t;
    fresh: boolean;
  end;

  core_t: enum {READY, SWEEP, FLUSHING};
  backend_state_t: enum {IDLE, FETCHED, DONE_SENT};

var
  -- BANK
  way: array[way_t] of record
    valid: boolean;
    block: block_t;
    sectors: mask_t;      -- valid sectors
    filling: boolean;
    entry: entry_t;
  end;

  mshr: array[entry_t] of record
    state: entry_state_t;
    way: way_t;
    block: block_t;
    fetch: mask_t;
    skip: mask_t;
    copy: mask_t;
    count: 0..WAITERS-1;  -- waiting reads
    accepted: boolean;    -- fill answer accepted, miss_done on its way
    older: 0..HIT_CREDITS;  -- descriptors sent before that must be accepted first
    delay: 0..HIT_CREDITS + 1;  -- descriptors accepted while the READ or the answer waited on the hit port
  end;

  waiters_free: 0..WAITERS;
  core: core_t;
  resets: 0..MAX_RESETS;
  flush_tag: tag_t;       -- tag of the latest FLUSH that the backend accepted

  -- EGRESS AND PORTS
  hit_queue: record
    count: 0..HIT_CREDITS;
    item: array[0..HIT_CREDITS-1] of desc_t;
  end;

  miss_queue: record
    count: 0..MISS_CREDITS;
    item: array[0..MISS_CREDITS-1] of miss_t;
  end;

  fill_queue: record
    count: 0..FILL_SLOTS;
    item: array[0..FILL_SLOTS-1] of fill_t;
  end;

  -- BACKEND AND DRAM
  backend: array[entry_t] of record
    state: backend_state_t;
    block: block_t;
    later: 0..K + 1;        -- FLUSHes accepted after the READ, counted up to K + 1
    stale: boolean;         -- accepted before a core reset (checking only)
  end;
  buffer: array[entry_t] of array[sector_t] of boolean;  -- fetched sector still holds the latest value
  owed: array[age_t] of record
    open: boolean;          -- FLUSH accepted, its FLUSH_DONE not yet sent
    tag: tag_t;
  end;
  slot: array[way_t] of array[sector_t] of data_t;

-- HELPERS
function Empty(m: mask_t): boolean;
begin
  return forall s: sector_t do !m[s] end;
end;

function Covers(big: mask_t; small: mask_t): boolean;
begin
  return forall s: sector_t do small[s] -> big[s] end;
end;

function Present(b: block_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].block = b end;
end;

function AnyInvalid(): boolean;
begin
  return exists w: way_t do !way[w].valid end;
end;

function Victim(w: way_t): boolean;
begin
  if AnyInvalid() then
    return !way[w].valid;
  end;
  return !way[w].filling;
end;

function AnyVictim(): boolean;
begin
  return exists w: way_t do Victim(w) end;
end;

function FreeEntry(): boolean;
begin
  return exists e: entry_t do mshr[e].state = FREE end;
end;

function HitCreditFree(): boolean;
begin
  return hit_queue.count < HIT_CREDITS;
end;

function MissCreditFree(): boolean;
begin
  return miss_queue.count < MISS_CREDITS;
end;

function AnswerWaiting(): boolean;
begin
  return exists e: entry_t do mshr[e].state = ANSWER end;
end;

-- While the core flushes, its FLUSH is the only backend message, so an empty queue means that it was accepted.
function FlushAccepted(): boolean;
begin
  return core = FLUSHING & miss_queue.count = 0;
end;

function FlushDoneOwed(): boolean;
begin
  return (exists a: age_t do owed[a].open end) | exists i: 0..FILL_SLOTS-1 do
    i < fill_queue.count & fill_queue.item[i].kind = FLUSH_DONE
  end;
end;

-- A FLUSH that is accepted while the FLUSH_DONE of the FLUSH K back is still owed breaks the bound.
function BoundAllowsFlush(): boolean;
begin
  return !owed[K].open & !exists i: 0..FILL_SLOTS-1 do
    i < fill_queue.count & fill_queue.item[i].kind = FLUSH_DONE & fill_queue.item[i].age = K
  end;
end;

function WriteWaiting(): boolean;
begin
  return exists i: 0..HIT_CREDITS-1 do
    i < hit_queue.count & (hit_queue.item[i].kind = WRITE | hit_queue.item[i].kind = BYPASS)
  end;
end;

function ReadMayLeave(e: entry_t): boolean;
begin
  if READ_COUNTS_OLDER then
    return mshr[e].older = 0;
  end;
  return !WriteWaiting();
end;

-- A formed fill answer stops admission and releases until its hit credits are back.
function Admit(): boolean;
begin
  return core = READY & FreeEntry() & waiters_free >= 2 & HitCreditFree() & !AnswerWaiting();
end;

procedure SendDesc(kind: desc_kind_t; w: way_t; b: block_t; m: mask_t);
begin
  assert hit_queue.count < HIT_CREDITS "descriptor sent without a hit credit";
  alias d: hit_queue.item[hit_queue.count] do
    d.kind := kind;
    if kind = RETRY then
      undefine d.way;
      undefine d.block;
      undefine d.sectors;
    else
      if kind = BYPASS then
        undefine d.way;
      else
        d.way := w;
      end;
      d.block := b;
      if kind = HIT | kind = RELEASED then
        undefine d.sectors;
      else
        d.sectors := m;
      end;
    end;
  end;
  hit_queue.count := hit_queue.count + 1;
end;

procedure SendMiss(kind: miss_kind_t; e: entry_t);
begin
  assert MissCreditFree() "backend message sent without a miss credit";
  alias msg: miss_queue.item[miss_queue.count] do
    msg.kind := kind;
    msg.entry := e;
    msg.block := mshr[e].block;
    if kind = READ then
      undefine msg.way;
      msg.sectors := mshr[e].fetch;
    else
      msg.way := mshr[e].way;
      msg.sectors := mshr[e].copy;
    end;
  end;
  miss_queue.count := miss_queue.count + 1;
end;

-- A write makes every other copy of its sectors old.
procedure Overwrite(b: block_t; m: mask_t);
begin
  for s: sector_t do
    if m[s] then
      for w: way_t do
        if !isundefined(slot[w][s].block) then
          if slot[w][s].block = b then
            slot[w][s].fresh := false;
          end;
        end;
      end;
      for e: entry_t do
        if !isundefined(buffer[e][s]) then
          if backend[e].block = b then
            buffer[e][s] := false;
          end;
        end;
      end;
    end;
  end;
end;

procedure FreeMshr(e: entry_t);
begin
  undefine mshr[e];
  mshr[e].state := FREE;
end;

procedure Allocate(e: entry_t; w: way_t; b: block_t);
begin
  way[w].filling := true;
  way[w].entry := e;
  mshr[e].state := ISSUE;
  mshr[e].way := w;
  mshr[e].block := b;
  for s: sector_t do
    mshr[e].fetch[s] := !way[w].sectors[s];
    mshr[e].skip[s] := false;
  end;
  undefine mshr[e].copy;
  mshr[e].count := 1;
  mshr[e].accepted := false;
  mshr[e].older := hit_queue.count;
  mshr[e].delay := 0;
  waiters_free := waiters_free - 2;
end;

function WaitersHeld(): 0..WAITERS * 2;
var held: 0..WAITERS * 2;
begin
  held := 0;
  for e: entry_t do
    if mshr[e].state != FREE then
      held := held + mshr[e].count + 1;
    end;
  end;
  return held;
end;

-- LOOKUP
procedure Lookup(b: block_t; write: boolean; around: boolean; m: mask_t; v: way_t; e: entry_t);
var hit_way: way_t;
begin
  if Present(b) then
    for w: way_t do
      if way[w].valid & way[w].block = b then
        hit_way := w;
      end;
    end;
    alias line: way[hit_way] do
      if !write then
        if !line.filling then
          if Covers(line.sectors, m) then
            SendDesc(HIT, hit_way, b, m);
          else
            Allocate(e, hit_way, b);
          end;
        elsif mshr[line.entry].state = RELEASE then
          assert Covers(line.sectors, m) "read of a releasing block finds sectors missing";
          SendDesc(HIT, hit_way, b, m);
        else
          alias entry: mshr[line.entry] do
            assert entry.count < WAITERS - 1 "waiter list full";
            entry.count := entry.count + 1;
            waiters_free := waiters_free - 1;
          end;
        end;
      elsif !line.filling then
        for s: sector_t do
          line.sectors[s] := line.sectors[s] | m[s];
        end;
        SendDesc(WRITE, hit_way, b, m);
      else
        alias entry: mshr[line.entry] do
          if entry.state = ANSWER | entry.state = ANSWER_SENT then
            SendDesc(RETRY, hit_way, b, m);
          else
            for s: sector_t do
              if entry.state != RELEASE then
                entry.skip[s] := entry.skip[s] | m[s];
              end;
              line.sectors[s] := line.sectors[s] | m[s];
            end;
            SendDesc(WRITE, hit_way, b, m);
          end;
        end;
      end;
    end;
  elsif write & around then
    SendDesc(BYPASS, v, b, m);
  elsif !AnyVictim() then
    SendDesc(RETRY, v, b, m);
  else
    assert Victim(v) "victim rule";
    way[v].valid := true;
    way[v].block := b;
    undefine way[v].entry;
    way[v].filling := false;
    for s: sector_t do
      way[v].sectors[s] := write & m[s];
    end;
    if write then
      SendDesc(WRITE, v, b, m);
    else
      Allocate(e, v, b);
    end;
  end;
end;

-- A lookup that takes a way or an entry names them in its ruleset, so the choice is explored.
function Relevant(b: block_t; write: boolean; around: boolean; v: way_t; e: entry_t): boolean;
begin
  if mshr[e].state != FREE then
    return false;
  end;
  if !Present(b) & !(write & around) & AnyVictim() then
    return Victim(v);
  end;
  return true;
end;

function BackendTakes(msg: miss_t): boolean;
begin
  return msg.kind != FLUSH | BoundAllowsFlush();
end;

-- START
startstate
begin
  undefine way;
  for w: way_t do
    way[w].valid := false;
    way[w].filling := false;
  end;
  for e: entry_t do
    FreeMshr(e);
  end;
  waiters_free := WAITERS;
  core := READY;
  resets := 0;
  flush_tag := 0;
  undefine hit_queue;
  hit_queue.count := 0;
  undefine miss_queue;
  miss_queue.count := 0;
  undefine fill_queue;
  fill_queue.count := 0;
  undefine backend;
  for e: entry_t do
    backend[e].state := IDLE;
  end;
  undefine buffer;
  undefine owed;
  for a: age_t do
    owed[a].open := false;
  end;
  undefine slot;
end;

-- FRONT END
ruleset b: block_t; write: boolean; around: boolean; s0: boolean; s1: boolean; v: way_t; e: entry_t do
  rule "lookup"
    Admit() & (write ? (s0 | s1) : (s0 & s1)) & (write | !around) & Relevant(b, write, around, v, e)
  ==>
  var m: mask_t;
  begin
    m[0] := s0;
    m[1] := s1;
    Lookup(b, write, around, m, v, e);
  end;
end;

-- BANK
ruleset e: entry_t do
  rule "issue READ"
    mshr[e].state = ISSUE & MissCreditFree() & ReadMayLeave(e)
  ==>
  begin
    SendMiss(READ, e);
    mshr[e].state := READ_SENT;
    undefine mshr[e].older;
    undefine mshr[e].delay;
  end;

  rule "send FILL_ANSWER"
    mshr[e].state = ANSWER & MissCreditFree() & hit_queue.count = 0
  ==>
  begin
    undefine mshr[e].delay;
    undefine mshr[e].older;
    SendMiss(FILL_ANSWER, e);
    mshr[e].state := ANSWER_SENT;
  end;

  rule "miss_done"
    mshr[e].state = ANSWER_SENT & mshr[e].accepted
  ==>
  begin
    mshr[e].state := RELEASE;
    for s: sector_t do
      way[mshr[e].way].sectors[s] := way[mshr[e].way].sectors[s] | mshr[e].copy[s];
    end;
  end;

  rule "release waiter"
    mshr[e].state = RELEASE & HitCreditFree() & !AnswerWaiting()
  ==>
  begin
    assert mshr[e].count > 0 "releasing list is empty";
    SendDesc(RELEASED, mshr[e].way, mshr[e].block, way[mshr[e].way].sectors);
    mshr[e].count := mshr[e].count - 1;
    waiters_free := waiters_free + 1;
    if mshr[e].count = 0 then
      way[mshr[e].way].filling := false;
      undefine way[mshr[e].way].entry;
      waiters_free := waiters_free + 1;
      FreeMshr(e);
    end;
  end;
end;

rule "fill completion"
  fill_queue.count > 0 & core != SWEEP
==>
begin
  alias f: fill_queue.item[0] do
    if f.kind = FLUSH_DONE then
      -- taken only from the edge that accepts the FLUSH on, and only with the tag of that FLUSH
      if FlushAccepted() & f.tag = flush_tag then
        assert f.age = 0 "FLUSH_DONE of an earlier FLUSH taken";
        core := READY;
      else
        cover FlushAccepted() & f.age > 0 "FLUSH_DONE of an earlier FLUSH dropped after edge A";
        cover f.age = K "FLUSH_DONE of the FLUSH K back dropped";
        cover core = FLUSHING & !FlushAccepted() & f.tag = flush_tag "FLUSH_DONE with the current tag before edge A";
      end;
    elsif core = FLUSHING then
      -- dropped and counted in FILL_DROPS
    else
      alias entry: mshr[f.entry] do
        if entry.state = READ_SENT & entry.block = f.block then
          assert !f.stale "completion of a READ from before a core reset accepted as a fill";
          for s: sector_t do
            entry.copy[s] := entry.fetch[s] & !entry.skip[s];
          end;
          entry.state := ANSWER;
          entry.delay := 0;
        else
          error "completion dropped as stale in normal operation";
        end;
      end;
    end;
  end;
  for i: 0..FILL_SLOTS-1 do
    if i < FILL_SLOTS - 1 then
      fill_queue.item[i] := fill_queue.item[i + 1];
    end;
  end;
  undefine fill_queue.item[FILL_SLOTS-1];
  fill_queue.count := fill_queue.count - 1;
end;

-- DMA ENGINE
rule "hit port accepts descriptor"
  hit_queue.count > 0
==>
begin
  alias d: hit_queue.item[0] do
    if d.kind = HIT | d.kind = RELEASED then
      for s: sector_t do
        assert !isundefined(slot[d.way][s].block) "read of a sector never written";
        assert slot[d.way][s].block = d.block "read finds another block's data";
        assert slot[d.way][s].fresh "read finds old data";
      end;
      for i: 0..MISS_CREDITS-1 do
        if i < miss_queue.count then
          if miss_queue.item[i].kind = FILL_ANSWER then
            assert miss_queue.item[i].way != d.way | miss_queue.item[i].block = d.block
              "descriptor executed while a copy for another block of its slot waits";
          end;
        end;
      end;
    elsif d.kind = WRITE then
      Overwrite(d.block, d.sectors);
      for s: sector_t do
        if d.sectors[s] then
          slot[d.way][s].block := d.block;
          slot[d.way][s].fresh := true;
        end;
      end;
    elsif d.kind = BYPASS then
      Overwrite(d.block, d.sectors);
    end;
  end;
  for i: 0..HIT_CREDITS-1 do
    if i < HIT_CREDITS - 1 then
      hit_queue.item[i] := hit_queue.item[i + 1];
    end;
  end;
  undefine hit_queue.item[HIT_CREDITS-1];
  hit_queue.count := hit_queue.count - 1;

  -- credits come back in the order the descriptors were sent
  for e: entry_t do
    if mshr[e].state = ANSWER | (mshr[e].state = ISSUE & !ReadMayLeave(e)) then
      if mshr[e].delay <= HIT_CREDITS then
        mshr[e].delay := mshr[e].delay + 1;
      end;
    end;
    if !isundefined(mshr[e].older) then
      if mshr[e].older > 0 then
        mshr[e].older := mshr[e].older - 1;
      end;
    end;
  end;
end;

-- BACKEND
rule "backend port accepts message"
  miss_queue.count > 0 & BackendTakes(miss_queue.item[0])
==>
begin
  alias msg: miss_queue.item[0] do
    if msg.kind = READ then
      assert backend[msg.entry].state = IDLE "READ for a buffer still in use";
      backend[msg.entry].state := FETCHED;
      backend[msg.entry].block := msg.block;
      backend[msg.entry].later := 0;
      backend[msg.entry].stale := false;
      cover FlushDoneOwed() "READ accepted while a FLUSH_DONE is owed";
      -- The fetch is taken at acceptance, the earliest time, because a later fetch can only see newer data.
      for s: sector_t do
        if msg.sectors[s] then
          buffer[msg.entry][s] := true;
        end;
      end;
    elsif msg.kind = FILL_ANSWER then
      assert backend[msg.entry].state = DONE_SENT "FILL_ANSWER for no completion";
      assert backend[msg.entry].block = msg.block "FILL_ANSWER for another block";
      assert mshr[msg.entry].state = ANSWER_SENT "FILL_ANSWER accepted in the wrong entry state";
      for i: 0..HIT_CREDITS-1 do
        if i < hit_queue.count then
          if !isundefined(hit_queue.item[i].way) then
            assert hit_queue.item[i].way != msg.way | hit_queue.item[i].block = msg.block
              "copy executed while a descriptor for the old block of its slot waits";
          end;
        end;
      end;
      for s: sector_t do
        if msg.sectors[s] then
          assert !isundefined(buffer[msg.entry][s]) "copy of a sector that was not fetched";
          if !isundefined(slot[msg.way][s].block) then
            assert !(slot[msg.way][s].block = msg.block & slot[msg.way][s].fresh & !buffer[msg.entry][s])
              "copy overwrites newer write data";
          end;
          assert buffer[msg.entry][s] "copy of old data";
          slot[msg.way][s].block := msg.block;
          slot[msg.way][s].fresh := buffer[msg.entry][s];
        end;
      end;
      undefine buffer[msg.entry];
      undefine backend[msg.entry];
      backend[msg.entry].state := IDLE;
      mshr[msg.entry].accepted := true;
    else
      -- the core's tag register takes the FLUSH's tag at the same edge
      cover msg.tag = 0 "flush tag wraps";
      flush_tag := msg.tag;
      for a: age_t do
        if a < K then
          owed[K - a] := owed[K - a - 1];
        end;
      end;
      owed[0].open := true;
      owed[0].tag := msg.tag;
      for i: 0..FILL_SLOTS-1 do
        if i < fill_queue.count then
          if fill_queue.item[i].kind = FLUSH_DONE then
            fill_queue.item[i].age := fill_queue.item[i].age + 1;
          end;
        end;
      end;
      -- A buffer whose completion was sent waits for an answer that the reset discarded, so the flush frees it.
      for e: entry_t do
        if backend[e].state = DONE_SENT then
          undefine buffer[e];
          undefine backend[e];
          backend[e].state := IDLE;
        elsif backend[e].state = FETCHED then
          if backend[e].later <= K then
            backend[e].later := backend[e].later + 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..MISS_CREDITS-1 do
    if i < MISS_CREDITS - 1 then
      miss_queue.item[i] := miss_queue.item[i + 1];
    end;
  end;
  undefine miss_queue.item[MISS_CREDITS-1];
  miss_queue.count := miss_queue.count - 1;
end;

ruleset e: entry_t do
  rule "backend sends READ_DONE"
    backend[e].state = FETCHED & fill_queue.count < FILL_SLOTS
  ==>
  begin
    alias f: fill_queue.item[fill_queue.count] do
      f.kind := READ_DONE;
      f.entry := e;
      f.block := backend[e].block;
      f.stale := backend[e].stale;
    end;
    fill_queue.count := fill_queue.count + 1;
    if backend[e].later > 0 then
      undefine buffer[e];
      undefine backend[e];
      backend[e].state := IDLE;
    else
      backend[e].state := DONE_SENT;
    end;
  end;

  rule "backend cancels flushed READ"
    backend[e].state = FETCHED & backend[e].later > 0
  ==>
  begin
    undefine buffer[e];
    undefine backend[e];
    backend[e].state := IDLE;
  end;
end;

-- FLUSH_DONEs leave in any order. Every READ accepted before a FLUSH is completed or cancelled ahead of its
-- FLUSH_DONE.
ruleset a: age_t do
  rule "backend sends FLUSH_DONE"
    owed[a].open & fill_queue.count < FILL_SLOTS &
    forall e: entry_t do !(backend[e].state = FETCHED & backend[e].later > a) end
  ==>
  begin
    alias f: fill_queue.item[fill_queue.count] do
      f.kind := FLUSH_DONE;
      f.tag := owed[a].tag;
      f.age := a;
    end;
    fill_queue.count := fill_queue.count + 1;
    cover exists older: age_t do older > a & owed[older].open end "FLUSH_DONE ahead of an earlier one";
    undefine owed[a];
    owed[a].open := false;
  end;
end;

-- RESET
procedure ResetCore();
begin
  resets := resets + 1;
  core := SWEEP;
  for e: entry_t do
    if backend[e].state != IDLE then
      backend[e].stale := true;
    end;
  end;
  for i: 0..FILL_SLOTS-1 do
    if i < fill_queue.count then
      if fill_queue.item[i].kind = READ_DONE then
        fill_queue.item[i].stale := true;
      end;
    end;
  end;
  -- the sweep leaves no slot valid, so the old data is never read again
  undefine slot;
  undefine way;
  for w: way_t do
    way[w].valid := false;
    way[w].filling := false;
  end;
  for e: entry_t do
    FreeMshr(e);
  end;
  waiters_free := WAITERS;
  undefine hit_queue;
  hit_queue.count := 0;
  undefine miss_queue;
  miss_queue.count := 0;
end;

-- rst_n alone leaves the flush tag
rule "core reset"
  resets < MAX_RESETS
==>
begin
  ResetCore();
end;

-- The ring reset alone clears only the ring side, which this model leaves out, so it has no rule here. Both resets
-- together also clear the flush tag. The backend is reset with them, and no FLUSH_DONE may be owed across them.
rule "power-up reset"
  resets < MAX_RESETS & !FlushDoneOwed()
==>
begin
  ResetCore();
  flush_tag := 0;
  undefine backend;
  for e: entry_t do
    backend[e].state := IDLE;
  end;
  undefine buffer;
end;

rule "sweep ends, FLUSH sent"
  core = SWEEP
==>
begin
  core := FLUSHING;
  miss_queue.item[0].kind := FLUSH;
  miss_queue.item[0].tag := (flush_tag + 1) % TAG_VALUES;
  miss_queue.count := 1;
end;

-- PROPERTIES
-- A READ or a formed answer must not wait on descriptors sent after it, or a steady stream of lookups starves it.
invariant "READ and fill answer wait only for older descriptors"
  forall e: entry_t do (mshr[e].state = ISSUE | mshr[e].state = ANSWER) -> mshr[e].delay <= HIT_CREDITS end;

invariant "one way per block"
  forall v: way_t do forall w: way_t do
    (v != w & way[v].valid & way[w].valid) -> way[v].block != way[w].block
  end end;

invariant "one entry per block"
  forall d: entry_t do forall e: entry_t do
    (d != e & mshr[d].state != FREE & mshr[e].state != FREE) -> mshr[d].block != mshr[e].block
  end end;

invariant "filling way and its entry agree"
  forall w: way_t do
    way[w].filling ->
      (way[w].valid & mshr[way[w].entry].state != FREE & mshr[way[w].entry].way = w &
       mshr[way[w].entry].block = way[w].block)
  end &
  forall e: entry_t do
    mshr[e].state != FREE -> (way[mshr[e].way].filling & way[mshr[e].way].entry = e)
  end;

invariant "waiter store accounting"
  waiters_free + WaitersHeld() = WAITERS;

invariant "every fetch sector is missing at allocation"
  forall e: entry_t do
    mshr[e].state != FREE -> !Empty(mshr[e].fetch)
  end;

invariant "waiting reads exist only while the fill is outstanding"
  forall e: entry_t do
    (mshr[e].state != FREE) -> mshr[e].count > 0
  end;
