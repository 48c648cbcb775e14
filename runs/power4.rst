power4: larger scan flops, shared mask ties and wider one-leaf branches
======================================================================

Run power3's cells came to 71,789, above release 1.4's 71,000. This run took three more changes into
the flow and was stopped after global route, because its setup at the tree stage had gone negative.

Changes against run power3
--------------------------

* Repair may size a scan flop up to ``SDFHx4`` from the floorplan on (``FLOW_LAYOUT_DONT_USE``);
  synthesis still maps none.
* One ``TIEHI`` cell drives all 64 mask pins of a register file (``flow/scripts/macros.tcl``):

  .. code-block:: text

     macros: 504 write-mask tie cells removed

* A gated branch of up to 36 registers within 60 um, not 50 um, is driven from its root buffer.

Results
-------

.. list-table:: Cells and timing by stage (flow's reports, SS with the ``func`` constraints)
   :header-rows: 1

   * - Stage
     - power3
     - power4
   * - Placement: placement buffers, wire buffers, cells
     - 4,107, 141, 68,507
     - 4,008, 116, 67,858
   * - Tree: cells, hold cells
     - 71,500, 1,855
     - 70,703, 1,800 (1,620 ``HB4xp67``)
   * - Tree: setup
     - +28.8 ps
     - -6.5 ps
   * - Global route: cells, utilisation
     - 71,789 routed
     - 70,898, 54.09%
   * - Global route: setup, hold at FF
     - +4.1 ps, +8.1 ps
     - +13.6 ps, -1.1 ps

Repair sized 279 registers up (196 to ``SDFHx4``), but 1,359 placement buffers still hung behind those
196, since they serve long wires and fanout, so the placement buffers fell by only 99. The tie cells gave 504 and the wider
branches 23 more collapses (456 leaf buffers removed against 364).

The tree stage's worst path shows why setup failed:

.. code-block:: text

   ld_addr[49] (in)                                          773.3
   hold13923/Y (HB4xp67_ASAP7_75t_R)              115.0      888.3
   hold12485/Y (HB4xp67_ASAP7_75t_R)              113.2     1001.4
   input694/Y (BUFx2_ASAP7_75t_L)                  43.6     1045.0
   ...
   g_load_input[1].hash[0]$_DFF_P_/D                        1348.1
   slack (VIOLATED)                                           -6.5

The endpoint had more than 300 ps of setup slack when the delay-cell list was made, and hold repair put
two delay cells on its port path. Run power5 raised the bar to 400 ps.

Not done
--------

Detailed routing, the ECO and sign-off were not run.
