-- ============================================================================
-- subbank_pipeline.m : sub-bank pipeline and pool arbiter, cycle by cycle
-- ============================================================================
--
-- Left out at this size: the second pool SRAM (one pool access a cycle),
-- record port back-pressure (records leave in the cycle they are made), frame
-- changes and the stamp scrub (stamps are old or current), and an overflow of
-- bucket 1, so a busy chain stage is never met.

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SUBBANKS : 2;
  BUCKETS  : 2;
  WAYS     : 2;
  POOL     : 2;
  DEPTH    : 2;
  SENDS    : 3;
  SENDS1   : 2;
  OLD_KEY  : 5;

  -- broken variant, 0 for the design (model.mk lists the others)
  FAULT    : 0;

type
  SubbankId : 0..SUBBANKS-1;
  BucketId  : 0..BUCKETS-1;
  WayId     : 0..WAYS-1;
  PoolId    : 0..POOL-1;
  Key       : 1..OLD_KEY;
  Input     : 0..OLD_KEY-1;
  Count     : 0..SENDS;
  Ticket    : 0..SENDS-1;
  SlotId    : 0..SUBBANKS*BUCKETS*WAYS+POOL-1;
  LockRow   : array [BucketId] of boolean;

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

  Held : record
    key    : Key;
    ticket : Ticket;
  end;

-- ----------------------------------------------------------------------------
-- Pipeline registers
-- ----------------------------------------------------------------------------
  Stage : record
    valid  : boolean;
    key    : Key;
    ticket : Ticket;
  end;

  ProbeStage : record
    valid     : boolean;
    key       : Key;
    ticket    : Ticket;
    filterHit : boolean;
  end;

  DecideStage : record
    valid  : boolean;
    key    : Key;
    ticket : Ticket;
    ways   : array [WayId] of Entry;
  end;

  WriteStage : record
    valid  : boolean;
    key    : Key;
    ticket : Ticket;
    way    : WayId;
    hit    : boolean;
    entry  : Entry;
  end;

  Phase : enum { ReadRequest, ReadWait, AllocRequest, AllocWait,
                 LinkBucket, WriteWait, FilterWrite };

  ChainStage : record
    valid      : boolean;
    key        : Key;
    ticket     : Ticket;
    phase      : Phase;
    at         : PoolId;
    fromBucket : boolean;
    prevAt     : PoolId;
    prev       : Entry;
  end;

  Operation : enum { OpRead, OpWrite, OpAlloc };

  Request : record
    valid  : boolean;
    op     : Operation;
    index  : PoolId;
    entry  : Entry;
    ticket : Ticket;
  end;

  Kind : enum { RespData, RespDone, RespGranted, RespEmpty };

  Response : record
    valid : boolean;
    kind  : Kind;
    index : PoolId;
    entry : Entry;
  end;

  Subbank : record
    arrivals   : Count;
    count      : 0..DEPTH;
    buffer     : array [0..DEPTH-1] of Held;
    s0         : Stage;
    s1         : ProbeStage;
    s2         : DecideStage;
    wb         : WriteStage;
    ch         : ChainStage;
    filter     : Row;
    bucket     : array [BucketId] of array [WayId] of Entry;
    lock       : array [BucketId] of boolean;
    holder     : array [BucketId] of Ticket;
    lastInsert : array [BucketId] of Ticket;
    req        : Request;
    resp       : Response;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  sb        : array [SubbankId] of Subbank;
  pool      : array [PoolId] of Entry;
  poolOwner : array [PoolId] of SubbankId;
  next      : 0..POOL;
  queue     : array [0..SUBBANKS-1] of SubbankId;
  queued    : 0..SUBBANKS;
  older     : array [SubbankId] of array [SubbankId] of boolean;

  -- outcome of every key, for the properties only
  sent      : array [Key] of Count;
  listed    : array [Key] of Count;
  fulls     : array [Key] of Count;
  drops     : array [Key] of Count;
  slotOf    : array [Key] of SlotId;

-- ----------------------------------------------------------------------------
-- Key homes
-- ----------------------------------------------------------------------------
function HomeSubbank(k : Key) : SubbankId;
begin
  if k = 3 then return 1; endif;
  return 0;
end;

function HomeBucket(k : Key) : BucketId;
begin
  if k = 4 then return 1; endif;
  return 0;
end;

function Budget(s : SubbankId) : Count;
begin
  if s = 1 then return SENDS1; endif;
  return SENDS;
end;

function WaySlot(s : SubbankId; b : BucketId; w : WayId) : SlotId;
begin
  return (s * BUCKETS + b) * WAYS + w;
end;

function PoolSlot(i : PoolId) : SlotId;
begin
  return SUBBANKS * BUCKETS * WAYS + i;
end;

-- ----------------------------------------------------------------------------
-- Records and drops
-- ----------------------------------------------------------------------------
procedure EmitHit(k : Key; slot : SlotId);
begin
  assert !isundefined(slotOf[k]) "hit on a key that was never inserted";
  assert slotOf[k] = slot "hit returns a slot other than the key's own";
  assert listed[k] = 0 "key listed twice in one frame";
  listed[k] := listed[k] + 1;
end;

procedure EmitInsert(k : Key; slot : SlotId);
begin
  assert isundefined(slotOf[k]) "key inserted twice";
  assert listed[k] = 0 "key listed twice in one frame";
  slotOf[k] := slot;
  listed[k] := listed[k] + 1;
end;

procedure EmitFull(k : Key);
begin
  assert isundefined(slotOf[k]) "full record for a key that holds a slot";
  cover "a key is refused by a full pool" true;
  cover "a refused key is refused again" fulls[k] > 0;
  fulls[k] := fulls[k] + 1;
end;

procedure Drop(k : Key);
begin
  assert listed[k] > 0 "key dropped as a repeat but never listed";
  drops[k] := drops[k] + 1;
end;

-- ----------------------------------------------------------------------------
-- Table writes
-- ----------------------------------------------------------------------------
procedure CheckHolder(s : SubbankId; b : BucketId; t : Ticket);
begin
  assert sb[s].lock[b] "bucket written while unlocked";
  assert sb[s].holder[b] = t "bucket written by a key that does not hold its lock";
end;

procedure WriteWay(s : SubbankId; b : BucketId; w : WayId; e : Entry; t : Ticket);
begin
  CheckHolder(s, b, t);
  if sb[s].bucket[b][w].valid then
    assert sb[s].bucket[b][w].key = e.key "way changed its key";
  endif;
  sb[s].bucket[b][w] := e;
end;

procedure NoteInsert(s : SubbankId; b : BucketId; t : Ticket);
begin
  if !isundefined(sb[s].lastInsert[b]) then
    assert sb[s].lastInsert[b] < t "new keys of one bucket inserted out of arrival order";
    cover "a second new key of a bucket is inserted" true;
  endif;
  sb[s].lastInsert[b] := t;
end;

procedure Release(s : SubbankId; b : BucketId);
begin
  sb[s].lock[b] := false;
  undefine sb[s].holder[b];
end;

procedure WriteFilter(s : SubbankId; k : Key);
begin
  sb[s].filter.valid := true;
  sb[s].filter.key := k;
  sb[s].filter.current := true;
end;

procedure Raise(s : SubbankId; op : Operation; i : PoolId; e : Entry; t : Ticket;
                var raised : boolean);
begin
  sb[s].req.valid := true;
  sb[s].req.op := op;
  if op = OpAlloc then
    undefine sb[s].req.index;
  else
    sb[s].req.index := i;
  endif;
  if op = OpRead then
    undefine sb[s].req.entry;
  else
    sb[s].req.entry := e;
  endif;
  sb[s].req.ticket := t;
  raised := true;
end;

-- ----------------------------------------------------------------------------
-- Chain walk
-- ----------------------------------------------------------------------------
procedure StepChain(s : SubbankId; var bucketBusy : boolean; var filterBusy : boolean;
                    var raised : boolean);
var
  e : Entry;
  n : Entry;
  b : BucketId;
begin
  alias c : sb[s].ch; r : sb[s].resp do
  if c.valid then
    b := HomeBucket(c.key);
    undefine n;
    n.valid := true;
    n.key := c.key;
    n.current := true;
    n.linked := false;
    switch c.phase

    case ReadRequest:
      Raise(s, OpRead, c.at, n, c.ticket, raised);
      c.phase := ReadWait;

    case AllocRequest:
      Raise(s, OpAlloc, 0, n, c.ticket, raised);
      c.phase := AllocWait;

    case ReadWait:
      if r.valid then
        assert r.kind = RespData "read response of the wrong kind";
        e := r.entry;
        undefine r;
        r.valid := false;
        assert e.valid "chain link points to an empty pool entry";
        if e.key = c.key then
          if e.current then
            cover "a repeat is dropped on its pool stamp" true;
            Drop(c.key);
            if FAULT != 7 then
              Release(s, b);
            endif;
            undefine c;
            c.valid := false;
          else
            if FAULT = 9 then
              EmitHit(c.key, WaySlot(s, b, 0));
            else
              EmitHit(c.key, PoolSlot(c.at));
            endif;
            cover "an old key is listed from the pool" true;
            e.current := true;
            Raise(s, OpWrite, c.at, e, c.ticket, raised);
            c.phase := WriteWait;
          endif;
        else
          c.prev := e;
          c.prevAt := c.at;
          c.fromBucket := false;
          if e.linked then
            c.at := e.link;
            Raise(s, OpRead, c.at, n, c.ticket, raised);
            c.phase := ReadWait;
          else
            undefine c.at;
            Raise(s, OpAlloc, 0, n, c.ticket, raised);
            c.phase := AllocWait;
          endif;
        endif;
      endif;

    case AllocWait:
      if r.valid then
        if r.kind = RespGranted then
          EmitInsert(c.key, PoolSlot(r.index));
          NoteInsert(s, b, c.ticket);
          c.at := r.index;
          undefine r;
          r.valid := false;
          if c.fromBucket then
            c.phase := LinkBucket;
          else
            cover "a pool entry is linked behind another" true;
            e := c.prev;
            e.linked := true;
            e.link := c.at;
            Raise(s, OpWrite, c.prevAt, e, c.ticket, raised);
            c.phase := WriteWait;
          endif;
        else
          assert r.kind = RespEmpty "allocation response of the wrong kind";
          undefine r;
          r.valid := false;
          EmitFull(c.key);
          Release(s, b);
          undefine c;
          c.valid := false;
        endif;
      endif;

    case LinkBucket:
      if !bucketBusy then
        e := c.prev;
        if FAULT = 10 then
          e.key := c.key;
        endif;
        e.linked := true;
        e.link := c.at;
        WriteWay(s, b, 0, e, c.ticket);
        bucketBusy := true;
        c.phase := FilterWrite;
      endif;

    case WriteWait:
      if r.valid then
        assert r.kind = RespDone "write response of the wrong kind";
        undefine r;
        r.valid := false;
        c.phase := FilterWrite;
      endif;

    case FilterWrite:
      if !filterBusy then
        WriteFilter(s, c.key);
        filterBusy := true;
        Release(s, b);
        undefine c;
        c.valid := false;
      endif;

    endswitch;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Bucket write and filter write
-- ----------------------------------------------------------------------------
procedure StepWrite(s : SubbankId; var bucketBusy : boolean; var filterBusy : boolean);
var
  b : BucketId;
begin
  alias w : sb[s].wb do
  if w.valid & !bucketBusy & !filterBusy then
    b := HomeBucket(w.key);
    if w.hit then
      cover "an old key is listed from its bucket" true;
      EmitHit(w.key, WaySlot(s, b, w.way));
    else
      EmitInsert(w.key, WaySlot(s, b, w.way));
      NoteInsert(s, b, w.ticket);
      for lower : WayId do
        if lower < w.way then
          assert sb[s].bucket[b][lower].valid "new key skipped a free way";
        endif;
      endfor;
    endif;
    WriteWay(s, b, w.way, w.entry, w.ticket);
    WriteFilter(s, w.key);
    bucketBusy := true;
    filterBusy := true;
    Release(s, b);
    undefine w;
    w.valid := false;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Decision on the bucket read
-- ----------------------------------------------------------------------------
procedure StepDecide(s : SubbankId);
var
  b     : BucketId;
  found : boolean;
  hitAt : WayId;
  free  : boolean;
  freeAt : WayId;
begin
  alias d : sb[s].s2 do
  if d.valid then
    b := HomeBucket(d.key);
    found := false;
    free := false;
    undefine hitAt;
    undefine freeAt;
    for w : WayId do
      if d.ways[w].valid then
        if d.ways[w].key = d.key & (w = 0 | FAULT != 11) then
          found := true;
          hitAt := w;
        endif;
      elsif FAULT = 5 then
        free := true;
        freeAt := w;
      elsif !free then
        free := true;
        freeAt := w;
      endif;
    endfor;

    if found then
      if d.ways[hitAt].current then
        cover "a repeat is dropped on its bucket stamp" true;
        Drop(d.key);
        Release(s, b);
        undefine d;
        d.valid := false;
        return;
      endif;
    endif;

    if found | free then
      if !sb[s].wb.valid then
        alias w : sb[s].wb do
        w.valid := true;
        w.key := d.key;
        w.ticket := d.ticket;
        w.hit := found;
        if found then
          w.way := hitAt;
          w.entry := d.ways[hitAt];
          w.entry.current := true;
        else
          w.way := freeAt;
          undefine w.entry;
          w.entry.valid := true;
          w.entry.key := d.key;
          w.entry.current := (FAULT != 2);
          w.entry.linked := false;
        endif;
        endalias;
        undefine d;
        d.valid := false;
      endif;

    elsif !sb[s].ch.valid then
      alias c : sb[s].ch do
      c.valid := true;
      c.key := d.key;
      c.ticket := d.ticket;
      c.fromBucket := true;
      c.prev := d.ways[0];
      undefine c.prevAt;
      if d.ways[0].linked then
        c.at := d.ways[0].link;
        c.phase := ReadRequest;
      else
        undefine c.at;
        c.phase := AllocRequest;
      endif;
      endalias;
      undefine d;
      d.valid := false;
    endif;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Lock check and bucket read
-- ----------------------------------------------------------------------------
procedure StepProbe(s : SubbankId; locked : LockRow; var bucketBusy : boolean;
                    var filterBusy : boolean);
var
  b : BucketId;
begin
  alias p : sb[s].s1 do
  if p.valid then
    b := HomeBucket(p.key);
    if p.filterHit then
      cover "a repeat is dropped by the filter" true;
      Drop(p.key);
      undefine p;
      p.valid := false;
    elsif locked[b] & FAULT != 1 then
      cover "a key waits for its bucket lock" true;
    elsif !sb[s].s2.valid & bucketBusy then
      cover "a bucket read waits for a bucket write" true;
    elsif !sb[s].s2.valid & !bucketBusy then
      sb[s].s2.valid := true;
      sb[s].s2.key := p.key;
      sb[s].s2.ticket := p.ticket;
      sb[s].s2.ways := sb[s].bucket[b];
      sb[s].lock[b] := true;
      sb[s].holder[b] := p.ticket;
      bucketBusy := true;
      cover "two buckets of a sub-bank are locked" forall c : BucketId do sb[s].lock[c] endforall;
      if FAULT = 3 & !filterBusy then
        WriteFilter(s, p.key);
        filterBusy := true;
      endif;
      undefine p;
      p.valid := false;
    endif;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Filter read and input buffer
-- ----------------------------------------------------------------------------
procedure StepFilter(s : SubbankId; var filterBusy : boolean);
var
  hit : boolean;
begin
  alias f : sb[s].s0; row : sb[s].filter do
  if f.valid & !sb[s].s1.valid & filterBusy then
    cover "a filter read waits for a filter write" true;
  endif;
  if f.valid & !sb[s].s1.valid & !filterBusy then
    hit := false;
    if row.valid then
      if row.key = f.key & (row.current | FAULT = 8) then
        hit := true;
      endif;
    endif;
    sb[s].s1.valid := true;
    sb[s].s1.key := f.key;
    sb[s].s1.ticket := f.ticket;
    sb[s].s1.filterHit := hit;
    filterBusy := true;
    undefine f;
    f.valid := false;
  endif;

  if !f.valid & sb[s].count > 0 then
    f.valid := true;
    f.key := sb[s].buffer[0].key;
    f.ticket := sb[s].buffer[0].ticket;
    for i : 0..DEPTH-2 do
      sb[s].buffer[i] := sb[s].buffer[i+1];
    endfor;
    undefine sb[s].buffer[DEPTH-1];
    sb[s].count := sb[s].count - 1;
  endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Pool arbiter and allocator
-- ----------------------------------------------------------------------------
procedure ServePool();
var
  s : SubbankId;
  pick : 0..SUBBANKS;
  i : PoolId;
  e : Entry;
begin
  if queued > 0 then
    s := queue[0];
    pick := 0;
    if FAULT = 4 then
      for j : 0..SUBBANKS-1 do
        if j < queued then
          if queue[j] < s then
            s := queue[j];
            pick := j;
          endif;
        endif;
      endfor;
    endif;

    for t : SubbankId do
      if t != s & older[t][s] then
        error "pool arbiter granted out of arrival order";
      endif;
    endfor;

    alias q : sb[s].req; r : sb[s].resp do
    assert q.valid "pool request lost";
    assert !r.valid "pool response overwritten";
    r.valid := true;
    switch q.op
    case OpRead:
      r.kind := RespData;
      r.index := q.index;
      r.entry := pool[q.index];
    case OpWrite:
      assert poolOwner[q.index] = s "pool entry written by another sub-bank";
      CheckHolder(s, HomeBucket(q.entry.key), q.ticket);
      if pool[q.index].valid then
        assert pool[q.index].key = q.entry.key "pool entry changed its key";
      endif;
      pool[q.index] := q.entry;
      r.kind := RespDone;
      undefine r.index;
      undefine r.entry;
    case OpAlloc:
      undefine r.entry;
      if next < POOL | FAULT = 6 then
        i := next % POOL;
        assert !pool[i].valid "pool entry allocated twice";
        CheckHolder(s, HomeBucket(q.entry.key), q.ticket);
        pool[i] := q.entry;
        poolOwner[i] := s;
        next := (next + 1) % (POOL + 1);
        r.kind := RespGranted;
        r.index := i;
      else
        r.kind := RespEmpty;
        undefine r.index;
      endif;
    endswitch;
    undefine q;
    q.valid := false;
    endalias;

    for j : 0..SUBBANKS-2 do
      if j >= pick & j + 1 < queued then
        queue[j] := queue[j+1];
      endif;
    endfor;
    undefine queue[queued-1];
    queued := queued - 1;
    for t : SubbankId do
      older[s][t] := false;
      older[t][s] := false;
    endfor;
  endif;
end;

procedure Enqueue(s : SubbankId);
begin
  for j : 0..SUBBANKS-1 do
    if j < queued then
      older[queue[j]][s] := true;
    endif;
  endfor;
  queue[queued] := s;
  queued := queued + 1;
  cover "both sub-banks wait for the pool" queued = SUBBANKS;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
procedure Arrive(s : SubbankId; k : Key);
begin
  alias x : sb[s] do
  x.buffer[x.count].key := k;
  x.buffer[x.count].ticket := x.arrivals;
  x.count := x.count + 1;
  x.arrivals := x.arrivals + 1;
  sent[k] := sent[k] + 1;
  endalias;
end;

procedure Cycle(in0 : Input; in1 : Input; swap : boolean);
var
  locked     : array [SubbankId] of LockRow;
  raised     : array [SubbankId] of boolean;
  bucketBusy : boolean;
  filterBusy : boolean;
begin
  for s : SubbankId do
    locked[s] := sb[s].lock;
    raised[s] := false;
  endfor;

  -- stages, oldest first, so writes win the single ports
  for s : SubbankId do
    bucketBusy := false;
    filterBusy := false;
    StepChain(s, bucketBusy, filterBusy, raised[s]);
    StepWrite(s, bucketBusy, filterBusy);
    StepDecide(s);
    StepProbe(s, locked[s], bucketBusy, filterBusy);
    StepFilter(s, filterBusy);
  endfor;

  -- requests raised this cycle are served from the next one
  ServePool();
  if swap then
    if raised[1] then Enqueue(1); endif;
    if raised[0] then Enqueue(0); endif;
  else
    if raised[0] then Enqueue(0); endif;
    if raised[1] then Enqueue(1); endif;
  endif;

  -- the crossbar sends only against a credit taken at the start of the cycle
  if in0 != 0 then
    Arrive(0, in0);
  endif;
  if in1 != 0 then
    Arrive(1, in1);
  endif;
end;

function Quiet() : boolean;
begin
  for s : SubbankId do
    if sb[s].count != 0 | sb[s].s0.valid | sb[s].s1.valid | sb[s].s2.valid
       | sb[s].wb.valid | sb[s].ch.valid | sb[s].req.valid | sb[s].resp.valid then
      return false;
    endif;
  endfor;
  return queued = 0;
end;

function Accepts(s : SubbankId; k : Input) : boolean;
begin
  if k = 0 then
    return true;
  endif;
  return HomeSubbank(k) = s & sb[s].arrivals < Budget(s) & sb[s].count < DEPTH;
end;

ruleset in0 : Input; in1 : Input; swap : boolean do
  rule "cycle"
    Accepts(0, in0) & Accepts(1, in1) & (!Quiet() | in0 != 0 | in1 != 0)
  ==>
  begin
    Cycle(in0, in1, swap);
  end;
end;

-- ----------------------------------------------------------------------------
-- Reset into a frame whose tables hold keys of older frames
-- ----------------------------------------------------------------------------
procedure Empty(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure Old(var e : Entry; k : Key);
begin
  undefine e;
  e.valid := true;
  e.key := k;
  e.current := false;
  e.linked := false;
end;

ruleset fill0 : 0..4; fill1 : 0..1 do
  startstate "frame start"
  begin
    undefine sb;
    undefine pool;
    undefine poolOwner;
    undefine queue;
    undefine older;
    undefine slotOf;
    for s : SubbankId do
      sb[s].arrivals := 0;
      sb[s].count := 0;
      sb[s].s0.valid := false;
      sb[s].s1.valid := false;
      sb[s].s2.valid := false;
      sb[s].wb.valid := false;
      sb[s].ch.valid := false;
      sb[s].req.valid := false;
      sb[s].resp.valid := false;
      sb[s].filter.valid := false;
      for b : BucketId do
        sb[s].lock[b] := false;
        for w : WayId do
          Empty(sb[s].bucket[b][w]);
        endfor;
      endfor;
    endfor;
    for i : PoolId do
      Empty(pool[i]);
    endfor;
    for s : SubbankId do
      for t : SubbankId do
        older[s][t] := false;
      endfor;
    endfor;
    next := 0;
    queued := 0;
    for k : Key do
      sent[k] := 0;
      listed[k] := 0;
      fulls[k] := 0;
      drops[k] := 0;
    endfor;

    -- sub-bank 0: empty, one way, full, key 1 old in way 0, key 2 old in pool 0
    if fill0 >= 1 then
      Old(sb[0].bucket[0][0], OLD_KEY);
    endif;
    if fill0 >= 2 then
      Old(sb[0].bucket[0][1], OLD_KEY);
    endif;
    if fill0 = 3 then
      Old(sb[0].bucket[0][0], 1);
      slotOf[1] := WaySlot(0, 0, 0);
      sb[0].filter.valid := true;
      sb[0].filter.key := 1;
      sb[0].filter.current := false;
    endif;
    if fill0 = 4 then
      sb[0].bucket[0][0].linked := true;
      sb[0].bucket[0][0].link := 0;
      Old(pool[0], 2);
      poolOwner[0] := 0;
      slotOf[2] := PoolSlot(0);
      next := 1;
    endif;

    -- sub-bank 1: empty or full
    if fill1 = 1 then
      Old(sb[1].bucket[0][0], OLD_KEY);
      Old(sb[1].bucket[0][1], OLD_KEY);
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "every arrival leaves as one record or one drop"
  Quiet() ->
  forall k : Key do sent[k] = listed[k] + fulls[k] + drops[k] endforall;

invariant "every key sent is listed exactly once unless it is full"
  Quiet() ->
  forall k : Key do
    sent[k] = 0 | listed[k] = 1 | (listed[k] = 0 & fulls[k] > 0)
  endforall;

liveness "every key of the frame leaves"
  Quiet() & forall s : SubbankId do sb[s].arrivals = Budget(s) endforall;
