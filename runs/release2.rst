release2: the 166-step outline from a clean checkout
=====================================================

Run release2 is a clean clone of commit 62f1793 on an empty build folder, running ``make signoff`` from
18:20 in the shell's environment (its ``HOME`` was not empty). It is the first run on the 166-step core
(specification, section Outline), and the first with the tree step that moves registers off the upper
tree nets. It reached the final database after the threshold-voltage ECO in 3 h 55 min. Detailed routing
took 1 h 32 min on 12 threads (peak 29.9 GB) and ended with no violations.

Cause and fix
-------------

* Run release1 routed 13,066 um2 of cells, taps and macros, 52.92% of the 168-step core. The core now has
  166 steps (179.28 x 134.46 um, die 183.60 x 137.70 um), and the bump list was written again from the
  new floorplan. ``make check-outline`` passes at 53.95%.
* The tree builder left no register on an upper tree net this time, so the new step moved none
  (``cts_post: 0 registers moved from upper tree nets to leaf nets``).
* The tree itself came out worse balanced. Read after the tree stage, the registers behind a few clock
  gates lay far from the registers' mean of 302.5 ps at SS: the load CAM's entry 10 at 262.4 ps, the
  store CAM's entry 13 at 338.6 ps, 76.2 ps apart before routing. Their gates' clock pins spread from 186
  to 268 ps, because the builder hangs each gate by a coarse estimate of the delay behind it. The routed
  tree kept the same two ends, and ``make check-clock`` fails::

      clock-slow: clk 10646 sinks (16 register file pins), arrival 252.5 to 339.4 ps
      clock-slow: clk skew 86.9 ps, limit 80 ps
      clock-slow: clk earliest 252.5 ps u_load_cam.g_entry[10].entry_hash_q[18]$_DFF_P_/CLK
      clock-slow: clk latest 339.4 ps u_store_cam.g_entry[13].entry_hash_q[4]$_DFF_P_/CLK

  The fix, a tree-stage step that gives each early gate buffers of its own and moves each late gate up
  one tree level, was found on this run's tree database and goes into run release3.

Results
-------

The sign-off run inside ``make signoff`` was stopped after 9 minutes by a memory guard, because run
release3's detailed route ran beside it and the machine's free memory fell to 2.4 GB. The figures below
are the flow's own (stage timing on the extracted layout, one corner a session) and those of ``make
checks`` on the final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - release1
     - release2
   * - Setup, ``func`` SS, flow (ps)
     - +13.1 (sign-off)
     - +10.3
   * - Hold, ``func`` FF, flow (ps)
     - +5.4 (sign-off)
     - +4.9
   * - ``clk`` registers at SS, earliest to latest (ps)
     - 266.2 to 343.6
     - 252.5 to 339.4
   * - ``clk`` skew at SS and FF (limit 80 ps)
     - 77.4, 61.5
     - 86.9, 53.3
   * - Utilisation (54% within 0.5 points)
     - 52.92%
     - 53.95%
   * - Standard cells, cell area (um2)
     - 76,446, 11,075.6
     - 75,857, 11,016.1
   * - Hold buffers: tree step, one-corner rounds, global route
     - 5,068, 267, 195
     - 4,799, 97, 128
   * - Wire (um), vias
     - 650,038, 993,663
     - 641,918, 987,014 (detailed route report)

``make checks`` (run by hand on the final database after the stop, with the same arguments that ``make
signoff`` gives): ``check-slvt`` passes (12.39%), ``check-outline`` passes (53.95%), ``check-clock`` fails
on the skew at SS, ``check-grid-tracks`` passes (9.47%, 15.68% and 7.92% of the M5, M6 and M7 tracks) and
``check-bumps`` passes. ``make xcheck``, ``make scan-shift`` and ``make mbist-netlist`` were not run on this
database. Sign-off was not run on it again, since run release3 took its place.
