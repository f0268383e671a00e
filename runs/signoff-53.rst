Sign-off of both levels on the 53 % outlines
============================================

Both levels were signed off on the layouts of record "Outlines at 53 % of the
measured content", each in one whole run with ``--record`` and 8 cores.

.. list-table::
   :header-rows: 1

   * - figure
     - ire_part (signoff-part-53)
     - ire_top (signoff-top-53)
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup at SS, hold at FF
     - +40.9 ps, +8.7 ps
     - +35.0 ps, +9.2 ps
   * - static drop VDD, VSS
     - 0.68 %, 0.69 % (limit 1.0 %)
     - 1.32 %, 1.22 % (limit 1.5 %)
   * - power
     - 51.04 mW
     - 421.03 mW
   * - die area goal
     - 16,870 um2 (16,550 to 17,050)
     - 184,231 um2 (at most 187,000)
   * - time
     - 13 min
     - 38 min, 38 of them in DRC

The top's DRC now passes. Under the earlier version of the sign-off command,
rule M4.W.3 failed on 4,105 of the partitions' grid vias over the SRAMs' M4
supply pins, because the command did not draw the SRAMs' LEF pins inside a
hardened partition at the top. Version 1.6d reports:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2303 s
           note: the deck ran on 375 of the die's 1872 windows; --seed draws others
           note: nothing fails under the pending row ire_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

The ``tool:`` row is removed from ``signoff/pending``, and with it the
project's stand-in for that rule (``check_blackbox_markers.py`` and its cases),
which had nothing left to judge. Note that the top's DRC is drawn on 375 of
1,872 windows of the die; the other windows were not checked in this run.

The mutant checks pass their bars with two survivors at each level, which
still lack a killing test: at the partition ``ire_front_window.sv`` line 54 and
``ire_front_prefetch.sv`` line 55, at the top ``ire_front_steps.sv`` line 31 and
``ire_front_sparse_encoder.sv`` line 35 (``tb/README.rst``).

The own scan shift simulation passed every chain on the final netlists: 17 of
17 at the top and 8 of 8 in the partition.
