Top output FIFO: its multiplexers in the east strip
===================================================

The top's layout with the scan-out repeaters (record "Top scan-out slew:
repeaters on long output nets") missed setup in mode func at the slow corner
by 5.0 ps before its ECO and 3.8 ps after it, on ten of the output FIFO's port
registers (``u_out_fifo.out_data``). The ECO's setup repair resized 21 cells
and could go no further; with the router's own settings for a longer repair
(ends within reach closed, high effort, area weighed lightly) it made the
same 21 changes and ended at -3.6 ps, so those settings were not kept.

The worst path, from ``m_axis_out_tready`` (budget: half the period) to
``u_out_fifo.out_data[45]``, ran as follows in that layout:

.. code-block:: text

   input157      BUFx6f   (477.3, 254.3) um   port buffer, level with the top of the east strip
   remap6798     NAND2x2  (425.8, 255.4)      load enable, in the channel north of the east slot
   rebuffer6526  INVx8    (392.0, 255.4)      eight inverters west, down the channel at x = 327
   rebuffer6533  INVx8    (358.0, 133.7)      and east along the channel south of the slot
   load_slew4776 BUFx12f  (403.2, 133.7)
   _18890_       OA331x2  (428.5, 133.9)      the data multiplexer
   out_data[45]  SDFHx1   east strip, x from 464 to 485 um

   arrival 1305.90 ps, required 1302.08 ps, slack -3.82 ps

The FIFO's entries sit in the centre slot and its port registers in the east
strip; the placer put the 128 data multiplexers halfway between, in the
channel south of the east slot, and the enable, which waits for ``tready``,
went some 400 um out to them and back. 115 ps of the path were the inverter
chain on that wire.

Fix: ``flow/ire_top/regions.tcl`` puts the gates that feed the data input of
an output port's register, up to two levels back and only those that feed
nothing else, into that register's strip. That took 303 gates into the east
strip and 7 into the west one. The entries, which launch at the clock edge,
now drive the long wires, and the enable stays within the strip.

.. list-table:: Setup at SS, mode func, worst slack (ps)
   :header-rows: 1

   * - stage
     - before (regions without the gates, repeaters in; the clock tree is that of ``make all`` at e286805)
     - after
   * - after the clock tree's repair
     - -71.3 (TNS -3640.7)
     - -22.7 (TNS -87.7)
   * - after global routing and its repair
     - -31.8 (TNS -736.9)
     - +28.0
   * - routed, before the ECO
     - -5.0
     - +13.8
   * - after the ECO
     - -3.8
     - +13.8 (no change needed)

Hold at FF after routing is +8.9 ps (before: +9.9 ps). The new layout is the
one that the top's sign-off reads (run ``signoff-top`` in runs/runs.csv).
