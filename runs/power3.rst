power3: the tree-stage changes of run power1, routed on a smaller core
=======================================================================

Run power1 found the clock and hold cells' causes and tried changes at the tree stage only. This run
routes its trial T7 with the hold repair split through global route as well, on a core sized again for
the smaller design, and reads the power with sign-off's own power check.

Changes
-------

* Floorplan: 163 steps (176.04 x 132.03 um core, 180.36 x 135.27 um die) in place of 166. T7 took
  394 um2 of cells out, which on the old core would have left 52.2% against the 54% of the
  specification. The bump list was written again from the new floorplan (``make bumps``).
* Tree: no dummy loads, gated branches of at most 36 registers within 50 um driven from their root
  buffer, leaves of up to 12 registers on ``BUFx4f`` and up to 20 on ``BUFx6f``.
* Hold: endpoints with at least 300 ps of setup slack at SS when the tree was built (16,336, of them
  10,668 scan inputs) were repaired with ``HB4xp67`` delay cells, scan inputs to 8 ps and the rest to
  15 ps. The same list was read by the four one-corner sessions and by a wrapper round global route's
  repair (``flow/scripts/hold_cells.tcl``).

The run started from run power2's synthesis and reran the flow from the floorplan at 8 threads (12 for
detailed routing), then the threshold-voltage ECO. Sign-off ran only its power check
(``signoff run --only power``), since timing already missed.

Results
-------

.. code-block:: text

   hold_cells: 16336 endpoints may take delay cells, 10668 of them scan inputs
   [INFO RSZ-0032] Inserted 365 hold buffers.
   [INFO RSZ-0032] Inserted 760 hold buffers.
   [INFO RSZ-0032] Inserted 590 hold buffers.
   stage_timing: lsq_func.sdc slow worst setup 28.8 ps   (tree)
   stage_timing: lsq_func.sdc slow worst setup 4.1 ps    (global route)
   stage_timing: lsq_func.sdc slow worst setup 7.5 ps    (routed)
   eco_power: swap slow after, swapped 12724 data cells (11022 RVT, 1702 LVT), 8822 registers (8822 RVT, 0 LVT), 746 leaf buffers (528 RVT, 218 LVT), worst setup 1.3 ps, worst hold 14.7 ps
   stage_timing: lsq_func.sdc fast worst setup 177.4 ps, total negative 0.0 ps, worst hold 2.4 ps

.. list-table:: Final database (``swap/6_final``)
   :header-rows: 1

   * - Figure
     - power2 (release 1.4 as landed)
     - power3
   * - Standard-cell power at TT, ``workload`` (mW)
     - 28.12
     - 26.18 (sign-off ``power_mw`` 43.43 less the register files' 17.25)
   * - Clock / sequential / combinational / leakage (mW)
     - 6.31 / 6.67 / 15.13 / 1.10
     - 4.68 / 6.73 / 14.78 / 1.07
   * - Standard cells
     - 75,767
     - 71,789
   * - Hold cells
     - 4,928 ``BUFx2``
     - 1,933 (1,543 ``HB4xp67``, 388 ``BUFx2``, two ``BUFx4``)
   * - Utilisation
     - 53.92% of 179.28 x 134.46 um
     - 54.24% of 176.04 x 132.03 um
   * - Setup, func, SS (flow's report, routed SPEF)
     - +27.6 (sign-off)
     - +2.6
   * - Hold, func, FF (flow's report)
     - +8.5 (sign-off)
     - +2.4
   * - Detailed route
     - 0 violations
     - 0 violations

The power and cell figures show what the tree and hold changes are worth, but the run missed two of
release 1.4's margins, setup of +20 ps at SS and hold no worse than +4.3 ps at FF.

* Setup fell from +28.8 ps at the tree stage to +4.1 ps at global route, on ``flush_sq_idx[0]`` to
  ``sta1_live[1]``, the path that run power1's T1 found, and the routed worst path was
  ``g_load_input[0].hash[6]`` to ``u_search.fwd_chk_status[5]``: launched at 320.4 ps through a gated
  leaf and captured at 286.7 ps on ``clkbuf_leaf_30_clk_regs``. On the routed SPEF the leaves' registers
  lay from 33.7 ps before to 39.7 ps after the registers' mean of 309.8 ps. The ungated registers as a whole
  were 11 ps late, so the fault is the spread of single leaves, not the ungated tree. The placement
  estimate gave nearly the same spread (32.3 ps early to 35.1 ps late), so the tree step can see it.
* The worst hold path at FF was a scan link with no hold cell, ``g_check[0].above_q[61]`` to
  ``g_check[1].above_q[61]``/SI, launched at 175.0 ps and captured at 209.1 ps: routing took up to 6 ps
  from links held to 8 ps.
* 1,868 of the 4,093 placement buffers were driven by registers, which repair could not size up, since
  the flow bars every scan flop. 512 of the 575 ``TIEHI`` cells held a register file's mask pins, one
  each.

What followed: the larger scan flops and one tie cell per register file (run power4 on), the leaf
balance step and 10 ps on scan inputs (run power5 on).

Not done
--------

No full sign-off run, no ``make checks`` and no clock-slew reading were made on this run. After run
power6's gate-level simulation failed, this run's final netlist was put through sign-off's gate-level
simulation alone (``signoff run --only gatesim``), which passed 24 of 24.
