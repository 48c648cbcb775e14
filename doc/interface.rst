Harpenden-LSQ interface specification
=====================================

Harpenden-LSQ is the load-store queue of one out-of-order core. Each cycle it takes up to three load
addresses, two store addresses and two store-data words from the core's address-generation pipes. It answers
every load with a filter check result, and the loads that need it with a search result that forwards store
data, tells the core to use the cache, or asks for a replay. It checks each store address against the
younger loads that have already executed and names the oldest one that must be squashed. It drains up to two
committed stores a cycle to the L1 data cache and tells the core when their entries are free again.

What follows covers the ports of the top module ``lsq`` and its registers, completely enough to write a
testbench and a reference model from. Where it differs from the design specification, it holds.

Conventions
-----------

Cycles
   The core clock ``clk`` has a period of 1111 ps. Cycle *t* is the ``clk`` cycle that ends with rising
   edge E(*t*). A value on the ports in cycle *t* is sampled at E(*t*). Every output is driven straight
   from a flop, except the ``s_axi_*`` outputs (flops on ``axi_clk``) and ``tap_tdo``. An output "in
   cycle *t*" was loaded at E(*t*-1).

Stages
   Stage numbers count cycles after arrival. A request on the ports in cycle 0 is in cycle 1 of its pipe
   during the next cycle, and so on. E(1) is the edge that ends its cycle 1.

Tags
   An SQ or LQ index is 8 bits, {wrap, entry[6:0]}. The store queue has ``SQ_DEPTH`` = 64 entries
   (``lsq_pkg``), so store entries run from 0 to 63 and bit 6 of a store tag's entry field is always 0.
   Load entries run from 0 to 95. After the last entry the next tag is entry 0 with the wrap bit
   inverted, so store tags wrap after entry 63 and load tags after entry 95.

Age
   Tag *a* is older than tag *b* (``lsq_pkg::tag_older``) when their wrap bits are equal and *a* has the
   lower entry number, or when their wrap bits differ and *a* has the higher entry number. The rule holds
   for tags less than one queue length apart.

Boundaries
   A stored entry compared with a boundary (a load's SQ boundary, a store's LQ boundary or a flush tag) can
   be a full queue length older than the boundary, because the queue may be full. Every such compare
   therefore uses ``lsq_pkg::tag_precedes``: tag *a* precedes boundary *b* when their wrap bits are equal
   and *a* has the lower entry number, or when their wrap bits differ and *a* has an equal or higher entry
   number. An entry in the boundary's own slot with the other wrap bit precedes it, and the boundary's own
   tag does not.

Addresses
   Physical addresses are 48 bits. Every access is naturally aligned and lies in one 8-byte granule, so
   a request carries the granule address PA[47:3] (45 bits) and a byte mask. The core splits misaligned
   accesses. Byte *k* of a granule is ``data[8k +: 8]`` and mask bit *k*.

Lanes
   Buses with several lanes are packed little-endian: lane *k* of ``ld_addr`` is ``ld_addr[k*45 +: 45]``,
   and so on for every per-pipe bus. Lane *k* of ``fwd_chk_status`` is ``fwd_chk_status[2k +: 2]``.
   Drain lane *k* is ``drn_addr[k*45 +: 45]``, ``drn_mask[k*8 +: 8]`` and ``drn_data[k*64 +: 64]``.

Ports
-----

Budgets are in ns against the mean arrival of the named clock at the block's registers, ``clk`` unless
stated. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_R`` and outputs as loaded with 5 fF. Every input
has a minimum delay of 0. In the ``shift`` mode every port has 4.0 ns each way against the 10 ns ``clk``.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``ld_valid``
     - 3
     - in
     - 0.445
     - Load pipe *p* carries a load.
   * - ``ld_addr``
     - 135
     - in
     - 0.445
     - Granule address per pipe.
   * - ``ld_mask``
     - 24
     - in
     - 0.445
     - Byte mask per pipe.
   * - ``ld_lq_idx``
     - 24
     - in
     - 0.445
     - The load's LQ tag.
   * - ``ld_sq_idx``
     - 24
     - in
     - 0.445
     - SQ boundary: the tag of the first store younger than the load.
   * - ``sta_valid``
     - 2
     - in
     - 0.445
     - Store-address pipe *b* carries a store address. Pipe *b* carries only entries with entry[0] = *b*.
   * - ``sta_sq_idx``
     - 16
     - in
     - 0.445
     - The store's SQ tag.
   * - ``sta_addr``
     - 90
     - in
     - 0.445
     - Granule address per pipe.
   * - ``sta_mask``
     - 16
     - in
     - 0.445
     - Byte mask per pipe.
   * - ``sta_lq_idx``
     - 16
     - in
     - 0.445
     - LQ boundary: the tag of the first load younger than the store.
   * - ``std_valid``
     - 2
     - in
     - 0.555
     - Store-data pipe *b* carries store data, for entries with entry[0] = *b*.
   * - ``std_sq_idx``
     - 16
     - in
     - 0.555
     - The store's SQ tag.
   * - ``std_data``
     - 128
     - in
     - 0.555
     - Store data per pipe, 64 bits.

East edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``fwd_chk_valid``
     - 3
     - out
     - 0.500
     - Check result for load pipe *p*.
   * - ``fwd_chk_status``
     - 6
     - out
     - 0.500
     - Check code per pipe: 0 CLEAR, 1 SEARCH, 2 REPLAY.
   * - ``fwd_valid``
     - 1
     - out
     - 0.500
     - A search result.
   * - ``fwd_lq_idx``
     - 8
     - out
     - 0.500
     - LQ tag of the searched load.
   * - ``fwd_status``
     - 2
     - out
     - 0.500
     - Search code: 0 NONE (no older store overlaps, use the cache), 1 FORWARD, 2 REPLAY.
   * - ``fwd_data``
     - 64
     - out
     - 0.500
     - Forwarded bytes.
   * - ``fwd_squash_valid``
     - 1
     - out
     - 0.500
     - An ordering squash.
   * - ``fwd_squash_lq_idx``
     - 8
     - out
     - 0.500
     - The oldest load to squash. The core squashes it and every younger load.
   * - ``drn_valid``
     - 2
     - out
     - 0.445
     - Drain lanes holding a store: 00, 01 or 11, never 10.
   * - ``drn_addr``
     - 90
     - out
     - 0.445
     - Granule address per lane.
   * - ``drn_mask``
     - 16
     - out
     - 0.445
     - Byte mask per lane.
   * - ``drn_data``
     - 128
     - out
     - 0.445
     - Store data per lane. Bytes outside the mask carry whatever the store data held.
   * - ``drn_ready``
     - 1
     - in
     - 0.555
     - The cache takes both valid lanes in this cycle.

While ``fwd_valid`` is low, ``fwd_lq_idx``, ``fwd_status`` and ``fwd_data`` are zero, and while
``fwd_squash_valid`` is low, ``fwd_squash_lq_idx`` is zero. A lane of ``fwd_chk_status`` whose valid is low
carries no meaning. The address, mask and data of a drain lane that is not valid carry no meaning, and may change.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 14 54

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, at the south-west corner.
   * - ``rst_n``
     - 1
     - in
     - 0.610
     - Core reset, active low, synchronous to ``clk``.
   * - ``cmt_st_count``
     - 2
     - in
     - 0.610
     - Stores committed in this cycle, 0 to 2.
   * - ``cmt_ld_count``
     - 2
     - in
     - 0.610
     - Loads committed in this cycle, 0 to 3.
   * - ``cmt_release``
     - 2
     - out
     - 0.445
     - Store entries released in this cycle, 0 to 2.
   * - ``flush_valid``
     - 1
     - in
     - 0.610
     - A flush.
   * - ``flush_sq_idx``
     - 8
     - in
     - 0.610
     - First squashed store tag.
   * - ``flush_lq_idx``
     - 8
     - in
     - 0.610
     - First squashed load tag.
   * - ``s_axi_aresetn``
     - 1
     - in
     - 1.110 ``axi_clk``
     - AXI reset, active low, synchronous to ``axi_clk``.
   * - ``s_axi_phase``
     - 1
     - out
     - 0.445
     - 1 in exactly the ``clk`` cycles that end with a rising edge of ``axi_clk``.
   * - ``s_axi_aw*``
     - 1, 1, 8, 3
     - 
     - 1.110 ``axi_clk``
     - Write address channel: ``awvalid`` in, ``awready`` out, ``awaddr`` in, ``awprot`` in.
   * - ``s_axi_w*``
     - 1, 1, 32, 4
     - 
     - 1.110 ``axi_clk``
     - Write data channel: ``wvalid`` in, ``wready`` out, ``wdata`` in, ``wstrb`` in.
   * - ``s_axi_b*``
     - 1, 1, 2
     - 
     - 1.110 ``axi_clk``
     - Write response: ``bvalid`` out, ``bready`` in, ``bresp`` out.
   * - ``s_axi_ar*``
     - 1, 1, 8, 3
     - 
     - 1.110 ``axi_clk``
     - Read address channel: ``arvalid`` in, ``arready`` out, ``araddr`` in, ``arprot`` in.
   * - ``s_axi_r*``
     - 1, 1, 32, 2
     - 
     - 1.110 ``axi_clk``
     - Read data channel: ``rvalid`` out, ``rready`` in, ``rdata`` out, ``rresp`` out.

The protection inputs ``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored.

North edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 14 54

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``scan_mode``
     - 1
     - in
     - 0.445
     - 1 in the ``shift`` mode. It makes the internal resets controllable from the ports by bypassing
       the reset synchronisers.
   * - ``scan_en``
     - 1
     - in
     - 0.445
     - Shift enable. Opens every clock gate.
   * - ``scan_in``
     - 16
     - in
     - 0.445
     - Scan chain inputs.
   * - ``scan_out``
     - 16
     - out
     - 0.445
     - Scan chain outputs. Tied low in the RTL and driven by the chains once they are stitched.
   * - ``tap_tck``
     - 1
     - in
     -
     - Test clock, 20 ns, asynchronous to ``clk``.
   * - ``tap_trst_n``
     - 1
     - in
     - 8.0 ``tap_tck``
     - Test reset, asynchronous, active low.
   * - ``tap_tms``
     - 1
     - in
     - 8.0 ``tap_tck``
     - Test mode select.
   * - ``tap_tdi``
     - 1
     - in
     - 8.0 ``tap_tck``
     - Test data in.
   * - ``tap_tdo``
     - 1
     - out
     - 8.0 ``tap_tck``
     - Test data out.

Load pipe
---------

The three load pipes are identical and independent up to the search port, which they share.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Load pipe
   * - 0
     - The request is sampled and its hash is computed and registered with it.
   * - 1
     - Counter lookup and check. The LQ CAM entry (entry number ``lq_idx[6:0]``) is written at E(1) with
       valid, wrap, hash and mask, whatever the check gives. Search admission at E(1).
   * - 2
     - ``fwd_chk_valid[p]`` = 1 with ``fwd_chk_status[p]``. A load that started its search at E(1) is
       compared with the SQ CAM.
   * - 3
     - Youngest-older select among the matches. The selected entry's data-valid bit is sampled.
   * - 4
     - The selected entry's row is the read address of the forwarding copies of its bank.
   * - 5
     - Macro read. Full compare of the stored granule address with the load's, and containment.
   * - 6
     - Byte merge and status.
   * - 7
     - ``fwd_valid`` = 1 with ``fwd_lq_idx``, ``fwd_status`` and ``fwd_data``.

Check
~~~~~

The check is positive when all four counters that the load's hash indexes are non-zero, or when
``CTRL.FILTER_EN`` is 0. The check result in cycle 2 is CLEAR when the check is not positive, SEARCH when it
is positive and the load was admitted to the search, and REPLAY when it is positive and the load was refused
by a full search queue. A CLEAR load gets no search and no ``fwd_*`` result. Its answer is the check alone,
and the core uses the cache's data.

Search admission
~~~~~~~~~~~~~~~~

At most one search starts in each cycle. At every edge, if the search queue holds an entry, its head (the
oldest arrival) leaves the queue. A live head starts its search, which means that it enters the compare
stage. A dead head (section Flush) uses up the edge, and no arriving load starts in its place. Only when
the queue is empty does the oldest (by LQ tag) positive load in cycle 1 start directly. The remaining
positive loads in cycle 1 are offered to the queue, oldest first.

The queue has 8 slots and is served strictly in arrival order, with loads that arrive in one cycle taken
oldest first. A load is admitted only while at least two slots are free before it, after the head has left
at this edge and the loads ahead of it at this edge have been admitted, so that it leaves one slot free.
The others get REPLAY. Since the head leaves at every edge, the queue never holds more than seven loads,
and the oldest positive load that arrives in a cycle always starts directly or is admitted. The oldest
uncommitted load is always the oldest load of its own cycle, so it gets a search whenever it is positive.
An admitted load has at most six loads ahead of it, so a load that arrives in cycle *a* starts its compare
no later than cycle *a* + 9.

A queued load runs the stages of cycles 2 to 7 later, from the cycle after it leaves the queue.

Search
~~~~~~

In the compare cycle an SQ CAM entry matches when it is valid, its hash equals the load's, the byte masks
overlap, and its tag precedes the load's SQ boundary (section Conventions, Boundaries). One cycle later the
youngest match is selected (the match nearest below the boundary in age order), and its data-valid bit is
sampled. The sample takes the bit's value during that cycle, so store data written at the sampling edge
itself is too late for that search.

.. list-table:: Search results
   :header-rows: 1
   :widths: 45 15 40

   * - Case
     - ``fwd_status``
     - ``fwd_data``
   * - No SQ CAM match
     - NONE
     - 0
   * - Full address equal, load mask contained in the store mask, data-valid set when sampled
     - FORWARD
     - The store's bytes in the load's byte lanes, 0 in the others
   * - Full address equal, partial overlap (mask not contained)
     - REPLAY
     - 0
   * - Full address equal, data-valid clear when sampled
     - REPLAY
     - 0
   * - Full address differs (hash collision)
     - REPLAY
     - 0

A positive load that finds the search queue empty, dead entries included, gets its ``fwd_*`` result in
cycle 7, the uncontended latency.

Store pipes
-----------

Store-address pipe *b* and store-data pipe *b* carry only entries with entry[0] = *b*.

``sta`` cycle 0
   The request is sampled and its hash computed.

``sta`` cycle 1
   At E(1) the SQ CAM entry is written with valid, wrap, hash and mask, and the entry becomes counted. The
   four counters of its hash get an insert at E(1). Both address copies of bank *b* are written. If the
   entry's old hash is still owed to the signature (a reuse before its removal), the bank's removal port
   chooses it in this cycle (section Signature), and the old hash is read before it is overwritten.

``std`` cycle 0 and 1
   The data is sampled in cycle 0. Both data copies of bank *b* are written at E(1), and the entry's
   data-valid bit is set at E(1). The data may arrive before, with or after the address.

A store inserted at E(1) is seen by loads whose lookup (load cycle 1) falls in store cycle 2 or later, that
is, loads that arrive one cycle or more after the store. A load that arrives no later than an older store is
caught by that store's ordering check.

Ordering check
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Store-address pipe
   * - 2
     - Compare with the LQ CAM. An entry matches when it is valid, its hash equals the store's, the masks
       overlap, and its LQ tag does not precede the store's LQ boundary (section Conventions, Boundaries),
       which means that the load is younger than the store.
   * - 3
     - Oldest matching load per store, the first at or after the boundary in age order.
   * - 4
     - The older of the two pipes' candidates is registered.
   * - 5
     - ``fwd_squash_valid`` = 1 with ``fwd_squash_lq_idx`` = the oldest load to squash.

A load's LQ CAM entry is cleared when the load commits, counted in order from the LQ head by
``cmt_ld_count``, as well as by a flush. The LQ head is the oldest uncommitted load. ``fwd_squash``
therefore never names a committed load.

Signature
---------

The check reads a counting signature of four partitions of 64 four-bit counters. Partition *k* is indexed by
``hash[6k +: 6]`` (``lsq_pkg::signature_hash``). Its rules decide which loads get CLEAR, so a reference
model keeps the counters, within the freedom that the removal timing leaves.

* Each counter takes up to two inserts a cycle (store-address pipes, at E(1)) and up to two subtractions
  (one removal port per bank).
* Below 15 the new value is the old value plus inserts minus subtractions, and a result of 15 or more
  gives 15. An insert and a subtraction of one counter at one edge therefore net out.
* A counter at 15 is saturated. It holds 15 and ignores inserts and subtractions.
* Each SQ entry has a counted bit (set by its insert) and a pending bit (a removal is owed). Release, flush
  and reuse set pending only on a counted entry.

Removal
~~~~~~~

Each bank's removal port serves at most one removal a cycle while any is owed. It chooses a reuse first,
then the pending squashed entry with the lowest entry number, then the pending released entry with the
lowest entry number. A removal chosen in cycle *c* clears the entry's counted and pending bits at E(*c*),
and its stored hash is subtracted from the four counters at E(*c* + 1), so lookups from cycle *c* + 2 on
no longer see it. Saturated counters ignore the subtraction.

A released or squashed entry owed from E(*o*) is chosen no earlier than cycle *o* + 1. A reuse by a store
address whose cycle 1 is cycle *x* is chosen in cycle *x*. Otherwise the cycle is free within one bound:
every owed removal is subtracted by E(*o* + 2 + *n*). Here *n* counts the removals of its bank owed at
E(*o*), itself included, and the removals of its bank owed later that are chosen before it (every reuse
that arrives before it is chosen, and any entry that comes before it in the order above). A reuse of an
entry that is itself owed at E(*o*) is that entry's removal and counts once. Squashed entries therefore
leave at up to two a cycle, which is the flush walk.

A lookup in cycle *o* + 2 or earlier still sees the removed hash, and a lookup from cycle *o* + 3 + *n* on
no longer sees it. In the cycles between, a lookup may or may not see it, and either check result is
correct. No load's check is CLEAR while a store that is counted, or whose removal has not yet been
subtracted, hashes to all four of its counters.

Empty clear
~~~~~~~~~~~

Every counter is cleared to zero at E(*c* + 1) after a cycle *c* in which no entry is counted or owed, no
removal is in flight (chosen and not yet subtracted), and no store-address pipe is in cycle 1, provided
that no store-address pipe is in cycle 1 in cycle *c* + 1 either. A store-address pipe in cycle 1 blocks
the clear even when a flush cancels it. Counters that are not saturated are zero then anyway, so only
saturated counters notice the clear.

The invariant, asserted in the RTL: a counter is never zero while a counted entry, or an entry whose removal
has not yet been subtracted, hashes to it, and a counter that is not saturated equals the number of such
entries that hash to it.

Commit, drain and release
-------------------------

Commit
   ``cmt_st_count`` in cycle *t* commits that many stores, in order, from the commit pointer.

Drain
   Committed stores are read from the drain copies in order and offered on ``drn_*``. Lane 0 always
   carries the older store and lane 1 the next one. Each read of the drain copies takes the two oldest
   committed stores not yet read, or one when only one is waiting, and is offered as it was read (11 or
   01), so a 01 can be offered while more stores wait. A transfer happens in every cycle in which
   ``drn_ready`` is high and ``drn_valid`` is not 00, and both valid lanes transfer together. While not
   accepted, every ``drn_*`` output holds its value, so a waiting 01 does not become 11. With ``drn_ready``
   high, a backlog drains at one offer a cycle. A store committed in cycle *t* is offered no earlier than
   cycle *t* + 4, and in cycle *t* + 4 when no older store is waiting.

Release
   A store transferred in cycle *d* stays valid (searchable), data-valid and counted through cycle *d* + 12.
   At E(*d* + 12) its valid and data-valid bits are cleared and pending is set (it is counted).
   ``cmt_release`` in cycle *d* + 13 counts it, so ``cmt_release`` equals the number of stores transferred in
   cycle *d*. The core may allocate a released entry again, and send its address or data, from cycle
   *d* + 14, the cycle after ``cmt_release`` shows it. The design specification derives this delay.

Flush
-----

``flush_valid`` in cycle *t* squashes every store whose tag does not precede ``flush_sq_idx`` and every
load whose tag does not precede ``flush_lq_idx`` (section Conventions, Boundaries). The flush is registered
at E(*t*) and acts at E(*t* + 1). It reaches only entries that hold the address or data of a current
allocation. A released entry, or one squashed before, is not reached, whatever its stored tag.

.. list-table:: Flush against each stage
   :header-rows: 1
   :widths: 40 60

   * - What holds a squashed tag
     - Outcome
   * - SQ entry in range
     - Valid and data-valid cleared at E(*t* + 1). A counted entry becomes pending (squashed) at that edge
       and leaves the signature through the removal ports (section Signature).
   * - LQ CAM entry in range
     - Cleared at E(*t* + 1).
   * - Search-queue slot holding a squashed load
     - Marked dead. It keeps its slot until its turn, which passes without a search and without a result.
   * - Load, ``sta`` or ``std`` that arrived in cycle *t*
     - Cancelled in its cycle 1 (*t* + 1): no SQ or LQ CAM write, no macro write, no data-valid, no insert,
       no reuse removal, no admission and no ``fwd_chk`` output. An owed old hash stays pending and leaves
       by the walk.
   * - Load, ``sta`` or ``std`` that arrived in cycle *t* - 1
     - Written at E(*t*) as usual, then cleared with its entry at E(*t* + 1). Its ``fwd_chk`` in cycle *t* + 1
       may still appear.
   * - Committed stores, the drain and release
     - Untouched. The core never squashes committed entries.

From cycle *t* + 2 on, no ``fwd_chk``, ``fwd_*`` result or ``fwd_squash`` output names a squashed load,
whichever stage its load or store was in. Outputs in cycle *t* + 1 may still name one, and the core ignores
them. The LSQ accepts every request that arrives from cycle *t* + 1 on, so a squashed tag that the core
allocates again may be sent from cycle *t* + 1.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A load and an older store to one granule arrive in one cycle
     - The load's check does not see the store. If the load searches anyway, its compare sees the store
       and the search result rules apply. In the store's cycle 5, ``fwd_squash`` names the oldest overlapping load younger than
       the store, which is this load or an older one.
   * - A load arrives one cycle or more after an older store to its granule
     - The load sees the store in the filter and the SQ CAM, and the search result rules apply.
   * - A load and a younger store to one granule, in any cycles
     - No interaction. The order is free.
   * - Two stores to one granule in one cycle (one per pipe)
     - Both are inserted, and a later load selects the younger of them that precedes its boundary.
   * - Several loads in one cycle
     - Independent checks. A positive load starts directly only when the queue is empty, and the others
       are offered to the queue oldest first.
   * - ``sta`` and ``std`` of one entry
     - Any order and any cycle, the same cycle included.
   * - ``std`` write edge equal to a search's data-valid sampling edge
     - The search sees data-valid clear and returns REPLAY.
   * - Two ordering checks with matches in one cycle
     - The older of the two candidates is squashed, one ``fwd_squash`` in that cycle.
   * - Insert and subtraction of one counter at one edge
     - They net out below 15. A saturated counter ignores both.
   * - Reuse, squashed and released removals in one bank
     - One chosen a cycle, in the order reuse, squashed (lowest entry), released (lowest entry), each
       within the bound of section Signature.
   * - Insert and the empty clear
     - Never at one edge, since a store address in cycle 1 blocks the clear, even a cancelled one.
   * - A positive load finds the search queue too full
     - REPLAY in cycle 2 (section Search admission).
   * - A positive load arrives while the only queue entry is dead
     - The dead head uses the edge. The load is queued and starts one edge later than it would have
       from an empty queue.
   * - Commit and flush in one cycle
     - The order is free. The committed stores are never in the squashed range.
   * - Commit while the drain waits on ``drn_ready``
     - The new stores queue behind the offered pair, which holds its values and lanes.
   * - Two drained stores overlap on a byte
     - The cache writes lane 0 first, so lane 1, the younger store, wins.
   * - Reuse of an entry
     - Only after ``cmt_release`` shows its release (section Commit, drain and release), or after a flush
       (section Flush). If the old hash is still owed, the new address takes the bank's removal port for it
       in its cycle 1.
   * - Flush and any stage
     - As in the table of section Flush.
   * - AXI write and read of one register at one ``axi_clk`` edge
     - The read returns the value before the write.

Resets
------

No port accepts a transfer while the logic behind it is in reset.

Core reset
~~~~~~~~~~

``rst_n`` is registered once at the top (the rst register), and the core logic uses that register as a
synchronous reset. If ``rst_n`` is low in some cycle and first high again in cycle *t*, the core logic is
still reset at E(*t*) and every core port accepts a transfer from cycle *t* + 1 on. A transfer in cycle *t*
or earlier, while ``rst_n`` is low or in cycle *t*, is ignored.

The output registers are also reset by ``rst_n`` straight from the port. If ``rst_n`` is first sampled low at
E(*t*), every ``fwd_*`` output, ``drn_valid`` and ``cmt_release`` are low from cycle *t* + 1 until traffic
resumes. ``drn_addr``, ``drn_mask`` and ``drn_data`` are not reset.

A core reset clears every SQ entry (valid, data-valid, counted and pending), the signature counters, the LQ
CAM, the search queue, every pipeline stage, the drain buffers and the event counters. The commit, drain and
release pointers and the LQ head return to tag 0. A core reset does not touch the AXI registers (``CTRL``
keeps its value), ``axi_clk`` (it keeps running at the same phase), the TAP or the MBIST engine.

AXI reset
~~~~~~~~~

``s_axi_aresetn`` is synchronous to ``axi_clk``. Sampled low at an ``axi_clk`` edge, it sets the AXI valid
and ready outputs low from that edge and returns ``CTRL`` to its reset value. If it is sampled high for the
first time at edge A, a request driven after A is accepted at the next ``axi_clk`` edge or later, so the
first accepting AXI cycle is the one after A. The AXI reset does not touch the core logic or ``axi_clk``.

Both resets
~~~~~~~~~~~

While ``rst_n`` and ``s_axi_aresetn`` are both asserted, with ``s_axi_aresetn`` seen in the ``clk`` domain
through a two-flop synchroniser, the clock divider is initialised: ``s_axi_phase`` is 0, and ``axi_clk``
follows ``clk`` so that the AXI registers are reset and their valid and ready outputs are low from the third
``clk`` edge after both are asserted at the latest. When either is released, the divided ``axi_clk``
restarts. The AXI registers are held in reset at the first two rising edges of ``axi_clk`` after the
restart, so that they are reset whichever reset is released first, and they leave reset at the third. As
after an AXI reset alone, the ready outputs are registered at the edge that ends the reset, so the first
edge that can accept a request is the fourth rising edge after the restart. If ``s_axi_aresetn`` is first
sampled high later, at edge A, the first accepting edge is the one after A. The outside finds the restart on
``s_axi_phase``.

Test reset
~~~~~~~~~~

``tap_trst_n`` is asynchronous and active low. It clears the TAP's flops directly, with no release
synchroniser, and the TAP sits in Test-Logic-Reset. The release is not timed against ``tap_tck``. TMS is
held high during the release and at the first rising edge of ``tap_tck`` after it, so Test-Logic-Reset holds
whether or not that edge sees the TAP out of reset. The TAP follows TMS from the second rising edge after
the release. ``tap_trst_n`` also resets the MBIST engine through a reset synchroniser (asserted at once,
released after two ``clk`` edges). It does not touch the core or the AXI logic.

.. list-table:: First accepting cycle after each reset
   :header-rows: 1
   :widths: 30 70

   * - Reset released
     - First transfer taken
   * - ``rst_n`` first high in cycle *t*
     - Every core port from cycle *t* + 1.
   * - ``s_axi_aresetn`` first sampled high at ``axi_clk`` edge A, ``axi_clk`` running
     - The AXI cycle after A.
   * - Either reset after both were asserted
     - ``axi_clk`` restarts. An AXI request is taken at the fourth ``axi_clk`` rising edge after the
       restart, or at the edge after A if that is later. Core ports as for ``rst_n``.
   * - ``tap_trst_n``
     - TMS from the second ``tap_tck`` rising edge after the release, TMS high at the first.

AXI4-Lite registers
-------------------

The register port runs on ``axi_clk`` (2222 ps, 450 MHz) with 8-bit addresses and 32-bit data, and takes one
outstanding write and one outstanding read.

.. list-table::
   :header-rows: 1
   :widths: 9 16 9 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - [0] ``FILTER_EN``, reset 1. [1] ``CLEAR_EVENTS``: writing 1 clears every event counter, reads 0.
   * - 0x04
     - ``STATUS``
     - RO
     - [0] ``QUEUE_EMPTY``: no counted and no pending entry. [1] ``SATURATED``: a counter is at 15.
       A read taken at the ``axi_clk`` edge that ends cycle A returns the queue state of cycle A - 1.
   * - 0x10
     - ``EVT_LOADS``
     - RO
     - ``fwd_chk`` outputs with valid, each lane counted.
   * - 0x14
     - ``EVT_CLEAR``
     - RO
     - ``fwd_chk`` outputs with status CLEAR.
   * - 0x18
     - ``EVT_SEARCH``
     - RO
     - ``fwd_*`` results (``fwd_valid``).
   * - 0x1C
     - ``EVT_FORWARD``
     - RO
     - ``fwd_*`` results with FORWARD.
   * - 0x20
     - ``EVT_REPLAY``
     - RO
     - ``fwd_chk`` REPLAY plus ``fwd_*`` REPLAY.
   * - 0x24
     - ``EVT_SQUASH``
     - RO
     - ``fwd_squash`` outputs.
   * - 0x28
     - ``EVT_DRAIN``
     - RO
     - Stores transferred on ``drn_*``, counted one cycle after the transfer.
   * - 0x2C
     - ``EVT_FLUSH``
     - RO
     - Cycles with ``flush_valid`` sampled, counted one cycle after the flush cycle.

.. list-table:: Responses
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Read
     - Write
   * - Mapped offset
     - Register value, OKAY
     - OKAY. Writes to RO registers are ignored.
   * - Any other offset, unaligned offsets included
     - 0, SLVERR
     - Ignored, SLVERR

Bits not listed read 0, and writes to them are ignored. ``CTRL`` bits are written only when ``wstrb[0]``
is 1. Below, A is the ``clk`` cycle that ends with the ``axi_clk`` edge at which a write or a read is taken.

* Event counters are 32 bits wide and wrap. They count in ``clk`` and are reset by ``rst_n``, not by
  ``s_axi_aresetn``. An event is counted in the port cycle of the event, except for ``EVT_DRAIN`` and
  ``EVT_FLUSH`` as stated above. A read taken at the edge that ends cycle A returns the events counted in
  cycle A - 1 and earlier. A counter is exact when read after four idle cycles.
* A ``CLEAR_EVENTS`` write clears every event counted in cycle A or earlier and keeps those counted from
  cycle A + 1 on. An event counted in the cycle of the clear is therefore lost.
* A ``FILTER_EN`` write acts on every load whose cycle 1 is cycle A + 2 or later. Loads whose cycle 1 is
  A or earlier see the old value, and a load whose cycle 1 is A + 1 may see either. An AXI reset sampled
  at the edge that ends cycle A acts on ``FILTER_EN`` as a write of 1 taken at that edge.

Handshake
   The write address and write data channels are independent. Each transfers at an ``axi_clk`` edge where
   its VALID and READY are high, and the write is taken at the edge at which both have transferred.
   ``AWREADY`` and ``WREADY`` are high when no write response is pending and the port is not in reset,
   except that a channel that has transferred alone holds its READY low until the write is taken. An AXI
   reset drops a transfer that waits for the other channel.
   ``BVALID`` rises at the edge that takes the write and stays high until ``BREADY``. ``ARREADY`` is high when no read response is
   pending. ``RVALID`` rises at the accepting edge with ``RDATA`` and stays high until ``RREADY``.

Phase
   The outside drives AXI inputs after an ``axi_clk`` edge and samples the outputs at ``axi_clk`` edges.
   ``s_axi_phase`` is driven from a ``clk`` flop.

Test-access port and memory test
--------------------------------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures 4'b0001. TDO changes on the
falling edge of ``tap_tck`` and is 0 outside the Shift-IR and Shift-DR states. The block has no
boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - DR bits
     - Data register
   * - 4'b0010
     - ``IDCODE``
     - 32
     - 32'h14C5_1001. Selected in Test-Logic-Reset.
   * - 4'b1000
     - ``MBIST_START``
     - 1
     - Update-DR with a 1 requests a run.
   * - 4'b1001
     - ``MBIST_STATUS``
     - 12
     - Captured status, below.
   * - 4'b1111 and every unlisted code
     - ``BYPASS``
     - 1
     - Bypass.

.. list-table:: ``MBIST_STATUS``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - [0]
     - ``BUSY``
     - A run is in progress.
   * - [1]
     - ``DONE``
     - A run has finished.
   * - [2]
     - ``PASS``
     - Done, and no macro failed.
   * - [3]
     - ``REFUSED``
     - A start was refused, or a run was aborted.
   * - [11:4]
     - ``FAIL``
     - One bit per macro *m*, set when macro *m* failed.

Macro *m* is numbered 4 * kind + 2 * copy + bank, with kind 0 for address and 1 for data, copy 0 for
forwarding and 1 for drain, bank 0 for even and 1 for odd entries.

A start request crosses to ``clk`` through a synchroniser. If the core is in reset (the rst register is
asserted), the engine runs March C- on all eight macros in parallel at ``clk`` speed, through the macro
wrappers' test ports, and then sets ``DONE``, ``PASS`` and ``FAIL``. The sequence is {w0} up(r0,w1)
up(r1,w0) down(r0,w1) down(r1,w0) {r0}, with solid backgrounds, over all 64 rows. The status bits follow
these rules.

* A start while a run is in progress is ignored.
* An accepted start clears ``DONE``, ``PASS``, ``FAIL`` and ``REFUSED``. While the run is busy the status
  reads 12'h001, ``BUSY`` alone.
* A start while the core is not in reset is refused. Nothing runs, ``REFUSED`` is set, and ``DONE``,
  ``PASS`` and ``FAIL`` keep the values of the last run.
* If ``rst_n`` is released during a run, the run is aborted. ``REFUSED`` is set, ``DONE`` stays 0 and
  ``FAIL`` keeps the bits found so far. The core ports accept transfers as after any core reset.

The status crosses back to ``tap_tck`` as held data, qualified by synchronised ``DONE`` and ``BUSY``. The
engine and its synchronisers are reset from ``tap_trst_n``, never by ``rst_n``.

Rules for the core and the cache
--------------------------------

The core and the cache keep these rules. The testbench drives only traffic that keeps them.

Core
~~~~

* Stores and loads are allocated in order. At most ``SQ_DEPTH`` stores are allocated and not released, and
  at most 96 loads are uncommitted.
* After a core reset the core restarts its SQ and LQ tags at entry 0 with wrap 0, where the LSQ's
  pointers and LQ head restart.
* Each allocated store gets one ``sta`` and one ``std``, in any order and any cycle, but not in the cycle
  in which ``cmt_release`` frees its entry for this allocation.
* A load is sent again only after its previous answer (a CLEAR or REPLAY check, or a ``fwd_*`` result),
  from the cycle in which that answer is on the ports.
* A load's SQ boundary and a store's LQ boundary are exact program-order boundaries.
* A load commits only after its answer, no earlier than cycle *s* + 6, where *s* is the cycle in which the
  last address of an older store arrived, and only if no squash named it or an older load.
* Stores commit in order, and only after both their ``sta`` and ``std`` arrived in earlier cycles than the
  commit.
* A store commits only after every older load has committed in an earlier cycle, so that no flush from an
  older load can reach a committed store and no store reaches the cache ahead of an older load that may
  still replay.
* The core never squashes committed entries. After the flush cycle *t* it sends no request for a squashed
  tag until it allocates that tag again. Requests for squashed tags that arrived in cycles *t* - 1 and *t*
  are handled by the LSQ.

Cache
~~~~~

* The cache writes drain lane 0 before lane 1.
* A store transferred in cycle *d* is seen by every load whose address reaches the LSQ in cycle *d* + 2 or
  later. Loads that arrived earlier may have read old cache data, which is why the store stays counted and
  searchable until all of them have compared.
