Outlines at 53 % of the measured content
========================================

The first partition outline was set from an expected placed area of 9,076 um2
(the specification's table "Sizes set from the first synthesis"). The final
layout of commit 6926817 held 8,792 um2 of cells, taps and macros in a core of
145.26 x 117.99 um, so it stood at 51.3 %, and the floorplan check only held
it to "at most 53.5 %". Eight partitions that are 3 % too large made the top
189,730 um2.

Fix: ``flow/ire_part/outline.tcl`` derives the core from that measured content
at 53 % and the first outline's aspect, on the site and row grid. The top
follows from the partition's abstract as before (``flow/ire_top/outline.tcl``):
vertical channels of 11.988 um, horizontal ones of 8.1 um, aspect 1.2498. The
floorplan check now fails a final layout outside 52.5 % to 53.5 %
(cases ``floorplan_part_util_low.def`` at 51.2 % and
``floorplan_part_util_high.def`` at 55.0 %).

.. list-table::
   :header-rows: 1

   * - figure
     - layout of 6926817
     - layout of c95bc59
   * - partition die
     - 146.34 x 119.07 um, 17,425 um2
     - 143.964 x 117.18 um, 16,870 um2
   * - cells, taps, macros
     - 5,050.3 + 74.6 + 3,667.5 um2
     - 5,040.3 + 73.6 + 3,667.5 um2
   * - utilization (floorplan check, final)
     - 51.3 %
     - 52.94 %
   * - partition setup at SS (sign-off)
     - +45.8 ps
     - +40.9 ps
   * - partition hold at FF (sign-off)
     - +10.0 ps
     - +8.7 ps
   * - top die
     - 486.97 x 389.61 um, 189,730 um2
     - 479.844 x 383.94 um, 184,231 um2
   * - top setup at SS before and after ECO (layout tool)
     - +13.8 / +40.7 ps
     - +30.5 / +34.3 ps
   * - top hold at FF after ECO (layout tool)
     - +8.9 ps
     - +9.5 ps

Both levels went from floorplan to GDS on the first attempt: the partition in
1 min 39 s and the top, from its floorplan to the ECO, in 3 min 55 s. The
top's global route ended with no overflow and its ECO with 0 routing
violations. The margins stay as they were: partition hold margin 10 ps, top
ECO setup margin 40 ps.
