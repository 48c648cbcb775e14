release8: release 1.4 revised, from a clean checkout
====================================================

This run releases the revised flow of release 1.4 with the AXI reset mend. It was run in a clean clone
of commit f34ef85 with an empty build folder and an empty ``HOME``, on this machine, beside the CI run of
commit f01637d and, during its placement, the threshold-voltage ECO of run power8.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Step
     - Result
   * - ``make swap`` (synthesis to the final database, 8 threads, 12 for detailed routing)
     - 11:49:30 to 13:35:30 UTC, 1 h 46 min
   * - Fast-forward of the clone to commit 549ef3b
     - changes ``README.md``, ``runs/`` and ``signoff/pending`` only, which no flow stage reads
   * - ``make signoff`` (every stage current; full sign-off run, then the project's checks)
     - exit 0 in 21 min 10 s: ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``signoff run signoff/lsq.toml --release`` on the same build, beside ``make signoff``
     - exit 0 in 19 min 49 s: ``SIGNOFF PASS lsq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make views``, then ``make model-compare`` and ``make model-compare-fault``
     - ``make views`` exit 0 in 24 min 59 s (14:00:30 UTC); ``make model-compare`` exit 0 in 5 min 22 s, ``PASS model-compare: every port group within 5 ps``; ``make model-compare-fault`` exit 0 in 2 min 40 s, ``FAIL model-compare: 2 findings at a tolerance of 5 ps`` on the model with the moved arc, as it must

The flow ran as ``make swap`` at commit f34ef85 and the sign-off steps at commit 549ef3b, because
``runs/signoff.csv`` was recorded from run power8 while this run's flow was under way. The two commits
have the same flow, RTL, constraints and configuration. The routed database (``6_final.odb``) and the
database after the threshold-voltage ECO (``swap/6_1_fill.odb``) are bit for bit run power8's (MD5
``585b9d9e...`` and ``987656e4...``), and the sign-off figures equal those recorded from power8, so the
record and lock groups passed.

Project checks inside ``make signoff``:

.. code-block:: text

   PASS slvt / outline / clock-slow / clock-fast / grid-tracks / bumps
   XCHECK PASS: 12 control outputs known in every cycle of the idle window, 5 AXI outputs at 0 from cycle 3 to the first accepting AXI cycle   (both power-up states)
   SCAN PASS: 4096 bits returned through 16 chains
   MBIST PASS: March C- on 8 macros through the TAP, status 006

Figures (``figures:`` line of both sign-off runs): setup +25.6 ps at SS, hold +5.1 ps at FF,
``power_mw`` 43.936 (26.70 mW of standard cells), die 24,397 um2, cell area 10,618 um2, 45,408 timed
endpoints. The other figures are in ``runs/power8.rst``.

Not met
-------

The power (26.70 mW against 26.6 mW), cell (72,629 against 71,000), hold-cell (3,362 against 2,464) and
``clk`` insertion (339.5 ps against 330 ps) targets of release 1.4 and the outline note stand in
``signoff/pending``. The sign-off command does not judge those keys, and both runs ended ``SIGNOFF PASS``.
