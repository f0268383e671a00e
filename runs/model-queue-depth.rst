Depthwise queue and partial-sum store sizing
============================================

The cycle model (``python3 model/ire_cycle.py --report``, commit e7fc93d)
ran the lockstep schedule of eight partitions on three workloads: zeros from
the data (a smooth image through random weights, clustered zeros), zeros
drawn independently, and the clustered case of the second review (four
partitions at 10 nonzeros a pixel and four at 6, swapped halfway along an
80-pixel row). The target is 35 cycles a pixel or less, one cycle of margin
on 36.

With a projection that loses no cycles between pixels, cycles a pixel:

.. list-table::
   :header-rows: 1

   * - case
     - queue 2
     - queue 4
     - queue 6
     - queue 8
     - queue 4, store of 2
   * - zeros from data
     - 35.64
     - 35.02
     - 34.63
     - 34.44
     - 37.96
   * - independent zeros
     - 32.85
     - 32.70
     - 32.69
     - 32.69
     - 33.76
   * - review case
     - 35.33
     - 34.33
     - 33.56
     - 32.86
     - 38.36

All columns but the last have a store of 16 pixels. A store of two pixels
gives 38.36 on the review case whatever the queue, as the review said. Over
ten images of the first kind, a queue of 4 missed 35 cycles three times and a
queue of 6 once; a queue of 8 met it on all ten (34.90 at worst). The queue
was set to 8 pixels (commit 50fa92b), and the partial-sum store holds 16
pixels in the projection weight macro's spare words, at no cost in area.

On the RTL, the testbench's workload run (24 x 4 pixels, zeros from data)
gives 34.26 cycles a pixel and the run with independent zeros 33.37. The
model leaves out the row banks, back-pressure on the streams and weight
loading.
