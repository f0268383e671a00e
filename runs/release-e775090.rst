Release run of commit e775090
=============================

make signoff SIGNOFF_FLAGS=--release on a clean clone beside the lock (summary):

.. code-block:: text

   commit e775090
   started 2026-12-24 10:30 UTC
   sign-off flags: --release
   PASS build 509 s
   PASS signoff_part 2196 s | SIGNOFF PASS ire_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS feed_points 2 s
   PASS own_checks 2479 s
   PASS views 74 s
   PASS views_check 132 s
   PASS tables 7 s
   FAIL signoff_top 4577 s | SIGNOFF FAIL ire_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults
   total 7284 s, 1 failed

The top failed DRC rule M4.W.3 with 4,040 markers, again on the partitions' grid vias over the SRAMs' supply pins (first at 321.79, 232.66, inside u_part4). Widening the partition's ring in steps of whole M4 tracks did not clear them, so the cause found in run signoff-top-11a (SRAMs off the M4 tracks) was wrong or incomplete. Release 1.0.1's top passed this rule with the SRAMs at x = 0.54 um. The next step is to put the ring back at 0.54 um in x and reach the die goal by the y ring alone, or to find the rule's real trigger from a clip of one marker.
