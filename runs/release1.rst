release1: release 1.0 from a clean checkout
============================================

Run release1 is release 1.0. A clean clone of commit 289c5db on an empty build folder ran ``make signoff``
from 12:27, with an empty ``HOME`` and only the tool paths set. At 13:27, while the tree stage's last
one-corner hold session ran, the checkout was fast-forwarded to commit 6ffb882, which turns on
resistance-aware global routing (``ENABLE_RESISTANCE_AWARE`` in the routing settings), counts each stage's
scripts by content in the Makefiles and adds documentation. Nothing that the stages up to the tree read
differs between the two commits, and their databases are bit for bit those of run route9 (the same
checksums of ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb``), so the build is that of
commit 6ffb882. Global routing and everything after it ran on 6ffb882.

Cause and fix
-------------

Route9's late branch, its clock slew misses and its port skew came from the global route of a few clock
nets, not from the tree. The net ``clknet_2_3__leaf_clk_regs`` runs from ``clkbuf_2_3__f_clk_regs`` at
(133.3, 102.9) um to ten leaf buffers between x 92.8 and 178.3 um, across the register-file array. Its
bounding box is 112 um and its placement estimate about 150 um, but global route gave it 287 um, and every
crossing of the array between x 101 and 131 um ran on M6 at y 69 to 78 um, south of the macros. Its far leaf
buffers then saw 170 ps of input slew and arrived 40 to 50 ps late (route9 record, Clock tree).

The router's gcell capacities, read from the database, show why. Over the register files M2 and M4 are
blocked, so M6 is the only horizontal layer there, and signal nets load it more than anywhere else
(1.7 to 1.9 free tracks a gcell). The router's first stage weighs a route by the free tracks of all layers
together, which makes the band south of the array look 3.7 times freer (7.2 tracks on M2, M4 and M6), while
the clock, held to M5 to M7, finds no more room there on M6 (1.75 tracks). Routed alone, without the
signal nets, the same net took 156.8 um. Blockages, the macro handling, the clock layer range and the
tree's topology are therefore not the cause.

Global-route trials from route9's tree database (global route alone, 3 threads, zero overflow in each):

.. list-table::
   :header-rows: 1

   * - Setting
     - ``clknet_2_3__leaf_clk_regs`` (um)
     - Total wire (um)
     - M6 and M7 use
   * - route9's settings
     - 287.3
     - 792,144
     - 28.8%, 1.5%
   * - clock layers M4 to M7
     - 287.9
     - not recorded
     - 28.3%, 1.5%
   * - M6 adjustment 0.20 (0.25 elsewhere)
     - 185.8
     - 780,104
     - 28.5%, 1.0%
   * - M6 adjustment 0.0
     - 158.5
     - 771,935
     - 24.2%, 0.5%
   * - resistance-aware
     - 155.0
     - 788,652
     - 30.3%, 5.2%

The M6 adjustment moved the net in steps that did not follow the setting (0.15 and 0.22 gave 211 um, 0.20
gave 186 um), and at 0.0 it filled M6 to every track in 1,073 gcells. A region adjustment over the array
reported more M6 resources than the layer has, so it was not used. Resistance-aware routing took every
clock net to within 10 um of its length when routed alone (33,509 um against 33,543 um for 999 nets, 35,090
um before), so it was chosen. Its global route takes 6 minutes instead of 3, and how it weighs resistance
is not documented.

Global route
------------

Zero overflow, 31.0% of the routing resources (M2 48.7%, M3 41.6%, M4 38.2%, M5 12.0%, M6 30.0%, M7 5.3%),
791,226 um of wire. The repair on global-route parasitics began at +5.2 ps against its 30 ps margin on 103
setup endpoints (route9: -48.1 ps on 176) and inserted 195 hold buffers (route9: 705), of which 125 on scan
inputs, 49 on functional D pins and 21 on ports. Timed on the global routes stored in the database:

.. list-table::
   :header-rows: 1

   * - Measure (global-route parasitics)
     - route9
     - release1
   * - ``clk`` registers at SS, min, mean and max (ps)
     - 287.9, 330.3, 392.6
     - 278.4, 318.4, 348.9
   * - ``clk`` registers at FF (ps)
     - 187.4 to 270.2
     - 179.9 to 236.2
   * - Register file clock pins at SS (ps)
     - 328.6 to 356.1
     - 320.1 to 331.1
   * - Clock pins over 60 ps at TT
     - 17 on 6 nets
     - 1 (112.7 ps)

Detailed route
--------------

Detailed routing took 1 h 43 min on 12 threads with a peak of 30.1 GB and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 18:03:03, elapsed time = 01:43:26, memory = 25723.42 (MB), peak = 30118.92 (MB)

On the flow's own routed database ``func`` setup read -0.6 ps at SS and hold +3.2 ps at FF. The swap stage
slowed 5 cells for hold (FF hold +5.4 ps) and gave 17 cells their SLVT twin for setup (SS setup +13.1 ps).

Clock on the extracted wires
----------------------------

.. list-table::
   :header-rows: 1

   * - Measure (extracted, ``func``)
     - route9
     - release1
   * - ``clk`` registers at SS, min, mean and max (ps)
     - 268.6, 310.7, 379.8
     - 266.2, 306.7, 343.6
   * - ``clk`` registers at FF (ps)
     - 176.0 to 263.0
     - 172.9 to 234.4
   * - Register file clock pins at SS (ps)
     - 312.2 to 340.2
     - 307.0 to 323.0
   * - ``axi_clk`` registers at SS (ps)
     - 372.1 to 375.7
     - 372.1 to 375.5
   * - Clock pins over 60 ps at TT
     - 14 on 5 nets
     - 1

The one clock pin still over the limit is ``u_store_cam.remove_hash[21]``'s, 118.2 ps at TT. The tree
builder left this register on ``clknet_2_1__leaf_clk_regs``, a net of the upper tree with 15 leaf buffers,
172 um of wire, and the register 55 um west of the net's driver. Route9 had the same register there (81.6 ps)
and one more, ``u_load_cam.valid[15]``, on ``clknet_2_0__leaf_clk_regs``. The fix at the cause is a tree-stage
step that moves such registers to the nearest leaf net under the same upper net. It is written but has not
been run, and so is not in this release.

Hold buffers
------------

The tree step and its one-corner sessions are route9's, so their hold buffers are too (5,068 and 267). Global
route added 195 (route9: 705), so the routed design has 5,530 (route9: 6,040):

.. list-table::
   :header-rows: 1

   * - Endpoint class, global-route step
     - route9
     - release1
   * - Register file inputs
     - 48
     - 0
   * - Scan inputs (SI)
     - 239
     - 125
   * - Functional D pins
     - 285
     - 49
   * - Clock-gate enables
     - 2
     - 0
   * - Ports
     - 131
     - 21
   * - Total
     - 705
     - 195

Sign-off
--------

``make signoff`` took 4 h 46 min from the empty build folder to the end of the project's checks, with a
peak of 30.8 GB (detailed routing), and exited with status 2, because ``make checks`` fails on the
utilisation. The full run inside it (``-j 8``) ended::

    SIGNOFF OPEN lsq (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

A second full run on the same database with ``--record`` wrote ``runs/signoff.csv`` (27 groups passed, the
same clocks group open, and its record group not applicable since it writes the record). The clocks group
misses only the clock slew at TT, on one pin in both modes::

    fail slew/func/TT: 118.25 ps (at most 60), u_store_cam.remove_hash[21]$_DFF_P_/CLK; 1 of 10731 pins over

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route9
     - release1
   * - Setup, ``func`` SS (ps)
     - +11.8
     - +13.1
   * - Hold, ``func`` SS, TT, FF (ps)
     - +13.8, +11.5, +0.4
     - +24.1, +11.5, +5.4
   * - Hold, ``shift`` SS, TT, FF (ps)
     - +13.5, +12.7, +0.2
     - +25.2, +12.3, +5.3
   * - Clock pins over 60 ps at TT
     - 14 (115.1 ps)
     - 1 (118.3 ps)
   * - ``clk`` port registers from the mean, SS, TT, FF (limit 55.6 ps)
     - 68.9, 62.7, 59.4
     - 32.0, 23.8, 19.8
   * - Static drop VDD, VSS
     - 1.83%, 1.73%
     - 1.73%, 1.72%
   * - Power, ``workload`` at TT (mW)
     - 47.45
     - 47.09
   * - Cells placed and routed, cell area (um2)
     - 76,971, 11,116.7
     - 76,446, 11,075.6
   * - Wire (um), vias
     - 653,407, 970,186
     - 650,038, 993,663

The project's own checks on the final database (``make checks``, ``make xcheck``, ``make scan-shift`` and
``make mbist-netlist``, run by ``make signoff`` after sign-off):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-slvt``
     - pass, 12.35% of 76,446 standard cells
   * - ``make check-outline``
     - fail, utilisation 52.92% against 54% within 0.5 points
   * - ``make check-clock``
     - pass: ``clk`` insertion 343.6 ps and skew 77.4 ps at SS, 234.4 ps and 61.5 ps at FF; ``axi_clk``
       375.5 ps at SS
   * - ``make check-grid-tracks``
     - pass, 9.36%, 15.92% and 7.90% of the M5, M6 and M7 tracks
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

``signoff run signoff/lsq.toml --release`` on the same build took 39 min (``-j 8``) and ended::

    SIGNOFF FAIL lsq (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

Its record group compared the figures with ``runs/signoff.csv`` and passed. The release bars fail the
clocks group, which the pending list keeps open in the other runs, on the same clock pin. The release run
and a CI run (``.ci/run`` in a clean clone of commit ce3194b, rc 0 in 27 min 49 s) shared the machine.

Views
-----

``make views`` and ``make model-compare`` ran in the same checkout on the final database. The views were
written as the integration notes describe; the model check fails with 58 findings at its 5 ps tolerance, up
to 44.4 ps at SS (route9: 56 findings, up to 51.6 ps), for the reason given there (the models leave out the
5% derates).

Open, and the next fixes
------------------------

* Clock slew at TT on one register. The tree builder leaves a register now and then on a net of the upper
  tree (here ``u_store_cam.remove_hash[21]``; route9 also had ``u_load_cam.valid[15]`` on
  ``clknet_2_0__leaf_clk_regs``). A step in the tree stage that moves each such register to the nearest leaf
  buffer's net under the same upper net is the fix. It changes the tree, so it needs a full run from the
  tree stage.
* Utilisation is 52.92% against 54% within 0.5 points, since hold repair adds fewer cells than it did when
  the outline was derived. Meeting it needs a core one step smaller, which changes the outline fixed at RTL
  freeze.
* The timing models leave out the derates (integration notes, section Timing models).
* The ``func`` hold margin at FF is 5.4 ps after the swap stage, and the clock skew at SS 77.4 ps against
  80 ps, so neither has much room.
* The checkout was moved from 289c5db to 6ffb882 during the run, before global route. The stages before it
  were shown to be identical by their checksums, but a build of 6ffb882 from a clean checkout alone has not
  been made.
* Resistance-aware global routing is not documented by the tool, so what it weighs was judged only by its
  results.
