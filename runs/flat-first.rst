First flat timing of both levels
================================

The first flat run (``scripts/flat_timing.sh``, OpenSTA on the routed top of
06:08 linked to the routed partition of 06:11 in all eight instances, each
level with its own SPEF) ended with 279 checks passed and 49 failed. Setup and
hold slack were positive in both modes at both corners.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - port checks
   * - func, slow
     - +19.3
     - +27.1
     - 69 passed, 1 failed
   * - func, fast
     - +205.3
     - +10.1
     - 70 passed
   * - shift, slow
     - +250.3
     - +27.1
     - 70 passed, 24 failed
   * - shift, fast
     - +823.6
     - +10.1
     - 70 passed, 24 failed

In func at the slow corner ``u_part7`` ``bcast_data[75]`` arrived 380.4 ps
after the partition's mean clock arrival, 51 ps over its 329.3 ps budget;
the leaf registers of the top are being moved and sized for it.

In shift every partition's ``scan_en``, ``scan_in`` and ``scan_out`` missed
35 % of the period. ``scan_en`` arrived 3.8 to 4.5 ns after the clock, since
the top's own port already has a 3.5 ns input delay, and the lockup latches,
open in the clock's low phase, launched ``scan_in`` at about 5.1 ns and took
``scan_out`` about 5 ns before the edge. The budget was wrong by construction,
so the scan ports' shift budget became 65 % outside (review row R18).

With that budget the partition's own shift timing failed by 3.19 ns on
``scan_en`` to ``scan_out``: the stitching held ``scan_out`` low with an AND
of ``scan_en``, a port-to-port path that two 6.5 ns budgets cannot hold. The
gate now takes ``test_mode``, static in every mode, and the partition's
sign-off timing passes again (setup +45.8 ps, hold +10.0 ps, run
``lead_part_sdc``).

The broadcast passes four registers from the port to every partition's input
register, the same for all eight, and the leaf registers' clock arrives within
-8.2 to +7.6 ps of the partition input registers they feed.
