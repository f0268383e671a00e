Partition layouts with clock gates (release 1.1)
================================================

The gated RTL puts 46 clock gates into the partition (the wrapper
``ire_clock_gate`` on ICGx1_ASAP7_75t_R), and its registers lose their hold
multiplexers. Synthesis gives 22,270 cells against 28,320 in release 1.0.1,
with 6,910 registers (seven more, for enables taken a cycle early) and every
gate kept as instantiated.

First layout: SRAMs below clock gates
-------------------------------------

The first layout (RTL of commit 88575fa, on the 1.0.1 outline) met timing in
the flow, but the sign-off's power check failed, because the workload failed
on the final netlist::

   ERROR at 2167.593 ns, clk cycle 2303: output pixel 0 (row 0, column 0) of a
   24x4 layer: seen tdata ffdeee558ca4ff67f2ff70c66b84d75c ...

The tree hook hangs each SRAM's clock pin on a buffer beside the nearest leaf
buffer of the register tree. Three SRAMs (the projection memory and row banks
0 and 1) had found leaf buffers below clock gates, so they were clocked only
when an unrelated register group loaded::

   cts_repair.tcl: u_back.u_memory.u_macro clk buffered from clknet_2_1__f__07387_
   cts_repair.tcl: u_front.u_row_banks.g_bank\[0\].u_bank.u_macro clk buffered from clknet_4_2__f__07406_

The hook now takes only leaf nets that reach the clock port through tree
buffers (commit c3032ce). On the same RTL the workload then passed on the
final netlist, and the power check gave 43.00 mW against 51.04 mW in release
1.0.1 (setup +43.7 ps, hold +7.9 ps).

Arrays under several gated clocks
---------------------------------

The sign-off's RTL check on the next layout stopped before comparing
anything::

   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The queue's entries, the window's pixels, the step slots, and at the top the
skid buffers' entries and the requantization table are arrays whose elements
load on different gated clocks. The RTL reader keeps such an array as a
memory, which it cannot map to registers. They are now packed vectors, with
the same bits and indices (commit 07d28bf).

In the same commit, the gates of groups without a reset tie the wrapper's
reset input high. With the reset ORed in, those groups had loaded in reset
cycles, where they had held before, and the proof that the window's survivor
changes no output failed on it. Now each gate opens in exactly the cycles in
which its group loaded in release 1.0.1. Only the layer configuration, which
resets, takes the reset into its gate.

Outline
-------

On the 1.0.1 outline the gated design filled 49.7 % of the core, under the
band of 52.5 % to 53.5 %. Its content (cells, taps and macros) was 8,246 um2.
An outline at 52.7 % of that (die 15,923 um2) gave 52.4 % in the final layout,
because a smaller core needs fewer taps and repair buffers (content
8,199 um2). The outline now holds 8,199.3 um2 at 53 %: a core of 138.078 x
112.050 um.

With the usual ring of 0.54 um between core and die, that core gives a die of
15,743 um2, under the locked goal's lower bound of 15,900 um2, and the
smallest die of 15,900 um2 or more around a core with the same content would
hold it at 52.45 %, under the project's band of 52.5 % to 53.5 %. The outline
therefore keeps the 53 % core and widens the ring until the die reaches the
goal. A first try widened it a site in x and a row in y in turn, to 0.648 um
and 1.080 um (die 15,918 um2). That moved the SRAMs 0.108 um across the M4
tracks, and the top's DRC (run ``signoff-top-11a``) failed rule M4.W.3 with
4,432 markers, all on the partitions' grid vias over the SRAMs' supply pins,
which the top's check draws without the SRAMs' own pins::

   fail rule/M4.W.3: 4432 of 'M4 vertical width may not be an even integer
   multiple of its minimum width' at (12.88, 227.09) in ire_top ...

The partition's own DRC, with the pins drawn, passed. The ring now widens in
x alone, by 0.432 um at a time (8 sites, 9 M4 tracks), to 1.404 um: die
140.886 x 113.130 um (15,938 um2), with the SRAMs on the M4 tracks as in
release 1.0.1 (commit a300fe5).

The track offset was not the cause. The release run of commit e775090, on
this outline, failed the same rule with 4,040 markers on the same vias
(``runs/release-e775090.rst``). Each via's M4 enclosure is 0.12 x 0.096 um,
the height of the SRAM's pin, and stands alone wherever the pin is not
drawn. The sign-off draws the pins only for SRAMs placed in the top's own
DEF, which holds none, so the rule is listed in ``signoff/pending`` as a
``tool:`` row, with ``make blackbox-markers`` as its stand-in. The wider ring holds no cells. The goal's lower
bound sits about 1 % above a 53 % outline of the gated design with the
usual ring, which the closing note of release 1.1 reports.

.. list-table::
   :header-rows: 1

   * - layout
     - cells (synthesis)
     - utilization
     - flow setup, SS
     - flow hold, FF
     - tree latency, skew
   * - release 1.0.1 (c95bc59)
     - 28,320
     - 52.94 %
     - +40.9 ps
     - +8.7 ps
     - 213.0 to 226.3 ps, 13.3 ps
   * - gated, 1.0.1 outline (88575fa, c3032ce)
     - 22,264
     - 49.71 %
     - +37.9 ps
     - +8.4 ps
     - 255.3 to 275.3 ps, 20.0 ps
   * - gated, 52.7 % outline (88575fa, c3032ce)
     - 22,264
     - 52.39 %
     - +28.1 ps
     - +9.9 ps
     - 254.3 to 274.7 ps, 20.4 ps
   * - gated, 53 % outline (07d28bf)
     - 22,270
     - 53.08 %
     - +40.1 ps
     - +9.2 ps
     - 255.4 to 277.8 ps, 22.3 ps
   * - gated, 53 % core, ring 1.404 um in x (a300fe5)
     - 22,262
     - 53.07 %
     - +25.0 ps
     - +7.5 ps
     - 266.0 to 282.7 ps, 16.8 ps

The gates lengthen the tree by about 45 ps, since the tree builder balances
the free branches against the gated ones, which pass through a gate and a
subtree of their own. The skew stays within 23 ps. The sign-off of the last layout (run
``signoff-part-11``) gives setup +28.1 ps at SS and hold +7.0 ps at FF.
