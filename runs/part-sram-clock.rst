Partition clock tree: SRAM clock pins on buffers of their own
==============================================================

The SRAMs' clock pins are taken off the clock net before the tree is built and
joined to the register tree after it. In the first try (run
``part-sram-leaf``) each pin was put on the leaf net whose buffer lay nearest.
The tree itself was balanced (latency 211 to 226 ps at SS, skew 14.9 ps), but
the SRAMs came late:

.. code-block:: text

    281.20 source latency u_front.u_row_banks.g_bank[2].u_bank.u_macro/clk ^
   -191.11 target latency u_front.u_window.pixel[2][42]$_DFFE_PP_/CLK ^

An SRAM clock pin loads 25 fF, against well under 1 fF for a flop, and the
nearest leaf buffer stood 6 to 21 um away. A ``BUFx4`` on a leaf drove that
load through the wire, so the macro was clocked about 90 ps after the
registers that read it.

Each SRAM clock pin now has a ``BUFx12f`` placed just outside its pin edge,
fed from the net that drives the nearest leaf buffer (run ``part-first``, in
``cts_repair.tcl``). At SS the eight macros are clocked at 190 to 237 ps
(early to late), within the flops' 189 to 248 ps. The largest clock skew in
the tree's report fell from 110.5 to 71.9 ps, and the repair needed half the
hold buffers.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
     - largest setup skew reported
   * - on the nearest leaf net
     - +28.6 ps
     - +10.1 ps
     - 846
     - 110.5 ps
   * - own ``BUFx12f`` off the leaf's input net
     - +37.5 ps
     - +10.1 ps
     - 408
     - 71.9 ps

Both figures are from the tree stage with placement parasitics. The first
form was not routed.
