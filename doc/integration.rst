Harpenden-LSQ integration notes
===============================

Harpenden-LSQ is one hard block, ``lsq``, placed between the core's address-generation pipes to its west and
the L1 data cache to its east. Each of the 32 cores of the server processor carries one. Its ports, results,
registers and the rules that its neighbours keep are given in the interface specification, and its
floorplan, clocks and budgets in the design specification. We refer to their sections here rather than
repeat them.

Neighbours
----------

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 42

   * - Neighbour
     - Edge
     - Ports
     - What the block needs from it
   * - Core address-generation pipes
     - West
     - ``ld_*``, ``sta_*``, ``std_*``
     - Exact tags and program-order boundaries, and traffic that keeps the rules for the core.
   * - Core load-result path, beside the cache
     - East
     - ``fwd_chk_*``, ``fwd_*``, ``fwd_squash_*``
     - Registers on every result, since each output leaves the block straight from a flop.
   * - L1 data cache
     - East
     - ``drn_*``, ``drn_ready``
     - Lane order and the visibility promise of the cache rules.
   * - Core commit and flush logic
     - South
     - ``cmt_*``, ``flush_*``
     - Commit and flush rules, and store-entry accounting from ``cmt_release``.
   * - Core reset controller
     - South
     - ``rst_n``, ``s_axi_aresetn``
     - Synchronous resets, and both asserted together at power-up.
   * - Core clock spine
     - South-west corner
     - ``clk``
     - A tap balanced with the cache next door.
   * - AXI4-Lite interconnect
     - South
     - ``s_axi_*``
     - Transfers aligned to ``s_axi_phase``.
   * - Test controller
     - North
     - ``scan_*``, ``tap_*``
     - Scan shift, a TAP reset at power-up, and the memory-test sequence.
   * - Power bumps
     - Over the block
     - VDD, VSS
     - A 50 um checkerboard placed as the design specification (section Floorplan) states.

Clocks
------

``clk`` enters at the south-west corner, where the core's spine taps it. The block's port budgets count from
the mean arrival of ``clk`` at its own registers, and its insertion delay is capped (design specification,
section Clocks, resets and modes) so that the chip can balance the tap against the cache's insertion. The
block makes ``axi_clk`` itself and never exports it. The AXI side sees it only through ``s_axi_phase``.
``tap_tck`` is asynchronous to ``clk``. In the ``shift`` mode ``clk`` runs at 100 MHz.

Resets and their order
----------------------

We recommend this order at power-up, with ``clk`` running throughout.

#. Assert ``rst_n`` and ``s_axi_aresetn`` together, and hold them until both are seen at one ``clk`` edge
   inside the block. ``rst_n`` passes one register and ``s_axi_aresetn`` a two-flop synchroniser, so a few
   cycles of overlap are enough. This initialises the clock divider, whose state is unknown before.
#. Assert ``tap_trst_n``. It resets the TAP and the memory-test engine. Five TMS cycles reset the TAP but
   not the engine, so the chip must drive ``tap_trst_n`` low at power-up.
#. If the memory test is wanted, run it now through the TAP, while ``rst_n`` is still low.
#. Release ``rst_n`` and ``s_axi_aresetn`` in either order. The first accepting cycles are given in the
   interface specification (section Resets).
#. Release ``tap_trst_n`` with TMS high, or hold it low while the TAP is not in use.

In operation either functional reset may be asserted alone, with the effects given in the interface
specification (section Resets). The reset controller changes ``s_axi_aresetn`` only after an ``axi_clk``
edge, that is, at the end of a cycle in which ``s_axi_phase`` is 1, except while both resets are asserted
and ``axi_clk`` is held.

Core
----

The core keeps the rules of the interface specification (section Rules for the core and the cache). In
practice they ask the following of its control logic.

* Store allocation covers the block's store-queue depth (interface specification, section Conventions),
  counts free entries from ``cmt_release``, and sends a reused entry's address or data only from the cycle
  after the release shows it.
* The load commit logic knows, for each load, when the address of its youngest older store arrived, and
  holds the commit until the squash window after it has passed.
* The flush logic keeps the flush contract of the interface specification (section Flush), including the
  results that may still name squashed loads just after a flush.
* A REPLAY answer, from the check or from the search, means the load is sent again.
* After a core reset the core's tag counters restart where the block's pointers do.

Cache
-----

The cache writes drain lane 0 before lane 1 and makes a transferred store visible to loads within the time
that the interface specification (section Rules for the core and the cache) allows. The release delay of the
block rests on that promise, so a cache that needs longer must be raised with us before integration.
``drn_ready`` may stay low for any number of cycles.

AXI phase
---------

The register port runs at half the core clock on ``axi_clk``, which stays inside the block. An interconnect
on ``clk`` uses ``s_axi_phase`` as its clock enable. It changes the AXI inputs only at the end of a cycle in
which ``s_axi_phase`` is 1, and samples the AXI outputs at the end of such a cycle. Paths between the
interconnect and the block then have two ``clk`` periods, which the AXI budgets assume, and the
interconnect's constraints carry that multicycle with the phase as its reason. After both resets the divider
restarts, so the interconnect follows ``s_axi_phase`` rather than counting cycles.

Test access
-----------

Scan
   Sixteen chains run from ``scan_in`` to ``scan_out`` on the north edge, through every flop except the
   TAP's. The ``shift`` mode sets ``scan_mode`` and ``scan_en`` to 1, which opens every clock gate and makes
   the internal resets controllable. Chain lengths come from the flow's scan report.

TAP
   The TAP has the IEEE 1149.1 state machine and instruction register but no boundary-scan register, so
   the chip's test controller reaches it as an embedded TAP. Its instructions are listed in the interface
   specification (section Test-access port and memory test).

Memory test
   With ``rst_n`` held low, load ``MBIST_START`` and pass a 1 through Update-DR. Then load
   ``MBIST_STATUS`` and capture it until ``BUSY`` is clear. ``DONE`` with ``PASS`` reports a passing run
   and the ``FAIL`` bits name the failing macros, while ``REFUSED`` means that the start was refused or the
   run aborted. Keep ``rst_n`` low until then, or the run is aborted.

The scan and memory-test simulations on the final netlist are part of the hand-off. On run route7's final
netlist, ``make scan-shift`` shifted 4096 bits through all 16 chains and ``make mbist-netlist`` ran March
C- on all eight macros through the TAP with status 006.

Physical hand-off
-----------------

The Makefile builds the GDS, LEF, Liberty, netlist, SPEF and SDC of the block. The outline, fixed after
RTL freeze from the routed area of the first full pass, is a die of 185.76 x 139.32 um with a core of
181.44 x 136.08 um (design specification, section Outline). Pins lie on the edges named in the table
above. The block uses M2 to M7 for signals and M8 and M9 for its power grid, and its supply pins are its top
straps, where the bumps land. Its Liberty view rests on a typical-only macro view, so its figures are
estimates.

The block is to meet its static-drop limit at its own workload's power, measured from its bumps; on run
route7 it drops 1.33% on VDD and 1.82% on VSS against 2.4%. The drop in the
package and the chip's bump network adds to it, so the chip's share of the drop is budgeted separately at
chip level. The block's power at the workload is eight macros at 2.0 mW plus its cells: 47.2 mW at TT on run
route7 by ``signoff`` power, 17.2 mW of it the macros.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/views``. A view is written
again only when the database, the constraints or the commands that write it change.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - Files
     - How it is made
   * - Layout
     - ``lsq.gds``
     - The flow's final GDS, copied. The register-file cells in it are empty.
   * - Abstract
     - ``lsq.lef``
     - ``write_abstract_lef``, with obstructions over every layer that the block uses.
   * - Timing
     - ``lsq_slow.lib``, ``lsq_fast.lib``
     - ``write_timing_model`` in the ``func`` mode on the extracted wires, one corner a session.
   * - Netlist
     - ``lsq.v``, ``lsq_pwr.v``
     - ``write_verilog``. The power-aware netlist also has the supply connections and the tap, fill and
       decap cells.
   * - Parasitics
     - ``lsq.spef``
     - The flow's extraction, copied.
   * - Constraints
     - ``lsq_func.sdc``, ``lsq_shift.sdc``
     - Each mode written out flat at the slow corner, with the port budgets resolved on the final clock
       tree.

Each timing model is written in a session that has only its own corner's Liberty loaded. With both corners
loaded, the fast model would take the slow corner's clock-to-output and hide hold misses at the top. The
models leave out the ``BUFx2_ASAP7_75t_R`` driving cell of the ``func`` constraints, because
``write_timing_model`` would add its delay to every input arc, so the top times the block's inputs with its
own drivers. The constraint files keep the driving cell and the 5 fF loads of the interface specification.

The kit's extraction rules hold a single process model, so there is one SPEF, and both timing models are
written from it. Only the cells' Liberty differs between the corners.

So far the views have been written from a placed database only, which has no GDS and no extraction, with
wires estimated from placement.
