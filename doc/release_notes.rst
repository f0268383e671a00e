Release notes
=============

Version 1.0
-----------

Version 1.0 hands Dereham-IRE to chip integration as two signed-off levels,
``ire_part`` and ``ire_top``, with the hand-off views, port budgets, pin plan
and flat timing reports that ``make views`` and ``make handoff-tables`` build
from the final layouts. It carries the figures of the layouts built from
commit c95bc59, which ``make signoff`` rebuilt unchanged (identical netlists)
from a clean checkout of commit a5ccb56 (run ``make-signoff-a5ccb56``).
On that build, ``signoff run --release`` gave SIGNOFF PASS at both levels
(runs ``release-part-a5ccb56`` and ``release-top-a5ccb56``, verdict lines in
``runs/release-a5ccb56.txt``): no row was open there. Later commits add tests,
proofs and documents only.

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run`` in ``make signoff``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``signoff run --release``
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup at SS, hold at FF
     - +40.9 ps, +8.7 ps
     - +35.0 ps, +9.2 ps
   * - static drop VDD, VSS
     - 0.68 %, 0.69 %
     - 1.32 %, 1.22 %
   * - die
     - 143.964 x 117.18 um at 52.94 %
     - 479.844 x 383.94 um, aspect 1.2498
   * - own checks
     - scan shift 8 of 8 chains, floorplan 17 of 17, SLVT 5.11 %
     - scan shift 17 of 17 chains, floorplan 14 of 14, SLVT 17.68 %

Flat timing of both levels passes 328 of 328 checks, with every judged
partition port pin of all eight instances within its budget in both modes at
SS and FF. The hand-off views pass their check, 106 of 106 items.

Open items
~~~~~~~~~~

No row of ``signoff/pending`` is open against the design. These items stay
open or unchecked:

- Four mutants survive the sign-off's mutant checks, inside its bars. At the
  partition, ``ire_front_window.sv`` line 54 changes no output, which a proof
  shows (``make formal-mutants``), and ``ire_front_prefetch.sv`` line 55 changes
  no output by a proof whose last step is reasoned, not proven. At the top,
  ``ire_front_steps.sv`` line 31 is killed by the row-bank wait test when every
  partition carries it, but hidden by the lockstep when only ``u_part0`` does,
  and ``ire_front_sparse_encoder.sv`` line 35 is killed by the unit bench but
  is not visible at a port. See the testbench's notes.
- The lockstep assertion on the eight partitions' ``psum_valid`` runs in
  ``make lockstep`` (in CI) but not in the sign-off's bench, which may not
  reach inside the design.
- The sign-off's DRC ran its deck on a sample of windows: 36 of 180 in the
  partition and 375 of 1,872 at the top. ASAP7 has no LVS deck, so the LVS
  traces metal and vias to the cells' pins and extracts no device.
- The SRAMs have typical-only views and a stated power, so the figures that
  rest on them are estimates.
- The locked limits plan 54,000 and 28,000 cells, twice the requirements'
  estimates; ``signoff/pending`` keeps this as the project's own row.
- The views' check allows a late clock-to-output up to the table's step
  between two loads (up to 208 ps at the top's ``scan_out[0]``); too-early
  errors are held to 2 ps. The top's Liberty has no arc at ``scan_in``, and
  both LEF abstracts obstruct every occupied layer over the whole outline, so
  the top's LEF does not show the keep-out and corridor as free.
- The views' check needs the routed layouts and is not in CI.
- Some of the top's west pins stand within 2 um of the die's corners next to
  the abutting matrix cores; the pin plan's check judges the edge, not the
  distance from a corner.
- The end-of-layer race bound of 5 ``pclk`` cycles holds only if the start
  request was taken back before the last output beat, as at the nominal
  clock periods (Interface specification, end of layer).
