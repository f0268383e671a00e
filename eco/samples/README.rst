Sample fixes
============

Each file is a unified diff against ``rtl/`` of a fix of the kind a block sees
after tape-out. They size the spare groups and are worked through as minimal
patches by ``make eco-samples``. None is laid out or applied to the release.

.. list-table::
   :header-rows: 1

   * - patch
     - level
     - kind
     - change
   * - ``part_hold.patch``
     - partition
     - control condition
     - the depthwise array starts a window only when no earlier output is unsent, or one is taken in the same cycle (``in_flight == 0`` in place of ``in_flight < 2``)
   * - ``part_saturate.patch``
     - partition
     - datapath constant
     - the requantizer's bias add saturates at -0x7fffff, symmetric with the positive limit, in both requantizers
   * - ``part_clamp.patch``
     - partition
     - configuration field
     - a clamp field of zero in the layer command means no clamp (255), for the expansion and the depthwise clamp
   * - ``top_drain.patch``
     - top
     - control condition (broadcast)
     - the sequencer may issue a drain in the last cycle of the drain gap (``drain_gap <= 1``)
   * - ``top_status.patch``
     - top
     - status bit
     - STATUS bit 2 reads the pending completion interrupt (``done``)
   * - ``top_width.patch``
     - top
     - APB register file
     - a write of 0 or of more than 80 to WIDTH is refused with ``pslverr`` at the write, not only at the start
