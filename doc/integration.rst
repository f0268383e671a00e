Integration notes
=================

Dereham-IRE is delivered as one hard macro, ``ire_top``, that holds eight
hardened ``ire_part`` partitions. It sits in the NPU beside the dense matrix
cores, with its input streams and APB facing the NPU fabric on the west. Its
ports, registers and behaviour are given in the Interface specification, and
its timing and floorplan in the Specification.

The LEF of the hand-off views is the binding source for the outline and the
pins.

Outline and port sides
----------------------

The die is 486.97 x 389.61 um, set from the partition's outline of 146.34 x
119.07 um (the plan had about 462 x 370 um). Coordinates below are taken from its
lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``s_axis_in_*``, ``s_axis_res_*``, ``s_axis_wgt_*``, ``apb_*``, ``clk``, ``rst_n``, ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_in[16:0]``
   * - east
     - ``m_axis_out_*``, ``irq``, ``scan_out[16:0]``
   * - north
     - none, abuts a matrix core
   * - south
     - none, abuts a matrix core

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional operation
     - scan shift
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
   * - ``pclk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
   * - ``rst_n``
     - active low, asynchronous assertion
     -
   * - ``presetn``
     - active low, asynchronous assertion
     -

The order of the resets and their minimum lengths are given in the Interface
specification, section Clocks and resets. Both clocks must keep running while
either reset is low. ``scan_en`` and ``test_mode`` must be held at 0 in
functional operation.

Port timing
-----------

The port budgets are those of the Specification, section Top ports. The block
is timed at the SS corner (0.63 V, 100 C) and at a fast corner. The SoC's
paths to the inputs may take 470 ps of the cycle (520 ps on the weight
stream), its paths from the outputs may take 450 ps, and the APB ports have
2.2 ns on each side. Delays are measured from the mean arrival of the clock at
the port registers. The SDC of each mode assumes that every input, the clocks
included, is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives
10 fF. The Liberty views are written without those drivers, so the SoC's own
drivers and loads enter through their tables.

Keep-out and corridor
---------------------

A square of 30 x 30 um is kept free for the SoC's thermal sensor and process
monitor. It spans x = 179.79 to 209.79 um and y = 218.77 to 248.77 um, centred at
40 % of the die's width and 60 % of its height. The block places no cells and
no M1 to M7 routing within 2 um of it. A corridor 4 um wide, from x = 179.79 to
183.79 um, runs from the keep-out to the north edge and is kept free on M6 and
M7 for the sensor's nets. The block's M8 and M9 power straps pass over the
keep-out and the corridor.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its top grid is a mesh on
M8 and M9, and its supply pins are the M9 straps: 2 um wide, running north to
south, with ``VDD`` and ``VSS`` alternating every 3 um. The SoC must feed them
from bumps at sites 50 um apart in both directions, in an array centred on the
die (9 columns by 7 rows, 63 sites, on the planned die). Each site holds a
``VDD`` bump 12.5 um west of the site and a ``VSS`` bump 12.5 um east of it.

Each bump must land on the die through a pad of at least 16 x 16 um that
joins every M9 strap of its own rail under it along the pad's whole height,
which is two or three straps. The block's static drop has been computed for
that feed. Because M9 is thin (0.4 ohm a square), a bump that joins a single
strap at one point raised the drop in the top's grid from 1.25 % to 2.0 % of
the supply.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump sites
     - 50 um pitch in x and y, array centred on the die
   * - ``VDD`` bump
     - 12.5 um west of each site
   * - ``VSS`` bump
     - 12.5 um east of each site
   * - pad
     - 16 x 16 um or larger, on every M9 strap of its rail beneath it

The block's static drop from those pads to its cells is budgeted at 2.5 % of
the supply (1.5 % in the top's grid and 1.0 % in each partition's), and any
drop in the SoC's grid up to the pads comes on top of it.

The SRAM macros are counted at 2.0 mW for each 256x64, 1.2 mW for each 128x64
and 0.4 mW for each 32x46 macro, 89.6 mW for all 64.

Hand-off
--------

``make views`` writes the hand-off views of both levels into
``build/handoff/ire_top/`` and ``build/handoff/ire_part/``, with a manifest
that gives each file's size, SHA-256 and the commit it was built from. How
each view is made and checked is described in the notes Hand-off views,
beside the hand-off rules.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - database and GDS
     - the final layout; the top's GDS has the partitions merged in
   * - LEF
     - outline, signal pins, the M9 supply straps as ``VDD`` and ``VSS`` pins, and every occupied layer obstructed over the whole outline
   * - Liberty
     - timing of the level's ports at SS and at FF, each corner written alone; the top's is timed with the partition's views of the same corner
   * - netlist
     - Verilog of the top, and of the partition
   * - SPEF
     - parasitics of the top and of the partition; the kit's extraction rules hold one RC corner, so one file serves SS and FF
   * - SDC
     - one standalone file for each mode, ``func`` and ``shift``, with the register that fixes the port budgets' reference written in

The views' setup, hold and clock-to-output at ports of every interface equal
the layout's own timing at the same corner within 2 ps, and a pessimistic
clock-to-output also within the interpolation between two loads of its table
(``make views-check``). The top's Liberty has no arc at ``scan_in``, which mode
func holds at 0, and the LEF does not show the keep-out and corridor as free
of obstructions.

Every figure that rests on the SRAM macros, which have typical-only timing
views and a stated power, is an estimate. That includes timing on paths
through the macros, the block's power and its static drop.
