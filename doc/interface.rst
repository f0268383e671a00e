Interface
=========

Dereham-IRE computes one inverted-residual layer: 1x1 expansion from 16 to 128
channels, ReLU6, 3x3 depthwise convolution (stride 1, zero padding), ReLU6, 1x1
projection from 128 to 16 channels, requantization and a residual add. This
page gives everything that is seen at the ports of ``ire_top`` and
``ire_part``: the transfers, the register map, the weight format, the
arithmetic and the behaviour under reset. A testbench built from this page
alone must be able to predict every output beat.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 941 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion, synchronized to ``clk`` inside
   * - ``pclk``
     - in
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion, synchronized to ``pclk`` inside

``rst_n`` must stay low for at least 32 ``clk`` cycles, and ``presetn`` for at
least 4 ``pclk`` cycles. These lengths cover the two-stage reset synchronizers,
the three-stage reset pipeline to the partitions, and the synchronizers that
carry each reset's state into the other domain (3 ``pclk`` cycles are 16
``clk`` cycles at the nominal periods). The two resets may be applied in any
order and may overlap. Both clocks must run during reset.

Ports of ``ire_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``s_axis_in_tdata``
     - 128
     - in
     - ``clk``
     - input pixel, channel ``c`` in bits ``8c+7:8c``, unsigned
   * - ``s_axis_in_tvalid``, ``s_axis_in_tready``, ``s_axis_in_tlast``
     - 1
     - in, out, in
     - ``clk``
     - AXI4-Stream handshake; ``tlast`` is accepted and not used
   * - ``s_axis_res_tdata``
     - 128
     - in
     - ``clk``
     - residual pixel, channel ``o`` in bits ``8o+7:8o``, unsigned
   * - ``s_axis_res_tvalid``, ``s_axis_res_tready``, ``s_axis_res_tlast``
     - 1
     - in, out, in
     - ``clk``
     - AXI4-Stream handshake; ``tlast`` is accepted and not used
   * - ``s_axis_wgt_tdata``
     - 64
     - in
     - ``clk``
     - weight packets, see `Weight stream`_
   * - ``s_axis_wgt_tvalid``, ``s_axis_wgt_tready``, ``s_axis_wgt_tlast``
     - 1
     - in, out, in
     - ``clk``
     - AXI4-Stream handshake; ``tlast`` ends a packet
   * - ``m_axis_out_tdata``
     - 128
     - out
     - ``clk``
     - output pixel, channel ``o`` in bits ``8o+7:8o``, unsigned
   * - ``m_axis_out_tvalid``, ``m_axis_out_tready``, ``m_axis_out_tlast``
     - 1
     - out, in, out
     - ``clk``
     - AXI4-Stream handshake; ``tlast`` is set on the last pixel of each row
   * - ``apb_paddr``
     - 12
     - in
     - ``pclk``
     - APB3 byte address; bits 1:0 are ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata``, ``apb_prdata``
     - 32
     - in, out
     - ``pclk``
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out
     - ``pclk``
     - APB3 response
   * - ``irq``
     - 1
     - out
     - ``clk``
     - level interrupt, cleared over APB
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - none
     - test controls, held at 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - 17
     - in, out
     - ``clk``, ``pclk``
     - scan chains 0 to 15 (``clk``) and 16 (``pclk``); ``scan_out`` is 0 while ``scan_en`` is 0

All AXI4-Stream ports follow the AXI4-Stream rules: a beat transfers in a
cycle in which ``tvalid`` and ``tready`` are both high, and a source must not
drop ``tvalid`` or change ``tdata`` or ``tlast`` before the beat transfers. The
engine raises ``s_axis_in_tready`` and ``s_axis_res_tready`` only while a layer
runs, and ``s_axis_wgt_tready`` only while no layer runs. No ``tready`` or
``tvalid`` output is high while ``rst_n`` is low or during the 8 ``clk``
cycles after it rises.

Layer operation
---------------

Software loads weights through the weight stream, writes ``WIDTH``,
``HEIGHT``, ``ZERO_POINT`` and ``RELU6``, and writes 1 to ``CTRL.START``. The
engine then takes ``W x H`` input pixels and ``W x H`` residual pixels in
row-major order (row 0 first, column 0 first), and gives ``W x H`` output
pixels in the same order, one beat each. When the last output beat has been
taken, the layer is done: ``STATUS.BUSY`` falls, ``IRQ_STATUS.DONE`` is set,
and ``irq`` rises if ``IRQ_ENABLE.DONE`` is set.

The input, residual and output streams are independent. Output pixel
``(y, x)`` needs input pixels up to ``(min(y+1, H-1), min(x+1, W-1))`` and its
own residual pixel. The engine sends each output pixel once those input
pixels and its residual pixel have been taken, and takes more input as its row
banks, queues and partial-sum stores allow (about three and a half rows at
width 80) before it stops taking them (``s_axis_in_tready`` low). Residual
pixel ``(y, x)`` may wait until input row ``min(y+2, H-1)`` has been taken,
and no longer.
Back-pressure on ``m_axis_out_tready`` stops the engine without loss; so does
a residual pixel that arrives late. The layer's results do not depend on the
timing of any stream.

Width ``W`` is 1 to 80 and height ``H`` is 1 to 4095. The rate of one output
pixel per 36 ``clk`` cycles (``256/N + 4`` at ``N = 8``) is specified from
width 3 up, measured from the first output beat to the last, with every stream
always ready, on a layer whose expanded and depthwise activations are about
half zeros in every partition. The densest partition sets the pace, so
software balances the partitions by permuting the expanded channels. Widths 1 and 2 are slower, because a row is finished only a few
steps before it is read.

APB registers
-------------

APB3 transfers take no wait states: ``apb_pready`` is high in the access
phase, except during ``presetn`` and the 2 ``pclk`` cycles after it rises,
when it is low. ``apb_psel`` must be low while ``presetn`` is low.
``apb_pslverr`` is high in the access phase of a refused transfer, which then
changes nothing. A read of an unmapped address returns 0 with ``apb_pslverr``
high, as does a write to one. A read samples the registers, and a transfer
is refused or not, at the rising ``pclk`` edge that ends its setup phase, and
a write takes effect at the edge that ends its access phase.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x49524501
     - engine identity and version 1
   * - 0x004
     - ``HWCFG``
     - RO
     - 0x00050848
     - bits 3:0 expansion lanes ``N`` (8), 7:4 projection lanes (4), 11:8 partitions (8), 18:12 maximum width (80)
   * - 0x008
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``START``: writing 1 starts a layer; reads return 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``, bit 1 ``CORE_RESET``
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``DONE``; writing 1 clears it
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``DONE``
   * - 0x020
     - ``WIDTH``
     - RW
     - 0
     - bits 6:0, pixels per row, 1 to 80
   * - 0x024
     - ``HEIGHT``
     - RW
     - 0
     - bits 11:0, rows, 1 to 4095
   * - 0x028
     - ``ZERO_POINT``
     - RW
     - 0
     - bits 7:0 residual zero point ``zr``, bits 15:8 output zero point ``zo``
   * - 0x02C
     - ``RELU6``
     - RW
     - 0x0000FFFF
     - bits 7:0 expansion clamp ``c_e``, bits 15:8 depthwise clamp ``c_d``

Bits outside the fields read as 0 and ignore writes.

``STATUS.CORE_RESET`` is 1 while the core is in reset, as seen through a
two-stage synchronizer of ``rst_n`` in the ``pclk`` domain: from the second
or third rising ``pclk`` edge after ``rst_n`` falls until the second or third
after it rises. ``STATUS.BUSY`` is 1 from an accepted
start until the layer is done, or until the start is cancelled by a reset.

A write of 1 to ``CTRL.START`` is refused with ``apb_pslverr`` when
``STATUS.BUSY`` is 1, when ``STATUS.CORE_RESET`` is 1, when ``WIDTH`` is 0 or
above 80, or when ``HEIGHT`` is 0. A write to ``WIDTH``, ``HEIGHT``,
``ZERO_POINT`` or ``RELU6`` while ``STATUS.BUSY`` is 1 is refused with
``apb_pslverr``, so the values that a layer runs on cannot change under it.
Writes to ``IRQ_STATUS`` and ``IRQ_ENABLE`` are always taken. A write of 0 to
``CTRL`` does nothing. Writes to ``ID``, ``HWCFG`` and ``STATUS`` are
ignored, without ``apb_pslverr``.

``irq`` is ``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE``, carried into the
``clk`` domain through a synchronizer and an output register. It follows a
change of either bit within 4 ``clk`` cycles after the ``pclk`` edge that
made it. If a layer's end sets ``DONE`` at the edge at which a write of 1 to
``IRQ_STATUS`` is taken, ``DONE`` stays set.

Start handshake
~~~~~~~~~~~~~~~

An accepted start raises a request in the ``pclk`` domain. The core, through
a synchronizer, sees the request, samples ``WIDTH``, ``HEIGHT``,
``ZERO_POINT`` and ``RELU6``, waits 6 cycles, and, only if the request is
still high and no APB reset has reached it, acknowledges it and begins the
layer; otherwise it discards the sample. The ``pclk`` side drops the request once it sees the acknowledge, and
the core drops the acknowledge when the request is low and the layer is done.
``STATUS.BUSY`` is the request or the synchronized acknowledge. The start
waits, unacknowledged, while a weight packet is open (between its header and
its ``tlast``); weight beats are not taken while a layer runs.

Resets
------

A reset of ``clk`` alone (``rst_n`` low, ``presetn`` high) clears the
datapath, the sequencer, the output buffer and the eight partitions, and holds
every ``tready`` and ``tvalid`` low. A running layer is abandoned: its
remaining outputs are never sent, and ``IRQ_STATUS.DONE`` is not set. The APB
side drops a pending request when it sees ``STATUS.CORE_RESET``, so
``STATUS.BUSY`` falls, and a start is refused while ``STATUS.CORE_RESET`` is
1. After the reset the core accepts a request only once it has seen the
request low, so a request that was raised before or during the reset never
starts a layer. The configuration registers keep their values. Weight memories,
including the output requantizer table, keep their contents through either
reset, or both together. A packet that was open is abandoned. The data beat
taken at the last rising ``clk`` edge before ``rst_n`` falls is lost for
memories 0 to 3 and written for memory 4, and every earlier one is written.

A reset of ``pclk`` alone (``presetn`` low, ``rst_n`` high) returns every
register to its reset value and holds ``apb_pready`` low. A layer already
acknowledged by the core runs to its end on the values it sampled, and its
outputs are sent as usual; ``STATUS.BUSY`` reads 1 until it is done, and
``IRQ_STATUS.DONE`` is not set by it. A start whose request the core had not
yet acknowledged is cancelled: the core sees the reset before its 6-cycle wait
ends and discards its sample. An APB reset that falls before the sixth rising
``clk`` edge after the ``pclk`` edge that takes the ``START`` always cancels
it. Whatever the phase of ``presetn``, the start is either cancelled, with the
core idle and no acknowledge, or acknowledged and run whole on the values
written before the reset.

A core reset that falls within 5 ``pclk`` cycles after the last output beat
of a layer races the report of that layer's end, which crosses into the
``pclk`` domain through a synchronizer, so ``IRQ_STATUS.DONE`` may or may not
be set by it. A core reset that falls later leaves ``IRQ_STATUS.DONE`` set.
The order is free; every output beat before the reset was sent whole.

The bound follows from the synchronizer depths. The core drops the start
acknowledge 2 ``clk`` cycles after the last output beat. The fall passes the
three stages of the acknowledge synchronizer and sets ``IRQ_STATUS.DONE`` at
the fourth ``pclk`` edge after it, within 5 ``pclk`` cycles of the last output
beat, unless ``STATUS.CORE_RESET`` has risen by then. A core reset reaches
``STATUS.CORE_RESET`` through two stages, so one that falls more than 3
``pclk`` cycles after the last output beat can no longer stop the report. The
core drops the acknowledge only once the request is low, so the bound holds
when the ``pclk`` side has taken the request back before the last output beat.
At the nominal periods every layer does so, because its first output beat
comes hundreds of ``clk`` cycles after the start.

Both resets together return the whole engine to its reset state.

After ``rst_n`` rises, the first stream beat can transfer at the ninth rising
``clk`` edge, and after ``presetn`` rises, an APB transfer can first complete
at the third rising ``pclk`` edge. A release within the setup time of the
first edge can add one cycle.

Weight stream
-------------

Weights, biases and requantizer parameters reach the engine as packets on
``s_axis_wgt``. A packet is a header beat followed by data beats, and its last
beat has ``tlast`` high.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - memory: 0 expansion weights, 1 projection weights, 2 depthwise taps, 3 biases and requantizer parameters of the partitions, 4 output requantizer table of the top; 5 to 7 are reserved
   * - 7:3
     - reserved, ignored
   * - 15:8
     - partition mask: bit ``p`` writes partition ``p`` (memories 0 to 3)
   * - 22:16
     - first address
   * - 63:23
     - reserved, ignored

Each data beat writes one word, at the first address and then at each next
address. Memories 2 to 4 take bits 45:0 of the beat. A word whose address is
beyond its memory's depth, and every word of a packet with a reserved memory
code, is dropped. The address does not wrap: every word that follows the
word at address 127 in the same packet is dropped, in every memory. A header
with ``tlast`` high writes nothing.

.. list-table:: Memories and word layouts (per partition, except memory 4)
   :header-rows: 1

   * - memory
     - words used
     - word ``a``
   * - 0, expansion weights
     - 32 of 128
     - ``a = 16g + c``: byte ``l`` (bits ``8l+7:8l``) is the signed weight from input channel ``c`` to local expanded channel ``8g + l``
   * - 1, projection weights
     - 32 of 128
     - ``a = 2e + h``: byte ``l`` is the signed weight from local expanded channel ``e`` to output channel ``8h + l``
   * - 2, depthwise taps
     - 32 of 32
     - ``a = 2e``: bytes 0 to 4 are taps 0 to 4 of local channel ``e``; ``a = 2e + 1``: bytes 0 to 3 are taps 5 to 8. Tap ``k = 3(dy+1) + (dx+1)`` weighs the pixel at row offset ``dy`` and column offset ``dx``
   * - 3, biases and requantizer parameters
     - 32 of 32
     - ``a = e``: expansion channel ``e``; ``a = 16 + e``: depthwise channel ``e``. Bits 23:0 bias (signed), 39:24 multiplier ``M`` (unsigned), 45:40 shift ``S``
   * - 4, output requantizer table
     - 16 of 16
     - ``a = o``: output channel ``o``, same layout as memory 3

Words 32 to 127 of memory 1 are the partition's partial-sum store, and
weight packets must not write them; a word written there is lost at the next
layer. Partition ``p``'s local expanded channel ``e`` is channel ``16p + e``
of the layer.

Arithmetic
----------

All values are integers. ``sat24(v)`` limits ``v`` to -8388608 to 8388607.
``clamp(v, lo, hi)`` limits ``v`` to ``lo`` to ``hi``. The requantizer is

::

   rq(acc, M, S) = floor((acc * M + r) / 2^S),  r = 2^(S-1) if S > 0, else 0

computed without overflow (``acc * M`` needs 40 bits, signed), so it rounds
half up.

For each pixel and each expanded channel ``j`` (``j = 16p + e``):

::

   E_j = clamp(rq(sat24(Be_j + sum_c We_jc * X_c), Me_j, Se_j), 0, c_e)

where ``X_c`` is the input pixel's channel ``c`` (0 to 255, unsigned). The
input's zero point is folded into the bias ``Be_j`` by software. ``E`` is
unsigned and its zero is code 0.

Depthwise, for each pixel ``(y, x)`` and each expanded channel ``j``:

::

   D_j = clamp(rq(sat24(Bd_j + sum_k T_jk * E_j(y+dy, x+dx)), Md_j, Sd_j), 0, c_d)

where ``E_j`` outside the image (``y+dy`` or ``x+dx`` out of range) is 0.

Projection and output, for each output channel ``o``:

::

   P_o = sum_j Wp_oj * D_j
   Y_o = rq(sat24(Bo_o + P_o), Mo_o, So_o)
   OUT_o = clamp(Y_o + zo + R_o - zr, 0, 255)

where ``R_o`` is the residual pixel's channel ``o``. ``P_o`` needs no
saturation: its magnitude stays below 2^23 for any weights and activations.
Every channel's sums are exact; there is no intermediate rounding or
truncation other than the saturation and requantizer above.

Partition ports
---------------

``ire_part`` computes 16 expanded channels for all 16 output channels. Every
functional port is registered on both sides of the boundary. The top drives
the eight partitions with identical beats in the same cycle, and adds their
partial sums beat by beat. ``bcast_kind`` and ``bcast_data`` are significant
only while ``bcast_valid`` is high. The top holds them between beats, and the
partition uses only the values that come with ``bcast_valid``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from the top's reset pipeline
   * - ``part_id``
     - 3
     - in
     - partition number, tied at the top
   * - ``bcast_valid``, ``bcast_kind``, ``bcast_data``
     - 1, 2, 128
     - in
     - broadcast beat: kind 0 pixel, 1 weight, 2 command
   * - ``psum_valid``, ``psum_data``
     - 1, 48
     - out
     - partial sums, channel ``2b`` in bits 23:0 and ``2b+1`` in 47:24 of beat ``b``
   * - ``part_ready``
     - 1
     - out
     - a one-cycle pulse each time a step slot frees
   * - ``psum_ready``
     - 1
     - out
     - a one-cycle pulse each time a finished pixel can be drained
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

Broadcast beats
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - kind
     - meaning
     - data
   * - 0, pixel
     - a step that expands this input pixel
     - 16 channels, channel ``c`` in bits ``8c+7:8c``
   * - 1, weight
     - one word for the partitions that the mask names
     - bits 63:0 word, 70:64 address, 74:72 memory (0 to 3), 87:80 partition mask
   * - 2, command
     - see below
     - bits 3:0 opcode

.. list-table:: Commands
   :header-rows: 1

   * - opcode
     - name
     - fields
   * - 1
     - ``LAYER``
     - bits 10:4 width, 22:11 height, 30:23 ``c_e``, 38:31 ``c_d``; starts a layer and frees both step slots
   * - 2
     - ``STEP``
     - a step with no input pixel, which only takes and frees a slot; the top sends none
   * - 3
     - ``DRAIN``
     - send the oldest finished pixel's 16 partial sums

Other kinds and opcodes are ignored.

Steps
~~~~~

The top sends ``W x H`` steps in a layer, each a pixel beat that carries the
next input pixel in row-major order, and no ``STEP`` command. A partition
expands the pixel of each step in order. It finishes output pixel ``(y, x)``
as soon as it has expanded the input pixels of its window, up to
``(min(y+1, H-1), min(x+1, W-1))``, whatever steps follow. The partition
counts pixels from ``LAYER`` and needs no other information.

A partition has two step slots. After ``LAYER`` both are free; each step beat
takes one, and ``part_ready`` pulses once when the partition starts that step
and frees its slot. The top keeps a credit count for each partition, sets it
to 2 at ``LAYER``, spends one credit in every partition for each step beat,
and sends a step beat only when every partition has a credit. The top ends a
layer only when every credit has returned, so that none reaches the next
layer's count.

``psum_ready`` pulses once for each finished pixel, in order, when its 16
partial sums can be sent. The top keeps a second count for each partition and
sends ``DRAIN`` only when every partition has a finished pixel. A partition
that receives ``DRAIN`` in its input register in cycle ``t`` drives
``psum_valid`` high in cycles ``t+3`` to ``t+10`` at its output register, beat
``b`` in cycle ``t+3+b``. ``DRAIN`` commands may follow each other every 8
cycles. Partial sums ``P_o`` of one partition are those of the formula above
summed over its own 16 channels only.

Weight beats are sent only between layers. They write the partition's memory
at the given address, when bit ``part_id`` of the mask is set.

Test
----

In mode ``shift`` ``test_mode`` is 1 and ``scan_en`` switches between shift
(1) and capture (0); ``scan_en`` is timed in that mode. ``test_mode`` makes
every reset synchronizer of the top pass its reset input straight through,
and in the partition it only holds ``scan_out`` at 0. ``scan_en`` is the test enable of every
clock gate, so every gate is open during shift, and at the capture edge each
gate follows its functional enable. Both are 0 in functional operation; the
RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unread, and the chains are
stitched after placement.
