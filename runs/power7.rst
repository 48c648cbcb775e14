power7: AXI reset mend, routing allowance for port hold, slew guards in the power step
====================================================================================

This run is the flow at commit 5752f32, built from synthesis at 8 threads (12 for detailed routing) in
a clone with a build folder of its own. It carries three changes against run power6.

* RTL. The clock divider's gate is also enabled while both resets stop the divider, so the AXI
  registers, which are reset synchronously, see ``clk`` edges in the double reset and drive their valid
  and ready outputs low (specification, section Resets). Before the change, the sign-off build's RTL
  bench run by hand with Verilator's random initial values (``+verilator+rand+reset+2``, seeds 1 to 30,
  each of the twelve bench runs) failed 48 of 360 runs with ``AXI valid or ready high in reset``; with
  it, 360 of 360 passed. The four-state check (``make xcheck``) now holds those outputs at 0 from the
  third ``clk`` edge of the double reset, and fails on the old divider from a stopped power-up state.
* Hold after the tree. The one-corner repair sessions lower the inputs' minimum delays and raise the
  hold uncertainty between ``clk`` and ``axi_clk`` by 15 ps (``LSQ_PORT_HOLD_ALLOWANCE``), since those
  paths lost 13 to 18 ps of hold in routing in run power6.
* Power step. A swapped cell is given back where it drives a pin over 300 ps at SS (data) and, in a new
  session at the typical corner, a swapped leaf whose registers see more than 57 ps.

Results
-------

.. code-block:: text

   cts_hold: lsq_flow.sdc fast with the routing allowance of 15 ps, worst hold -16.0 ps, total hold -217.8 ps
   cts_hold: lsq_flow.sdc fast after, 665 new or resized cells, worst setup 207.8 ps, worst hold 10.0 ps
   stage_timing: lsq_func.sdc slow worst setup -0.4 ps ... worst hold 26.3 ps      (tree)
   stage_timing: lsq_func.sdc slow worst setup 9.6 ps ... worst hold 29.2 ps       (global route)
   stage_timing: lsq_func.sdc slow worst setup 11.6 ps ... worst hold 27.6 ps      (routed)
   stage_timing: lsq_func.sdc fast worst setup 226.4 ps ... worst hold 3.6 ps      (routed)
   eco_hold_swap: fast after, 1 cells swapped, worst setup 226.4 ps, worst hold 5.9 ps
   eco_swap: slow after, 40 cells swapped, worst setup 29.7 ps, worst hold 27.6 ps
   eco_power: slew typical after, ... 686 leaf buffers (532 RVT, 154 LVT)          (2 leaves given back)
   eco_power: setup slow after, ... worst setup 19.0 ps, worst hold 10.1 ps
   eco_power: hold fast after, ... worst setup 207.9 ps, worst hold 2.9 ps

Routing cost the worst setup path nothing this time (+9.6 ps at global route, +11.6 ps routed), and the
worst hold at FF fell from 10.0 ps at the tree stage to 3.6 ps routed, where run power6 reached -8.1 ps.

The full sign-off run on the final database (``make signoff``, sign-off part 14 min) ended:

.. code-block:: text

   SIGNOFF FAIL lsq (not signed off): 26 passed; failed: clocks, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail slew/func/TT: 75.653 ps (at most 60), u_store_cam.g_entry[60].entry_mask_q[6]$_DFF_P_/CLK; 18 of 10731 pins over
   fail power_mw: 43.907, recorded as 45.341 (within 0.907)

Every other check passed, the gate-level simulation among them (24 of 24). The record group failed
because ``runs/signoff.csv`` held run power2's figures. Of the project's own checks that ``make signoff``
runs next, ``make checks``, ``make xcheck`` (the check as it stood at commit 5752f32) and ``make
mbist-netlist`` passed. ``make scan-shift`` failed with ``scan_netlist: chain 0 passes through
HB4xp67_ASAP7_75t_R hold14138``: its chain tracer knew buffers and inverters, not the delay cells that
the revised flow puts on scan links. With the tracer taking ``HB`` delay cells as buffers, the same
database passed (``SCAN PASS: 4096 bits returned through 16 chains``, 1 min 51 s).

.. list-table:: Sign-off figures, final database
   :header-rows: 1

   * - Figure
     - power6
     - power7
   * - Standard-cell power at TT, ``workload`` (mW)
     - 26.88
     - 26.67 (``power_mw`` 43.91 less 16.0 for the register files and 1.23 of their own switching)
   * - Setup, SS (ps)
     - +26.5
     - +19.0
   * - Hold, FF (ps)
     - -5.5
     - +2.9
   * - Clock slew at TT (ps)
     - 65.9, 59 pins over 60
     - 75.7, 18 pins over 60
   * - Data pins over 0.32 ns at SS
     - 11
     - 0
   * - Cells / hold cells
     - 72,076 / 3,083
     - 72,687 / 3,478 (2,636 ``BUFx2``, 842 ``HB4xp67``)

Causes
------

* Clock slew. All 18 pins sit on one collapsed gated branch, ``clkbuf_0_u_store_cam.g_entry[60].entry_clk``,
  a ``BUFx12`` (SLVT, untouched by the power step) that drives 32 registers spread over 56 um. Its
  placement estimate was 51.8 ps at SS and 42.1 ps at TT, and the routed wire gave 75.7 ps at TT, with
  32.4 ps at the driver. Over the 116 collapsed branches the routed slew at TT was 0.85 to 1.80 times
  the estimate (median 1.18). The 105 branches within 50 um stayed within 54.5 ps, and the 11 of 50 to
  60 um reached 49 to 75.7 ps. Run power6's failing branch spanned 51 um. The branch limit therefore
  goes from 60 um to 50 um (commit a0a59a3).
* The power step took setup from +29.7 ps to +19.0 ps and hold at FF from +5.9 ps to +2.9 ps. The setup
  paths left below 25 ps run from input ports (``flush_sq_idx[1]`` to ``sta1_live[0]``, ``ld_addr[127]``)
  and hold none of the swapped cells. Their budget counts from the registers' mean clock arrival, which
  moves later with the RVT leaves, so the step has nothing on these paths to give back.
* The hold session of the power step never gave anything back in runs power2 to power7. It took the
  last pin of each path as the endpoint, but a path's pins run from the endpoint back to the clock's
  source, so the last pin was always the ``clk`` port and every path was skipped. The session now takes
  the endpoint from the path's end. Run again on this run's routed database with that mend, the step
  ended with hold at +5.8 ps at FF (no path below 5 ps).

Not met and not done
--------------------

* Clock slew at TT on one branch, so the run is not signed off.
* Setup +19.0 ps against the +20 ps that release 1.4 keeps, hold +2.9 ps against +4.3 ps.
* Power 26.67 mW against 26.6 mW, cells 72,687 against 71,000, hold cells 3,478 against 2,464. The
  routing allowance added about 600 hold cells at the tree stage.
* ``make views`` and ``make model-compare`` were not run on this database.
