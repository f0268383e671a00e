Rehearsal of a change in metal (release 1.2)
============================================

The rehearsal runs the stage for changes in metal (``flow/eco``) on copies of
the released databases of both levels and is not released. It changes no
function. At each level an inverter pair from spares goes into one
register's data input, and a spare flip-flop becomes a clone of one register
on that register's clock net and takes half of its loads. The partition's
change is carried through the top. The layouts are those of commit 2722b9f;
the working build that ran the rehearsal has the same netlists and DEF
files byte for byte (``runs/release-2722b9f.rst``). ``make
eco-rehearsal-top`` runs the whole of it, ``make eco-flat`` times the result
flat and ``make eco-clone-check`` holds each clone to its register's nets.

Patches
-------

.. list-table::
   :header-rows: 1

   * - level
     - inverter pair
     - clone
   * - partition (``eco/rehearsal_part.json``)
     - into ``u_front.u_expansion.u_requantizer.tag_stage[1][0]``, 760 ps of setup slack, no port behind it; ``spare_g37_inv_2`` and ``spare_g37_inv_5``, 5.2 and 5.3 um away
     - ``spare_g16_sdfh_1`` (19.2 um away) as ``u_back.u_project.work_bitmap[0]$_DFFE_PP__clone`` on the free leaf ``clknet_leaf_115_clk``, which clocks no port register; two of four loads
   * - top (``eco/rehearsal_top.json``)
     - into ``u_output.u_lane_odd.shift_1[4]``, 620 ps of setup slack, from net ``net11508``; ``spare_g35_inv_3`` and ``spare_g35_inv_1``, 16.1 and 17.0 um away
     - ``spare_g12_sdfh_1`` (47.6 um away) as ``u_out_fifo.column[4]$_DFFE_PP__clone`` on ``clknet_leaf_154_clk``; two of four loads

Each taken spare lost ``dont_touch`` before its pins changed. Each clone
stays outside the scan chains, which costs one register of scan coverage at
each level.

Digest, wiring and views
------------------------

.. list-table::
   :header-rows: 1

   * - step
     - partition
     - top
   * - rebuilt release against ``eco/base``
     - equal, 70,593 instances
     - equal, 176,199 instances
   * - nets rerouted
     - 9: 3 new, 4 that lost a pin, 2 that gained pins only (one the clock leaf), which kept all of their released metal
     - 9 of the same kinds
   * - untouched nets moved
     - 0 of 28,111
     - 0 of 22,802
   * - base layers after the change (names left out)
     - equal to the release
     - equal to the release
   * - timing views
     - 426 arcs and the insertion delay at SS, FF and TT within 0.01 ps of the release; LEF size and 207 pins as released
     - the top took the changed partition's GDS, netlist and views
   * - flat timing, all eight instances (``make eco-flat``)
     -
     - 328 of 328; every judged partition port within budget, worst ``bcast_data`` +83.9 ps, as released (runs ``rehearsal-flat-12`` and, on the run of both levels in order, ``rehearsal-flat-12b``, 16 min)

The first two ways of routing a change were not kept. A plain incremental
route moved 7 neighbouring nets. With every other net held as special wiring,
the router still shifted one M4 trunk of the clock leaf that it extended by
one track. The stage now routes the nets that only gain pins first and keeps
their released metal with only the new branches, then routes the new and
reduced nets with those held as well.

The partition's clone
---------------------

The first partition rehearsal cloned ``u_back.u_store.writeback[12]`` onto
its gated leaf ``clknet_leaf_4__07388_``, with loads that reach the SRAM's
write data. Its sign-off (run ``rehearsal-part-12a``, 3,778 s) passed 28
checks, ``frozen``, ``equiv``, timing, DRC and LVS among them, and failed two:

.. code-block:: text

   FAIL  rtl          6 of 7 items passed, 1602 s
           fail random: 1 differences from the RTL in 64 random runs of 20000 cycles: u_back.u_memory.u_macro/wd_in[12] in cycle 0
   error run: runs/signoff.csv has no row for ire_part_eco: run once with --record, and commit it
   SIGNOFF FAIL ire_part_eco (not signed off): 28 passed; failed: rtl, record

The ``rtl`` check's random runs start the netlist's registers from the RTL's
states. A clone has no register of its own in the RTL and starts apart from
its register, as a cloned flip-flop without a reset does on silicon. Until
the clone is first loaded, the two differ, and a compare point that reads
the clone sees it. ``equiv`` proves the clone (6,911 registers) because it
pairs registers from equal states. Variants, each with ``--only rtl`` or the
stage's views comparison on a copy of its own:

.. list-table::
   :header-rows: 1

   * - clone
     - result
   * - ``writeback[12]`` again, named ``u_back.u_store.writeback[12]_clone`` (run ``rtl-clone-name``)
     - the same difference: a clone is not paired by its name
   * - ``u_back.u_store.stage[116]``, gated leaf, loads reaching registers only (run ``rtl-stage-clone``)
     - ``rtl`` fails at ``u_back.u_store.stage[68]`` in cycle 333, before the gate first opens; the views' ``scan_out[7]`` arcs took other table indices
   * - ``u_front.u_steps.slot_valid[1]``, free leaf ``clknet_leaf_114_clk`` (run ``rtl-free-clone``)
     - ``rtl`` passes; the views fail, ``part_ready`` 11.3 ps later, because the leaf also clocks a port register
   * - ``u_back.u_project.work_bitmap[6]``, the same leaf
     - the views fail, ``part_ready`` 12.5 ps later
   * - ``u_back.u_project.work_bitmap[0]``, free leaf ``clknet_leaf_115_clk``, no port register on it
     - views within 0.01 ps; taken as the rehearsal

A clone therefore needs a free leaf, so that it is loaded at the first edge,
and a leaf that clocks no port register, because the branch to the clone
moves that leaf's arrival. The top's clone meets both and passed ``rtl``.

Sign-off
--------

The partition's configuration (``signoff/ire_part_eco.toml``: the release's
limits, ``[frozen]`` over the released routed DEF with ``keep`` base layers,
clock tree, ports, pins and outline, and the clone and its spare under
``except``) was run in full on the final rehearsal, with ``--record``,
since it had no row in ``runs/signoff.csv`` yet (run
``rehearsal-part-12``, ``-j 5``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 31 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  frozen       6 of 6 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 220 s
   PASS  grid         7 of 7 items passed, 287 s
   PASS  crossings    4 of 4 items passed, 595 s
   PASS  parasitics   3 of 3 items passed, 733 s
   PASS  electrical   13 of 13 items passed, 733 s
   PASS  corners      11 of 11 items passed, 735 s
   PASS  slack        36 of 36 items passed, 737 s
   PASS  routing      6 of 6 items passed, 1096 s
   PASS  bench        15 of 15 items passed, 1122 s
   PASS  coverage     3 of 3 items passed, 1184 s
   PASS  exceptions   3 of 3 items passed, 1402 s
   PASS  constrained  19 of 19 items passed, 1402 s
   PASS  clocks       10 of 10 items passed, 1402 s
   PASS  sdc          20 of 20 items passed, 1403 s
   PASS  macros       15 of 15 items passed, 1666 s
   PASS  equiv        6 of 6 items passed, 1694 s
   PASS  power        3 of 3 items passed, 1751 s
   PASS  drc          3 of 3 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 1875 s
   PASS  rtl          7 of 7 items passed, 2161 s
   PASS  gatesim      24 of 24 items passed, 2403 s
   PASS  mutants      2 of 2 items passed, 2501 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ire_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` counted 1 cell added and 1 removed (the spare flip-flop under its
new name), none resized or moved, and 9 nets rerouted. Setup is +54.7 ps and
hold +10.0 ps (release +54.7 and +9.8 ps), power 42.96 mW and drop 0.59 %.

The top's configuration (``signoff/ire_top_eco.toml``) was first run in
full while the first partition rehearsal was in place (run
``rehearsal-top-12``, ``--record``, 2 h 0 min at ``-j 6`` beside the release
run). It passed 29 checks and failed ``levels`` only, because ``levels``
needs the partition's own run to say PASS and that run was the first
partition rehearsal's:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ire_part: build/signoff/ire_part_eco/report.json says FAIL
   SIGNOFF FAIL ire_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

Both levels were then run again in order from the committed patches, at
commit d6a8fb0 with no change to the stage: ``make eco-rehearsal-top``
(7 min: the released partition and top rebuilt and compared with their
digests, the partition's patch with the clone of ``work_bitmap[0]``, its
views, then the top's patch on a copy that takes that partition), the
partition's sign-off (run ``rehearsal-part-12b``, ``signoff run
signoff/ire_part_eco.toml -j 12``, 1,542 s) and after it the top's (run
``rehearsal-top-12b``, ``-j 14``, 3,142 s), each with its default folders,
so that the top's ``levels`` and power read the partition run just made.
The partition rehearsal of this run is byte for byte the one signed off as
``rehearsal-part-12`` (DEF and netlist compared).

.. code-block:: text

   rehearsal-part-12b (ire_part_eco)
   PASS  frozen       6 of 6 items passed, 136 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 487 s
   PASS  slack        36 of 36 items passed, 168 s
   PASS  lvs          7 of 7 items passed, 261 s
   PASS  drc          3 of 3 items passed, 730 s
   PASS  rtl          7 of 7 items passed, 1224 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ire_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   rehearsal-top-12b (ire_top_eco)
   PASS  slack        42 of 42 items passed, 199 s
   PASS  frozen       6 of 6 items passed, 241 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed, 328 s
   PASS  power        4 of 4 items passed, 678 s
   PASS  rtl          7 of 7 items passed, 832 s
   PASS  lvs          7 of 7 items passed, 1101 s
   PASS  ir           2 of 2 items passed, 1436 s
   PASS  drc          3 of 3 items passed, 3125 s
           note: the deck ran on 358 of the die's 1786 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ire_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table:: Sign-off figures of the rehearsal against the release
   :header-rows: 1

   * - figure
     - partition, rehearsal (release)
     - top, rehearsal (release)
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 1, 1, 0, 0; 9
     - 1, 1, 0, 0; 9
   * - setup at SS, hold at FF
     - +54.7 ps, +10.0 ps (+54.7, +9.8)
     - +29.4 ps, +9.7 ps (+31.9, +9.7)
   * - power, drop
     - 42.96 mW, 0.59 % (42.96 mW, 0.59 %)
     - 351.25 mW, 1.38 % (351.22 mW, 1.38 %)
   * - DRC, LVS
     - pass, pass
     - pass (358 of 1,786 windows drawn), pass

The top's setup is 2.5 ps below the release's on the same path
(``s_axis_wgt_tdata[62]`` to ``u_wgt_buffer.entry[62]``, ``timing/func/SS``):
the port budget counts from the register nearest the mean clock arrival,
which moved from 525.1 to 527.8 ps with the top's clone on
``clknet_leaf_154_clk``, while the capture clock moved 0.2 ps. The flat
timing of the whole (``make eco-flat``, run ``rehearsal-flat-12b``) is in
the table above.

Not done
--------

- A net that loses a pin is routed again whole (the tie nets of the taken
  spares, up to 37 pins), not trimmed.
- The patches name nets of this build (for example ``net11508`` at the top,
  a net that layout added), which the digest ties to the release.
- The ``except`` lists of the two sign-off configurations name the spares
  that the plan took, and must follow a new plan.
- The compositions of spares for a missing function were tried for BUF and
  NAND2 only.
