Top placement with the partition's views
========================================

The first placement of ``ire_top`` with the partition's real abstract and
Liberty (commit aa5e544's parent) missed setup at SS by 242 ps after global
placement, with a TNS of -12,247 ps. The worst paths ran from the broadcast
root to the leaf registers and from the capture registers to the adder tree:
the root, the tree and the output FIFO were spread up to 250 um along the
channels, and the edge strips ran the full height of the die, so stream
registers sat far from their pins.

Three fixes followed. The edge strips were cut to the height of the centre
slot and a centre region took every top register that is not a leaf,
capture or port register (aa5e544). Each stream's ``tvalid``, ``tready`` and
``tlast`` pins moved into the middle of its data pins. Repair had buffered
``rst_n`` in 20 um steps, 28 buffers and about 890 ps, so ``rst_n`` now
enters level with the middle of the centre slot and drives a trunk of four
BUFx12f cells to the east strip's reset synchronizer, kept from repair
(818cd74).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - WNS (ps)
     - TNS (ps)
   * - real views, stock regions
     - 3_3 (global placement)
     - -242.0
     - -12,247
   * - strips cut, centre region, pins in order
     - 3_place
     - -81.0
     - -152.6
   * - with the reset trunk
     - 3_place
     - -23.1
     - -32.2

The remaining miss is one path, from ``s_axis_in_tvalid`` into the input
skid buffer, whose ``tvalid`` drives the load enables of 279 entry register
bits within the 441 ps that the input budget leaves. The adder tree and the
output requantizer's multiply meet with 25 to 45 ps at this stage. None of
these figures has a clock tree or routing in it.

The top die follows the partition's outline of 146.34 x 119.07 um: 486.97 x
389.61 um, 1.25 times as wide as tall, with vertical channels of 11.99 um and
horizontal ones of 8.1 um.
