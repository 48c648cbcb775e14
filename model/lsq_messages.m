-- SIZES
const
  SQ_SIZE: 2;
  LQ_SIZE: 2;
  GRANULES: 1;
  TRANSFER_SLOTS: 2;             -- the two drain lanes
  QUEUE_SLOTS: 2;                -- search queue
  LIVE_LIMIT: 3;                 -- stores not yet released plus loads not yet committed

type
  SqEntry: 0 .. SQ_SIZE - 1;
  SqTag: 0 .. 2 * SQ_SIZE - 1;   -- wrap * SQ_SIZE + entry
  LqEntry: 0 .. LQ_SIZE - 1;
  LqTag: 0 .. 2 * LQ_SIZE - 1;
  Granule: 0 .. GRANULES - 1;
  Hash: 0 .. GRANULES - 1;
  Mask: 1 .. 3;                  -- one bit per byte lane
  StoreMask: enum { LOW_BYTE, BOTH_BYTES };
  LoadMask: enum { HIGH_BYTE, LOAD_BOTH };
  Lane: 0 .. 1;
  QueueIndex: 0 .. QUEUE_SLOTS - 1;

  Status: enum { CHK_CLEAR, CHK_SEARCH, CHK_REPLAY, FWD_NONE, FWD_FORWARD, FWD_REPLAY };

  Transfer: record
    sq_tag: SqTag;
    granule: Granule;
    mask: Mask;
    data: SqTag;
  end;

  -- CORE
  CoreStoreState: enum { CS_FREE, CS_LIVE, CS_COMMITTED };
  CoreStore: record
    state: CoreStoreState;
    tag: SqTag;
    granule: Granule;
    mask: Mask;
    lq_bound: LqTag;             -- first younger load
    address_sent: boolean;
    data_sent: boolean;
    in_cache: boolean;
  end;

  CoreLoadState: enum { CL_FREE, CL_READY, CL_WAIT_CHECK, CL_WAIT_RESULT, CL_DONE };
  CoreLoad: record
    state: CoreLoadState;
    tag: LqTag;
    granule: Granule;
    mask: Mask;
    sq_bound: SqTag;             -- first younger store
    conflict: boolean;           -- an older overlapping store was in the LSQ and not in the cache
    stale: boolean;              -- an older overlapping address arrived after this load
  end;

  -- LSQ
  EntryState: enum { LS_FREE, LS_LIVE, LS_COMMITTED, LS_DRAINED };
  StoreEntry: record
    state: EntryState;
    tag: SqTag;
    valid: boolean;              -- address searchable
    data_valid: boolean;
    granule: Granule;
    mask: Mask;
    data: SqTag;                 -- a store writes its own tag, so data names its writer
    visible: boolean;            -- written by the cache
    waiters: 0 .. QUEUE_SLOTS;   -- searches queued before it became visible
  end;

  LoadCamEntry: record
    valid: boolean;
    tag: LqTag;
    hash: Hash;
    mask: Mask;
  end;

  QueueSlot: record
    tag: LqTag;
    granule: Granule;
    mask: Mask;
    sq_bound: SqTag;
    dead: boolean;
  end;

var
  -- CORE STATE
  core_store: array [SqEntry] of CoreStore;
  core_load: array [LqEntry] of CoreLoad;
  sq_alloc: SqTag;
  sq_commit: SqTag;
  sq_release: SqTag;
  lq_alloc: LqTag;
  lq_commit: LqTag;
  may_flush: boolean;            -- cleared for good when the core stops flushing

  -- DRAIN LANES
  transfer: array [0 .. TRANSFER_SLOTS - 1] of Transfer;
  transfer_count: 0 .. TRANSFER_SLOTS;

  -- LSQ STATE
  entry: array [SqEntry] of StoreEntry;
  load_cam: array [LqEntry] of LoadCamEntry;
  queue: array [QueueIndex] of QueueSlot;
  queue_count: 0 .. QUEUE_SLOTS;
  commit_ptr: SqTag;
  drain_ptr: SqTag;
  release_ptr: SqTag;
  lq_head: LqTag;

  -- CACHE STATE
  next_drain: SqTag;

-- TAGS
function sq_next(t: SqTag): SqTag;
begin
  return (t + 1) % (2 * SQ_SIZE);
end;

function lq_next(t: LqTag): LqTag;
begin
  return (t + 1) % (2 * LQ_SIZE);
end;

-- Tags exactly one queue length apart differ only in the wrap bit, so age is measured as the
-- distance from the oldest live tag. The core counts from its oldest store and load, the LSQ
-- from its release pointer and load head.
function sq_distance(t: SqTag; base: SqTag): 0 .. 2 * SQ_SIZE - 1;
begin
  return (t + 2 * SQ_SIZE - base) % (2 * SQ_SIZE);
end;

function lq_distance(t: LqTag; base: LqTag): 0 .. 2 * LQ_SIZE - 1;
begin
  return (t + 2 * LQ_SIZE - base) % (2 * LQ_SIZE);
end;

function sq_older(a: SqTag; b: SqTag): boolean;
begin
  return sq_distance(a, sq_release) < sq_distance(b, sq_release);
end;

function lq_older(a: LqTag; b: LqTag): boolean;
begin
  return lq_distance(a, lq_commit) < lq_distance(b, lq_commit);
end;

function lsq_sq_older(a: SqTag; b: SqTag): boolean;
begin
  return sq_distance(a, release_ptr) < sq_distance(b, release_ptr);
end;

function lsq_lq_older(a: LqTag; b: LqTag): boolean;
begin
  return lq_distance(a, lq_head) < lq_distance(b, lq_head);
end;

-- ADDRESSES
function hash_of(g: Granule): Hash;
begin
  return g;
end;

-- Bit operators need plain range operands, so masks are copied first
function in_mask(m: Mask; b: Lane): boolean;
var bits: 0 .. 3;
begin
  bits := m;
  return ((bits >> b) & 1) = 1;
end;

function overlap(a: Mask; b: Mask): boolean;
var bits: 0 .. 3;
begin
  bits := a;
  return (bits & b) != 0;
end;

function contains(outer: Mask; inner: Mask): boolean;
var bits: 0 .. 3;
begin
  bits := outer;
  return (bits & inner) = inner;
end;

-- The counters are checked in the pipeline model. Here the filter is positive exactly for the
-- valid entries of the same hash.
function filter_hit(h: Hash): boolean;
begin
  return exists e: SqEntry do entry[e].valid & hash_of(entry[e].granule) = h end;
end;

function oldest_is_store(): boolean;
begin
  if sq_commit = sq_alloc then
    return false;
  end;
  if lq_commit = lq_alloc then
    return true;
  end;
  return sq_older(sq_commit, core_load[lq_commit % LQ_SIZE].sq_bound);
end;

-- SYMMETRY
-- Every comparison is a distance, so inverting one queue's wrap bits everywhere gives an
-- equivalent state. Keeping the oldest tag in wrap 0 counts each such pair once.
function sq_flip(t: SqTag): SqTag;
begin
  return (t + SQ_SIZE) % (2 * SQ_SIZE);
end;

function lq_flip(t: LqTag): LqTag;
begin
  return (t + LQ_SIZE) % (2 * LQ_SIZE);
end;

procedure normalise_store_tags();
begin
  if sq_release >= SQ_SIZE then
    for e: SqEntry do
      if !isundefined(core_store[e].tag) then
        core_store[e].tag := sq_flip(core_store[e].tag);
      end;
      if !isundefined(entry[e].tag) then
        entry[e].tag := sq_flip(entry[e].tag);
      end;
      if !isundefined(entry[e].data) then
        entry[e].data := sq_flip(entry[e].data);
      end;
    end;
    for l: LqEntry do
      if !isundefined(core_load[l].sq_bound) then
        core_load[l].sq_bound := sq_flip(core_load[l].sq_bound);
      end;
    end;
    for i: QueueIndex do
      if !isundefined(queue[i].sq_bound) then
        queue[i].sq_bound := sq_flip(queue[i].sq_bound);
      end;
    end;
    for i: 0 .. TRANSFER_SLOTS - 1 do
      if !isundefined(transfer[i].sq_tag) then
        transfer[i].sq_tag := sq_flip(transfer[i].sq_tag);
        transfer[i].data := sq_flip(transfer[i].data);
      end;
    end;
    sq_alloc := sq_flip(sq_alloc);
    sq_commit := sq_flip(sq_commit);
    sq_release := sq_flip(sq_release);
    commit_ptr := sq_flip(commit_ptr);
    drain_ptr := sq_flip(drain_ptr);
    release_ptr := sq_flip(release_ptr);
    next_drain := sq_flip(next_drain);
  end;
end;

procedure normalise_load_tags();
begin
  if lq_commit >= LQ_SIZE then
    for l: LqEntry do
      if !isundefined(core_load[l].tag) then
        core_load[l].tag := lq_flip(core_load[l].tag);
      end;
      if !isundefined(load_cam[l].tag) then
        load_cam[l].tag := lq_flip(load_cam[l].tag);
      end;
    end;
    for e: SqEntry do
      if !isundefined(core_store[e].lq_bound) then
        core_store[e].lq_bound := lq_flip(core_store[e].lq_bound);
      end;
    end;
    for i: QueueIndex do
      if !isundefined(queue[i].tag) then
        queue[i].tag := lq_flip(queue[i].tag);
      end;
    end;
    lq_alloc := lq_flip(lq_alloc);
    lq_commit := lq_flip(lq_commit);
    lq_head := lq_flip(lq_head);
  end;
end;

function room_for_one_more(): boolean;
begin
  return sq_distance(sq_alloc, sq_release) + lq_distance(lq_alloc, lq_commit) < LIVE_LIMIT;
end;

-- The core commits whenever it may, and its other actions wait for that
function commit_possible(): boolean;
begin
  if oldest_is_store() then
    return core_store[sq_commit % SQ_SIZE].address_sent & core_store[sq_commit % SQ_SIZE].data_sent;
  end;
  return lq_commit != lq_alloc & core_load[lq_commit % LQ_SIZE].state = CL_DONE;
end;

-- LSQ: FLUSH
procedure lsq_take_flush(first_store: SqTag; first_load: LqTag);
begin
  for e: SqEntry do
    if entry[e].state != LS_FREE then
      if !lsq_sq_older(entry[e].tag, first_store) then
        assert entry[e].state = LS_LIVE "flush reaches a committed store";
        entry[e].state := LS_FREE;
        entry[e].valid := false;
        entry[e].data_valid := false;
        undefine entry[e].tag;
        undefine entry[e].granule;
        undefine entry[e].mask;
        undefine entry[e].data;
      end;
    end;
  end;

  for l: LqEntry do
    if load_cam[l].valid then
      if !lsq_lq_older(load_cam[l].tag, first_load) then
        undefine load_cam[l];
        load_cam[l].valid := false;
      end;
    end;
  end;

  -- a squashed slot keeps its place and its turn passes without a search
  for i: QueueIndex do
    if i < queue_count then
      if !lsq_lq_older(queue[i].tag, first_load) then
        queue[i].dead := true;
      end;
    end;
  end;
end;

-- CORE
procedure free_load(l: LqEntry);
begin
  undefine core_load[l];
  core_load[l].state := CL_FREE;
end;

procedure free_store(e: SqEntry);
begin
  undefine core_store[e];
  core_store[e].state := CS_FREE;
end;

procedure core_flush(first_load: LqTag; first_store: SqTag);
begin
  for l: LqEntry do
    if core_load[l].state != CL_FREE then
      if !lq_older(core_load[l].tag, first_load) then
        free_load(l);
      end;
    end;
  end;
  lq_alloc := first_load;

  for e: SqEntry do
    if core_store[e].state != CS_FREE then
      if !sq_older(core_store[e].tag, first_store) then
        assert core_store[e].state = CS_LIVE "flush of a committed store";
        free_store(e);
      end;
    end;
  end;
  sq_alloc := first_store;

  lsq_take_flush(first_store, first_load);
end;

-- Tag of the youngest store older than load l that writes lane b of its granule and whose
-- address the LSQ has taken, or the load's own SQ boundary when the cache holds the lane
function youngest_writer(l: LqEntry; b: Lane): SqTag;
var found: boolean;
    writer: SqTag;
begin
  found := false;
  for e: SqEntry do
    if core_store[e].state != CS_FREE then
      if core_store[e].address_sent & sq_older(core_store[e].tag, core_load[l].sq_bound)
         & core_store[e].granule = core_load[l].granule & in_mask(core_store[e].mask, b) then
        if !found | sq_older(writer, core_store[e].tag) then
          found := true;
          writer := core_store[e].tag;
        end;
      end;
    end;
  end;
  if found then
    return writer;
  end;
  return core_load[l].sq_bound;
end;

-- CORE: OUTPUTS OF THE LSQ
procedure core_take_check(t: LqTag; status: Status);
var l: LqEntry;
begin
  l := t % LQ_SIZE;
  assert core_load[l].state = CL_WAIT_CHECK & core_load[l].tag = t "check for a load that is not waiting for one";
  switch status
  case CHK_CLEAR:
    assert !core_load[l].conflict "clear check while an older overlapping store is in flight";
    core_load[l].state := CL_DONE;
    undefine core_load[l].conflict;
  case CHK_SEARCH:
    core_load[l].state := CL_WAIT_RESULT;
  case CHK_REPLAY:
    core_load[l].state := CL_READY;
    undefine core_load[l].conflict;
    undefine core_load[l].stale;
  else
    error "bad check status";
  end;
end;

procedure core_take_result(t: LqTag; status: Status; data: SqTag);
var l: LqEntry;
begin
  l := t % LQ_SIZE;
  assert core_load[l].state = CL_WAIT_RESULT & core_load[l].tag = t "result for a load that is not searching";
  switch status
  case FWD_FORWARD:
    for b: Lane do
      if in_mask(core_load[l].mask, b) then
        assert youngest_writer(l, b) = data "forwarded bytes are not those of the youngest older store";
      end;
    end;
    core_load[l].state := CL_DONE;
    undefine core_load[l].conflict;
  case FWD_NONE:
    assert !core_load[l].conflict "no-forward result while an older overlapping store is in flight";
    core_load[l].state := CL_DONE;
    undefine core_load[l].conflict;
  case FWD_REPLAY:
    core_load[l].state := CL_READY;
    undefine core_load[l].conflict;
    undefine core_load[l].stale;
  else
    error "bad result status";
  end;
end;

procedure core_take_squash(t: LqTag);
var l: LqEntry;
begin
  l := t % LQ_SIZE;
  assert core_load[l].state != CL_FREE & core_load[l].tag = t "squash names a load that is not live";
  core_flush(t, core_load[l].sq_bound);
end;

procedure core_take_release(t: SqTag);
var e: SqEntry;
begin
  e := t % SQ_SIZE;
  assert t = sq_release & core_store[e].state = CS_COMMITTED "release of an entry that is not the oldest committed store";
  assert core_store[e].in_cache "release before the cache has the store";
  free_store(e);
  sq_release := sq_next(sq_release);
  normalise_store_tags();
end;

-- LSQ: REQUESTS
procedure lsq_take_load(t: LqTag; g: Granule; m: Mask; bound: SqTag);
var l: LqEntry;
    hit: boolean;
    admitted: boolean;
begin
  l := t % LQ_SIZE;
  load_cam[l].valid := true;
  load_cam[l].tag := t;
  load_cam[l].hash := hash_of(g);
  load_cam[l].mask := m;

  -- check, then admission with the head-load rule
  hit := filter_hit(hash_of(g));
  if t = lq_head then
    admitted := queue_count + 1 <= QUEUE_SLOTS;
  else
    admitted := queue_count + 2 <= QUEUE_SLOTS;
  end;

  if !hit then
    core_take_check(t, CHK_CLEAR);
  elsif admitted then
    queue[queue_count].tag := t;
    queue[queue_count].granule := g;
    queue[queue_count].mask := m;
    queue[queue_count].sq_bound := bound;
    queue[queue_count].dead := false;
    queue_count := queue_count + 1;
    core_take_check(t, CHK_SEARCH);
  else
    core_take_check(t, CHK_REPLAY);
  end;
end;

procedure lsq_take_store_address(t: SqTag; g: Granule; m: Mask; bound: LqTag);
var e: SqEntry;
    found: boolean;
    oldest: LqEntry;
begin
  e := t % SQ_SIZE;
  switch entry[e].state
  case LS_FREE:
    entry[e].state := LS_LIVE;
    entry[e].tag := t;
  case LS_LIVE:
    assert entry[e].tag = t & !entry[e].valid "second address for one store";
  else
    error "store address for an entry that is still in use";
  end;

  entry[e].valid := true;
  entry[e].granule := g;
  entry[e].mask := m;

  -- ordering check, oldest younger load first
  found := false;
  for l: LqEntry do
    if load_cam[l].valid then
      if !lsq_lq_older(load_cam[l].tag, bound) & load_cam[l].hash = hash_of(g) & overlap(load_cam[l].mask, m) then
        if !found then
          found := true;
          oldest := l;
        elsif lsq_lq_older(load_cam[l].tag, load_cam[oldest].tag) then
          oldest := l;
        end;
      end;
    end;
  end;
  if found then
    core_take_squash(load_cam[oldest].tag);
  end;
end;

procedure lsq_take_store_data(t: SqTag);
var e: SqEntry;
begin
  e := t % SQ_SIZE;
  switch entry[e].state
  case LS_FREE:
    entry[e].state := LS_LIVE;
    entry[e].tag := t;
  case LS_LIVE:
    assert entry[e].tag = t & !entry[e].data_valid "second data for one store";
  else
    error "store data for an entry that is still in use";
  end;
  entry[e].data := t;
  entry[e].data_valid := true;
end;

procedure lsq_take_store_commit();
var e: SqEntry;
begin
  e := commit_ptr % SQ_SIZE;
  assert entry[e].state = LS_LIVE "commit of a store the LSQ does not hold";
  assert entry[e].tag = commit_ptr & entry[e].valid & entry[e].data_valid "commit of a store without its address and data";
  entry[e].state := LS_COMMITTED;
  commit_ptr := sq_next(commit_ptr);
end;

procedure lsq_take_load_commit();
var l: LqEntry;
begin
  l := lq_head % LQ_SIZE;
  assert load_cam[l].valid & load_cam[l].tag = lq_head "commit of a load the LSQ has not seen";
  assert forall i: QueueIndex do i < queue_count -> (queue[i].dead | queue[i].tag != lq_head) end
    "commit of a load that still waits for its search";
  undefine load_cam[l];
  load_cam[l].valid := false;
  lq_head := lq_next(lq_head);
end;

-- START
startstate "reset"
begin
  for e: SqEntry do
    undefine core_store[e];
    core_store[e].state := CS_FREE;
    undefine entry[e];
    entry[e].state := LS_FREE;
    entry[e].valid := false;
    entry[e].data_valid := false;
  end;
  for l: LqEntry do
    undefine core_load[l];
    core_load[l].state := CL_FREE;
    undefine load_cam[l];
    load_cam[l].valid := false;
  end;
  sq_alloc := 0;
  sq_commit := 0;
  sq_release := 0;
  lq_alloc := 0;
  lq_commit := 0;
  may_flush := true;
  undefine transfer;
  transfer_count := 0;
  undefine queue;
  queue_count := 0;
  commit_ptr := 0;
  drain_ptr := 0;
  release_ptr := 0;
  lq_head := 0;
  next_drain := 0;
end;

-- CORE: ALLOCATION
ruleset g: Granule; m: StoreMask do
  rule "core allocates a store"
    sq_distance(sq_alloc, sq_release) < SQ_SIZE & room_for_one_more() & !commit_possible()
  ==>
  var e: SqEntry;
  begin
    e := sq_alloc % SQ_SIZE;
    assert core_store[e].state = CS_FREE "store entry allocated before its release";
    core_store[e].state := CS_LIVE;
    core_store[e].tag := sq_alloc;
    core_store[e].granule := g;
    if m = LOW_BYTE then
      core_store[e].mask := 1;
    else
      core_store[e].mask := 3;
    end;
    core_store[e].lq_bound := lq_alloc;
    core_store[e].address_sent := false;
    core_store[e].data_sent := false;
    core_store[e].in_cache := false;
    sq_alloc := sq_next(sq_alloc);
  end;
end;

-- Against stores of lane 0 or both lanes, loads of lane 1 or both lanes meet every case:
-- disjoint, contained, partial and exact.
ruleset g: Granule; m: LoadMask do
  rule "core allocates a load"
    lq_distance(lq_alloc, lq_commit) < LQ_SIZE & room_for_one_more() & !commit_possible()
  ==>
  var l: LqEntry;
  begin
    l := lq_alloc % LQ_SIZE;
    assert core_load[l].state = CL_FREE "load entry allocated before its commit";
    core_load[l].state := CL_READY;
    core_load[l].tag := lq_alloc;
    core_load[l].granule := g;
    if m = HIGH_BYTE then
      core_load[l].mask := 2;
    else
      core_load[l].mask := 3;
    end;
    core_load[l].sq_bound := sq_alloc;
    lq_alloc := lq_next(lq_alloc);
  end;
end;

-- CORE: REQUESTS
ruleset e: SqEntry do
  rule "core sends a store address"
    core_store[e].state = CS_LIVE & !core_store[e].address_sent & !commit_possible()
  ==>
  begin
    core_store[e].address_sent := true;

    -- younger loads that already read the old value now owe a squash
    for l: LqEntry do
      if core_load[l].state = CL_WAIT_CHECK | core_load[l].state = CL_WAIT_RESULT | core_load[l].state = CL_DONE then
        if sq_older(core_store[e].tag, core_load[l].sq_bound) & core_load[l].granule = core_store[e].granule
           & overlap(core_load[l].mask, core_store[e].mask) then
          core_load[l].stale := true;
        end;
      end;
    end;

    lsq_take_store_address(core_store[e].tag, core_store[e].granule, core_store[e].mask, core_store[e].lq_bound);
  end;

  rule "core sends store data"
    core_store[e].state = CS_LIVE & !core_store[e].data_sent & !commit_possible()
  ==>
  begin
    core_store[e].data_sent := true;
    lsq_take_store_data(core_store[e].tag);
  end;

end;

ruleset l: LqEntry do
  rule "core sends a load"
    core_load[l].state = CL_READY & !commit_possible()
  ==>
  begin
    core_load[l].state := CL_WAIT_CHECK;
    core_load[l].stale := false;
    core_load[l].conflict := exists e: SqEntry do
      core_store[e].state != CS_FREE & core_store[e].address_sent & !core_store[e].in_cache
      & sq_older(core_store[e].tag, core_load[l].sq_bound) & core_store[e].granule = core_load[l].granule
      & overlap(core_store[e].mask, core_load[l].mask)
    end;

    lsq_take_load(core_load[l].tag, core_load[l].granule, core_load[l].mask,
                  core_load[l].sq_bound);
  end;
end;

ruleset l: LqEntry do
  rule "core flushes from a load"
    may_flush & core_load[l].state != CL_FREE & !commit_possible()
  ==>
  begin
    core_flush(core_load[l].tag, core_load[l].sq_bound);
  end;
end;

-- Progress is judged only once the core has stopped flushing, because a flush of every live op
-- would otherwise satisfy it. Every state has such a twin.
rule "core stops flushing"
  may_flush
==>
begin
  may_flush := false;
end;

-- CORE: COMMIT IN PROGRAM ORDER
rule "core commits a store"
  oldest_is_store() & core_store[sq_commit % SQ_SIZE].address_sent & core_store[sq_commit % SQ_SIZE].data_sent
==>
var e: SqEntry;
begin
  e := sq_commit % SQ_SIZE;
  core_store[e].state := CS_COMMITTED;
  sq_commit := sq_next(sq_commit);
  lsq_take_store_commit();
end;

rule "core commits a load"
  lq_commit != lq_alloc & !oldest_is_store() & core_load[lq_commit % LQ_SIZE].state = CL_DONE
==>
var l: LqEntry;
begin
  l := lq_commit % LQ_SIZE;
  assert !core_load[l].stale "load commits stale data that no squash removed";
  free_load(l);
  lq_commit := lq_next(lq_commit);
  lsq_take_load_commit();
  normalise_load_tags();
end;

-- LSQ: SEARCH PORT
rule "LSQ searches for the oldest queued load"
  queue_count > 0
==>
var s: QueueSlot;
    found: boolean;
    youngest: SqEntry;
begin
  s := queue[0];
  for i: 0 .. QUEUE_SLOTS - 2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];

  for e: SqEntry do
    if entry[e].state = LS_DRAINED & entry[e].visible then
      if entry[e].waiters > 0 then
        entry[e].waiters := entry[e].waiters - 1;
      end;
    end;
  end;

  if !s.dead then
    found := false;
    for e: SqEntry do
      if entry[e].valid then
        if hash_of(entry[e].granule) = hash_of(s.granule) & overlap(entry[e].mask, s.mask)
           & lsq_sq_older(entry[e].tag, s.sq_bound) then
          if !found then
            found := true;
            youngest := e;
          elsif lsq_sq_older(entry[youngest].tag, entry[e].tag) then
            youngest := e;
          end;
        end;
      end;
    end;

    if !found then
      core_take_result(s.tag, FWD_NONE, 0);
    elsif entry[youngest].granule = s.granule & contains(entry[youngest].mask, s.mask) & entry[youngest].data_valid then
      core_take_result(s.tag, FWD_FORWARD, entry[youngest].data);
    else
      core_take_result(s.tag, FWD_REPLAY, 0);
    end;
  end;
end;

-- LSQ: DRAIN AND RELEASE
rule "LSQ offers the oldest committed store to the cache"
  transfer_count < TRANSFER_SLOTS & entry[drain_ptr % SQ_SIZE].state = LS_COMMITTED
==>
var e: SqEntry;
begin
  e := drain_ptr % SQ_SIZE;
  assert entry[e].tag = drain_ptr "drain pointer out of step";
  transfer[transfer_count].sq_tag := entry[e].tag;
  transfer[transfer_count].granule := entry[e].granule;
  transfer[transfer_count].mask := entry[e].mask;
  transfer[transfer_count].data := entry[e].data;
  transfer_count := transfer_count + 1;
  entry[e].state := LS_DRAINED;
  entry[e].visible := false;
  drain_ptr := sq_next(drain_ptr);
end;

rule "LSQ releases the oldest drained store"
  entry[release_ptr % SQ_SIZE].state = LS_DRAINED
  & entry[release_ptr % SQ_SIZE].visible & entry[release_ptr % SQ_SIZE].waiters = 0
==>
var e: SqEntry;
    t: SqTag;
begin
  e := release_ptr % SQ_SIZE;
  t := release_ptr;
  entry[e].state := LS_FREE;
  entry[e].valid := false;
  entry[e].data_valid := false;
  undefine entry[e].tag;
  undefine entry[e].granule;
  undefine entry[e].mask;
  undefine entry[e].data;
  undefine entry[e].visible;
  undefine entry[e].waiters;
  release_ptr := sq_next(release_ptr);
  core_take_release(t);
end;

-- CACHE
rule "cache writes the oldest transfer"
  transfer_count > 0
==>
var t: Transfer;
    e: SqEntry;
begin
  t := transfer[0];
  for i: 0 .. TRANSFER_SLOTS - 2 do
    if i + 1 < transfer_count then
      transfer[i] := transfer[i + 1];
    end;
  end;
  transfer_count := transfer_count - 1;
  undefine transfer[transfer_count];

  e := t.sq_tag % SQ_SIZE;
  assert t.sq_tag = next_drain "store drained out of order or twice";
  assert core_store[e].state = CS_COMMITTED & core_store[e].tag = t.sq_tag
    & core_store[e].granule = t.granule & core_store[e].mask = t.mask & t.data = t.sq_tag
    "drained store differs from the committed one";
  next_drain := sq_next(next_drain);
  core_store[e].in_cache := true;
  entry[e].visible := true;
  entry[e].waiters := queue_count;
end;

-- PROPERTIES
invariant "the cache never holds a store younger than an uncommitted load"
  forall e: SqEntry do forall l: LqEntry do
    (core_store[e].state != CS_FREE & core_store[e].in_cache & core_load[l].state != CL_FREE)
    -> sq_older(core_store[e].tag, core_load[l].sq_bound)
  end end;

invariant "the cache never holds a store that is not committed"
  forall e: SqEntry do
    core_store[e].state = CS_LIVE -> !core_store[e].in_cache
  end;

liveness "a load can always be answered"
  !may_flush & lq_commit != lq_alloc & core_load[lq_commit % LQ_SIZE].state = CL_DONE;

liveness "every store and load can retire"
  !may_flush & sq_release = sq_alloc & lq_commit = lq_alloc;
