Top port buffers and partition input budgets
============================================

Port buffers
------------

The first sign-off of the routed top found 11 ports that met logic with no
buffer: ``rst_n``, which met its trunk's first buffer beside two inverters
of repair, and ``scan_out`` ports driven straight by their ``scan_en`` gates.

The partition's approach, buffers added after the setup repair of the
placement and kept from every later repair, was tried first. It cost the
stream inputs their timing. The first buffer of a stream input stands in the
crowded west strip, where legalization had moved some of them 40 to 50 um
from their pins, and with the port nets kept from repair nothing could buffer
those nets again:

.. code-block:: text

     1   20.66   91.91   32.56 1006.34 ^ s_axis_res_tdata[14] (in)
     2    1.42   19.75   68.78 1075.11 ^ input322/Y (BUFx2_ASAP7_75t_R)

.. list-table:: Port buffers, final setup WNS at SS in mode func
   :header-rows: 1

   * - run
     - port buffers
     - global route (ps)
     - final (ps)
   * - ``top-ports-place``
     - after the placement's repair, kept
     - +23.3
     - -3.3
   * - ``top-ports-place-margin``
     - same, setup margin 40 ps
     - +15.9
     - -57.6
   * - ``top-ports-pin``
     - same, every port buffer moved to its pin
     - -25.0
     - not routed
   * - ``top-ports-before``
     - at the pins, ahead of the placement's repair, buffers free to be sized
     - -36.7
     - not routed
   * - ``top-ports-grt``
     - after the last repair, at global routing
     - +19.0
     - -10.5
   * - ``top-ir``
     - same, M7 at 10.8 um outside the partitions
     - -29.8
     - -14.6

``port_buffers.tcl`` now runs after the last repair, inside the incremental
routing of ``grt_repair.tcl``. A port that reaches a single buffer keeps it,
and the 26 others (``rst_n``, the ``scan_out`` gates, ``scan_in``, ``scan_en``,
``test_mode`` and a few APB and stream ports that repair had given an inverter
or several loads) get a ``BUFx4f`` at the pin. Buffers and port nets are then
kept from change. A script that traces every port of the final netlist found
each port that switches meeting exactly one buffer; the 20 others are unloaded
inputs. The same script found 41 ports without one in the netlist of the first
sign-off.

Partition inputs
----------------

The flat timing of the first routed top put ``u_part7``'s ``bcast_data[75]``
380.4 ps after the partition's mean clock arrival, against a budget of
329.3 ps. That netlist had two inverters of repair in series behind the leaf
register (``rebuffer7637``, ``rebuffer7638``), 200 ps from the leaf register's
clock pin to the pin. The top's own timing saw the path with over 500 ps to
spare, because the partition's view checks the input against the partition's
clock pin, which the tree drives early. The flow's constraints now bound every
path to a partition's ``bcast_*`` and ``rst_n`` pins by 279 ps from the
launching register's clock pin, and repair keeps to that.

The flat timing of the final layout (``scripts/flat_timing.sh``, all eight
instances, routed parasitics of both levels) has every partition port within
its budget in mode func. The worst port of each bus over the eight instances:

.. list-table:: Margin to the 329.3 ps budget, mode func (ps)
   :header-rows: 1

   * - bus
     - direction
     - slow corner
     - fast corner
   * - ``bcast_data``
     - in
     - 102.9 (``u_part5``)
     - 221.0 (``u_part5``)
   * - ``bcast_kind``
     - in
     - 146.6 (``u_part5``)
     - 243.4 (``u_part5``)
   * - ``bcast_valid``
     - in
     - 137.1 (``u_part6``)
     - 245.6 (``u_part6``)
   * - ``rst_n``
     - in
     - 139.2 (``u_part5``)
     - 241.7 (``u_part5``)
   * - ``part_ready``
     - out
     - 176.9 (``u_part1``)
     - 243.0 (``u_part1``)
   * - ``psum_data``
     - out
     - 223.5 (``u_part5``)
     - 267.3 (``u_part7``)
   * - ``psum_ready``
     - out
     - 191.5 (``u_part1``)
     - 254.2 (``u_part1``)
   * - ``psum_valid``
     - out
     - 209.6 (``u_part0``)
     - 264.3 (``u_part0``)

The sessions pass 327 of 328 checks. The one failure is the top's own setup
in mode func at the slow corner, -13.0 ps flat (-14.6 ps in the flow's final
report), on paths that stay in the top. Hold is met (22.0 ps slow, 10.0 ps
fast), and the broadcast has equal latency for all eight instances.

Unchecked
---------

The partition was rebuilt during this work (commit cf988bc), and the top was
rebuilt against its new views. The final layout misses setup in mode func at
SS by 14.6 ps (TNS -22.8 ps) on four endpoints in the top, and repair on the
global routes stopped 30 ps short; this is open. The variants above show a
spread of some 60 ps between layouts that differ only in small ways, so a
margin run for run has not been found.
