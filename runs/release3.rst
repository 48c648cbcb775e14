release3: gated branches balanced after the tree
=================================================

Run release3 is a clean clone of commit 3b614ff, which adds the tree-stage step for gated branches
(``flow/scripts/cts_post.tcl``, section GATED BRANCHES) to run release2's commit. Its build folder began
with run release2's synthesis, floorplan and placement databases and their stamps, copied in before the
run. Their inputs are the same at both commits, so the stamps let ``make`` rerun the flow from the tree
stage on, the only stage whose inputs changed. ``make grt`` ran the tree stage and global route from
20:05, and ``make signoff`` the rest from 21:40, after run release2's detailed route had ended, since two
detailed routes do not fit in the machine's memory together. Both ran in the shell's environment.

Cause and fix
-------------

Run release2's tree placed the registers behind a few clock gates far from the registers' mean, and its
routed skew of 86.9 ps at SS failed ``make check-clock`` (run release2, Cause and fix). The new step
measures, after the tree is built, the mean arrival at SS of the registers behind every gate of the
register tree. A gate more than 20 ps early gets one to three buffers of its own in front of its clock
pin, each stage's delay measured in SLVT, LVT and RVT, and a gate more than 20 ps late moves up to the net
that drives its leaf buffer. A change is undone when it does not bring the registers nearer the mean, or
when a moved gate's clock pin sees more than 40 ps of slew on the longer upper net::

    cts_post: 22 gated branches early and 17 late by more than 20 ps of the mean 301.4 ps
    cts_post: gate u_load_cam.g_entry\[10\].u_gate.u_icg, registers at 301.4 ps, before 263.1 ps, on clknet_gate_72
    cts_post: gate u_store_cam.g_entry\[13\].u_gate.u_icg, registers at 313.9 ps, before 336.1 ps, on clknet_leaf_18_clk
    cts_post: 33 gate buffers placed, 10 changes undone

The ten undone changes are all late gates, so the late end of the tree now lies at about 324 ps.

.. list-table:: ``clk`` registers, earliest to latest (ps), flow's stage timing, ``func``
   :header-rows: 1

   * - Stage, corner
     - release2
     - release3
   * - Tree, SS (placement estimate)
     - 262.4 to 338.6
     - 280.2 to 328.1
   * - Tree, FF (placement estimate)
     - 177.8 to 226.4
     - 180.3 to 213.5
   * - Routed, SS (extracted)
     - 252.5 to 339.4
     - 271.5 to 324.2
   * - Routed, FF (extracted)
     - 165.7 to 219.0
     - 176.0 to 212.9

Layout
------

The tree stage took 25 min, global route 20 min (no overflow, 127 hold buffers), and detailed routing
1 h 33 min on 12 threads with a peak of 29.8 GB, ending with no violations (638,239 um of wire, 983,078
vias). The threshold-voltage ECO gave 1 cell on a hold path its slower twin and 31 cells on setup paths
their SLVT twins. The flow's timing of the final database reads setup +46.0 ps at SS and hold +4.3 ps at
FF in ``func``.

Sign-off
--------

The full run inside ``make signoff`` (``-j 8``) ended::

    SIGNOFF FAIL lsq (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every measured item of the clocks group passed. The group failed on the pending list, since the row kept
for release 1.0's one slow clock pin had nothing left under it::

    pass slew/func/TT 39.379 ps (at most 60), u_drain.release_delay[0][0]$_SDFF_PP0_/CLK; 0 of 10731 pins over
    pass port_skew/func/SS/clk 0.025468 ns (at most 0.05555), u_drain.release_delay[0][0]$_SDFF_PP0_/CLK at 0.3242, mean 0.2987; 0 of 1252 port registers over
    fail pending/* nothing fails under the pending row lsq:clocks: remove the row

The record group compared the figures with release 1.0's ``runs/signoff.csv`` and failed on the core and
die areas, which the new outline changed, and on the setup slack (+46.0 ps against +13.1 ps). The rows
``lsq:clocks`` and ``utilisation`` were then taken off ``signoff/pending`` in the checkout, since
``make check-outline`` passes too, and ``signoff run signoff/lsq.toml --record -j 8`` on the same database
wrote ``runs/signoff.csv`` and ended::

    SIGNOFF PASS lsq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - release1
     - release3
   * - Setup, ``func`` SS (ps)
     - +13.1
     - +46.0
   * - Hold, ``func`` SS, TT, FF (ps)
     - +24.1, +11.5, +5.4
     - +29.5, +17.7, +4.3
   * - Hold, ``shift`` SS, TT, FF (ps)
     - +25.2, +12.3, +5.3
     - +29.1, +17.8, +4.3
   * - Clock slew at TT, worst pin (limit 60 ps)
     - 118.3 (1 pin over)
     - 39.4
   * - ``clk`` port registers from the mean, SS, TT, FF (limit 55.6 ps)
     - 32.0, 23.8, 19.8
     - 25.5, 21.1, 19.0
   * - Static drop VDD, VSS
     - 1.73%, 1.72%
     - 1.48%, 1.36%
   * - Power, ``workload`` at TT (mW)
     - 47.09
     - 46.77
   * - Cells routed, cell area (um2)
     - 76,446, 11,075.6
     - 75,767, 11,008.0
   * - Die (um), area (um2)
     - 185.76 x 139.32, 25,880.1
     - 183.60 x 137.70, 25,281.7
   * - Wire (um), vias
     - 650,038, 993,663
     - 638,239, 983,078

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
     - pass, March C- on the 8 macros through the TAP, status 006 after 3 polls

Release run
-----------

``signoff run signoff/lsq.toml --release`` on the same build took 29 min 39 s (``-j 8``) and ended::

    SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group compared the figures with the ``runs/signoff.csv`` that the record run had written, and
passed.

Views
-----

``make views`` and ``make model-compare`` ran in the same checkout on the final database, beside the
sign-off run. The model check fails with 58 findings at its 5 ps tolerance, up to 46.9 ps at SS, for the
reasons given in the integration notes (section Timing models).

Open, and what was not run
--------------------------

* The timing models leave out the derates and differ from the flat block (integration notes).
* The hold margin at FF is 4.3 ps in both modes.
* The build folder did not start empty: the stages up to placement are run release2's, with the same
  inputs. A ``make signoff`` of this commit from an empty build folder has not been made.
