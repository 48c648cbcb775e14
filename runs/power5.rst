power5: leaf balance, and delay cells only where setup allows two
==================================================================

This run took run power4's placement and changed the tree step three ways, against the setup and hold
misses of runs power3 and power4. It was stopped after the tree stage.

Changes against run power4
--------------------------

* A new step in ``flow/scripts/cts_post.tcl`` (LEAF BALANCE) times every leaf that drives registers
  alone as ``BUFx4f``, ``BUFx6f`` and ``BUFx12`` and gives it the smallest size whose registers land
  within 8 ps of the registers' mean, or else the nearest, within 60 ps of clock slew at SS.
* An endpoint takes delay cells only with 400 ps of setup slack at SS, room for two in series.
* Scan inputs are held to 10 ps, since routing took up to 6 ps from the 8 ps links of run power3.

Results
-------

.. code-block:: text

   cts_post: 764 leaves balanced (BUFx4f 344 BUFx6f 298 BUFx12 122), registers' leaf means from -24.6 to 36.1 ps of the mean before, -21.6 to 33.2 ps after
   hold_cells: 15843 endpoints may take delay cells, 10668 of them scan inputs
   stage_timing: lsq_func.sdc slow worst setup -42.2 ps, total negative -42.2 ps, worst hold 27.2 ps, total hold 0.0 ps

.. code-block:: text

   ld_addr[87] (in)                                          774.7
   hold14238/Y (HB4xp67_ASAP7_75t_R)              114.6      889.3
   hold12755/Y (HB4xp67_ASAP7_75t_R)              116.8     1006.1
   input736/Y (BUFx2_ASAP7_75t_L)                  45.0     1051.0
   ...
   g_load_input[1].hash[0]$_DFF_P_/D                        1384.2
   slack (VIOLATED)                                          -42.2

``g_load_input[1].hash[0]`` was not on the delay-cell list. The port's net has one load, the port
buffer, behind which seven registers sit, and hold repair put its cells there, so cells chosen for the
other registers delayed this one too. A list of endpoints therefore cannot keep delay cells off a path.
From run power6 on only scan inputs take them, as in run power1's T6, where setup did not move. Hold
repair gives a link's cell to the scan input alone, beside the functional loads of the same QN net: at
run power6's tree stage 809 of the 825 delay cells drove one scan input and nothing else, and the other
16 drove one buffer (14) or one delay cell (2).

The leaf balance narrowed the spread of the leaves by a few picoseconds at each end. A leaf that is
early as a ``BUFx4f`` cannot be slowed by its size, and in run power3 the earliest leaves were of that
kind, on load-CAM entry gates and the search's select gate. Where in the tree the remaining spread lies
was not read.

Not done
--------

Global and detailed routing, the ECO and sign-off were not run.
