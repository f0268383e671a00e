Top ECO margin of 40 ps for the flat analysis
=============================================

The top's layout with the output FIFO's multiplexers in the east strip
(record "Top output FIFO: its multiplexers in the east strip") met setup at
SS by 13.8 ps in the top's own analysis, and its ECO (margin 10 ps) changed
nothing. The flat timing of both levels (``scripts/flat_timing.sh``) on that
layout passed 327 of 328 checks and missed setup in mode func at SS by 3.0 ps
on one path:

.. code-block:: text

   s_axis_wgt_tdata[56] -> u_wgt_buffer.entry[1][56]$_DFFE_PP_/D
                       top's own analysis   flat analysis
   reference arrival   484.9 ps             501.9 ps      (mean arrival of clk, + 520 ps budget)
   _26520_ AO32x1      slew 255 ps on 16 fF, setup time of the flop 75.7 ps
   slack               +13.8 ps             -3.0 ps

Both analyses count the port budgets from the mean clock arrival. In the flat
one that mean takes in the partitions' registers behind their own trees and
lies 17 ps later, so every input path of the top is 17 ps tighter there.

Fix: the ECO's setup margin is 40 ps (``ECO_SETUP_MARGIN`` in
``flow/ire_top/Makefile``). The ECO on the same routed database then changed
12 cells, routed 32 nets again with 0 violations, and read +40.7 ps at SS and
+201.5 ps at FF for setup, +21.6 and +8.9 ps for hold. The flat timing passed
328 of 328 checks on it, every partition port within its budget.
