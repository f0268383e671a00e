ECO sample fixes and the spare mix
==================================

Provisional record. The counts below come from the first runs of
``scripts/eco_patch.py`` on five of the six samples, against the release 1.1.1
netlists, with every patch proven equal to the resynthesized design by the
equivalence checker. The placement span of each patch and the sixth sample
(``top_width``) are still open, so the mix may change.

Samples counted so far
----------------------

.. list-table::
   :header-rows: 1

   * - sample
     - changed points
     - plain cut (cells)
     - minimal patch (cells)
     - on spare functions
   * - ``part_hold``
     - 521
     - 830
     - 4
     - 4: NAND2 1, NOR2 2, AOI21 1
   * - ``part_saturate``
     - 2
     - 5
     - 5
     - 9: NAND2 4, NOR2 2, AOI21 1, OAI21 2
   * - ``part_clamp``
     - 16
     - 20
     - 20
     - 52: INV 20, NAND2 10, NOR2 6, AOI21 3, OAI21 13
   * - ``top_drain``
     - 189
     - 412
     - 17
     - 33: INV 10, NAND2 9, NOR2 7, AOI21 4, AOI22 3
   * - ``top_status``
     - 1
     - 4
     - 4
     - 11: INV 1, NAND2 2, NOR2 5, OAI21 3
   * - ``top_width``
     - not seen by the simulation
     - open
     - open
     - open

No sample adds a register, so none takes a spare flip-flop.

Provisional mix
---------------

Both levels, per group, all RVT: INVx1 x4, NAND2x1 x3, NOR2x1 x2, AOI21x1 x1,
OAI21x1 x2, AOI22x1 x1, XOR2x1 x1, BUFx2 x1, one TIELO and one TIEHI, and one
SDFHx1 in every second group. This assumes that the largest sample
(``part_clamp``, 52 spare cells over 16 register inputs) spans about four
groups.
