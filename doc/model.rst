Models
======

Two Python models stand beside the RTL. The reference model computes every
output pixel of a layer exactly as the Interface specification (section
Arithmetic) defines it, and builds and decodes the weight stream. The cycle
model runs the step schedule and flow control of the eight partitions and
gives the output rate for a pattern of nonzero depthwise activations. Both
need Python 3 and NumPy, and pytest for the checks.

Reference model
---------------

``model/ire_model.py`` takes the input image, the residual image, the weights
and the register settings (``zr``, ``zo``, ``c_e``, ``c_d``) and returns every
stage of the layer: the expanded activations ``E``, the depthwise activations
``D``, the 16 partial sums of each partition, the projection sums ``P`` and the
output pixels. Sums are carried in 64-bit integers, which hold every
intermediate value of the formulas exactly, including ``acc * M + r`` at
``S = 63``.

The weights are kept as arrays by channel. ``memory_words`` lays them out as
the words of memories 0 to 4 (Interface specification, section Weight stream),
and ``weights_from_memories`` reads them back. ``weight_packets`` turns a layer
into 64-bit beats with ``tlast``. Each memory is sent once to all partitions
(mask 0xFF), followed by packets with a single-partition mask for the runs of
words in which a partition differs. ``apply_packets`` decodes a beat sequence
by the rules of the weight stream: a header with ``tlast`` writes nothing,
reserved memory codes and addresses beyond a memory's depth are dropped, and
memories 2 to 4 keep bits 45:0 only.

``python3 model/ire_model.py --write-case tests/cases`` writes a 5 x 4 layer
as hex text that ``$readmemh`` reads. The layer shares most words between
partitions and changes a few channels in each, so every partition differs.
Its stream also holds a packet with a reserved code, a header-only packet,
stale words that are overwritten later, and a packet that runs past the depth
of memory 2 with bits set above bit 45. The expected outputs are computed from
the decoded stream.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the two comment lines
   * - ``small_layer_weights.hex``
     - one beat a line, ``tlast`` in bit 64
   * - ``small_layer_pixels.hex``
     - the registers as one 128-bit word (``WIDTH`` in bits 31:0, ``HEIGHT`` in 63:32, ``ZERO_POINT`` in 95:64, ``RELU6`` in 127:96), then the 20 input pixels, then the 20 residual pixels
   * - ``small_layer_expected.hex``
     - the 20 output pixels in row-major order

Checks
------

``python3 -m pytest tests/test_model.py`` runs 35 checks in about a second.
The reference model is checked on hand-worked cases: saturation of the
expansion, depthwise and output sums, rounding half up at ``S = 0`` and
``S > 0``, the ReLU6 and output clamps, zero padding at all four edges of a
3 x 4 image, negative projection sums with zero points, the word layouts, the
decoder rules and the packet round trip. A scalar evaluation of the formulas
is compared with the model on the example layer, and the committed case files
must match a fresh run of the generator. Copies of the model with one of 17
deliberate faults each failed at least one check. The faults were: no
saturation, a rounding constant at ``S = 0``, truncation, rounding away from
zero, a missing ``c_e`` or ``c_d`` clamp, wrapped or mirrored padding, a clamp
on ``Y``, swapped zero points, an ignored mask, kept high bits, wrapped
addresses, swapped header fields, unsigned bytes, swapped projection halves
and a header-only packet taken as open. Four faults in the cycle model (no
store limit, no lockstep drain, no 32-cycle step, no queue limit) were caught
in the same way.

Cycle model
-----------

``model/ire_cycle.py`` steps the design one cycle at a time. The sequencer
keeps two credits a partition and sends a step beat when every partition has
one. A partition starts a step when a beat has arrived, 32 cycles have passed
since its last step started, and its depthwise unit has passed the previous
result on. Its expansion and depthwise take 32 cycles each, after which the
depthwise result waits in the output register of the front until the queue
has room. The projection takes the queue head, spends 4 cycles a nonzero plus
a fixed overhead, and hands its sums to a write buffer that writes six words
into the partial-sum store. The store shares the projection macro with the
weight reads. Weights are read on even cycles, and the store is written and
read on odd cycles, one word a cycle, with loads into the staging register
ahead of writes. ``psum_ready`` follows the load of a pixel into the staging
register. The sequencer sends ``DRAIN`` when every partition has a finished
pixel, at most once every 8 cycles, and a ``DRAIN`` shares the broadcast with
step beats and goes first. The output stream is always ready.

.. list-table::
   :header-rows: 1

   * - parameter
     - value
   * - step slots
     - 2
   * - expansion, depthwise
     - 32 cycles a step each
   * - projection
     - 4 cycles a nonzero, plus 2 cycles a pixel (0 in the second table)
   * - broadcast to the input register, pulse to the sequencer's count
     - 3 cycles each
   * - ``DRAIN`` beats
     - 8, in cycles ``t+3`` to ``t+10`` after it reaches the input register
   * - staging register
     - free after its last beat, loaded with 6 words on odd cycles
   * - ``QUEUE_DEPTH``
     - pixels waiting for the projection, not counting the pixel being projected or the front's output register
   * - ``PSUM_SLOTS``
     - finished pixels in the store, not counting the write buffer or the staging register

The 2-cycle overhead is what a plain projection spends between pixels: one
cycle to load the next bitmap and find its first nonzero, and one to bring the
weight reads back to an even cycle. A projection that finds the next pixel's
first nonzero while it finishes the current one, and loads rather than adds
on the first nonzero, runs pixels back to back with no overhead. The write
buffer (16 x 24 bits) is needed in both cases, because six writes on odd
cycles take 12 cycles, longer than a pixel of 2 nonzeros. Without it, every
pixel would cost 12 more cycles. The drain path alone allows one pixel every
26 cycles, because ``psum_ready`` waits for the staging register to be
emptied and reloaded.

Three patterns of nonzero depthwise outputs are run, all at 80 pixels a row:

* (a) zeros from the data: a smooth random image (Gaussian filter of 4 pixels)
  through random weights, with each bias chosen for half zeros. An all-zero
  3 x 3 window gives a depthwise sum of exactly 0, so a channel's density can
  jump across one half. The depthwise biases are therefore chosen so that each
  partition's 16 channels are half zeros together. A channel keeps its state
  from one pixel to the next 93% of the time.
* (b) independent zeros: each pixel and channel nonzero with probability one
  half.
* (c) split density: in the left half of each row partitions 0 to 3 have 10
  nonzeros a pixel and partitions 4 to 7 have 6. In the right half, this is
  reversed.

Results
-------

The table below is printed by ``python3 model/ire_cycle.py --report`` (about
25 seconds on two processes). Figures are cycles per output pixel from the
first output to the last. The target is 36, so the model must give 35 or less.

Projection overhead 2 cycles a pixel:

====  ===========  ============  ============  ============  =============
case  QUEUE_DEPTH  PSUM_SLOTS 2  PSUM_SLOTS 4  PSUM_SLOTS 8  PSUM_SLOTS 16
====  ===========  ============  ============  ============  =============
(a)   2            39.75         38.00         37.36         37.36
(a)   4            39.75         38.00         36.79         36.79
(a)   6            39.75         38.00         36.64         36.51
(a)   8            39.75         38.00         36.64         36.27
(b)   2            35.59         34.87         34.71         34.71
(b)   4            35.59         34.87         34.61         34.61
(b)   6            35.59         34.87         34.60         34.61
(b)   8            35.59         34.87         34.60         34.60
(c)   2            40.22         38.24         37.05         37.05
(c)   4            40.22         38.24         35.43         35.43
(c)   6            40.22         38.24         34.67         34.59
(c)   8            40.22         38.24         34.48         34.36
====  ===========  ============  ============  ============  =============

Projection without overhead:

====  ===========  ============  ============  ============  =============
case  QUEUE_DEPTH  PSUM_SLOTS 2  PSUM_SLOTS 4  PSUM_SLOTS 8  PSUM_SLOTS 16
====  ===========  ============  ============  ============  =============
(a)   2            37.96         36.20         35.64         35.64
(a)   4            37.96         36.20         35.02         35.02
(a)   6            37.96         36.20         34.78         34.63
(a)   8            37.96         36.20         34.74         34.44
(b)   2            33.76         32.98         32.85         32.85
(b)   4            33.76         32.98         32.70         32.70
(b)   6            33.76         32.98         32.68         32.69
(b)   8            33.76         32.98         32.68         32.69
(c)   2            38.36         36.48         35.33         35.33
(c)   4            38.36         36.48         34.33         34.33
(c)   6            38.36         36.48         33.58         33.56
(c)   8            38.36         36.48         32.88         32.86
====  ===========  ============  ============  ============  =============

Case (a) over ten random images (seeds 11 to 20) at ``PSUM_SLOTS`` 16, as
least, mean and most cycles a pixel, and the number of images over 35:

========  =====================  =====================  =====================
overhead  QUEUE_DEPTH 4          QUEUE_DEPTH 6          QUEUE_DEPTH 8
========  =====================  =====================  =====================
2         35.38 36.25 37.05, 10  35.22 36.06 36.90, 10  35.13 35.91 36.71, 10
0         33.62 34.50 35.45, 3   33.41 34.24 35.08, 1   33.32 34.08 34.90, 0
========  =====================  =====================  =====================

The design as specified (``QUEUE_DEPTH`` 4, ``PSUM_SLOTS`` 16) misses the
limit. With 2 cycles of overhead it gives 36.79 in (a) and 35.43 in (c), and
no depth in the table meets the limit in (a). Case (a) stays at 35.98 for
queues of 16 and more, where the 16 store slots become the limit (35.52 with
32 slots and 34.65 with 64 slots and 64 queue entries). Without overhead it
gives 35.02 in (a), and three of the ten images exceed 35. The smallest depths
that meet the limit in all three cases of the table are ``QUEUE_DEPTH`` 6 and
``PSUM_SLOTS`` 8 without overhead, but one image of (a) still exceeds it at
``QUEUE_DEPTH`` 6. ``QUEUE_DEPTH`` 8 with ``PSUM_SLOTS`` 16 and a projection
without overhead meets the limit in every case and every image, with 34.90 at
worst. The 16 store slots cost no area, because they sit in spare words of
the projection macro. Each further queue entry holds a bitmap and 16 values
(144 bits).

Case (c) shows why the store matters as much as the queue. With two store
slots, the partitions that are sparse in one half can run at most a few
pixels ahead of the dense ones, so each half runs at close to the dense rate
(38.36 without overhead), whatever the queue depth.

Lockstep also bounds the rate by the densest partition. A partition whose
channels average ``n`` nonzeros a pixel over the layer needs ``4n`` cycles plus
the overhead, whatever the buffers. To reach 35 without overhead, every
partition must stay at or under 8.75 nonzeros. Software can balance the
partitions by permuting the expanded channels, because the layer's result
does not depend on their order.

What the models leave out
-------------------------

The reference model does not model timing, reset, the APB registers or the
start handshake, and it rejects widths and heights outside the specification
instead of reproducing a refused start. It ignores words 32 to 127 of memory 1
when it rebuilds the weights.

The cycle model takes each stage's time as fixed and leaves out the following:

* the row banks, their slot schedule and row-complete flags, so widths 1 and 2
  run at the same rate as wider rows,
* the input and residual streams and back-pressure on the output, which are
  taken as always ready,
* the top's output path after the drain, which adds latency only,
* weight loading, reset and the ``LAYER`` command,
* any depthwise time below 32 cycles, and pipeline latencies inside a stage,
  which add latency but do not change the step rate.

The clustered case rests on one kind of synthetic image. Real layers can
cluster more or less, and their channel densities are not balanced across
partitions as in case (a).
