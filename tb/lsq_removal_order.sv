module lsq_removal_order;

  import lsq_pkg::SQ_DEPTH;
  import lsq_pkg::CHK_CLEAR;
  import lsq_ref_pkg::*;
  import lsq_core_pkg::*;

  // A store of the case and the cycle in which its address is sent, or -1 for none.
  typedef struct {
    instruction store;
    longint     sta_at;
  } placed_t;

  // A removal owed to the signature, from edge E(owed_at), and the cycle 1 of a store address that
  // reuses its entry, or -1.
  typedef struct {
    int     entry;
    longint owed_at;
    longint reuse_at;
  } owed_t;

  placed_t placed [$];
  placed_t live [$];
  owed_t   owed [$];
  int      cases_done;

  // BENCH HAND-OVER
  // The bench starts its own test once its AXI checker is armed and out of reset. Taking the arming
  // away at that moment holds the bench back, so this test runs first and alone. Arming it again
  // lets the bench go on.
  // The bench sets these flags at time zero, whatever the simulator filled them with, so they are
  // read only after that.
  task automatic take_bench();
    #(2ps);
    wait (bench.axi_armed && !bench.axi_regs_reset);
    bench.axi_armed = 0;
  endtask

  task automatic hand_back();
    @(negedge bench.clk);
    bench.axi_armed = 1;
  endtask

  // PLAN
  function automatic instruction place(granule_t granule, longint sta_at);
    instruction store = bench.store_at(granule, 8'hFF, bench.random_data(), sta_at, -1);
    placed.push_back('{store: store, sta_at: sta_at});
    live.push_back('{store: store, sta_at: sta_at});
    return store;
  endfunction

  // A flush in cycle t reaches the live stores from the first tag on. Those whose address arrived
  // by cycle t - 1 are counted and owe a removal from E(t + 1).
  task automatic flush_at(instruction first, longint t);
    placed_t kept [$];
    foreach (live[i]) begin
      if (tag_precedes(live[i].store.tag, first.tag)) begin
        kept.push_back(live[i]);
      end else if (live[i].sta_at >= 0 && live[i].sta_at <= t - 1) begin
        owed.push_back('{entry: tag_entry(live[i].store.tag), owed_at: t + 1, reuse_at: -1});
      end
    end
    live = kept;
    bench.driver.flush_from(first);
    bench.driver.flush_cycle_wanted = t;
  endtask

  function automatic void reuse_at(int entry, longint cycle1);
    foreach (owed[i]) if (owed[i].entry == entry) owed[i].reuse_at = cycle1;
  endfunction

  function automatic int owed_index(int entry);
    foreach (owed[i]) if (owed[i].entry == entry) return i;
    return -1;
  endfunction

  // The n of the bound for one owed entry: the removals of its bank owed at its E(o), itself
  // included, and those owed later that can be chosen before it, which are the squashed entries
  // below it and the reuses, as long as they come by the last cycle in which it may be chosen. A
  // reuse of an entry already counted is that same removal taken early and adds nothing.
  function automatic int bound_count(int entry);
    owed_t target = owed[owed_index(entry)];
    bit    counted [$];
    int    n = 0;
    bit    grown;
    foreach (owed[i]) begin
      counted.push_back(owed[i].entry % 2 == entry % 2 && owed[i].owed_at <= target.owed_at);
      if (counted[i]) n++;
    end
    do begin
      longint latest = target.owed_at + 1 + n;
      grown = 0;
      foreach (owed[i]) begin
        if (!counted[i] && owed[i].entry % 2 == entry % 2 &&
            ((owed[i].entry < entry && owed[i].owed_at + 1 <= latest) ||
             (owed[i].reuse_at >= 0 && owed[i].reuse_at <= latest))) begin
          counted[i] = 1;
          n++;
          grown = 1;
        end
      end
    end while (grown);
    return n;
  endfunction

  // Stores sent, drained and released, so that the next allocation starts count entries further on.
  task automatic move_queue(int count);
    instruction store;
    for (int i = 0; i < count; i++) begin
      while (bench.driver.stores_held() >= SQ_DEPTH - 2) @(posedge bench.clk);
      store = bench.driver.add_store(bench.fresh_granule(), 8'hFF, bench.random_data());
    end
    bench.wait_idle(1000, "removal_reuse: queue moved on");
  endtask

  function automatic void start_case();
    placed.delete();
    live.delete();
    owed.delete();
    bench.driver.auto_flush = 0;
  endfunction

  // One load a cycle to the granule, older than every store of the case, arriving from first to last.
  function automatic void probe(granule_t granule, longint first, longint last, ref instruction probes [$]);
    for (longint a = first; a <= last; a++) probes.push_back(bench.load_at(granule, 8'hFF, a, 0));
  endfunction

  // CHECK
  // Lookups up to o + 2 see the owed hash and lookups from o + 3 + n on miss it. Between them either
  // result is correct, but once a lookup misses, no later one may see it again.
  task automatic judge(instruction probes [$], int entry, string what);
    owed_t  target = owed[owed_index(entry)];
    longint o = target.owed_at;
    int     n = bound_count(entry);
    longint bound = o + 3 + n;
    longint first_clear = -1;
    foreach (placed[i]) begin
      if (placed[i].sta_at >= 0 && (!placed[i].store.sta_sent || placed[i].store.sta_cycle != placed[i].sta_at)) begin
        bench_error($sformatf("%s: store %0h address sent in cycle %0d, planned for %0d", what, placed[i].store.tag,
                              placed[i].store.sta_cycle, placed[i].sta_at));
      end
    end
    if (probes[0].first_sent + 1 > o + 2 || probes[$].first_sent + 1 < bound + 2) begin
      bench_error($sformatf("%s: loads look up from o + %0d to o + %0d, short of the bound o + %0d", what,
                            probes[0].first_sent + 1 - o, probes[$].first_sent + 1 - o, bound - o));
    end
    foreach (probes[i]) begin
      instruction x = probes[i];
      longint lookup = x.first_sent + 1;
      bit clear;
      bench.wait_answer(x, 80, what);
      if (x.sends != 1 || x.chk_cycle != x.first_sent + 2) begin
        bench_error($sformatf("%s: load %0h sent %0d times, first in cycle %0d, check in cycle %0d", what, x.tag, x.sends,
                              x.first_sent, x.chk_cycle));
        continue;
      end
      clear = x.last_chk == int'(CHK_CLEAR);
      if (clear && first_clear < 0) first_clear = lookup;
      if (!clear && first_clear >= 0) begin
        bench_error($sformatf("%s: load %0h looking up in o + %0d checked %0d after a CLEAR lookup in o + %0d", what, x.tag,
                              lookup - o, x.last_chk, first_clear - o));
      end
      if (clear && lookup <= o + 2) begin
        bench_error($sformatf("%s: load %0h looking up in o + %0d checked CLEAR while the hash of entry %0d must still be seen", what,
                              x.tag, lookup - o, entry));
      end
      if (!clear && lookup >= bound) begin
        string reason = $sformatf("entry %0d owed from E(o) with n = %0d is subtracted by E(o + %0d)", entry, n, 2 + n);
        bench_error($sformatf("%s: load %0h looking up in o + %0d checked %0d, expected CLEAR from o + %0d on, since %s", what,
                              x.tag, lookup - o, x.last_chk, bound - o, reason));
      end
    end
    $display("%s: entry %0d owed from E(%0d), n = %0d, first CLEAR lookup in o + %0d, bound o + %0d", what,
             entry, o, n, first_clear < 0 ? -1 : first_clear - o, bound - o);
    cases_done++;
  endtask

  // CASES
  // Six stores at entries e to e + 5 are flushed together, so that e + 1, e + 3 and e + 5 owe
  // removals to bank 1. A new store at e + 5 takes the port in cycle o + reuse_offset, and loads
  // watch entry e + 3 leave.
  task automatic displaced_pick(int lead, int reuse_offset);
    string      what = $sformatf("removal_reuse: entries e to e + 5 after %0d stores, reuse in o + %0d", lead,
                                 reuse_offset);
    granule_t   granules [$];
    instruction stores [6];
    instruction probes [$];
    instruction again [6];
    longint     c0;
    longint     start;
    longint     t;
    longint     o;
    int         e;
    repeat (7) bench.add_apart(granules);
    bench.case_start(c0);
    start_case();
    move_queue(lead);
    start = bench.driver.now;
    t = start + 7;
    o = t + 1;
    probe(granules[3], start + 3, o + 12, probes);
    for (int i = 0; i < 6; i++) stores[i] = place(granules[i], start + 1 + i / 2);
    e = tag_entry(stores[0].tag);
    if (e % 2 != 0 || tag_entry(stores[5].tag) != e + 5) bench_error($sformatf("%s: stores start at entry %0d", what, e));
    flush_at(stores[0], t);
    bench.wait_until(t + 1);
    for (int i = 0; i < 5; i++) again[i] = place(granules[6], -1);
    again[5] = place(granules[6], o + reuse_offset - 1);
    if (again[5].tag != stores[5].tag) bench_error($sformatf("%s: entry %0d was not allocated again", what, e + 5));
    reuse_at(e + 5, o + reuse_offset);
    bench.wait_until(o + 24);
    judge(probes, e + 3, what);
  endtask

  // With the queue head at entry 43, entries 43 to 63 and 0 to 31 are allocated and the odd ones of
  // 43 to 63, 3 to 7 and 13 to 31 get addresses. A flush from 13 leaves 13 to 31 owed, a later
  // flush from 43 adds 3, 5 and 7 below them and 43 to 63 above, and a new store at 43 takes the
  // port in cycle o + reuse_offset of the first flush. Loads watch entry 31, the last of the walk
  // before 43.
  task automatic walk_passes_pick(int reuse_offset);
    string      what = $sformatf("removal_reuse: walk to 31 with 3 to 7 and 43 to 63 owed later, reuse of 43 in o + %0d",
                                 reuse_offset);
    granule_t   watched = bench.fresh_granule();
    instruction by_entry [SQ_DEPTH];
    instruction probes [$];
    instruction again;
    longint     c0;
    longint     start;
    longint     sent = 0;
    longint     t1;
    longint     t2;
    longint     o;
    bench.case_start(c0);
    start_case();
    move_queue(43);
    start = bench.driver.now;
    t1 = start + 28;
    o = t1 + 1;
    t2 = t1 + 2;
    probe(watched, o - 2, o + 22, probes);
    for (int i = 0; i < 53; i++) begin
      int entry = (43 + i) % SQ_DEPTH;
      longint sta_at = -1;
      if (entry % 2 == 1 && (entry >= 43 || (entry >= 3 && entry <= 7) || (entry >= 13 && entry <= 31))) begin
        sta_at = start + 1 + sent;
        sent++;
      end
      by_entry[entry] = place(entry == 31 ? watched : bench.granule_apart(watched), sta_at);
    end
    if (tag_entry(by_entry[43].tag) != 43 || tag_entry(by_entry[31].tag) != 31) begin
      bench_error($sformatf("%s: the queue does not start at entry 43", what));
    end
    flush_at(by_entry[13], t1);
    bench.wait_until(t1 + 1);
    flush_at(by_entry[43], t2);
    bench.wait_until(t2 + 1);
    again = place(bench.granule_apart(watched), o + reuse_offset - 1);
    if (tag_entry(again.tag) != 43) bench_error($sformatf("%s: entry 43 was not allocated again", what));
    reuse_at(43, o + reuse_offset);
    bench.wait_until(o + 34);
    judge(probes, 31, what);
  endtask

  task automatic run();
    longint c0;
    cases_done = 0;
    take_bench();
    for (int offset = 2; offset <= 4; offset++) displaced_pick(0, offset);
    displaced_pick(84, 3);
    for (int offset = 12; offset <= 16; offset++) walk_passes_pick(offset);
    bench.case_start(c0);
    bench.logging = 0;
    bench.driver.auto_flush = 1;
    bench.wait_idle(100, "removal_reuse");
    $display("removal_reuse: %0d cases", cases_done);
    hand_back();
  endtask

  initial begin
    if ($test$plusargs("removal_reuse")) run();
  end

endmodule
