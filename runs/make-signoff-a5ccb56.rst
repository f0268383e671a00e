make signoff from a clean checkout of a5ccb56
=============================================

A clean clone of commit a5ccb56, with an empty build folder, ran ``make
signoff`` (``scripts/signoff_all.sh``) in 109 min, while a CI rehearsal and
the sign-off's release run of the partition ran beside it on the same
machine. Every step passed. Its summary (``build/signoff_all/summary.txt``):

.. code-block:: text

   commit a5ccb56
   started 2026-12-23 18:09 UTC
   PASS build 399 s
   PASS signoff_part 1156 s | SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS feed_points 1 s
   PASS signoff_top 3152 s | SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS own_checks 1713 s
   PASS views 33 s
   PASS views_check 103 s
   PASS tables 5 s
   total 6562 s, 0 failed

The rebuilt netlists of both levels (the partition's ``6_final.v``, the top's
``1_2_yosys.v`` and ``7_eco.v``) are byte for byte those of the layouts of
commit c95bc59 that runs ``signoff-part-53`` and ``signoff-top-53`` signed
off, and the sign-off figures are the same: setup +40.9 and +35.0 ps, hold
+8.7 and +9.2 ps, drop 0.68/0.69 % and 1.32/1.22 %, power 51.04 and 421.03 mW,
dies of 16,870 and 184,231 um2. The sign-off's ``record`` check, which
compares the run's figures with ``runs/signoff.csv``, passed 23 of 23 items at
the top. The README's figures differ in nothing.

The own checks gave: scan shift 8 of 8 partition chains and 17 of 17 top
chains, floorplan checks 17 of 17 and 14 of 14, SLVT share 5.11 % and
17.68 %, flat timing 328 passed, 0 failed, with every judged partition port
pin within its budget in func and shift at SS and FF. The hand-off views were
built in 33 s and their check passed 106 of 106 items.

The DRC of both levels ran on sampled windows (36 of 180 in the partition,
375 of 1,872 at the top), as the sign-off's notes say.
