place3: the restructured datapath at depth 64
==============================================

This run placed the RTL after the timing restructure (load cycle 1 now sets only small control registers,
slot data follows one edge later, one-hot removal picks, the store-address cancel registered from the
ports), at ``SQ_DEPTH`` 64 and with the test reset taken from the TAP.

.. list-table::
   :header-rows: 1

   * - Figure
     - place1
     - place3
   * - Synthesised cells
     - 81,206
     - 69,622
   * - Synthesised area with macros (um2)
     - 12,527
     - 11,250
   * - Placed cells (no taps)
     - not recorded
     - 68,537
   * - SLVT share of placed cells
     - not recorded
     - 9.9%
   * - Core (um)
     - 186.84 x 140.13
     - 184.68 x 138.51
   * - ``func`` worst setup (ps)
     - -7076.7
     - -89.0

The placed utilisation is 47.61% (cells, taps and macros over the core), which the floorplan script
projects to 50.80 to 57.17% once the tree, repair and hold buffers are in. The floorplan check passed
every item, including 16 chains of 648 or 649 flops and all 996 pins on their edges. The mode timing of
the placed database reads::

    mode_timing: lsq_func.sdc worst setup -89.0 ps, total negative -188.1 ps, worst hold 12.2 ps
    mode_timing: lsq_shift.sdc worst setup 987.4 ps, total negative 0.0 ps, worst hold 15.5 ps

Only six endpoints miss. The worst two start at ``flush_sq_idx`` (610 ps budget) and run through a
seven-stage ripple of MAJx2 cells into ``sta1_live``; the next four miss by under 5 ps from ``drn_ready``
into ``u_drain.waiting``. The stock flow does no setup repair before the clock tree, so these are before
any ``repair_timing``. Synthesis does not see the port budgets, so it chains the tag compare of the flush
cancel. The fix in the RTL compares store tags on the entry bits in use, which removes one stage of the
chain; its placed figure comes from the next run.

The placed cell count stays 37% above the planned 50,000 at the smallest depth the specification
allows. The load CAM is fixed at 96 entries with two store checks a cycle; in a trial synthesis by unit at
depth 96 it took about 25,700 of 68,000 mapped cells.

Not run: clock tree, routing, hold, power, IR and every sign-off check beyond ``--early``.
