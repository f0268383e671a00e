Partition placement: setup repair before legalization
=====================================================

The first placement of ``ire_part`` (flow at commit 2468b05, before the
outline was set from synthesis) missed setup at SS by 66 ps after
``3_place``. The worst paths started at scan flops of drive 1 that the swap
had put in place of the synthesized flops, each driving a heavy load. The
stock flow resizes and buffers after global placement but repairs setup only
after the clock tree.

A ``repair_timing -setup`` step was added after the resizing step and before
detailed placement (``place_repair.tcl``). Only layout may resize the scan
flops, since synthesis does not see them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - WNS (ps)
     - TNS (ps)
     - utilization
   * - no setup repair at placement
     - before 2468b05
     - -66
     - not kept
     - not kept
   * - repair after resizing
     - 2468b05
     - +24.8
     - 0
     - not kept
   * - outline from the first synthesis (145.26 x 117.99 um core)
     - 7d43413
     - +42.8
     - 0
     - 50.8 %

The outline of 7d43413 comes from the synthesis of the RTL at 3a2e13e:
29,572 cells of 4,327 um2, times 1.25 for scan, tree and repair, plus 3,667
um2 of macros, over 53 %. Hold at this stage (+13.7 ps SS, +3.7 ps FF) is
before the clock tree and was not judged.
