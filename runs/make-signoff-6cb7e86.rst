make signoff from a clean checkout of 6cb7e86 (release 1.0.1)
=============================================================

A clean clone of commit 6cb7e86 with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--release``, so both sign-off runs carried the release bars. It
took 165 min, with a CI rehearsal, the working build's sign-off and the views
work on the same machine. Every step passed. Its summary
(``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 6cb7e86
   started 2026-12-24 00:26 UTC
   sign-off flags: --release
   PASS build 1383 s
   PASS signoff_part 1509 s | SIGNOFF PASS ire_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS feed_points 1 s
   PASS signoff_top 4509 s | SIGNOFF PASS ire_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS own_checks 2294 s
   PASS views 65 s
   PASS views_check 137 s
   PASS tables 8 s
   total 9906 s, 0 failed

The rebuilt files are byte for byte those of the working build that runs
``signoff-part-101`` and ``signoff-top-101`` signed off. The partition's
``6_final.v`` and ``6_final.def`` and the top's ``1_2_yosys.v``,
``7_eco.v`` and ``7_eco.def`` have SHA-256 ``20e9e6a7``, ``d18eccce``,
``76d14aab``, ``0dcb19ae`` and ``030ec9ea``. The top's ``record`` check
passed 23 of 23 items.

.. list-table::
   :header-rows: 1

   * - figure
     - ire_part (release-part-6cb7e86)
     - ire_top (release-top-6cb7e86)
   * - verdict with the release bars
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF
     - +40.9 ps, +8.7 ps
     - +35.9 ps, +11.5 ps
   * - power
     - 51.04 mW
     - 421.13 mW
   * - die
     - 16,870 um2
     - 184,231 um2

The own checks passed on these layouts:

- scan shift, 8 of 8 partition chains and 17 of 17 top chains
- floorplan checks, 17 of 17 and 14 of 14
- SLVT share, 5.11 % and 14.37 %
- flat timing, 328 passed, 0 failed, with every judged partition port pin
  within its budget in func and shift at SS and FF

The views were built in 65 s, and their check passed 396 of 396 items.

The checkout had no copy of the lock beside it, so the sign-off marked
``lock`` as not applicable at both levels, with nothing compared. With the lock linked beside the same checkout
afterwards, ``signoff run --only lock`` passed 2 of 2 items at each level.
The verdict lines are in ``runs/release-6cb7e86.txt``.

The DRC of both levels ran on sampled windows, 36 of 180 in the partition and
375 of 1,872 at the top.
