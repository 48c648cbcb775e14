package lsq_ref_pkg;

  import lsq_pkg::SQ_DEPTH;
  import lsq_pkg::LQ_DEPTH;
  import lsq_pkg::IDX_W;
  import lsq_pkg::TAG_W;
  import lsq_pkg::GA_W;
  import lsq_pkg::MASK_W;
  import lsq_pkg::DATA_W;
  import lsq_pkg::LD_PIPES;
  import lsq_pkg::ST_PIPES;
  import lsq_pkg::SQUEUE_DEPTH;
  import lsq_pkg::RELEASE_DELAY;
  import lsq_pkg::CHK_CLEAR;
  import lsq_pkg::CHK_SEARCH;
  import lsq_pkg::CHK_REPLAY;
  import lsq_pkg::FWD_NONE;
  import lsq_pkg::FWD_FORWARD;
  import lsq_pkg::FWD_REPLAY;

  typedef logic [TAG_W-1:0]  tag_t;
  typedef logic [GA_W-1:0]   granule_t;
  typedef logic [MASK_W-1:0] mask_t;
  typedef logic [DATA_W-1:0] data_t;
  typedef logic [23:0]       hash_t;

  // ERROR REPORTING
  int unsigned bench_errors = 0;
  int unsigned printed_errors = 0;
  longint      error_cycle = 0;

  function automatic void bench_error(string text);
    bench_errors++;
    if (printed_errors < 25) begin
      printed_errors++;
      $display("BENCH ERROR cycle %0d: %s", error_cycle, text);
    end
  endfunction

  // SIGNATURE HASH
  // The granule address is permuted (bit j takes granule bit 7j mod 45) and cut into
  // fields of 12, 11, 11 and 11 bits; each field keeps its 6-bit digit sum with the
  // carry added back in, so a zero residue can read as 0 or as 63.
  function automatic logic [5:0] fold_digits(logic [11:0] field);
    logic [6:0] sum;
    sum = {1'b0, field[5:0]} + {1'b0, field[11:6]};
    return sum[5:0] + {5'd0, sum[6]};
  endfunction

  function automatic hash_t granule_hash(granule_t granule);
    logic [GA_W-1:0] permuted;
    hash_t hash;
    int first;
    int width;
    for (int j = 0; j < GA_W; j++) begin
      permuted[j] = granule[(7 * j) % GA_W];
    end
    first = 0;
    for (int part = 0; part < 4; part++) begin
      logic [11:0] field;
      width = (part == 0) ? 12 : 11;
      field = '0;
      for (int k = 0; k < width; k++) begin
        field[k] = permuted[first + k];
      end
      hash[6*part +: 6] = fold_digits(field);
      first += width;
    end
    return hash;
  endfunction

  function automatic int hash_row(hash_t hash, int part);
    return int'(hash[6*part +: 6]);
  endfunction

  // QUEUE TAGS
  function automatic bit tag_before(tag_t a, tag_t b);
    if (a[TAG_W-1] == b[TAG_W-1]) begin
      return a[IDX_W-1:0] < b[IDX_W-1:0];
    end
    return a[IDX_W-1:0] > b[IDX_W-1:0];
  endfunction

  // A stored entry may sit a full queue length below a boundary, in the boundary's own slot.
  function automatic bit tag_precedes(tag_t entry, tag_t boundary);
    if (entry[TAG_W-1] == boundary[TAG_W-1]) begin
      return entry[IDX_W-1:0] < boundary[IDX_W-1:0];
    end
    return entry[IDX_W-1:0] >= boundary[IDX_W-1:0];
  endfunction

  function automatic tag_t tag_step(tag_t tag, int depth);
    tag_t next;
    if (int'(tag[IDX_W-1:0]) == depth - 1) begin
      next = {~tag[TAG_W-1], {IDX_W{1'b0}}};
    end else begin
      next = tag + 1'b1;
    end
    return next;
  endfunction

  function automatic int tag_distance(tag_t from, tag_t to, int depth);
    int a;
    int b;
    a = int'(from[IDX_W-1:0]);
    b = int'(to[IDX_W-1:0]);
    if (from[TAG_W-1] == to[TAG_W-1]) begin
      return b - a;
    end
    return b + depth - a;
  endfunction

  function automatic int tag_entry(tag_t tag);
    return int'(tag[IDX_W-1:0]);
  endfunction

  // PORT BUNDLES
  typedef struct {
    bit       valid;
    tag_t     lq;
    tag_t     sq;
    granule_t addr;
    mask_t    mask;
  } load_req_t;

  typedef struct {
    bit       valid;
    tag_t     sq;
    granule_t addr;
    mask_t    mask;
    tag_t     lq;
  } sta_req_t;

  typedef struct {
    bit    valid;
    tag_t  sq;
    data_t data;
  } std_req_t;

  typedef struct {
    bit        rst_n;
    load_req_t ld [LD_PIPES];
    sta_req_t  sta [ST_PIPES];
    std_req_t  store_data [ST_PIPES];
    int        cmt_st;
    int        cmt_ld;
    bit        flush;
    tag_t      flush_sq;
    tag_t      flush_lq;
    bit        drn_ready;
  } core_in_t;

  typedef struct {
    logic [LD_PIPES-1:0]   chk_valid;
    logic [LD_PIPES*2-1:0] chk_status;
    logic                  fwd_valid;
    tag_t                  fwd_lq;
    logic [1:0]            fwd_status;
    data_t                 fwd_data;
    logic                  squash_valid;
    tag_t                  squash_lq;
    logic [1:0]            drn_valid;
    logic [2*GA_W-1:0]     drn_addr;
    logic [2*MASK_W-1:0]   drn_mask;
    logic [2*DATA_W-1:0]   drn_data;
    logic [1:0]            release_count;
  } core_out_t;

  // MODEL RECORDS
  typedef struct {
    load_req_t load;
    hash_t     hash;
    bit        dead;
  } slot_t;

  typedef struct {
    bit         valid;
    load_req_t  load;
    hash_t      hash;
    int         selected;
    bit         data_valid;
    logic [1:0] status;
    data_t      data;
  } search_t;

  typedef struct {
    bit   valid;
    tag_t lq;
  } candidate_t;

  typedef struct {
    longint cycle;
    int     count;
    int     first;
    int     second;
  } transfer_t;

  typedef struct {
    int     entry;
    tag_t   tag;
    longint cycle;
  } commit_t;

  // A hash that has stopped being counted and is still owed to the counters. The design may
  // subtract it at any edge from earliest to latest, and lookups after that edge miss it.
  typedef struct {
    int     entry;
    hash_t  hash;
    bit     squashed;
    longint earliest;
    longint latest;
  } removal_t;

  // A load in its cycle 1. Its check is settled when the port shows it, because a removal
  // inside its window may or may not have reached the counters.
  typedef struct {
    bit        valid;
    load_req_t load;
    hash_t     hash;
    bit        must_positive;
    bit        may_positive;
  } arrival_t;

  typedef struct {
    bit may_empty;
    bit must_empty;
    bit may_saturated;
    bit must_saturated;
  } status_t;

  typedef struct {
    bit         in_reset;
    bit         reset_seen;
    bit [2:0]   chk_valid;
    logic [1:0] chk_status [LD_PIPES];
    bit [2:0]   chk_optional;
    bit         fwd_valid;
    tag_t       fwd_lq;
    logic [1:0] fwd_status;
    data_t      fwd_data;
    bit         fwd_optional;
    bit         squash_valid;
    tag_t       squash_lq;
    bit         squash_optional;
    int         release_count;
  } expect_t;

  function automatic bit status_fits(status_t s, logic [31:0] value);
    if ($isunknown(value) || value[31:2] != '0) return 0;
    if (value[0] && !s.may_empty) return 0;
    if (!value[0] && s.must_empty) return 0;
    if (value[1] && !s.may_saturated) return 0;
    if (!value[1] && s.must_saturated) return 0;
    return 1;
  endfunction

  function automatic string status_text(status_t s);
    return $sformatf("QUEUE_EMPTY %s, SATURATED %s", s.must_empty ? "1" : s.may_empty ? "0 or 1" : "0",
                     s.must_saturated ? "1" : s.may_saturated ? "0 or 1" : "0");
  endfunction

  function automatic data_t lane_bytes(data_t data, mask_t mask);
    data_t result;
    for (int k = 0; k < MASK_W; k++) begin
      result[8*k +: 8] = mask[k] ? data[8*k +: 8] : 8'h00;
    end
    return result;
  endfunction

  class lsq_ref;

    // CONTROL REGISTER
    bit     filter_enable;
    bit     filter_before;
    longint filter_edge;

    // STORE QUEUE
    bit       sq_valid      [SQ_DEPTH];
    bit       sq_data_valid [SQ_DEPTH];
    bit       sq_counted    [SQ_DEPTH];      // counted, and no removal owed yet
    tag_t     sq_tag        [SQ_DEPTH];
    hash_t    sq_hash       [SQ_DEPTH];
    granule_t sq_addr       [SQ_DEPTH];
    mask_t    sq_mask       [SQ_DEPTH];
    data_t    sq_data       [SQ_DEPTH];

    // SIGNATURE
    removal_t owed [$];
    bit       may_saturate  [4][64];
    bit       must_saturate [4][64];
    int       quiet_cycles;
    status_t  status_now;
    status_t  status_before;

    // LOAD-ORDERING CAM
    bit    lq_valid [LQ_DEPTH];
    tag_t  lq_tag   [LQ_DEPTH];
    hash_t lq_hash  [LQ_DEPTH];
    mask_t lq_mask  [LQ_DEPTH];
    tag_t  lq_head;

    // PIPELINE REGISTERS
    load_req_t  load_cycle1 [LD_PIPES];
    sta_req_t   sta_cycle1  [ST_PIPES];
    std_req_t   std_cycle1  [ST_PIPES];
    bit         flush_reg;
    tag_t       flush_reg_sq;
    tag_t       flush_reg_lq;
    bit         rst_reg;
    bit         known;                   // a core reset has acted

    slot_t      squeue [$];
    search_t    stage  [6];             // compare, select, read address, macro read, merge, output
    arrival_t   arrivals [LD_PIPES];
    bit         arrivals_open;
    bit         arrival_head_left;
    int         arrival_occupancy;      // slots held once the head has left
    sta_req_t   order_compare [ST_PIPES];
    hash_t      order_hash    [ST_PIPES];
    candidate_t order_select  [ST_PIPES];
    candidate_t order_pick    [ST_PIPES];

    // DRAIN AND RELEASE
    tag_t                commit_ptr;
    commit_t             committed [$];
    transfer_t           transfers [$];
    bit                  previous_offer;
    bit [1:0]            previous_valid;
    logic [2*GA_W-1:0]   previous_addr;
    logic [2*MASK_W-1:0] previous_mask;
    logic [2*DATA_W-1:0] previous_data;
    bit                  previous_ready;
    bit [3:0]            ready_history;

    expect_t    expected;                // outputs of the current cycle
    longint     cycle;

    // STATISTICS
    int unsigned dead_turns;
    int unsigned walk_removals;
    int unsigned open_checks;            // checks inside a removal window
    int unsigned unseen_open_checks;     // of those, squashed before the port showed them

    function new();
      filter_enable = 1'b1;
      filter_before = 1'b1;
      filter_edge = -10;
      cycle = 0;
      rst_reg = 1'b0;
      dead_turns = 0;
      walk_removals = 0;
      open_checks = 0;
      unseen_open_checks = 0;
      reset_state();
      known = 1'b0;
    endfunction

    function void reset_state();
      for (int e = 0; e < SQ_DEPTH; e++) begin
        sq_valid[e] = 0;
        sq_data_valid[e] = 0;
        sq_counted[e] = 0;
        sq_tag[e] = '0;
        sq_hash[e] = '0;
        sq_addr[e] = '0;
        sq_mask[e] = '0;
        sq_data[e] = '0;
      end
      owed.delete();
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 64; i++) begin
          may_saturate[k][i] = 0;
          must_saturate[k][i] = 0;
        end
      end
      quiet_cycles = 0;
      for (int l = 0; l < LQ_DEPTH; l++) begin
        lq_valid[l] = 0;
        lq_tag[l] = '0;
        lq_hash[l] = '0;
        lq_mask[l] = '0;
      end
      lq_head = '0;
      for (int p = 0; p < LD_PIPES; p++) begin
        load_cycle1[p] = '{default: '0};
        arrivals[p] = '{default: '0};
      end
      arrivals_open = 0;
      arrival_head_left = 0;
      arrival_occupancy = 0;
      for (int b = 0; b < ST_PIPES; b++) begin
        sta_cycle1[b] = '{default: '0};
        std_cycle1[b] = '{default: '0};
        order_compare[b] = '{default: '0};
        order_hash[b] = '0;
        order_select[b] = '{default: '0};
        order_pick[b] = '{default: '0};
      end
      flush_reg = 0;
      flush_reg_sq = '0;
      flush_reg_lq = '0;
      squeue.delete();
      for (int s = 0; s < 6; s++) begin
        stage[s] = '{default: '0};
      end
      commit_ptr = '0;
      committed.delete();
      transfers.delete();
      previous_offer = 0;
      previous_valid = '0;
      previous_ready = 0;
      ready_history = '0;
      expected = '{default: '0};
      known = 1'b1;
    endfunction

    // CONTROL REGISTER
    // FILTER_EN taken at edge A reaches loads whose cycle 1 is A + 2 or later, and a load whose
    // cycle 1 is A + 1 may see either value.
    function void set_filter(bit enable);
      if (enable != filter_enable) begin
        filter_before = filter_enable;
        filter_enable = enable;
        filter_edge = cycle;
      end
    endfunction

    // SIGNATURE QUERIES
    // Hashes that a lookup in the given cycle counts in one partition row, with owed removals
    // subtracted as early (late = 0) or as late (late = 1) as allowed.
    function int present(int part, int row, longint lookup, bit late);
      int n = 0;
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_counted[e] && hash_row(sq_hash[e], part) == row) n++;
      end
      foreach (owed[i]) begin
        if (hash_row(owed[i].hash, part) == row && (late ? owed[i].latest : owed[i].earliest) >= lookup) n++;
      end
      return n;
    endfunction

    function void lookup(hash_t hash, longint when, output bit must_positive, output bit may_positive);
      must_positive = 1;
      may_positive = 1;
      for (int k = 0; k < 4; k++) begin
        int row = hash_row(hash, k);
        if (!must_saturate[k][row] && present(k, row, when, 0) == 0) must_positive = 0;
        if (!may_saturate[k][row] && present(k, row, when, 1) == 0) may_positive = 0;
      end
    endfunction

    // STATUS as it stands in the given cycle
    function status_t status_of(longint when);
      status_t s;
      s = '{may_empty: 1, must_empty: 1, may_saturated: 0, must_saturated: 0};
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_counted[e]) begin
          s.may_empty = 0;
          s.must_empty = 0;
        end
      end
      foreach (owed[i]) begin
        if (owed[i].earliest > when) s.may_empty = 0;
        if (owed[i].latest > when) s.must_empty = 0;
      end
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 64; i++) begin
          if (may_saturate[k][i]) s.may_saturated = 1;
          if (must_saturate[k][i]) s.must_saturated = 1;
        end
      end
      return s;
    endfunction

    // STATUS lags the queue by one cycle, so a read taken at this edge shows the cycle before.
    function status_t status_read();
      return status_before;
    endfunction

    // QUERIES FOR THE BENCH
    function bit queue_empty();
      return status_now.must_empty;
    endfunction

    function bit saturated();
      return status_now.must_saturated;
    endfunction

    function int counted_count();
      int n = 0;
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_counted[e]) n++;
      end
      return n;
    endfunction

    function bit flush_safe();
      return known && !rst_reg;
    endfunction

    // OUTPUT CHECKS
    function void check_outputs(core_out_t seen);
      error_cycle = cycle;
      if (!known) return;
      if (expected.reset_seen) begin
        arrivals_open = 0;
        if (seen.chk_valid !== '0 || seen.chk_status !== '0) bench_error("fwd_chk not low in the cycle after rst_n fell");
        if (seen.fwd_valid !== 1'b0 || seen.fwd_lq !== '0 || seen.fwd_status !== '0 || seen.fwd_data !== '0) begin
          bench_error("fwd result not low in the cycle after rst_n fell");
        end
        if (seen.squash_valid !== 1'b0 || seen.squash_lq !== '0) bench_error("fwd_squash not low in the cycle after rst_n fell");
        if (seen.drn_valid !== '0) bench_error("drn_valid not low in the cycle after rst_n fell");
        if (seen.release_count !== '0) bench_error("cmt_release not low in the cycle after rst_n fell");
        previous_offer = 0;
        return;
      end
      if (expected.in_reset) begin
        if (seen.chk_valid !== '0 || seen.chk_status !== '0) bench_error("fwd_chk not zero in reset");
        if (seen.fwd_valid !== 1'b0 || seen.fwd_lq !== '0 || seen.fwd_status !== '0 || seen.fwd_data !== '0) begin
          bench_error("fwd result not zero in reset");
        end
        if (seen.squash_valid !== 1'b0 || seen.squash_lq !== '0) bench_error("fwd_squash not zero in reset");
        if (seen.drn_valid !== '0) bench_error("drn_valid not zero in reset");
        if (seen.release_count !== '0) bench_error("cmt_release not zero in reset");
        previous_offer = 0;
        return;
      end
      resolve_arrivals(seen, 1);
      check_checks(seen);
      check_result(seen);
      check_squash(seen);
      if (seen.release_count !== 2'(expected.release_count)) begin
        bench_error($sformatf("cmt_release %0d, expected %0d", seen.release_count, expected.release_count));
      end
      check_drain(seen);
    endfunction

    // A load reported CLEAR although every counter it reads must be non-zero.
    function void report_miss(load_req_t load, hash_t hash);
      string detail = "";
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_counted[e] && sq_hash[e] == hash) detail = $sformatf(", counted store %0h hashes to all four", sq_tag[e]);
      end
      foreach (owed[i]) begin
        if (owed[i].hash == hash && owed[i].earliest >= cycle - 1) begin
          detail = $sformatf(", store in entry %0d hashes to all four and may leave at edge %0d at the earliest",
                             owed[i].entry, owed[i].earliest);
        end
      end
      bench_error($sformatf("load %0h to %h checked CLEAR while all four of its counters are non-zero%s",
                            load.lq, load.addr, detail));
    endfunction

    // Settle the checks of last cycle's arrivals from what the port shows, then admit them.
    function void resolve_arrivals(core_out_t seen, bit observed);
      bit  positive [LD_PIPES];
      bit  granted  [LD_PIPES];
      int  order [$];
      int  admitted;
      if (!arrivals_open) return;
      arrivals_open = 0;
      for (int p = 0; p < LD_PIPES; p++) begin
        positive[p] = 0;
        granted[p] = 0;
        if (!arrivals[p].valid) continue;
        positive[p] = arrivals[p].must_positive;
        if (arrivals[p].must_positive != arrivals[p].may_positive) open_checks++;
        if (observed && seen.chk_valid[p] === 1'b1 && seen.chk_status[2*p +: 2] == CHK_CLEAR) begin
          if (arrivals[p].must_positive) report_miss(arrivals[p].load, arrivals[p].hash);
          positive[p] = 0;
        end else if (observed && seen.chk_valid[p] === 1'b1 &&
                     (seen.chk_status[2*p +: 2] == CHK_SEARCH || seen.chk_status[2*p +: 2] == CHK_REPLAY)) begin
          if (!arrivals[p].may_positive) begin
            bench_error($sformatf("load %0h to %h checked positive although a counter it reads must be zero",
                                  arrivals[p].load.lq, arrivals[p].load.addr));
          end
          positive[p] = 1;
        end else if (arrivals[p].must_positive != arrivals[p].may_positive) begin
          unseen_open_checks++;
        end
      end

      // SEARCH ADMISSION
      for (int p = 0; p < LD_PIPES; p++) begin
        if (positive[p]) begin
          int at = order.size();
          for (int i = 0; i < order.size(); i++) begin
            if (tag_before(arrivals[p].load.lq, arrivals[order[i]].load.lq)) begin
              at = i;
              break;
            end
          end
          order.insert(at, p);
        end
      end
      if (!arrival_head_left && order.size() > 0) begin
        stage[0] = '{default: '0};
        stage[0].valid = 1;
        stage[0].load = arrivals[order[0]].load;
        stage[0].hash = arrivals[order[0]].hash;
        stage[0].selected = -1;
        granted[order[0]] = 1;
        void'(order.pop_front());
      end
      admitted = 0;
      foreach (order[i]) begin
        int p = order[i];
        if (SQUEUE_DEPTH - arrival_occupancy - admitted >= 2) begin
          squeue.push_back('{load: arrivals[p].load, hash: arrivals[p].hash, dead: 0});
          admitted++;
          granted[p] = 1;
        end
      end
      for (int p = 0; p < LD_PIPES; p++) begin
        if (arrivals[p].valid) begin
          expected.chk_valid[p] = 1;
          expected.chk_status[p] = !positive[p] ? CHK_CLEAR : granted[p] ? CHK_SEARCH : CHK_REPLAY;
        end
      end
    endfunction

    function void check_checks(core_out_t seen);
      for (int p = 0; p < LD_PIPES; p++) begin
        logic [1:0] status;
        status = seen.chk_status[2*p +: 2];
        if (seen.chk_valid[p] === 1'b1) begin
          if (!expected.chk_valid[p]) begin
            bench_error($sformatf("fwd_chk pipe %0d valid with status %0d, none expected", p, status));
          end else if (status !== expected.chk_status[p]) begin
            bench_error($sformatf("fwd_chk pipe %0d status %0d, expected %0d", p, status, expected.chk_status[p]));
          end
        end else if (seen.chk_valid[p] !== 1'b0) begin
          bench_error($sformatf("fwd_chk_valid pipe %0d unknown", p));
        end else if (expected.chk_valid[p] && !expected.chk_optional[p]) begin
          bench_error($sformatf("fwd_chk pipe %0d missing, expected status %0d", p, expected.chk_status[p]));
        end
      end
    endfunction

    function void check_result(core_out_t seen);
      if (seen.fwd_valid === 1'b1) begin
        if (!expected.fwd_valid) begin
          bench_error($sformatf("fwd_valid with lq %0h status %0d, none expected", seen.fwd_lq, seen.fwd_status));
        end else if (seen.fwd_lq !== expected.fwd_lq || seen.fwd_status !== expected.fwd_status ||
                     seen.fwd_data !== expected.fwd_data) begin
          bench_error($sformatf("fwd result lq %0h status %0d data %h, expected lq %0h status %0d data %h",
                                seen.fwd_lq, seen.fwd_status, seen.fwd_data,
                                expected.fwd_lq, expected.fwd_status, expected.fwd_data));
        end
      end else if (seen.fwd_valid !== 1'b0) begin
        bench_error("fwd_valid unknown");
      end else begin
        if (expected.fwd_valid && !expected.fwd_optional) begin
          bench_error($sformatf("fwd result missing, expected lq %0h status %0d", expected.fwd_lq, expected.fwd_status));
        end
        if (seen.fwd_lq !== '0 || seen.fwd_status !== '0 || seen.fwd_data !== '0) begin
          bench_error($sformatf("fwd result not zero while fwd_valid is low: lq %h status %h data %h",
                                seen.fwd_lq, seen.fwd_status, seen.fwd_data));
        end
      end
    endfunction

    function void check_squash(core_out_t seen);
      if (seen.squash_valid === 1'b1) begin
        if (!expected.squash_valid) begin
          bench_error($sformatf("fwd_squash lq %0h, none expected", seen.squash_lq));
        end else if (seen.squash_lq !== expected.squash_lq) begin
          bench_error($sformatf("fwd_squash lq %0h, expected %0h", seen.squash_lq, expected.squash_lq));
        end
      end else if (seen.squash_valid !== 1'b0) begin
        bench_error("fwd_squash_valid unknown");
      end else begin
        if (expected.squash_valid && !expected.squash_optional) begin
          bench_error($sformatf("fwd_squash missing, expected lq %0h", expected.squash_lq));
        end
        if (seen.squash_lq !== '0) bench_error($sformatf("fwd_squash_lq_idx %h while fwd_squash_valid is low", seen.squash_lq));
      end
    endfunction
    function void check_drain(core_out_t seen);
      int offered;
      int needed;
      if (seen.drn_valid === 2'b10 || $isunknown(seen.drn_valid)) begin
        bench_error($sformatf("drn_valid %b", seen.drn_valid));
        return;
      end
      offered = (seen.drn_valid == 2'b11) ? 2 : (seen.drn_valid == 2'b01) ? 1 : 0;
      if (previous_offer && !previous_ready) begin
        if (seen.drn_valid !== previous_valid) begin
          bench_error($sformatf("drn_valid changed from %b to %b while not accepted", previous_valid, seen.drn_valid));
        end
        for (int lane = 0; lane < 2; lane++) begin
          if (previous_valid[lane] && (seen.drn_addr[lane*GA_W +: GA_W] !== previous_addr[lane*GA_W +: GA_W] ||
                                        seen.drn_mask[lane*MASK_W +: MASK_W] !== previous_mask[lane*MASK_W +: MASK_W] ||
                                        seen.drn_data[lane*DATA_W +: DATA_W] !== previous_data[lane*DATA_W +: DATA_W])) begin
            bench_error($sformatf("drn lane %0d changed while not accepted", lane));
          end
        end
      end
      if (offered > committed.size()) begin
        bench_error($sformatf("drain offers %0d stores with %0d committed", offered, committed.size()));
        offered = committed.size();
      end
      for (int lane = 0; lane < offered; lane++) begin
        int e = committed[lane].entry;
        if (committed[lane].cycle >= cycle) begin
          bench_error($sformatf("drain lane %0d offers store %0h committed in this cycle", lane, committed[lane].tag));
        end
        if (seen.drn_addr[lane*GA_W +: GA_W] !== sq_addr[e] || seen.drn_mask[lane*MASK_W +: MASK_W] !== sq_mask[e] ||
            seen.drn_data[lane*DATA_W +: DATA_W] !== sq_data[e]) begin
          bench_error($sformatf("drain lane %0d addr %h mask %h data %h, expected store %0h addr %h mask %h data %h",
                                lane, seen.drn_addr[lane*GA_W +: GA_W], seen.drn_mask[lane*MASK_W +: MASK_W],
                                seen.drn_data[lane*DATA_W +: DATA_W], committed[lane].tag, sq_addr[e], sq_mask[e],
                                sq_data[e]));
        end
      end
      if (ready_history == 4'b1111) begin
        needed = 0;
        foreach (committed[i]) begin
          if (committed[i].cycle <= cycle - 4) needed++;
        end
        if (needed > 2) needed = 2;
        if (offered < needed) begin
          bench_error($sformatf("drain offers %0d stores while %0d were committed four or more cycles ago", offered, needed));
        end
      end
      previous_offer = offered > 0;
      previous_valid = seen.drn_valid;
      previous_addr = seen.drn_addr;
      previous_mask = seen.drn_mask;
      previous_data = seen.drn_data;
    endfunction

    // CLOCK EDGE
    function void step(core_in_t in, core_out_t seen);
      expect_t next;
      next = '{default: '0};
      if (rst_reg) begin
        reset_state();
        next.in_reset = 1;
      end else if (known) begin
        resolve_arrivals(seen, 0);
        edge_update(in, seen, next);
        if (!in.rst_n) next.reset_seen = 1;
      end
      previous_ready = in.drn_ready;
      ready_history = {ready_history[2:0], in.drn_ready && !rst_reg && in.rst_n};
      rst_reg = !in.rst_n;
      expected = next;
      cycle++;
      status_before = status_now;
      status_now = status_of(cycle);
    endfunction

    function bit load_squashed(bit flush, tag_t flush_lq, tag_t tag);
      return flush && !tag_precedes(tag, flush_lq);
    endfunction

    function bit store_squashed(bit flush, tag_t flush_sq, tag_t tag);
      return flush && !tag_precedes(tag, flush_sq);
    endfunction

    function int select_store(load_req_t load, hash_t hash);
      int best = -1;
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_valid[e] && sq_hash[e] == hash && (sq_mask[e] & load.mask) != 0 && tag_precedes(sq_tag[e], load.sq)) begin
          if (best < 0 || tag_before(sq_tag[best], sq_tag[e])) best = e;
        end
      end
      return best;
    endfunction

    function candidate_t oldest_younger_load(sta_req_t store, hash_t hash);
      candidate_t best;
      best = '{default: '0};
      for (int l = 0; l < LQ_DEPTH; l++) begin
        if (lq_valid[l] && lq_hash[l] == hash && (lq_mask[l] & store.mask) != 0 && !tag_precedes(lq_tag[l], store.lq)) begin
          if (!best.valid || tag_before(lq_tag[l], best.lq)) begin
            best.valid = 1;
            best.lq = lq_tag[l];
          end
        end
      end
      return best;
    endfunction

    // Squashed removals go before released ones, and a lower entry before a higher one.
    function bit removal_first(removal_t a, removal_t b);
      if (a.squashed != b.squashed) return a.squashed;
      return a.entry < b.entry;
    endfunction

    // A store address in its cycle 1 for an entry whose old hash may still be owed takes the
    // bank's removal port in this cycle, which may hold back every other removal of the bank.
    function void take_reuse(int entry, bit live);
      bit reused = 0;
      foreach (owed[i]) begin
        if (owed[i].entry == entry && owed[i].latest >= cycle + 1) reused = 1;
      end
      if (!reused) return;
      foreach (owed[i]) begin
        if (owed[i].entry != entry && owed[i].entry % 2 == entry % 2 && owed[i].latest >= cycle + 1) owed[i].latest++;
      end
      if (!live) return;
      foreach (owed[i]) begin
        if (owed[i].entry == entry && owed[i].latest > cycle + 1) owed[i].latest = cycle + 1;
      end
    endfunction

    // Removals owed from this edge are subtracted from the edge after next at the earliest, and
    // at the latest n edges later, where n counts the removals of the bank then owed, itself
    // included. Each one that passes an older removal by the bank's order delays that one.
    function void owe_removals(removal_t fresh [$]);
      int waiting [2];
      for (int b = 0; b < 2; b++) begin
        waiting[b] = 0;
        foreach (owed[i]) if (owed[i].entry % 2 == b && owed[i].latest >= cycle + 1) waiting[b]++;
        foreach (fresh[i]) if (fresh[i].entry % 2 == b) waiting[b]++;
      end
      foreach (fresh[j]) begin
        foreach (owed[i]) begin
          if (owed[i].entry % 2 == fresh[j].entry % 2 && owed[i].latest >= cycle + 2 && removal_first(fresh[j], owed[i])) begin
            owed[i].latest++;
          end
        end
      end
      foreach (fresh[j]) begin
        removal_t r = fresh[j];
        r.earliest = cycle + 2;
        r.latest = cycle + 2 + waiting[r.entry % 2];
        if (r.squashed) walk_removals++;
        owed.push_back(r);
      end
    endfunction

    function void edge_update(core_in_t in, core_out_t seen, ref expect_t next);
      bit         acting;
      tag_t       first_store;
      tag_t       first_load;
      bit         ld_live  [LD_PIPES];
      bit         sta_live [ST_PIPES];
      bit         std_live [ST_PIPES];
      hash_t      ld_hash  [LD_PIPES];
      hash_t      sta_hash [ST_PIPES];
      bit         clear_possible;
      bit         quiet;
      slot_t      head;
      search_t    started;
      candidate_t fresh_order [ST_PIPES];
      candidate_t picked;
      removal_t   fresh [$];
      int         released [$];
      int         transferred;

      acting = flush_reg;
      first_store = flush_reg_sq;
      first_load = flush_reg_lq;

      // STAGE-1 CANCELLATION AND CHECKS
      for (int p = 0; p < LD_PIPES; p++) begin
        bit must_positive;
        bit may_positive;
        ld_live[p] = load_cycle1[p].valid && !load_squashed(acting, first_load, load_cycle1[p].lq);
        ld_hash[p] = granule_hash(load_cycle1[p].addr);
        lookup(ld_hash[p], cycle, must_positive, may_positive);
        if (cycle == filter_edge + 1) begin
          if (!filter_enable || !filter_before) may_positive = 1;
          if (!filter_enable && !filter_before) must_positive = 1;
        end else if (cycle == filter_edge ? !filter_before : !filter_enable) begin
          may_positive = 1;
          must_positive = 1;
        end
        arrivals[p] = '{valid: ld_live[p], load: load_cycle1[p], hash: ld_hash[p], must_positive: must_positive,
                        may_positive: may_positive};
        if (ld_live[p]) next.chk_optional[p] = load_squashed(in.flush, in.flush_lq, load_cycle1[p].lq);
      end
      for (int b = 0; b < ST_PIPES; b++) begin
        sta_live[b] = sta_cycle1[b].valid && !store_squashed(acting, first_store, sta_cycle1[b].sq);
        std_live[b] = std_cycle1[b].valid && !store_squashed(acting, first_store, std_cycle1[b].sq);
        sta_hash[b] = granule_hash(sta_cycle1[b].addr);
      end

      // EMPTY CLEAR
      // The clear may come one edge before the nominal one and must have come one edge after it.
      clear_possible = !sta_cycle1[0].valid && !sta_cycle1[1].valid;
      quiet = clear_possible;
      for (int e = 0; e < SQ_DEPTH; e++) begin
        if (sq_counted[e]) begin
          clear_possible = 0;
          quiet = 0;
        end
      end
      foreach (owed[i]) begin
        if (owed[i].earliest >= cycle) clear_possible = 0;
        if (owed[i].latest >= cycle) quiet = 0;
      end
      quiet_cycles = quiet ? quiet_cycles + 1 : 0;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < 64; i++) begin
          if (clear_possible) must_saturate[k][i] = 0;
          if (quiet_cycles >= 3) may_saturate[k][i] = 0;
        end
      end

      // SEARCH PIPELINE READS
      if (stage[0].valid) begin
        stage[0].selected = select_store(stage[0].load, stage[0].hash);
      end
      if (stage[1].valid && stage[1].selected >= 0) begin
        stage[1].data_valid = sq_data_valid[stage[1].selected];
      end
      if (stage[2].valid) begin
        int e = stage[2].selected;
        if (e < 0) begin
          stage[2].status = FWD_NONE;
          stage[2].data = '0;
        end else if (sq_addr[e] == stage[2].load.addr && (stage[2].load.mask & ~sq_mask[e]) == 0 && stage[2].data_valid) begin
          stage[2].status = FWD_FORWARD;
          stage[2].data = lane_bytes(sq_data[e], stage[2].load.mask);
        end else begin
          stage[2].status = FWD_REPLAY;
          stage[2].data = '0;
        end
      end

      // ORDERING READS
      for (int b = 0; b < ST_PIPES; b++) begin
        fresh_order[b] = '{default: '0};
        if (order_compare[b].valid) fresh_order[b] = oldest_younger_load(order_compare[b], order_hash[b]);
      end
      picked = order_pick[0];
      if (order_pick[1].valid && (!picked.valid || tag_before(order_pick[1].lq, picked.lq))) picked = order_pick[1];

      // QUEUE HEAD
      // The arriving loads are admitted once their checks show on the port.
      started = '{default: '0};
      arrival_head_left = 0;
      if (squeue.size() > 0) begin
        head = squeue.pop_front();
        arrival_head_left = 1;
        if (!head.dead && !load_squashed(acting, first_load, head.load.lq)) begin
          started.valid = 1;
          started.load = head.load;
          started.hash = head.hash;
        end else begin
          dead_turns++;
        end
      end
      if (acting) begin
        foreach (squeue[i]) begin
          if (load_squashed(acting, first_load, squeue[i].load.lq)) squeue[i].dead = 1;
        end
      end
      arrival_occupancy = squeue.size();
      arrivals_open = 1;

      // SEARCH PIPELINE ADVANCE
      for (int s = 5; s > 0; s--) begin
        stage[s] = stage[s-1];
      end
      stage[0] = started;
      stage[0].selected = -1;
      if (acting) begin
        for (int s = 1; s < 6; s++) begin
          if (stage[s].valid && load_squashed(acting, first_load, stage[s].load.lq)) stage[s].valid = 0;
        end
      end
      if (stage[5].valid) begin
        next.fwd_valid = 1;
        next.fwd_lq = stage[5].load.lq;
        next.fwd_status = stage[5].status;
        next.fwd_data = stage[5].data;
        next.fwd_optional = load_squashed(in.flush, in.flush_lq, stage[5].load.lq);
      end

      // ORDERING PIPELINE ADVANCE
      if (picked.valid && !load_squashed(acting, first_load, picked.lq)) begin
        next.squash_valid = 1;
        next.squash_lq = picked.lq;
        next.squash_optional = load_squashed(in.flush, in.flush_lq, picked.lq);
      end
      for (int b = 0; b < ST_PIPES; b++) begin
        order_pick[b] = order_select[b];
        order_select[b] = fresh_order[b];
        if (order_pick[b].valid && load_squashed(acting, first_load, order_pick[b].lq)) order_pick[b].valid = 0;
        if (order_select[b].valid && load_squashed(acting, first_load, order_select[b].lq)) order_select[b].valid = 0;
        order_compare[b] = '{default: '0};
        if (sta_live[b]) begin
          order_compare[b] = sta_cycle1[b];
          order_hash[b] = sta_hash[b];
        end
      end

      // REUSE, RELEASE AND FLUSH REMOVALS
      for (int b = 0; b < ST_PIPES; b++) begin
        if (sta_cycle1[b].valid) take_reuse(tag_entry(sta_cycle1[b].sq), sta_live[b]);
      end
      foreach (transfers[i]) begin
        if (transfers[i].cycle == cycle - RELEASE_DELAY) begin
          next.release_count = transfers[i].count;
          if (transfers[i].count >= 1) released.push_back(transfers[i].first);
          if (transfers[i].count >= 2) released.push_back(transfers[i].second);
        end
      end
      while (transfers.size() > 0 && transfers[0].cycle <= cycle - RELEASE_DELAY) void'(transfers.pop_front());
      foreach (released[i]) begin
        int e = released[i];
        sq_valid[e] = 0;
        sq_data_valid[e] = 0;
        if (sq_counted[e]) begin
          sq_counted[e] = 0;
          fresh.push_back('{entry: e, hash: sq_hash[e], squashed: 0, earliest: 0, latest: 0});
        end
      end
      if (acting) begin
        for (int e = 0; e < SQ_DEPTH; e++) begin
          if ((sq_valid[e] || sq_data_valid[e] || sq_counted[e]) && !tag_precedes(sq_tag[e], first_store)) begin
            sq_valid[e] = 0;
            sq_data_valid[e] = 0;
            if (sq_counted[e]) begin
              sq_counted[e] = 0;
              fresh.push_back('{entry: e, hash: sq_hash[e], squashed: 1, earliest: 0, latest: 0});
            end
          end
        end
      end
      owe_removals(fresh);

      // INSERTS AND DATA
      for (int b = 0; b < ST_PIPES; b++) begin
        if (sta_live[b]) begin
          int e = tag_entry(sta_cycle1[b].sq);
          if (sq_counted[e]) begin
            bench_error($sformatf("store %0h address arrives while its entry is still counted", sta_cycle1[b].sq));
          end
          sq_valid[e] = 1;
          sq_tag[e] = sta_cycle1[b].sq;
          sq_hash[e] = sta_hash[b];
          sq_addr[e] = sta_cycle1[b].addr;
          sq_mask[e] = sta_cycle1[b].mask;
          sq_counted[e] = 1;
        end
        if (std_live[b]) begin
          int e = tag_entry(std_cycle1[b].sq);
          sq_data[e] = std_cycle1[b].data;
          sq_data_valid[e] = 1;
          if (!sq_valid[e]) sq_tag[e] = std_cycle1[b].sq;
        end
      end

      // SATURATION
      // A counter saturates at an insert edge that leaves 15 or more hashes on it.
      for (int b = 0; b < ST_PIPES; b++) begin
        if (sta_live[b]) begin
          for (int k = 0; k < 4; k++) begin
            int row = hash_row(sta_hash[b], k);
            if (present(k, row, cycle + 1, 0) >= 15) must_saturate[k][row] = 1;
            if (present(k, row, cycle + 1, 1) >= 15) may_saturate[k][row] = 1;
            if (must_saturate[k][row]) may_saturate[k][row] = 1;
          end
        end
      end
      for (int i = owed.size() - 1; i >= 0; i--) begin
        if (owed[i].latest <= cycle) owed.delete(i);
      end

      // LOAD CAM UPDATE
      if (acting) begin
        for (int l = 0; l < LQ_DEPTH; l++) begin
          if (lq_valid[l] && !tag_precedes(lq_tag[l], first_load)) lq_valid[l] = 0;
        end
      end
      for (int i = 0; i < in.cmt_ld; i++) begin
        int l = tag_entry(lq_head);
        if (lq_tag[l] == lq_head) lq_valid[l] = 0;
        lq_head = tag_step(lq_head, LQ_DEPTH);
      end
      for (int p = 0; p < LD_PIPES; p++) begin
        if (ld_live[p]) begin
          int l = tag_entry(load_cycle1[p].lq);
          lq_valid[l] = 1;
          lq_tag[l] = load_cycle1[p].lq;
          lq_hash[l] = ld_hash[p];
          lq_mask[l] = load_cycle1[p].mask;
        end
      end

      // COMMIT AND DRAIN
      for (int i = 0; i < in.cmt_st; i++) begin
        int e = tag_entry(commit_ptr);
        if (!sq_valid[e] || !sq_data_valid[e]) begin
          bench_error($sformatf("store %0h committed before its address and data", commit_ptr));
        end
        committed.push_back('{entry: e, tag: commit_ptr, cycle: cycle});
        commit_ptr = tag_step(commit_ptr, SQ_DEPTH);
      end
      transferred = 0;
      if (in.drn_ready && seen.drn_valid != 2'b00) begin
        transfer_t t;
        t = '{cycle: cycle, count: 0, first: -1, second: -1};
        transferred = (seen.drn_valid == 2'b11) ? 2 : 1;
        if (committed.size() > 0) begin
          t.first = committed.pop_front().entry;
          t.count = 1;
        end
        if (transferred == 2 && committed.size() > 0) begin
          t.second = committed.pop_front().entry;
          t.count = 2;
        end
        transfers.push_back(t);
      end

      // STAGE-1 REGISTERS
      for (int p = 0; p < LD_PIPES; p++) load_cycle1[p] = in.ld[p];
      for (int b = 0; b < ST_PIPES; b++) begin
        sta_cycle1[b] = in.sta[b];
        std_cycle1[b] = in.store_data[b];
      end
      flush_reg = in.flush;
      flush_reg_sq = in.flush_sq;
      flush_reg_lq = in.flush_lq;
    endfunction

  endclass

endpackage
