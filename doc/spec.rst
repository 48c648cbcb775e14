Harpenden-LSQ design specification
==================================

Harpenden-LSQ is the load-store queue of one out-of-order core. The server processor carries one per core,
32 in all. The block sits between three load and two store address-generation pipes on the west and the L1
data cache on the east, in ASAP7 at 900 MHz (SS, 0.63 V, 100 C). We build it as one flat level with the top
module ``lsq``, about 69,000 placed cells (planned at 50,000, section Cell count) and eight 64x64 two-port
register-file macros. At that size the flat flow runs in reasonable time, so no partition is hardened.

Store addresses and data sit in the macros, in an even and an odd bank by queue-index parity, with one copy
for forwarding and one for draining. A flop CAM holds each store's hashed partial address and byte mask, and
a second flop CAM of 96 entries holds the executed loads for the ordering check. A counting signature of
four partitions of 64 saturating counters tracks the store addresses in flight. A load whose counters show
no store skips the search. The others share one search port, verify the full address from a macro, and get
forwarded bytes, no-forward or replay.

The filter may report a conflict that is not there, which costs a search, but it must never miss one. Bloom
filters used for conflict detection have exactly this property ("A High-Performance Cache Based on Bloom
Filter for Transactional Memory", section 2), and the counting rules of the interface specification (section
Signature) keep it while stores leave. An ordering conflict is resolved as in the hardware transactional
memories surveyed in "Design of a Multi-core Processor Architecture Supporting Transactional Memory"
(chapter 2, section 2.2): the conflicting work is rolled back, here by squashing the named load and every
younger one.

What the ports and registers do is fixed by the interface specification, which holds wherever the two
documents differ.

Store-queue depth
-----------------

The store queue holds ``SQ_DEPTH`` = 64 entries. The depth was planned at 96, to be set after the first
synthesis to the even value from 64 to 128 that brings the placed cells nearest the planned 50,000. The
first synthesis at 96 gave about 81,000 cells. The requirements fix the other main sizes (the signature, the
96-entry load-ordering CAM and the eight macros), so the store-queue depth is the only size that can be
turned down, and we set it to the lowest accepted value. The smaller queue also cuts the filter's false
positives, so that loads that alias nothing ask for about half of the search port (section Filter false
positives).

The depth must be even so that consecutive tags always alternate banks across the wrap. At 64, store tags
wrap after entry 63, and each bank holds 32 entries.

Cell count
~~~~~~~~~~

The planned 50,000 cells was an estimate made before the RTL, and no allowed depth reaches it. Run route7
has 68,512 cells after detailed placement and 79,843 after global routing, at depth 64. Neither figure
counts the eight macros, the taps or the fill.

The flow synthesises the design flat, so its netlist does not tell which unit a gate belongs to. We count
the same RTL once more in a hierarchical synthesis made by ``scripts/cell_count.tcl``. It uses the flow's
libraries (LVT, RVT and SLVT at SS), its excluded cells, its flop mapping and its ABC speed script at 1111
ps. Every unit instance stays a module of its own, and only the clock-gate and synchroniser wrappers are
merged into the unit that holds them. Synthesis buffers are left out of the table, because the flow
removes every one of them before global placement.

.. list-table:: Cells per unit, hierarchical synthesis of the RTL of run route7
   :header-rows: 1
   :widths: 30 10 12 12 12 12 12

   * - Unit
     - Instances
     - Flops
     - Clock gates
     - Logic
     - Cells
     - Share
   * - ``lsq`` (port registers, flush cancel)
     - 1
     - 642
     - 7
     - 848
     - 1,497
     - 2.2%
   * - ``lsq_hash``
     - 5
     - 0
     - 0
     - 1,135
     - 1,135
     - 1.6%
   * - ``lsq_signature``
     - 1
     - 1,025
     - 16
     - 13,988
     - 15,029
     - 21.8%
   * - ``lsq_store_cam``
     - 1
     - 2,683
     - 66
     - 9,951
     - 12,700
     - 18.4%
   * - ``lsq_load_cam``
     - 1
     - 3,775
     - 100
     - 21,237
     - 25,112
     - 36.4%
   * - ``lsq_search``
     - 1
     - 1,441
     - 15
     - 5,345
     - 6,801
     - 9.9%
   * - ``lsq_drain``
     - 1
     - 774
     - 3
     - 1,855
     - 2,632
     - 3.8%
   * - ``lsq_sram_64x64``, forwarding copies
     - 4
     - 0
     - 8
     - 632
     - 640
     - 0.9%
   * - ``lsq_sram_64x64``, drain copies
     - 4
     - 0
     - 8
     - 632
     - 640
     - 0.9%
   * - ``lsq_axi_regs``
     - 1
     - 297
     - 9
     - 1,537
     - 1,843
     - 2.7%
   * - ``lsq_tap``
     - 1
     - 61
     - 0
     - 186
     - 247
     - 0.4%
   * - ``lsq_mbist``
     - 1
     - 28
     - 1
     - 580
     - 609
     - 0.9%
   * - ``lsq_clock_divider``
     - 1
     - 5
     - 1
     - 9
     - 15
     - 0.0%
   * - Total
     - 23
     - 10,731
     - 234
     - 57,935
     - 68,900
     - 100%

The flops of every unit equal those of the flat netlist of route7, whose flops keep their hierarchical
names, and the entry storage of each unit is exactly the bits of its fields. The load CAM holds 96 entries
of 34 bits (valid, wrap, hash and mask), the store CAM 64 entries of 38 bits (hash, mask and six flags), and
the signature 256 counters of 4 bits. The flat synthesis has 62,742 cells without its 6,534 buffers (10,731 flops, 234 clock
gates and 51,777 logic cells), 9% fewer than the hierarchical count. Flops and clock gates are the same in
both, so the difference is logic that the flat run shares or removes across unit boundaries, and we take the
shares above for the flat netlist too. ABC's mapping also depends on the order of the netlist. A second
hierarchical run, which differed only in module names, gave the same count for every unit except the AXI
registers (1,662 cells against 2,011).

The units whose size the requirements fix hold most of the logic. The load CAM takes three writes and two
store checks a cycle on 96 entries, and the signature takes two inserts, two removals and three lookups a
cycle on 256 counters. Together they hold 58% of the cells, about 36,600 of the flat netlist. The store CAM,
the only large unit that scales with the depth, holds 18%. Placement and routing then add 17,101 cells to the
flat synthesis, 27%.

.. list-table:: From the flat synthesis to the routed design, run route7
   :header-rows: 1
   :widths: 58 14 14 14

   * - Step
     - Added
     - Cells
     - Source
   * - Flat synthesis, flops, clock gates and logic
     -
     - 62,742
     - synthesis
   * - Tie cells, one per tied pin (512 on the macro write masks, 61 on the TAP flops), in place of the
       two of synthesis
     - 577
     - 63,319
     - floorplan
   * - Scan flops, ``DFFHQN`` to ``SDFH`` one for one (10,668 flops)
     - 0
     - 63,319
     - floorplan
   * - Port buffers (501 input, 388 output)
     - 889
     - 64,208
     - global placement
   * - Placement repair of slew, capacitance and long wires
     - 4,304
     - 68,512
     - placement
   * - Clock tree (1,453 buffers, 802 load cells, 35 delay buffers) and two wire buffers
     - 2,292
     - 70,804
     - tree step
   * - Hold repair of the tree step
     - 7,488
     - 78,292
     - tree step
   * - Hold repair, one corner and one set of constraints a session
     - 116
     - 78,408
     - hold sessions
   * - Global-route repair of slew and long wires
     - 108
     - 78,516
     - global route
   * - Global-route repair of setup (2) and hold (1,325)
     - 1,327
     - 79,843
     - global route

The taps and endcaps (4,046) and the fill and decap cells (99,638) are physical only. With them and the
macros the final database holds 183,535 instances. The repair's own summary lines give 7,151 and 334 hold
buffers for the tree step and global route, but the cell totals of those stages rise by 7,488 and by 1,327
(two of them setup buffers), and the routed database holds 8,929 cells named as hold buffers, so we count
those. Hold buffers are the largest addition. Of the 8,929, 5,807 sit on chains that end only at scan inputs
and 896 more on chains that reach a scan input and other logic. These are the short paths from one flop to
the next of a scan chain, which the flow's constraints time for hold because they leave ``scan_en`` free,
at both corners and with a 15 ps margin. Only 131 end at macro inputs, where the design review had reserved
about 2,500.

Units
-----

Every module is in a file of its own, and every name starts with ``lsq_``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Module
     - Instances in ``lsq``
     - Job
   * - ``lsq``
     -
     - Ports, input and output registers, the rst register, instances.
   * - ``lsq_hash``
     - as many as the pipes need
     - Permutation of the granule address and four modulo-63 reductions.
   * - ``lsq_signature``
     - ``u_signature``
     - Four partitions of 64 saturating 4-bit counters. Two inserts, two removals and three lookups a
       cycle, and the empty clear.
   * - ``lsq_store_cam``
     - ``u_store_cam``
     - Per-entry hash, mask, valid, data-valid, counted and pending bits. Search compare and
       youngest-older select. Removal select per bank.
   * - ``lsq_search``
     - ``u_search``
     - Search queue and admission, macro read, full compare, byte merge, result format.
   * - ``lsq_load_cam``
     - ``u_load_cam``
     - 96-entry load-ordering CAM, two store checks a cycle, oldest-younger select, squash. Tracks the LQ
       head and clears committed loads.
   * - ``lsq_drain``
     - ``u_drain``
     - Commit pointer, two drains a cycle to the cache, release delay.
   * - ``lsq_sram_64x64``
     - ``u_addr_fwd_even``, ``u_addr_fwd_odd``, ``u_data_fwd_even``, ``u_data_fwd_odd``,
       ``u_addr_drn_even``, ``u_addr_drn_odd``, ``u_data_drn_even``, ``u_data_drn_odd``
     - Wrapper of ``fakeregfile_64x64`` (instance ``u_macro``) with the test-port multiplexer and a clock
       gate per port.
   * - ``lsq_mbist``
     - ``u_mbist``
     - March C- engine for all eight macros in parallel, at ``clk`` speed.
   * - ``lsq_tap``
     - ``u_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory-test instructions.
   * - ``lsq_axi_regs``
     - ``u_axi_regs``
     - AXI4-Lite slave with control, status and event counters.
   * - ``lsq_clock_divider``
     - ``u_clock_divider``
     - ``axi_clk`` from ``clk`` through its clock gate ``u_gate``, and ``s_axi_phase``.
   * - ``lsq_clock_gate``, ``lsq_sync``, ``lsq_reset_sync``
     - many
     - Wrappers of the clock-gate cell, two-flop synchronisers and reset synchronisers.

Hash
----

The hash follows the TBFilter of "A High-Performance Cache Based on Bloom Filter for Transactional Memory"
(section 3.2): the address is permuted, cut into fields, and each field is reduced to a division remainder.
The paper's comparison (section 4.2) shows that the remainder mapping spreads addresses more evenly than
plain bit selection, which lowers the false-positive rate.

We apply it to the 45-bit granule address. Bit *j* of the permuted address is granule bit (7 *j*) mod 45.
Since 7 and 45 are coprime this is a permutation, and granule bits 0 to 3 land in four different fields. The
fields are bits [11:0] (12 bits), [22:12], [33:23] and [44:34] (11 bits each). Each field is reduced modulo
63 by one end-around-carry addition of its low 6-bit digit and its high digit. We skip the final
normalisation, so a zero residue appears as 0 or 63 and all 64 counters of a partition are in use.

The four 6-bit indices form the 24-bit hashed partial address, which both CAMs hold. Index *k* selects the
counter of partition *k*, and the stored bits drive the removals. The function is ``signature_hash`` in
``lsq_pkg``.

Filter false positives
----------------------

A load that overlaps no in-flight store still gets a positive check when each of its four counters is
non-zero through other stores. With *n* distinct granules counted, and the four indices taken as independent
and uniform over 64 counters, a partition's counter for such a load is non-zero with probability :math:`p =
1-(1-1/64)^{n}`, and the check is positive with probability :math:`p^{4}`. With three loads a cycle, the
search demand of a stream of such loads is three times the positive rate. A full queue of distinct granules
counts *n* = ``SQ_DEPTH``, and we give the planned and largest depths for comparison.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Granules counted
     - Counter non-zero
     - Check positive
     - Searches a cycle
   * - 64 (chosen depth)
     - 0.635
     - 0.163
     - 0.49
   * - 96
     - 0.779
     - 0.369
     - 1.11
   * - 128
     - 0.867
     - 0.564
     - 1.69

At the chosen depth of 64, non-aliasing loads alone ask for about 0.5 searches a cycle, half of what the
one port serves. At 96 they would ask for 1.11 searches a cycle, more than the port serves, so the search
queue would fill and the excess would get REPLAY. At 128 the demand would be 1.69. The hash is not quite
uniform, because the end-around carry makes index 0 rare in every partition. Taken with the index
distribution of the hash itself, the positive rate is 0.168 at 64, or 0.50 searches a cycle (0.378 at 96
and 0.574 at 128).

The ``random`` run measures this on non-aliasing loads with the queue held full. It prints a clear rate of
0.832 (0.168 positive) over 4,500 checks with 61.4 stores counted on average, and no replays. The hash's
distribution predicts 0.153 positive at that count, so the measured rate is slightly higher than the
estimate. The filter structure is fixed by the requirements, so this rate weighs only on the choice of
``SQ_DEPTH``. The workload's search goal is measured on an aliasing stream in which every load searches.

Pipeline
--------

The cycle-by-cycle behaviour at the ports is in the interface specification (sections Load pipe and Store
pipes). Here each stage is placed in its unit.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Load pipe (three)
     - Store-address pipe (two, pipe *b* = bank *b*)
   * - 0
     - Input registers and ``lsq_hash`` by the west edge.
     - Input registers and ``lsq_hash`` by the west edge.
   * - 1
     - ``u_signature`` lookup, ``u_load_cam`` write, admission in ``u_search``. The check goes to the
       ``fwd_chk`` output flops.
     - ``u_signature`` insert, ``u_store_cam`` write, both address copies written.
   * - 2
     - ``u_store_cam`` compare.
     - ``u_load_cam`` compare.
   * - 3
     - ``u_store_cam`` youngest-older select, data-valid sample.
     - ``u_load_cam`` oldest-younger select.
   * - 4
     - ``u_search`` drives the read row of one bank's forwarding copies.
     - Older of the two candidates into the ``fwd_squash`` flops.
   * - 5
     - Macro read, full compare and containment in ``u_search``.
     -
   * - 6
     - Byte merge and status into the ``fwd_*`` output flops.
     -

``std`` has only cycles 0 and 1: input registers, then the write of both data copies of its bank. The drain
in ``u_drain`` reads committed entries from the drain copies, two a cycle, into its output registers, and
runs a delay of ``RELEASE_DELAY`` (12) cycles from each transfer to the release.

Memories
--------

Eight ``fakeregfile_64x64`` macros hold the store queue. Each is 8.36 x 28 um, with one write and one read
port, all pins on its west edge on M4, and a typical Liberty view only. Every figure that rests on that view
is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Macro
     - Written by
     - Read by
     - Word
   * - Address, forwarding
     - ``sta`` cycle 1
     - Search cycle 4
     - [52:45] mask, [44:0] granule address
   * - Address, drain
     - ``sta`` cycle 1
     - Drain
     - As above
   * - Data, forwarding
     - ``std`` cycle 1
     - Search cycle 4
     - 64-bit store data
   * - Data, drain
     - ``std`` cycle 1
     - Drain
     - As above

Each kind and copy exists for the even and the odd bank. Entry *i* is row *i*/2 of bank *i* mod 2, so the
64 entries use rows 0 to 31 of each macro. Rows 32 to 63 are written and read only by the memory test,
which covers all 64. Bits [63:53] of the address word are unused. Because consecutive tags alternate
banks, each store pipe writes only its own bank and the two drain lanes always read one even and one odd
entry, so no macro port is asked for twice in a cycle. The search reads the two forwarding copies of one
bank.

The wrapper ``lsq_sram_64x64`` gates the write clock with the write enable and the read clock with the read
enable, and multiplexes the memory-test port in front of the macro. The memory-test engine drives that port
only while it is busy and the core is in reset, so an aborted run hands the macros back to the core at once.
Read data is valid in the cycle after the read enable. Write masks are tied to all ones. The kit's Verilog
model has the wrong ports, so we keep our own behavioural model, written from the LEF's pin names, for
simulation only. In it, a read and a write of one row at one edge return the old contents, and the design
never relies on that result.

The Liberty view gives 218 ps clock-to-output and 50 ps setup and hold, and sign-off adds a 10% derate (240
ps and 55 ps). Each macro has 78 driven inputs (write enable, 6 write-address bits, 64 data bits, read
enable and 6 read-address bits), 624 in all. With the macro clock pins balanced to the flops, these inputs
meet the 55 ps hold through buffers in the pin channels, and the buffers count in the cell and area budgets.

The Liberty view also charges 1.345 pJ on each clock edge, about 4.4 mW a macro in the peak stream, which
sign-off would add to the 2.0 mW per macro that the requirements take. The flow and sign-off therefore read
a run-time copy of the view with its internal power removed, made by a committed script, and the sign-off
configuration supplies the 2.0 mW.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 36

   * - Clock
     - Source
     - Period
     - Limits
   * - ``clk``
     - Port ``clk``, south-west corner
     - 1.111 ns ``func``, 10 ns ``shift``
     - Insertion at most 350 ps, skew at most 80 ps
   * - ``axi_clk``
     - ``u_clock_divider/u_gate/u_icg``, enabled every other cycle, and in every cycle while both resets
       stop the divider
     - 2.222 ns
     - Generated divide-by-2 clock on the gate output, insertion at most 420 ps
   * - ``tap_tck``
     - Port ``tap_tck``
     - 20 ns
     - Asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 10 ps for every clock at both corners. ``axi_clk`` passes
every other ``clk`` pulse, so its rising edges coincide with every other rising edge of ``clk`` and it is
high for half a ``clk`` period. The AXI side is synchronous, so paths between ``clk`` and ``axi_clk`` are
timed normally, with one ``clk`` period in each direction. ``s_axi_phase`` gives the divided clock's phase
at the boundary, as the requirements ask for a port on a divided clock.

Clock gates are instances of ``lsq_clock_gate``, which holds an ``ICGx1_ASAP7_75t_R`` named ``u_icg`` (pins
``CLK``, ``ENA``, ``SE``, ``GCLK``) with ``SE`` on ``scan_en``. They gate CAM entry groups, counter
partitions, macro ports, the AXI registers and the memory-test engine. Every functional enable includes its
domain's reset, so that each gated flop sees a clock edge while in reset.

Resets
~~~~~~

Scanned flops use synchronous reset, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` and
``s_axi_aresetn`` both come from the core's reset controller with input budgets. The core logic is reset
from the rst register, and its output registers also from ``rst_n`` at the port, so that the outputs fall
one cycle sooner (interface specification, section Resets). The AXI registers are reset from
``s_axi_aresetn`` or from the divider's hold after a restart. The divider is never stopped or sped up by
one domain's reset alone, since a divider held by ``rst_n`` would either stop ``axi_clk`` or pass every
``clk`` edge to registers timed for 2.222 ns.

While both resets stop the divider, its gate passes every ``clk`` edge, and ``s_axi_phase`` stays 0. The
AXI registers are reset synchronously, so without these edges they would keep their power-up values
through the reset, and ``s_axi_arready`` or ``s_axi_rvalid`` could be high in it. At the ``clk`` rate every
AXI register loads its reset value, because the divider's hold is set from the first stopped cycle and
keeps the reset asserted however ``s_axi_aresetn`` moves, so no path is timed at that rate. The first edge
after the stop begins comes as early as one ``clk`` period after the last divided edge.

The TAP's flops are ``DFFASRHQN`` cells, kept out of the scan chains and cleared directly by ``tap_trst_n``.
Their release is not synchronised, so that no TMS bit after the release is lost, and TMS held high across
the release keeps it safe. The memory-test engine and its synchronisers take their reset from ``tap_trst_n``
through ``lsq_reset_sync``, asserted at once and released on ``clk``.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Scheme
   * - Memory-test start request
     - ``tap_tck`` to ``clk``
     - Two-flop synchroniser (``lsq_sync``).
   * - Memory-test status
     - ``clk`` to ``tap_tck``
     - Held data, qualified by synchronised ``DONE`` and ``BUSY``.
   * - ``s_axi_aresetn`` to the divider
     - ``axi_clk`` to ``clk``
     - Two-flop synchroniser. The divider may be stopped when it changes.
   * - ``tap_trst_n`` to the memory-test engine
     - Port to ``clk``
     - ``lsq_reset_sync``.
   * - ``tap_trst_n`` to the TAP
     - Port to ``tap_tck`` flops
     - Direct asynchronous clear. Safe because TMS is high at the release.

Paths between ``clk`` and ``axi_clk`` need no exception. The crossings need the following, each written
with its reason in the constraints.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Exception
     - Reason
   * - Multicycle, setup 2 and hold 1, from port ``s_axi_aresetn`` to the divider's synchroniser on
       ``clk``
     - The port arrives up to 1.110 ns after an ``axi_clk`` edge and holds for the whole ``axi_clk``
       period. The ``clk`` edge in mid-period may catch it changing, which the second stage absorbs, and
       the edge that ends the period sees it settled. The bench check ``lsq_axi_reset_check`` holds the
       port to this in every testbench run, since the bench's top places it beside the testbench. Each
       change must come within that time after an ``axi_clk`` rising edge, found from ``s_axi_phase``,
       and be the only one before the next edge. Only the release while both resets hold ``axi_clk``
       is exempt. ``make axi-reset`` shows the check failing runs that move the port in mid-period.
   * - Maximum delay of 1.111 ns without clock latency, and no hold check, on each path between
       ``tap_tck`` and ``clk``: start toggle, busy flag, held status, and ``tap_trst_n`` into the engine's
       reset synchroniser
     - ``tap_tck`` has no phase relation to ``clk``, and every such path ends in a synchroniser or is held
       data captured long after it settles. Sign-off wants a bound on every path between clocks, so the
       clocks are not put in asynchronous groups, which would drop it. The bound is one core period, the
       sign-off limit for such paths.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Case analysis
     - Checked
   * - ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - Every functional path at SS and FF.
   * - ``shift``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - Scan chains at 100 MHz.

Every flop except the TAP's is scanned. The flow's scan step swaps ``DFFHQN`` for ``SDFH`` by query and
stitches 16 chains, balanced within one flop and ordered by placement, and its report gives their
lengths. Once the clock tree is built, each chain keeps its flops and its first and last flop and is
stitched again so that it visits the flops of each clock leaf net in a row, since a scan link between two
leaves needs hold buffers for their skew. In the ``shift`` mode ``scan_en`` opens every clock gate, the divider's included, so every scanned
flop shifts on ``clk``, and ``scan_mode`` makes the internal resets controllable by bypassing
``lsq_reset_sync``. The flow's own SDC leaves ``scan_en`` free, so that hold repair sees the shift paths
that the case analysis of the sign-off modes would hide behind the clock gates.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:3 rectangle at 54% utilisation, counted on the routed design as cells, taps and macros
over the core. We size the first outline for the cell target of about 50,000 cells, taken as about 7,800
um2 after synthesis, and routing adds 8 to 24% for scan, the clock tree, repair and hold buffers. Taps add
about 100 um2 and the macros 1,873 um2. The cell area is the part that depends on the store-queue depth. At
96 the first synthesis was far above the target (section Store-queue depth), and the depth of 64 was chosen
to bring the cells down to it. The synthesis at 64 did not reach it (section Cell count), and the outline
below was derived from the routed area of run route6 instead of this estimate. The macro area does not depend
on the depth, since each bank keeps its full 64-row macros.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Routing growth
     - 8%
     - 19%
     - 24%
   * - Routed cells (um2)
     - 8,424
     - 9,260
     - 9,672
   * - Cells, taps and macros (um2)
     - 10,397
     - 11,233
     - 11,645
   * - Core at 54% (um2)
     - 19,250
     - 20,800
     - 21,570
   * - 4:3 core (um)
     - 160 x 120
     - 167 x 125
     - 170 x 127

We plan on 20,800 um2, a core of 167 x 125 um. The floorplan step repeats this sum on the synthesised
netlist, with the scan flops' extra area (0.073 um2 a flop, ``SDFHx1`` against ``DFFHQNx1``) added before
the growth, so its first outline may differ from this estimate. The outline is fixed at RTL freeze from the
routed area of the first full pass, because an outline sized from synthesis area would end near 59 to 62%
once routing grows the cells.

The first full pass (run route6) routed 11,357 um2 of cells on its core of 184.68 x 138.51 um, which
with 122.5 um2 of taps and 1,872.6 um2 of macros is 13,352 um2 and 52.2% of the core's 25,580 um2. At 54%
the same content needs a core of 24,726 um2, and the 4:3 rectangle on the row and site grid nearest it is
181.44 x 136.08 um (504 rows), at 54.1%. With the same 2.16 um and 1.62 um margins the die becomes 185.76 x
139.32 um. The floorplan step took it as 168 steps (``LSQ_CORE_STEPS`` in the flow settings) and still
prints its own estimate from synthesis beside it. Runs route7 to release1 were built on it, and the run
records up to route6 show the larger core.

Hold repair later added fewer cells, since the scan chains are ordered by clock leaf and the global router
weighs wire resistance. Run release1 routed 11,075.6 um2 of cells with 118.0 um2 of taps on the 168-step
core, which with the macros is 13,066 um2 and 52.92%, outside the 0.5 points that the target allows. At
54% the same content needs 24,197 um2, and the nearest 4:3 core is 166 steps, 179.28 x 134.46 um, at
54.2%. With the same margins the die becomes 183.60 x 137.70 um (25,281.7 um2). This is the outline of
the design from run release2 to release 1.4 as released (run release7).

The revision of release 1.4 takes tree and hold cells out (section Clock tree). Run power1 estimated its
cells, taps and macros at the tree stage at 12,573 um2, which is 52.2% of the 166-step core and 54.1% of
a core of 163 steps, 176.04 x 132.03 um, in a die of 180.36 x 135.27 um (24,397.3 um2). With the repaired
write channel, run release9 routed 12,672 um2 on that core (10,684 um2 of cells, 115.7 um2 of taps and the
macros), which is 54.52%, outside the 0.5 points. The nearest 4:3 core to 54% for that content is 164
steps, 177.12 x 132.84 um, and the flow takes it, in a die of 181.44 x 136.08 um (24,690.4 um2). Run
release10, the design handed off, routes 53.86% on it. The die stays
under the limit of 25,300 um2, but it is no longer release 1.2's, which the limits file says later
releases keep; the change stands in ``signoff/pending``.

Placement
~~~~~~~~~

The data flow runs west to east. The input registers and hashes sit along the west edge, the signature in
the centre-west, the store CAM and search select in the north centre, and the load CAM in the north-west.
The macros lie in the north-east as a 2 x 4 array, with the forwarding copies in the north row and the drain
copies below, and each bank's address and data copies side by side. They are mirrored (MY) so that their
pins face east, toward the compare, merge and drain logic and the east-edge result pins, which sit below the
array. The AXI registers, event counters, memory-test engine and TAP sit along the south. The TAP pins are
on the north edge, which their 8 ns budgets allow.

Every pin edge of a macro faces a standard-cell channel of about 10 um for pin access and hold buffers, and
no pin edge faces another macro. A column of the array takes 8.36 um of macro, a 10 um channel and about 2
um of placement halo, so a row is about 82 um wide, and the two rows are 56 um tall. The array takes about
half of the core's width and 45% of its height.

Pins
~~~~

We count pins against the core edges at the 48 nm pitch of M4 (west and east edges) and M5 (south and north
edges), with pins at least two tracks apart. The east pins keep 5 um below the array, the south pins start
10 um east of the clock pin's corner, and the north pins take the west half of their edge.

.. list-table::
   :header-rows: 1
   :widths: 12 28 10 14 18 18

   * - Edge
     - Groups
     - Pins
     - Length (um)
     - Per pin (um)
     - Edge used at two tracks
   * - West
     - ``ld_*`` 210, ``sta_*`` 140, ``std_*`` 146
     - 496
     - 123
     - 0.248 (5.2 tracks)
     - 39%
   * - East
     - ``fwd_*`` 93, ``drn_*`` 237
     - 330
     - 62 below the array
     - 0.188 (3.9 tracks)
     - 51%
   * - South
     - ``clk``, ``rst_n``, ``cmt_*``, ``flush_*`` 25, ``s_axi_*`` 106
     - 131
     - 154
     - 1.18
     - 8%
   * - North
     - ``scan_*`` 34, ``tap_*`` 5
     - 39
     - 81
     - 2.1
     - 5%

The lengths are those of run release9's 163-step core, 0.6% shorter than the 164-step core's. Every edge fits on one layer, and the east edge,
the tightest, keeps about half of its length free. ``clk``
enters at the south-west corner, where the core's spine taps it.

Clock tree
~~~~~~~~~~

The tree is built by the tree builder from SLVT ``BUFx12`` buffers, sized for wires on M5 to M7 and routed
there. Its root buffer sits at the mass of sinks, about 190 um of wire north-east of the clock pin, and the trunk
from the pin to the root is buffered and routed on M5 to M7 with the root net's non-default rule (double
spacing). The trunk's two buffers are placed by the tree builder's repair of the root net, not by a
script of ours, because a trunk placed ahead of the builder made it treat each trunk buffer as a clock
gate and pad the branches with 160 delay buffers.

The tree builder balances every clock gate as a leaf of the register tree. That is right for the CAM and
counter gates, which have tens of flops each, but not for the 16 macro gates, which have one macro pin
each, nor for the divider's gate, which has the 40 ``axi_clk`` flops behind it. The builder padded these
with chains of up to 18 delay buffers, which put the macro clock pins up to 835 ps and ``axi_clk`` at 823 ps
against 367 ps at the flops. These 17 gates are therefore taken off ``clk`` before the tree is built, each
macro gate is placed beside its macro's clock pin and given the ``ICGx4`` cell, and after the tree each gate
is hung on the net of the ungated tree, within 40 um, whose arrival brings its own sinks nearest the
registers' mean arrival. The delay behind each gate is measured once with the gate on the root net and
again after it is hung, and the choice is made a second time on the measured figure.

The other clock gates stay in the tree and take the ``ICGx2`` cell in SLVT, the clock buffers' threshold
voltage, before the tree is built. In run route6 the RTL's ``ICGx1`` in RVT took 109 ps at SS behind a
delay buffer with 18 loads, which put the MBIST engine's port registers 68 ps behind the registers' mean,
and its 73 ps enable setup time set the worst setup path. Sink clusters are kept within 30 um, since
leaf nets of 75 um of wire a sink behind the load ports' gates broke the 60 ps clock slew limit.

The builder places these gates by a coarse estimate of the delay behind them. In run release2 their
registers lay between 262 and 339 ps at SS around a mean of 302 ps, before routing, against the 80 ps
skew limit. After the tree, a gate whose registers lie more than 20 ps early therefore gets one to three
buffers of its own ahead of its clock pin, with the count and threshold voltage that land them nearest
the mean by measurement. A gate whose registers lie more than 20 ps late moves up to the net that drives
its leaf buffer, unless its clock pin would then see more than 40 ps of slew. A register that the builder
leaves on a net of the upper tree, beside the leaf buffers (one in run release1, with 118 ps of clock
slew at TT), moves to the nearest leaf buffer's net.

The global router keeps a net on the clock layers only if it drives no register, so leaf nets take the
signal layers. Over the register files M6 is the only horizontal layer open to the clock, while the
router's first stage weighs a route by the free tracks of all layers together. In run route9 it therefore
sent the clock nets that cross the array round the array's south edge. The net from
``clkbuf_2_3__f_clk_regs`` to ten leaf buffers took 287 um of global route for a 112 um bounding box, and
its far buffers arrived 40 to 50 ps late with 170 ps of input slew, which set the block's insertion delay
and skew. The global route is therefore resistance-aware, which routes that net in 155 um.

Hold is repaired twice. The tree step repairs with both corners loaded and leaves hold between ``clk``
and ``axi_clk`` out, because there the divided clock takes the slow corner's latency up to its divider at
the fast corner too. Four sessions then repair hold with one corner each, as sign-off times it: the
flow's constraints at SS and at FF, then the shift mode's at SS and at FF, since shift times the core's
ports against ``clk`` (``flow/scripts/cts_hold.tcl``).

Release 1.4 changes the tree and the hold repair to take cells and clock power out.

- The tree builder adds no dummy loads. They only slowed light branches (816 inverters in release 1.2),
  and they switched every cycle.
- The builder splits a gated net of fewer than 200 sinks until each leaf holds at most 15, so a 32-register
  entry gate had a root buffer and four leaves of eight. A gated branch of at most 36 registers within
  50 um (width and height together) is now driven from its root buffer alone. Branches of 51 and 56 um
  broke the 60 ps clock slew limit at TT (run power7).
- A leaf buffer of at most 12 registers is a ``BUFx4f`` and one of at most 20 a ``BUFx6f``, both SLVT, in
  place of ``BUFx12``. Without dummy loads and with smaller leaves, single leaves spread from 34 ps
  before to 40 ps after the registers' mean (run power3), so a last step times every leaf that drives
  registers alone at the three sizes, and gives it the smallest whose registers land within 8 ps of the
  mean, or else the nearest, within 60 ps of clock slew at SS.
- Scan inputs are held to 10 ps with the RVT ``HB4xp67`` delay cell, which the platform bars with the
  other sub-x1 cells, and which holds a link as long as two or three ``BUFx2``. A scan link is a short
  wire from QN to SI that routing barely changes (it took up to 6 ps in run power3). Every other endpoint
  keeps ``BUFx2`` and the 15 ps margin, because a delay cell on a shared port net delayed endpoints
  with no slack for it (runs power4 and power5). The tree step lists the scan inputs that may take delay
  cells, those with 400 ps of setup slack at SS, room for two in series, and the one-corner sessions and
  global route's repair read the list (``flow/scripts/hold_cells.tcl``).
- From the floorplan on, repair may size a scan flop up to ``SDFHx4``. Synthesis still maps no scan flop.
- Each register file's 64 write-mask pins, which are held high, share one tie cell, where the floorplan
  step had given every pin its own.

Power grid
~~~~~~~~~~

Signals route on M2 to M7, and M8 and M9 carry only power. The grid has M1 and M2 followpin rails, M5, M6
and M7 straps, and wide M8 and M9 straps, fed from bumps on a 50 um pitch in a VDD and VSS checkerboard. The
bumps are 16 um pads on a 50 um lattice centred on the die, which gives 4 x 3 pads on the 181.44 x 136.08 um die
and puts a pad of each rail over the macro array and over the CAMs. Each pad feeds the M9 straps of its net
that pass under it. The peak current lands under the CAMs and macros, where routing is densest, so the
strap widths there are chosen from the drop map and the track budget together.

The straps of M5, M6 and M7 may block at most 20% of each layer's tracks. The global router already holds
back 25% of each layer, so 60% of the tracks remain for signals, about three times the 18% of M6 tracks that
signals used on the first routed database. The widths, pitches, track shares and the drop map are in the
grid note.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The budgets of the interface specification (section Ports) count from the mean clock arrival. Inside the
block a path keeps the rest of the period less the 30 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 28 18 14 40

   * - Group
     - Outside (ns)
     - Inside (ps)
     - Path inside
   * - ``ld_*``, ``sta_*`` in
     - 0.445
     - 636
     - Pin, hash, input register.
   * - ``std_*``, ``drn_ready`` in
     - 0.555
     - 526
     - Pin to the data register, or to the drain's hold and read enable.
   * - ``cmt_*``, ``flush_*``, ``rst_n`` in
     - 0.610
     - 471
     - Pin to a register. The flush range compare runs in the next cycle.
   * - ``fwd_*`` out
     - 0.500
     - 581
     - Output flop by the east edge to the pin.
   * - ``drn_*``, ``cmt_release``, ``s_axi_phase`` out
     - 0.445
     - 636
     - Output flop to the pin.
   * - ``s_axi_*`` each way
     - 1.110 of 2.222
     - 1,082
     - AXI flops along the south edge.
   * - ``tap_tms``, ``tap_tdi`` in
     - 8.0 of 20
     - 11,970
     - Long wire from the north edge to the TAP in the south.
   * - ``tap_tdo`` out
     - 8.0 of 20
     - 1,970
     - Launched on the falling edge, so only half a period remains before the output delay.
   * - every port in ``shift``
     - 4.0 of 10
     - 5,970
     - Chain ends by their pins.

Every input also has a minimum delay of zero, so a port register clocked late against the mean needs its
input path at least as long as that lateness plus the 10 ps hold uncertainty and its hold time. Hold repair
adds those buffers.

Cycle-0 hash
~~~~~~~~~~~~

A load or store address has 666 ps from the pin to its input register, and the hash lies in that path. The
flow keeps no spread of its own at the port registers. Sign-off holds every register on a port path within
55.6 ps (5% of the period) of the mean clock arrival, so the budget takes that whole window.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Period
     - 1,111
   * - Input delay of ``ld_*`` and ``sta_*``
     - -445
   * - Setup uncertainty
     - -30
   * - Capture register clocked early against the mean
     - -55.6
   * - Setup of ``SDFHx1`` at SS (Liberty, 40 to 80 ps slews)
     - -45
   * - Left for the pin wire, buffers and hash, with 5% derate
     - 535

The hash, wire from the pin included, must therefore fit in 535 ps. The permutation
is wiring, and each reduction is a 6-bit addition followed by an increment by its carry. Sign-off setup from
``ld_*`` and ``sta_*`` at SS checks it.

Macro read path
~~~~~~~~~~~~~~~

The search reads one bank's forwarding copies. The read row is set up in cycle 4 and the data is compared in
cycle 5. We take the full 80 ps skew between the macro clock pins and the flops on either side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Cycle 4, address (ps)
     - Cycle 5, data (ps)
   * - Period
     - 1,111
     - 1,111
   * - Setup uncertainty
     - -30
     - -30
   * - Skew between macro and flops
     - -80
     - -80
   * - Macro setup with 10% derate
     - -55
     -
   * - Macro clock-to-output with 10% derate
     -
     - -240
   * - Setup of the capture flop
     -
     - -45
   * - Left, with 5% derate
     - 946
     - 716

In cycle 4 the 946 ps cover the select register's clock-to-output, the row encode, the bank steer, the
read-enable setup of the wrapper's clock gate, the wire to the array and the hold buffers in the pin
channels, which are slowest at SS. In cycle 5 the 716 ps cover the wire out of the 10 um channel, the 45-bit
full compare and the containment check. The stored data takes the same read and is only registered in cycle
5, then merged in cycle 6.

Release delay
~~~~~~~~~~~~~

The release rule of the interface specification (section Commit, drain and release) follows from the cache
contract and the wait bound of the search queue.

The wait bound comes from admission (interface specification, section Search admission). A load is
admitted only while two slots are free after the head leaves, so it has at most six loads ahead of it, and
one queue entry leaves at every edge, dead or not. A load that arrives in cycle *a* and waits behind *k*
entries leaves at E(*a* + 2 + *k*) and compares in cycle *a* + 3 + *k*, which is *a* + 9 at the most.

For a store transferred in cycle *d*, the cache serves loads that arrive from *d* + 2 on, so only loads that
arrived by *d* + 1 still need the entry.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Latest event
   * - *d* + 1
     - Last arrival of a load that may have read old cache data.
   * - *d* + 10
     - Its compare, which needs the entry valid.
   * - *d* + 11
     - Its select and data-valid sample, which need data-valid set.
   * - *d* + 12
     - Its read row is presented, and the macros read at E(*d* + 12). Valid and data-valid are cleared at
       the same edge, and the removal becomes owed.
   * - *d* + 13
     - ``cmt_release`` counts the entry.
   * - *d* + 14
     - First cycle in which the core may send the reallocated entry's address or data.
   * - *d* + 15
     - First macro write of the reallocated entry, at E(*d* + 15).

The last data-valid sample comes one cycle before the bits are cleared, and the last read of the old
contents three edges before the first write of the new ones. ``RELEASE_DELAY`` = 12 therefore keeps one
cycle of margin over the admission bound.

The delay holds entries that the core cannot yet reuse. An entry transferred in cycle *d* can be allocated
again from *d* + 14, so at two transfers a cycle 28 entries lie between their transfer and their reuse. At
64 entries that leaves 36 for stores between allocation and transfer, which at two stores a cycle allows 18
cycles from allocation to drain (34 cycles at 96, 50 at 128). The ``workload`` run keeps the drain near
two stores a cycle at this depth (section Verification plan).

Power and IR drop
-----------------

The requirements limit the static drop to 3% per rail at 1.25 times the peak workload's power. Static drop
is proportional to current, so the limit at the workload's own power is 3% / 1.25 = 2.4%, which is the
figure sign-off judges. Sign-off takes the power at the typical corner (0.70 V), where 2.4% is 16.8 mV on
each of VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Figure
     - Source
   * - Eight macros at 2.0 mW
     - 16 mW
     - Requirements
   * - Cells, clock tree and leakage in the peak workload
     - 26.9 mW (44.1 mW in all, of which 17.2 mW the macros at their Liberty energy)
     - ``signoff`` power on run release10, ``workload`` run
   * - Static drop per rail at the workload's power
     - at most 2.4% (16.8 mV); VDD 1.19% (8.3 mV), VSS 1.34% (9.4 mV)
     - ``signoff`` ir on run release10
   * - Strap widths and pitches per layer, share of M5 to M7 tracks, peak drop map
     - in the grid note
     - The grid note, from run route7

The peak workload is the store-heavy aliasing stream that fires the search port, both CAMs and every macro
each cycle, so its activity gives the power on which the drop is judged.

Release 1.4 takes power out of the routed database without moving a wire. The flow takes LVT for the
registers and SLVT for the clock tree and for repaired paths, and in this library the twins of a cell
differ mainly in internal power: the cells' leakage is about 1 mW of the 27 mW. After the hold and
setup steps of the threshold-voltage ECO, a power step gives every register and data cell whose paths keep
25 ps of setup at SS the RVT twin of its own layout, or the LVT twin where RVT leaves too little, and does
the same for each clock-tree leaf buffer whose registers arrive at least 15 ps before its clock's latest
register, as long as none of them then arrives after it. A twin is given back where it raises a data slew
past 300 ps at SS or a register clock slew past 57 ps at TT. Hold is checked again at FF, where a path
below 5 ps gets its capturing register and leaf buffer back. The clock gates, the register files' clock
pins and the upper tree keep their cells, so the insertion delay does not grow.

The revised tree of release 1.4 (section Clock tree) takes the clock power at its cause, since its
leaves are smaller and no dummy load switches. In run release10 the standard cells draw 26.88 mW at TT in
the ``workload`` run, 5.15 mW of it in the clock network, against 29.55 mW in release 1.2 (44.10 mW in all
with the register files). Release 1.4's target of 26.6 mW is not met (``signoff/pending``).

Verification plan
-----------------

The protocol is model-checked before the RTL of the signature, CAMs, search, drain and flush walk is
written. The message model covers the exchanges between the core, the LSQ and the cache, and treats a
message that a state does not expect as an error. The pipeline model steps the load, store and removal pipes
cycle by cycle with all their tables, and only the stalls and bypasses written here. It uses 2-bit counters
so that saturation is reached at the smallest size. Both check ownership of entries, data, order and
deadlock, and the counter invariant. ``make model`` runs them outside CI. Their findings, what their writers
had to decide and what they leave out are recorded with the models, and each counterexample becomes a
directed case of the ``model_cases`` run.

The reference model is written in SystemVerilog from the interface specification and predicts every output
cycle by cycle. The self-checking testbench is written from the interface specification, independently of
the RTL, and drives only legal traffic. It takes ``SQ_DEPTH`` from ``lsq_pkg`` and never assumes a depth of
its own.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - ``workload``
     - The peak-power stream: store-heavy and aliasing, with the search port, both CAMs and every macro
       active each cycle. Prints ``FIGURE drains_per_kcycle`` and ``FIGURE searches_per_kcycle`` over its
       steady window, and gives the activity for power.
   * - ``latency``
     - Uncontended loads. Prints ``FIGURE fwd_latency_cycles``, the largest arrival-to-result distance,
       and checks the cycles of ``fwd_chk``, ``fwd_squash``, the drain offer and ``cmt_release``.
   * - ``random``
     - Non-aliasing loads with the store queue held full, against the reference model. Prints the measured
       clear rate and the replays.
   * - ``resets``
     - Each reset alone in mid-traffic, with a transfer in exactly the first accepting cycle and none
       earlier, ``rst_n`` alone during AXI traffic, and both resets together.
   * - ``flush``
     - A flush against every stage, store address and data for squashed tags around the flush, reuse, a
       mid-stream flush with the walk's backlog, and flush walks overtaken by releases already owed.
   * - ``saturation``
     - Bursts of 15, 16 and 17 stores to one granule drained with a load every cycle, and the empty clear.
   * - ``axi_tap``
     - The register map and responses, the filter enable and event counters, the TAP instructions, and
       memory test inside and outside reset.
   * - ``review``
     - The directed cases of the design review.
   * - ``model_cases``
     - The counterexamples of the Murphi models as directed cases, each with its stated outcome asserted.
   * - ``mixed``, seeds 1, 2 and 3
     - Random legal traffic against the reference model, with flushes, drain stalls, background AXI
       traffic, a ``CLEAR_EVENTS`` write and a stretch with the filter disabled.

Every run also checks at the ports that no store commits before every older load has committed in an
earlier cycle, the rule for the core in the interface specification.

The reference model follows the interface specification cycle by cycle, with two allowances. A removal
may reach the counters at any edge within its bound, so the testbench checks the bound and accepts either
check result in between, but it checks strictly that no load is CLEAR while a counted or not yet
subtracted store hashes to all four of its counters. The empty clear is noticed only by saturated
counters, so the testbench accepts it one edge either way of the rule and requires it within three edges
of the queue becoming empty.

The RTL asserts the counter invariant on every counter. Every RTL assertion is disabled while the raw
``rst_n`` is low or the rst register is asserted, so that a random power-up state never fires one before
reset has acted. The testbench reads the figures against the goals below. Our own scripts run a scan-shift
simulation through every chain, a short four-state simulation in Icarus in which no control output is
unknown after reset, and measure each target that ``signoff`` does not.

All twelve runs are run by the testbench group of ``signoff``, and every run passes. The ``model_cases``
run drives the counterexamples of the Murphi models as directed cases. The ``workload`` run prints
``FIGURE drains_per_kcycle 1999`` and ``FIGURE searches_per_kcycle 980``, and the ``latency`` run prints
``FIGURE fwd_latency_cycles 7``. Together the runs reach 100% of the RTL's lines and 99.7% of its branches,
and catch all 30 drawn mutants and all 20 in control logic. The one branch not reached is the scan bypass
of the reset synchroniser.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Value
     - Checked by
   * - Core clock
     - 900 MHz at SS, 0.63 V, 100 C
     - ``signoff`` timing, ``func`` at SS and FF
   * - AXI clock, scan shift
     - 450 MHz, 100 MHz
     - ``signoff`` timing
   * - Setup and hold uncertainty
     - 30 ps, 10 ps
     - ``signoff`` timing
   * - Clock skew, insertion
     - 80 ps, 350 ps (420 ps through the divider)
     - Own script
   * - SLVT cells
     - At most 35%
     - Own script
   * - Outline
     - 4:3 at 54%
     - Own script on the routed design
   * - Pin sides, routing layers
     - As in section Floorplan
     - CI script, ``signoff`` routing
   * - Bumps, grid track share
     - 50 um checkerboard, at most 20% of each of M5 to M7
     - Own script
   * - Static drop
     - 2.4% per rail at the workload's power
     - ``signoff`` ir
   * - Scan chains
     - 16, balanced within one flop
     - Own scan-shift simulation, CI script
   * - Drains a kilocycle
     - At least 1,950
     - ``workload`` run
   * - Searches a kilocycle
     - At least 950
     - ``workload`` run
   * - Forwarding latency
     - At most 7 cycles
     - ``latency`` run

RTL freeze
----------

The RTL is frozen from the first full pass (run route6) on. That run's sign-off found nothing in the RTL
to change: the testbench, coverage, mutants, gate simulation of both netlists, equivalence, the RTL match
and the crossings pass, and its open items are physical. An RTL change now needs a reason from a report, a
review or a failing test, and the commit that makes it states that reason.
