Specification
=============

Dereham-IRE is a convolution engine that computes a single inverted-residual
layer for the NPU of a phone. It is built in ASAP7 for a core clock of 941 ps
(1.0625 GHz) at the SS corner. A layer expands 16 input channels to 128 with a
1x1 convolution, applies ReLU6, runs a 3x3 depthwise convolution, applies
ReLU6 again, projects the 128 channels back to 16 with a second 1x1
convolution, requantizes and adds the residual. Weights are signed 8-bit
values, activations are unsigned 8-bit values and every accumulator has 24
bits. The arithmetic, the register map, the weight format and the behaviour at
the ports are binding as given in the Interface specification and are not
repeated here.

The work is split over eight identical partitions, each of which owns 16 of
the 128 expanded channels. A partition holds its own weights, expands every
input pixel into its 16 channels, convolves them depthwise and multiplies the
result by its share of the projection weights. Its output is a set of 16
partial sums per pixel. The top sends input pixels, weights and commands to
all eight partitions at once, adds their partial sums, requantizes the total,
adds the residual and steps the partitions through the image row by row.

The activations that follow ReLU6 are about half zeros in typical layers. The
partitions keep each expanded pixel as a 16-bit bitmap of its nonzero channels
plus the packed nonzero values, and the projection steps through the nonzero
values only. This is where the engine gains its rate, and it is also why the
work per pixel differs between partitions.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``ire_top``
     - 1
     - ``signoff/ire_top.toml``
   * - partition
     - ``ire_part``
     - ``u_part0`` to ``u_part7``
     - ``signoff/ire_part.toml``

.. list-table::
   :header-rows: 1

   * - name
     - meaning
   * - ``clk``
     - core clock with a period of 941 ps in ``func`` and 10 ns in ``shift``
   * - ``pclk``
     - APB clock of the top alone, asynchronous to ``clk``, with a period of 5 ns in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - active-low core reset, asynchronous at the top's pin and synchronous at each partition's pin
   * - ``presetn``
     - active-low APB reset, asynchronous
   * - ``func``
     - timing mode for functional operation, with ``scan_en`` and ``test_mode`` at 0
   * - ``shift``
     - timing mode for scan shift at 100 MHz
   * - ``N``
     - expansion lanes per partition, an RTL parameter set to 8 (the projection has ``N/2`` lanes)

The memories and synchronizers stand behind wrappers in ``rtl/common``:
``ire_sram_256x64``, ``ire_sram_128x64`` and ``ire_sram_32x46`` for the three
macros, ``ire_sync`` for a level synchronizer, and ``ire_reset_sync`` for a
reset synchronizer with asynchronous assertion. Every clock gate is an
instance of ``ire_clock_gate`` (section Clock gates).

Data flow
---------

A step produces one output pixel. Within a step each partition runs three
stages side by side on different pixels. The expansion stage multiplies one
input pixel by the 16 x 16 expansion weights on ``N`` lanes, requantizes,
clamps with ReLU6 and encodes the 16 channels as a bitmap and packed values.
The depthwise stage rebuilds the 3x3 window of one pixel for 16 channels from
the row banks and convolves it on 9 multipliers. The projection stage
multiplies each nonzero depthwise output by its row of 16 projection weights
on ``N/2`` lanes and adds the products into 16 partial sums.

Four row banks hold the expanded rows. The depthwise stage takes rows ``y-1``,
``y`` and ``y+1`` of its window from three of the banks while the expansion
stage fills the remaining bank with row ``y+2``. At each new row the roles
move on by one bank. Rows above and below the image are not stored and read as
zeros. A layer of width ``W`` and height ``H`` therefore starts with ``min(H,
2) x W`` fill steps, after which every step also yields an output pixel.

.. list-table:: Stage times at N = 8
   :header-rows: 1

   * - stage
     - work per step
     - cycles
   * - expansion
     - 256 multiplies on 8 lanes, one 8-weight word a cycle, then requantize, ReLU6 and encode
     - 256/N = 32
   * - depthwise
     - 16 channels of 9 taps, window rebuilt by prefix sums over the bitmaps, then requantize and ReLU6
     - at most 32
   * - projection
     - one row of 16 weights for each nonzero input, on 4 lanes
     - 4 for each nonzero input, so 32 at half zeros
   * - drain
     - two of the pixel's 16 sums per cycle to the top
     - 8

Because the banks rotate before the last pixel of a row has been written,
every expanded pixel takes the number of its destination bank along through
the requantizer and the encoder. A bank has one port, which late writes and
depthwise reads share by a fixed schedule of slots. Each bank also has a flag
that is set once its row is complete, and the depthwise stage does not read a
bank before its flag is set. At widths 1 and 2 the newest pixel that a window
needs is still being expanded. Those widths therefore stall, and the rate
applies to widths of 3 and more.

Step schedule and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer in the top steps all eight partitions together, but a step has
no fixed length. A new step goes out in the first cycle in which all eight
partitions can take it. The 32 cycles of the expansion stage are the shortest
possible step, and the projection time depends on the data. A partition that
falls behind on dense pixels makes up the time on sparse ones.

Room is signalled by credits. Each partition has two step slots and returns a
one-cycle ``part_ready`` pulse each time a slot frees. The sequencer keeps a
step credit count for each partition and sends a step beat only when all eight
counts are above zero. Finished pixels are counted the same way. Each pixel
that is ready to drain gives one ``psum_ready`` pulse, and the sequencer sends
``DRAIN`` only when every partition's count of such pulses is above zero. The
rules at the ports are those of the Interface specification, section Steps.
Pulses are used in place of levels because a level returned through the output
and capture registers is several cycles old when the sequencer reads it, and a
stale level can release a step or a drain that a partition has no room or no
result for. The loop from a step beat to its returned credit passes the root,
leaf, input, output and capture registers and takes well under the 32-cycle
shortest step, so two slots keep every expansion stage busy.

Between the stages a partition buffers enough to let the eight partitions
drift apart. At least four depthwise output pixels queue ahead of the
projection, and finished partial sums wait in a store of 16 pixels until the
slowest partition has finished the same pixel. The store is needed because
zeros in real feature maps cluster. A channel tends to stay zero or nonzero
over a region, and one partition can see a run of dense pixels while another
sees sparse ones. The queue depth is set with the cycle model so that the rate
has at least one cycle of margin.

Rate and limits
~~~~~~~~~~~~~~~

The engine must deliver an output pixel every ``256/N + 4`` cycles (36 cycles
for ``N = 8``) on the reference layer, which has 16 channels in, 128 expanded
and 16 out, when about half of its expanded and depthwise activations are
zero in every partition. The densest partition sets the pace (Models, section
Cycle model), so software balances the partitions by permuting the expanded
channels. The measurement conditions are those of the Interface specification,
section Layer operation.

Of the accepted values 6 to 10, only ``N = 8`` has both ``N`` and ``N/2``
dividing 16 with one 64-bit weight word feeding every lane. With six lanes the
expansion needs three passes of 16 cycles, and three projection lanes spend 6
cycles on each nonzero, so both stages take 48 cycles where the target allows
46.7. Ten lanes would need ten weights per cycle, but a word carries eight.

Each expanded pixel occupies three words of a bank, enough for its bitmap and
at most 16 packed values. A bank of 256 words thus has room for 85 pixels of a
row, and the maximum width is set at 80, within that room.

The workload run of the testbench reports the figures that the sign-off goals
judge: ``bench_expansion_lanes``, ``bench_pixel_cycles`` and the shares of
zeros among the expanded and the depthwise activations
(``bench_expanded_zero_pct`` and ``bench_projection_zero_pct``), which must
lie between 45 and 55 %. Its zeros come from the data, through a smooth random
image, random weights and biases chosen for half zeros, and they cluster as in
real layers. A second run draws the zeros independently for each pixel.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - macro
     - words x bits
     - per partition
     - wrapper
   * - row bank
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``ire_sram_256x64``
   * - expansion weights
     - ``fakeram7_128x64``
     - 128 x 64
     - 1
     - ``ire_sram_128x64``
   * - projection weights and partial-sum store
     - ``fakeram7_128x64``
     - 128 x 64
     - 1
     - ``ire_sram_128x64``
   * - depthwise taps
     - ``fakeram_32x46``
     - 32 x 46
     - 1
     - ``ire_sram_32x46``
   * - biases and requantizer parameters
     - ``fakeram_32x46``
     - 32 x 46
     - 1
     - ``ire_sram_32x46``

Each partition holds 8 macros, 64 in all, and the top holds none. The top's
output requantizer table (16 words of 46 bits) is kept in registers. The
project writes the behavioural model of every macro, because the kit ships
none for ``fakeram7_128x64``. Only typical timing views exist for the macros.
They are derated by 10 %, and every figure that depends on them is an
estimate.

The projection weights use words 0 to 31 of their macro. Words 32 to 127 form
the partial-sum store, a circular buffer. A finished pixel's 16 sums of 24
bits take 384 bits, or six words, and the 96 words hold exactly 16 pixels. The
store lives in this macro because registers for 16 pixels would cost about
6,000 flip-flops in each partition, and the macro's port has room for it. The
port serves the projection and the store in alternate cycles. The projection
needs two weight words in every four cycles, which is its half, and the store
gets 16 cycles of a 32-cycle step for the six writes of a finished pixel and
the six reads of the next one to drain.

A finished pixel waits in a writeback register until its six words are
written. The oldest stored pixel is read ahead into a staging register, and
``psum_ready`` pulses when it is complete there. A drain then sends its eight
beats from the staging register at the fixed cycles that the interface gives,
without touching the macro. When the store is empty and the staging register
is free, a finished pixel goes straight from the writeback register to the
staging register.

.. list-table:: Macro accesses in one step, N = 8 (32 cycles at the shortest)
   :header-rows: 1

   * - memory
     - reads
     - writes
   * - expansion weights
     - 32
     - none while a layer runs
   * - depthwise taps
     - 32, two words per channel (taps 0 to 4, taps 5 to 8)
     - none while a layer runs
   * - biases and requantizer parameters
     - 32, 16 for the expansion and 16 for the depthwise stage
     - none while a layer runs
   * - projection weights
     - two per nonzero input, 16 at half zeros
     - none while a layer runs
   * - partial-sum store
     - 6 per drain
     - 6 per finished pixel
   * - row banks
     - 9 from three banks, 18 when a row starts
     - 3, to the bank named by the pixel's index

In the shortest step the expansion weight, tap and bias macros are busy in
every cycle.

Clock gates
-----------

The larger register groups that load under one enable are clocked through
clock gates in place of hold multiplexers. The partition has 46 gates and the
top 49.
Every gate is the kit's ``ICGx1_ASAP7_75t_R`` behind the wrapper
``ire_clock_gate``, whose latch is open while ``clk`` is low.

.. list-table:: Ports of ``ire_clock_gate``
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``clk``
     - in
     - free clock, to the cell's ``CLK``
   * - ``enable``
     - in
     - the group loads at the next rising edge of ``clk``
   * - ``rst_n``
     - in
     - the group's synchronous reset, active low, or 1 for a group without a reset
   * - ``scan_en``
     - in
     - test enable, to the cell's ``SE``
   * - ``gclk``
     - out
     - the group's clock, from the cell's ``GCLK``

The cell's ``ENA`` takes ``enable | !rst_n``, so a group with a synchronous
reset is clocked in every reset cycle and resets behind a closed gate. A group
without a reset ties ``rst_n`` high, and its gate opens in exactly the cycles
in which the group loaded in release 1.0.1. Only two groups take a reset into
their gates: the partition's copy of the layer configuration, and at the top
the broadcast's leaf registers, whose kind resets (``root_rst_n``). With
``scan_en`` at 1 every gate is open, and with ``scan_en`` at 0 each gate
follows its enable, in capture as in functional operation.

.. list-table:: Gated groups of ``ire_part``
   :header-rows: 1

   * - group
     - module
     - gates
     - bits a gate
   * - layer configuration copy, with reset
     - ``ire_front``
     - 1
     - 35
   * - weight staging
     - ``ire_front``
     - 1
     - 71
   * - step slots
     - ``ire_front_steps``
     - 2
     - 129
   * - expansion ``pixel_held``
     - ``ire_front_expansion``
     - 1
     - 128
   * - expansion sums, held sums
     - ``ire_front_expansion``
     - 2
     - 168
   * - bitmap and count of both encoders
     - ``ire_front_sparse_encoder``
     - 2
     - 20
   * - outputs of both encoders
     - ``ire_front_sparse_encoder``
     - 2
     - 144
   * - window shift
     - ``ire_front_window``
     - 1
     - 864
   * - window right column, one gate a word
     - ``ire_front_window``
     - 9
     - 64 or 16
   * - window next column, one gate a word
     - ``ire_front_window``
     - 9
     - 64 or 16
   * - window decoded values
     - ``ire_front_window``
     - 1
     - 72
   * - depthwise sum
     - ``ire_front_depthwise``
     - 1
     - 24
   * - queue entries
     - ``ire_dw_queue``
     - 8
     - 144
   * - projection ``work_values``
     - ``ire_project``
     - 1
     - 128
   * - upper weights, lane weights
     - ``ire_project``
     - 2
     - 32
   * - ring of sums
     - ``ire_project``
     - 1
     - 384
   * - store writeback
     - ``ire_psum_store``
     - 1
     - 384
   * - store stage, less its low 48 bits
     - ``ire_psum_store``
     - 1
     - 336

.. list-table:: Gated groups of ``ire_top``
   :header-rows: 1

   * - group
     - module
     - gates
     - bits a gate
   * - broadcast data and kind of each leaf, enable ``root_valid``, with reset
     - ``ire_leaf``
     - 8
     - 130
   * - input and residual skid buffer entries
     - ``ire_skid_buffer``
     - 4
     - 128
   * - weight buffer entries
     - ``ire_skid_buffer``
     - 2
     - 65
   * - output FIFO words
     - ``ire_out_fifo``
     - 16
     - 16
   * - output port register ``out_data``
     - ``ire_out_fifo``
     - 1
     - 128
   * - requantization table entries
     - ``ire_requant_table``
     - 16
     - 46
   * - layer configuration
     - ``ire_layer_ctrl``
     - 2
     - 51 and 47

The partition's port registers stay on the free clock: ``beat_*``,
``reset_n``, ``psum_valid``, ``psum_data``, ``part_ready`` and
``psum_ready``. ``psum_data`` is the low 48 bits of the store's stage
register, which is why the stage's gate covers 336 of its 384 bits. At the top
the broadcast's root stage and the leaves' capture registers stay free. The
SRAMs' clock pins are never below a gate.

An enable must be settled before ``clk`` rises at its gate, so enables come
from registers through at most a few gates. Handshakes that were decoded from
the state in the same cycle are registers computed a cycle ahead from the next
state, and each has an assertion that it equals its former definition.

.. list-table:: Enables registered a cycle ahead
   :header-rows: 1

   * - register
     - module
   * - ``push_ready``, ``pop_valid``
     - ``ire_dw_queue``
   * - ``bypass``
     - ``ire_psum_store``
   * - ``bank_free``
     - ``ire_front_steps``
   * - ``ready``
     - ``ire_front_expansion``
   * - ``start_free``
     - ``ire_front_depthwise``
   * - ``ready``
     - ``ire_front_prefetch``
   * - ``table_armed``, one-hot, checked by ``table_armed_exact``
     - ``ire_weight_loader`` (top)

Timing plan
-----------

Broadcast
~~~~~~~~~

The broadcast carries input pixels, weight words and commands from the west
edge to all eight partitions. It passes four registers, one cycle each, and a
beat takes three cycles from the port register to the input register of each
partition, the same for all eight. Each partition has its own copy of the leaf
registers, and synthesis must keep the copies apart. The reset to the
partitions takes the same root and leaf stages. The leaf registers of data and
kind load only with a valid beat and hold between beats. The partition uses
them only with ``bcast_valid``, so the held values are never read.

.. list-table::
   :header-rows: 1

   * - register
     - placed in
     - longest wire to the next register
   * - port register
     - west strip
     - about 230 um to the centre slot, for pins level with it
   * - root register
     - centre slot, below and east of the keep-out
     - about 170 um to the farthest leaf
   * - leaf register, one per partition
     - channel beside the partition's pin field
     - a few um to the partition's pins
   * - input register
     - partition, beside its pin field
     -

On the way back, partial sums leave through the partition's output register,
are caught by a capture register in the channel beside the pin field, and
enter a pipelined adder tree in the centre slot. The latency is equal for all
eight partitions, and the tree adds up beats of the same pixel. The credit
pulses return through the same capture registers.

Row-bank read path
~~~~~~~~~~~~~~~~~~

Each window register is loaded from one of four banks through the 4:1 rotation
multiplexer, and the read must reach the register within the cycle of the
access.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - macro access at the typical view
     - -218
   * - 10 % derate on the typical-only view
     - -22
   * - left for the wire, the multiplexer, clock skew and setup
     - 671

The banks' pin edges face a spine of about 20 um that holds the rotation
multiplexers, the window registers and the depthwise array, which keeps the
wire short. Because the access time comes from a typical-only view, this
budget is an estimate.

Top ports
~~~~~~~~~

Budgets at the top's ports are the specification's limits. Delays are measured
from the mean arrival of the clock at the port registers, and every minimum
delay is 0. The setup uncertainty of 30 ps is taken from the part that is left
inside.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left inside
   * - ``s_axis_in_*``, ``s_axis_res_*``
     - ``clk``
     - 470 ps
     - 450 ps
     - 441 ps to the first register, 461 ps from the last
   * - ``s_axis_wgt_*``
     - ``clk``
     - 520 ps
     - 450 ps
     - 391 ps to the first register, 461 ps from the last
   * - ``m_axis_out_*``
     - ``clk``
     - 470 ps
     - 450 ps
     - 441 ps to the first register, 461 ps from the last
   * - ``irq``
     - ``clk``
     -
     - 450 ps
     - 461 ps from the output register
   * - ``apb_*``
     - ``pclk``
     - 2.2 ns
     - 2.2 ns
     - 2.77 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``, ``pclk`` in mode ``shift``
     - 3.5 ns
     - 3.5 ns
     - 6.47 ns
   * - ``rst_n``, ``presetn``
     - asynchronous
     -
     -
     - bounded by a maximum delay of one period of the receiving clock, with no hold check

The stream budgets leave less than half a cycle, so the first and last
register of every stream sit in the west and east strips beside their pins.
Because every stream port is registered, ``tready`` included, each stream has
a two-entry skid buffer at its port registers to take the beat that arrives in
the cycle after ``tready`` falls. The APB ports leave 2.77 ns, and the
``pclk`` registers can sit in the centre slot with the rest of the top's
logic. In mode ``func`` ``scan_en`` and ``test_mode`` are held at 0 by case
analysis.

The top's inputs are driven by a ``BUFx4_ASAP7_75t_R`` and its outputs carry a
load of 10 fF. Both are assumptions for the SoC integration and are used at
every port, the clocks included.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's ports get 35 % of the period outside and 65 % inside, for
inputs and outputs alike. In mode ``func`` that is an input or output delay of
329 ps and 612 ps inside, and in mode ``shift`` 3.5 ns and 6.5 ns, except for
the scan ports, whose shift budget is given below. Delays are
measured from the mean arrival of the clock at the partition's port registers,
every minimum delay is 0, and the setup uncertainty is taken from the inside
share. The partition's own runs use the top's driver and load. These budgets
are settled before the partition is hardened. Later, the flat timing run, with
parasitics extracted at both levels, holds every port to them in each of the
eight placements.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - mode ``func``
     - mode ``shift``
     - note
   * - ``clk``
     - in
     - clock, 941 ps
     - clock, 10 ns
     - driven early by the partition's insertion delay
   * - ``rst_n``
     - in
     - 329 ps
     - 3.5 ns
     - last stage of the reset pipeline
   * - ``part_id[2:0]``
     - in
     - 329 ps
     - 3.5 ns
     - tied at the top, so no path exists in place
   * - ``bcast_valid``
     - in
     - 329 ps
     - 3.5 ns
     -
   * - ``bcast_kind[1:0]``
     - in
     - 329 ps
     - 3.5 ns
     -
   * - ``bcast_data[127:0]``
     - in
     - 329 ps
     - 3.5 ns
     -
   * - ``psum_valid``
     - out
     - 329 ps
     - 3.5 ns
     -
   * - ``psum_data[47:0]``
     - out
     - 329 ps
     - 3.5 ns
     -
   * - ``part_ready``
     - out
     - 329 ps
     - 3.5 ns
     -
   * - ``psum_ready``
     - out
     - 329 ps
     - 3.5 ns
     -
   * - ``scan_en``
     - in
     - 0 by case analysis
     - 6.5 ns
     - buffered net, not registered
   * - ``test_mode``
     - in
     - 0 by case analysis
     - 1 by case analysis, 3.5 ns
     - buffered net, not registered, static during test
   * - ``scan_in[7:0]``
     - in
     - no path
     - 6.5 ns
     - not registered
   * - ``scan_out[7:0]``
     - out
     - constant 0
     - 6.5 ns
     - not registered

In mode ``shift`` ``test_mode`` is held at 1 by case analysis, and the
analysis sees resets taken straight from the pins.
``scan_en`` is left free in that mode, so its buffer tree is timed.

The scan ports take 65 % of the shift period outside, 6.5 ns, and 3.5 ns
inside. The first flat timing run showed that 35 % cannot hold for them:
``scan_en`` reaches a partition only after the top's own input delay of 3.5 ns
and its buffer tree (3.8 to 4.5 ns), and the top's lockup latches, which open
in the clock's low phase, launch ``scan_in`` at about 5.1 ns and take
``scan_out`` about 5 ns before the next edge. Inside the partition these ports
meet one buffer and a scan flop, which need well under 3.5 ns.

Clock domains and resets
------------------------

The engine has two clock domains. The configuration registers, the interrupt
registers and the APB logic run on ``pclk``. Everything else, including both
levels' datapaths, runs on ``clk``. The behaviour that can be seen at the
ports, each reset's minimum length and the outcome of every reset during a
transfer are given in the Interface specification, sections Clocks and resets,
Start handshake and Resets. This section gives the structure that produces
that behaviour.

.. list-table:: Crossings
   :header-rows: 1

   * - signal
     - from
     - to
     - scheme
   * - start request
     - ``pclk``
     - ``clk``
     - ``ire_sync``, two stages, no reset
   * - start acknowledge
     - ``clk``
     - ``pclk``
     - ``ire_sync``, three stages, no reset
   * - core reset state (``STATUS.CORE_RESET``)
     - ``rst_n``
     - ``pclk``
     - ``ire_sync``, two stages, no reset, with ``rst_n`` as its data
   * - APB reset state
     - ``presetn``
     - ``clk``
     - ``ire_sync``, two stages, no reset, with ``presetn`` as its data
   * - interrupt level (``IRQ_STATUS.DONE`` and ``IRQ_ENABLE.DONE``)
     - ``pclk``
     - ``clk``
     - ``ire_sync``, three stages, the last of which is the ``irq`` output register, cleared by ``presetn``
   * - ``WIDTH``, ``HEIGHT``, ``ZERO_POINT``, ``RELU6``
     - ``pclk``
     - ``clk``
     - held stable by the start handshake and sampled once per layer

The start handshake at the ports is given in the Interface specification,
section Start handshake. It is built from two registers. The request register
in the ``pclk`` domain is set by an accepted start, and cleared by the
synchronized acknowledge, by the synchronized core reset and by the APB reset.
The acknowledge register in the core is set at the end of the six-cycle wait
if the synchronized request is still high and the synchronized APB reset is
not asserted, and cleared once that request is low and the layer is done.

No reset clears the synchronizers of the start handshake or of the two reset
states. Each of them changes only at an edge of the clock it samples
in, so a reset of the other domain reaches the registers behind it through
every stage, never between two edges. A reset that cleared such a
synchronizer asynchronously would leave those registers, which it does not
clear, to take its fall at any phase of their clock.

An APB reset reaches the core through the APB reset state synchronizer,
which shows it within three ``clk`` edges of the fall of ``presetn``. The
core enters its wait at the third ``clk`` edge after the request rose and
acknowledges at the sixth edge of the wait, so an APB reset that falls before
the sixth edge after the request rose always cancels the start. It also clears the request register
at a ``pclk`` edge. The configuration registers reset only while the request
register is low, one ``pclk`` edge or more after it, so they stay as sampled
until the request's fall has been registered. A sample that could catch a
configuration register while it resets is taken a ``pclk`` period or more
after ``presetn`` fell, so it is always discarded. Every decision of the wait
reads the same two registered signals, so the start is either cancelled,
with the core in ``IDLE`` and no acknowledge, or acknowledged and run on the
programmed values. The paths
from the configuration registers to the core's sample registers are bounded
at 941 ps, well under the two synchronizer stages that the request passes,
so the sample never catches a bit in transit.

A core reset drops the acknowledge at the first ``clk`` edge after ``rst_n``
falls. ``rst_n`` reaches the first stage of the core reset state synchronizer
within 941 ps (a maximum delay of the constraints), which is less than a
``pclk`` period minus the first stage's setup and hold. The acknowledge has
three stages and the core reset state two, so ``STATUS.CORE_RESET`` rises at
the latest at the ``pclk`` edge at which the synchronized acknowledge falls,
even when one of the two first stages resolves late. Since the APB side takes
the fall of the acknowledge as the end of a layer only while
``STATUS.CORE_RESET`` is 0, a reset never sets ``IRQ_STATUS.DONE``. Both
``STATUS.BUSY`` and the refusal of a write are decided from these registered
values, so a transfer's ``apb_pslverr`` and whether the write is taken always
agree. An APB reset alone leaves the synchronizers running, and
``STATUS.BUSY`` stays valid through an APB reset of a running layer.

The core also keeps an armed flag, which the core reset clears and which is
set when the synchronized request is seen low. A request is taken only while
the flag is set. A request left over from before a core reset therefore never
starts a layer. The end of a layer reaches the ``pclk`` domain as the fall of
the synchronized acknowledge. The APB side sets ``IRQ_STATUS.DONE`` on that
fall only for a start that it raised itself since its own last reset, and only
while ``STATUS.CORE_RESET`` is 0. A layer cut short by a core reset, or
started before an APB reset, sets nothing.

The interrupt synchronizer is the one that a reset clears across domains.
``presetn`` clears its three stages at once, so ``irq`` falls with the APB
reset, and its output feeds no register but the ``irq`` pin. The release
cannot upset it, because the APB reset holds the interrupt level low until two
``pclk`` edges after ``presetn`` rises.

``rst_n`` enters a two-stage ``ire_reset_sync`` in the ``clk`` domain, whose
output resets the top's registers synchronously. Two more synchronizers of the
same kind sit in the west and east strips and hold the stream ports'
``tready`` and ``tvalid`` low from the moment ``rst_n`` falls. The
synchronized reset passes three registers on its way to the partitions: a root
register, one leaf register per partition in the channel by its pins, and the
input register inside the partition. All eight partitions leave reset in the
same cycle, three cycles after the top. ``presetn`` enters its own two-stage
``ire_reset_sync`` in the ``pclk`` domain.

Floorplan
---------

All sizes in this section are planned. They are fixed after the first
synthesis, from its cell counts, and every change is reported with its figure.

The top's die is divided into three rows of three slots. The eight outer slots
hold the partitions, and the centre slot holds the top's logic and the area
reserved for the SoC's thermal sensor and process monitor. Channels run
between the slots and between the slots and the die edges. The channels at the
west and east die edges are the strips that hold the port registers.

.. list-table:: Derivation of the main sizes
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cell area
     - 27,000 cells x 0.12 um2
     - 3,240 um2
   * - with scan, clock tree and repair
     - x 1.25
     - 4,050 um2
   * - macros
     - 4 x 16.72 x 42.0 + 2 x 16.72 x 21.6 + 2 x 6.08 x 11.2
     - 3,667 um2
   * - expected placed area
     - sum
     - 7,717 um2
   * - partition core at 53 %
     - 7,717 / 0.53
     - 14,561 um2
   * - partition core
     - 134 x 108 um, 14,472 um2
     - 53.3 %
   * - partition die
     - core plus 2 um on each side
     - 138 x 112 um
   * - top width
     - 3 x 138 + 4 channels x 12 um
     - 462 um
   * - top height
     - 462 / 1.25
     - 370 um
   * - horizontal channels
     - (369.6 - 3 x 112) / 4
     - 8.4 um
   * - keep-out centre
     - 40 % of 462, 60 % of 369.6
     - (184.8, 221.8) um

.. list-table:: Sizes set from the first synthesis (RTL at commit 3a2e13e)
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - partition cell area
     - 29,572 cells, 0.146 um2 a cell
     - 4,327 um2
   * - expected placed area
     - 1.25 x 4,327 + 3,667
     - 9,076 um2
   * - partition core at 53 %
     - 9,076 / 0.53, at the aspect of 138 x 112
     - 145.26 x 117.99 um (2,690 sites by 437 rows)
   * - partition die
     - core plus 0.54 um on each side
     - 146.34 x 119.07 um
   * - top die
     - three partitions and four channels of 11.99 um across, 1.25 times as wide as tall
     - 486.97 x 389.61 um
   * - horizontal channels
     - (389.61 - 3 x 119.07) / 4, rounded to rows
     - 8.1 um
   * - keep-out
     - centred at (194.79, 233.77) um
     - x 179.79 to 209.79, y 218.77 to 248.77 um

The planned figures above assumed 0.12 um2 a cell. The design came out with
9.5 % more cells than the estimate and larger cells, so the outlines grew by
about 5 % in each direction. The coordinates in the rest of this section are
the planned ones; the floorplan scripts derive the real ones from the
partition's abstract.

.. list-table:: Sizes set from the final layout (release 1.2, layouts of commit 2722b9f, run release-part-2722b9f)
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - measured content
     - cells, taps and macros in the final gated layout on an outline at 52.7 %
     - 8,199.3 um2
   * - spare cells
     - 38 expected groups of the partition's mix (section Spare cells)
     - 73.4 um2
   * - partition core at 53 %
     - (8,199.3 + 73.4) / 0.53, at the aspect of 145.26 x 117.99
     - 138.618 x 112.590 um (2,567 sites by 417 rows), 53.0 %
   * - partition die
     - core plus the usual ring of 0.54 um on every side
     - 139.698 x 113.670 um, 15,879.5 um2
   * - final layout
     - cells, spares, taps and macros over the core
     - 53.14 %

The first outline was set from an expected placed area of 9,076 um2, which
the design did not reach, and release 1.0.1 derived the outline from the
8,792.4 um2 that its final layout held. In release 1.1 the clock gates replace
the hold multiplexers, and on the 1.0.1 outline the gated design filled only
49.7 % of the core (8,246 um2). An outline at 52.7 % of that content ended at
52.4 %, because a smaller core needs fewer taps and repair buffers. The
outline now holds the content measured there at 53 %. It is derived by
``flow/ire_part/outline.tcl``, and the top's outline follows from the
partition's abstract by ``flow/ire_top/outline.tcl``. The top's figures are
given in the Integration guide, section Outline and floorplan. The final
layout must lie within half a point of 53 %.

The sign-off's goal on the partition's die area is 15,450 to 16,250 um2,
which the 53 % core with the spares in the usual ring of 0.54 um meets. Release 1.1 had a
floor of 15,900 um2 and widened the ring in x to 1.404 um to reach it; release
1.1.1 has the ring back at 0.54 um. The ring holds no cells. The stage placed
37 groups on this outline, one fewer than it was sized for.

Utilization counts cells, taps and macros over the core of the placed design.
The partition's aspect is chosen for the top's. With vertical channels at the
12 um limit, a partition of this area and shape makes the top 1.25 times as
wide as tall with horizontal channels of 8.4 um, inside the 12 um limit.

.. list-table:: Slots and orientations (north at the top)
   :header-rows: 1

   * - row
     - west
     - centre
     - east
   * - north
     - TL, R0
     - TM, R0
     - TR, MY
   * - middle
     - ML, R0
     - top logic and keep-out
     - MR, MY
   * - south
     - BL, MX
     - BM, MX
     - BR, R180

A partition's 205 pins are grouped in bus order in a single field, placed in
the southern half of its east edge. Spread over the whole 56 um of that half,
they would have a pitch of about 0.27 um. Mirroring turns that field toward
the centre slot or toward a vertical channel beside it, so one pin plan serves
all eight instances. The buses of TL run down the channel west of TM, and
those of TM down the channel east of it. That channel, which serves both TM
and TR, is the one away from the keep-out. North and south abut the SoC's
matrix cores and carry no pins.

The top's pins stand beside the logic that they serve. The three input
streams are spread over the height of the centre slot on M4, each bus in bit
order with its handshake in the middle, and ``rst_n`` enters at the slot's
middle. The other west pins stand on M6. The APB pins, ``pclk``, ``presetn``
and ``scan_in[16]`` form a band that ends at the horizontal channel below the
centre slot, the way to the APB registers in the slot's south-west corner.
Their input buffers then stay out of the west strip beside the streams' skid
buffers. ``clk``, ``test_mode`` and ``scan_en`` stand at the slot's middle,
beside ``rst_n``. Every other scan input is level with the partition pin at
which its chain enters, or just below the APB band where that pin is level
with the band. On the east edge the output stream and ``irq`` are spread over
the centre slot's height, with the scan outputs among them. No pin of the top
stands within 12 um of the north or south edge, the width of a vertical
channel, because the SoC's matrix cores abut those edges.

The keep-out is 30 x 30 um, from x = 169.8 to 199.8 um and y = 206.8 to 236.8
um, in the north-west part of the centre slot. About 10 um separate its
blocked margin from TM. Over the keep-out and a margin of 2 um around it, the
top blocks placement and routing on M1 to M7. The margin is the SoC's to use as
well as the keep-out, and the top's abstract leaves both free on M1 to M7,
because the top holds nothing there and the sensor's nets cross the margin on
their way into the corridor. The corridor for the sensor's
nets is a 4 um wide blockage on M6 and M7 that starts at the keep-out's
western edge (x = 169.8 to 173.8 um) and ends at the north edge. The corridor
crosses TM over its west column of row banks, whose M4 supply pins still feed
that part of TM's grid from the sides.

Partitions use M1 to M5 for routing. The top routes its signals on M2 to M7,
and above the partitions M6 and M7 belong to it outside the corridor. In each
partition the row banks are placed as two columns of two at the west edge,
with their pin edges facing the 20 um spine between the columns. The expansion
and projection arrays and their weight macros fill the space from the bank
block to the pin edge, and the tap and bias macros are placed next to the
requantizers. Every macro is placed against a core edge, because a row segment
shorter than 14 um beside a macro receives no taps from the stock tap
insertion.

The channels and edge strips are 12 um or 8.4 um wide, and their rows are also
under 14 um. The top's floorplan script therefore places at least one tap in
every row segment of the channels and strips, and stops with an error when a
segment has none. Every cell must lie within 30 um of a tap of the same well.

Clock and power
---------------

The ``clk`` pin is on the west edge. A trunk carries the clock to the centre
slot, and the tree branches there to the top's own registers and to the clock
pins of the eight partitions. Each partition's clock pin is reached earlier
than the top's registers by that partition's insertion delay, as its timing
views give it, so the clock arrives at the leaf and capture registers and at
the partition's port registers together. At both levels the tree passes
through the clock gates to the gated groups. In the partition the SRAMs'
clock pins hang on leaf buffers of the free clock only, never below a gate.
``pclk`` has its own small tree to the ``pclk`` registers in the centre slot.

The gates lengthen the partition's tree by about 45 ps, because the tree
builder balances the free branches against the gated ones, which pass through
a gate and a subtree of their own. On the final layout of release 1.1.1 (run
``release-part-cf94562``, commit b72d452) the latency is 251.6 to 264.6 ps
with a skew of 13.0 ps, against 213.0 to 226.3 ps in release 1.0.1. On that
of release 1.2 (run ``release-part-2722b9f``) the mean arrival at the port
registers is 239.2 ps at SS and 142.9 ps at FF; the spare flip-flops are on
no clock net. The partition's
timing views carry that insertion delay to the top.

.. list-table:: Static drop budget
   :header-rows: 1

   * - level
     - share of the supply
     - grid
     - fed at
   * - partition
     - 1.0 %
     - M1 rails, M2 to M5 straps
     - its M5 supply pins
   * - top
     - 1.5 %
     - M8 and M9 mesh, with M6 and M7 straps down to the partitions' M5 pins and the top's rows
     - points on the M9 straps
   * - sum
     - 2.5 %
     -
     -

The partition's M5 straps pass over the SRAMs and drop onto their M4 supply
pins with vias of two cuts each. The grid generator sizes such a via's M4 to
the overlap of strap and pin, 0.12 x 0.096 um, and 0.096 um is an even
multiple of M4's minimum width of 0.024 um, which the kit's rule M4.W.3
refuses on its own. The SRAMs have no layout, so at the top, where the
partition's GDS holds them as empty cells, such an enclosure stands alone.
Each via on a macro pin is therefore drawn with the same cuts and an M4
enclosure of the cuts' span plus the default via's 0.011 um on each side,
rounded up to an odd multiple of the minimum width: 0.12 x 0.072 um, inside
the pin (``flow/ire_part/pdn_post.tcl``, ``make macro-pin-vias``).

The two levels' drops add, and the 2.5 % limit is shared between them. Over
the keep-out and the corridor the top's M8 and M9 straps pass over with no
vias down. The top is fed at a regular array of points on its M9 straps at a
pitch of 50 um in both directions, centred on the die, as the SoC's bumps
would land. On the planned die that is 9 columns by 7 rows, 63 points.

Drop is computed with each macro's power added to its instance: 2.0 mW for
each ``fakeram_256x64``, 1.2 mW for each ``fakeram7_128x64`` and 0.4 mW for
each ``fakeram_32x46``. A partition's macros draw 11.2 mW and all 64 draw 89.6
mW. These figures rest on the typical-only macro views and are estimates.

Test
----

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ports
     - contents
   * - partition
     - 8
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - the partition's registers
   * - top, chains 0 to 15
     - 16
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - four partition chains each and the top's own ``clk`` registers
   * - top, chain 16
     - 1
     - ``scan_in[16]``, ``scan_out[16]``
     - the ``pclk`` registers

The 16 ``clk`` chains of the top use all 64 partition chains. A lockup latch
is placed at every change of level along a chain, because the partition's
clock pin is driven early and the two levels' registers are balanced against
each other only at the partition's ports. A synchronizer's first stage is
never the last register of a chain. ``scan_en`` and ``test_mode`` are
distributed to the partitions by buffers only, with no register on the way,
because a registered control would change partway through a shift.

The RTL has no scan logic. After the floorplan, every
flip-flop is replaced by the muxed-D scan flip-flop of the same drive and
clock edge (``DFFHQN`` by ``SDFH``, ``DFFLQN`` by ``SDFL``), with its ``SE``
pin on ``scan_en``. The chains are stitched by location after the first
global placement. In the partition, chain ``i`` takes the ``i``-th band of
flip-flops counted from the south edge and runs west through the lower half
of its band and back east through the upper half, so both of its ends lie
near the pin field. At the top, chains ``2p`` and ``2p+1`` pass through
partition ``p``'s chains 0 to 3 and 4 to 7 and then through the top's ``clk``
flip-flops of the sector around the centre slot that faces that partition,
and a ``DLLx1`` lockup latch clocked by ``clk`` follows each partition chain.
Chain 16 holds the ``pclk`` flip-flops. Each ``scan_out`` is the AND of the
chain's last output with ``test_mode``, so it is 0 in functional operation
and no path runs from ``scan_en`` to it. With ``test_mode`` at 1 each of the
top's four reset synchronizers hands its input directly to its output, which
puts the resets under scan control. That is all that ``test_mode`` does at the
top, and in the partition it only holds ``scan_out`` at 0.

``scan_en`` is also the test enable of every clock gate. During shift every
gate is open, so every flip-flop shifts. At the capture edge, with ``scan_en``
at 0, each gate follows its functional enable, so the enables are tested as
well. The scan simulation models the gates from the cell's Liberty state
table. Besides the shift of every chain it runs a capture case, which shifts a
pattern in, gives one clock with ``scan_en`` at 0 and shifts it out. Every
register behind a gate that is closed at the capture edge must shift out what
was shifted in, and at least one gate must be closed, or the case fails.

Spare cells
-----------

Both levels hold groups of unused cells, so that a functional fix after
tape-out can be made in the metal masks alone. A group contains the cells
below, all at the design's main threshold (RVT), with one ``TIELOx1`` and one
``TIEHIx1`` that hold every spare input. Spare outputs are unconnected. The
mix comes from each level's final netlist and from three sample fixes a level,
each counted as a minimal patch (section Changes in metal, record
``runs/eco-samples.rst``): the largest sample of each level fits into its four
nearest groups with 25 % margin, function by function. No sample adds a
register, so every second group holds a scan flip-flop.

.. list-table::
   :header-rows: 1

   * - cell
     - partition group
     - top group
   * - ``INVx1``
     - 6
     - 3
   * - ``NAND2x1``
     - 3
     - 3
   * - ``NOR2x1``
     - 2
     - 3
   * - ``AOI21x1``
     - 1
     - 1
   * - ``OAI21x1``
     - 4
     - 2
   * - ``AOI22x1``
     - 1
     - 1
   * - ``XOR2x2``
     - 1
     - 1
   * - ``BUFx2``
     - 1
     - 1
   * - ``SDFHx1``
     - 1 in every second group
     - 1 in every second group
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 1 each

Every register must have a group's centre within 20 um (Manhattan) in the
partition and within 30 um at the top. The groups are placed on a regular
grid of that pitch over the level's standard-cell area, and a grid point is
kept only where a register lies within reach; a register left uncovered
gets a group of its own at the free point nearest to it. In the partition
the area is every row between and around the macros, except a band of 6 um
in front of each row bank's pin edge, where the hold buffers and the
one-cycle bank read need the room. At the top it is the placement regions
(the centre slot, the west and east strips and the channel segments at the
partitions' pin fields). No group lies on a placement blockage, so none is in
the keep-out or its 2 um margin.

The groups are made by a stage after global placement and before
legalization (``PRE_DETAIL_PLACE_TCL``), so they are legalized with the rest
and the clock tree and the repairs see them. Cells are named
``spare_gNN_FUNCTIONk`` and the ties ``spare_gNN_tielo`` and
``spare_gNN_tiehi``. Combinational spares, ties and their nets are
``dont_touch``. Spare flip-flops are not, because a ``dont_touch`` flip-flop
stops the tree builder. Their clock, data, scan input and scan enable pins
are on the tie-low, so no tree reaches them and no chain includes them. The
scan chains, clock gates and trees are those of the design alone. The
partition's 53 % utilization includes the spares, so its outline grows by
about twice their area. ``make spares`` checks both final layouts.

Changes in metal
----------------

A change in metal must land on the base layers of the wafers held. At each
release a digest of each level's base layers is committed in ``eco/base``:
every instance's name, master, origin and orientation, taps, fill and spares
included, with the router's and synthesis's versions and the flow's pinned
thread count. The stage's first step rebuilds the released database by make
and stops on any difference from the digest.

The released RTL and scripts stay as they are. A change of the RTL is a
patch in ``eco/`` that make applies to a copy. The changed copy is
synthesized with the release's own script, its nets are matched with the
released netlist by name (registers and ports) and by simulated function
(every other net), and the changed points are cut back to the nets that have
an equal. Only that remainder is built from spares, and the equivalence check
proves the patched netlist equal to the changed design, register by register.
The patch is written against the released final database's nets.

Each gate of a patch takes the nearest free spare of its function, or a
composition of free spares where none is left. A taken spare loses
``dont_touch`` before any pin changes, and its inputs leave the tie for their
nets. A taken spare flip-flop is renamed to its RTL register, joins the clock
net of its register group (a leaf net of the tree, or a clock gate's output)
and stays outside the chains, a loss of scan coverage that the stage reports.
A gate that the change no longer needs is disconnected and its inputs tied.
No cell is moved or removed. A flip-flop that copies a register (a clone)
must hang on a leaf of the free clock that clocks no port register. A clone
powers up on its own and on a gated leaf keeps that value until the gate
first opens, which the sign-off's comparison with the RTL finds, and the
branch to a clone moves its leaf's arrival, which a port register would
carry into the timing views.

Only the changed nets are routed. In a scratch session read from the DEF
every other net, the clock nets first, is made special with its shapes as
special wires. Nets that only gain pins keep their released wiring and get a
branch to each new pin. The new wiring is spliced into the patched DEF, the
fill stays as released, and every untouched net's wiring is compared with the
release. A partition's change serves all eight instances: its timing views
are written again, a corner a session, and their insertion delay and port
arcs must lie within 1 ps of the released views. The top then takes the
changed partition's GDS, netlist and views, merges its GDS again and is signed
off again with flat timing in all eight contexts. Each change has its own
sign-off configuration with the release's limits and a ``[frozen]`` table:
``start`` is the released routed DEF, ``keep`` holds the base layers, the
clock tree, the ports, the pins and the outline, and each taken spare
flip-flop is listed under ``except`` with its reason.

Size
----

A partition is estimated at 27,000 placed cells and the top at 14,000, which
makes 230,000 cells in all. The counts are taken from the first synthesis with
``N = 8``. Because that is the only value in the accepted range that reaches
the rate, a count that differs from the estimate changes the planned sizes
above and is reported with its figure, and no logic is added or removed to
match it. The sign-off configuration plans these estimates, 27,000 cells for
the partition and 14,000 for the top, and its size check allows 1.5 times
the plan. SLVT cells are at most 25 % of the cells at each level.

In release 1.1 synthesis gives 22,270 cells for the partition, 6,910 of them
registers, against 28,320 in release 1.0.1 (run ``part-gates-11``). The top
has 12,666 cells and 4,540 registers, against 16,044 cells in release 1.0.1.
The drop is mostly the hold multiplexers that the clock gates replace, about
6,000 in the partition. Fewer cells raise every share of SLVT cells, which is
therefore measured again on the final layouts of release 1.1.
