power6: delay cells on scan inputs alone, leaf balance, SLVT setup step to 25 ps
=================================================================================

This run is the flow at commit 1a2e209 (apart from comments and the floorplan check's growth range,
which the flow does not read): run power5's tree step with delay cells on scan inputs only, held to
10 ps, and the threshold-voltage ECO's setup step raised from a 10 ps to a 25 ps margin, so that the
final database keeps the +20 ps that release 1.4 asks for. It started from run power4's placement
(the floorplan and placement inputs were equal by content) at 8 threads, 12 for detailed routing.

Results
-------

.. code-block:: text

   hold_cells: 10668 scan inputs may take delay cells
   [INFO RSZ-0032] Inserted 1963 hold buffers.
   [INFO RSZ-0032] Inserted 819 hold buffers.
   stage_timing: lsq_func.sdc slow worst setup 32.4 ps, total negative 0.0 ps, worst hold 27.2 ps    (tree)
   stage_timing: lsq_func.sdc slow worst setup 24.4 ps, total negative 0.0 ps, worst hold 27.2 ps    (global route)
   stage_timing: lsq_func.sdc slow worst setup -13.9 ps, total negative -21.8 ps, worst hold 4.2 ps  (routed)
   stage_timing: lsq_func.sdc fast worst setup 206.5 ps, total negative 0.0 ps, worst hold -8.1 ps, total hold -14.9 ps
   eco_hold_swap: fast after, 9 cells swapped, worst setup 206.5 ps, worst hold -3.4 ps
   eco_swap: slow after, 126 cells swapped, worst setup 27.9 ps, worst hold 17.3 ps
   eco_power: swap slow after, swapped 11911 data cells (10787 RVT, 1124 LVT), 9036 registers (9035 RVT, 1 LVT), 684 leaf buffers (505 RVT, 179 LVT), worst setup 25.0 ps, worst hold 13.7 ps
   eco_power: hold fast after, ..., worst setup 203.1 ps, worst hold -5.4 ps

The full sign-off run on the final database (``signoff run signoff/lsq.toml``, 15 min 4 s) ended:

.. code-block:: text

   SIGNOFF FAIL lsq (not signed off): 23 passed; failed: gatesim, slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF: -0.005426 ns (at least 0), scan_in[12] to u_search.fwd_data[55]$_SDFF_PN0_/SI; 1 of 22254 endpoints miss
   fail slew/func/TT: 65.869 ps (at most 60), u_load_cam.g_entry[94].entry_hash_q[8]$_DFF_P_/CLK; 59 of 10731 pins over
   fail slew/func/SS: 11 pins over; worst _085442_/A1 0.3327 ns (at most 0.32), _085572_/A1 0.3324 ns (at most 0.32)
   fail final/test=workload: fails from seed2: BENCH FAIL: 1 errors in run workload, after: BENCH ERROR cycle 13: AXI valid or ready high in reset
   fail cell_area_um2: 10647, recorded as 11008 (within 220)

.. list-table:: Sign-off figures, final database
   :header-rows: 1

   * - Figure
     - power2 (release7)
     - power3
     - power6
   * - Standard-cell power at TT, ``workload`` (mW)
     - 28.12
     - 26.18
     - 26.88 (``power_mw`` 44.13 less 17.24)
   * - Clock / sequential / combinational / leakage (mW)
     - 6.31 / 6.67 / 15.13 / 1.10
     - 4.68 / 6.73 / 14.78 / 1.07
     - 4.94 / 7.19 / 14.76 / 1.07
   * - Setup, SS (ps)
     - +27.6
     - +2.6 (flow)
     - +26.5
   * - Hold, FF (ps)
     - +8.5
     - +2.4 (flow)
     - -5.5 (shift), -5.4 (func)
   * - Clock slew at TT (ps)
     - 40.5
     - not read
     - 65.9, 59 pins over 60
   * - ``clk`` insertion / skew at SS, register files included (``make checks``)
     - 323.9 / 52.6
     - not read
     - 328.8 / 58.9
   * - Port registers from the mean, SS (ps)
     - 27.1
     - not read
     - 36.2
   * - Static drop VDD / VSS
     - 1.47% / 1.33%
     - not read
     - 1.35% / 1.89%
   * - Cells / hold cells / SLVT share
     - 75,767 / 4,928 / 2.04%
     - 71,789 / 1,933 / not read
     - 72,076 / 3,083 / 1.53%
   * - Die / utilisation
     - 25,281.7 um2 / 53.92%
     - 24,397.3 um2 / 54.24%
     - 24,397.3 um2 / 54.36%

DRC, LVS, IR, placement, the bench, coverage and mutants passed, and ``make checks`` passed (outline,
SLVT, clock insertion and skew, grid tracks, bumps). The record group failed because ``runs/signoff.csv``
holds run power2's figures, and it was not rewritten, since the run is not signed off.

Detailed routing ended with no violation. Setup fell by 38 ps from global route to the routed
database, against a gain of 3 ps in run power3 and of 16 ps in release 1.2; the SLVT step mended it
with 126 cells. Hold at FF did not hold:

.. code-block:: text

   -8.1 min | scan_in[12] (input port)             -> u_search.fwd_data[55]$_SDFF_PN0_/SI
   -3.2 min | u_axi_regs.g_event[2].count[5] (clk)  -> u_axi_regs.s_axi_rdata[6]/SI (axi_clk)
   -2.1 min | flush_sq_idx[6] (input port)          -> flush_sq_idx_r[6]$_DFF_P_/D
   -1.5 min | u_axi_regs.g_event[6].count[1] (clk)  -> u_axi_regs.s_axi_rdata[1]/SI (axi_clk)

These are paths from input ports and from ``clk`` into ``axi_clk``, which lost 13 to 18 ps of hold from
the tree stage to the routed database, far more than the scan links inside one clock (up to 6 ps in run
power3). One of them, ``flush_sq_idx[6]``, kept the 15 ps margin and ends at a functional D pin, so a
larger scan margin alone would not have mended it. The threshold-voltage steps cannot: the hold step
found nothing slower to swap after 9 cells, and the power step then made the worst path 2 ps worse and
had none of its cells to give back.

Hold cells by the endpoints that they feed (run power1's classes):

.. list-table::
   :header-rows: 1

   * - Class
     - release 1.2
     - power6
   * - Scan inputs only
     - 3,306 (with shared)
     - 872
   * - Input ports
     - 776
     - 1,136
   * - Register-file inputs (and shared)
     - 589
     - 667
   * - Functional D
     - 223
     - 371
   * - ``clk`` and ``axi_clk``, clock gates
     - 29, 5
     - 34, 3
   * - Total
     - 4,928
     - 3,083 (2,193 ``BUFx2``, 890 ``HB4xp67``)

The scan inputs took 2,434 fewer cells, but every other class took more, since the leaves' spread is
wider than with dummy loads and ``BUFx12`` leaves.

Not met and not done
--------------------

* Hold at FF in both modes (-5.5 ps on ``scan_in[12]``), so the run is not signed off, and the flow at
  commit 1a2e209 does not pass ``make signoff``. The fix that the project's own rules point to is a scripted
  hold-buffer ECO on the routed database for the last misses, which does not exist yet, or a larger
  margin for port and cross-clock paths at the tree stage, whose cost in cells was not measured.
* The gate-level simulation of the final netlist failed every test with the second random start state
  (``seed2``): an AXI valid or ready output was high in reset at cycle 13. The same RTL passed it in
  release 1.4 as released, and run power3's final netlist passed the same check afterwards
  (``signoff run --only gatesim``, 24 of 24). Between the two runs lie the shared mask ties, the scan
  flop sizes (``core_rst``, the core's reset register, became an ``SDFHx4``), the 60 um branch span, the
  leaf balance, the delay cells on scan inputs alone and the 25 ps SLVT step. Two copies of power6's final
  database with the scan flops set back to ``SDFHx1``, ``core_rst`` alone and all 291, failed the same way
  (``signoff run --only gatesim -D stage=...``), so the flop sizes are not the cause. A third copy with
  the 504 mask tie cells put back failed the same check from the first random start state instead of
  the second. The failure therefore depends on the start state that each netlist gets: some power-up
  states leave an AXI output high in reset at cycle 13 on this netlist. Whether a flow change made such
  states possible, or the same states would fail release7's netlist too, and which registers decide it,
  was not found. ``make xcheck`` passed on the netlist that it reads.
* The same probe on release7's final database, the signed-off release 1.4, with 504 unconnected tie
  cells added and nothing else changed, failed the same way from the first start state (12 tests; with
  one added cell it passed 24 of 24). The weakness is therefore in release 1.4 as signed off as well,
  and its passing gate-level run rested on the start states that its netlist happened to get. The RTL
  has it too: the sign-off build's RTL bench binary, run by hand with Verilator's random initial values
  (``+verilator+rand+reset+2 +verilator+seed+N +test=latency``), failed with the same error for 4 of 30
  seeds (7, 12, 14 and 20). A waveform of seed 7 (the same build with tracing, outside the repository)
  shows the cause. Both resets are asserted from time 0, so ``divider_stop`` holds ``axi_clk`` stopped
  until 13.9 ns, and ``s_axi_arready`` and ``s_axi_rvalid`` keep their power-up value 1 through the whole
  reset. The first ``axi_clk`` edge, at 16.1 ns, clears them, but the bench checks the outputs just
  before that edge, while the restart hold still keeps the AXI registers in reset. The AXI registers are
  reset synchronously on ``axi_clk`` (no ASAP7 scan flop has an asynchronous reset), and nothing drives
  the outputs low while that clock is stopped.
* Clock slew at TT: 59 register clock pins over 60 ps. The worst sits on
  ``clkbuf_0_u_load_cam.g_entry[94].entry_clk``, the root buffer of a collapsed entry branch, which
  drives 33 registers over 51 um: the leaf balance made it a ``BUFx6f`` by slew on placement estimates,
  and the power step then gave it the RVT twin.
* Data slew at SS: 11 pins over 0.32 ns (release7's worst was 0.3155 ns). Whether the power step's
  RVT twins caused them was not read.
* Power 26.88 mW against 26.6 mW, 0.70 mW above run power3, of which 0.46 mW sequential and 0.26 mW
  clock. The run differs from power3 in its larger scan flops, the leaf balance (122 leaves back to
  ``BUFx12``) and 1,150 more hold cells; the share of each was not measured.
* Cells 72,076 against 71,000 and hold cells 3,083 against 2,464.
* ``make views``, ``make model-compare``, ``make xcheck``, ``make scan-shift`` and ``make mbist-netlist``
  were not run on this database, nor any clean-checkout release run.
