Spare groups at both levels (release 1.2)
=========================================

Release 1.2 places groups of spare cells in both levels for changes in metal
only (the specification's section Spare cells). The mix comes from the sample
fixes of ``runs/eco-samples.rst``. The figures below are from the layouts of
commit 2bf67c5 (``make all``, layouts of run ``spares-12``), read by ``make
spares`` on the partition's ``6_final`` and the top's ``7_eco``.

Placement
---------

The stage runs after global placement and before legalization
(``PRE_DETAIL_PLACE_TCL``: ``flow/ire_part/spares.tcl``,
``flow/ire_top/spares.tcl``, procedures in ``scripts/spares_procs.tcl``). It
lays a grid of the rule's pitch over the level's standard-cell area, moves
each point to the nearest centre where the group's rows are free, keeps a
point only where a register lies within reach, and adds a group at the free
point nearest to any register that is still uncovered. The stage places
for 1 um less than the rule, which legalization and later moves take up.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - where
     - worst register (rule)
   * - partition
     - 37
     - 795 (18 flip-flops)
     - 71.30 um2
     - 33 in the rows, 4 in the spine between the bank columns
     - 19.44 um (20 um)
   * - top
     - 45
     - 787 (22 flip-flops)
     - 74.29 um2
     - 21 in the centre slot, 4 in each strip, 2 in each partition's channel
     - 27.05 um (30 um)

The partition's 6 um band in front of each row bank's pin edge holds no group.
At the top no group lies on a placement blockage, so none is in the keep-out
or its margin.

Outline and timing
------------------

The partition's outline is derived at 53 % with the spares of 38 expected
groups (73.4 um2): core 138.618 x 112.590 um, die 139.698 x 113.670 um,
15,879.5 um2 (goal 15,450 to 16,250 um2), 53.14 % on the final layout. The
stage then placed 37 groups on it. The top followed by the existing scripts:
467.046 x 373.41 um, aspect 1.2508, channels 8.076 to 11.988 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (b72d452)
     - release 1.2 (2bf67c5)
   * - partition setup at SS, hold at FF (sign-off)
     - +49.6 ps, +8.2 ps
     - +54.7 ps, +9.8 ps
   * - top setup at SS, hold at FF (sign-off)
     - +48.5 ps, +9.3 ps
     - +31.9 ps, +9.7 ps
   * - partition power, block power (sign-off)
     - 42.95 mW, 351.11 mW
     - 42.96 mW, 351.22 mW
   * - SLVT share, partition and top
     - 5.16 %, 10.50 %
     - 6.53 %, 8.18 %

The top's setup lost 16.6 ps, and stays positive with the sign-off's 5 %
OCV. Its worst path runs from the weight input ``s_axis_wgt_tdata[62]`` to
``u_wgt_buffer.entry[62]``, a port path, as in release 1.1.1 (sign-off
run ``top-rec-12``, ``timing/func/SS``). The cause is traced below
(section "The top's setup loss"). A variant of the top's stage that spreads the channel groups over
whole channel segments and places for 2 um less (49 groups, with the
provisional mix of two inverters a group) gave +23.8 ps in the flow's report
and was not taken; nothing in it is needed for the rule on this layout.

Checks
------

``make spares`` passed at both levels: every spare input on its group's tie,
every output open, no spare flip-flop on a clock net or in a chain, every
combinational spare and tie ``dont_touch``, and the distance rule. ``make
spares-cases`` fails, as it must, on a copy with one group removed (110
registers beyond 20 um), with a spare input moved onto a signal net, and with
a spare output connected to a register's data input. Two own checks needed a
change for the spares: the placed design's hygiene check and the floorplan
check's scan coverage leave the spare flip-flops out, and the flat timing and
the views check leave the spares' open outputs out of their counts of drivers
without parasitics (758 in the partition, over their 1 % bound).

The top's setup loss
--------------------

``make -f flow/ire_top/Makefile port-trace`` reports one port's setup and
hold paths in full at one corner (``TRACE_CORNER``), one corner a session,
on the routed top with the flow's extraction and the sign-off constraints of
mode func (``flow/ire_top/port_trace.tcl``). It was run on this release's
build and on a rebuild of release 1.1.1 from commit b499b0a (``make all``
in a checkout of its own, ``WORK`` pointed at that build), for
``s_axis_wgt_tdata[62]`` (runs ``port-trace-12`` and ``port-trace-111``).
With the flow's extraction the path reads +27.3 ps in 1.2 (sign-off
+31.9 ps) and +48.6 ps in 1.1.1 (sign-off +48.5 ps), so it shows 21.3 ps of
loss where the sign-off shows 16.6 ps; the parts below are the flow's.

.. code-block:: text

   1.1.1 (b499b0a), TRACE_CORNER=slow and fast
   port_trace 7_eco func slow s_axis_wgt_tdata[62]: setup slack 48.6 ps to u_wgt_buffer.entry[62]$_DFF_P_/D
   port_trace 7_eco func fast s_axis_wgt_tdata[62]: hold slack 53.2 ps to u_wgt_buffer.entry[127]$_DFF_P_/D
   1.2 (2722b9f layouts)
   port_trace 7_eco func slow s_axis_wgt_tdata[62]: setup slack 27.3 ps to u_wgt_buffer.entry[62]$_DFF_P_/D
   port_trace 7_eco func fast s_axis_wgt_tdata[62]: hold slack 52.8 ps to u_wgt_buffer.entry[127]$_DFF_P_/D

.. list-table:: ``s_axis_wgt_tdata[62]`` to ``u_wgt_buffer.entry[62]``, setup at SS (ps)
   :header-rows: 1

   * - part of the path
     - 1.1.1 (b499b0a)
     - 1.2 (2722b9f layouts)
     - change
   * - clock arrival at the budget's reference register (the mean), plus the 520 ps budget
     - 479.4 + 520
     - 519.8 + 520
     - +40.4 later
   * - port net to the first cell
     - 1.1
     - 8.9
     - +7.8
   * - hold chain and input buffer
     - 242.9 (BUFx2, three BUFx4, BUFx2, input buffer BUFx2 SLVT)
     - 256.1 (five BUFx4, input buffer BUFx4)
     - +13.2
   * - capture clock at ``entry[62]`` (gated branch)
     - 407.1
     - 445.9
     - +38.8 later
   * - setup time
     - 26.1
     - 24.7
     - -1.4
   * - slack
     - +48.6
     - +27.3
     - -21.3

The clock tree moved the budget's reference and the capture register
alike (+40.4 and +38.8 ps), so the tree is not the cause. The loss is in
the data path: the hold chain's first buffer now sits 19 um from the pin
(x 0.32 um, y 133.4 um, pin at y 152.5 um), where in 1.1.1 it sat at the
pin, and the chain came out in larger cells. The strip beside the weight
pins is full in both builds (about 120 um2 of cells in the 8 x 15 um next
to the pin), so legalization put the chain where room was; the nearest
spare group, ``g17`` (17 cells), lies about 15 um from the pin, and no spare
is on the path. The five buffers are more than the fast corner needs in
both builds: hold at FF reads +53.2 ps (1.1.1) and +52.8 ps (1.2) at
``entry[127]``, about 17 ps a buffer there against 41 ps at SS. Removing one
would give back about 40 ps of setup at SS. The released layout keeps them:
a change of the layout after sign-off would be an ECO with a sign-off of
its own, and the slack meets the bar.

