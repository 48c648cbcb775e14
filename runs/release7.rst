release7: release 1.4 from a clean checkout of its own commit
=============================================================

Run release7 is release 1.4: release 1.3's design with the power-recovery step of the threshold-voltage
ECO (``runs/power2.rst``). It ran from a clean checkout of one commit, c6230fc, which holds the ECO
script, its settings, the pending list of release 1.4 and the figures that ``signoff run --record`` wrote
on run power2's final database.

Start of the run
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - State at the start, 22:24:48 UTC
   * - Checkout
     - a clean clone of commit c6230fc, nothing modified
   * - Build folder
     - empty (``build`` a link to an empty folder)
   * - ``HOME``
     - an empty folder
   * - Machine
     - 15 cores, 48 GiB, load average 0.3 at the start; beside it ran ``make views`` (22:25 to 22:51),
       ``make model-compare`` (22:51 to 22:58) and ``make model-compare-fault`` on run power2's build, and
       CI in another clone of c6230fc (22:28 to 22:39), and nothing after 23:01

A first start at 22:24:27 ran with an emptied environment, without the tool paths that the flow reads; it
was stopped in synthesis after 20 s, the build folder and ``HOME`` were emptied again, and the run started
anew at 22:24:48 with the machine's environment and only ``HOME`` replaced. The steps ran in the one
checkout, one after another: ``make signoff``, ``make views``, ``make model-compare``, ``make
model-compare-fault`` and ``signoff run signoff/lsq.toml --release -j 8 --out build/signoff/release``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - Synthesis (``1_2_yosys.v``)
     - 22:27
     - 3 min
   * - Floorplan, scan flops and grid (``2_floorplan.odb``)
     - 22:30
     - 3 min
   * - Placement, its timing in both modes and its picture
     - 22:43
     - 13 min
   * - Tree stage, its hold repair one corner a session, and its timing
     - 22:59
     - 16 min
   * - Global route and its timing
     - 23:09
     - 10 min
   * - Detailed route (its own count 40 min 33 s, peak 30.6 GB, no violations) and fill
     - 23:50
     - 41 min
   * - Final report, timing and picture of the routed database
     - 23:58
     - 8 min
   * - Threshold-voltage ECO: hold and setup steps, then the three power steps (00:01 to 00:06), its final report, timing and GDS (``swap/6_final.gds``)
     - 00:14
     - 16 min
   * - Full ``signoff run`` (ended 00:30:39) and the project's scripts
     - 00:36
     - 22 min

``5_route.odb`` is bit for bit run release6's (and so release5's and release4's): the MD5 checksums agree.
Detailed routing reported the same 34,139 violations after its first pass and ended with none.
The final database is bit for bit run power2's: the MD5 checksums of ``swap/6_final.odb`` and
``swap/6_final.v`` agree, and the ECO's steps swapped the same cells (13,018 data cells, 8,945 registers and
744 leaf buffers).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Took
     - Result
   * - ``make signoff``
     - 2 h 11 min 41 s
     - exit status 0: full ``signoff run`` ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, record group 19 of 19; ``make checks``, ``make xcheck``, ``make
       scan-shift`` (4096 bits through 16 chains) and ``make mbist-netlist`` (status 006) pass
   * - ``make views``
     - 26 min 3 s
     - exit status 0; both models equal run power2's byte for byte
   * - ``make model-compare``
     - 5 min 31 s
     - ``PASS model-compare: every port group within 5 ps`` at SS and FF at both boundaries, the same table as
       run power2's
   * - ``make model-compare-fault``
     - 3 min 7 s
     - exit status 0: the SS model with the hold arc of ``ld_addr[105]`` moved 10 ps earlier failed the
       check, as it must
   * - ``signoff run signoff/lsq.toml --release``
     - 15 min 27 s
     - ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, record
       group 19 of 19

The full run's figures equal run power2's, which ``runs/signoff.csv`` holds. The tools wrote ``.klayout``
and ``.local`` into the empty ``HOME`` during the run. ``make views`` took twice its time in run release6;
the log shows no error, and the cause was not looked into.

Figures
-------

.. list-table:: Sign-off and the project's checks on the final database, against release 1.2
   :header-rows: 1

   * - Figure
     - release 1.2 (runs release4 to release6)
     - release 1.4 (run release7)
   * - Power at TT, ``workload`` run (``power_mw``)
     - 46.77 mW
     - 45.34 mW
   * - Of it the register files (``macro_power_mw``)
     - 17.22 mW
     - 17.22 mW
   * - Standard cells (target of release 1.4: at most 26.6 mW)
     - 29.55 mW
     - 28.12 mW
   * - Clock, registers, combinational, leakage
     - 6.99, 6.99, 15.57, 1.24 mW
     - 6.31, 6.67, 15.13, 1.10 mW
   * - Routed cells (target: at most 71,000) and hold buffers (target: at most 2,464)
     - 75,767 and 4,928
     - 75,767 and 4,928
   * - Setup, SS (func; shift)
     - +46.0 ps; +755.0 ps
     - +27.6 ps; +713.9 ps
   * - Hold, SS / TT / FF (func; shift)
     - +29.5 / +17.7 / +4.3 ps; +29.1 / +17.8 / +4.3 ps
     - +32.4 / +20.7 / +8.5 ps; +32.9 / +20.7 / +8.5 ps
   * - ``clk`` insertion and skew at SS, register-file pins included
     - 324.2 ps, 52.7 ps
     - 323.9 ps, 52.6 ps
   * - ``axi_clk`` insertion at SS
     - 346.9 ps
     - 346.8 ps
   * - Clock slew at TT
     - 39.4 ps
     - 40.5 ps
   * - Port registers from the mean arrival, SS / TT / FF
     - 25.5 / 21.1 / 19.0 ps
     - 27.1 / 18.9 / 16.2 ps
   * - Static drop, VDD / VSS
     - 1.48% / 1.36%
     - 1.47% / 1.33%
   * - SLVT share
     - 12.48%
     - 2.04%
   * - Utilisation, die
     - 53.92%, 25,281.7 um2
     - 53.92%, 25,281.7 um2

Open, and what was not run
--------------------------

* The power target (26.6 mW without the register files), the cell target (71,000) and the hold-buffer target
  (2,464) of release 1.4 are not met; ``signoff/pending`` lists each with its best figure and what limits it.
  The cell and hold-buffer targets conflict with the 54% utilisation of the kept outline (``runs/power1.rst``).
* The models were checked at two boundaries only, and only OpenSTA has read them.
* The bench check of ``s_axi_aresetn`` was seen to fail on the RTL only, not on a netlist.
