Grid vias on SRAM supply pins (release 1.1.1)
=============================================

Release 1.1's top failed DRC rule M4.W.3 ("M4 vertical width may not be an
even integer multiple of its minimum width") on 4,040 markers, each the M4
enclosure of a partition's M4 to M5 grid via over an SRAM's M4 supply pin
(run ``release-top-e775090``). The enclosure took the pin's full height. The
SRAMs have no layout, so at the top, where the partition's GDS holds them as
empty cells, the enclosure stood alone; in the partition's own run the pin is
drawn and the two merge.

The rule and the size
---------------------

Read from the kit's KLayout deck (the flow's ``asap7.lydrc``, which the
sign-off's DRC runs) and the technology LEF:

- M4.W.3 takes the vertical edges of M4 shapes that are narrower than 481 nm
  in x and flags those of length 48, 96, ..., 480 nm: even multiples of M4's
  minimum width, 0.024 um (LEF ``WIDTH 0.024``). A long pin is not flagged;
  a 0.12 um wide via enclosure 0.096 um high is.
- V4.M4.EN.1 wants each V4 cut enclosed by 11 nm of M4 on two opposite sides.
  The LEF's default via ``VIA45`` has M4 from -0.023 to 0.023 um over a cut
  from -0.012 to 0.012 um: 0.011 um.
- The V4 cut is 0.024 um square (V4.W.1).

A legal height on its own is therefore the cuts' span plus the default
enclosure on both sides, 0.024 + 2 x 0.011 = 0.046 um, rounded up to an odd
multiple of 0.024 um: 0.072 um, centred on the cuts, which lies inside the
0.096 um pin. ``scripts/macro_pin_vias_procs.tcl`` derives this from the
database's technology for each via on a macro pin, and
``flow/ire_part/pdn_post.tcl`` (the flow's POST_PDN hook) draws each such via
again with the same cuts and the same M5, and stops the flow if one is left.
M4.AUX.1 holds M4's x coordinates to a 24 nm grid and does not check y, and
the via's x extent is unchanged.

No other layer has a grid via on a macro pin at the partition: the SRAMs'
supply pins are M4 only, and the grid connects to them by V4 alone. At the
top the grid lands on the partitions' M5 supply pins with V5 vias whose M5 is
0.120 um wide (5 x 0.024 um, legal under M5.W.3), and the partitions' GDS
draws those pins there.

From the database, before and after
-----------------------------------

``make macro-pin-vias`` (``scripts/macro_pin_vias.tcl``) lists the via
definitions placed on macro supply pins and fails on an enclosure whose width
across its layer is an even multiple of the minimum width.

The partition of release 1.1 (``6_final.odb`` of commit a300fe5), which is
also the check's bad input; it exits 1::

   macro-pin vias (ire_part): 1 via definitions on macro supply pins
     VIA45_1_2_58_58               1824 on M4 pins, 2 cuts (V4), M4 enclosure 0.120 x 0.096 um, 0.096 um across: FAIL, an even multiple of the minimum width (W.3)
   macro-pin vias: FAIL, 1824 vias with an enclosure that is not legal on its own

The partition of release 1.1.1 (layouts of commit b72d452)::

   macro-pin vias (ire_part): 1 via definitions on macro supply pins
     VIA45_1_2_58_58_M4_72         1824 on M4 pins, 2 cuts (V4), M4 enclosure 0.120 x 0.072 um, 0.072 um across: legal on its own
   macro-pin vias: PASS

The top, before (a300fe5) and after (b72d452)::

   macro-pin vias (ire_top): 2 via definitions on macro supply pins
     via5_6_110_288_1_2_58_322       26 on M5 pins, 2 cuts (V5), M5 enclosure 0.110 x 0.288 um, 0.110 um across: legal on its own
     via5_6_120_288_1_2_58_322    10790 on M5 pins, 2 cuts (V5), M5 enclosure 0.120 x 0.288 um, 0.120 um across: legal on its own

   macro-pin vias (ire_top): 1 via definitions on macro supply pins
     via5_6_120_288_1_2_58_322    10764 on M5 pins, 2 cuts (V5), M5 enclosure 0.120 x 0.288 um, 0.120 um across: legal on its own
   macro-pin vias: PASS

``make macro-pin-vias-case`` plants one via on an SRAM pin drawn as high as
the pin in the 1.1.1 database and must fail; it does (CI step
``part_macro_pin_vias_case``)::

   VIA45_1_2_58_58_M4_72         1823 on M4 pins, 2 cuts (V4), M4 enclosure 0.120 x 0.072 um, 0.072 um across: legal on its own
   planted_full_pin                 1 on M4 pins, 2 cuts (V4), M4 enclosure 0.120 x 0.096 um, 0.096 um across: FAIL, an even multiple of the minimum width (W.3)
   macro-pin vias: FAIL, 1 vias with an enclosure that is not legal on its own
