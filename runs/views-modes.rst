Hand-off views of each mode
===========================

Run ``views-modes`` wrote the hand-off views of both levels with a Liberty
for each mode and corner, from copies of the release 1.0 layouts (the
partition's ``6_final``, the top's ``7_eco``), at commit 0a18f8c with a clean
tree, and checked them with the check that compares every arc at the load
indices of the views' tables. The layout was not run again.

.. list-table::
   :header-rows: 1

   * - target
     - time
     - result
   * - ``make views``
     - 120 s
     - 24 views of both levels and the manifest; the partition's layout views copied, not written again
   * - ``make views-check``
     - 151 s, 4 jobs, empty cache
     - 350 passed, 0 failed
   * - ``make views-cases``
     - 192 s
     - 15 passed, 0 failed

.. code-block:: text

   manifest.py: build/handoff/manifest.tsv, 24 files from commit 0a18f8c2ed125d4835cadddcfbb46823b1f71506, tree clean
   PASS ire_part.func.ss.c2o_max.psum_data[0]:clk clock-to-output late at 4 table loads from 10.7059 to 92.16 fF, worst at 46.08 fF: Liberty 539.61 ps, layout 539.21 ps, +0.40 ps pessimistic (tolerance 2.0 ps)
   PASS ire_top.shift.ss.setup.scan_in[16]:pclk setup: Liberty 57.06 ps, layout 57.06 ps, -0.00 ps optimistic (tolerance 2.0 ps)
   PASS ire_top.shift.ss.c2o_max.scan_out[1]:clk clock-to-output late at 3 table loads from 0.0428 to 184.32 fF, worst at 184.32 fF: Liberty 1222.43 ps, layout 1220.76 ps, +1.68 ps pessimistic (tolerance 2.0 ps)
   PASS ire_top.partition-views LEF, layout Liberty and netlist of the partition equal those the top was laid out with
   ire_part: largest late error +0.60 ps (ire_part.shift.ss.c2o_max.scan_out[7]:clk)
   ire_part: largest early error -0.06 ps (ire_part.shift.ss.c2o_min.scan_out[0]:clk)
   ire_top: largest late error +1.68 ps (ire_top.shift.ss.c2o_max.scan_out[1]:clk)
   ire_top: largest early error -0.08 ps (ire_top.shift.ss.c2o_min.scan_out[6]:clk)
   350 passed, 0 failed

Errors
------

Every total load that the check set on an output came out, in the layout and
in the wrapper alike, equal to the table's index to 0.0001 fF, so no figure
was interpolated. The errors are the Liberty's figure less the layout's.

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - clock-to-output late
     - clock-to-output early
   * - ``ire_part``
     - -0.01 to +0.01 ps
     - 0.00 to +0.01 ps
     - +0.13 to +0.60 ps
     - -0.06 to +0.01 ps
   * - ``ire_top``
     - -0.01 to +0.01 ps
     - -0.01 to 0.00 ps
     - +0.15 to +1.68 ps
     - -0.08 to +0.01 ps

The late clock-to-output lies above the layout's at every output and load,
which is pessimistic; its cause was not found.

Trial with the timing tool
--------------------------

The check was first run with OpenSTA timing the layout as well as reading the
Liberty, on the same views (uncommitted state of the check). Two things came
out of it. OpenSTA kept the parasitics it had reduced for a net's first load,
so a later ``set_load`` on an annotated output changed nothing until the SPEF
was read again, and the check's total-load test caught that. With the SPEF
read again for each load, 43 items failed:

.. code-block:: text

   FAIL ire_part.shift.ff.c2o_max.scan_out[6]:clk clock-to-output late at 4 table loads from 0.2732 to 92.16 fF, worst at 92.16 fF: Liberty 351.28 ps, layout 355.15 ps, -3.87 ps optimistic (tolerance 2.0 ps)
   FAIL ire_top.func.ss.c2o_max.s_axis_in_tready:clk clock-to-output late at 4 table loads from 12.4839 to 92.16 fF, worst at 12.4839 fF: Liberty 737.85 ps, layout 731.34 ps, +6.51 ps pessimistic (tolerance 2.0 ps)
   FAIL ire_top.func.ss.c2o_min.s_axis_in_tready:clk clock-to-output early at 4 table loads from 12.4839 to 92.16 fF, worst at 12.4839 fF: Liberty 599.33 ps, layout 616.50 ps, -17.18 ps pessimistic (tolerance 2.0 ps)
   FAIL ire_top.layout_shift_ss the session stopped without a result (exit -11, see build/views_check/ire_top/layout_shift_ss.log)
   137 passed, 43 failed

The router, timing the same layout at ``s_axis_in_tready``, gave 737.69 ps
late and 599.32 ps early, as the view does. The paths differ at
``_17480_`` (``OA222x2``), whose ``A1`` is held at 1 and ``B1``
(``test_mode``) at 0 by the case analysis: OpenSTA drops the gate's arcs whose
condition those constants rule out (``B2`` to ``Y`` rising, 74.51 ps against
the router's 80.94 ps), while the router and the model writer keep the worst
of them. The scan outputs at 92.16 fF differ by the two tools' delay
calculation on the same SPEF. The check therefore takes the layout's figures
from the router and reads the Liberty with OpenSTA.

Runs ``views-ref`` and ``handoff-53`` put this port's late error (5.0 ps at
SS, 5.1 ps at FF) down to interpolation between the table's loads. It stays
at a load index, where nothing is interpolated, so its cause is the arc
conditions above.

Cases
-----

Each case failed on its named items. Two of the new ones, read again on
their faulty copies:

.. code-block:: text

   FAIL ire_part.func.ss.c2o_max.psum_data[0]:clk clock-to-output late at 4 table loads from 10.7059 to 92.16 fF, worst at 46.08 fF: Liberty 560.61 ps, layout 539.21 ps, +21.40 ps pessimistic (tolerance 2.0 ps)
   FAIL ire_top.shift.ss.setup.scan_in[0]:clk setup: ire_top_shift_ss.lib has no arc to clk
   FAIL ire_top.shift.ss.hold.scan_in[0]:clk hold: ire_top_shift_ss.lib has no arc to clk

Not checked
-----------

- Clock-to-output between two load indices, where a timer interpolates.
- The timing of the partition's layout views, which are compared with the
  top's copies by checksum alone.
- The top's LEF, which another change replaces, was written and read back as
  before.
