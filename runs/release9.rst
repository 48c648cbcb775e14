release9: release 1.4 with the repaired AXI write channel and removal walk
==========================================================================

This run lays out the RTL of commit f937e65, which mends two faults found by directed simulation at the
ports. An AXI4-Lite write whose address and data transferred at different edges was lost and the master
waited for ``BVALID`` for ever, and a store-address reuse that took a bank's removal port made the walk
skip the entry that it had picked, so that entry was subtracted a cycle or more after the bound of the
interface specification. The write channel now keeps what one channel transferred until the other
transfers, and the walk keeps a pick that a reuse displaced. The flow, constraints and configuration are
those of run release8.

The run was made in a clean clone of commit f937e65 with an empty build folder and an empty ``HOME``, on
this machine, with the lock folder beside the clone. The sign-off steps ran after fast-forwards of the
clone to later commits, which change only documents, bench files, the structure allows of
``signoff/lsq.toml`` and ``runs/``. No flow stage reads them, and no stage ran again.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make swap`` at f937e65 (synthesis to the final database, 8 threads, 12 for detailed routing)
     - 21:42 to 23:52 UTC, 2 h 10 min, exit 0
   * - ``signoff run signoff/lsq.toml -j 8 --record`` at 51f0b5b, beside ``make views``
     - 23:57 to 00:22 UTC, ``SIGNOFF FAIL lsq: 27 passed; failed: gatesim``. Gate-level simulation failed
       the run ``+test=axi_tap +axi_split`` on both netlists from seed 1 and from all ones (``WREADY 0
       with no response pending and no data held``). The new master's own AXI inputs were not set
       before its first read, so the random fill of the bench's variables sent a stray write-data
       transfer. The bench was mended in commit 2cc6ef5 and the design is unchanged. The run's 17
       figures were written to ``runs/signoff.csv``
   * - ``make views`` at 51f0b5b
     - 23:57 to 00:31 UTC, exit 0
   * - ``make signoff`` at 2cc6ef5 (every stage current; full sign-off run, then the project's checks)
     - 00:37 to 01:11 UTC, exit 2. Full run ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults`` (gate-level simulation 24 of 24, record 19 of 19). Of the project's
       checks, ``make checks`` failed on the outline (``FAIL outline: utilisation 54.52% is not 54% within
       0.5 points``), and ``make xcheck``, ``make scan-shift`` and ``make mbist-netlist`` passed
   * - ``signoff run signoff/lsq.toml --release -j 7`` at 2cc6ef5, beside ``make signoff``
     - 00:37 to 01:05 UTC, exit 0, ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt,
       levels, faults``
   * - ``make model-compare`` and ``make model-compare-fault``
     - 01:11 to 01:21 UTC, exit 0. ``PASS model-compare: every port group within 5 ps`` (largest
       difference 1.2 ps, ``std_*`` hold at SS at the second boundary); ``make model-compare-fault``:
       ``FAIL model-compare: 2 findings at a tolerance of 5 ps`` on the moved arc of ``ld_addr[105]``,
       as it must

Flow
----

.. code-block:: text

   cts_post: 100 gated branches driven from their root buffer, 396 leaf buffers removed
   cts_hold: lsq_flow.sdc fast after, 785 new or resized cells, worst setup 218.6 ps, worst hold 10.0 ps
   stage_timing: lsq_func.sdc slow worst setup 4.1 ps ... worst hold 27.1 ps        (tree)
   stage_timing: lsq_func.sdc slow worst setup 25.8 ps ... worst hold 27.1 ps       (global route)
   stage_timing: lsq_func.sdc slow worst setup -14.5 ps ... worst hold 21.2 ps      (routed)
   stage_timing: lsq_func.sdc fast worst setup 217.6 ps ... worst hold 5.0 ps       (routed)
   eco_swap: slow after, 65 cells swapped, worst setup 27.1 ps, worst hold 21.2 ps
   eco_power: setup slow after, ... worst setup 22.8 ps, worst hold 7.8 ps
   eco_power: hold fast after, ... 8715 registers (8712 RVT, 3 LVT), 671 leaf buffers (495 RVT, 176 LVT), worst hold 6.7 ps

Detailed routing ended with no violation. The routed database missed setup by 14.5 ps at SS on the
enables of two load-CAM entry gates (from ``g_load_input[0].lq_idx[3]``), which the threshold-voltage
ECO's setup step mended with 65 SLVT twins, as it is meant to.

Results
-------

.. list-table:: Final database
   :header-rows: 1

   * - Figure
     - release8
     - release9
     - source
   * - Setup SS / hold FF, ``func`` (ps)
     - +25.6 / +5.1
     - +25.1 / +6.7
     - sign-off
   * - Hold SS / TT (ps)
     - not recorded
     - +15.4 / +11.9
     - sign-off
   * - ``shift`` setup SS (ps)
     - not recorded
     - +705.2
     - sign-off
   * - Clock slew at TT (ps, limit 60)
     - 57.0
     - 58.2
     - sign-off
   * - ``clk`` port registers from the mean, SS / TT / FF (ps, limit 55.6)
     - 42.9 at SS
     - 22.4 / 20.1 / 19.8
     - sign-off
   * - Standard-cell power at TT, ``workload`` (mW)
     - 26.70
     - 27.04 (``power_mw`` 44.28 less ``macro_power_mw`` 17.24)
     - sign-off
   * - Clock network / leakage (mW)
     - not recorded
     - 5.20 / 1.09
     - sign-off
   * - Placed cells / hold cells
     - 72,629 / 3,362
     - 73,044 / 3,733 (2,893 ``BUFx2``, 840 ``HB4xp67``)
     - sign-off / final database, cells named by hold repair
   * - Cell area (um2), utilisation
     - 10,618, 54.24%
     - 10,684, 54.52%
     - sign-off
   * - Static drop, VDD / VSS
     - 1.67% worst rail
     - 1.52% / 1.69%
     - sign-off
   * - ``clk`` insertion / skew at SS, register files included (ps)
     - 339.5 / 66.1
     - 334.3 / 66.6
     - ``make checks``
   * - ``axi_clk`` insertion / skew at SS (ps)
     - 350.2 / 13.3
     - 370.2 / 4.9
     - ``make checks``
   * - Utilisation (limit 54% within 0.5 points)
     - 54.24%
     - 54.52%, FAIL
     - ``make checks``
   * - SLVT share
     - 1.40%
     - 2.22%
     - ``make checks``

Project checks inside ``make signoff``:

.. code-block:: text

   PASS slvt / clock-slow / clock-fast / grid-tracks / bumps
   FAIL outline: utilisation 54.52% is not 54% within 0.5 points
   XCHECK PASS: 12 control outputs known in every cycle of the idle window, 5 AXI outputs at 0 from cycle 3 to the first accepting AXI cycle   (both power-up states)
   SCAN PASS: 4096 bits returned through 16 chains
   MBIST PASS: March C- on 8 macros through the TAP, status 006

The outline check fails. The core of 163 steps was sized for run power6's routed area, and this run's
cells, taps and macros take 12,672 um2, 0.52 points over 54%. The nearest 4:3 core to 54% for this
content is 164 steps (177.12 x 132.84 um, about 53.9%), which the flow takes from commit ab2ec43.
Release9 is therefore not signed off, although both sign-off runs passed.

The structure check listed 39 unread inputs (``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_wdata[2]`` to
``[31]``, ``s_axi_wstrb[1]`` to ``[3]``) and 2 constant outputs (bit 0 of each response), each named by an
allow, and no allow that matches nothing.

Not met
-------

The power (27.04 mW against 26.6 mW), cell (73,044 against 71,000) and hold-cell (3,733 against 2,464)
targets of release 1.4 stand in ``signoff/pending``, with the outline note, the ``clk`` insertion of 334.3
ps against release 1.4's 330 ps, and the failed outline check. All three are worse than in
run release8. The RTL change adds 14 flops to the write channel, so most of the difference is the
different placement and routing that any change of the netlist brings, and it was not analysed further.
