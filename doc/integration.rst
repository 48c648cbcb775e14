Harpenden-LSQ integration notes
===============================

Harpenden-LSQ is one hard block, ``lsq``, placed between the core's address-generation pipes to its west and
the L1 data cache to its east. Each of the 32 cores of the server processor carries one. Its ports, results,
registers and the rules that its neighbours keep are given in the interface specification, and its
floorplan, clocks and budgets in the design specification. We refer to their sections here rather than
repeat them.

The figures in these notes come from run release4, which is release 1.2, built by ``make signoff`` from a
clean checkout with an empty build folder, and are kept in the tables, each row with the step that gave it. Its final database is the flow's routed database after the
threshold-voltage ECO, which gave 1 cell on a hold path its slower twin and 31 cells on setup paths their
SLVT twins and changed no wire, and sign-off's figures come from its full runs on that database, the last of
which ended SIGNOFF PASS. The timing models still miss their comparison with the flat block (section Timing
models), and a row that misses its target says so. Figures that rest on the register files' typical-only Liberty view are estimates.

Outline and pins
----------------

The block is placed with its west edge toward the address pipes and its east edge toward the cache.
Its outline is derived in the design specification (section Outline). The abstract view obstructs M1
to M9 over the whole die, so the top routes nothing across the block and reaches it only at its edge pins.

.. list-table:: Outline, run release4
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - Die
     - 183.60 x 137.70 um
     - ``signoff`` placement, full run
   * - Core, utilisation
     - 179.28 x 134.46 um, 53.92% (54% within 0.5 points is the target)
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
chip can balance the tap against the cache's insertion. On release 1.2 (run release4) the insertion delay
and the skew meet their limits with the register-file clock pins included, and every port register lies
within its window of the mean arrival.

.. list-table:: Clock arrival at the block's sinks, run release4, final database, ``func`` mode (ps)
   :header-rows: 1
   :widths: 40 16 16 28

   * - Figure
     - SS
     - FF
     - Source
   * - ``clk`` mean arrival at the registers, from which the port budgets count
     - 298.7
     - 194.0
     - ``signoff`` clocks
   * - ``clk`` port registers, largest distance from the mean (limit 55.6)
     - 25.5
     - 19.0
     - ``signoff`` clocks
   * - ``clk`` registers, earliest to latest
     - 271.5 to 324.2
     - 176.0 to 212.9
     - ``make check-clock``
   * - ``clk`` register-file clock pins, earliest to latest
     - 295.3 to 318.9
     - 188.9 to 206.7
     - ``make check-clock``
   * - ``clk`` insertion at the latest sink, a register (limit 350)
     - 324.2
     - 212.9
     - ``make check-clock``
   * - ``clk`` skew over every sink (limit 80)
     - 52.7
     - 36.9
     - ``make check-clock``
   * - ``axi_clk`` registers, earliest to latest (limit 420)
     - 344.9 to 346.9
     - 223.7 to 225.6
     - ``make check-clock``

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
in the last row of the table, per rail, at the block's pads. VDD is the tighter rail. The share follows the
block's drop of each run and is taken again from the run that the chip integrates.

.. list-table:: Power and static drop, run release4
   :header-rows: 1
   :widths: 34 40 26

   * - Figure
     - Value
     - Source
   * - Power of the peak workload (``workload`` run, TT, 0.70 V)
     - 46.8 mW, of which 17.2 mW the register files, 7.0 mW the clock network and 1.2 mW leakage
     - ``signoff`` power, full run
   * - Bump pads and feed points
     - 12 pads, 54 VDD and 54 VSS points on M9, farthest point of the die 68.8 um (VDD) and 69.4 um
       (VSS) from its pads
     - ``make check-bumps``, final database
   * - Static drop at the workload's power (limit 2.4%)
     - VDD 1.48% (10.4 mV), VSS 1.36% (9.5 mV)
     - ``signoff`` ir, full run
   * - Static drop at 1.25 times that power (limit 3%)
     - VDD 1.85% (13.0 mV), VSS 1.70% (11.9 mV)
     - The row above times 1.25
   * - Share of the 3% (21.0 mV) left for the chip's grid, bumps and package
     - VDD 1.15% (8.0 mV), VSS 1.30% (9.1 mV)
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

.. list-table:: Test results, run release4
   :header-rows: 1
   :widths: 28 46 26

   * - Check
     - Result
     - Source
   * - Scan chains
     - 16 chains holding 10,668 flops. Chains 0, 4, 8 and 12 have 666 flops and return the pattern as
       shifted in, the other twelve have 667 and return it inverted.
     - ``make scan-shift``, final netlist
   * - Scan shift
     - 4096 bits (256 a chain) returned through all 16 chains with no wrong or unknown bit
     - ``make scan-shift``, final netlist
   * - Memory test through the TAP
     - Status 12'h006 after 3 polls, 1220 ns after the start, with 320 writes and 320 reads at each of the
       eight register files over all 64 rows
     - ``make mbist-netlist``, final netlist
   * - ``shift`` mode timing
     - Setup +755.0 ps at SS. Hold +29.1 ps at SS, +17.8 ps at TT and +4.3 ps at FF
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
     - ``write_timing_model`` in the ``func`` mode on the extracted wires, one corner a session
       (section Timing models).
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

The views were written by ``make views`` from run release4's final database after the threshold-voltage
ECO, with its own extraction.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session that has only its own corner's Liberty
loaded. With both corners loaded, the fast model would take the slow corner's clock-to-output and hide
hold misses at the top. The session reads the ``func`` constraints with three changes.

* No input has a driving cell. On the clock port the buffer's delay would be counted into every arc of
  the model, and on a data port into that port's setup and hold, while the top adds its own driver's
  delay at the pin.
* The divided clock ``axi_clk`` is left out, so that ``clk`` reaches the AXI registers through the
  divider's gate. ``write_timing_model`` makes arcs only against clocks that enter at a port, and with
  ``axi_clk`` the AXI ports had none (24 of the 25 timed AXI inputs and 39 of the 40 outputs on run
  route7). In the models the AXI ports are therefore related to ``clk``, and the top gives them two
  ``clk`` periods for setup and the launching edge for hold, as section AXI phase describes.
* The port budgets are left out as well, because they count from ``axi_clk`` and the writer sets port
  delays aside anyway. The worst slack that the session prints covers the internal paths only.

The sessions that wrote the earlier models still read the port budgets, on inputs without drivers. Those
inputs arrived with ideal edges and without the buffer's delay, which gave a worst hold of -16.4 ps at SS
and -11.7 ps at FF. No top sees the block that way.

``make model-compare`` checks each model against the flat block. For each corner, in sessions of their own, it
times the final database on its SPEF with the ``func`` constraints as sign-off reads them, and then a wrapper
that holds only the model, with the same drivers, loads, derates, clocks and case analysis and with the AXI
ports on two ``clk`` periods. It compares the setup and hold requirement at every input, taken at the input of
the port's driver, where the budget applies, and the latest and earliest clock-to-output at every output, all
counted from the ideal clock edge at the block's clock port. A port group without a figure, or a port that
differs by more than 5 ps, fails the check. The tolerance is half the 10 ps hold uncertainty, so that a
model's error cannot take up the margin that the uncertainty keeps at the top. The check fails on a model of
the other corner (the SS model at FF is off by up to 247 ps) and on the earlier models, which have no AXI
arcs.

On run release4's final database after the threshold-voltage ECO, the check fails at both corners, with
58 findings. The table gives, for each group and corner, the flat block and the model at the group's
tightest port in the flat block, their difference (model minus flat) and the largest difference at any
port of the group, in ps. A later setup requirement, an earlier hold requirement, a later earliest
clock-to-output or an earlier latest clock-to-output makes the model optimistic.

===========  =========================  =======  ========  =======  ==========  =======  ========  =======  ==========
Ports        Figure                     SS flat  SS model  SS diff  SS largest  FF flat  FF model  FF diff  FF largest
===========  =========================  =======  ========  =======  ==========  =======  ========  =======  ==========
``ld_*``     setup required             864.7    899.6     +34.8    +34.9       1022.9   1042.3    +19.5    +19.5
``ld_*``     hold required              247.6    226.8     -20.8    -26.8       173.3    161.2     -12.2    -15.5
``sta_*``    setup required             814.6    849.2     +34.6    +46.9       983.2    997.1     +13.9    +22.5
``sta_*``    hold required              240.0    227.8     -12.2    -26.7       168.3    155.5     -12.8    -20.1
``std_*``    setup required             1054.0   1071.9    +17.8    +28.0       1086.8   1098.0    +11.2    +15.4
``std_*``    hold required              240.8    221.8     -19.0    -29.3       165.7    153.0     -12.7    -23.6
``cmt_*``    setup required             1176.8   1200.8    +24.0    +34.5       1176.9   1191.4    +14.4    +16.9
``cmt_*``    hold required              227.6    204.1     -23.6    -27.6       172.4    158.7     -13.7    -15.3
``cmt_*``    clock to output, latest    579.3    572.1     -7.2     -7.2        343.1    340.4     -2.8     -2.8
``cmt_*``    clock to output, earliest  504.6    513.5     +8.8     +8.8        300.7    306.0     +5.2     +5.4
``flush_*``  setup required             1002.2   1031.6    +29.4    +37.2       1052.5   1068.0    +15.5    +21.2
``flush_*``  hold required              247.6    226.9     -20.7    -27.9       175.3    160.4     -14.9    -16.8
``rst_n``    setup required             1000.0   1019.4    +19.3    +19.3       1063.3   1072.2    +8.9     +8.9
``rst_n``    hold required              226.3    203.4     -22.9    -22.9       163.1    146.3     -16.8    -16.8
``drn_*``    setup required             929.0    952.6     +23.6    +23.6       1002.0   1023.1    +21.2    +21.2
``drn_*``    hold required              224.1    199.2     -24.8    -24.8       168.1    153.1     -15.0    -15.0
``drn_*``    clock to output, latest    536.4    529.2     -7.2     -8.8        315.5    311.6     -3.9     -4.0
``drn_*``    clock to output, earliest  371.1    382.0     +10.9    +17.0       228.6    234.7     +6.1     +10.2
``fwd_*``    clock to output, latest    628.4    621.2     -7.1     -9.1        361.1    358.3     -2.8     -4.2
``fwd_*``    clock to output, earliest  418.2    427.2     +9.0     +16.9       258.8    263.8     +5.1     +9.6
``s_axi_*``  setup required             1992.5   2000.4    +7.9     +7.9        2128.2   2131.5    +3.4     -5.2
``s_axi_*``  hold required              181.7    164.4     -17.2    -17.2       152.2    143.0     -9.3     -9.3
``s_axi_*``  clock to output, latest    563.1    556.0     -7.1     -8.7        328.4    325.6     -2.7     -4.1
``s_axi_*``  clock to output, earliest  422.2    432.9     +10.7    +15.7       264.3    271.1     +6.8     +8.5
``tap_*``    setup required             9941.5   9946.3    +4.8     +11.6       9963.2   9967.1    +3.9     +6.2
``tap_*``    hold required              32.4     17.7      -14.7    -17.9       29.7     24.0      -5.7     -7.1
``tap_*``    clock to output, latest    10240.3  10226.4   -13.9    -13.9       10126.7  10121.4   -5.3     -5.3
``tap_*``    clock to output, earliest  10203.5  10198.9   -4.6     -4.6        10110.7  10109.7   -1.0     -1.0
``scan_*``   setup required             1169.7   1195.8    +26.2    +28.3       1173.6   1189.0    +15.4    +15.4
``scan_*``   hold required              225.5    203.0     -22.5    -26.4       170.0    155.7     -14.3    -15.0
``scan_*``   clock to output, latest    549.4    541.5     -7.9     -12.5       329.2    325.7     -3.5     -11.2
``scan_*``   clock to output, earliest  375.6    382.2     +6.7     +12.2       237.6    240.0     +2.3     +7.5
===========  =========================  =======  ========  =======  ==========  =======  ========  =======  ==========

With the arrivals that the block's own budgets give, the worst slack at any port is as follows (ps).

=====  ==========================  =======================  ===========================  ===========================
Check  SS flat                     SS model                 FF flat                      FF model
=====  ==========================  =======================  ===========================  ===========================
setup  49.3 (``sta_addr[58]``)     77.3 (``drn_ready``)     235.5 (``flush_sq_idx[0]``)  250.9 (``flush_sq_idx[0]``)
hold   29.5 (``flush_sq_idx[1]``)  49.3 (``sta_addr[68]``)  5.6 (``flush_lq_idx[5]``)    19.7 (``ld_lq_idx[17]``)
=====  ==========================  =======================  ===========================  ===========================

Where the flat block has +29.5 ps of hold at SS and +5.6 ps at FF at its ports, the models give +49.3 ps
and +19.7 ps. The differences have three causes.

* ``write_timing_model`` sets the derates aside while it writes, so the 5% derates of the constraints are
  missing from the setup and hold arcs, on the clock tree inside the block as well as on the data paths.
  The top's derates act on the clock-to-output arcs but not on the checks. The core's inputs are
  therefore optimistic by 12 to 47 ps at SS and 9 to 24 ps at FF on release4. With the derates unset on
  both sides (``make model-compare MODEL_COMPARE_DERATES=0``) on the same database, the check still fails,
  with 36 findings, but the tightest port of each input group agrees within 5 ps except ``s_axi_*`` setup
  (-9.1 ps) and hold (+6.0 ps) and ``tap_*`` setup (-6.1 ps) and hold (-6.4 ps) at SS and ``sta_*`` setup
  at FF (-5.4 ps), and the worst hold at any port agrees within 3.7 ps at SS (62.0 ps flat, 65.7 ps model)
  and 1.0 ps at FF (28.6 ps, 29.6 ps). At single ports the input checks still differ by up to 15.5 ps
  (``sta_*`` setup at SS) and 12.0 ps (``std_*`` hold at SS), and most of the 36 findings are the
  clock-to-output arcs (the last item below).
* The setup and hold arcs are single values, written with ideal input edges. Ports whose nets run far
  into the block (``std_data``, up to 27 fF) see the slew of the driver in the flat block but not in the
  model, which moved their requirements by up to 19 ps at SS in either direction on run route7.
* The clock-to-output arcs are built from the late delays alone, so the earliest clock-to-output of a
  model is up to 17.0 ps later than the flat block's at SS on release4 (17.9 ps with the derates unset on
  both sides). The latest is 7 to 14 ps earlier, because the load axis of each arc starts from the port's
  own wire.

Until the models carry the derates, the top should time hold at the block's ports on the netlist and SPEF
views rather than on the Liberty models, or keep the difference of the port's group from the table as
extra margin. The check stays in as a miss, and its figures are refreshed by running ``make
model-compare`` on each new final database.
