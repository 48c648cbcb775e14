release10: release 1.4 on the 164-step core
===========================================

Run release9 laid out the repaired RTL on the 163-step core and passed both full sign-off runs, but its
cells, taps and macros took 54.52% of the core, and the project's outline check, which holds the routed
design to 54% within 0.5 points, failed. The core of 163 steps had been sized for run power6's routed
area, and release9 routed 12,672 um2, 66 um2 more than power6's cells and 14 flops more in the RTL. The
nearest 4:3 core to 54% for that content is 164 steps, 177.12 x 132.84 um in a die of 181.44 x 136.08
um, at about 53.9%. Commit ab2ec43 sets ``LSQ_CORE_STEPS`` to 164, and commit f7f7df2 writes the bump
list again from that floorplan (``make bumps``). Nothing else changes: RTL, constraints and the other
flow settings are those of release9.

The run was made in a clean clone of commit ab2ec43 with an empty build folder and an empty ``HOME``, on
this machine, with the lock folder beside the clone, and the sign-off steps ran after a fast-forward of
the clone to commit 4b3fb18. The commits between change documents, ``runs/`` and the bump list, which
only sign-off reads (the flow's grid is placed by ``flow/scripts/grid.tcl``), and no flow stage ran
again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make swap`` at ab2ec43 (synthesis to the final database, 8 threads, 12 for detailed routing)
     - 00:54 to 02:50 UTC, 1 h 56 min, exit 0, beside the sign-off steps of run release9 and a CI run
   * - ``make signoff`` at 4b3fb18 (every stage current; full sign-off run, then the project's checks)
     - 02:57 to 03:19 UTC, exit 0. Full run ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults`` (record 19 of 19 against ``runs/signoff.csv`` of run release9), then
       ``make checks``, ``make xcheck``, ``make scan-shift`` and ``make mbist-netlist``, all passed
   * - ``signoff run signoff/lsq.toml -j 8 --record`` at 4b3fb18, after the steps above
     - 03:21 to 03:42 UTC, exit 0, ``SIGNOFF PASS lsq: 28 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record``, its 17 figures written to ``runs/signoff.csv``
   * - ``signoff run signoff/lsq.toml --release -j 6`` at 4b3fb18, beside ``make signoff``
     - 02:57 to 03:19 UTC, exit 0, ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``
   * - ``make views``, ``make model-compare`` and ``make model-compare-fault`` at 4b3fb18
     - 02:57 to 03:29 UTC, exit 0, beside the sign-off steps. ``PASS model-compare: every port group within
       5 ps`` (largest difference 1.3 ps, ``std_*`` hold at SS at the second boundary);
       ``make model-compare-fault``: ``FAIL model-compare: 2 findings at a tolerance of 5 ps`` on the
       moved arc of ``ld_addr[105]``, as it must

Flow
----

.. code-block:: text

   cts_post: 100 gated branches driven from their root buffer, 396 leaf buffers removed
   cts_hold: lsq_flow.sdc fast after, 772 new or resized cells, worst setup 219.6 ps, worst hold 10.0 ps
   stage_timing: lsq_func.sdc slow worst setup -2.7 ps ... worst hold 26.7 ps       (tree)
   stage_timing: lsq_func.sdc slow worst setup 14.7 ps ... worst hold 26.7 ps       (global route)
   stage_timing: lsq_func.sdc slow worst setup 8.5 ps ... worst hold 18.4 ps        (routed)
   stage_timing: lsq_func.sdc fast worst setup 196.8 ps ... worst hold 5.8 ps       (routed)
   eco_swap: slow after, 91 cells swapped, worst setup 25.2 ps, worst hold 12.8 ps
   eco_power: setup slow after, ... worst setup 21.2 ps, worst hold 7.8 ps
   eco_power: hold fast after, ... 8488 registers (8487 RVT, 1 LVT), 527 leaf buffers (379 RVT, 148 LVT), worst hold 6.0 ps

Detailed routing ended with no violation. The worst routed setup path, +8.5 ps at SS, ran from
``flush_lq_idx_r[4]`` into a load-CAM entry, and the threshold-voltage ECO's setup step took it to the
25 ps margin with 91 SLVT twins.

Results
-------

.. list-table:: Final database
   :header-rows: 1

   * - Figure
     - release9 (163 steps)
     - release10 (164 steps)
     - source
   * - Setup SS / hold FF, ``func`` (ps)
     - +25.1 / +6.7
     - +20.7 / +6.0
     - sign-off
   * - Hold SS / TT (ps)
     - +15.4 / +11.9
     - +7.8 / +7.6
     - sign-off
   * - ``shift`` setup SS (ps)
     - +705.2
     - +698.8
     - sign-off
   * - Clock slew at TT (ps, limit 60)
     - 58.2
     - 59.6
     - sign-off
   * - ``clk`` port registers from the mean, SS / TT / FF (ps, limit 55.6)
     - 22.4 / 20.1 / 19.8
     - 28.4 / 23.2 / 23.6
     - sign-off
   * - Standard-cell power at TT, ``workload`` (mW)
     - 27.04
     - 26.88 (``power_mw`` 44.10 less ``macro_power_mw`` 17.23)
     - sign-off
   * - Clock network / leakage (mW)
     - 5.20 / 1.09
     - 5.15 / 1.09
     - sign-off
   * - Placed cells / hold cells
     - 73,044 / 3,733
     - 73,075 / 3,843 (2,980 ``BUFx2``, 863 ``HB4xp67``)
     - sign-off / final database, cells named by hold repair
   * - Cell area (um2), utilisation
     - 10,684, 54.52%
     - 10,684, 53.86%
     - sign-off
   * - Die (um), area (um2)
     - 180.36 x 135.27, 24,397.3
     - 181.44 x 136.08, 24,690.4
     - sign-off
   * - Static drop, VDD / VSS
     - 1.52% / 1.69%
     - 1.19% / 1.34%
     - sign-off
   * - ``clk`` insertion / skew at SS, register files included (ps)
     - 334.3 / 66.6
     - 333.5 / 55.7
     - ``make checks``
   * - ``axi_clk`` insertion / skew at SS (ps)
     - 370.2 / 4.9
     - 370.9 / 3.2
     - ``make checks``
   * - Utilisation check (54% within 0.5 points)
     - FAIL
     - PASS
     - ``make checks``
   * - SLVT share
     - 2.22%
     - 2.11%
     - ``make checks``

Project checks inside ``make signoff``:

.. code-block:: text

   PASS slvt / outline / clock-slow / clock-fast / grid-tracks / bumps
   XCHECK PASS: 12 control outputs known in every cycle of the idle window, 5 AXI outputs at 0 from cycle 3 to the first accepting AXI cycle   (both power-up states)
   SCAN PASS: 4096 bits returned through 16 chains
   MBIST PASS: March C- on 8 macros through the TAP, status 006

The larger core left the worst setup path 4.4 ps lower and the hold margins lower at SS and TT, within
release 1.4's margins (setup at least +20 ps at SS, hold no worse than +4.3 ps at FF). On the larger die
the bump list holds 45 VDD and 54 VSS feed points (54 each before), and the static drop fell by about a
third of a point on both rails. Why the drop fell was not analysed.

Not met
-------

The power (26.88 mW against 26.6 mW), cell (73,075 against 71,000) and hold-cell (3,843 against 2,464)
targets of release 1.4 stand in ``signoff/pending``, with the ``clk`` insertion of 333.5 ps against
release 1.4's 330 ps and the outline note of the limits file (release 1.2's outline is not kept).
