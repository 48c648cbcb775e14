Power grid note
===============

The grid of Harpenden-LSQ carries VDD and VSS from bump pads above the block down to the cell rails and
the eight register files. It is built by ``flow/scripts/grid.tcl`` at the floorplan. M1 to M7 are the same in
every run since place3; the M8 and M9 straps were made wider and denser for run route7. Signals route on M2 to M7, and M8 and M9 carry only power.

Straps
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Role
   * - M1, M2
     - 0.018
     - 0.54
     - Followpin rails on every cell row, joined by vias at each strap crossing.
   * - M5
     - 0.12
     - 5.4
     - Vertical straps over the cells, 2.16 um over the register files, where they pick up the macros'
       M4 rails.
   * - M6
     - 0.288
     - 5.4
     - Horizontal straps.
   * - M7
     - 0.288
     - 10.8
     - Vertical straps.
   * - M8, M9
     - 1.8
     - 6.0
     - Wide straps that spread the bump current, VDD and VSS 3 um apart (1.2 um gaps). The deck allows
       2 um at most and wants 1 um beside wide edges. Until run route6 they were 1.6 um every 10 um.

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 a cut pitch of 0.114 um,
because the default via arrays break the cut spacing rules there.

Track share
-----------

The straps of M5, M6 and M7 may block at most 20% of each layer's tracks (specification, section Power
grid). ``make check-grid-tracks`` counts the track length that each strap covers, with its spacing to the
neighbouring tracks, over the tracks of the core.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks in the core
     - Tracks touched by straps
     - Share of track length blocked
   * - M5
     - 3,735
     - 473
     - 9.47%
   * - M6
     - 2,101
     - 331
     - 15.68%
   * - M7
     - 2,801
     - 225
     - 7.92%

The figures are from the routed database of run release4 (``make check-grid-tracks``) on the 166-step
core, and follow from the floorplan alone, since the grid does not change after it. On the 168-step core of
runs route7 to release1 they were 9.36%, 15.92% and 7.90%, and on the larger core of run route6 9.40%, 15.87%
and 7.68%.

Bumps
-----

The bumps are 16 um pads on a 50 um lattice centred on the die, VDD and VSS in a checkerboard, 4 columns by 3
rows. On the 181.44 x 136.08 um die of the 164-step core (run release10), whose list
``signoff/lsq_bumps.toml`` holds, the first pad centre lies at 15.72 um and 18.04 um from the south-west
corner. Each pad feeds the M9 straps of its own net that pass under it, at both pad edges and the centre line. ``scripts/bumps.tcl``
writes these points into ``signoff/lsq_bumps.toml``, which the sign-off configuration includes as its power
sources, and ``make check-bumps`` checks the pattern. With straps every 6 um, each pad lies over three
straps of its net (nine points a pad). In run route6, with straps every 10 um, a VDD pad covered one VDD
strap and a VSS pad two.

Static drop
-----------

``signoff`` computes the static drop of each rail at the power of the ``workload`` run, with each rail fed
at the points of its pads, against a limit of 2.4% per rail. On run release4 (release 1.2), VDD drops by
1.48% (10.4 mV, at the clock buffer of the odd address-drain macro's gates) and VSS by 1.36% (9.5 mV), both
within the limit. On run release1, on the 168-step core with the same grid, they were 1.73% (12.1 mV) and
1.72% (12.0 mV), on run route9 1.83% (12.8 mV) and 1.73% (12.1 mV), and on run route7 1.33% (9.3 mV) and
1.82% (12.8 mV). The worst VDD drop lies at the macro array in the north-east,
where the CAMs, the search and the macros draw their peak current. On run route6, with 1.6 um straps every
10 um and one VDD strap under each VDD pad, VDD dropped by 3.25% (22.8 mV) and VSS by 2.37%.

.. figure:: ../runs/release4_ir_vdd.png

   Static VDD drop of run release4 at each cell's supply pin, from blue (none) through yellow to red (10.4 mV).
   The macros, which have no pins inside them, are black. Drawn by ``scripts/ir_map.py`` from the sign-off
   run's ``ir/VDD.voltage.csv``.
