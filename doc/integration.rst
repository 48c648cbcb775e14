Harpenden-LSQ integration notes
===============================

Harpenden-LSQ is one hard block, ``lsq``, placed between the core's address-generation pipes to its west and
the L1 data cache to its east. Each of the 32 cores of the server processor carries one. Its ports, results,
registers and the rules that its neighbours keep are given in the interface specification, and its
floorplan, clocks and budgets in the design specification. We refer to their sections here rather than
repeat them.

The figures in these notes come from run release10, which is release 1.4 as handed off, built from a clean
checkout with an empty build folder and an empty ``HOME`` and kept in the tables, each row with the step
that gave it. Sign-off's figures come from its full runs on the final database, which ended SIGNOFF PASS.
Figures that rest on the register files' typical-only Liberty view are estimates.

Outline and pins
----------------

The block is placed with its west edge toward the address pipes and its east edge toward the cache.
Its outline is derived in the design specification (section Outline). The abstract view obstructs M1
to M9 over the whole die, so the top routes nothing across the block and reaches it only at its edge pins.

.. list-table:: Outline, run release10
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - Die
     - 181.44 x 136.08 um
     - ``signoff`` placement, full run
   * - Core, utilisation
     - 177.12 x 132.84 um, 53.86% (54% within 0.5 points is the target)
     - ``signoff`` placement, full run

Each port group has its own edge, as the data flow runs (design specification, section Pins). The order of
the pins along an edge is left to the pin placer, so the top takes their positions from the abstract view
of the run that it integrates.

.. list-table::
   :header-rows: 1
   :widths: 10 8 30 8 44

   * - Edge
     - Layer
     - Ports
     - Pins
     - Neighbour
   * - West
     - M4
     - ``ld_*``, ``sta_*``, ``std_*``
     - 496
     - The core's address-generation pipes.
   * - East
     - M4
     - ``fwd_*``, ``drn_*``, below the register-file array
     - 330
     - The core's load-result path and the L1 data cache.
   * - South
     - M5
     - ``clk`` at the south-west corner, then ``rst_n``, ``cmt_*``, ``flush_*`` and ``s_axi_*``
     - 131
     - The core's clock spine, reset controller, commit and flush logic, and the AXI4-Lite interconnect.
   * - North
     - M5
     - ``scan_*``, ``tap_*``, on the west half of the edge
     - 39
     - The chip's test controller.

``clk`` is a single M5 pin on the south edge, 2 um east of the core's west edge (4.16 um from the die's
south-west corner). The supply pins are described under Power.

Clocks
------

``clk`` enters at the south-west corner, where the core's spine taps it. The port budgets of the interface
specification (section Ports) count from the mean arrival of ``clk`` at the block's registers, not from the
``clk`` pin. The constraints set each budget against the register whose arrival lies nearest that mean over
all corners, and the constraint views name that register. An input with a budget of 445 ps must therefore
settle 445 ps after the clock edge reaches the block's registers on average, which is the mean arrival plus
445 ps after the edge at the ``clk`` pin. An output budget counts from the same point.

The top keeps the budgets when it balances the tap so that the block's mean arrival matches the arrival at
the registers of the core and the cache that talk to it. Each budget then counts from the neighbour's own
clock edge. The block's port registers lie close to the mean, and sign-off times every port path with the
real arrival of its register, so that spread is closed inside the block and the top adds nothing for it.
The timing models count their arcs from the edge at the ``clk`` pin (section Timing models), so they carry
the insertion delay themselves.

The insertion delay is capped at 350 ps (design specification, section Clocks, resets and modes) so that the
chip can balance the tap against the cache's insertion. On run release10 the insertion delay and the skew
meet their limits with the register-file clock pins included, and every port register lies within its
window of the mean arrival. The power step slowed some early leaf buffers of the tree, and no register
arrives after the latest register of its clock before that step.

.. list-table:: Clock arrival at the block's sinks, run release10, final database, ``func`` mode (ps)
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` mean arrival at the registers, from which the port budgets count
     - 308.7
     - 197.9
     - ``signoff`` clocks
   * - ``clk`` port registers, largest distance from the mean (limit 55.6)
     - 28.4
     - 23.6
     - ``signoff`` clocks
   * - ``clk`` registers, earliest to latest
     - 277.9 to 333.5
     - 179.2 to 221.5
     - ``make check-clock``
   * - ``clk`` register-file clock pins, earliest to latest
     - 290.7 to 322.0
     - 185.1 to 207.4
     - ``make check-clock``
   * - ``clk`` insertion at the latest sink, a register (limit 350)
     - 333.5
     - 221.5
     - ``make check-clock``
   * - ``clk`` skew over every sink (limit 80)
     - 55.7
     - 42.3
     - ``make check-clock``
   * - ``axi_clk`` registers, earliest to latest (limit 420)
     - 367.7 to 370.9
     - 236.2 to 243.7
     - ``make check-clock``

Two skew figures are reported, and they span different sinks. ``make check-clock`` takes each clock alone,
at SS and at FF, over its registers and, for ``clk``, the register files' clock pins too, and holds each to
the specification's 80 ps limit: 55.7 ps at SS and 42.3 ps at FF for ``clk``, 3.2 ps at SS and 7.5 ps at FF
for ``axi_clk``. Sign-off's ``clock_skew_ns`` reads 93.1 ps on run release10. It equals, to 0.1 ps, the
distance from the earliest ``clk`` register (277.9 ps) to the latest ``axi_clk`` register (370.9 ps) at SS, which ``make
check-clock`` lists. It therefore spans the registers of both clocks together, counts the extra insertion
of the divider's gate on the ``axi_clk`` branch, and leaves out the register-file pins. The 80 ps limit is held to the figures of ``make check-clock``. Every
path between the two clocks is timed with the real arrival at both ends, so the distance between the two
branches is no margin that the top must keep.

The tightest hold margin in the block is 6.0 ps at FF in both modes, on top of the 10 ps hold uncertainty,
on an internal path from ``u_load_cam.g_entry[91].entry_mask_q[5]`` to ``u_load_cam.g_entry[85].entry_mask_q[7]``
(sign-off's hold reports at FF, run release10). The tightest port figures are given under Timing models.

The block makes ``axi_clk`` itself from ``clk`` and never exports it. The AXI side sees it only through
``s_axi_phase`` (section AXI phase). ``tap_tck`` is asynchronous to ``clk``. In the ``shift`` mode ``clk``
runs at 100 MHz.

Resets and their order
----------------------

We recommend this order at power-up, with ``clk`` running throughout.

#. Assert ``rst_n``, ``s_axi_aresetn`` and ``tap_trst_n``. Hold the two functional resets until both are
   seen at one ``clk`` edge inside the block. ``rst_n`` passes one register and ``s_axi_aresetn`` a
   two-flop synchroniser, so a few cycles of overlap are enough. This initialises the clock divider, whose
   state is unknown before (interface specification, section Both resets). ``tap_trst_n`` resets the TAP
   and the memory-test engine (section Test reset). TMS alone resets the TAP but not the engine, so the
   chip must drive ``tap_trst_n`` low at power-up.
#. If the memory test is wanted, release ``tap_trst_n`` with TMS high and run the test through the TAP
   (section Test access) while ``rst_n`` is still low.
#. Release ``rst_n`` and ``s_axi_aresetn`` in either order. The first accepting cycles are given in the
   interface specification (section Resets).
#. Hold ``tap_trst_n`` low while the TAP is not in use, or release it with TMS high.

In operation either functional reset may be asserted alone, with the effects given in the interface
specification (section Resets). The reset controller changes ``s_axi_aresetn`` only after an ``axi_clk``
edge, that is, at the end of a cycle in which ``s_axi_phase`` is 1, except while both resets are asserted
and ``axi_clk`` is held.

Rules for the core and the cache
--------------------------------

The block is verified only on traffic that keeps the rules of the interface specification, since the
testbench drives nothing else. A neighbour that breaks a rule is outside what was verified.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Rule
     - Kept by
     - Interface specification, section
   * - Order and overlap of the resets at power-up
     - Reset controller
     - Resets (Both resets, Test reset)
   * - Store allocation within the queue depth, and reuse of an entry only after ``cmt_release`` shows it
     - Core
     - Rules for the core and the cache (Core), and Commit, drain and release
   * - Load commit no earlier than its window after the last address of an older store, and only without
       a squash
     - Core
     - Rules for the core and the cache (Core)
   * - Store commit in order, after its address and data, and after every older load
     - Core
     - Rules for the core and the cache (Core)
   * - Tags after a flush and after a core reset
     - Core
     - Flush, and Rules for the core and the cache (Core)
   * - Drain lane 0 written before lane 1
     - Cache
     - Rules for the core and the cache (Cache), and Where requests meet
   * - Visibility of a transferred store to later loads
     - Cache
     - Rules for the core and the cache (Cache)

The release delay of the block rests on the cache's visibility window (design specification, section
Release delay), so a cache that needs longer must be raised with us before integration. ``drn_ready`` may
stay low for any number of cycles. A REPLAY answer, from the check or from the search, means that the core
sends the load again.

AXI phase
---------

The register port runs at half the core clock on ``axi_clk``, which stays inside the block. An interconnect
on ``clk`` uses ``s_axi_phase`` as its clock enable. It changes the AXI inputs only at the end of a cycle in
which ``s_axi_phase`` is 1, and samples the AXI outputs at the end of such a cycle. Paths between the
interconnect and the block then have two ``clk`` periods, which the AXI budgets assume, and the
interconnect's constraints carry that multicycle with the phase as its reason. ``s_axi_phase`` itself
leaves a ``clk`` flop with the budget of the drain outputs (interface specification, section Ports). After
both resets the divider restarts, so the interconnect follows ``s_axi_phase`` rather than counting cycles.

Power
-----

The supply pins are the M9 straps of VDD and VSS, 1.8 um wide, with a strap of each net every 6 um across
the core. The M8 straps below them and the grid down to the cell rails stay inside the block (grid note,
section Straps). The bumps are 16 um pads on a 50 um lattice centred on the die, VDD and VSS in a
checkerboard, 4 columns by 3 rows with VDD at the south-west site (grid note, section Bumps). Each pad feeds
the M9 straps of its own net that pass under it, and sign-off fed each rail at exactly these points. The
drop figures hold only for this pattern, so the chip's bump map must put a pad of the same net on each site.

Sign-off's ir group computes the static drop of each rail at the power of the ``workload`` run itself, at
the typical corner (0.70 V), and judges it against 2.4%. It does not scale the power. The requirements limit
the drop to 3% at 1.25 times that power, and since a static drop is proportional to the current, 2.4% at
the workload's power is the same limit (design specification, section Power and IR drop). The figures at
1.25 times the power below are sign-off's multiplied by 1.25.

The drop in the chip's grid, bumps and package adds to the block's own. The block's limit takes the whole
3%, so it leaves no share for the levels above it, and we budget them from the block's measured drop
instead. At 1.25 times the workload's power, the chip's grid, bumps and package may drop at most the share
in the last row of the table, per rail, at the block's pads. VSS is the tighter rail. The share follows the
block's drop of each run and is taken again from the run that the chip integrates.

.. list-table:: Power and static drop, run release10
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - Power of the peak workload (``workload`` run, TT, 0.70 V)
     - 44.1 mW, of which 17.2 mW the register files, 5.1 mW the clock network and 1.1 mW leakage
       (release 1.2: 46.8 mW, 7.0 mW in the clock network)
     - ``signoff`` power, full run
   * - Bump pads and feed points
     - 12 pads, 45 VDD and 54 VSS points on M9, farthest point of the die 67.7 um (VDD) and 68.2 um
       (VSS) from its pads
     - ``make check-bumps``, final database
   * - Static drop at the workload's power (limit 2.4%)
     - VDD 1.19% (8.3 mV), VSS 1.34% (9.4 mV)
     - ``signoff`` ir, full run
   * - Static drop at 1.25 times that power (limit 3%)
     - VDD 1.49% (10.4 mV), VSS 1.67% (11.7 mV)
     - The row above times 1.25
   * - Share of the 3% (21.0 mV) left for the chip's grid, bumps and package
     - VDD 1.51% (10.6 mV), VSS 1.33% (9.3 mV)
     - 3% less the row above

Test access
-----------

Scan
   Sixteen chains run on ``clk``, chain *k* from ``scan_in[k]`` to ``scan_out[k]`` on the north edge,
   through every flop except the TAP's. The ``shift`` mode sets ``scan_mode`` and ``scan_en`` to 1 and runs
   ``clk`` at 100 MHz, with 4.0 ns budgets at every port (interface specification, section Ports).
   ``scan_en`` opens every clock gate, the divider's included, and ``scan_mode`` makes the internal resets
   controllable from the ports (design specification, section Modes). The chains are balanced within one
   flop and ordered by placement, so their lengths can change from run to run. The kit's scan flop has an
   inverting output only, so a chain with an odd number of flops and inverters returns its pattern
   inverted.

TAP
   The TAP has the IEEE 1149.1 state machine and a 4-bit instruction register that captures 4'b0001, but no
   boundary-scan register, so the chip's test controller reaches it as an embedded TAP. ``tap_tck`` runs
   at 20 ns. The instructions and the status bits are defined in the interface specification (section
   Test-access port and memory test), and the table gives the codes that a test program uses.

Memory test
   With ``rst_n`` held low, load ``MBIST_START`` and pass a 1 through Update-DR. Then load
   ``MBIST_STATUS`` and capture it until ``BUSY`` is clear. Keep ``rst_n`` low until then, or the run is
   aborted. The engine runs March C- on all eight register files at ``clk`` speed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Instruction or status
     - Code
     - Meaning
   * - ``IDCODE``
     - 4'b0010
     - 32-bit DR reading 32'h14C5_1001, selected in Test-Logic-Reset.
   * - ``MBIST_START``
     - 4'b1000
     - 1-bit DR. Update-DR with a 1 requests a run.
   * - ``MBIST_STATUS``
     - 4'b1001
     - 12-bit DR with the status below.
   * - ``BYPASS``
     - 4'b1111, and every unlisted code
     - 1-bit DR.
   * - No run since the test reset
     - 12'h000
     - Every bit clear.
   * - Run in progress
     - 12'h001
     - ``BUSY`` alone.
   * - Run passed
     - 12'h006
     - ``DONE`` and ``PASS``, every ``FAIL`` bit clear.
   * - Run failed
     - ``DONE`` with ``FAIL`` bits
     - Bits 11 to 4 name the failing register files, 12'h202 when only macro 5 fails. Macros are numbered
       as in the interface specification.
   * - Start refused or run aborted
     - ``REFUSED`` (bit 3)
     - The start came while ``rst_n`` was high, or ``rst_n`` was released during the run.

The scan shift and memory-test simulations on the final netlist are part of the hand-off. Both simulate the
netlist written from the final database in Icarus, with the kit's cell models and 10 ps on every flop
output, and check function only. Timing in the ``shift`` mode is sign-off's. No test patterns have been
generated for the block, and only the shift path of the chains has been simulated.

.. list-table:: Test results, run release10
   :header-rows: 1
   :widths: 28 46 26

   * - Check
     - Result
     - Source
   * - Scan chains
     - 16 chains holding 10,682 flops. Chains 0, 2, 5, 8, 10 and 13 have 667 flops and return the pattern
       inverted, the other ten have 668 and return it as shifted in.
     - ``make scan-shift``, final netlist
   * - Scan shift
     - 4096 bits (256 a chain) returned through all 16 chains with no wrong or unknown bit
     - ``make scan-shift``, final netlist
   * - Memory test through the TAP
     - Status 12'h006 after 3 polls, 1220 ns after the start, with 320 writes and 320 reads at each of the
       eight register files over all 64 rows
     - ``make mbist-netlist``, final netlist
   * - ``shift`` mode timing
     - Setup +698.8 ps at SS. Hold +7.8 ps at SS, +7.6 ps at TT and +6.0 ps at FF
     - ``signoff`` slack, full run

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
     - The flat block's own timing in the ``func`` mode on the extracted wires, over a grid of drivers
       and loads, one corner a session (section Timing models).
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

The constraint files keep the driving cell and the 5 fF loads of the interface specification. The kit's
extraction rules hold a single process model, so there is one SPEF, and both timing models are written
from it. Only the cells' Liberty differs between the corners.

The views were written by ``make views`` from run release10's final database after the threshold-voltage
ECO, with its own extraction.

Timing models
~~~~~~~~~~~~~

Each model is written from the flat block's own timing on the final database and its extraction, with
the ``func`` constraints and their derates, one corner a session (``scripts/model_timing.tcl``). Every
input is driven in turn by BUFx12f, BUFx6f, BUFx4 and the interface specification's BUFx2, and every
output is loaded with 1, 5, 15 and 40 fF. For each point of that grid the session records the setup and
hold requirement of every input for each data edge, and the latest and earliest arrival of every output
for each output edge and launching clock edge. The top will see each input pin as a lumped load on its
driver, so a small design of lumped pins with the same drivers and derates gives the transition and the
driver delay that the top computes at each pin (``scripts/model_slews.tcl``). The tables are written on
those transitions, and the driver delays are taken out of the figures, since the top adds its own
(``scripts/model_liberty.py``). Each model therefore holds these arcs.

.. list-table:: Arcs of the timing models
   :header-rows: 1
   :widths: 26 30 44

   * - Arc
     - Axes
     - Figure
   * - ``setup_rising``, ``hold_rising`` (``recovery`` and ``removal`` for ``tap_trst_n``)
     - transition at the clock pin, transition at the data pin
     - the requirement against the clock pin, with the 5% derates and the register files' 10% derates in
   * - ``rising_edge`` or ``falling_edge``, two arcs an output
     - transition at the clock pin, load at the output
     - the latest clock-to-output (``sdf_cond`` ``latest``) and the earliest (``sdf_cond`` ``earliest``),
       with their transitions

The AXI ports are related to ``clk``. The divided clock stays inside the
model, and the top gives the AXI inputs and outputs two ``clk`` periods for setup and the launching edge for
hold, aligned to ``s_axi_phase`` (section AXI phase). ``tap_*`` is related to ``tap_tck``. The ports that
the logic does not read (``s_axi_arprot``, ``s_axi_awprot`` and others) and the constant ``scan_en`` and
``scan_mode`` of the ``func`` mode have no arcs.

The top must take note of three points.

* The figures already hold the block's derates, so the top sets the model's own cell derate to 1
  (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the ``lsq`` cell) while it keeps its
  derates elsewhere. A top that forgets this only loses margin, because its derates then make every
  latest clock-to-output later and every earliest one earlier.
* The latest and earliest clock-to-output are two arcs of the same kind, which OpenSTA keeps apart by their
  ``sdf_cond`` label and takes the later for late paths and the earlier for early paths. A reader that
  keeps only the first arc between two pins would time both with the latest figure. Other timers have not
  been tried.
* The figures carry no clock reconvergence credit. The port budgets count from a register inside the block
  (section Clocks), and in the flat block the clock path that such a register shares with the
  capturing register earns a credit at the port. A launching register at the top shares no path inside
  the block, so the credit is not the top's to take. Only the AXI inputs carry one, through the divider's
  gate. Against the flat block with the credit, the model has 34.0 ps less setup margin and 21.9 ps less
  hold margin at the AXI inputs at SS (21.3 ps and 10.3 ps at FF), and every other group is the same.
  These differences were measured on release 1.3's database and not again on release 1.4's.

``make model-compare`` checks each model against the flat block. For each corner and boundary, in sessions
of their own, it times the final database on its SPEF with the ``func`` constraints as sign-off reads them,
without the reconvergence credit, and then a wrapper that holds only the model, with the same drivers,
loads, derates, clocks and case analysis and with the AXI ports on two ``clk`` periods. The boundaries are
the constraints' own (BUFx2 at every input, 5 fF at every output) and another one between the grid's points
(BUFx3 at every input, 10 fF at every output). It compares the setup and hold requirement at every input,
taken at the input of the port's driver, where the budget applies, and the latest and earliest
clock-to-output at every output, all counted from the ideal clock edge at the block's clock port. A port
group without a figure, or a port that differs by more than 5 ps, fails the check. The tolerance is half
the 10 ps hold uncertainty, so that a model's error cannot take up the margin that the uncertainty keeps at
the top. ``make model-compare-fault`` moves the hold arc of ``ld_addr[105]`` in the SS model 10 ps earlier
and must see the check fail on that port alone.

On the final database of run release10, the check passes at both corners and both boundaries. The table
gives, for each group, the flat block and the model at the group's tightest port in the flat block, in ps,
at the constraints' boundary, with the largest difference (model minus flat) at any port of the group at
either boundary. A later setup requirement, an earlier hold requirement, a later earliest clock-to-output
or an earlier latest clock-to-output would make the model optimistic.

===========  =========================  =======  ========  ==========  =======  ========  ==========
Ports        Figure                     SS flat  SS model  SS largest  FF flat  FF model  FF largest
===========  =========================  =======  ========  ==========  =======  ========  ==========
``ld_*``     setup required             803.7    803.7     +0.5        998.3    998.3     +0.2
``ld_*``     hold required              209.5    209.5     -0.2        157.8    157.8     -0.1
``sta_*``    setup required             811.3    811.3     -0.9        979.2    979.2     +0.3
``sta_*``    hold required              230.0    230.0     -0.9        158.3    158.3     -0.4
``std_*``    setup required             947.2    947.2     -1.0        1047.8   1047.8    -0.4
``std_*``    hold required              269.2    269.2     -1.3        172.7    172.7     -0.4
``cmt_*``    setup required             1109.9   1109.9    +0.5        1147.5   1147.5    +0.1
``cmt_*``    hold required              204.9    204.9     -0.1        159.4    159.4     -0.1
``cmt_*``    clock to output, latest    646.9    646.9     -0.2        363.4    363.4     -0.1
``cmt_*``    clock to output, earliest  544.6    544.6     +0.1        308.4    308.4     +0.1
``flush_*``  setup required             966.8    966.8     +0.5        1063.0   1063.0    -0.2
``flush_*``  hold required              231.1    231.1     -0.9        166.0    166.0     -0.3
``rst_n``    setup required             983.1    983.1     +0.5        1059.0   1059.0    +0.1
``rst_n``    hold required              190.0    190.0     -0.1        151.5    151.5     +0.0
``drn_*``    setup required             907.8    907.8     +0.4        960.4    960.4     +0.1
``drn_*``    hold required              202.5    202.5     -0.1        149.0    149.0     -0.1
``drn_*``    clock to output, latest    657.2    657.2     -0.3        355.3    355.3     -0.1
``drn_*``    clock to output, earliest  393.4    393.4     +0.3        237.3    237.3     +0.2
``fwd_*``    clock to output, latest    766.5    766.5     -0.4        413.5    413.5     -0.2
``fwd_*``    clock to output, earliest  440.5    440.5     +0.3        261.4    261.4     +0.2
``s_axi_*``  setup required             1642.8   1642.8    +0.4        1976.7   1976.7    +0.1
``s_axi_*``  hold required              154.4    154.4     -0.2        143.7    143.7     -0.1
``s_axi_*``  clock to output, latest    626.2    626.2     -0.2        356.8    356.8     +0.2
``s_axi_*``  clock to output, earliest  457.6    457.6     +0.5        270.7    270.7     +0.3
``tap_*``    setup required             9862.1   9862.1    -0.1        9928.6   9928.6    +0.2
``tap_*``    hold required              12.1     12.1      -0.3        21.5     21.5      +0.1
``tap_*``    clock to output, latest    10273.9  10273.9   -0.1        10134.8  10134.8   +0.1
``tap_*``    clock to output, earliest  10226.7  10226.7   -0.1        10116.1  10116.1   +0.1
``scan_*``   setup required             1043.5   1043.5    +0.5        1124.4   1124.4    -0.2
``scan_*``   hold required              246.8    246.8     -0.6        165.9    165.9     -0.2
``scan_*``   clock to output, latest    659.7    659.7     -0.3        367.0    367.0     -0.1
``scan_*``   clock to output, earliest  412.7    412.7     +0.8        247.0    247.0     +0.2
===========  =========================  =======  ========  ==========  =======  ========  ==========

At the constraints' boundary every point is a point of the grid, and the model gives the flat block's
figures to 0.05 ps. At the other boundary the tables interpolate between their points, and the largest
difference is 1.3 ps (``std_*`` hold at SS). With the arrivals that the block's own budgets give, the worst
slack at any port is the same in the model and in the flat block at the constraints' boundary: setup 20.7
ps (``drn_ready``) and hold 16.1 ps (``std_data[68]``) at SS, setup 193.7 ps (``drn_ready``) and hold
11.5 ps (``std_data[68]``) at FF.

The models reproduce the flat block only as far as a Liberty cell can. The requirement of an input does not
depend on the load of any output in them, nor the clock-to-output on any input's driver, which holds in the
block because no path runs from an input to an output. A driver outside the grid's range, or a top wire in
front of a pin that is long beside the pin's own net, is looked up by extrapolation or with a transition
that the block did not see, and was not checked. ``make model-compare`` is run again on each new final
database.
