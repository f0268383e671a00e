Release notes
=============

Each release is marked by a tag. A checkout may come without tags, so each
tag's commit is given here, with the commit of the layouts that its figures
come from and the clean checkout that rebuilt and signed them off.

.. list-table::
   :header-rows: 1

   * - release
     - tag
     - tagged commit
     - layouts
     - release run on a clean checkout of
   * - 1.3
     - ``v1.3``
     - the commit that adds this table's row (``git log --grep "^Release 1.3:"``)
     - 6cbf9e4
     - ac39c6a
   * - 1.2
     - ``v1.2``
     - d6a8fb0
     - 2722b9f
     - 2722b9f
   * - 1.1.1
     - ``v1.1.1``
     - b499b0a
     - b72d452
     - cf94562
   * - 1.1
     - ``v1.1``
     - d8143ab
     - a300fe5
     - e775090
   * - 1.0.1
     - ``v1.0.1``
     - 78463fe
     - d9f2add
     - 6cb7e86
   * - 1.0
     - ``v1.0``
     - 94ff4c4
     - c95bc59
     - a5ccb56

Version 1.3
-----------

Version 1.3 mends three defects of the top's own logic and lays the top out
again. The partition, its layout and the testbench are those of release 1.2,
and the lock now plans 27,000 cells for the partition and 14,000 for the
top. The figures below come from the layouts of commit 6cbf9e4 (runs
``signoff-part-13`` and ``signoff-top-13``, ``runs/signoff-6cbf9e4.rst``).
``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
ac39c6a, beside the lock, rebuilt them byte for byte and gave SIGNOFF PASS at
both levels with the release bars, 29 and 30 checks passed, and every own
check, the views' check and the tables passed (runs ``release-part-ac39c6a``
and ``release-top-ac39c6a``, ``runs/release-ac39c6a.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - power on the workload (goal)
     - 42.95 mW (45.9 mW)
     - 350.80 mW as the sign-off counts it (379.0 mW); own logic 7.21 mW
   * - setup at SS, hold at FF
     - +54.7 ps, +9.8 ps
     - +44.9 ps, +10.3 ps
   * - synthesized cells (at most 1.5 times the plan)
     - 22,254 (40,500)
     - 12,185 (21,000)
   * - spare groups (``make spares``)
     - 37 groups, every register within 19.44 um (rule 20 um)
     - 44 groups, 770 cells, 72.81 um2, every register within 29.33 um (rule 30 um)
   * - own checks
     - scan shift 8 of 8 chains, capture through 40 closed gates, SLVT 6.53 %
     - scan shift 17 of 17 chains, capture through 333 closed gates, SLVT 10.51 %, flat timing 328 of 328 (worst ``bcast_data`` +76.9 ps)

What changed
~~~~~~~~~~~~

- A layer ends with its last drain (``runs/top-rtl-mends-13.rst``). The
  top sends one step beat with each input pixel and no ``STEP`` command, and
  ends the layer once every pixel, drain, output credit and step credit is
  through. ``IRQ_STATUS.DONE`` is set 3.5 to 4.3 ``pclk`` cycles after the
  last output beat for every shape, where single-row layers of width 56 or
  more took up to 22 (``tests/unit/top_layer_end_tb.sv``).
- No register takes the output of a synchronizer that the other domain's
  reset clears; the interrupt synchronizer, still cleared by ``presetn``,
  feeds only the ``irq`` pin. The request, acknowledge and core-state
  synchronizers lost their resets, the acknowledge has three
  stages, the core sees an APB reset through a synchronizer of its own, and
  the start's wait is six cycles. A core reset no longer sets ``DONE``, an
  APB reset at the end of the wait no longer hangs the engine, and a
  transfer's ``apb_pslverr`` and its effect always agree
  (``tests/unit/top_apb_reset_skew_tb.sv``, ``make reset-crossings``).
- The Interface specification closes eleven gaps (first beat and transfer
  after a reset, ``apb_psel`` during ``presetn``, writes to read-only
  registers, the deciding edge of a transfer, reserved header bits, the
  residual stream's limit, the rate's conditions, ``DONE`` against a clear,
  the lost weight beat, memories through both resets) and states what the
  partition does with ``test_mode``.
- The lock plans the requirements' estimates, and the project's pending row
  on cell plans is gone.
- The base-layer digest of the top in ``eco/base`` is the new layout's. The
  sample fixes and the rehearsal of changes in metal were made for release
  1.2's RTL and layouts and run at commit d6a8fb0; ``top_drain.patch`` no
  longer applies to the mended sequencer.

Open items
~~~~~~~~~~

- The top's worst setup path is still the weight input
  (``s_axis_wgt_tdata[53]``), whose hold chain release 1.2 traced; setup is
  +44.9 ps on the new layout.
- The skew bench draws each synchronizer's wire skews once a run (16 lanes),
  and the structural check of reset crossings counts only resets that
  elaboration turns into a reset pin. ``top_sequencer_tb`` cannot see the
  step-credit term of the layer's end, which ``top_layer_end_tb`` and the
  sequencer's assertions cover only from outside.
- ``top_apb_tb`` keeps a start pending when ``pclk`` stands still through a
  whole core reset, which the clock rules do not allow.
- The sign-off's DRC draws its windows, ASAP7 has no LVS deck, no SRAM has
  a layout, the eight partitions' power was last measured one by one at
  release 1.2 (``power-eight-12``), and the top's mutant survivors and the
  ``ire_front_steps.sv`` line 31 gap stay as in release 1.1.1.

Version 1.2
-----------

Version 1.2 places spare cells in both levels for changes in metal only, and
adds the stage that makes such a change on a copy of the released database.
The RTL, the testbench, the clocks, the port budgets and every limit but the
partition's die goal are those of release 1.1.1. The figures below come from
the layouts of commit 2722b9f, which ``make signoff SIGNOFF_FLAGS=--release``
built from a clean checkout beside the lock (runs ``release-part-2722b9f``
and ``release-top-2722b9f``, ``runs/release-2722b9f.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - power on the workload (goal)
     - 42.96 mW (45.9 mW); the eight partitions 42.96 to 43.09 mW
     - 351.22 mW as the sign-off counts it, 351.74 mW from the eight measured partitions (379.0 mW); own logic 7.54 mW (11.5 mW)
   * - setup at SS, hold at FF
     - +54.7 ps, +9.8 ps
     - +31.9 ps, +9.7 ps
   * - die
     - 139.698 x 113.67 um (15,879.5 um2), 53.14 %
     - 467.046 x 373.41 um (174,400 um2), aspect 1.2508, channels 8.08 to 11.99 um
   * - spare groups (``make spares``)
     - 37 groups, 795 cells, 71.3 um2, every register within 19.44 um (rule 20 um)
     - 45 groups, 787 cells, 74.3 um2, every register within 27.05 um (rule 30 um)
   * - own checks
     - scan shift 8 of 8 chains and capture through 40 closed gates, floorplan 17 of 17, SLVT 6.53 %
     - scan shift 17 of 17 chains and capture through 330 closed gates, floorplan 14 of 14, SLVT 8.18 %

What changed
~~~~~~~~~~~~

- Spare groups (review rows S5 and S6, ``runs/spares-12.rst``): a stage
  after global placement and before legalization places groups of RVT
  spares, tied and with open outputs, on a grid over each level's
  standard-cell area, so that every register has a group's centre within
  20 um in the partition and 30 um at the top. ``make spares`` checks the
  final layouts and ``make spares-cases`` plants three faults it must find.
- The mix (review row S1, ``runs/eco-samples.rst``): three sample fixes a
  level in ``eco/samples``, each worked through as a minimal patch by ``make
  eco-samples`` and proven equal to its resynthesized design. The largest,
  a clamp field in the partition, takes 52 spare cells.
- The partition's outline is derived at 53 % with the spares; the lock's
  die goal is now 15,450 to 16,250 um2. The top followed by the existing
  scripts, with new feed points.
- The stage for changes in metal (review rows S1 to S4, ``flow/eco``): the
  base-layer digests of both levels in ``eco/base`` and their check, the
  patch applied to the nearest free spares, the changed nets routed with
  every other net held, the partition's views compared with the release
  within 1 ps, and the top's take-over of a changed partition. Its
  rehearsal on copies is recorded in ``runs/eco-rehearsal-12.rst``: no untouched net
  moved, the partition's views stayed within 0.01 ps, flat timing passed 328
  of 328, and the rehearsal signed off at both levels, the partition's run
  read by the top's (SIGNOFF PASS, 30 and 31 passed, runs
  ``rehearsal-part-12b`` and ``rehearsal-top-12b``, made after the tag at
  its commit, with no change to the stage).
- ``make eco-clone-check`` holds each cloned flip-flop of a change to its
  register's data and clock nets, and fails on its case.
- The flat timing and the views check leave the spares' open outputs out of
  their counts of drivers without parasitics.
- The partition's timing views were already written one corner a session,
  as the sign-off's corrected notes ask, so that the fast view does not take
  the slow corner's delays.
- Release 1.1.1 stays buildable from its commit: ``make all`` on a
  checkout of b499b0a rebuilt both of its levels after the tag, in about 25
  minutes (its top is the 1.1.1 side of run ``port-trace-111``).

Open items
~~~~~~~~~~

- The top's setup fell from +48.5 ps to +31.9 ps with the spares. Traced
  after the tag (``make -f flow/ire_top/Makefile port-trace``,
  ``runs/spares-12.rst``): the weight input's hold chain, whose first buffer
  now sits 19 um from the pin, in larger cells; the clock tree moved
  reference and capture alike. The chain leaves +52.8 ps of hold at FF, as
  in 1.1.1, more than the fast corner needs; the released layout keeps it.
- A taken spare flip-flop stays outside the scan chains; the rehearsal's
  clone costs one register of coverage at each level.
- The first partition rehearsal's clone sat on a gated leaf and failed the
  comparison with the RTL, and the top's run beside it failed ``levels``;
  the final rehearsal's clone sits on a free leaf that clocks no port
  register (``runs/eco-rehearsal-12.rst``). The rule for a clone is in the
  specification's section Changes in metal.
- The minimal patches of the samples are proven on the synthesized
  netlists, not on the final ones, and the search for a replacement net is
  greedy (``runs/eco-samples.rst``).
- The sign-off's DRC draws its windows; the rest of each die was checked by
  no draw. ASAP7 has no LVS deck. No SRAM has a layout; figures that rest on
  them are estimates. The project's own row on planned cell counts stayed
  pending (closed in release 1.3). The top's mutant survivors and the ``ire_front_steps.sv`` line 31
  gap stay as in release 1.1.1.

Version 1.1.1
-------------

Version 1.1.1 signs off the top with the release bars. Release 1.1's top
failed DRC rule M4.W.3 on the M4 enclosures of the partitions' grid vias over
the SRAMs' M4 supply pins, and rested on a ``tool:`` row. The cause was in the
layout: the grid gave each via the pin's full height, 0.096 um, an even
multiple of M4's minimum width, which the rule refuses wherever the SRAM's
pin is not drawn, as at the top. The figures below come from the layouts of
commit b72d452, which ``make signoff SIGNOFF_FLAGS=--release`` rebuilt from a
clean checkout of commit cf94562 beside the lock, with the same netlists, DEF
files and GDS content (runs ``release-part-cf94562`` and
``release-top-cf94562``, ``runs/release-cf94562.rst``).

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - power on the workload (goal)
     - 42.95 mW (45.9 mW); the eight partitions 42.95 to 43.08 mW
     - 351.11 mW as the sign-off counts it, 351.65 mW from the eight measured partitions (379.0 mW); own logic 7.49 mW (11.5 mW)
   * - setup at SS, hold at FF
     - +49.6 ps, +8.2 ps
     - +48.5 ps, +9.3 ps
   * - static drop VDD, VSS
     - 0.58 %, 0.60 %
     - 1.15 %, 1.31 %
   * - die
     - 139.158 x 113.13 um (15,743 um2), ring 0.54 um, 53.13 %
     - 465.426 x 372.87 um (173,543 um2), aspect 1.2482, channels 8.36 to 11.99 um
   * - cells (synthesized)
     - 22,262
     - 12,704
   * - own checks
     - scan shift 8 of 8 chains and capture through 39 closed gates, floorplan 17 of 17, SLVT 5.16 %, grid vias on macro pins 1,824 of 1,824 legal
     - scan shift 17 of 17 chains and capture through 357 closed gates, floorplan 14 of 14, SLVT 10.50 %, grid vias on macro pins 10,764 of 10,764 legal

Flat timing of both levels passes 328 of 328 checks, with every judged
partition port pin of all eight instances within its budget in both modes at
SS and FF (worst ``bcast_data`` +76.9 ps). The hand-off views pass their
check, 396 of 396 items, and the hand-off tables and pin plan were made again
(``doc/generated``, run ``release-cf94562``). CI (``.ci/run``) on a clean clone
of commit f58f7c1 with an empty HOME passed 32 of 32 steps in 1,895 s, with a
DRC run of 7 cores beside it (run ``ci-f58f7c1``).

What changed
~~~~~~~~~~~~

- Grid vias on macro pins (review row R33, ``runs/macro-pin-vias-111.rst``):
  a hook after the power grid, ``flow/ire_part/pdn_post.tcl``, draws each of
  the partition's 1,824 vias on SRAM supply pins again with the same two V4
  cuts and the same M5, and an M4 enclosure of 0.12 x 0.072 um: the cuts'
  0.024 um plus the default via's 0.011 um enclosure on each side, rounded up
  to an odd multiple of 0.024 um, inside the pin. The size is derived from the
  technology in the database, and the flow stops if an enclosure on a macro
  pin is left an even multiple of its layer's minimum width. No other layer
  has a grid via on a macro pin in the partition; at the top the grid's V5
  vias on the partitions' M5 pins are 0.12 um wide, legal under M5.W.3.
- ``make macro-pin-vias`` lists the via definitions on macro supply pins at
  both levels, with their enclosures, and fails on an illegal one or on none
  found; it failed on release 1.1's partition (1,824 vias 0.096 um high).
  ``make macro-pin-vias-case`` plants one such via and must fail. Both run in
  CI and in the own checks.
- The ``tool:`` row ``ire_top:drc:rule/M4.W.3`` and its stand-in
  (``make blackbox-markers``, its script and cases) are removed: with the
  vias legal on their own there is no marker for it to explain. The top's
  DRC drawn alone with seeds 1, 2 and 3 and with the default draw found no marker of any judged rule, M4.W.3 included, on 358 of the die's 1,786 windows each, as the release run's own draw did (``runs/top-drc-111.rst``).
- The partition's ring is back at 0.54 um in x and y, as the lock's new die
  goal of 15,450 to 16,100 um2 allows; the core stays the 53 % outline. The
  top's outline, slots, channels, pins, keep-out, corridor, abstract and feed
  points followed by the existing scripts.
- The sign-off record (``runs/signoff.csv``) was written again from the new
  layouts, since setup at both levels moved by more than 2 % of the period.
- ``make power-eight`` gives the block's power from all eight partitions:
  351.65 mW, against the sign-off's 351.11 mW, which counts every partition at
  ``u_part0``'s power, the lowest of the eight (``runs/power-11.rst``).
- Tag ``v1.1.1`` marks this release. Tags ``v1.0`` (94ff4c4), ``v1.0.1``
  (78463fe) and ``v1.1`` (d8143ab) were made again, since this repository
  held none; ``make all`` ran through from a clean clone of ``v1.1`` (run
  ``tag-v1.1-build``).

Open items
~~~~~~~~~~

- The sign-off's DRC draws its windows: each run checks 358 of the top's
  1,786 windows, and the four draws together about 870 distinct windows
  (fingerprinted by file size), so about half of the die was checked by no
  draw.
- The top's mutant check lists survivors 96, 103 and 108 as in release 1.1,
  with the same proofs and unit benches; the top's survivor at
  ``ire_front_steps.sv`` line 31 stays a gap that the Interface specification
  leaves open.
- No SRAM has a layout; figures that rest on them are estimates. ASAP7 has
  no LVS deck. The project's own row on planned cell counts stayed pending
  (closed in release 1.3).

Version 1.1
-----------

Version 1.1 recovers power by clock gating. Each partition has 46 clock gates
and the top's own logic 49, each the kit's integrated clock gate behind the
wrapper ``ire_clock_gate``. The gated registers lose their hold multiplexers.
The figures below come from the layouts of commit a300fe5, which ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt byte for byte from a clean checkout
of commit e775090 beside the lock (runs ``release-part-e775090`` and
``release-top-e775090``, ``runs/release-e775090.rst``), and from the own
checks on them (run ``signoff-11``). The partition is signed off. The top is
not: its DRC rule M4.W.3 is open as a ``tool:`` row (below).

.. list-table::
   :header-rows: 1

   * - check
     - ire_part
     - ire_top
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 29 passed, DRC rule M4.W.3 failed (4,040 markers, all on the partitions' grid vias over SRAM pins); without ``--release`` and with the ``tool:`` row, SIGNOFF OPEN, 29 passed, that row alone open (run ``signoff-top-12``)
   * - power on the workload (goal)
     - 42.83 mW (45.9 mW); 51.04 mW in 1.0.1
     - 350.03 mW (379.0 mW); 421.13 mW in 1.0.1; own logic 7.41 mW (11.5 mW)
   * - setup at SS, hold at FF
     - +28.1 ps, +7.0 ps
     - +28.5 ps, +7.3 ps
   * - static drop VDD, VSS
     - 0.61 %, 0.67 %
     - 1.21 %, 1.36 %
   * - die
     - 140.886 x 113.13 um (15,938 um2), 53.07 %
     - 470.61 x 376.11 um (177,001 um2), aspect 1.2513
   * - cells (synthesized)
     - 22,262 (28,320 in 1.0.1)
     - 12,755 (16,076 in 1.0.1)
   * - own checks
     - scan shift 8 of 8 chains and capture through 41 closed gates, floorplan 17 of 17, SLVT 4.71 %
     - scan shift 17 of 17 chains and capture through 341 closed gates, floorplan 14 of 14, SLVT 9.87 %

Flat timing of both levels passes 328 of 328 checks, with every judged
partition port pin of all eight instances within its budget in both modes at
SS and FF (worst ``bcast_data`` +63.8 ps). The hand-off views pass their
check, 396 of 396 items, and the check fails each of its 19 planted cases.
The eight partitions draw 42.83 to 42.95 mW each (``make power-eight``).
CI (``.ci/run``) on a clean clone of commit 945dd21 with an empty HOME passed
31 of 31 steps in 48 minutes (run ``ci-945dd21``). Run in two lanes from
commit 81b7953, it passed the same 31 steps in 30 minutes (run
``ci-81b7953``).

What changed
~~~~~~~~~~~~

- Power was measured first (run ``power-101``): the breakdown of both levels,
  each unit's flip-flops, and each register group's enable duty on the
  workload (``make power-duty``). The gates' budget was 6.77 mW in the
  partition and 3.73 mW at the top, against 5.20 and 1.31 mW needed (review
  rows P1, P2). Measured on release 1.1 (run ``power-11``), the gated units
  saved 5.93 and 3.28 mW, and the clock tree below the gates another 2.00 and
  2.05 mW.
- ``rtl/common/ire_clock_gate.sv`` wraps ICGx1_ASAP7_75t_R. Its test enable is
  ``scan_en``, so every gate is open in shift and follows its enable in
  capture (P4); groups that reset take the reset into the enable (R7), and
  groups without a reset tie it high, so that each gate opens exactly when its
  group loaded before. ``models/ICGx1_ASAP7_75t_R.sv`` is the cell's model for
  the project's own simulations, with the unit bench ``clock_gate_tb``.
- The partition's port registers stay on the free clock. Enables that were
  wide conditions are registers computed a cycle ahead, each with an
  assertion. At the top, the leaves' copies of the broadcast word load only
  with a valid beat and hold in between; the broadcast stays four registers
  deep and equal for all eight partitions.
- The partition's outline was derived again from the gated design's content at
  53 % (core 138.078 x 112.05 um). The locked die goal starts at 15,900 um2,
  which a 53 % outline with the usual ring misses, so the ring widens in x to
  1.404 um. The top's outline, slots, channels, pins, keep-out, corridor,
  abstract and feed points follow by the existing scripts.
- The tree hook hangs the SRAMs' clocks only on leaf nets of the free clock.
  On the first gated layout three SRAMs had hung below clock gates, and the
  workload failed on the final netlist.
- The scan shift simulation models the clock gates from their Liberty state
  table and adds a capture case with ``scan_en`` low, run at both levels, with
  four new cases that it must pass or fail (P4).
- The SLVT share was measured again on the new netlists (P5).
- ``make formal-mutants`` runs its proofs multiclock on the gated RTL and its
  six tasks side by side (about 4 minutes).

Open items
~~~~~~~~~~

- The top's DRC rule M4.W.3 fails on 4,040 markers, every one on a
  partition's M4 to M5 grid via over an SRAM's M4 supply pin. The SRAMs have
  no layout, and the sign-off draws their LEF pins only where the design's
  own DEF places them, which at the top is nowhere, so each via's 0.12 x
  0.096 um enclosure stands alone there. The partition's own run, with the
  pins drawn, passes the rule. The row is listed in ``signoff/pending`` as a
  ``tool:`` row and ``make blackbox-markers`` stands in for it (all 4,040
  markers on such vias). A release run fails any open row, so the top is not
  signed off with ``--release``. Tag ``v1.1`` marks this release with the
  item open.
- Earlier readings of this rule were wrong. Run ``signoff-top-11a`` blamed a
  ring that moved the SRAMs off the M4 tracks, but the ring of 0.432 um steps
  failed the same way. Releases 1.0 and 1.0.1 passed the rule only because
  none of the windows that their top runs drew held such a via; the same
  vias are in those layouts, and the ``tool:`` row of 1.0 was removed at
  commit 63893fb on a wrong reading of that pass.
- The locked goal on the partition's die area starts about 1 % above a 53 %
  outline of the gated design; the wider ring is area that holds no cells.
- The budget took each gated flip-flop at its whole 1.0.1 power; the gates
  themselves saved 88 % of it at each level, and the tree made up the rest.
- The top's mutant check on the gated RTL (run ``signoff-top-12``) passes
  its bars with three survivors, each in one partition. Survivors 103 and 108
  are one mutant of ``ire_front_sparse_encoder.sv`` line 50 (the mutant that
  release 1.0.1 listed at line 35) in two instances, and the encoder's unit
  bench kills it (496 errors on a copy with it). Survivor 96
  (``ire_psum_store.sv`` line 215) holds ``words_requested`` at 0. A proof in
  ``make formal-mutants`` shows that it changes no port of the store, and it
  breaks the store's bypass assertion, which a directed case of ``back_tb``
  now reaches on every run. The sign-off's check draws on the top's bench
  alone and still lists all three.
- The items of version 1.0.1 below stay open, except that the partition's
  survivors are now numbered 25 and 102, and the top's survivor at
  ``ire_front_steps.sv`` line 31 is not drawn on the gated RTL.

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
- The project's own row on the locked cell plans stayed pending (closed in
  release 1.3).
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
- The project's own row on the locked cell plans stayed pending (closed in
  release 1.3).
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
