Integration
===========

Dereham-IRE is delivered as one hard macro, ``ire_top``, that holds eight
hardened ``ire_part`` partitions around a centre slot with the top's own
logic. It sits in the NPU between the dense matrix cores, which abut it on the
north and south. Its input streams and APB face the NPU fabric on the west and
its output stream leaves on the east. The transfers, registers and behaviour at
the ports are given in the Interface specification, and the clocking, budgets
and floorplan in the Specification.

The tables of this guide are generated from the final layouts of both levels
(the partition's ``6_final`` and the top's ``7_eco``) and from the
constraints, by ``make handoff-tables``, and copied here by ``make
doc-tables``. The first row of each table names its generator, its inputs,
the run and the commit of the layouts it was made from. Coordinates are in um
from the lower left corner of the die. Where a table and the LEF of the
hand-off views differ, the LEF is binding.

Outline and floorplan
---------------------

The die is a rectangle with three rows of three slots. The eight outer slots
hold the partitions, each in the orientation that turns its pin field toward
the centre slot or toward the vertical channel beside it. The centre slot
holds the top's logic and the keep-out.

.. csv-table:: Outline, slots, keep-out and blockages
   :file: generated/floorplan.csv
   :header-rows: 2

The north and south edges abut the matrix cores and carry no signal pin. The
placement rows stop one row short of every edge of the die, and the M9 supply
straps run north to south over the whole height of the die, up to both edges.

Ports
-----

Every signal port lies on the west or east edge, and none stands within 12 um
of the north or south edge, where the matrix cores abut. The stream ports
enter level with the centre slot on M4, each bus in bit order with its
``tvalid``, ``tready`` and ``tlast`` in the middle of its data pins, and
``rst_n`` at the slot's middle. The other west pins are on M6. The APB pins,
``pclk``, ``presetn`` and ``scan_in[16]`` form a band that ends at the
horizontal channel below the centre slot. ``clk``, ``test_mode`` and
``scan_en`` stand beside ``rst_n``, and each other scan input is level with
the partition pin at which its chain enters, or just below the APB band. The
output stream and ``irq`` leave on the east edge over the centre slot's height
on M4, with the scan outputs among them. The pin plan's check
(``scripts/pin_plan.py``) holds every pin to its edge and to the 12 um
clearance.

.. csv-table:: Ports of ``ire_top``: edge, layer, span along the edge and the delay outside in each mode
   :file: generated/ports_top.csv
   :header-rows: 2

The delay outside is the share of the period that the SoC may take on its side
of the port, as an input or output delay counted from the mean arrival of the
port's clock at the top's own registers (see `Clocks`_). Every
minimum delay is 0, and the setup uncertainty of 30 ps is part of the share
inside. In mode ``shift`` the functional ports keep their ``func`` delays and
the scan ports have 3.5 ns. The views assume that every input, the clocks
included, is driven by a ``BUFx4_ASAP7_75t_R`` and that every output drives
10 fF. A stronger load or a weaker driver on the SoC's side must be timed
again with the hand-off views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
     - relation
   * - ``clk``
     - 941 ps (1.0625 GHz)
     - 10 ns
     - core clock
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB clock, asynchronous to ``clk``

Both clock pins are on the west edge. The table below gives the latency from
each clock pin to the registers of the top and of each partition, at the SS
and FF corners, from the flat timing of both levels with their extracted
parasitics. The top's own timing counts the port delays above from the mean
over its own registers, the first row of each clock. A partition's clock pin
is reached earlier than the top's registers by the partition's own insertion
delay, so that the clock arrives at the registers on both sides of its ports
together. The flat timing takes the partitions' registers into the mean as
well, which put it 17 ps later on the layout of run ``top-fifo-mux`` (commit
``4a70acf``), so it reads every input path of the top that much tighter.

Both levels clock most register groups through clock gates, which sit inside
the block and need nothing from the SoC. They lengthen the partition's tree by
about 40 ps, to 251.6 to 264.6 ps from its clock pin (skew 13.0 ps) on the
layout of release 1.1.1 (run ``release-part-cf94562``, commit ``b72d452``),
against 213.0 to 226.3 ps in release 1.0.1. On the layout of release 1.2 the
mean arrival at the partition's port registers is 239.2 ps at SS (run
``release-part-2722b9f``). The partition's timing views carry that insertion delay to the
top.

.. csv-table:: Clock latency from the clock pins, mean over the registers (lowest to highest)
   :file: generated/clock_latency.csv
   :header-rows: 2

Resets
------

``rst_n`` and ``presetn`` are active low, asserted asynchronously and released
through two-stage synchronizers inside. ``rst_n`` must stay low for at least
32 ``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles. The two may
be applied in any order and may overlap, and both clocks must run while either
is low. The first stream beat and the first APB transfer after each reset are
given in the Interface specification, section Resets. The resets have no
input delay. In ``func`` their paths are bounded by one period of the
receiving clock, except ``rst_n`` into the ``pclk`` domain, which is bounded
by one ``clk`` period, and in ``shift`` by one shift period, with no hold
check in either mode.

Test
----

``scan_en`` and ``test_mode`` must be held at 0 in functional operation, where
``scan_out`` is 0. In scan shift ``test_mode`` is held at 1, which hands both
resets straight to the registers, both clocks run at 100 MHz, and ``scan_en``
switches between shift (1) and capture (0). ``scan_en`` is the test enable of
every clock gate, so every gate is open while it is 1, and at the capture edge
each gate follows its functional enable. A test program must therefore expect
a register behind a closed gate to keep its shifted-in value through capture.
``scan_en`` and ``test_mode`` reach the partitions through buffers alone. The
top has 17 chains: chains 0 to 15 on ``clk``, each through four partition
chains and the top's own registers, and chain 16 on ``pclk``. A lockup latch
stands at each change of level along a chain.

.. csv-table:: Scan chains of ``ire_top``
   :file: generated/scan_chains.csv
   :header-rows: 2

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its top grid is a mesh on
M8 and M9, and its supply pins are the M8 and M9 straps. The SoC feeds them from bumps
on sites 50 um apart in both directions, in an array centred on the die, with
a ``VDD`` bump 12.5 um west and a ``VSS`` bump 12.5 um east of each site. Each
bump must land through a pad of at least 16 x 16 um that joins every M9 strap
of its own rail under it along the pad's whole height. The block's static drop
was computed for that feed, at the points and currents below. A bump that
joins a single strap at one point raised the drop in the top's grid from
1.25 % to 2.03 % of the supply (run ``top-ports-place``, commit ``0337700``).

.. csv-table:: Supply feed as the drop figures assume it
   :file: generated/power_feed.csv
   :header-rows: 2

The 2.5 % of the supply that the Specification allows for static drop is
shared between the levels, 1.5 % in the top's grid, from the pads to the
partitions' M5 pins and the top's rows, and 1.0 % in each partition's grid.
The sign-off measured 0.59 % on ``VDD`` and 0.59 % on ``VSS`` in the
partition and 1.18 % and 1.38 % in the top's grid on the layouts of release
1.2 (runs ``release-part-2722b9f`` and ``release-top-2722b9f``, commit
``2722b9f``). On the workload run the partition draws 42.96 mW and the block
351.22 mW as the sign-off counts it, every partition at ``u_part0``'s power,
the SRAMs' stated and Liberty power included; from the eight partitions
measured one by one (``make power-eight``) it draws 351.74 mW. The
clock gates cut the block's figure from 421.13 mW in release 1.0.1
(``runs/power-11.rst``). Any drop in
the SoC's grid up to the pads comes on top. The SRAM macros are counted at
2.0 mW for each 256x64, 1.2 mW for each 128x64 and 0.4 mW for each 32x46
macro, 89.6 mW for all 64.

Keep-out and corridor
---------------------

A square of 30 x 30 um in the north-west part of the centre slot is kept free
for the SoC's thermal sensor and process monitor (row ``keep-out`` of the
floorplan table). The block places no cells and routes nothing on M1 to M7
within 2 um of it (rows ``placement blockage`` and ``routing blockage``). A
corridor 4 um wide runs from the keep-out's west side to the north edge and is
kept free on M6 and M7 for the sensor's nets (row ``corridor``). The block's
M8 and M9 supply straps pass over the keep-out and the corridor with no vias
down.

The block's LEF shows both regions as the layout holds them. Over the keep-out
and its 2 um margin, which the SoC may use as well, it has no obstruction and
no pin on M1 to M7 or on the cut layers V1 to V6 between them. Over the
corridor, from the keep-out's north side to the north edge, M6, V6 and M7 are
free in the same way. The implant layers are free where the block's placement
is blocked, which reaches 0.54 um further east and west and 0.27 um further
north and south than the margin. Outside these regions each of these layers is
obstructed. Above M7 the LEF holds the layout's own shapes, the M8 and M9
straps as ``VDD`` and ``VSS`` pins and the V7 and V8 vias as obstructions.
Because M7 is free over both regions, the layout has no V7 via there. The regions are taken from the blockages
in the block's database, and the LEF is written only when no shape of the
layout lies in them.

.. list-table:: Layers of the block's LEF
   :header-rows: 1

   * - layers
     - keep-out and margin
     - corridor
     - elsewhere
   * - implants
     - free (placement blockage)
     - obstructed
     - obstructed
   * - M1 to M5, V1 to V5
     - free
     - obstructed
     - obstructed
   * - M6, V6, M7
     - free
     - free
     - obstructed
   * - V7
     - no via
     - no via
     - vias as drawn
   * - M8, V8, M9
     - as drawn
     - as drawn
     - as drawn

Partition
---------

Each partition's 205 signal pins stand in one field on the lower half of its
east edge, on M4, in bus order from ``scan_out`` in the south to
``bcast_data`` in the north. Mirroring places that field on the slot's east or
west edge and reverses its order in the south row.

The partition's port registers and its SRAMs' clock pins are on the free
clock, behind no clock gate. The top's leaf registers load ``bcast_kind`` and
``bcast_data`` only with a valid beat, so both hold between beats.

.. csv-table:: Pin field of each instance in the top
   :file: generated/pin_plan_instances.csv
   :header-rows: 2

The partition's port budgets come from its own constraints. Inputs and
outputs alike have 35 % of the period outside, measured from the mean arrival
of ``clk`` at the partition's registers, except the scan ports in ``shift``,
which have 65 % because ``scan_en`` arrives after the top's own input delay
and buffer tree and the top's lockup latches launch ``scan_in`` and capture
``scan_out`` in the clock's low phase.

.. csv-table:: Port budgets of ``ire_part``
   :file: generated/budgets.csv
   :header-rows: 2

Flat timing
-----------

The flat timing of both levels times the top's netlist linked to the routed
partition in all eight instances, with each level's extracted parasitics, in
both modes at the SS and FF corners. For each partition port it takes the
latest arrival at the pin (inputs) or the required time at the pin (outputs)
after the instance's mean clock arrival and compares it with the port's
budget. The table gives, for each port, the pins within budget over all eight
instances, modes and corners, and the worst slack to the budget in each mode
and corner. Ports without a path in a mode by design are not judged, with the
reason: ``part_id`` is tied at the top, the test ports are held in ``func``,
and only ``u_part0``'s ``psum_valid`` is loaded.

.. csv-table:: Partition ports against their budgets in the flat timing
   :file: generated/flat_buses.csv
   :header-rows: 2

Every port of every instance is listed in ``flat_ports.csv`` and the worst of
each port and instance in ``flat_worst.csv`` (``build/handoff/tables``).

Spare cells and changes in metal
--------------------------------

From release 1.2 both levels hold groups of spare cells (the specification's
sections Spare cells and Changes in metal), so that a functional fix after
tape-out can be made in the metal masks alone. The spares are placed cells
with their inputs on ties and their outputs open. They add leakage only,
sit on no clock net and in no chain, and appear in the netlist, the DEF and
the GDS like any other cell. The SoC needs no setting for them.

A change in metal leaves the base layers as released, which
``eco/base`` holds as a digest of each level. What it does to each view:

.. list-table::
   :header-rows: 1

   * - view
     - after a change in metal
   * - GDS
     - new metal and vias above the base layers; every cell, tap and fill cell in its released place
   * - LEF
     - unchanged: outline, pins and obstructions stay as released, and the views' comparison of a partition fails on any change of size or pin
   * - Liberty
     - written again; a partition's insertion delay and every port arc within 1 ps of the released views, or the change is not released
   * - netlist, SPEF
     - written again, with the taken spares renamed into the logic and their nets extracted
   * - SDC
     - unchanged

A partition's change serves all eight instances, because the top places one
hardened partition eight times. The top therefore takes the changed
partition's GDS, netlist and views, merges its GDS again and is signed off
again, with flat timing in all eight contexts, before the change is
released. A spare flip-flop taken into the logic stays outside the scan
chains, so a change that takes one lowers the scan coverage by that register.

Hand-off views
--------------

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
     - outline, signal pins, the M8 and M9 supply straps as ``VDD`` and ``VSS`` pins, the V7 and V8 vias as drawn, and every layer below obstructed over the outline less the keep-out, its margin and the corridor (see `Keep-out and corridor`_)
   * - Liberty
     - timing of the level's ports in each mode at SS and at FF, four files, each mode and corner written alone; the top's is timed with the partition's views of the same mode and corner
   * - netlist
     - Verilog of the top, and of the partition
   * - SPEF
     - parasitics of the top and of the partition; the kit's extraction rules hold one RC corner, so one file serves SS and FF
   * - SDC
     - one standalone file for each mode, ``func`` and ``shift``, with the register that fixes the port budgets' reference written in

The SoC times each mode with that mode's Liberty, at the corner it signs off.

.. list-table::
   :header-rows: 1

   * - file
     - mode
     - use
   * - ``ire_top_func_ss.lib``, ``ire_top_func_ff.lib``
     - ``func``
     - functional operation, with ``test_mode`` and ``scan_en`` at 0; no arcs at the test ports
   * - ``ire_top_shift_ss.lib``, ``ire_top_shift_ff.lib``
     - ``shift``
     - scan shift and capture at 10 ns, with ``test_mode`` at 1: every ``scan_in`` to its chain's clock, ``scan_en`` to both clocks and every ``scan_out``, beside the functional ports
   * - ``ire_part_func_*.lib``, ``ire_part_shift_*.lib``
     - ``func``, ``shift``
     - the partition's views by the same rule, which the top's views of the same mode and corner were timed with
   * - ``ire_part_layout_ss.lib``, ``ire_part_layout_ff.lib``
     - ``func`` with ``scan_en`` free
     - the partition's views that the top was laid out with, kept for reference and not for the SoC's timing

The views' setup, hold and clock-to-output at the named ports of every
interface, and at every scan port in mode ``shift``, equal the layout's own
timing in the same mode and corner, early and late, within the tolerance of
the notes Hand-off views, with clock-to-output compared at every load index
of its tables (``make views-check``). Between those loads a timer
interpolates linearly, which the check does not judge. At
``s_axis_in_tready`` the views are pessimistic against a timer that applies a
gate's arc conditions under the mode's case analysis, by the amounts that the
same notes give. The same check reads the top's LEF against the database:
every free region is empty in both, and every other shape of the layout lies
under a pin or obstruction of its layer.

The SRAM macros have no layout in the kit, so both GDS files hold them as
empty cells, and the SoC's merge must place the macros' own layouts there.
Each partition's grid lands on every SRAM's M4 supply pins with M4 to M5 vias
of two cuts. From release 1.1.1 their M4 enclosure is 0.12 x 0.072 um, inside
the 0.096 um pin, so that it is legal under the kit's rules whether or not the
SRAM's pins are drawn (rule M4.W.3 refuses an M4 shape 0.096 um high on its
own, which release 1.1's 0.12 x 0.096 um enclosures were). The SoC's DRC of
the merged GDS therefore needs no SRAM layout to pass on these vias; the top's
own vias land on the partitions' M5 pins, which the partitions' GDS draws.

Every figure that rests on the SRAM macros, which have typical-only timing
views and a stated power, is an estimate. That includes timing on paths
through the macros, the block's power and its static drop.
