Protocol models
===============

The ordering, forwarding and release rules of Harpenden-LSQ are checked in two Murphi models
before the RTL of the signature, the CAMs, the search and the drain is written. The message
model follows the core, the LSQ and the cache as agents that exchange messages. The pipeline
model steps the LSQ cycle by cycle, with the signature counters, both CAMs, the search queue and
stages, the ordering pipe, the removal ports, the drain and the release delay. Both are checked
with rumur (Debian package ``rumur`` 2025.02.02-1), and ``make model`` builds, compiles and runs
them.

Running the models
------------------

``make model`` generates each verifier with ``rumur --threads 4 --deadlock-detection stuck``,
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it under ``timeout 300``. The target fails
when rumur, the compiler or ``timeout`` is missing, when a verifier reports an error (an
assertion, an invariant, a cover that is never reached, a deadlock or a liveness property), or
when a run passes five minutes. Logs are kept in ``build/model``. The models run outside CI.

Measured on the project machine with four threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Memory
   * - Message model
     - 5,682,136
     - 25,805,648
     - 154 to 178 s
     - 340 MB
   * - Pipeline model
     - 823,335
     - 8,757,802
     - 153 to 163 s
     - 96 MB

The whole target, with the two C compilations, takes seven to eight minutes. Times vary with the
load from other jobs on the machine. About two thirds of the message model's time goes to the
liveness proof.

Message model
-------------

The core allocates stores and loads in program order, sends store addresses, store data and
loads in any order, commits in program order and may flush from any live load. The LSQ takes
each request when it is sent, because the ports have no queue. The search of a queued load,
the offer of a committed store to the cache, the cache write and the release are separate
events in any interleaving. A message that a state does not expect is an error (a second address
for one store, data for an entry still in use, a check for a load that is not waiting for one, a
release of anything but the oldest committed store, a drain out of order).

The model has two store entries and two load entries, each tag with its wrap bit, one granule
of two byte lanes, a two-slot search queue and two drain lanes. At most three operations are
live at once (stores not yet released plus loads not yet committed). Stores write lane 0 or both
lanes and loads read lane 1 or both lanes, which between them give disjoint, contained, partial
and exact overlaps.

Checks:

* Data: a clear check or a no-forward result is an error while an older overlapping store is
  known to the LSQ and not yet written by the cache. Each store writes its own tag as data, so
  a forward is checked against the youngest older store that writes each lane.
* Order: a load whose older overlapping store address arrives after it must be squashed before
  it commits.
* Ownership: the cache takes every committed store once and in order, the store it takes is
  the committed one, and the core gets each release once, for the oldest committed store,
  after the cache has written it. The cache never holds a store that is younger than an
  uncommitted load.
* Deadlock: from every state a load can be answered and every store and load can retire.

The filter is reduced to its invariant, which the pipeline model checks on the counters: a
load is positive whenever a searchable entry has its hash. Tag wrap is normalised (the oldest
live tag of each queue is kept in wrap 0), which is exact because every age comparison is a
distance.

Spontaneous flushes satisfy any "eventually" property by squashing everything, so progress is
judged only after the core has stopped flushing for good. The core may stop in any state, so
every state has a twin in which progress is checked without that escape.

Pipeline model
--------------

One rule is one clock cycle. The core's inputs for the cycle are the rule's parameters, the
LSQ's next state is computed from the registers of the current cycle, and the core reads the
outputs that the registers drive. The stage timing follows the interface specification (load
pipe, search admission, store pipes, ordering check, signature, removal, empty clear, commit,
drain and release, flush). Each store pipe carries the entries of its own bank. Each bank's
removal port chooses one owed removal a cycle in the order reuse, squashed, released, clears the
entry's counted and pending bits at that edge and subtracts its hash at the next. A flush acts
one cycle after it arrives.

.. list-table:: Scaled sizes
   :header-rows: 1

   * - Item
     - Design
     - Model
   * - Store queue
     - 64 entries, two banks
     - 3 entries (bank 0 holds 0 and 2, bank 1 holds 1)
   * - Load-ordering CAM
     - 96 entries
     - 3 entries
   * - Load pipes
     - 3
     - 3
   * - Signature
     - 4 partitions of 64 counters, saturating at 15
     - 2 partitions of 2 counters, saturating at 2
   * - Search queue
     - 8 slots
     - 3 slots
   * - Release delay
     - 12 cycles (slots + 4)
     - 7 cycles (slots + 4), 2 in store traffic

The counters saturate at 2, below the three entries, so that a saturated counter can stand for
more stores than it counts, as 15 does for 64 entries. A counter that saturates at 3 with three
entries never loses a count, and the hold rule then goes untested (see the fault list below).

The model has three granules. Granules 0 and 1 share the counter of partition 0 and differ in
partition 1. Granule 2 has exactly the hash of granule 0, so only the full compare tells them
apart. Three traffic mixes share one run, each from its own reset state:

* Store traffic: stores only, at full depth, to granules 0 and 1. It checks the counters, the
  removal ports and their delayed subtraction, the flush walk, reuse of an entry that still
  owes a removal, saturation and the empty clear. No load sees the release delay here, so it is
  shortened to 2 cycles.
* Load traffic: one store at a time, to granule 0 or 2, and two loads to granule 0 on any
  pipes. It checks the filter window between a store address and a load, the ordering squash
  window, the release delay against the cache contract, the ownership of macro rows between
  the compare and the read, hash collisions, and flushes of every stage of both pipes.
* Search traffic: loads only, three at a time, with the filter disabled so that every load
  searches. It fills two queue slots, leaves dead slots in the queue by flushes, and checks
  admission and the flush of every search stage.

Checks:

* The signature: a counter is zero only when no counted entry, and no removal waiting for its
  subtraction, hashes to it, and below saturation it equals the number of such entries. A
  pending removal belongs to a counted entry, an entry is searchable exactly while it is
  counted and not pending, a removal port never idles while its bank owes a removal, and the
  empty clear zeroes every counter.
* No load gets a clear check or a no-forward result while an older store to its granule, whose
  address arrived at least one cycle before the load, is in flight and not yet seen by the
  cache. The cache is taken to show a store to loads that arrive two cycles or more after its
  transfer.
* Between the compare that selects an entry and the macro read two cycles later, neither the
  address copy nor (when data-valid was sampled) the data copy is rewritten.
* Every load that arrived no later than an older store to its granule is squashed before it
  commits.
* From the cycle after a flush acts, no check, result or squash output names a squashed load.
  Searchable entries, data-valid bits and ordering CAM entries all belong to live operations.
* Progress, in safety form: a load waiting for its check is in load cycle 1 or at the check
  output, a load waiting for its result is in the queue or a search stage, the oldest load is
  never refused by the queue, and the queue always keeps one slot free.
* Covers make sure that each traffic reaches the cases above: a saturated counter, a pending
  squash next to a pending release, an address and data for a squashed tag in cycle 1 as the
  flush acts, reuse of an entry that owes a removal, a clear check, a dead slot, each result
  status, an ordering squash, and a search holding an entry that has just been released.

Idle fields are undefined (an entry's tag once it holds neither address nor data, its stored
hash once it is no longer counted, stage payloads when the stage is empty), and the wrap bits
are normalised as in the message model.

What we found
-------------

Each item has a directed test among the model counterexamples kept with the test cases.

1. Tags one queue length apart cannot be ordered by their wrap bit. With every store entry
   allocated and none released, a younger load's SQ boundary is the oldest store's tag with the
   wrap bit inverted, and ``tag_older`` says that the oldest store is not older than the load.
   The load then got no-forward while that store was in flight. The same compare lets a flush
   at that boundary reach a committed store, and on the load side it makes a store whose LQ
   boundary is one queue length past the oldest load squash that older load, which can repeat
   when the program executes again. The interface specification now compares against
   boundaries with ``tag_precedes``. The models measure age as the distance from the LSQ's own
   oldest pointer (the release pointer for stores, the load head for loads), which gives the
   same answers for every live tag.
2. An ordering CAM entry must be cleared when its load commits. Left valid, it matched a later
   store's ordering check and the squash named a load that had already committed. The
   interface specification now clears it.
3. A store must commit only after every older load has committed. Otherwise a younger store can
   reach the cache before an older load executes again, and a flush from that load reaches a
   committed store. The core rules do not say this yet.
4. The head-load exception of the search admission never acted. Ordinary loads leave one slot
   free and the queue head leaves at every edge, so the oldest load, which is always the first
   arrival of its cycle, finds two free slots. The queue never holds more than seven of its
   eight slots, and a queued load starts its compare by cycle a+9. The interface specification
   now states the admission without the exception and with that bound. At the model's sizes
   three loads fill at most two of the three slots, so the model's checks that the oldest load
   is never refused and that one slot stays free hold without being stressed.
5. With that bound, a load arriving at d+1 compares by d+10 and samples data-valid by d+11. A
   release delay of 11 would therefore still forward to every load that needs the store, and
   10 would still be safe (such a load would replay). The chosen 12 keeps one cycle of margin.
   In load traffic, which reaches a queue wait of one cycle, release delays of 4 and 5 pass and
   3 fails, as this rule predicts.
6. The plan's statement that a counter never reads below the number of stores hashing to it
   cannot hold once more stores hash to a counter than its saturation value. The invariant of
   the interface specification (never zero while a counted or unsubtracted entry hashes to it,
   exact below saturation) is the right one.
7. With two queue slots, as first proposed for the model, the queue never holds more than one
   load, so dead slots cannot occur. The model uses three slots, with the release delay scaled
   to 7.
8. A flush range test applied to every SQ entry reaches stale tags. A released entry keeps the
   tag of its last store, and after the queue has moved more than one length past it,
   ``tag_precedes`` places that tag inside a later flush range. If its release removal is still
   owed (a long flush walk in its bank can delay it) and the removal port chooses it at the
   flush edge, "a counted entry becomes pending" marks it again and its hash is subtracted
   twice. The models apply a flush only to entries that hold an address or data of a current
   allocation and make only searchable entries pending squashes. We found this in building the
   model and have not produced a trace of it against the specification's wording.

What we had to decide
---------------------

These choices are not stated in the interface specification and the models depend on them:

* An entry's tag register is written by its store address and by its store data, whichever
  comes first.
* A store may commit in the cycle after its address and data arrive, so its commit and its
  cycle-1 writes meet at one edge, and the LSQ must accept that.
* A removal port chooses an owed removal in the first cycle it may, one a cycle while any is
  owed, which is the fastest timing that the specification's bound allows.
* The core commits each operation in the first cycle it may, in program order, and at most one
  a cycle. A load commits only when no store address is in the ordering pipe, which is stricter
  than six cycles after every older address.
* The core answers a squash with a flush from the named load in the cycle it sees the squash,
  and it ignores outputs that name a squashed load in the cycle after the flush.
* The cache accepts every drain transfer (``drn_ready`` is high in the pipeline model), and a
  transferred store is seen by loads that arrive two cycles later or more.
* In the message model a release waits until the cache has written the store and every search
  queued before that write has run, which is what the release delay guarantees by timing.

What the models leave out
-------------------------

Both models were cut down to run within five minutes on four threads. They leave out:

* In the message model: more than three live operations, more than one granule (hash
  collisions are in the pipeline model), counter arithmetic and false positives of the filter,
  flushes from a store position, and the lag of outputs (the core reads each output as it is
  given).
* In the pipeline model: loads together with more than one store, so the youngest-older select
  among several stores is checked only in the message model; loads to a granule that shares
  only part of its hash with a store; a full search queue and the refusals it gives, which need
  at least five loads in flight with three slots; a queue wait of more than one cycle in load
  traffic, so the release delay is checked against that wait and its full bound rests on the
  argument of item 4; more than one commit per cycle; stalls of the drain; a removal port that
  waits before choosing; flushes from a store position in load traffic; store data values
  (macro ownership is checked instead).
* In both: resets, the AXI registers, the filter-enable register outside search traffic, the
  test access port and memory BIST.

Deliberate faults
-----------------

Each check was seen to fail once on a scratch copy of a model with one rule broken. Copies and
logs stay in the build area and are not kept.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault
     - Failure reported
   * - Pipeline
     - A flush marks pending without the counted guard (design review, finding 1)
     - a pending removal belongs to a counted entry
   * - Pipeline
     - Release in the cycle after the drain transfer
     - no-forward result while an older store to the granule is in flight
   * - Pipeline
     - Release delay of 3
     - no-forward result while an older store to the granule is in flight
   * - Pipeline
     - No cancel of cycle-1 requests at the flush edge (design review, finding 3)
     - a searchable entry belongs to a live store
   * - Pipeline
     - Search stages keep squashed loads
     - output names a squashed load
   * - Pipeline
     - A saturated counter takes subtractions (design review, finding 2)
     - counter invariant
   * - Pipeline
     - No empty clear
     - counters not cleared with the store queue empty
   * - Pipeline
     - No ordering squash
     - load commits without the squash that an older store owes it
   * - Pipeline
     - Reuse does not subtract the old hash
     - counter invariant
   * - Pipeline
     - The removal ports never take released entries
     - a removal port idles while its bank owes a removal
   * - Pipeline
     - The queue head leaves without its search
     - a load waiting for its result is queued or in the search pipe
   * - Pipeline
     - The check of the oldest load is dropped
     - a load waiting for its check is in load cycle 1 or at the check output
   * - Message
     - Age compared by the wrap bit
     - no-forward result while an older overlapping store is in flight
   * - Message
     - Release right after the drain transfer
     - release before the cache has the store
   * - Message
     - Release before the searches queued ahead of the cache write
     - no-forward result while an older overlapping store is in flight
   * - Message
     - No ordering squash
     - load commits stale data that no squash removed
   * - Message
     - The cache writes lane 1 before lane 0
     - store drained out of order or twice
   * - Message
     - The drain pointer is not advanced
     - drain pointer out of step
   * - Message
     - Release skips to the younger of two drained stores
     - release of an entry that is not the oldest committed store
   * - Message
     - Release waits until no younger load is live
     - liveness: a load can always be answered
   * - Message
     - Ordering CAM entry kept after commit
     - squash names a load that is not live
   * - Message
     - Stores commit ahead of older loads
     - flush of a committed store
   * - Message
     - Forward without the containment check
     - forwarded bytes are not those of the youngest older store

Three faults were not detected, and each points at a finding above. Dropping the head-load
exception changed nothing (item 4), and the model now admits loads without it, as the
specification does. Release delays of 4 and 5 pass in load traffic (item 5). A
saturated counter that takes subtractions passed while the counters saturated at 3 with three
entries, which is why the model saturates at 2.
