Top clock tree with the partitions as sinks
===========================================

The first trees of ``ire_top`` took the partitions' clock pins as sinks with
their latency from the views, and balanced the partitions against their
channels to within 37 ps. The registers of the west strip, which holds the
649 stream port registers, came late, 80 to 135 ps after the mean of the
centre slot in six trees with other cluster sizes, buffer lists and a bound
on skew.

The tree's path to a late register showed the cause. Its buffers in the
strip stood just outside the strip's placement region, which runs from
y = 135.3 to 254.3 um: a chain of them went up to y = 254.9 um and back down
to a leaf buffer at y = 134.7 um, 120 um of wire that cost 77 ps. The
legalizer kept the new cells out of the regions, so no clock buffer stood in
a strip or a channel. ``cts_pre.tcl`` now removes the regions before the
tree and keeps their groups for the reports.

.. list-table:: Clock arrival at the registers, slow corner, before repair: mean / latest (ps)
   :header-rows: 1

   * - region
     - regions kept
     - regions removed
   * - centre slot
     - 509 / 540
     - 438 / 456
   * - west strip
     - 544 / 611
     - 461 / 464
   * - east strip
     - 531 / 533
     - 463 / 464
   * - channels, latest
     - 547
     - 452
   * - largest slew at a register
     - 61 ps
     - 20 ps
   * - hold buffers after the tree
     - 1,447
     - 642

With the regions removed, every partition's pin plus its latency lies within
8 ps of its channel registers' mean, and after routing within 5 ps. The
centre slot's mean includes its 90 ``pclk`` registers at about 165 ps. The
figures of the first column come from a tree with clusters of 12 sinks within
12 um and buffers of three sizes; the second from the flow's settings
(``BUFx12f`` alone, 16 sinks within 16 um).

Not checked here: the partitions' port registers alone. The latency taken for
a partition is the mean of its view's minimum and maximum clock tree paths,
not the arrival at its port registers, which the view does not give.
