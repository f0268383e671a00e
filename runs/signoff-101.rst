Sign-off of the 1.0.1 layouts on the working build
==================================================

Both levels were signed off with ``--release`` on the layouts built for
release 1.0.1: the partition of commit c95bc59, rebuilt with the same netlist
and DEF, and the top laid out again on its new pins (run ``top-pins-101``,
commit d9f2add). The verdict lines are in ``runs/signoff-part-101.txt`` and
``runs/signoff-top-101.txt``.

The partition gave SIGNOFF PASS with 29 checks passed and the figures of
release 1.0 (setup +40.9 ps, hold +8.7 ps, drop 0.68 % and 0.69 %, 51.04 mW).

The top's run was given a folder of its own with ``--out``, and so was the
partition's. The top reads the partition's report from the partition's default
folder, so ``power``, ``ir`` and ``levels`` stopped with an error and
``record`` missed the power figure:

.. code-block:: text

   ERROR power        0 of 1 items passed, 953 s
           error run: macro.report: there is no file build/signoff/ire_part/report.json
   SIGNOFF FAIL ire_top (not signed off): 26 passed; failed: power, ir, levels, record

With the partition's report linked into ``build/signoff/ire_part``, those
three checks were run again alone and passed. Every other check had passed in
the first run. ``make signoff``, which runs the partition in its default
folder before the top, is the release record (``runs/make-signoff-6cb7e86.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (top-53)
     - 1.0.1 (top-pins-101)
   * - setup at SS
     - +35.0 ps
     - +35.9 ps
   * - hold at FF
     - +9.2 ps
     - +11.5 ps
   * - drop VDD, VSS
     - 1.32 %, 1.22 %
     - 1.32 %, 1.22 %
   * - power
     - 421.03 mW
     - 421.13 mW
   * - SLVT share (own check)
     - 17.68 %
     - 14.37 %
   * - final cells (own check, fill and taps left out)
     - 23,068
     - 23,215

The own checks on these layouts (``make own-checks``) pass: scan shift 17 of
17 chains at the top (up to 3,729 registers) and 8 of 8 in the partition, the
floorplan checks, the SLVT share, and flat timing 328 of 328 with every judged
partition port pin within budget in func and shift at SS and FF (worst
``bcast_data[32]`` of ``u_part6`` +101.2 ps at SS). The views built from them
pass ``make views-check`` with 396 of 396 items, and ``make views-cases``
fails all 19 planted cases as it must.

The mutant check at the top still lists survivors 7
(``ire_front_steps.sv:31``) and 105 (``ire_front_sparse_encoder.sv:35``), and
the DRC ran its deck on 375 of the top's 1,872 windows.
