Top setup ECO
=============

The routed top of run ``top-ir`` missed setup in mode func at the slow
corner by 14.6 ps. With the constraints of that run's report the misses were
four endpoints and a TNS of -22.8 ps. Mode func now holds ``scan_in`` at 0 by
case analysis, so ``u_part6/scan_in[4]`` is no longer timed there, and the
same database reads -14.6 ps and -18.3 ps on three endpoints:

.. code-block:: text

   u_layer_ctrl.total_steps[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1386.64 1401.22  -14.58 (VIOLATED)
   u_part6/scan_in[4] (ire_part)        1182.42 1186.91   -4.48 (VIOLATED)
   u_psum_tree.sum_odd[22]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1333.08 1335.22   -2.14 (VIOLATED)
   u_layer_ctrl.total_steps[17]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R) 1378.47 1380.09   -1.62 (VIOLATED)

The worst path runs from ``u_layer_ctrl.height[2]`` through 21 cells, among
them a chain of ``FAx1`` adders in R and L flavours, to the step count. The
layout variants of the top had ended between -58 and +10 ps, so the miss was
repaired on the routed database instead of by another layout.

``make -f flow/ire_top/Makefile eco`` reads ``6_final.odb`` and times it on
``6_final.spef`` at both corners. Repair with a setup margin of 10 ps and a
hold margin of 10 ps resized 17 cells and added none. Only the upsized
accumulator flop changed its position, and 68 nets were routed again. The
detailed router finished with 0 violations after one more pass (26 in its
first), and the antenna check found none. The target takes 30 s on 6 threads,
reports of both modes included.

.. list-table:: Cells resized
   :header-rows: 1

   * - cell
     - before
     - after
   * - ``u_layer_ctrl.height[2]$_DFFE_PP_``
     - ``SDFHx1_ASAP7_75t_L``
     - ``SDFHx1_ASAP7_75t_SL``
   * - ``u_output.u_lane_even.accumulator[0]$_DFF_P_``
     - ``SDFHx2_ASAP7_75t_SL``
     - ``SDFHx4_ASAP7_75t_L``
   * - ``rebuffer3611``
     - ``BUFx2_ASAP7_75t_L``
     - ``BUFx2_ASAP7_75t_SL``
   * - ``_21606_``
     - ``OR3x1_ASAP7_75t_L``
     - ``OR3x1_ASAP7_75t_SL``
   * - ``_21636_``
     - ``INVx1_ASAP7_75t_L``
     - ``INVx1_ASAP7_75t_SL``
   * - ``_21643_``
     - ``NOR2x1_ASAP7_75t_R``
     - ``NOR2x1_ASAP7_75t_L``
   * - ``_28108_``
     - ``NOR2x1_ASAP7_75t_L``
     - ``NOR2x1_ASAP7_75t_SL``
   * - ``_28153_``
     - ``INVx1_ASAP7_75t_R``
     - ``INVx1_ASAP7_75t_L``
   * - ``_21617_``, ``_22494_``, ``_28188_``, ``_28202_``, ``_28217_``, ``_28232_``
     - ``FAx1_ASAP7_75t_R``
     - ``FAx1_ASAP7_75t_L``
   * - ``_21670_``, ``_24063_``, ``_24204_``
     - ``FAx1_ASAP7_75t_L``
     - ``FAx1_ASAP7_75t_SL``

A first run took a ``NOR2xp67``, which the platform bars, because the stage
had not applied the flow's list of cells not to use. It now does.

.. list-table:: Timing from the extraction (ps)
   :header-rows: 1

   * - layout
     - mode
     - setup WNS / TNS, slow
     - setup WNS, fast
     - hold WNS, slow / fast
   * - ``6_final``
     - func
     - -14.6 / -18.3
     - +174.6
     - 22.0 / 10.0
   * - ``6_final``
     - shift
     - +1,749.7 / 0
     - +2,265.1
     - 22.0 / 10.0
   * - ``7_eco``
     - func
     - +10.8 / 0
     - +174.6
     - 22.0 / 10.0
   * - ``7_eco``
     - shift
     - +1,749.7 / 0
     - +2,265.1
     - 22.0 / 10.0

The worst func endpoint is now ``u_psum_tree.sum_even[22]`` (+10.8 ps). The
flow's own constraints, which add the bound on the partitions' inputs, read
+8.8 ps at the slow corner on ``7_eco`` against -14.6 ps on ``6_final``. The extraction after routing gave the same
slack as the repair had seen on ``6_final.spef``. The cell count (22,623) and
the cell area (3,454 um2) are unchanged at their precision.

The electrical report of both layouts lists the same slew over the limit at
``scan_out_7__port_buffer/A`` (622 ps against 320 ps), which the ECO neither
caused nor mended. Unchecked: the sign-off of ``7_eco``, the flat timing of
both levels, the chain trace and the scan shift on ``7_eco.v``. The ECO
changed no connection (no buffer, no pin swap), so the chains are those of
``scan_chains.txt``.
