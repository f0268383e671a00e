Row-bank mutant in partition 0 alone
====================================

Survivor 7 of the top's mutant check holds ``pixel_column == 7'd0`` at 0 in
the bank rule of ``ire_front_steps`` (line 31), in ``u_part0`` only. The
question was whether the seven unchanged partitions hide it at every port of
the top, which a proof could then show, or whether a test at the ports can
kill it.

The sequencer sends a step when every partition has a credit, so a partition
is the one that holds a step back only while its own bank rule is the last
to allow it. That happens when its depthwise window lags the others, which a
partition with dense values in its own channels does, because its projection
takes 4 cycles for each nonzero input. The mutant then lets ``u_part0`` start
the pixel at column 0 while its window still stands at column 0 of the row
three above, one output earlier than the design.

The run used copies of the RTL in a scratch folder: ``ire_part``,
``ire_front`` and ``ire_front_steps`` renamed with the suffix ``_mutant``,
the line changed in the last, and ``u_part0`` of a copy of ``ire_top``
instantiating ``ire_part_mutant``. A copy of the testbench printed the cycle
of every input and output beat and ran three layers (8 x 8, 3 x 8 and
20 x 8) whose weights make every depthwise value of partition 0 nonzero and
every one of the other seven zero (7168 of 8192 depthwise values zero on the
8 x 8 layer), with every stream ready. Both builds passed, every output beat
matched the model, and every output beat transferred in the same cycle. The
input beats did not:

.. list-table::
   :header-rows: 1

   * - layer
     - input beat
     - design, cycle
     - mutant in ``u_part0``, cycle
   * - 8 x 8
     - 61
     - 3097
     - 3083
   * - 8 x 8
     - 62
     - 3129
     - 3115
   * - 20 x 8
     - 125
     - 14103
     - 14039
   * - 20 x 8
     - 126
     - 14135
     - 14103
   * - 20 x 8
     - 145
     - 15383
     - 15319
   * - 20 x 8
     - 146
     - 15415
     - 15383

Each of beats 61, 125 and 145 is the fourth beat after the pixel at column 0
of a row (row 7 of the 8 x 8 layer, rows 6 and 7 of the 20 x 8 layer). The
3 x 8 layer showed no change.

The seven partitions therefore do not hide the mutant: it reaches
``s_axis_in_tready``, and no proof that the top's ports are unchanged can
exist. A test at the ports would have to fail when an input pixel is taken
earlier than the design takes it. The Interface specification does not fix
that cycle (section Layer operation: the engine takes input as its row
banks, queues and partial-sum stores allow, and the results do not depend on
the timing of any stream), so the testbench has no such check, and the
survivor stays listed as a gap at the top.
