Hand-off views and tables on the 53 % outlines
==============================================

Run ``handoff-53`` made the hand-off set from the signed-off layouts of
commit c95bc59 (runs ``signoff-part-53`` and ``signoff-top-53``), at commit
63893fb, with ``make views``, ``make views-check`` and ``make
handoff-tables``, and copied the integration guide's tables with ``make
doc-tables TABLE_RUN=tables-53 TABLE_LAYOUTS=c95bc59``.

.. list-table::
   :header-rows: 1

   * - target
     - time
     - result
   * - ``views``
     - 21 s
     - 18 views of both levels and the manifest, from a clean tree
   * - ``views-check``
     - 1 min 15 s
     - 106 passed, 0 failed
   * - ``handoff-tables``
     - 10 min 45 s
     - every table written; flat timing 328 passed, 0 failed

The views agree with the layouts' own timing within 2 ps at the named ports,
but for the top's ``s_axis_in_tready``, whose clock-to-output reads 5.1 ps
late and 9.4 ps early of the layout at FF, inside the allowance for
interpolation between the table's loads:

.. code-block:: text

   PASS ire_top.ff.c2o_max.s_axis_in_tready clock-to-output late Liberty 470.75 ps, layout 465.63 ps, +5.11 ps pessimistic (tolerance 2.0 ps + 17.06 ps between the table's loads)
   PASS ire_top.partition-views LEF, Liberty and netlist of the partition equal those the top was laid out with
   106 passed, 0 failed

Flat timing of both levels, three worst port pins of each mode and corner
(``flat_report.py --excerpt``):

.. code-block:: text

   func SS: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
     u_part5/bcast_data[62]   input  slack    109.8 ps (budget 329.4 ps)
     u_part0/bcast_valid      input  slack    121.4 ps (budget 329.4 ps)
     u_part0/bcast_data[54]   input  slack    122.0 ps (budget 329.4 ps)
   func FF: 1457 of 1457 judged port pins within budget (175 not judged), session 70 passed, 0 failed
     u_part0/bcast_data[69]   input  slack    229.2 ps (budget 329.4 ps)
     u_part5/bcast_data[62]   input  slack    230.1 ps (budget 329.4 ps)
     u_part3/psum_data[31]    output slack    230.7 ps (budget 581.6 ps)
   shift SS: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
     u_part4/scan_in[6]       input  slack   1378.3 ps (budget 6500.0 ps)
     u_part1/scan_in[6]       input  slack   1378.7 ps (budget 6500.0 ps)
     u_part1/scan_in[7]       input  slack   1380.1 ps (budget 6500.0 ps)
   shift FF: 1593 of 1593 judged port pins within budget (39 not judged), session 94 passed, 0 failed
     u_part0/scan_in[1]       input  slack   1442.9 ps (budget 6500.0 ps)
     u_part4/scan_in[6]       input  slack   1444.3 ps (budget 6500.0 ps)
     u_part4/scan_in[1]       input  slack   1445.4 ps (budget 6500.0 ps)

Every judged port pin of all eight instances lies within its budget. The
worst partition input in func is ``u_part5/bcast_data[62]`` at +109.8 ps
against a budget of 329.4 ps (+135.4 ps on the layouts of commit 6926817),
the worst output ``u_part3/psum_data[31]`` at +152.3 ps. The pins not judged
are the same as in run ``tables-6926817``, each with its reason in the table.
