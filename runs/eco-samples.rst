ECO sample fixes and the spare mix
==================================

The spare groups of release 1.2 are sized from each level's final netlist and
from three sample fixes per level, each worked through as a minimal patch
against the release 1.1.1 netlists and counted by function. The figures below
come from ``make eco-samples ECO_RELEASED=/var/cache/dereham/build`` on commit
34ac97e, on 4 threads. The release's synthesized netlists (``1_2_yosys.v``) are
the reference, and its final netlists (``6_final.v`` of the partition,
``7_eco.v`` of the top) give the names that the patches are written on.

Minimal patch
-------------

``scripts/eco_patch.py`` applies a sample to a copy of ``rtl/`` and synthesizes
the copy through the level's own ``synth`` target, so the script, libraries,
constraints and settings are those of the release. Both netlists are then
simulated with 256 words of 64 random patterns, with every input, register
output and macro or partition output a shared variable of its name. Half of the
words are uniform, and in the other half each source leans towards 0 or 1, so
that compares with zero and wide ANDs are met. A net of the new netlist is
matched with a released net of equal or complementary signature. Nets whose
driver layout rebuilt, so that the final netlist has no net of that function,
are never matched.

A changed point is a register input, clock-gate enable, macro pin or output port
whose signature differs from the release's. Most fixes change a few nets, and all
that lies behind them is logic that the release already has but now reads a
changed input. The tool therefore first looks for released nets that a new net
can replace. Each unmatched new net is compared with its nearest released net
(fewest differing patterns, at most one in eight), the release is simulated
again with that net replaced, and the replacement that mends most changed points
without breaking another is kept, until none mends any. The patch is the cut of
the new netlist behind the replacing nets and the remaining changed points, down
to matched nets. The loads of a replaced net move to the patch.

The released synthesized netlist with the patch built in is proven equal to the
new netlist by the equivalence checker, with registers paired one to one. A
failing proof adds the points it names and distrusts the matches in their cones,
deeper in each round. The patch is then synthesized alone with only the spare
cells free (RVT INVx1, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, XOR2x1,
XNOR2x1, BUFx2, TIELO, TIEHI), proven again in that form, and written in the
shared patch format (``build/eco/NAME/NAME.json``) on the final netlist's names.

Samples
-------

.. list-table::
   :header-rows: 1

   * - sample
     - change
     - changed points
   * - ``part_hold``
     - depthwise start needs ``in_flight == 0`` or a pixel taken
     - 522: the tap SRAM's enable and address, the window's clock-gate enables, the depthwise busy, count and edge flags, the prefetch row, column and address
   * - ``part_saturate``
     - bias add saturates at -0x7fffff
     - 2: ``biased[0]`` of both requantizers
   * - ``part_clamp``
     - clamp field 0 means 255
     - 16: ``expansion_clamp`` and ``depthwise_clamp``
   * - ``top_drain``
     - drain may issue with ``drain_gap <= 1``
     - 201: the broadcast root's kind and data, the sequencer's counters and credits
   * - ``top_status``
     - STATUS bit 2 reads ``done``
     - 1: ``apb_prdata[2]``
   * - ``top_width``
     - WIDTH write of 0 or above 80 refused
     - 2: ``apb_pslverr`` and ``write_allowed``, found by the checker

Counts
------

The plain cut is the cut behind the changed points alone, without replaced
nets, and is not proven. The patch cells are those of the resynthesized design.
The spare cells are the patch mapped onto the spare functions, and their span is
the box around the final layout's cells whose pins the patch rewires, with the
number of groups at the level's pitch (20 um in the partition, 30 um at the top)
that the box touches.

.. list-table::
   :header-rows: 1

   * - sample
     - plain cut
     - replaced nets
     - patch cells
     - patch by function
     - spare cells
     - spares by function
     - span (um)
     - groups
   * - ``part_hold``
     - 832
     - 1
     - 4
     - AO21 1, INV 1, NAND2 1, OR3 1
     - 4
     - NAND2 1, NOR2 2, AOI21 1
     - 0.5 x 4.9
     - 1
   * - ``part_saturate``
     - 5
     - 0
     - 5
     - AND5 1, AO221 1, INV 1, OA21 1, OR3 1
     - 9
     - NAND2 4, NOR2 2, AOI21 1, OAI21 2
     - 5.2 x 9.4
     - 4
   * - ``part_clamp``
     - 20
     - 16
     - 20
     - AND4 2, AND5 2, OA21 16
     - 52
     - INV 20, NAND2 10, NOR2 6, AOI21 3, OAI21 13
     - 4.2 x 3.5
     - 2
   * - ``top_drain``
     - 430
     - 4
     - 18
     - AND2 1, AND3 1, AND5 1, AO21 1, AO32 3, AOI21 1, INV 4, NAND2 1, OA33 1, OR3 2, OR4 1, OR5 1
     - 36
     - INV 10, NAND2 9, NOR2 9, AOI21 4, AOI22 3, OAI21 1
     - 64.2 x 5.4
     - 3
   * - ``top_status``
     - 4
     - 1
     - 4
     - AO32 1, INV 1, OA331 1, OA332 1
     - 11
     - INV 1, NAND2 2, NOR2 5, OAI21 3
     - one load
     - 1
   * - ``top_width``
     - 23
     - 0
     - 23
     - AO221 1, AO32 2, AO332 1, INV 7, NAND2 1, OA21 1, OA33 1, OR2 2, OR3 4, OR4 3
     - 37
     - INV 9, NAND2 7, NOR2 10, AOI21 3, AOI22 2, OAI21 6
     - 0.4 x 3.5
     - 1

No sample adds or removes a register, so none takes a spare flip-flop, and no
XOR2, XNOR2 or BUFx2 was needed. The replaced net of ``part_hold`` is the one
that the checker's own diagnosis names (``_07851_`` for the new ``_07869_``), and
it turns a cut of 832 cells into 4. In ``top_drain`` one replaced net mends 127
of the changed points.

Every patch was proven twice, as resynthesized cells and on spare cells, each
proof in 1.7 to 4.0 s. ``top_width`` changes no signature in simulation, because
the write must meet one address of 1,024 with a refused value, so the checker
was run on the new netlist against the release (2 s), and its two differing
points were cut with their matches distrusted two cells deep. A whole sample took
38 to 59 s, of which synthesis took 5 s.

``make eco-samples-cases`` shows the tool failing. A patch that rewrites
``in_flight < 2'd2`` as ``in_flight <= 2'd1`` is refused as changing no function,
after the checker proves the new netlist equal to the release. With one matched
leaf of ``part_saturate`` moved onto a wrong released net (``--corrupt-match``)
the proof ends NOT-EQUIVALENT and the run fails.

Final netlists
--------------

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - RVT / LVT / SLVT
     - x1 / x2 / x4 and up
     - flip-flops
     - inverters
     - buffers
     - NAND2 / NOR2 / AOI21 and OAI21 / AOI22 and OAI22 / XOR and XNOR
   * - partition
     - 25,803
     - 83.1 / 11.7 / 5.2 %
     - 74.2 / 20.5 / 5.3 %
     - 6,910 (SDFHx1_R 6,540)
     - 5,583 (INVx1_R 4,162)
     - 2,950 (BUFx2_R 1,957)
     - 375 / 241 / 474 / 155 / 403
   * - top
     - 19,603
     - 73.9 / 15.4 / 10.8 %
     - 55.0 / 30.7 / 14.3 %
     - 4,523 (SDFHx1_R 2,901)
     - 4,485 (INVx1_R 2,354)
     - 5,218 (BUFx2_R 2,876)
     - 169 / 177 / 102 / 205 / 207

The counts come from ``scripts/eco_histogram.py`` on the two final netlists,
without taps, fill, SRAMs and partitions. RVT at x1 is the most used threshold
and drive at both levels, BUFx2 the most used buffer and SDFHx1 the register,
which sets the spare masters. The synthesized logic is mostly complex AND-OR
cells (20.6 % of the partition), which a patch maps onto two to three spares
each.

Mix
---

A patch is built from the groups nearest its loads. With a square grid, a
circle of 1.5 pitches (30 um in the partition, 45 um at the top) holds about
four group centres around any point, so the largest sample of a level must fit
into four groups with a margin of 25 %, function by function.

.. list-table::
   :header-rows: 1

   * - master
     - partition, per group
     - top, per group
   * - INVx1_ASAP7_75t_R
     - 6
     - 3
   * - NAND2x1_ASAP7_75t_R
     - 3
     - 3
   * - NOR2x1_ASAP7_75t_R
     - 2
     - 3
   * - AOI21x1_ASAP7_75t_R
     - 1
     - 1
   * - OAI21x1_ASAP7_75t_R
     - 4
     - 2
   * - AOI22x1_ASAP7_75t_R
     - 1
     - 1
   * - XOR2x1_ASAP7_75t_R
     - 1
     - 1
   * - BUFx2_ASAP7_75t_R
     - 1
     - 1
   * - TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R
     - 1 each
     - 1 each
   * - SDFHx1_ASAP7_75t_R
     - in every second group
     - in every second group
   * - cell area
     - 1.76 um2, and 0.36 um2 for a flip-flop
     - 1.49 um2, and 0.36 um2 for a flip-flop

In four partition groups this gives INV 24, NAND2 12, NOR2 8, AOI21 4 and
OAI21 16 against the 20, 10, 6, 3 and 13 of ``part_clamp``, and 76 cells against
52. At the top, INV 12, NAND2 12, NOR2 12, AOI21 4, AOI22 4 and OAI21 8 cover
the larger of ``top_width`` and ``top_drain`` in each function (10, 9, 10, 4, 3
and 6). AOI22, XOR2 and BUFx2 stay at one a group, because a missing XOR costs
three to four NAND2 and a buffer mends a long wire to a far group. An inverter
can also be made from a NAND2 or NOR2 with its inputs tied together.

No sample needs a flip-flop, so every second group holds one, which puts a spare
flip-flop within about two pitches of every register for a fix that adds a
state bit. With about 33 partition groups the mix takes about 64 um2
(58 um2 of logic and ties, 6 um2 of flip-flops), a little above the 60 um2 that
the outline of the 53 % die assumes.

Not done
--------

- The patches were not applied to a layout, and the patch files were not proven
  on the final netlist. The proofs are on the synthesized netlists, and a
  replaced net's rewires, written as every load of its final net (buffers that
  layout added included), rest on the final netlist keeping that net's function.
- The simulation misses differences that few patterns reach (``top_width``, and
  ``top_status`` with other pattern sets). The checker then finds them, but the
  cut behind such points is widened rather than searched, so ``top_width``'s 23
  cells are likely more than its minimal patch.
- The search for replaced nets is greedy and takes the nearest released net of
  each new one. ``part_clamp``'s 16 replacements are one to one with its changed
  points and save nothing.
- Mapping onto spares is an area-driven synthesis of the patch alone, which
  gives many inverters (20 of 52 in ``part_clamp``). The released complement of
  a leaf is not offered to it.
- The spans are taken on the release without spares, and do not count the wire
  from a group to the loads, because the groups are not placed yet.
- 12 released nets of the partition and 42 of the top have no net of their
  function in the final netlist, and patches never read them. The released
  cells listed as ``unused`` are synthesized instance names, not checked
  against the final netlist.
- The counts rest on six samples. A fix in a datapath carry chain, which the
  review's rounding case describes, was not among them.
