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
overflow. In the sign-off modes, one corner a session with wires estimated from placement:

.. list-table::
   :header-rows: 1

   * - After
     - Mode
     - Slow setup / hold (ps)
     - Fast setup / hold (ps)
   * - clock tree
     - func
     - +1.0 / -485.2
     - +190.3 / -287.0
   * - clock tree
     - shift
     - +986.8 / -71.3
     - +1048.9 / -70.7
   * - global route
     - func
     - -13.7 / -485.2
     - +179.3 / -287.0
   * - global route
     - shift
     - +986.8 / -71.2
     - +1048.9 / -70.7

The func hold misses run from the event counters (``clk``) into ``u_axi_regs.s_axi_rdata`` (``axi_clk``);
the shift ones from ``tap_trst_n`` into ``u_mbist.u_start_sync``, which the flow's constraints give a hold
multicycle of 8 and so never repair. Two measurements are partial: the shift timing of this script sees
only the 904 registers behind no clock gate, because OpenSTA passes no clock through a gate whose SE is
held at 1, and only 8 of the 16 macro clock pins report an arrival.

The cause is the tree. It balances the 233 clock gates as sinks and puts a chain of 16 BUFx12 ahead of the
divider's gate and 17 ahead of the gates of the macros, so ``axi_clk`` reaches its registers about
847 ps after the clock port at the slow corner against 365 ps for ``clk`` (skew among the ``clk``
registers 66 ps), and the macro clock pins 419 to 846 ps. The flow's session had the ``clk`` to ``axi_clk``
hold paths taken out of repair, because with both corners loaded they read 600 ps worse than one corner
alone; so the flow met its own constraints while the sign-off modes did not. Removing the delay chains
by hand on the unrepaired tree brought ``axi_clk`` to 456 ps and the macros to 434 to 443 ps in one
trial, and removing only the two long chains (33 buffers) gave 489 ps and 418 to 476 ps in another, with
hold before repair at -108 ps (slow) and -60 ps (fast). The next run
builds the tree without those chains and balances the divider and macro branches to the registers.

Not run: detailed route, GDS, and the whole sign-off run.
