-- SIZES
const
  SQ_DEPTH: 3;                   -- bank 0 holds entries 0 and 2, bank 1 entry 1
  LQ_DEPTH: 3;
  GRANULES: 3;
  PARTITIONS: 2;
  ROWS: 2;                       -- counters per partition
  SATURATED: 2;                  -- below the three entries, as 15 is below 96
  LOAD_PIPES: 3;
  QUEUE_SLOTS: 3;
  RELEASE_DELAY: 7;              -- QUEUE_SLOTS + 4, as 12 is for eight slots
  STORE_RELEASE_DELAY: 2;        -- in store traffic, where no load can see it
  STORES_WITH_LOADS: 1;          -- live stores in load traffic, to granule 0 or 2
  LOADS_WITH_STORES: 2;          -- live loads in load traffic

type
  SqEntry: 0 .. SQ_DEPTH - 1;
  SqTag: 0 .. 2 * SQ_DEPTH - 1;  -- wrap * SQ_DEPTH + entry
  LqEntry: 0 .. LQ_DEPTH - 1;
  LqTag: 0 .. 2 * LQ_DEPTH - 1;
  Bank: 0 .. 1;
  Pipe: 0 .. LOAD_PIPES - 1;
  Granule: 0 .. GRANULES - 1;
  Partition: 0 .. PARTITIONS - 1;
  Row: 0 .. ROWS - 1;
  Count: 0 .. SATURATED;
  Age: 1 .. RELEASE_DELAY;
  QueueIndex: 0 .. QUEUE_SLOTS - 1;
  CheckStatus: enum { CHK_CLEAR, CHK_SEARCH, CHK_REPLAY };
  ResultStatus: enum { FWD_NONE, FWD_FORWARD, FWD_REPLAY };
  Traffic: enum { STORE_TRAFFIC, LOAD_TRAFFIC, SEARCH_TRAFFIC };

  -- CORE
  CoreStore: record
    live: boolean;               -- allocated, neither released nor squashed
    tag: SqTag;
    granule: Granule;
    lq_bound: LqTag;             -- first younger load
    address_sent: boolean;
    data_sent: boolean;
    committed: boolean;
  end;

  LoadState: enum { L_FREE, L_READY, L_WAIT_CHECK, L_WAIT_RESULT, L_DONE };
  CoreLoad: record
    state: LoadState;
    tag: LqTag;
    granule: Granule;
    sq_bound: SqTag;             -- first younger store
    generation: boolean;         -- flips when the load is squashed in search traffic
    conflict: boolean;           -- an older store to its granule was known and not in the cache
    owed: boolean;               -- an older store to its granule arrived no earlier, so a squash is owed
  end;

  -- LSQ
  DrainState: enum { D_NONE, D_COMMITTED, D_OFFERED, D_TRANSFERRED };
  Entry: record
    valid: boolean;              -- address searchable
    data_valid: boolean;
    tag: SqTag;                  -- written by the address and by the data
    granule: Granule;            -- hash in the CAM, address in both address copies
    counted: boolean;
    pending: boolean;
    squashed: boolean;           -- the pending removal is a squash, else a release
    drain: DrainState;
    age: Age;                    -- cycles since the drain transfer
  end;

  LoadCamEntry: record
    valid: boolean;
    tag: LqTag;
    granule: Granule;
    generation: boolean;
  end;

  LoadRequest: record
    valid: boolean;
    tag: LqTag;
    granule: Granule;
    sq_bound: SqTag;
    generation: boolean;
  end;

  CheckOutput: record
    valid: boolean;
    tag: LqTag;
    generation: boolean;
    status: CheckStatus;
  end;

  QueueSlot: record
    tag: LqTag;
    granule: Granule;
    sq_bound: SqTag;
    generation: boolean;
    dead: boolean;
  end;

  SearchStage: record
    valid: boolean;
    tag: LqTag;
    generation: boolean;
    granule: Granule;
    sq_bound: SqTag;             -- compare stage
    hit: boolean;                -- select and read stages
    selected: SqEntry;
    selected_granule: Granule;   -- what the address copy holds while it is not rewritten
    address_rewritten: boolean;  -- the selected row took a new address after the compare
    data_valid: boolean;         -- read stage
    data_rewritten: boolean;     -- the selected row took new data after data-valid was sampled
    status: ResultStatus;        -- full compare, merge and output stages
  end;

  StoreRequest: record
    valid: boolean;
    tag: SqTag;
    granule: Granule;
    lq_bound: LqTag;
  end;

  DataRequest: record
    valid: boolean;
    tag: SqTag;
  end;

  OrderStage: record
    busy: boolean;
    found: boolean;
    tag: LqTag;
    generation: boolean;
  end;

  Subtraction: record
    valid: boolean;
    granule: Granule;            -- stored hash of the removed entry
  end;

  FlushRegister: record
    valid: boolean;
    sq_tag: SqTag;
    lq_tag: LqTag;
  end;

  Lsq: record
    counter: array [Partition] of array [Row] of Count;
    subtract: array [Bank] of Subtraction;       -- removal chosen last cycle, subtracted at this edge
    quiet: boolean;              -- last cycle had nothing counted, owed, in flight or in store cycle 1
    entry: array [SqEntry] of Entry;
    commit_ptr: SqTag;
    drain_ptr: SqTag;
    release_ptr: SqTag;
    released: 0 .. 2;            -- cmt_release
    load_cam: array [LqEntry] of LoadCamEntry;
    lq_head: LqTag;
    load_stage: array [Pipe] of LoadRequest;     -- load cycle 1
    check: array [Pipe] of CheckOutput;          -- fwd_chk
    queue: array [QueueIndex] of QueueSlot;
    queue_count: 0 .. QUEUE_SLOTS;
    compare: SearchStage;        -- search cycle 2
    select: SearchStage;         -- 3
    read: SearchStage;           -- 4
    match: SearchStage;          -- 5, full compare
    merge: SearchStage;          -- 6
    result: SearchStage;         -- 7, fwd_*
    address_stage: array [Bank] of StoreRequest;   -- store cycle 1
    data_stage: array [Bank] of DataRequest;
    order_compare: array [Bank] of StoreRequest;   -- 2
    order_select: array [Bank] of OrderStage;      -- 3
    order_merge: array [Bank] of OrderStage;       -- 4
    squash: OrderStage;                            -- 5, fwd_squash
    flush: FlushRegister;
  end;

var
  traffic: Traffic;              -- chosen at reset
  core_store: array [SqEntry] of CoreStore;
  core_load: array [LqEntry] of CoreLoad;
  sq_alloc: SqTag;
  sq_commit: SqTag;
  sq_release: SqTag;
  lq_alloc: LqTag;
  lq_commit: LqTag;
  lsq: Lsq;

  -- which inputs the core may give next cycle, derived from the state above
  may_address: array [Bank] of boolean;
  may_data: array [Bank] of boolean;
  may_flush: array [1 .. LQ_DEPTH + 1] of boolean;
  may_allocate: array [1 .. 2 * GRANULES] of boolean;

-- TAGS
function sq_next(t: SqTag): SqTag;
begin
  return (t + 1) % (2 * SQ_DEPTH);
end;

function lq_next(t: LqTag): LqTag;
begin
  return (t + 1) % (2 * LQ_DEPTH);
end;

function sq_distance(t: SqTag; base: SqTag): 0 .. 2 * SQ_DEPTH - 1;
begin
  return (t + 2 * SQ_DEPTH - base) % (2 * SQ_DEPTH);
end;

function lq_distance(t: LqTag; base: LqTag): 0 .. 2 * LQ_DEPTH - 1;
begin
  return (t + 2 * LQ_DEPTH - base) % (2 * LQ_DEPTH);
end;

-- Program order as the core knows it
function core_sq_older(a: SqTag; b: SqTag): boolean;
begin
  return sq_distance(a, sq_release) < sq_distance(b, sq_release);
end;

function core_lq_older(a: LqTag; b: LqTag): boolean;
begin
  return lq_distance(a, lq_commit) < lq_distance(b, lq_commit);
end;

-- Age in the LSQ is the distance from its release pointer and load head, because tags one
-- queue length apart differ only in the wrap bit.
function sq_older(a: SqTag; b: SqTag): boolean;
begin
  return sq_distance(a, lsq.release_ptr) < sq_distance(b, lsq.release_ptr);
end;

function lq_older(a: LqTag; b: LqTag): boolean;
begin
  return lq_distance(a, lsq.lq_head) < lq_distance(b, lsq.lq_head);
end;

-- HASH
-- Granule 0 uses counters (0, 0) and granule 1 counters (0, 1), so they share one counter.
-- Granule 2 has the hash of granule 0, so only the full compare tells them apart.
function row_of(g: Granule; k: Partition): Row;
begin
  if k = 0 | g = 2 then
    return 0;
  end;
  return g;
end;

function same_hash(a: Granule; b: Granule): boolean;
begin
  return forall k: Partition do row_of(a, k) = row_of(b, k) end;
end;

function bank_of(e: SqEntry): Bank;
begin
  return e % 2;
end;

-- FLUSH RANGES
function flush_store(t: SqTag): boolean;
begin
  return lsq.flush.valid & !sq_older(t, lsq.flush.sq_tag);
end;

function flush_load(t: LqTag): boolean;
begin
  return lsq.flush.valid & !lq_older(t, lsq.flush.lq_tag);
end;

-- CORE RULES
function oldest_is_store(): boolean;
begin
  if sq_commit = sq_alloc then
    return false;
  end;
  if lq_commit = lq_alloc then
    return true;
  end;
  return core_sq_older(sq_commit, core_load[lq_commit % LQ_DEPTH].sq_bound);
end;

-- A store commits after its address and data arrived in earlier cycles. A load commits after
-- its answer, once the ordering pipe holds no store, so every older address arrived at least
-- six cycles before.
function commit_ready(): boolean;
var e: SqEntry;
    l: LqEntry;
begin
  if oldest_is_store() then
    e := sq_commit % SQ_DEPTH;
    return core_store[e].address_sent & core_store[e].data_sent;
  end;
  if lq_commit = lq_alloc then
    return false;
  end;
  l := lq_commit % LQ_DEPTH;
  return core_load[l].state = L_DONE
    & forall s: SqEntry do
        (core_store[s].live & core_sq_older(core_store[s].tag, core_load[l].sq_bound)) -> core_store[s].address_sent
      end
    & forall b: Bank do
        !lsq.address_stage[b].valid & !lsq.order_compare[b].valid
        & !lsq.order_select[b].busy & !lsq.order_merge[b].busy
      end
    & !lsq.squash.busy;
end;

-- The cache holds a store transferred two cycles or more before
function visible(e: SqEntry): boolean;
begin
  if lsq.entry[e].drain = D_TRANSFERRED then
    return lsq.entry[e].age >= 2;
  end;
  return core_store[e].committed & lsq.entry[e].drain = D_NONE;
end;

-- In the cycle after a flush, outputs may still name the loads it squashed and are ignored.
-- The incarnation ghost flips only in search traffic.
function output_names(t: LqTag; generation: boolean): boolean;
var l: LqEntry;
begin
  if flush_load(t) then
    return false;
  end;
  l := t % LQ_DEPTH;
  assert core_load[l].state != L_FREE & core_load[l].tag = t & core_load[l].generation = generation
    "output names a squashed load";
  return true;
end;

-- LSQ CYCLE
function release_delay(): Age;
begin
  if traffic = STORE_TRAFFIC then
    return STORE_RELEASE_DELAY;
  end;
  return RELEASE_DELAY;
end;

function address_written(e: SqEntry; var written: array [Bank] of boolean): boolean;
begin
  return written[bank_of(e)] & lsq.address_stage[bank_of(e)].tag % SQ_DEPTH = e;
end;

function data_written_to(e: SqEntry; var data_written: array [Bank] of boolean): boolean;
begin
  return data_written[bank_of(e)] & lsq.data_stage[bank_of(e)].tag % SQ_DEPTH = e;
end;

procedure clear_stage(var s: SearchStage);
begin
  undefine s;
  s.valid := false;
end;

procedure lsq_cycle(
  var address_valid: array [Bank] of boolean; var address_tag: array [Bank] of SqTag;
  var address_granule: array [Bank] of Granule; var address_bound: array [Bank] of LqTag;
  var data_valid: array [Bank] of boolean; var data_tag: array [Bank] of SqTag;
  var load_in: array [Pipe] of LoadRequest;
  store_commits: 0 .. 1; load_commits: 0 .. 1;
  var flush_in: FlushRegister);
var nx: Lsq;
    written: array [Bank] of boolean;
    data_written: array [Bank] of boolean;
    removed: array [Bank] of boolean;
    victim: array [Bank] of SqEntry;
    delta: array [Partition] of array [Row] of -4 .. 4;
    clearing: boolean;
    e: SqEntry;
    t: SqTag;
    positive: boolean;
    started: boolean;
    admitted: boolean;
    free_slots: 0 .. QUEUE_SLOTS;
    offered: 0 .. 2;
    found: boolean;
    best: SqEntry;
    oldest: LqEntry;
    n: 0 .. QUEUE_SLOTS;
    cam: LqEntry;
begin
  nx := lsq;
  for k: Partition do
    for r: Row do
      delta[k][r] := 0;
    end;
  end;

  -- STORE ADDRESS AND DATA, CYCLE 1
  -- Requests for squashed tags that arrived in the flush cycle are dropped here.
  for b: Bank do
    written[b] := false;
    if lsq.address_stage[b].valid then
      written[b] := !flush_store(lsq.address_stage[b].tag);
    end;
    data_written[b] := false;
    if lsq.data_stage[b].valid then
      data_written[b] := !flush_store(lsq.data_stage[b].tag);
    end;
  end;

  -- REMOVAL PORTS: REUSE, SQUASHED, RELEASED
  for b: Bank do
    removed[b] := false;
    if written[b] then
      e := lsq.address_stage[b].tag % SQ_DEPTH;
      if lsq.entry[e].pending then
        removed[b] := true;
        victim[b] := e;
      end;
    end;
    if !removed[b] then
      for x: SqEntry do
        if !removed[b] & bank_of(x) = b & lsq.entry[x].pending & lsq.entry[x].squashed then
          removed[b] := true;
          victim[b] := x;
        end;
      end;
    end;
    if !removed[b] then
      for x: SqEntry do
        if !removed[b] & bank_of(x) = b & lsq.entry[x].pending & !lsq.entry[x].squashed then
          removed[b] := true;
          victim[b] := x;
        end;
      end;
    end;
    assert removed[b] | !exists x: SqEntry do bank_of(x) = b & lsq.entry[x].pending end
      "a removal port idles while its bank owes a removal";
    -- a removal chosen in this cycle is subtracted at the next edge
    undefine nx.subtract[b];
    nx.subtract[b].valid := removed[b];
    if lsq.subtract[b].valid then
      for k: Partition do
        delta[k][row_of(lsq.subtract[b].granule, k)] := delta[k][row_of(lsq.subtract[b].granule, k)] - 1;
      end;
    end;
    if removed[b] then
      assert lsq.entry[victim[b]].counted "removal of a hash that is not counted";
      nx.subtract[b].granule := lsq.entry[victim[b]].granule;
      nx.entry[victim[b]].counted := false;
      nx.entry[victim[b]].pending := false;
      undefine nx.entry[victim[b]].squashed;
      undefine nx.entry[victim[b]].granule;
    end;
  end;

  -- FLUSH, ACTING ONE CYCLE AFTER ITS ARRIVAL
  -- Only entries holding an address or data carry a current tag. Of those, only a searchable
  -- entry is counted without a pending removal, so only it becomes a pending squash.
  if lsq.flush.valid then
    for x: SqEntry do
      if lsq.entry[x].valid | lsq.entry[x].data_valid then
        if flush_store(lsq.entry[x].tag) then
          assert lsq.entry[x].drain = D_NONE "flush reaches a committed store";
          if lsq.entry[x].valid then
            nx.entry[x].pending := true;
            nx.entry[x].squashed := true;
          end;
          nx.entry[x].valid := false;
          nx.entry[x].data_valid := false;
          undefine nx.entry[x].tag;
        end;
      end;
    end;
  end;

  -- INSERTS AND WRITES
  for b: Bank do
    if written[b] then
      e := lsq.address_stage[b].tag % SQ_DEPTH;
      nx.entry[e].valid := true;
      nx.entry[e].tag := lsq.address_stage[b].tag;
      nx.entry[e].granule := lsq.address_stage[b].granule;
      nx.entry[e].counted := true;
      nx.entry[e].pending := false;
      undefine nx.entry[e].squashed;
      for k: Partition do
        delta[k][row_of(lsq.address_stage[b].granule, k)] := delta[k][row_of(lsq.address_stage[b].granule, k)] + 1;
      end;
    end;
    if data_written[b] then
      e := lsq.data_stage[b].tag % SQ_DEPTH;
      nx.entry[e].data_valid := true;
      nx.entry[e].tag := lsq.data_stage[b].tag;
    end;
  end;

  -- COUNTERS
  -- The empty clear needs a quiet cycle and no store address in cycle 1 in the cycle after it.
  nx.quiet := !exists x: SqEntry do lsq.entry[x].counted end
              & !lsq.subtract[0].valid & !lsq.subtract[1].valid
              & !lsq.address_stage[0].valid & !lsq.address_stage[1].valid;
  clearing := lsq.quiet & !lsq.address_stage[0].valid & !lsq.address_stage[1].valid;
  for k: Partition do
    for r: Row do
      if clearing then
        nx.counter[k][r] := 0;
      elsif lsq.counter[k][r] != SATURATED then
        assert lsq.counter[k][r] + delta[k][r] >= 0 "counter below zero";
        if lsq.counter[k][r] + delta[k][r] >= SATURATED then
          nx.counter[k][r] := SATURATED;
        else
          nx.counter[k][r] := lsq.counter[k][r] + delta[k][r];
        end;
      end;
    end;
  end;

  assert !clearing | forall k: Partition do forall r: Row do nx.counter[k][r] = 0 end end
    "counters not cleared with the store queue empty";

  -- RELEASE AND DRAIN
  for x: SqEntry do
    switch lsq.entry[x].drain
    case D_TRANSFERRED:
      if lsq.entry[x].age < release_delay() then
        nx.entry[x].age := lsq.entry[x].age + 1;
      end;
    case D_OFFERED:
      nx.entry[x].drain := D_TRANSFERRED;
      nx.entry[x].age := 1;
    else
    end;
  end;

  nx.released := 0;
  t := lsq.release_ptr;
  while nx.released < 2 & lsq.entry[t % SQ_DEPTH].drain = D_TRANSFERRED & nx.entry[t % SQ_DEPTH].drain = D_TRANSFERRED
        & lsq.entry[t % SQ_DEPTH].age = release_delay() do
    e := t % SQ_DEPTH;
    assert lsq.entry[e].valid & lsq.entry[e].data_valid & lsq.entry[e].counted & !lsq.entry[e].pending
      "released entry lost its state";
    nx.entry[e].valid := false;
    nx.entry[e].data_valid := false;
    undefine nx.entry[e].tag;
    nx.entry[e].pending := true;
    nx.entry[e].squashed := false;
    nx.entry[e].drain := D_NONE;
    undefine nx.entry[e].age;
    nx.released := nx.released + 1;
    t := sq_next(t);
  end;
  nx.release_ptr := t;
  assert forall x: SqEntry do
    (lsq.entry[x].drain = D_TRANSFERRED & lsq.entry[x].age = release_delay()) -> nx.entry[x].drain = D_NONE
  end "release out of order";

  offered := 0;
  t := lsq.drain_ptr;
  while offered < 2 & nx.entry[t % SQ_DEPTH].drain = D_COMMITTED & t != lsq.commit_ptr do
    nx.entry[t % SQ_DEPTH].drain := D_OFFERED;
    t := sq_next(t);
    offered := offered + 1;
  end;
  nx.drain_ptr := t;

  if store_commits = 1 then
    e := lsq.commit_ptr % SQ_DEPTH;
    assert nx.entry[e].valid & nx.entry[e].data_valid & nx.entry[e].tag = lsq.commit_ptr
      "commit of a store without its address and data";
    nx.entry[e].drain := D_COMMITTED;
    nx.commit_ptr := sq_next(lsq.commit_ptr);
  end;

  -- LOAD CYCLE 1: LOOKUP, ORDERING CAM WRITE, ADMISSION
  for p: Pipe do
    undefine nx.check[p];
    nx.check[p].valid := false;
  end;
  for l: LqEntry do
    if lsq.load_cam[l].valid & flush_load(lsq.load_cam[l].tag) then
      undefine nx.load_cam[l];
      nx.load_cam[l].valid := false;
    end;
  end;
  if load_commits = 1 then
    undefine nx.load_cam[lsq.lq_head % LQ_DEPTH];
    nx.load_cam[lsq.lq_head % LQ_DEPTH].valid := false;
    nx.lq_head := lq_next(lsq.lq_head);
  end;

  -- the queue head leaves at every edge, and a dead or squashed head passes without a search
  clear_stage(nx.compare);
  started := false;
  n := lsq.queue_count;
  if n > 0 then
    started := true;
    if !lsq.queue[0].dead & !flush_load(lsq.queue[0].tag) then
      nx.compare.valid := true;
      nx.compare.tag := lsq.queue[0].tag;
      nx.compare.generation := lsq.queue[0].generation;
      nx.compare.granule := lsq.queue[0].granule;
      nx.compare.sq_bound := lsq.queue[0].sq_bound;
    end;
    for i: QueueIndex do
      if i + 1 < QUEUE_SLOTS then
        nx.queue[i] := lsq.queue[i + 1];
      end;
    end;
    undefine nx.queue[QUEUE_SLOTS - 1];
    n := n - 1;
  end;
  for i: QueueIndex do
    if i < n then
      if flush_load(nx.queue[i].tag) then
        nx.queue[i].dead := true;
      end;
    end;
  end;

  -- arrivals of one edge are taken oldest first
  for rank: LqEntry do
    for p: Pipe do
      if lsq.load_stage[p].valid & lq_distance(lsq.load_stage[p].tag, lsq.lq_head) = rank then
        if !flush_load(lsq.load_stage[p].tag) then
          -- the control register's filter enable is off in search traffic
          positive := traffic = SEARCH_TRAFFIC
                      | forall k: Partition do lsq.counter[k][row_of(lsq.load_stage[p].granule, k)] != 0 end;
          cam := lsq.load_stage[p].tag % LQ_DEPTH;
          nx.load_cam[cam].valid := true;
          nx.load_cam[cam].tag := lsq.load_stage[p].tag;
          nx.load_cam[cam].granule := lsq.load_stage[p].granule;
          nx.load_cam[cam].generation := lsq.load_stage[p].generation;

          nx.check[p].valid := true;
          nx.check[p].tag := lsq.load_stage[p].tag;
          nx.check[p].generation := lsq.load_stage[p].generation;
          if !positive then
            nx.check[p].status := CHK_CLEAR;
          elsif !started then
            started := true;
            nx.check[p].status := CHK_SEARCH;
            nx.compare.valid := true;
            nx.compare.tag := lsq.load_stage[p].tag;
            nx.compare.generation := lsq.load_stage[p].generation;
            nx.compare.granule := lsq.load_stage[p].granule;
            nx.compare.sq_bound := lsq.load_stage[p].sq_bound;
          else
            -- a load is admitted only if it leaves one slot free
            free_slots := QUEUE_SLOTS - n;
            admitted := free_slots >= 2;
            assert admitted | lsq.load_stage[p].tag != lsq.lq_head "the oldest load is refused by the search queue";
            if admitted then
              nx.check[p].status := CHK_SEARCH;
              nx.queue[n].tag := lsq.load_stage[p].tag;
              nx.queue[n].granule := lsq.load_stage[p].granule;
              nx.queue[n].sq_bound := lsq.load_stage[p].sq_bound;
              nx.queue[n].generation := lsq.load_stage[p].generation;
              nx.queue[n].dead := false;
              n := n + 1;
            else
              nx.check[p].status := CHK_REPLAY;
            end;
          end;
        end;
      end;
    end;
  end;
  nx.queue_count := n;

  -- SEARCH PIPE
  -- cycle 2: compare against the SQ CAM and select the youngest older match
  clear_stage(nx.select);
  if lsq.compare.valid & !flush_load(lsq.compare.tag) then
    nx.select := lsq.compare;
    undefine nx.select.sq_bound;
    found := false;
    for x: SqEntry do
      if lsq.entry[x].valid then
        if same_hash(lsq.entry[x].granule, lsq.compare.granule) & sq_older(lsq.entry[x].tag, lsq.compare.sq_bound) then
          if !found then
            found := true;
            best := x;
          elsif sq_older(lsq.entry[best].tag, lsq.entry[x].tag) then
            best := x;
          end;
        end;
      end;
    end;
    nx.select.hit := found;
    if found then
      nx.select.selected := best;
      nx.select.selected_granule := lsq.entry[best].granule;
      nx.select.address_rewritten := address_written(best, written);
    end;
  end;

  -- cycle 3: the selected entry's data-valid is sampled
  clear_stage(nx.read);
  if lsq.select.valid & !flush_load(lsq.select.tag) then
    nx.read := lsq.select;
    if lsq.select.hit then
      nx.read.data_valid := lsq.entry[lsq.select.selected].data_valid;
      nx.read.address_rewritten := lsq.select.address_rewritten | address_written(lsq.select.selected, written);
      nx.read.data_rewritten := data_written_to(lsq.select.selected, data_written);
    end;
  end;

  -- cycle 4: the forwarding copies take the row address at this edge
  clear_stage(nx.match);
  if lsq.read.valid & !flush_load(lsq.read.tag) then
    nx.match.valid := true;
    nx.match.tag := lsq.read.tag;
    nx.match.generation := lsq.read.generation;
    if !lsq.read.hit then
      nx.match.status := FWD_NONE;
    else
      e := lsq.read.selected;
      assert !lsq.read.address_rewritten & !address_written(e, written)
        "address copy rewritten between the compare that selected it and its read";
      if lsq.read.data_valid then
        assert !lsq.read.data_rewritten & !data_written_to(e, data_written)
          "data copy rewritten between the data-valid sample and its read";
      end;
      if lsq.read.selected_granule != lsq.read.granule then
        nx.match.status := FWD_REPLAY;
      elsif lsq.read.data_valid then
        nx.match.status := FWD_FORWARD;
      else
        nx.match.status := FWD_REPLAY;
      end;
    end;
  end;

  -- cycles 5 and 6
  clear_stage(nx.merge);
  if lsq.match.valid & !flush_load(lsq.match.tag) then
    nx.merge := lsq.match;
  end;
  clear_stage(nx.result);
  if lsq.merge.valid & !flush_load(lsq.merge.tag) then
    nx.result := lsq.merge;
  end;

  -- ORDERING PIPE
  for b: Bank do
    -- cycle 4 to the squash register: the older of the two candidates
    nx.order_merge[b] := lsq.order_select[b];
    if nx.order_merge[b].found then
      if flush_load(nx.order_merge[b].tag) then
        nx.order_merge[b].found := false;
        undefine nx.order_merge[b].tag;
        undefine nx.order_merge[b].generation;
      end;
    end;

    -- cycle 2: compare against the LQ CAM, oldest younger load
    undefine nx.order_select[b];
    nx.order_select[b].busy := lsq.order_compare[b].valid;
    nx.order_select[b].found := false;
    if lsq.order_compare[b].valid then
      for l: LqEntry do
        if lsq.load_cam[l].valid then
          if !lq_older(lsq.load_cam[l].tag, lsq.order_compare[b].lq_bound)
             & same_hash(lsq.load_cam[l].granule, lsq.order_compare[b].granule)
             & !flush_load(lsq.load_cam[l].tag) then
            if !nx.order_select[b].found then
              nx.order_select[b].found := true;
              oldest := l;
            elsif lq_older(lsq.load_cam[l].tag, lsq.load_cam[oldest].tag) then
              oldest := l;
            end;
          end;
        end;
      end;
      if nx.order_select[b].found then
        nx.order_select[b].tag := lsq.load_cam[oldest].tag;
        nx.order_select[b].generation := lsq.load_cam[oldest].generation;
      end;
    end;

    -- cycle 1 to cycle 2
    undefine nx.order_compare[b];
    nx.order_compare[b].valid := false;
    if written[b] & traffic = LOAD_TRAFFIC then
      nx.order_compare[b] := lsq.address_stage[b];
    end;
  end;

  undefine nx.squash;
  nx.squash.busy := lsq.order_merge[0].busy | lsq.order_merge[1].busy;
  nx.squash.found := false;
  for b: Bank do
    if lsq.order_merge[b].found then
      if !flush_load(lsq.order_merge[b].tag) then
        if !nx.squash.found then
          nx.squash.found := true;
          nx.squash.tag := lsq.order_merge[b].tag;
          nx.squash.generation := lsq.order_merge[b].generation;
        elsif lq_older(lsq.order_merge[b].tag, nx.squash.tag) then
          nx.squash.tag := lsq.order_merge[b].tag;
          nx.squash.generation := lsq.order_merge[b].generation;
        end;
      end;
    end;
  end;

  -- PORTS, CYCLE 0
  for b: Bank do
    undefine nx.address_stage[b];
    nx.address_stage[b].valid := address_valid[b];
    if address_valid[b] then
      nx.address_stage[b].tag := address_tag[b];
      nx.address_stage[b].granule := address_granule[b];
      nx.address_stage[b].lq_bound := address_bound[b];
    end;
    undefine nx.data_stage[b];
    nx.data_stage[b].valid := data_valid[b];
    if data_valid[b] then
      nx.data_stage[b].tag := data_tag[b];
    end;
  end;
  nx.load_stage := load_in;
  nx.flush := flush_in;

  lsq := nx;
end;

-- CORE: ALLOCATION AND FLUSH
procedure free_load(l: LqEntry; squashed: boolean);
var generation: boolean;
begin
  generation := core_load[l].generation;
  undefine core_load[l];
  core_load[l].state := L_FREE;
  if squashed & traffic = SEARCH_TRAFFIC then
    core_load[l].generation := !generation;
  else
    core_load[l].generation := generation;
  end;
end;

procedure free_store(e: SqEntry);
begin
  undefine core_store[e];
  core_store[e].live := false;
end;

procedure core_flush(first_load: LqTag; first_store: SqTag; var request: FlushRegister);
begin
  for l: LqEntry do
    if core_load[l].state != L_FREE then
      if !core_lq_older(core_load[l].tag, first_load) then
        free_load(l, true);
      end;
    end;
  end;
  lq_alloc := first_load;
  for e: SqEntry do
    if core_store[e].live then
      if !core_sq_older(core_store[e].tag, first_store) then
        assert !core_store[e].committed "flush of a committed store";
        free_store(e);
      end;
    end;
  end;
  sq_alloc := first_store;
  request.valid := true;
  request.sq_tag := first_store;
  request.lq_tag := first_load;
end;

procedure allocate_store(g: Granule);
var e: SqEntry;
begin
  e := sq_alloc % SQ_DEPTH;
  assert !core_store[e].live "store entry allocated before its release";
  core_store[e].live := true;
  core_store[e].tag := sq_alloc;
  core_store[e].granule := g;
  core_store[e].lq_bound := lq_alloc;
  core_store[e].address_sent := false;
  core_store[e].data_sent := false;
  core_store[e].committed := false;
  sq_alloc := sq_next(sq_alloc);
end;

procedure allocate_load(g: Granule);
var l: LqEntry;
begin
  l := lq_alloc % LQ_DEPTH;
  assert core_load[l].state = L_FREE "load entry allocated before its commit";
  core_load[l].state := L_READY;
  core_load[l].tag := lq_alloc;
  core_load[l].granule := g;
  core_load[l].sq_bound := sq_alloc;
  core_load[l].owed := false;
  lq_alloc := lq_next(lq_alloc);
end;

-- CORE: ONE CLOCK CYCLE
-- Each store pipe sends addresses, and data, of its own bank oldest first
function bank_oldest(b: Bank; want_address: boolean): SqEntry;
var found: boolean;
    oldest: SqEntry;
begin
  found := false;
  for e: SqEntry do
    if bank_of(e) = b & core_store[e].live then
      if (want_address & !core_store[e].address_sent) | (!want_address & !core_store[e].data_sent) then
        if !found | core_sq_older(core_store[e].tag, core_store[oldest].tag) then
          found := true;
          oldest := e;
        end;
      end;
    end;
  end;
  if found then
    return oldest;
  end;
  return SQ_DEPTH - 1 - b;
end;

function squash_acts(): boolean;
begin
  if !lsq.squash.found then
    return false;
  end;
  return output_names(lsq.squash.tag, lsq.squash.generation);
end;

function youngest_store(): SqEntry;
begin
  return (sq_alloc + 2 * SQ_DEPTH - 1) % SQ_DEPTH;
end;

-- Allocation choice: 0 none, 1 .. GRANULES a store, then a load
function allocate_ok(pick: 0 .. 2 * GRANULES): boolean;
begin
  if pick = 0 then
    return true;
  end;
  if pick <= GRANULES then
    if traffic = SEARCH_TRAFFIC then
      return false;
    end;
    if traffic = LOAD_TRAFFIC then
      return pick != 2 & sq_distance(sq_alloc, sq_release) < STORES_WITH_LOADS;
    end;
    return pick != 3 & sq_distance(sq_alloc, sq_release) < SQ_DEPTH;
  end;
  if traffic = STORE_TRAFFIC | pick != GRANULES + 1 then
    return false;
  end;
  if traffic = LOAD_TRAFFIC then
    return lq_distance(lq_alloc, lq_commit) < LOADS_WITH_STORES;
  end;
  return lq_distance(lq_alloc, lq_commit) < LQ_DEPTH;
end;

-- SYMMETRY
-- Every age comparison is a distance, so inverting one queue's wrap bits everywhere gives an
-- equivalent state. Keeping the core's oldest tag in wrap 0 counts each such pair once.
function sq_flip(t: SqTag): SqTag;
begin
  return (t + SQ_DEPTH) % (2 * SQ_DEPTH);
end;

function lq_flip(t: LqTag): LqTag;
begin
  return (t + LQ_DEPTH) % (2 * LQ_DEPTH);
end;

procedure flip_sq(var t: SqTag);
begin
  if !isundefined(t) then
    t := sq_flip(t);
  end;
end;

procedure flip_lq(var t: LqTag);
begin
  if !isundefined(t) then
    t := lq_flip(t);
  end;
end;

procedure flip_stage(var r: SearchStage; store_tags: boolean);
begin
  if store_tags then
    flip_sq(r.sq_bound);
  else
    flip_lq(r.tag);
  end;
end;

procedure normalise(store_tags: boolean);
begin
  for e: SqEntry do
    if store_tags then
      flip_sq(core_store[e].tag);
      flip_sq(lsq.entry[e].tag);
    else
      flip_lq(core_store[e].lq_bound);
    end;
  end;
  for l: LqEntry do
    if store_tags then
      flip_sq(core_load[l].sq_bound);
    else
      flip_lq(core_load[l].tag);
      flip_lq(lsq.load_cam[l].tag);
    end;
  end;
  for i: QueueIndex do
    if store_tags then
      flip_sq(lsq.queue[i].sq_bound);
    else
      flip_lq(lsq.queue[i].tag);
    end;
  end;
  flip_stage(lsq.compare, store_tags);
  flip_stage(lsq.select, store_tags);
  flip_stage(lsq.read, store_tags);
  flip_stage(lsq.match, store_tags);
  flip_stage(lsq.merge, store_tags);
  flip_stage(lsq.result, store_tags);
  for b: Bank do
    if store_tags then
      flip_sq(lsq.address_stage[b].tag);
      flip_sq(lsq.data_stage[b].tag);
      flip_sq(lsq.order_compare[b].tag);
    else
      flip_lq(lsq.address_stage[b].lq_bound);
      flip_lq(lsq.order_compare[b].lq_bound);
      flip_lq(lsq.order_select[b].tag);
      flip_lq(lsq.order_merge[b].tag);
    end;
  end;
  if store_tags then
    for p: Pipe do
      flip_sq(lsq.load_stage[p].sq_bound);
    end;
    flip_sq(lsq.flush.sq_tag);
    flip_sq(sq_alloc);
    flip_sq(sq_commit);
    flip_sq(sq_release);
    flip_sq(lsq.commit_ptr);
    flip_sq(lsq.drain_ptr);
    flip_sq(lsq.release_ptr);
  else
    for p: Pipe do
      flip_lq(lsq.load_stage[p].tag);
      flip_lq(lsq.check[p].tag);
    end;
    flip_lq(lsq.squash.tag);
    flip_lq(lsq.flush.lq_tag);
    flip_lq(lq_alloc);
    flip_lq(lq_commit);
    flip_lq(lsq.lq_head);
  end;
end;

procedure update_choices();
var committing: boolean;
    forced: boolean;
begin
  for b: Bank do
    may_address[b] := false;
    may_data[b] := false;
  end;
  for e: SqEntry do
    if core_store[e].live then
      if !core_store[e].address_sent then
        may_address[bank_of(e)] := true;
      end;
      if !core_store[e].data_sent then
        may_data[bank_of(e)] := true;
      end;
    end;
  end;

  committing := commit_ready();
  forced := squash_acts();
  for k: 1 .. LQ_DEPTH do
    may_flush[k] := !forced & core_load[k - 1].state != L_FREE
      & !(committing & !oldest_is_store() & lq_commit % LQ_DEPTH = k - 1);
  end;
  may_flush[LQ_DEPTH + 1] := !forced & sq_alloc != sq_commit
    & !(committing & oldest_is_store() & sq_commit % SQ_DEPTH = youngest_store());

  for k: 1 .. 2 * GRANULES do
    may_allocate[k] := allocate_ok(k);
  end;
end;

-- sends holds one bit per load entry, at most one for each load pipe
procedure clock(a0: boolean; a1: boolean; d0: boolean; d1: boolean; sends: 0 .. 7; fl: 0 .. LQ_DEPTH + 1;
                al: 0 .. 2 * GRANULES);
var address_valid: array [Bank] of boolean;
    address_tag: array [Bank] of SqTag;
    address_granule: array [Bank] of Granule;
    address_bound: array [Bank] of LqTag;
    data_valid: array [Bank] of boolean;
    data_tag: array [Bank] of SqTag;
    load_in: array [Pipe] of LoadRequest;
    pipe: 0 .. LOAD_PIPES;
    store_commits: 0 .. 1;
    load_commits: 0 .. 1;
    flush_in: FlushRegister;
    l: LqEntry;
    e: SqEntry;
    picks: array [Bank] of boolean;
    committing: boolean;
begin
  committing := commit_ready();

  -- OUTPUTS OF THIS CYCLE
  undefine flush_in;
  flush_in.valid := false;

  for p: Pipe do
    if lsq.check[p].valid then
      if output_names(lsq.check[p].tag, lsq.check[p].generation) then
        l := lsq.check[p].tag % LQ_DEPTH;
        assert core_load[l].state = L_WAIT_CHECK "check for a load that is not waiting for one";
        switch lsq.check[p].status
        case CHK_CLEAR:
          assert !core_load[l].conflict "clear check while an older store to the granule is in flight";
          core_load[l].state := L_DONE;
          undefine core_load[l].conflict;
        case CHK_SEARCH:
          core_load[l].state := L_WAIT_RESULT;
        case CHK_REPLAY:
          core_load[l].state := L_READY;
          undefine core_load[l].conflict;
          core_load[l].owed := false;
        end;
      end;
    end;
  end;

  if lsq.result.valid then
    if output_names(lsq.result.tag, lsq.result.generation) then
      l := lsq.result.tag % LQ_DEPTH;
      assert core_load[l].state = L_WAIT_RESULT "search result for a load that is not searching";
      switch lsq.result.status
      case FWD_NONE:
        assert !core_load[l].conflict "no-forward result while an older store to the granule is in flight";
        core_load[l].state := L_DONE;
      case FWD_FORWARD:
        core_load[l].state := L_DONE;
      case FWD_REPLAY:
        core_load[l].state := L_READY;
        core_load[l].owed := false;
      end;
      undefine core_load[l].conflict;
    end;
  end;

  for i: 1 .. 2 do
    if i <= lsq.released then
      e := sq_release % SQ_DEPTH;
      assert core_store[e].live & core_store[e].committed "release of a store that is not the oldest committed one";
      free_store(e);
      sq_release := sq_next(sq_release);
    end;
  end;

  -- LOAD PORTS
  pipe := 0;
  for p: Pipe do
    undefine load_in[p];
    load_in[p].valid := false;
  end;
  for y: LqEntry do
    if ((sends >> y) & 1) = 1 then
      core_load[y].state := L_WAIT_CHECK;
      core_load[y].owed := false;
      core_load[y].conflict := exists s: SqEntry do
        core_store[s].live & core_store[s].address_sent & !visible(s)
        & core_sq_older(core_store[s].tag, core_load[y].sq_bound) & core_store[s].granule = core_load[y].granule
      end;
      load_in[pipe].valid := true;
      load_in[pipe].tag := core_load[y].tag;
      load_in[pipe].granule := core_load[y].granule;
      load_in[pipe].sq_bound := core_load[y].sq_bound;
      load_in[pipe].generation := core_load[y].generation;
      pipe := pipe + 1;
    end;
  end;

  -- STORE PORTS
  picks[0] := a0;
  picks[1] := a1;
  for b: Bank do
    address_valid[b] := picks[b];
    undefine address_tag[b];
    undefine address_granule[b];
    undefine address_bound[b];
    if picks[b] then
      e := bank_oldest(b, true);
      core_store[e].address_sent := true;
      address_tag[b] := core_store[e].tag;
      address_granule[b] := core_store[e].granule;
      address_bound[b] := core_store[e].lq_bound;

      -- a younger load that arrived no later than this address is owed a squash
      for y: LqEntry do
        if core_load[y].state = L_WAIT_CHECK | core_load[y].state = L_WAIT_RESULT | core_load[y].state = L_DONE then
          if core_sq_older(core_store[e].tag, core_load[y].sq_bound) & core_load[y].granule = core_store[e].granule then
            core_load[y].owed := true;
          end;
        end;
      end;
    end;
  end;

  picks[0] := d0;
  picks[1] := d1;
  for b: Bank do
    data_valid[b] := picks[b];
    undefine data_tag[b];
    if picks[b] then
      e := bank_oldest(b, false);
      core_store[e].data_sent := true;
      data_tag[b] := core_store[e].tag;
    end;
  end;

  -- COMMIT AND FLUSH PORTS
  -- the core commits each op in the first cycle it may
  store_commits := 0;
  load_commits := 0;
  if committing then
    if oldest_is_store() then
      e := sq_commit % SQ_DEPTH;
      core_store[e].committed := true;
      sq_commit := sq_next(sq_commit);
      store_commits := 1;
    else
      l := lq_commit % LQ_DEPTH;
      assert !core_load[l].owed "load commits without the squash that an older store owes it";
      free_load(l, false);
      lq_commit := lq_next(lq_commit);
      load_commits := 1;
    end;
  end;

  if squash_acts() then
    l := lsq.squash.tag % LQ_DEPTH;
    core_flush(lsq.squash.tag, core_load[l].sq_bound, flush_in);
  elsif fl != 0 then
    if fl <= LQ_DEPTH then
      core_flush(core_load[fl - 1].tag, core_load[fl - 1].sq_bound, flush_in);
    else
      e := youngest_store();
      core_flush(core_store[e].lq_bound, core_store[e].tag, flush_in);
    end;
  end;

  -- ALLOCATION, SENT FROM THE NEXT CYCLE ON
  if al != 0 then
    if al <= GRANULES then
      allocate_store(al - 1);
    else
      allocate_load(al - 1 - GRANULES);
    end;
  end;

  lsq_cycle(address_valid, address_tag, address_granule, address_bound, data_valid, data_tag,
            load_in, store_commits, load_commits, flush_in);
  if sq_release >= SQ_DEPTH then
    normalise(true);
  end;
  if lq_commit >= LQ_DEPTH then
    normalise(false);
  end;
  update_choices();
end;


-- Store traffic flushes from the youngest store and load traffic from a load. In load traffic one
-- store at a time uses whichever pipe its entry belongs to.
ruleset a0: boolean; a1: boolean; d0: boolean; d1: boolean; al: 0 .. GRANULES; fl: 0 .. 1 do
  rule "clock with store traffic"
    traffic = STORE_TRAFFIC
    & (!a0 | may_address[0]) & (!a1 | may_address[1]) & (!d0 | may_data[0]) & (!d1 | may_data[1])
    & (al = 0 | may_allocate[al]) & (fl = 0 | may_flush[LQ_DEPTH + 1])
  ==>
  begin
    clock(a0, a1, d0, d1, 0, fl * (LQ_DEPTH + 1), al);
  end;
end;

ruleset a: boolean; d: boolean; sends: 0 .. 7; fl: 0 .. LQ_DEPTH; al: 0 .. 2 * GRANULES do
  rule "clock with load traffic"
    traffic = LOAD_TRAFFIC
    & (!a | may_address[0] | may_address[1]) & (!d | may_data[0] | may_data[1])
    & forall y: LqEntry do ((sends >> y) & 1) = 1 -> core_load[y].state = L_READY end
    & (al = 0 | may_allocate[al]) & (fl = 0 | may_flush[fl])
  ==>
  begin
    clock(a & may_address[0], a & may_address[1], d & may_data[0], d & may_data[1], sends, fl, al);
  end;
end;

-- With no stores and the filter disabled every load searches, up to three a cycle
ruleset sends: 0 .. 7; fl: 0 .. LQ_DEPTH; al: 0 .. 1 do
  rule "clock with search traffic"
    traffic = SEARCH_TRAFFIC
    & forall y: LqEntry do ((sends >> y) & 1) = 1 -> core_load[y].state = L_READY end
    & (al = 0 | may_allocate[GRANULES + 1]) & (fl = 0 | may_flush[fl])
  ==>
  begin
    clock(false, false, false, false, sends, fl, al * (GRANULES + 1));
  end;
end;

-- START
procedure reset();
begin
  for e: SqEntry do
    undefine core_store[e];
    core_store[e].live := false;
  end;
  for l: LqEntry do
    undefine core_load[l];
    core_load[l].state := L_FREE;
    core_load[l].generation := false;
  end;
  sq_alloc := 0;
  sq_commit := 0;
  sq_release := 0;
  lq_alloc := 0;
  lq_commit := 0;

  undefine lsq;
  for k: Partition do
    for r: Row do
      lsq.counter[k][r] := 0;
    end;
  end;
  for b: Bank do
    lsq.subtract[b].valid := false;
  end;
  lsq.quiet := true;
  for e: SqEntry do
    lsq.entry[e].valid := false;
    lsq.entry[e].data_valid := false;
    lsq.entry[e].counted := false;
    lsq.entry[e].pending := false;
    lsq.entry[e].drain := D_NONE;
  end;
  lsq.commit_ptr := 0;
  lsq.drain_ptr := 0;
  lsq.release_ptr := 0;
  lsq.released := 0;
  for l: LqEntry do
    lsq.load_cam[l].valid := false;
  end;
  lsq.lq_head := 0;
  for p: Pipe do
    lsq.load_stage[p].valid := false;
    lsq.check[p].valid := false;
  end;
  lsq.queue_count := 0;
  lsq.compare.valid := false;
  lsq.select.valid := false;
  lsq.read.valid := false;
  lsq.match.valid := false;
  lsq.merge.valid := false;
  lsq.result.valid := false;
  for b: Bank do
    lsq.address_stage[b].valid := false;
    lsq.data_stage[b].valid := false;
    lsq.order_compare[b].valid := false;
    lsq.order_select[b].busy := false;
    lsq.order_select[b].found := false;
    lsq.order_merge[b].busy := false;
    lsq.order_merge[b].found := false;
  end;
  lsq.squash.busy := false;
  lsq.squash.found := false;
  lsq.flush.valid := false;
  update_choices();
end;

-- Stores alone at full depth check the counters, removal ports and flush walk. Loads with one
-- store at a time check the search, ordering and release windows. Loads alone, up to three a
-- cycle with the filter disabled, fill the search queue.
startstate "reset with store traffic"
begin
  traffic := STORE_TRAFFIC;
  reset();
end;

startstate "reset with load traffic"
begin
  traffic := LOAD_TRAFFIC;
  reset();
end;

startstate "reset with search traffic"
begin
  traffic := SEARCH_TRAFFIC;
  reset();
end;

-- PROPERTIES
function counters_cover(): boolean;
var n: array [Partition] of array [Row] of 0 .. SQ_DEPTH + 2;
begin
  for k: Partition do
    for r: Row do
      n[k][r] := 0;
    end;
  end;
  for e: SqEntry do
    if lsq.entry[e].counted then
      for k: Partition do
        n[k][row_of(lsq.entry[e].granule, k)] := n[k][row_of(lsq.entry[e].granule, k)] + 1;
      end;
    end;
  end;
  for b: Bank do
    if lsq.subtract[b].valid then
      for k: Partition do
        n[k][row_of(lsq.subtract[b].granule, k)] := n[k][row_of(lsq.subtract[b].granule, k)] + 1;
      end;
    end;
  end;
  return forall k: Partition do forall r: Row do
    (lsq.counter[k][r] = 0 -> n[k][r] = 0) & (lsq.counter[k][r] != SATURATED -> lsq.counter[k][r] = n[k][r])
  end end;
end;

-- A saturated counter may stand for more stores than it can count. A removal counts until its
-- subtraction.
invariant "a counter is zero only with no counted entry, and below saturation it is exact"
  counters_cover();

invariant "a pending removal belongs to a counted entry"
  forall e: SqEntry do lsq.entry[e].pending -> lsq.entry[e].counted end;

invariant "an entry is searchable exactly while it is counted and not pending"
  forall e: SqEntry do lsq.entry[e].valid = (lsq.entry[e].counted & !lsq.entry[e].pending) end;

invariant "a searchable entry belongs to a live store"
  forall e: SqEntry do
    lsq.entry[e].valid ->
      ((core_store[e].live & core_store[e].tag = lsq.entry[e].tag & core_store[e].address_sent)
       | flush_store(lsq.entry[e].tag))
  end;

invariant "data-valid belongs to a live store"
  forall e: SqEntry do
    lsq.entry[e].data_valid ->
      ((core_store[e].live & core_store[e].tag = lsq.entry[e].tag & core_store[e].data_sent)
       | flush_store(lsq.entry[e].tag))
  end;

invariant "an ordering CAM entry belongs to a live load"
  forall l: LqEntry do
    lsq.load_cam[l].valid ->
      ((core_load[l].state != L_FREE & core_load[l].tag = lsq.load_cam[l].tag
        & core_load[l].generation = lsq.load_cam[l].generation)
       | flush_load(lsq.load_cam[l].tag))
  end;

-- A load is never lost between its arrival and its answer, and the queue serves one slot every
-- cycle, so every load is answered within QUEUE_SLOTS + 6 cycles.
function holds_load(r: LoadRequest; l: LqEntry): boolean;
begin
  return r.valid & r.tag = core_load[l].tag & r.generation = core_load[l].generation;
end;

function stage_holds(r: SearchStage; l: LqEntry): boolean;
begin
  return r.valid & r.tag = core_load[l].tag & r.generation = core_load[l].generation;
end;

-- Ordinary loads leave one slot free and the head leaves at every edge, so the oldest arriving
-- load always finds two free slots and a queued load starts its compare within
-- QUEUE_SLOTS - 1 cycles of admission.
invariant "the search queue keeps one slot free"
  lsq.queue_count < QUEUE_SLOTS;

invariant "a load waiting for its check is in load cycle 1 or at the check output"
  forall l: LqEntry do
    core_load[l].state = L_WAIT_CHECK ->
      exists p: Pipe do
        holds_load(lsq.load_stage[p], l)
        | (lsq.check[p].valid & lsq.check[p].tag = core_load[l].tag & lsq.check[p].generation = core_load[l].generation)
      end
  end;

invariant "a load waiting for its result is queued or in the search pipe"
  forall l: LqEntry do
    core_load[l].state = L_WAIT_RESULT ->
      ((exists i: QueueIndex do
          i < lsq.queue_count & !lsq.queue[i].dead & lsq.queue[i].tag = core_load[l].tag
          & lsq.queue[i].generation = core_load[l].generation
        end)
       | stage_holds(lsq.compare, l) | stage_holds(lsq.select, l) | stage_holds(lsq.read, l)
       | stage_holds(lsq.match, l) | stage_holds(lsq.merge, l) | stage_holds(lsq.result, l))
  end;

-- COVERAGE
cover "a counter saturates"
  exists k: Partition do exists r: Row do lsq.counter[k][r] = SATURATED end end;

cover "a pending squash and a pending release share the store queue"
  exists x: SqEntry do lsq.entry[x].pending & lsq.entry[x].squashed end
  & exists x: SqEntry do lsq.entry[x].pending & !lsq.entry[x].squashed end;

cover "a store address for a squashed tag waits in cycle 1 as the flush acts"
  exists b: Bank do lsq.address_stage[b].valid & flush_store(lsq.address_stage[b].tag) end;

cover "store data for a squashed tag waits in cycle 1 as the flush acts"
  exists b: Bank do lsq.data_stage[b].valid & flush_store(lsq.data_stage[b].tag) end;

cover "a reused entry still owes its old removal"
  exists b: Bank do
    lsq.address_stage[b].valid & lsq.entry[lsq.address_stage[b].tag % SQ_DEPTH].pending
  end;

cover "a clear check"
  exists p: Pipe do lsq.check[p].valid & lsq.check[p].status = CHK_CLEAR end;

cover "a dead slot waits in the search queue"
  exists i: QueueIndex do i < lsq.queue_count & lsq.queue[i].dead end;

cover "a forward result"
  lsq.result.valid & lsq.result.status = FWD_FORWARD;

cover "a no-forward result"
  lsq.result.valid & lsq.result.status = FWD_NONE;

cover "a replay result"
  lsq.result.valid & lsq.result.status = FWD_REPLAY;

cover "an ordering squash"
  lsq.squash.found;

cover "a search holds an entry that has just been released"
  lsq.read.valid & lsq.read.hit & !lsq.entry[lsq.read.selected].valid;
