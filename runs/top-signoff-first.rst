First sign-off of the top
=========================

The first whole sign-off of ``ire_top`` (routed top of 06:17 with the routed
partition of 06:11) passed 21 checks and failed 6.

.. list-table::
   :header-rows: 1

   * - check
     - report line
     - cause and fix
   * - crossings
     - ``static/u_part*.scan_out``, ``other/u_part*.scan_out``: matches no crossing
     - the partition's views now time scan_out, and func holds scan_en at 0; both entries removed
   * - electrical
     - 11 ports meet logic with no buffer: ``rst_n``, ``scan_out[*]``
     - port buffers kept from repair, as in the partition's flow
   * - sdc
     - ``input_delay/func``: ``scan_in[*]`` has no budget (the SDC gives 0 ns)
     - a func entry of 0 ns for the stitched scan inputs, whose data pins scan_en deselects
   * - gatesim
     - every run fails on ``ire_front.sv:356`` in a partition before reset reaches it
     - the partitions' RTL starts from a random state behind two random reset stages; the bench turns assertions off until reset has acted
   * - ir
     - ``drop/VDD``: 6.247 % (at most 1.5), 43.7 mV at ``u_part2``; ``drop/VSS`` 5.499 %
     - the top's grid and the bumps' model are being reworked
   * - lvs
     - ``shorts``: VDD to VSS to two signal nets, with M4 in the GDS at (243.57, 0.24) um that the database lacks
     - power vias of the grid at the die's south edge; being looked into with the grid

Slack passed in both modes at all three corners, as did the mutants (two
survivors), coverage (100 % of lines and branches), equivalence, the rtl
comparison, routing, the clock tree, power and the placement.
