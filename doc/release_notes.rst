Release notes
=============

Version 1.0.1
-------------

Version 1.0.1 fixes the defects of the 1.0 hand-off that stopped the SoC from
using it: the top's LEF now leaves the keep-out and the corridor free, each
level has a Liberty for each mode and corner, the views' check holds every
arc to 2 ps at the tables' own loads, and the top's pins stand clear of the
north and south edges. The RTL and the partition's layout are unchanged. The
top was laid out, repaired and signed off again on the new pins (run
``top-pins-101``, layouts of commit d9f2add). ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
6cb7e86 rebuilt both levels with the same netlists and DEF files as those
layouts and gave SIGNOFF PASS at both levels with the release bars (runs
``release-part-6cb7e86`` and ``release-top-6cb7e86``, verdict lines in
``runs/release-6cb7e86.txt``, record ``runs/make-signoff-6cb7e86.rst``). That
checkout had no copy of the lock beside it, so the lock was compared by a
separate ``signoff run --only lock`` on it, which passed at both levels. Later
commits add documents and run records only.

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run --release`` in ``make signoff``
     - SIGNOFF PASS, 28 passed (lock passed apart)
     - SIGNOFF PASS, 29 passed (lock passed apart)
   * - setup at SS, hold at FF
     - +40.9 ps, +8.7 ps
     - +35.9 ps, +11.5 ps
   * - static drop VDD, VSS
     - 0.68 %, 0.69 %
     - 1.32 %, 1.22 %
   * - power
     - 51.04 mW
     - 421.13 mW
   * - die
     - 143.964 x 117.18 um at 52.94 %
     - 479.844 x 383.94 um, aspect 1.2498
   * - own checks
     - scan shift 8 of 8 chains, floorplan 17 of 17, SLVT 5.11 %
     - scan shift 17 of 17 chains, floorplan 14 of 14, SLVT 14.37 %, every pin 12 um from the north and south edges

Flat timing of both levels passes 328 of 328 checks, with every judged
partition port pin of all eight instances within its budget in both modes at
SS and FF (worst ``bcast_data`` +101.2 ps). The hand-off views pass their
check, 396 of 396 items, and the check fails each of its 19 planted cases.

What changed
~~~~~~~~~~~~

- The top's abstract (``flow/ire_top/abstract.tcl``) leaves the keep-out and
  its 2 um margin free on M1 to M7 and the corridor free on M6 and M7 up to the
  north edge, and writes M8 and M9 as drawn, with the straps as ``VDD`` and
  ``VSS`` pins. The free regions come from the database's blockages, and the
  writer stops if the layout holds a shape in them. The check's items
  ``lef-free`` and ``lef-cover`` fail on the 1.0 abstract (review row R28).
- Each level has ``LEVEL_func_ss.lib``, ``LEVEL_func_ff.lib``,
  ``LEVEL_shift_ss.lib`` and ``LEVEL_shift_ff.lib``. The shift views time
  every ``scan_in`` to its chain's clock, ``scan_en`` and every ``scan_out``
  (R29). The partition's views that the top was laid out with are handed off
  as ``ire_part_layout_ss.lib`` and ``ire_part_layout_ff.lib`` for reference.
- The views' check compares clock-to-output at every load index of the
  tables and holds early and late errors of every arc to 2 ps, with no
  allowance between loads. The largest error on the 1.0 layouts was +1.68 ps,
  at the top's ``scan_out[1]`` in shift at SS (run ``views-modes``, R30).
- Every west pin of the top is placed by design, and no pin stands within
  12 um of the north or south edge; ``scripts/pin_plan.py`` judges the
  clearance and fails on the 1.0 layout (R31).
- The constraints' comments describe the design as built: it has no clock
  gates, and ``test_mode`` selects the bypass of the top's five reset
  synchronizers (R32).
- ``make formal-mutants`` now proves the last step of the partition's
  survivor 103 as well, with the specified layer sizes assumed and the row
  banks' equal data read from the RTL (R27).

Open items
~~~~~~~~~~

No row of ``signoff/pending`` is open against the design. These items stay
open or unchecked:

- The top's mutant check leaves ``ire_front_steps.sv`` line 31 in
  ``u_part0`` as a survivor. When partition 0 lags, it takes input beats 14 to
  64 cycles earlier at ``s_axis_in_tready``, with every output unchanged, so
  no proof can show it masked, and the Interface specification does not fix
  the cycle in which input is taken, so no test may fail on it (R26).
  ``ire_front_sparse_encoder.sv`` line 35 is killed by its unit bench but is
  not visible at a port. The partition's survivors 23 and 103 change no
  output, by proofs.
- The lockstep assertion on the eight partitions' ``psum_valid`` runs in
  ``make lockstep`` but not in the sign-off's bench.
- The sign-off's DRC ran its deck on a sample of windows: 36 of 180 in the
  partition and 375 of 1,872 at the top. ASAP7 has no LVS deck, so the LVS
  traces metal and vias to the cells' pins and extracts no device.
- The SRAMs have typical-only views and a stated power, so the figures that
  rest on them are estimates.
- The locked limits plan 54,000 and 28,000 cells, twice the requirements'
  estimates; ``signoff/pending`` keeps this as the project's own row.
- The views' check compares clock-to-output at the tables' load indices only,
  not between them. The layout's timing in the check comes from the router
  that also writes the views, so a fault that both share is not seen. With
  OpenSTA as the layout's timer, the views are pessimistic at
  ``s_axis_in_tready`` (by 6.5 ps late and 17.2 ps early), because OpenSTA
  drops an ``OA222x2`` arc that the case analysis rules out, and OpenSTA
  stopped with a crash in both of the top's shift sessions (run
  ``views-modes``). ``test_mode`` has no arc in any view.
- The partition's abstract still obstructs every occupied layer over its
  outline and has no obstruction on V1 to V4; the free-region items run on
  the top only. The top's LEF keeps 72 V8 vias between its M8 and M9 straps
  over the keep-out, as drawn; there is no V7 via there. The writer's stop
  on a shape in a free region has no planted case of its own.
- The views' check needs the routed layouts and is not in CI.
- ``make formal-mutants`` takes about 17 minutes on a loaded machine, which
  lengthens CI beyond its 20-minute aim.
- The end-of-layer race bound of 5 ``pclk`` cycles holds only if the start
  request was taken back before the last output beat, as at the nominal
  clock periods (Interface specification, end of layer).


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
