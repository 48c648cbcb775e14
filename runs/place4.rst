place4: the shortened flush-cancel compare
==========================================

Run place3 missed by 89.0 ps on the flush cancel of the store-address pipes, from ``flush_sq_idx``
(610 ps budget) through a chain of seven MAJx2 cells into ``sta1_live``. Store entry numbers stay below
2**6 at ``SQ_DEPTH`` 64, so the RTL now compares store tags on those bits only. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - place3
     - place4
   * - Synthesised cells
     - 69,622
     - 71,309
   * - Placed cells (no taps)
     - 68,537
     - 70,341
   * - Placed cell area (um2)
     - 10,184
     - 10,239
   * - SLVT share of placed cells
     - 9.9%
     - 7.8%
   * - Placed utilisation
     - 47.61%
     - 47.83%
   * - ``func`` worst setup (ps)
     - -89.0
     - -45.4
   * - ``func`` total negative (ps)
     - -188.1
     - -119.4

::

    mode_timing: lsq_func.sdc worst setup -45.4 ps, total negative -119.4 ps, worst hold 9.1 ps
    mode_timing: lsq_shift.sdc worst setup 987.5 ps, total negative 0.0 ps, worst hold 21.7 ps

The chain is now five MAJx2 cells long and still the worst path at -45.4 ps, inside the -55 ps that the
placed design may miss by before the clock tree and its repair. The other misses are under 6 ps, from
``rst_n`` into the search's result flops and from ``drn_ready`` into the drain. Synthesis does not see
the 610 ps port budget and builds the compare as a ripple, so a further gain would come from telling it the
input arrival or from repair after the tree. The cell count rose by about 1,700 in this synthesis, which we have not traced;
it stays 41% above the 50,000 planned. The floorplan check passes on this database.

Not run: clock tree, routing, hold, power, IR and every sign-off check beyond ``--early``.
