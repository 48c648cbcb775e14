power8: collapsed branches within 50 um, hold give-back mended, full sign-off passed
===================================================================================

This run is the flow at commit f34ef85. It started from run power7's placement (the synthesis,
floorplan and placement inputs were equal by content) in a clone of its own, at 8 threads and 12 for
detailed routing. Against run power7 it carries two changes.

* Gated branches are driven from their root buffer alone only within 50 um (was 60 um), since run
  power7's only clock-slew failure sat on a collapsed branch of 56 um (``runs/power7.rst``).
* The power step's hold session takes each path's endpoint from the path end. It had taken the last
  pin of the path, which is the clock's source, so it never gave a cell back.

The routed database was first built at commit a0a59a3, with the old hold session, which ended at
+1.7 ps of hold at FF. The ECO stage alone was then run again at commit f34ef85 on the same routed
database (its inputs had changed), and sign-off read that result.

Results
-------

.. code-block:: text

   cts_post: 105 gated branches driven from their root buffer, 416 leaf buffers removed
   stage_timing: lsq_func.sdc slow worst setup 0.4 ps ... worst hold 26.8 ps        (tree)
   stage_timing: lsq_func.sdc slow worst setup 24.4 ps ... worst hold 27.8 ps       (global route)
   stage_timing: lsq_func.sdc slow worst setup 17.2 ps ... worst hold 28.7 ps       (routed)
   stage_timing: lsq_func.sdc fast worst setup 202.1 ps ... worst hold 6.1 ps       (routed)
   eco_swap: slow after, 19 cells swapped, worst setup 33.2 ps, worst hold 28.7 ps
   eco_power: setup slow after, ... worst setup 25.3 ps, worst hold 9.7 ps
   eco_power: hold round 1, 11 paths below 5.0 ps, 10 cells given back, worst hold 5.1 ps
   eco_power: hold fast after, ... 8856 registers (8856 RVT, 0 LVT), 713 leaf buffers (538 RVT, 175 LVT), worst hold 5.1 ps

The full sign-off run on the final database (``signoff run signoff/lsq.toml -j 8 --record``, 15 min)
ended:

.. code-block:: text

   SIGNOFF PASS lsq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone had no lock folder beside it, so the lock check had nothing to compare, and the run wrote
``runs/signoff.csv`` instead of comparing with it. ``make checks`` on the same database passed.

.. list-table:: Final database
   :header-rows: 1

   * - Figure
     - release7 (release 1.4)
     - power8
     - source
   * - Standard-cell power at TT, ``workload`` (mW)
     - 28.12
     - 26.70 (``power_mw`` 43.94 less 16.0 and 1.23)
     - sign-off
   * - Setup SS / hold FF (ps)
     - +27.6 / +8.5
     - +25.6 / +5.1
     - sign-off
   * - Clock slew at TT (ps)
     - 40.5
     - 57.0
     - sign-off
   * - Port registers from the mean (ps)
     - 27.1
     - 42.9
     - sign-off
   * - ``clk`` insertion / skew at SS, register files included (ps)
     - 323.9 / 52.6
     - 339.5 / 66.1
     - ``make checks``
   * - ``axi_clk`` insertion / skew at SS (ps)
     - 346.8 / 1.9
     - 350.2 / 13.3
     - ``make checks``
   * - Static drop, worst rail
     - 1.47%
     - 1.67%
     - sign-off
   * - Cells / hold cells / SLVT share
     - 75,767 / 4,928 / 2.04%
     - 72,629 / 3,362 / 1.40%
     - probe count, ``make checks``
   * - Die / utilisation
     - 25,281.7 um2 / 53.92%
     - 24,397.3 um2 / 54.24%
     - ``make checks``

Not met and not done
--------------------

* Power 26.70 mW against 26.6 mW, cells 72,629 against 71,000 and hold cells 3,362 against 2,464
  (``signoff/pending``).
* ``clk`` insertion 339.5 ps at SS against the 330 ps that release 1.4 keeps (the specification's limit
  is 350 ps). The share of the narrower branch limit and of the RVT leaves in it was not measured.
* ``make xcheck``, ``make scan-shift``, ``make mbist-netlist``, ``make views`` and ``make model-compare``
  were not run on this database; the release run from a clean checkout runs them.
