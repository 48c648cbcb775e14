Runs
====

Each row is one flow run on the full design. Slack is at the slow corner with placement parasitics and
ideal clocks, from the ``func`` constraints, and rests on the typical-only macro view, so it is an
estimate. For cts5, which has a clock tree, slack is after the tree with propagated clocks. For route6,
the first run to GDS, and route7, slack is sign-off's on the extracted layout.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells placed
     - Cell area (um2)
     - Core (um)
   * - place1
     - ``SQ_DEPTH`` 96, first datapath
     - detailed placement
     - -7077
     - -14549
     - not timed
     - not routed
     - not routed
     - not recorded
     - not recorded
     - 186.84 x 140.13
   * - place3
     - ``SQ_DEPTH`` 64, restructured datapath, test reset from the TAP
     - detailed placement
     - -89.0
     - -188.1
     - not timed
     - not routed
     - not routed
     - 68,537
     - 10,184
     - 184.68 x 138.51
   * - place4
     - as place3, store tags compared on the entry bits in use for the flush cancel
     - detailed placement
     - -45.4
     - -119.4
     - not timed
     - not routed
     - not routed
     - 70,341
     - 10,239
     - 184.68 x 138.51

   * - cts5
     - as place4
     - global route
     - -13.7 (func, slow, one corner a session)
     - not recorded
     - -485.2 (func, slow)
     - 0
     - not routed
     - 84,261 instances
     - not recorded
     - 184.68 x 138.51

   * - route6
     - as place4, with the search-entry copy and the test-reset constraint
     - GDS and a full sign-off run
     - -21.1 (func, SS, sign-off)
     - -58.8 (flow stage timing)
     - -40.9 (SS), -38.2 (FF)
     - 0
     - 0 (router and deck)
     - 80,409 cells, 4,202 taps
     - 11,357
     - 184.68 x 138.51

   * - route7
     - as route6 (RTL frozen)
     - GDS, threshold-voltage ECO, a full sign-off run before the ECO
     - -2.1 (func, SS, sign-off, before the ECO); +14.3 after it (flow stage timing)
     - -2.1 (sign-off, before the ECO)
     - +0.4 (func, FF); -26.1 (shift, FF)
     - 0
     - 0 (router and deck)
     - 79,843 cells
     - 11,318
     - 181.44 x 136.08

   * - route8
     - as route7, with the tree and hold changes of its record
     - detailed route, stopped in its third pass
     - +16.5 (func, SS, global route, placement estimates)
     - 0.0 (global route)
     - +13.7 (func, FF, global route)
     - 0
     - not finished
     - 76,717 cells
     - not recorded
     - 181.44 x 136.08

   * - route9
     - as route8, rebuilt from the committed files
     - GDS, threshold-voltage ECO, a full sign-off run
     - +11.8 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +0.4 (func, FF); +0.2 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 76,971 cells
     - 11,117
     - 181.44 x 136.08
   * - release1
     - as route9; resistance-aware global route; release 1.0
     - GDS, threshold-voltage ECO, full sign-off and release runs
     - +13.1 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +5.4 (func, FF); +5.3 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 76,446 cells
     - 11,076
     - 181.44 x 136.08
   * - release2
     - as release1; 166-step outline, registers moved off upper tree nets
     - GDS, threshold-voltage ECO; sign-off stopped by a memory guard
     - +10.3 (func, SS, flow)
     - 0.0 (flow)
     - +4.9 (func, FF, flow)
     - 0
     - 0 (router)
     - 75,857 cells
     - 11,016
     - 179.28 x 134.46
   * - release3
     - as release2; gated branches brought to the registers' mean after the tree
     - GDS, threshold-voltage ECO, full sign-off and record runs
     - +46.0 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +4.3 (func, FF); +4.3 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46
   * - release4
     - as release3; release 1.2, ``make signoff`` from a clean checkout and an empty build folder
     - GDS, threshold-voltage ECO, full sign-off and release runs; every database equal to release3's
     - +46.0 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +4.3 (func, FF); +4.3 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46

   * - release5
     - as release4; release 1.3's databases, ``make swap`` from a clean checkout, an empty build folder and an empty ``HOME``
     - GDS, threshold-voltage ECO, full sign-off, views, model check and release runs; every figure equal to release4's
     - +46.0 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +4.3 (func, FF); +4.3 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46

   * - release6
     - as release5; release 1.3, ``make signoff`` from a clean checkout of its own commit, an empty build folder and an empty ``HOME``
     - GDS, threshold-voltage ECO, full sign-off, views, model check and release runs; every database equal to release5's
     - +46.0 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +4.3 (func, FF); +4.3 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46

   * - power2
     - as release6; the power-recovery step of the threshold-voltage ECO, rerun on release6's routed databases
     - threshold-voltage ECO, full sign-off (``--record``) and ``make checks``; power 28.12 mW without the register files (release6 29.55)
     - +27.6 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +8.5 (func, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46

   * - release7
     - as power2; release 1.4, ``make signoff`` from a clean checkout of its own commit, an empty build folder and an empty ``HOME``
     - GDS, threshold-voltage ECO with its power steps, full sign-off, views, model check and release runs; routed database equal to release6's, final database equal to power2's
     - +27.6 (func, SS, sign-off)
     - 0.0 (sign-off)
     - +8.5 (func, FF); +8.5 (shift, FF), sign-off
     - 0
     - 0 (router and deck)
     - 75,767 cells
     - 11,008
     - 179.28 x 134.46

   * - power3
     - as release7; tree without dummy loads, one-leaf gated branches within 50 um, leaf buffers by register count, delay cells at endpoints with 300 ps of setup slack, 163-step core
     - GDS and threshold-voltage ECO; sign-off's power check only; power 26.18 mW without the register files
     - +2.6 (func, SS, flow's report)
     - 0.0
     - +2.4 (func, FF, flow's report)
     - 0
     - 0 (router)
     - 71,789 cells
     - 10,618
     - 176.04 x 132.03

   * - power4
     - as power3; scan flops sized by repair, one tie cell per register file's mask pins, one-leaf branches within 60 um
     - global route, stopped (setup -6.5 ps at the tree stage)
     - +13.6 (func, SS, global route)
     - 0.0
     - -1.1 (func, FF, global route)
     - 0
     - not routed
     - 70,898 cells
     - 10,584
     - 176.04 x 132.03

   * - power5
     - as power4; leaf balance by arrival, delay cells at 400 ps of slack, scan inputs held to 10 ps
     - tree stage, stopped (setup -42.2 ps)
     - -42.2 (func, SS, tree)
     - -42.2
     - +10.0 (func, FF, tree)
     - not routed
     - not routed
     - not counted
     - not counted
     - 176.04 x 132.03

   * - power6
     - as power5; delay cells on scan inputs only, SLVT setup step to 25 ps
     - GDS, threshold-voltage ECO, full sign-off (not recorded); SIGNOFF FAIL (hold at FF, clock and data slew, gate-level simulation)
     - +26.5 (func, SS, sign-off)
     - 0.0
     - -5.5 (shift, FF), sign-off
     - 0
     - 0 (router)
     - 72,076 cells
     - 10,647
     - 176.04 x 132.03

   * - power7
     - as power6; AXI reset mend, 15 ps routing allowance for port hold, slew guards in the power step
     - GDS, threshold-voltage ECO, full sign-off (not recorded); SIGNOFF FAIL (clock slew on one branch)
     - +19.0 (func, SS, sign-off)
     - 0.0
     - +2.9 (func, FF), sign-off
     - 0
     - 0 (router)
     - 72,687 cells
     - 10,617
     - 176.04 x 132.03

   * - power8
     - as power7; collapsed branches within 50 um, the power step's hold give-back mended
     - GDS, threshold-voltage ECO, full sign-off recorded; SIGNOFF PASS
     - +25.6 (func, SS, sign-off)
     - 0.0
     - +5.1 (func, FF), sign-off
     - 0
     - 0 (router)
     - 72,629 cells
     - 10,618
     - 176.04 x 132.03

   * - release8
     - the flow of power8 from a clean checkout (release 1.4 revised)
     - GDS, views, full sign-off and ``--release``; SIGNOFF PASS, bit for bit power8
     - +25.6 (func, SS, sign-off)
     - 0.0
     - +5.1 (func, FF), sign-off
     - 0
     - 0 (router)
     - 72,629 cells
     - 10,618
     - 176.04 x 132.03

   * - release9
     - AXI write channels independent, removal walk keeps a displaced pick; flow of release8, from a
       clean checkout
     - GDS, views, full sign-off and ``--release``; SIGNOFF PASS, ``make checks`` FAIL (utilisation
       54.52%)
     - +25.1 (func, SS, sign-off)
     - 0.0
     - +6.7 (func, FF), sign-off
     - 0
     - 0 (router)
     - 73,044 cells
     - 10,684
     - 176.04 x 132.03

   * - release10
     - as release9, on the 164-step core
     - GDS, views, full sign-off and ``--release``; SIGNOFF PASS, every project check passed
     - +20.7 (func, SS, sign-off)
     - 0.0
     - +6.0 (func, FF), sign-off
     - 0
     - 0 (router)
     - 73,075 cells
     - 10,684
     - 177.12 x 132.84

Records: ``place1.rst``, ``place3.rst``, ``place4.rst``, ``cts5.rst``, ``route6.rst``, ``route7.rst``, ``route8.rst``,
``route9.rst``, ``release1.rst``, ``release2.rst``, ``release3.rst``, ``release4.rst``, ``release5.rst`` and ``release6.rst``, ``power1.rst`` (tree-stage trials for release 1.4, not routed), ``power2.rst`` (power recovery by threshold-voltage twins), ``release7.rst`` (release 1.4), ``power3.rst`` to ``power8.rst`` (the revised tree, hold repair, outline and AXI reset mend for release 1.4), ``release8.rst`` (release 1.4 revised), ``release9.rst`` (release 1.4 with the RTL repair), ``release10.rst`` (the same on the 164-step core), with layout pictures ``place3_layout.png``, ``place4_layout.png``, ``route6_layout.png``,
``route7_layout.png``, ``route9_layout.png``, ``release1_layout.png``, ``release3_layout.png``,
``release4_layout.png``, ``power6_layout.png``, ``power8_layout.png``, ``release9_layout.png`` and ``release10_layout.png``.
