power2: power recovery by threshold-voltage twins on the routed database
========================================================================

Release 1.4 is to take power out of the signed-off block without losing a target or a margin. Run power1
(``runs/power1.rst``) found where the clock and hold cells come from and tried tree-stage changes, and
found that the cell and hold-buffer targets conflict with the 54% utilisation of the kept outline. This run
takes power out without moving a wire or changing the cell area: a new ECO step gives cells with timing to
spare the RVT twin of their own size.

Cause
-----

Read on run release6's full sign-off run (its power table, one row per instance, TT, the ``workload`` run's
activity from sign-off's own gate-level simulation):

* The standard cells draw 29.55 mW (sign-off's ``power_mw`` 46.77 less the register files' 17.22). Their
  leakage is only 0.21 mW; the register files' model holds the rest of the 1.24 mW. What differs between
  threshold-voltage twins is therefore their internal power, not their leakage.
* SLVT cells, 20,052 of them, draw 8.45 mW, of which 6.27 mW in the 1,473 BUFx12 clock buffers (2.3 uW
  each); LVT cells, 51,598 of them, draw 13.14 mW, of which 6.99 mW in the 10,668 SDFHx1 registers; the
  flow's first threshold voltage (``ASAP7_USE_VT``) is LVT, so every register is LVT.
* A probe in OpenROAD with sign-off's Liberty, TT parasitics and activity, on release6's final database,
  swapped whole classes at once without timing: every register to RVT saves 0.40 mW, every clock buffer to
  LVT 0.96 mW or to RVT 1.27 mW, and every data cell and register to RVT 1.20 mW beside that. With every
  cell RVT the standard cells would draw 27.08 mW, still above the 26.6 mW target. Downsizing, for example
  the 6,327 XOR2x2 of the hashes to XOR2xp5 (0.90 mW), changes the cell area.
* The utilisation on release 1.2's outline is 53.92%, and ``make check-outline`` holds it to 54% within
  0.5 points, so at most about 101 um2 of the 11,008 um2 of cells can go. Run power1's tree changes (T7)
  take 394 um2 out. Threshold-voltage twins keep the area.

Fix
---

``flow/scripts/eco_power.tcl``, three steps of ``make swap`` after the hold and setup steps, each a session
of one corner with the flow's routed SPEF:

#. ``swap`` (SS, ``lsq_flow.sdc``, both modes' paths): every LVT or SLVT register and data cell takes its
   RVT twin, and so does every clock-tree leaf buffer (one that drives registers and nothing else) whose
   registers all arrive at least 15 ps before the latest register of their clock. Then each setup path below
   25 ps gets its swapped cells back, round by round, including a swapped leaf buffer on its launching
   clock path; a swapped leaf whose registers would arrive after the latest register before the ECO is
   given back too. Each SLVT cell given back then tries its LVT twin under the same rounds.
#. ``setup`` (SS, a fresh session): the constraints measure the port budgets on the changed tree, as
   sign-off does, and the same rounds run again.
#. ``hold`` (FF): each hold path below 5 ps gets back its capturing register and that register's leaf
   buffer, if they were swapped.

Clock gates, register files and buffers above the leaves keep their cells, so the latest arrival of each
clock, and with it the insertion delay, does not grow.

Results
-------

The run started from copies of run release6's databases (``build/flow`` of that run, every stage up to
``6_final`` equal by content to the checkout's inputs, so make reran only the ECO steps), at 8 threads.
A first version without the LVT second chance (v1) was signed off in full; the second (v2) is the one
committed.

.. list-table:: Sign-off figures, final database
   :header-rows: 1

   * - Figure
     - release6 (release 1.3)
     - power2 v1
     - power2 v2
   * - ECO swaps (data cells / registers / leaf buffers)
     - none
     - 12,157 / 9,329 / 589, all RVT
     - 13,018 / 8,945 / 744; RVT 11,799 / 8,945 / 559, LVT 1,219 / 0 / 185
   * - Power at TT, ``workload``, without register files (mW)
     - 29.55
     - 28.23
     - 28.12
   * - ``power_mw`` with register files (mW)
     - 46.77
     - 45.45
     - 45.34
   * - Setup, SS (ps)
     - +46.0
     - +26.5
     - +27.6
   * - Hold, FF (ps)
     - +4.3
     - +8.1
     - +8.5
   * - Verdict of the full run
     - SIGNOFF PASS
     - all groups pass but ``record`` (``power_mw`` 45.452 against the recorded 46.774)
     - SIGNOFF PASS, 28 groups (run with ``--record``, so ``record`` is not applicable and ``runs/signoff.csv`` holds its figures)

Beside the table, from the v2 full run and ``make checks`` on the same database (release6's figure in
brackets): clock power 6.31 mW (6.99), register power 6.67 mW (6.99), combinational 15.13 mW (15.57),
leakage 1.10 mW (1.24, most of it the register files'); clock slew 40.5 ps at TT (39.4); port registers
within 27.1 ps of the mean arrival at SS, 18.9 ps at TT and 16.2 ps at FF (25.5, 21.1, 19.0); ``clk``
insertion 323.9 ps and skew 52.6 ps at SS with the register-file pins (324.2, 52.7); sign-off's
``clock_skew_ns`` 75.5 ps (75.4); static drop 1.47% (1.48%); SLVT share 2.04% (12.48%); utilisation
53.92% and 75,767 cells, both unchanged. The FF hold margin grew because the registers and cells on the
tightest hold paths are slower. In the ECO's own sessions v2 swapped 14,033 data cells, 10,731 registers and
816 leaf buffers, and the setup rounds gave back about 3,500 of them before the LVT tries; the fresh setup
session and the hold session gave back none. ``make swap`` took 15 min 55 s with the hold and setup steps.

Against the targets of release 1.4
----------------------------------

* Power: 28.12 mW against 26.6 mW. Not met. Even every cell at RVT, timing aside, gives 27.08 mW; the
  rest needs fewer or smaller cells (power1's tree changes, downsizing), which take more area than the
  utilisation target leaves on the kept outline.
* Cells and hold buffers: unchanged (75,767 cells, 4,928 hold buffers), since twins change no cell. Run
  power1's trials reach about 72,000 cells and 2,500 hold cells only by taking about 400 um2 out, which
  leaves the core at 52.2%.

Not done
--------

* Clock buffers above the leaves, the clock gates and the 258 leaves within 15 ps of their clock's latest
  register keep their SLVT cells.
* The 25 ps setup margin of the ECO was not derived; it keeps 5 ps over the release's +20 ps.
* Nothing was rerouted: power1's tree changes, HB delay cells and downsizing remain untried on a routed
  design.
