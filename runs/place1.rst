place1: the first placement of the full design
===============================================

The first flow run took the complete RTL at ``SQ_DEPTH`` 96 through synthesis, floorplan, scan
replacement, stitching and detailed placement. Synthesis gave 81,206 cells and 12,527 um2 including the
eight macros (``reports/synth_stat.txt``), far above the 50,000 cells that the specification plans. The
load CAM is fixed at 96 entries, so the store-queue depth is the only size that can come down, and we set
it to 64, the value in range nearest the target.

The netlist was placed twice while the constraints were completed. The first pass read -48.2 ps in the
``func`` mode, before the bound on the test-reset crossing was in the constraints. With it, the second
pass was dominated by the paths from ``tap_trst_n`` to the clear pins of ``u_mbist.u_reset_sync``::

    mode_timing: lsq_func.sdc worst setup -7076.7 ps, total negative -14548.5 ps, worst hold 11.9 ps

The port carries its 8 ns budget against ``tap_tck`` into the one-period bound of the crossing, so no
layout can close it. The fix was in the design: the engine's reset synchroniser is now cleared from a TAP
flop (``u_tap.test_reset_n``) whose clear arc is cut in the constraints, so the crossing starts at a
register (design review, changes after the first synthesis, row 2).

Not run: clock tree, routing, hold, and every sign-off check beyond ``--early``.
