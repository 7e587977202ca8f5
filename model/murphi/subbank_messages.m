-- ============================================================================
-- subbank_messages.m : messages between lanes, sub-banks, lock and pool
-- ============================================================================
--
-- Table reads and writes are atomic here. Their cycle timing and the single
-- SRAM ports are in subbank_pipeline.m. Left out: frame changes and the stamp
-- scrub, the record FIFO credits, and more than one bucket per sub-bank.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SUBBANKS : 2;
  CONTEXTS : 2;
  LANES    : 2;
  WAYS     : 2;
  POOL     : 2;
  CREDITS  : 2;
  SENDS    : 2;
  OLD_KEY  : 4;
  CAPACITY : 4;

  -- broken variant, 0 for the design (model.mk lists the others)
  FAULT    : 0;

type
  SubbankId : 0..SUBBANKS-1;
  ContextId : 0..CONTEXTS-1;
  LaneId    : 0..LANES-1;
  WayId     : 0..WAYS-1;
  PoolId    : 0..POOL-1;
  Key       : 1..OLD_KEY;
  SendKey   : 1..OLD_KEY-1;
  Count     : 0..LANES*SENDS;
  Ticket    : 0..LANES*SENDS-1;
  SlotId    : 0..SUBBANKS*WAYS+POOL-1;

  Entry : record
    valid   : boolean;
    key     : Key;
    current : boolean;
    linked  : boolean;
    link    : PoolId;
  end;

  Row : record
    valid   : boolean;
    key     : Key;
    current : boolean;
  end;

-- ----------------------------------------------------------------------------
-- Messages and channels
-- ----------------------------------------------------------------------------
  Kind : enum {
    KeyIn, Credit,                        -- crossbar and sub-bank
    Acquire, Release, Grant,              -- bucket lock
    PoolRead, PoolWrite, PoolAlloc,       -- sub-bank to pool arbiter
    PoolData, PoolDone, PoolGranted, PoolEmpty,
    AllocNext, AllocIndex, AllocEmpty,    -- pool arbiter and allocator
    RecordHit, RecordInsert, RecordFull   -- records leaving
  };

  Message : record
    kind    : Kind;
    key     : Key;
    ticket  : Ticket;
    sub     : SubbankId;
    context : ContextId;
    index   : PoolId;
    slot    : SlotId;
    valid   : boolean;
    entryKey : Key;
    current : boolean;
    linked  : boolean;
    link    : PoolId;
  end;

  Channel : record
    count : 0..CAPACITY;
    slots : array [0..CAPACITY-1] of Message;
  end;

  State : enum { Idle, Taken, WaitLock, WaitRead, WaitAlloc, WaitWrite };

  Context : record
    state      : State;
    key        : Key;
    ticket     : Ticket;
    at         : PoolId;
    fromBucket : boolean;
    prevAt     : PoolId;
    prev       : Entry;
  end;

  Subbank : record
    arrivals   : Count;
    credits    : 0..CREDITS;
    filter     : Row;
    bucket     : array [WayId] of Entry;
    locked     : boolean;
    holder     : ContextId;
    lastInsert : Ticket;
  end;

  -- channels and contexts stay at the top level to keep the verifier small
  Place : 0..SUBBANKS*CONTEXTS-1;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  sb         : array [SubbankId] of Subbank;
  contexts   : array [Place] of Context;
  input      : array [SubbankId] of Channel;
  buffer     : array [SubbankId] of Channel;
  returns    : array [SubbankId] of Channel;
  lockIn     : array [SubbankId] of Channel;
  waiting    : array [SubbankId] of Channel;
  toContext  : array [Place] of Channel;
  sends      : array [LaneId] of 0..SENDS;
  pool       : array [PoolId] of Entry;
  poolOwner  : array [PoolId] of SubbankId;
  next       : 0..POOL;
  toArbiter  : Channel;
  arbiterBusy : boolean;
  pending    : Message;
  toAllocator : Channel;
  fromAllocator : Channel;
  records    : Channel;

  -- outcome of every key, for the properties only
  sent       : array [Key] of Count;
  listed     : array [Key] of Count;
  received   : array [Key] of Count;
  drops      : array [Key] of Count;
  slotOf     : array [Key] of SlotId;

-- ----------------------------------------------------------------------------
-- Channel operations
-- ----------------------------------------------------------------------------
procedure Send(var c : Channel; m : Message);
begin
  assert c.count < CAPACITY "channel overflow";
  c.slots[c.count] := m;
  c.count := c.count + 1;
end;

procedure Pop(var c : Channel);
begin
  for i : 0..CAPACITY-2 do
    if i + 1 < c.count then
      c.slots[i] := c.slots[i+1];
    endif;
  endfor;
  undefine c.slots[c.count-1];
  c.count := c.count - 1;
end;

procedure Flush(var c : Channel);
begin
  undefine c;
  c.count := 0;
end;

function HomeSubbank(k : Key) : SubbankId;
begin
  if k = 3 then return 1; endif;
  return 0;
end;

function PoolSlot(i : PoolId) : SlotId;
begin
  return SUBBANKS * WAYS + i;
end;

-- ----------------------------------------------------------------------------
-- Outcomes, checked where the sub-bank decides them
-- ----------------------------------------------------------------------------
procedure Emit(s : SubbankId; kind : Kind; k : Key; slot : SlotId);
var
  m : Message;
begin
  switch kind
  case RecordHit:
    assert !isundefined(slotOf[k]) "hit on a key that was never inserted";
    assert slotOf[k] = slot "hit returns a slot other than the key's own";
    assert listed[k] = 0 "key listed twice in one frame";
    listed[k] := listed[k] + 1;
  case RecordInsert:
    assert isundefined(slotOf[k]) "key inserted twice";
    assert listed[k] = 0 "key listed twice in one frame";
    slotOf[k] := slot;
    listed[k] := listed[k] + 1;
  case RecordFull:
    assert isundefined(slotOf[k]) "full record for a key that holds a slot";
    cover "a key is refused by a full pool" true;
  endswitch;
  undefine m;
  m.kind := kind;
  m.key := k;
  m.sub := s;
  if kind != RecordFull then
    m.slot := slot;
  endif;
  Send(records, m);
end;

procedure Drop(k : Key);
begin
  assert listed[k] > 0 "key dropped as a repeat but never listed";
  drops[k] := drops[k] + 1;
end;

procedure NoteInsert(s : SubbankId; t : Ticket);
begin
  if !isundefined(sb[s].lastInsert) then
    assert sb[s].lastInsert < t "new keys of one bucket inserted out of arrival order";
    cover "a second new key of a bucket is inserted" true;
  endif;
  sb[s].lastInsert := t;
end;

procedure WriteWay(s : SubbankId; c : ContextId; w : WayId; e : Entry);
begin
  assert sb[s].locked "bucket written while unlocked";
  assert sb[s].holder = c "bucket written by a context that does not hold its lock";
  if sb[s].bucket[w].valid then
    assert sb[s].bucket[w].key = e.key "way changed its key";
  endif;
  sb[s].bucket[w] := e;
end;

procedure WriteFilter(s : SubbankId; k : Key);
begin
  sb[s].filter.valid := true;
  sb[s].filter.key := k;
  sb[s].filter.current := true;
end;

procedure Pack(var m : Message; e : Entry);
begin
  m.valid := e.valid;
  if e.valid then
    m.entryKey := e.key;
    m.current := e.current;
    m.linked := e.linked;
    if e.linked then
      m.link := e.link;
    endif;
  endif;
end;

function Unpack(m : Message) : Entry;
var
  e : Entry;
begin
  undefine e;
  e.valid := m.valid;
  if m.valid then
    e.key := m.entryKey;
    e.current := m.current;
    e.linked := m.linked;
    if m.linked then
      e.link := m.link;
    endif;
  endif;
  return e;
end;

-- ----------------------------------------------------------------------------
-- Messages from a context
-- ----------------------------------------------------------------------------
procedure ToLock(s : SubbankId; c : ContextId; kind : Kind);
var
  m : Message;
begin
  undefine m;
  m.kind := kind;
  m.context := c;
  Send(lockIn[s], m);
end;

procedure ToPool(s : SubbankId; c : ContextId; kind : Kind; i : PoolId; e : Entry);
var
  m : Message;
begin
  undefine m;
  m.kind := kind;
  m.sub := s;
  m.context := c;
  m.ticket := contexts[s*CONTEXTS+c].ticket;
  if kind != PoolAlloc then
    m.index := i;
  endif;
  if kind != PoolRead then
    Pack(m, e);
  endif;
  Send(toArbiter, m);
end;

procedure Finish(s : SubbankId; c : ContextId);
begin
  ToLock(s, c, Release);
  if FAULT = 2 then
    ToLock(s, c, Release);
  endif;
  undefine contexts[s*CONTEXTS+c];
  contexts[s*CONTEXTS+c].state := Idle;
end;

function NewEntry(k : Key) : Entry;
var
  e : Entry;
begin
  undefine e;
  e.valid := true;
  e.key := k;
  e.current := true;
  e.linked := false;
  return e;
end;

-- ----------------------------------------------------------------------------
-- Crossbar: lanes send against credits
-- ----------------------------------------------------------------------------
ruleset lane : LaneId; k : SendKey do
  rule "lane sends a key"
    sends[lane] < SENDS & (sb[HomeSubbank(k)].credits > 0 | FAULT = 1)
  ==>
  var
    m : Message;
  begin
    alias x : sb[HomeSubbank(k)] do
    undefine m;
    m.kind := KeyIn;
    m.key := k;
    Send(input[HomeSubbank(k)], m);
    if x.credits > 0 then
      x.credits := x.credits - 1;
    endif;
    sends[lane] := sends[lane] + 1;
    sent[k] := sent[k] + 1;
    endalias;
  end;
end;

ruleset s : SubbankId do
  rule "crossbar takes a credit"
    returns[s].count > 0
  ==>
  begin
    alias x : sb[s] do
    if returns[s].slots[0].kind != Credit then
      error "crossbar got a message it does not expect";
    endif;
    if x.credits = CREDITS then
      error "credit returned that was never taken";
    endif;
    x.credits := x.credits + 1;
    Pop(returns[s]);
    endalias;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sub-bank: input buffer, filter and lock request
-- ----------------------------------------------------------------------------
ruleset s : SubbankId do
  rule "sub-bank receives a key"
    input[s].count > 0
  ==>
  var
    m : Message;
  begin
    alias x : sb[s] do
    m := input[s].slots[0];
    Pop(input[s]);
    if m.kind != KeyIn then
      error "sub-bank input got a message it does not expect";
    endif;
    if buffer[s].count = CREDITS then
      error "key arrived without a credit";
    endif;
    m.ticket := x.arrivals;
    x.arrivals := x.arrivals + 1;
    Send(buffer[s], m);
    endalias;
  end;
end;

ruleset s : SubbankId; c : ContextId do
  rule "context takes the next key"
    buffer[s].count > 0 & contexts[s*CONTEXTS+c].state = Idle
  ==>
  var
    k : Key;
    t : Ticket;
    m : Message;
  begin
    alias x : sb[s]; ctx : contexts[s*CONTEXTS+c] do
    k := buffer[s].slots[0].key;
    t := buffer[s].slots[0].ticket;
    Pop(buffer[s]);
    undefine m;
    m.kind := Credit;
    Send(returns[s], m);
    if FAULT = 7 then
      Send(returns[s], m);
    endif;

    -- the filter is read before the lock is asked for, so it can be stale
    if x.filter.valid & x.filter.key = k & x.filter.current then
      cover "a repeat is dropped by the filter" true;
      Drop(k);
    else
      ctx.key := k;
      ctx.ticket := t;
      if FAULT = 3 then
        ctx.state := Taken;
      else
        ctx.state := WaitLock;
        ToLock(s, c, Acquire);
      endif;
    endif;
    endalias;
  end;

  rule "context asks for its lock late"
    contexts[s*CONTEXTS+c].state = Taken
  ==>
  begin
    contexts[s*CONTEXTS+c].state := WaitLock;
    ToLock(s, c, Acquire);
  end;
end;

-- ----------------------------------------------------------------------------
-- Bucket lock: grants in request order
-- ----------------------------------------------------------------------------
procedure GrantLock(s : SubbankId; c : ContextId);
var
  m : Message;
begin
  sb[s].locked := true;
  sb[s].holder := c;
  undefine m;
  m.kind := Grant;
  Send(toContext[s*CONTEXTS+c], m);
end;

ruleset s : SubbankId do
  rule "lock receives a message"
    lockIn[s].count > 0
  ==>
  var
    m : Message;
  begin
    alias x : sb[s] do
    m := lockIn[s].slots[0];
    Pop(lockIn[s]);
    switch m.kind
    case Acquire:
      if x.locked & x.holder = m.context then
        error "lock asked for by its holder";
      endif;
      if !x.locked | FAULT = 4 then
        GrantLock(s, m.context);
      else
        cover "a key waits for its bucket lock" true;
        Send(waiting[s], m);
      endif;
    case Release:
      if !x.locked then
        error "release of a free lock";
      endif;
      if x.holder != m.context then
        error "release from a context that does not hold the lock";
      endif;
      x.locked := false;
      undefine x.holder;
      if waiting[s].count > 0 & FAULT != 6 then
        GrantLock(s, waiting[s].slots[0].context);
        Pop(waiting[s]);
      endif;
    else
      error "lock got a message it does not expect";
    endswitch;
    endalias;
  end;
end;

-- ----------------------------------------------------------------------------
-- Context: probe, chain walk and insert
-- ----------------------------------------------------------------------------
procedure Probe(s : SubbankId; c : ContextId);
var
  found : boolean;
  hitAt : WayId;
  free  : boolean;
  freeAt : WayId;
  e : Entry;
begin
  alias x : sb[s]; ctx : contexts[s*CONTEXTS+c] do
  found := false;
  free := false;
  undefine hitAt;
  undefine freeAt;
  for w : WayId do
    if x.bucket[w].valid then
      if x.bucket[w].key = ctx.key then
        found := true;
        hitAt := w;
      endif;
    elsif !free then
      free := true;
      freeAt := w;
    endif;
  endfor;

  if found then
    if x.bucket[hitAt].current then
      cover "a repeat is dropped on its bucket stamp" true;
      Drop(ctx.key);
      Finish(s, c);
    else
      cover "an old key is listed from its bucket" true;
      Emit(s, RecordHit, ctx.key, s * WAYS + hitAt);
      e := x.bucket[hitAt];
      e.current := true;
      WriteWay(s, c, hitAt, e);
      WriteFilter(s, ctx.key);
      Finish(s, c);
    endif;
  elsif free then
    Emit(s, RecordInsert, ctx.key, s * WAYS + freeAt);
    NoteInsert(s, ctx.ticket);
    WriteWay(s, c, freeAt, NewEntry(ctx.key));
    WriteFilter(s, ctx.key);
    Finish(s, c);
  else
    ctx.prev := x.bucket[0];
    ctx.fromBucket := true;
    if x.bucket[0].linked then
      ctx.at := x.bucket[0].link;
      ToPool(s, c, PoolRead, ctx.at, NewEntry(ctx.key));
      ctx.state := WaitRead;
    else
      ToPool(s, c, PoolAlloc, 0, NewEntry(ctx.key));
      ctx.state := WaitAlloc;
    endif;
  endif;
  endalias;
end;

ruleset s : SubbankId; c : ContextId do
  rule "context receives a message"
    toContext[s*CONTEXTS+c].count > 0
  ==>
  var
    m : Message;
    e : Entry;
  begin
    alias x : sb[s]; ctx : contexts[s*CONTEXTS+c]; q : toContext[s*CONTEXTS+c] do
    m := q.slots[0];
    Pop(q);

    if m.kind = Grant & ctx.state = WaitLock then
      Probe(s, c);

    elsif m.kind = PoolData & ctx.state = WaitRead then
      e := Unpack(m);
      assert e.valid "chain link points to an empty pool entry";
      if e.key = ctx.key then
        if e.current then
          cover "a repeat is dropped on its pool stamp" true;
          Drop(ctx.key);
          Finish(s, c);
        else
          cover "an old key is listed from the pool" true;
          Emit(s, RecordHit, ctx.key, PoolSlot(ctx.at));
          e.current := true;
          ToPool(s, c, PoolWrite, ctx.at, e);
          ctx.state := WaitWrite;
        endif;
      else
        ctx.prev := e;
        ctx.prevAt := ctx.at;
        ctx.fromBucket := false;
        if e.linked then
          ctx.at := e.link;
          ToPool(s, c, PoolRead, ctx.at, e);
        else
          undefine ctx.at;
          ToPool(s, c, PoolAlloc, 0, NewEntry(ctx.key));
          ctx.state := WaitAlloc;
        endif;
      endif;

    elsif m.kind = PoolGranted & ctx.state = WaitAlloc then
      Emit(s, RecordInsert, ctx.key, PoolSlot(m.index));
      NoteInsert(s, ctx.ticket);
      e := ctx.prev;
      e.linked := true;
      e.link := m.index;
      if ctx.fromBucket then
        WriteWay(s, c, 0, e);
        WriteFilter(s, ctx.key);
        Finish(s, c);
      else
        cover "a pool entry is linked behind another" true;
        ToPool(s, c, PoolWrite, ctx.prevAt, e);
        ctx.state := WaitWrite;
      endif;

    elsif m.kind = PoolEmpty & ctx.state = WaitAlloc then
      Emit(s, RecordFull, ctx.key, 0);
      Finish(s, c);

    elsif m.kind = PoolDone & ctx.state = WaitWrite then
      WriteFilter(s, ctx.key);
      Finish(s, c);

    else
      error "context got a message it does not expect";
    endif;
    endalias;
  end;
end;

-- ----------------------------------------------------------------------------
-- Pool arbiter: one request at a time, in arrival order
-- ----------------------------------------------------------------------------
procedure Reply(m : Message; kind : Kind);
var
  r : Message;
begin
  undefine r;
  r.kind := kind;
  if kind = PoolData then
    Pack(r, pool[m.index]);
  endif;
  if kind = PoolGranted then
    r.index := m.index;
  endif;
  Send(toContext[m.sub*CONTEXTS+m.context], r);
end;

procedure CheckOwner(m : Message);
begin
  alias x : sb[m.sub] do
  assert x.locked "pool written while its bucket is unlocked";
  assert x.holder = m.context "pool written by a context that does not hold the lock";
  endalias;
end;

rule "arbiter serves a request"
  toArbiter.count > 0 & !arbiterBusy
==>
var
  m : Message;
  a : Message;
begin
  m := toArbiter.slots[0];
  Pop(toArbiter);
  cover "both sub-banks wait for the pool"
    toArbiter.count > 0 & toArbiter.slots[0].sub != m.sub;
  switch m.kind
  case PoolRead:
    Reply(m, PoolData);
  case PoolWrite:
    CheckOwner(m);
    assert poolOwner[m.index] = m.sub "pool entry written by another sub-bank";
    assert pool[m.index].key = m.entryKey "pool entry changed its key";
    pool[m.index] := Unpack(m);
    Reply(m, PoolDone);
  case PoolAlloc:
    arbiterBusy := true;
    pending := m;
    undefine a;
    a.kind := AllocNext;
    Send(toAllocator, a);
  else
    error "arbiter got a message it does not expect";
  endswitch;
end;

rule "arbiter receives an index"
  fromAllocator.count > 0
==>
var
  a : Message;
  m : Message;
begin
  a := fromAllocator.slots[0];
  Pop(fromAllocator);
  if !arbiterBusy then
    error "index arrived with no allocation pending";
  endif;
  m := pending;
  undefine pending;
  arbiterBusy := false;
  switch a.kind
  case AllocIndex:
    CheckOwner(m);
    assert !pool[a.index].valid "pool entry allocated twice";
    pool[a.index] := Unpack(m);
    poolOwner[a.index] := m.sub;
    m.index := a.index;
    Reply(m, PoolGranted);
  case AllocEmpty:
    Reply(m, PoolEmpty);
  else
    error "arbiter got a message it does not expect";
  endswitch;
end;

rule "allocator hands out the next entry"
  toAllocator.count > 0
==>
var
  a : Message;
begin
  if toAllocator.slots[0].kind != AllocNext then
    error "allocator got a message it does not expect";
  endif;
  Pop(toAllocator);
  undefine a;
  if next < POOL | FAULT = 5 then
    a.kind := AllocIndex;
    a.index := next % POOL;
    next := (next + 1) % (POOL + 1);
  else
    a.kind := AllocEmpty;
  endif;
  Send(fromAllocator, a);
end;

-- ----------------------------------------------------------------------------
-- Records leaving
-- ----------------------------------------------------------------------------
rule "record leaves"
  records.count > 0
==>
var
  m : Message;
begin
  m := records.slots[0];
  Pop(records);
  switch m.kind
  case RecordHit, RecordInsert:
    assert m.slot = slotOf[m.key] "record carries a slot other than the key's own";
  case RecordFull:
    assert isundefined(m.slot) "full record carries a slot";
  else
    error "record port got a message it does not expect";
  endswitch;
  assert HomeSubbank(m.key) = m.sub "record from a sub-bank that is not the key's home";
  received[m.key] := received[m.key] + 1;
end;

-- ----------------------------------------------------------------------------
-- Reset into a frame whose tables hold keys of older frames
-- ----------------------------------------------------------------------------
procedure Old(var e : Entry; k : Key);
begin
  undefine e;
  e.valid := true;
  e.key := k;
  e.current := false;
  e.linked := false;
end;

ruleset fill0 : 0..3; fill1 : 0..1 do
  startstate "frame start"
  begin
    undefine sb;
    undefine contexts;
    undefine pool;
    undefine poolOwner;
    undefine pending;
    undefine slotOf;
    for s : SubbankId do
      alias x : sb[s] do
      x.arrivals := 0;
      Flush(input[s]);
      Flush(buffer[s]);
      Flush(returns[s]);
      Flush(lockIn[s]);
      Flush(waiting[s]);
      x.credits := CREDITS;
      x.locked := false;
      x.filter.valid := false;
      for c : ContextId do
        contexts[s*CONTEXTS+c].state := Idle;
        Flush(toContext[s*CONTEXTS+c]);
      endfor;
      for w : WayId do
        x.bucket[w].valid := false;
      endfor;
      endalias;
    endfor;
    for i : PoolId do
      pool[i].valid := false;
    endfor;
    for l : LaneId do
      sends[l] := 0;
    endfor;
    next := 0;
    Flush(toArbiter);
    Flush(toAllocator);
    Flush(fromAllocator);
    Flush(records);
    arbiterBusy := false;
    for k : Key do
      sent[k] := 0;
      listed[k] := 0;
      received[k] := 0;
      drops[k] := 0;
    endfor;

    -- sub-bank 0: empty, full, key 1 old in way 0, key 2 old in pool 0
    if fill0 >= 1 then
      Old(sb[0].bucket[0], OLD_KEY);
      Old(sb[0].bucket[1], OLD_KEY);
    endif;
    if fill0 = 2 then
      Old(sb[0].bucket[0], 1);
      slotOf[1] := 0;
    endif;
    if fill0 = 3 then
      sb[0].bucket[0].linked := true;
      sb[0].bucket[0].link := 0;
      Old(pool[0], 2);
      poolOwner[0] := 0;
      slotOf[2] := PoolSlot(0);
      next := 1;
    endif;

    -- sub-bank 1: empty or full
    if fill1 = 1 then
      Old(sb[1].bucket[0], OLD_KEY);
      Old(sb[1].bucket[1], OLD_KEY);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
function Quiet() : boolean;
begin
  for s : SubbankId do
    alias x : sb[s] do
    if input[s].count != 0 | buffer[s].count != 0 | returns[s].count != 0
       | lockIn[s].count != 0 | x.locked | waiting[s].count != 0 then
      return false;
    endif;
    for c : ContextId do
      if contexts[s*CONTEXTS+c].state != Idle | toContext[s*CONTEXTS+c].count != 0 then
        return false;
      endif;
    endfor;
    endalias;
  endfor;
  return toArbiter.count = 0 & !arbiterBusy & toAllocator.count = 0
         & fromAllocator.count = 0 & records.count = 0;
end;

invariant "every key leaves as one record or one drop"
  Quiet() ->
  forall k : Key do sent[k] = received[k] + drops[k] endforall;

invariant "every key sent is listed exactly once unless it is full"
  Quiet() ->
  forall k : Key do
    sent[k] = 0 | listed[k] = 1 | (listed[k] = 0 & received[k] > 0)
  endforall;

invariant "credits match the free buffer entries"
  Quiet() -> forall s : SubbankId do sb[s].credits = CREDITS endforall;

liveness "every key of the frame leaves"
  Quiet() & forall l : LaneId do sends[l] = SENDS endforall;
