Release run of commit cf94562 (release 1.1.1)
=============================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit cf94562 at
``/work/rel111``, beside the lock, with ``build/`` a link to an empty folder.
The layouts are those of commit b72d452: the clone rebuilt the same
synthesized netlists and DEF files byte for byte, and GDS files whose content
is identical (KLayout's ``LayoutDiff``; the files differ only in the stream's
time stamp). The commits between b72d452 and cf94562 change the sign-off's
configuration (feed points, the pending rows, the record) and documents, not
the layout's inputs.

Summary (``build/signoff_all/summary.txt``):

.. code-block:: text

   commit cf94562
   started 2026-12-24 21:23 UTC
   sign-off flags: --release
   PASS build 580 s
   PASS signoff_part 2046 s | SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS feed_points 2 s
   PASS own_checks 3021 s
   PASS views 117 s
   PASS views_check 170 s
   PASS tables 9 s
   PASS signoff_top 5266 s | SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   total 7894 s, 0 failed

The top's verdict lines (``build/signoff_all/signoff_top.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 216 s
   PASS  electrical   13 of 13 items passed, 218 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  corners      11 of 11 items passed, 235 s
   PASS  placement    4 of 4 items passed, 237 s
   PASS  grid         7 of 7 items passed, 572 s
   PASS  crossings    11 of 11 items passed, 712 s
   PASS  macros       7 of 7 items passed, 722 s
   PASS  bench        16 of 16 items passed, 728 s
   PASS  rtl          7 of 7 items passed, 768 s
   PASS  power        4 of 4 items passed, 827 s
   PASS  coverage     3 of 3 items passed, 909 s
   PASS  gatesim      24 of 24 items passed, 1216 s
   PASS  lvs          7 of 7 items passed, 1247 s
   PASS  clocks       16 of 16 items passed, 1417 s
   PASS  exceptions   3 of 3 items passed, 1417 s
   PASS  constrained  19 of 19 items passed, 1418 s
   PASS  sdc          21 of 21 items passed, 1422 s
   PASS  routing      6 of 6 items passed, 1721 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  mutants      2 of 2 items passed, 3137 s
   PASS  drc          3 of 3 items passed, 5256 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Notes of the top's DRC in that run::

   note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   note: 462548 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s

No marker of M4.W.3 is in the run's ``drc/violations.txt``. The partition's
verdict lines are the same as in its own run, 29 passed with lock, goals and
record; its DRC drew 36 of the die's 168 windows.

Own checks in the same run: scan shift 8 of 8 and 17 of 17 chains with the
capture case (39 of 46 and 357 of 417 gates closed, 0 registers wrong),
floorplan 17 of 17 and 14 of 14, SLVT 5.16 % and 10.50 %, grid vias on macro
pins legal at both levels (``make macro-pin-vias``), flat timing 328 of 328
with every judged partition port pin within budget (worst ``bcast_data``
+76.9 ps, func SS), views check 396 of 396 (largest errors +1.52 ps late and
-0.42 ps early at the top's ``scan_out``), tables made.

The first start of this release run, on commit 03fecf9, was stopped during the
partition's sign-off: the working run ``signoff-part-111`` had failed the
record check (setup +49.6 ps against +28.1 ps recorded, beyond 2 % of the
period), so the record was written again (commit cf94562) before the run was
started anew.
