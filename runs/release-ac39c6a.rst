Release run of commit ac39c6a (release 1.3)
===========================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit ac39c6a,
beside the lock, with ``build/`` a link to an empty folder (runs
``release-part-ac39c6a`` and ``release-top-ac39c6a``). The layouts are those
of commit 6cbf9e4: the clone rebuilt the synthesized netlists, final
netlists, DEF files and the top's SPEF byte for byte equal to the working
build that the sign-off record and the base-layer digests come from. Both
levels gave SIGNOFF PASS with the release bars, the ``record`` check
included, and every own check, the views' check and the tables passed. CI
ran on another clean clone of the same commit at the same time, so the
times are longer than alone.

Summary (``build/signoff_all/summary.txt``):

.. code-block:: text

   commit ac39c6a
   started 2026-12-25 22:11 UTC
   sign-off flags: --release
   PASS build 490 s
   PASS signoff_part 1460 s | SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS feed_points 1 s
   PASS own_checks 1671 s
   PASS views 50 s
   PASS views_check 102 s
   PASS tables 6 s
   PASS signoff_top 3757 s | SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   total 5708 s, 0 failed

The top's verdict lines (``build/signoff_all/signoff_top.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 48 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  parasitics   3 of 3 items passed, 141 s
   PASS  electrical   13 of 13 items passed, 143 s
   PASS  slack        42 of 42 items passed, 145 s
   PASS  corners      11 of 11 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 150 s
   PASS  grid         7 of 7 items passed, 318 s
   PASS  crossings    14 of 14 items passed, 468 s
   PASS  macros       7 of 7 items passed, 492 s
   PASS  power        4 of 4 items passed, 625 s
   PASS  bench        16 of 16 items passed, 628 s
   PASS  exceptions   3 of 3 items passed, 652 s
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  constrained  19 of 19 items passed, 653 s
   PASS  sdc          21 of 21 items passed, 658 s
   PASS  coverage     3 of 3 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 738 s
   PASS  gatesim      24 of 24 items passed, 921 s
   PASS  lvs          7 of 7 items passed, 1016 s
   PASS  routing      6 of 6 items passed, 1076 s
   PASS  ir           2 of 2 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 3751 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ire_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partition's verdict line (``build/signoff_all/signoff_part.log``):

.. code-block:: text

   SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks (``build/signoff_all/own_checks.log``):

.. code-block:: text

   capture: PASS, 1 s
   8 passed, 0 failed
   capture: PASS, 22 s
   17 passed, 0 failed
   vt_share: PASS, SLVT share 6.53 % is within 25.0 %
   vt_share: PASS, SLVT share 10.51 % is within 25.0 %
   spares part: PASS, 37 groups, 6910 registers within 20 um
   spares top: PASS, 44 groups, 4569 registers within 30 um
   328 passed, 0 failed
   func SS: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
   func FF: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
   shift SS: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
   shift FF: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
