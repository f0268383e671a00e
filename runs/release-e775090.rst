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

The top failed DRC rule M4.W.3 with 4,040 markers, again on the partitions' grid vias over the SRAMs' supply pins (first at 321.79, 232.66, inside u_part4). Widening the partition's ring in steps of whole M4 tracks did not clear them, so the cause found in run signoff-top-11a (SRAMs off the M4 tracks) was wrong or incomplete. Release 1.0.1's top passed this rule with the SRAMs at x = 0.54 um. The next step was to put the ring back at 0.54 um in x and reach the die goal by the y ring alone, or to find the rule's real trigger from a clip of one marker.

Cause
-----

A clip of the window that the command cut around the marker at (440.658, 222.528), in u_part4 over the bank SRAM of g_bank[2], holds only the via's own shapes on M4 and M5::

   M4  (440.658,222.528;440.778,222.624)   0.120 x 0.096 um, the via's enclosure
   V4  two cuts of 0.024 um
   M5  (440.658,132.051;440.778,244.119)   the grid's strap

No SRAM pin is drawn there. The fakeram supply pins are M4 stripes 0.096 um high, and the grid's M4 to M5 via on each takes the pin's height, an even multiple of the 0.024 um minimum width. The command's DRC note names the black boxes that it fills with their LEF pins: at the partition "fakeram7_128x64, fakeram_256x64, fakeram_32x46", at the top none, since the top's DEF places no SRAM. The ring's offset therefore changes nothing. All 4,040 markers lie in the eight partitions over their SRAMs (row banks, weights, biases, taps and the partial-sum memory alike), and ``scripts/check_blackbox_markers.py`` finds every one on a grid via that lies wholly on an SRAM pin::

   M4.W.3: 4040 markers, 4040 on a partition's grid via that lies wholly on an SRAM's M4 pin, 0 otherwise
   check_blackbox_markers: PASS

Release 1.0.1's top run (signoff-top-53) had no marker of the rule, on a layout with the same grid vias, so none of its 375 drawn windows held one; the removal of the 1.0 ``tool:`` row at commit 63893fb read that pass as a fix in the command, which it was not. The row is back in ``signoff/pending`` with the stand-in (``make blackbox-markers``, and its cases in CI). With the row, a run without ``--release`` can reach SIGNOFF OPEN at the top, and a release run fails the item, since a release allows no open row.
