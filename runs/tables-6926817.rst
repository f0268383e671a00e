Hand-off tables on the layouts of commit 6926817
================================================

Run ``tables-6926817`` made every hand-off table with ``make handoff-tables``
from the layouts of commit 6926817 (the partition's ``6_final``, the top's
``7_eco``) and copied the guide's tables with ``make doc-tables
TABLE_RUN=tables-6926817 TABLE_LAYOUTS=6926817``. Every check of the
generators passed: the budget tables cover all 205 partition ports and all 582
top ports in both modes, every top pin lies on the edge the requirements give
it, every partition pin on the lower half of its east edge, and the sign-off
configuration's feed points are those of the layout.

.. list-table::
   :header-rows: 1

   * - target
     - time
   * - ``budgets`` (both levels)
     - 3 s
   * - ``pin-plan`` (with ``budgets``)
     - 5 s
   * - ``floorplan-table``, ``power-feed``, ``scan-table``
     - under 1 s each
   * - ``flat-report`` (four sessions, two at a time on 4 threads)
     - 9.5 min
   * - ``handoff-tables``
     - 10 min 3 s

The flat timing passed 328 of 328 checks, as in run ``flat-6926817``, and
every judged port pin of all eight instances lies within its budget. A few
lines of ``flat_report.py --excerpt``, the three worst pins of each mode and
corner:

.. code-block:: text

   func SS: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
     u_part5/bcast_data[54]   input  slack    135.4 ps (budget 329.4 ps)
     u_part5/bcast_kind[1]    input  slack    137.3 ps (budget 329.4 ps)
     u_part5/bcast_data[19]   input  slack    138.0 ps (budget 329.4 ps)
   func FF: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
     u_part5/bcast_data[54]   input  slack    232.1 ps (budget 329.4 ps)
     u_part0/bcast_data[69]   input  slack    234.4 ps (budget 329.4 ps)
     u_part5/bcast_data[56]   input  slack    234.6 ps (budget 329.4 ps)
   shift SS: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
     u_part0/scan_in[1]       input  slack   1376.9 ps (budget 6500.0 ps)
     u_part6/scan_in[7]       input  slack   1379.2 ps (budget 6500.0 ps)
     u_part5/scan_in[7]       input  slack   1379.4 ps (budget 6500.0 ps)
   shift FF: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
     u_part0/scan_in[1]       input  slack   1439.4 ps (budget 6500.0 ps)
     u_part3/scan_in[1]       input  slack   1439.6 ps (budget 6500.0 ps)
     u_part5/scan_in[1]       input  slack   1439.8 ps (budget 6500.0 ps)

The budget of an input is the latest arrival after the instance's mean clock
arrival. The pins not judged are ``part_id`` (tied at the top), ``psum_valid``
of ``u_part1`` to ``u_part7`` (not loaded at the top), the test ports in
``func`` and ``test_mode`` in ``shift``. The worst output is
``u_part2/part_ready`` at +178.0 ps in ``func`` at SS.

The clock reaches the partitions' registers later than the top's own: at SS
the mean over the top's registers is 451.9 ps from the ``clk`` pin, and the
partitions' means lie between 451.8 ps (``u_part3``) and 480.6 ps
(``u_part2``).

Unchecked
---------

The power in the feed table is the last one that the sign-off recorded
(``runs/signoff.csv``, run ``signoff-top-6926817``), not one of this run, so a
new layout needs its sign-off before its feed table is current. The tables
read the partition's pins from the final DEF and its LEF, not from the
hand-off views of ``make views``, which this run did not build.

Some top pins lie at the very ends of the west edge, beside the abutting
matrix cores: ``apb_paddr[1:0]`` and ``apb_pwdata[31:16]``, which the design
leaves unread, within 1.9 um of the north-west corner, nine ``scan_in`` bits
within 3.6 um of it, and ``scan_in[9:3]`` within 1.2 um of the south-west
corner. The pin plan checks the edge of each pin, not its distance from a
corner.
