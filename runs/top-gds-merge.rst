Top LVS short: via cells joined in the GDS merge
================================================

The whole sign-off of the top's ECO layout (commit 3dd0991) found one short in
its LVS check, joining ``VDD``, ``VSS`` and two signal nets through M4 at
(243.57, 0.24) um. The database has no M4 of either supply there.

Reading the merged GDS (``7_eco.gds``) with KLayout at that point showed the
cause. The top's grid stacks ``VIA_VIA45_1_2_58_58`` at (243.57, 0.27) um on
the bottom row's ``VSS`` rail, and that via cell holds two M4 shapes:

.. code-block:: text

   VIA_VIA45_1_2_58_58   M4 (-0.052,-0.012;0.052,0.012)   the top's via, as its DEF gives it
                         M4 (-0.060,-0.048;0.060,0.048)   the partition's via of the same name

The top's grid and the partition's grid both generate vias, under names that
encode only the cut array, so two different vias carry one name. The flow's
GDS merge reads the top's DEF and then the partition's GDS into one layout,
and a cell of a name already present takes the new shapes as well. Every
``VIA45_1_2_58_58`` of the top therefore got the partition's M4 enclosure,
four times as tall as the one that the router kept its wires clear of.

Fix: ``make -f flow/ire_top/Makefile part-views`` now writes the partition's
GDS into the top's folder through ``flow/ire_top/part_gds.py``, which renames
every ``VIA_*`` cell of the partition with the prefix ``ire_part_``. The
partition's own GDS, which its sign-off reads, is left as it is.

Result: the sign-off's ``lvs`` check on the rebuilt top (run ``top-decks``,
``--only lvs,drc,electrical,levels``, on the layout of the scan-out repeaters
below) passes every item but the pending row, which it asks to remove.
