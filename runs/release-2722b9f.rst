Release run of commit 2722b9f (release 1.2)
===========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 2722b9f,
beside the lock, with ``build/`` a link to an empty folder (runs
``release-part-2722b9f`` and ``release-top-2722b9f``). The clone rebuilt the
same synthesized netlists, final netlists and DEF files, byte for byte, as
the working build of the same flows that the sign-off record and the
base-layer digests come from, and GDS files of identical content (KLayout's
``LayoutDiff``). Both levels gave SIGNOFF PASS with the release bars, and
every own check, the views' check and the tables passed.

Summary (``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 2722b9f
   started 2026-12-25 04:43 UTC
   sign-off flags: --release
   PASS build 563 s
   PASS signoff_part 1668 s | SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS feed_points 2 s
   PASS own_checks 2491 s
   PASS views 109 s
   PASS views_check 164 s
   PASS tables 9 s
   PASS signoff_top 4836 s | SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   total 7070 s, 0 failed

The top's verdict lines (``build/signoff_all/signoff_top.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 54 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 160 s
   PASS  electrical   13 of 13 items passed, 160 s
   PASS  slack        42 of 42 items passed, 162 s
   PASS  corners      11 of 11 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  crossings    11 of 11 items passed, 204 s
   PASS  placement    4 of 4 items passed, 206 s
   PASS  grid         7 of 7 items passed, 584 s
   PASS  macros       7 of 7 items passed, 602 s
   PASS  power        4 of 4 items passed, 675 s
   PASS  exceptions   3 of 3 items passed, 760 s
   PASS  clocks       16 of 16 items passed, 760 s
   PASS  constrained  19 of 19 items passed, 760 s
   PASS  sdc          21 of 21 items passed, 764 s
   PASS  bench        16 of 16 items passed, 791 s
   PASS  coverage     3 of 3 items passed, 898 s
   PASS  lvs          7 of 7 items passed, 1019 s
   PASS  routing      6 of 6 items passed, 1157 s
   PASS  rtl          7 of 7 items passed, 1242 s
   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1666 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  drc          3 of 3 items passed, 4825 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ire_part
     - ire_top
   * - setup at SS, hold at FF
     - +54.7 ps, +9.8 ps
     - +31.9 ps, +9.7 ps
   * - static drop VDD, VSS
     - 0.59 %, 0.59 %
     - 1.18 %, 1.38 %
   * - power on the workload
     - 42.96 mW
     - 351.22 mW
   * - cells synthesized, in the final layout
     - 22,262, 26,925 (795 spares)
     - 12,689, 21,710 (787 spares)
   * - die
     - 15,879.5 um2
     - 174,399.6 um2
   * - DRC windows drawn
     - 36 of 168
     - 358 of 1,786
   * - coverage, mutants
     - 100 % lines and branches; 29 of 30, 19 of 20
     - 99.81 % lines, 99.75 % branches; 30 of 30, 17 of 20

The own checks in the same run: scan shift 8 of 8 and 17 of 17 chains with
the capture case (40 of 46 and 330 of 417 gates closed, 0 wrong), floorplan
17 of 17 and 14 of 14, SLVT 6.53 % and 8.18 %, grid vias on macro pins legal
at both levels, spares at both levels, and flat timing 328 of 328 with every
judged partition port within budget (worst ``bcast_data`` +83.9 ps). The
views' check passed 396 of 396 items. The DRC of both levels covers its drawn
windows only; the rest of each die was not checked by DRC in this run.
