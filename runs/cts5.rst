cts5: clock tree and global route on place4
===========================================

The placed database of place4 was taken through clock tree synthesis (macro clock pins taken off before
the tree and hung on their gates after, constraints read again, setup and hold repair at both corners) and
through global routing, with the new ``cts`` and ``grt`` stages of the flow and eight threads. Detailed
routing, fill and the GDS were not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Hold buffers added
     - Flow SDC setup WNS (ps)
     - Flow SDC hold WNS (ps)
   * - placed
     - 74,551
     -
     -
     -
   * - clock tree
     - 83,338
     - 9,395
     - 0.0
     - 13.6
   * - global route
     - 84,261
     - 390
     - +0.4
     - 15.0

Global routing used 31% of the resources (M2 49%, M3 43%, M4 39%, M5 14%, M6 29%, M7 1%) with no
overflow. In the sign-off modes, one corner a session after the tree, setup holds (func slow +1.0 ps, shift
slow +986.8 ps) but hold does not: func slow -485.2 ps and fast -287.0 ps, on paths from the event
counters (``clk``) into ``u_axi_regs.s_axi_rdata`` (``axi_clk``), and shift -71.3 ps from ``tap_trst_n``.

The cause is the tree. It balances the 233 clock gates as sinks and puts a chain of 16 BUFx12 ahead of the
divider's gate and 17 ahead of the gates of the macros, so ``axi_clk`` reaches its registers about
847 ps after the clock port at the slow corner against 365 ps for ``clk`` (skew among the ``clk``
registers 66 ps), and the macro clock pins 419 to 846 ps. The flow's session had the ``clk`` to ``axi_clk``
hold paths taken out of repair, because with both corners loaded they read 600 ps worse than one corner
alone; so the flow met its own constraints while the sign-off modes did not. Removing the delay chains
by hand on the unrepaired tree brought ``axi_clk`` to 456 ps and the macros to 434 to 443 ps. The next run
builds the tree without those chains and balances the divider and macro branches to the registers.

Not run: detailed route, GDS, and the whole sign-off run.
