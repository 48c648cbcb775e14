release4: release 1.2 from a clean checkout with an empty build folder
======================================================================

Run release4 is release 1.2. A clean clone of commit 0b46575 on an empty build folder ran ``make signoff``
from 02:08, in the shell's environment (its ``HOME`` was not empty). Beside it on the 15-core machine ran only a
5-minute model comparison on run release3's database during synthesis, and the views and model check
of this run during its sign-off run. Commit 0b46575 differs from run release3's commit 3b614ff only in the README and the run
records, so the flow's inputs are those of run release3. The run is the specification's definition of signed
off: one ``make signoff`` from a clean checkout, rebuilding the design to GDS with every ECO stage, then the
full ``signoff run`` and the project's own scripts.

Stages
------

Times are wall clock, from the databases' and logs' times. Synthesis, placement, the tree stage and the ECO
stages ran on 8 threads and detailed routing on 12.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - Synthesis (``1_2_yosys.v``)
     - 02:15
     - 7 min
   * - Floorplan, scan flops and grid (``2_floorplan.odb``)
     - 02:21
     - 6 min
   * - Placement, its timing in both modes and its picture
     - 02:52
     - 31 min
   * - Tree stage, its hold repair one corner a session, and its timing
     - 03:23
     - 31 min
   * - Global route and its timing
     - 03:47
     - 24 min
   * - Detailed route (its own count 1 h 31 min 43 s, peak 30.2 GB, no violations) and fill
     - 05:28
     - 1 h 41 min
   * - Final report, GDS, timing and picture of the routed database
     - 05:45
     - 17 min
   * - Threshold-voltage ECO, its final report, timing and GDS (``swap/6_final.gds``)
     - 06:09
     - 24 min
   * - Full ``signoff run`` (``-j 8``)
     - 06:35
     - 26 min 30 s
   * - ``make checks``, ``make xcheck``, ``make scan-shift``, ``make mbist-netlist``
     - 06:45
     - 10 min

``make signoff`` took 4 h 37 min 15 s from the empty build folder to the end of the project's scripts and
exited with status 0.

Reproduction
------------

Every database of the flow is bit for bit that of run release3, which was built at commit 3b614ff from run
release2's first stages. The MD5 checksums agree for ``1_2_yosys.v``, ``1_synth.odb``, ``2_floorplan.odb``,
``3_3_place_gp.odb``, ``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``,
``6_final.odb``, and the final database and netlist after the threshold-voltage ECO (``swap/6_final.odb``,
``swap/6_final.v``). Detailed routing reported the same 34,139 violations after its first pass and ended
with none after the same number of passes. The flow's stages therefore repeat exactly at their fixed
thread counts, and release 1.1's figures are those of an empty build folder too.

Sign-off
--------

The full run inside ``make signoff`` ended::

    SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group compared the figures with the ``runs/signoff.csv`` of run release3 and passed in all 19
items, so no record run was needed. The figures equal release3's:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release4
   * - Setup, ``func`` SS, TT, FF (ps)
     - +46.0, +178.0, +235.5
   * - Setup, ``shift`` SS (ps)
     - +755.0
   * - Hold, ``func`` SS, TT, FF (ps)
     - +29.5, +17.7, +4.3
   * - Hold, ``shift`` SS, TT, FF (ps)
     - +29.1, +17.8, +4.3
   * - Clock slew at TT, worst of 10,731 clock pins (limit 60 ps)
     - 39.4
   * - ``clk`` port registers from the mean, SS, TT, FF (limit 55.6 ps)
     - 25.5, 21.1, 19.0
   * - Static drop VDD, VSS
     - 1.48% (10.4 mV), 1.36%
   * - Power, ``workload`` at TT (mW)
     - 46.77, of it 17.22 the macros and 6.99 the clock
   * - Cells routed, cell area (um2)
     - 75,767, 11,008.0
   * - Die (um), area (um2)
     - 183.60 x 137.70, 25,281.7
   * - Wire (um), vias
     - 638,239, 983,078
   * - Router violations; deck
     - 0; drc group passed (the deck ran on 54 of the die's 266 windows)

The project's own checks on the final database, run by ``make signoff`` after sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-slvt``
     - pass, 12.48% of 75,767 standard cells
   * - ``make check-outline``
     - pass, utilisation 53.92% against 54% within 0.5 points, die and core 4:3
   * - ``make check-clock``
     - pass: ``clk`` insertion 324.2 ps and skew 52.7 ps at SS, 212.9 ps and 36.9 ps at FF, the 16
       register-file pins at 295.3 to 318.9 ps at SS; ``axi_clk`` 346.9 ps at SS
   * - ``make check-grid-tracks``
     - pass, 9.47%, 15.68% and 7.92% of the M5, M6 and M7 tracks
   * - ``make check-bumps``
     - pass, 12 pads, 108 feed points
   * - ``make xcheck``
     - pass, 12 control outputs known in every cycle of the idle window
   * - ``make scan-shift``
     - pass, 4096 bits returned through 16 chains of 666 or 667 flops
   * - ``make mbist-netlist``
     - pass, March C- on the 8 macros through the TAP, status 006

Release run
-----------

``signoff run signoff/lsq.toml --release -j 8 --out build/signoff/release`` on the same build started at 06:36,
once the full run had its verdict, beside the project's scripts for its first 9 minutes. It took 27 min 57 s
and ended::

    SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group compared the figures with ``runs/signoff.csv`` and passed in all 19 items.

Views
-----

``make views`` ran in the same checkout on the final database beside the sign-off run, and ``make
model-compare`` after it. The model check fails with 58 findings at its 5 ps tolerance, up to 46.9 ps at SS,
the same findings as on release3, for the reasons given in the integration notes (section Timing models).
With the derates unset on both sides (``make model-compare MODEL_COMPARE_DERATES=0``) it fails with
36 findings: the worst hold at any port agrees within 3.7 ps at SS and 1.0 ps at FF, and what is left is mostly the
clock-to-output arcs, whose earliest figure the model builds from late delays.

Open, and what was not run
--------------------------

* The timing models differ from the flat block (integration notes, section Timing models).
* The hold margin at FF is 4.3 ps in both modes.
* The run used the shell's environment rather than an empty ``HOME``.
