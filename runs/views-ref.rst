Hand-off views of the layouts of commit 6926817
===============================================

The hand-off views of both levels were written from the layouts of commit
6926817 (the partition's ``6_final``, the top's ``7_eco``) by ``make views``
at commit f2047c9, with a clean tree, and checked by ``make views-check``.
Every item passed, and every case of ``make views-cases`` failed on its named
item.

.. list-table::
   :header-rows: 1

   * - target
     - time
     - result
   * - ``make views``
     - 20 s
     - 18 views and the manifest; the partition's views were up to date in its flow and copied
   * - ``make views-check``
     - 80 s, 4 jobs
     - 106 passed, 0 failed
   * - ``make views-cases``
     - 66 s
     - 10 of 10 cases as expected

The partition's own views were not written again by ``make views``, since its
flow's target found them up to date. Its SS Liberty written again from
``6_final`` in a session of its own took 4 s and came out byte for byte the
same.

.. code-block:: text

   manifest.py: build/handoff/manifest.tsv, 18 files from commit f2047c99341c4dbb103b4063547ce029b7bc0fdc, tree clean
   PASS ire_top.partition-views LEF, Liberty and netlist of the partition equal those the top was laid out with
   PASS ire_top.gds-partitions ire_part placed 8 times in the GDS with 421757 instances inside, 8 in the netlist
   PASS ire_top.spef.ss ire_top.spef read on the netlist, 62 of 22419 cells' drivers without parasitics (under 1 %)
   PASS ire_top.sdc-func.ss read without a warning; worst setup slack 40.775 ps, hold 21.541 ps
   PASS ire_top.sdc-func.ff read without a warning; worst setup slack 201.463 ps, hold 8.855 ps
   PASS ire_part.sdc-func.ss read without a warning; worst setup slack 42.041 ps, hold 28.802 ps
   PASS ire_part.sdc-func.ff read without a warning; worst setup slack 313.448 ps, hold 10.187 ps

Agreement
---------

The tolerance is 2 ps, and a pessimistic clock-to-output may in addition
differ by the change of its table between the two loads around the SDC's load
(derivation in the notes Hand-off views). The table gives the Liberty's figure
and its difference from the layout's (Liberty less layout) at each named port.

.. list-table::
   :header-rows: 1

   * - level
     - port
     - figure
     - SS Liberty (ps)
     - SS difference (ps)
     - FF Liberty (ps)
     - FF difference (ps)
   * - ``ire_part``
     - ``bcast_data[0]``
     - setup
     - -35.28
     - +0.06
     - -39.06
     - -0.07
   * - ``ire_part``
     - ``bcast_data[0]``
     - hold
     - 108.57
     - -0.05
     - 83.95
     - +0.07
   * - ``ire_part``
     - ``bcast_kind[0]``
     - setup
     - -42.29
     - +0.08
     - -40.97
     - -0.06
   * - ``ire_part``
     - ``bcast_kind[0]``
     - hold
     - 112.81
     - -0.06
     - 85.08
     - +0.05
   * - ``ire_part``
     - ``psum_data[0]``
     - clock-to-output, late
     - 426.02
     - -0.33
     - 228.25
     - -0.18
   * - ``ire_part``
     - ``psum_data[0]``
     - clock-to-output, early
     - 349.39
     - -0.43
     - 195.40
     - -0.14
   * - ``ire_part``
     - ``part_ready``
     - clock-to-output, late
     - 438.61
     - +0.13
     - 230.88
     - +0.07
   * - ``ire_part``
     - ``part_ready``
     - clock-to-output, early
     - 356.65
     - -0.02
     - 196.61
     - +0.03
   * - ``ire_part``
     - ``scan_in[0]``
     - setup
     - -18.77
     - +0.04
     - -34.68
     - -0.02
   * - ``ire_part``
     - ``scan_in[0]``
     - hold
     - 91.36
     - -0.00
     - 77.00
     - +0.03
   * - ``ire_part``
     - ``scan_en``
     - setup
     - 198.28
     - -0.03
     - 95.10
     - -0.02
   * - ``ire_part``
     - ``scan_en``
     - hold
     - 96.62
     - +0.04
     - 67.41
     - +0.03
   * - ``ire_part``
     - ``scan_out[0]``
     - clock-to-output, late
     - 375.08
     - +0.49
     - 207.53
     - +0.19
   * - ``ire_part``
     - ``scan_out[0]``
     - clock-to-output, early
     - 308.56
     - -0.05
     - 175.74
     - -0.00
   * - ``ire_top``
     - ``s_axis_in_tdata[0]``
     - setup
     - -143.52
     - +0.11
     - -123.38
     - -0.02
   * - ``ire_top``
     - ``s_axis_in_tdata[0]``
     - hold
     - 282.78
     - +0.31
     - 197.90
     - +0.21
   * - ``ire_top``
     - ``s_axis_wgt_tdata[0]``
     - setup
     - -154.32
     - +0.05
     - -134.98
     - -0.02
   * - ``ire_top``
     - ``s_axis_wgt_tdata[0]``
     - hold
     - 289.53
     - +0.16
     - 208.81
     - +0.16
   * - ``ire_top``
     - ``apb_pwdata[0]``
     - setup
     - 363.21
     - +0.59
     - 168.22
     - +0.03
   * - ``ire_top``
     - ``apb_pwdata[0]``
     - hold
     - -106.16
     - -0.25
     - -45.24
     - +0.06
   * - ``ire_top``
     - ``apb_prdata[0]``
     - clock-to-output, late
     - 562.14
     - +0.24
     - 285.35
     - +0.28
   * - ``ire_top``
     - ``apb_prdata[0]``
     - clock-to-output, early
     - 455.20
     - +0.13
     - 248.53
     - -0.03
   * - ``ire_top``
     - ``m_axis_out_tdata[0]``
     - clock-to-output, late
     - 670.63
     - +0.35
     - 386.76
     - +0.40
   * - ``ire_top``
     - ``m_axis_out_tdata[0]``
     - clock-to-output, early
     - 567.35
     - -0.11
     - 334.49
     - -0.19
   * - ``ire_top``
     - ``s_axis_in_tready``
     - clock-to-output, late
     - 818.19
     - +5.00
     - 524.56
     - +3.70
   * - ``ire_top``
     - ``s_axis_in_tready``
     - clock-to-output, early
     - 637.30
     - -0.15
     - 389.42
     - -0.34
   * - ``ire_top``
     - ``scan_en``
     - setup
     - 1694.49
     - -0.51
     - 743.99
     - +0.53
   * - ``ire_top``
     - ``scan_en``
     - hold
     - 171.63
     - -0.06
     - 139.33
     - -0.07
   * - ``ire_top``
     - ``scan_out[0]``
     - clock-to-output, late
     - 1041.43
     - +0.89
     - 621.89
     - +0.58
   * - ``ire_top``
     - ``scan_out[0]``
     - clock-to-output, early
     - 902.59
     - -0.32
     - 546.41
     - -0.29

The largest difference at a table corner (setup and hold) is 0.59 ps. The
clock-to-output figures agree within 0.9 ps, but for ``s_axis_in_tready`` of
the top, whose Liberty is 5.0 ps late at SS and 3.7 ps at FF: its tables have
loads of 0.1 and 11.5 fF (fall) and 23 fF (rise) around the SDC's 10 fF, and
the delay is not linear in load there. The allowance there was 33 ps at SS.

Found on the way
----------------

The check first compared clock-to-output with ideal clocks and without
derates and found differences of 100 to 500 ps. The views' extracted
clock-to-output includes the partition's or top's clock tree, which the timing
tool removes for an ideal clock, and it leaves the OCV derate to the reader
(426.35 / 1.05 = 406.0 ps against the Liberty's 405.7 at ``psum_data[0]``),
while setup and hold carry it. With propagated clocks and the SDC's derates in
the reading session both agree.

A SPEF cut after 60 % of its nets was read without a warning, so the check
also requires the drivers of all but 1 % of the cells to have parasitics. The
full SPEF leaves 16 drivers of the partition and 62 of the top without, all of
them outputs that drive nothing: 10 and 55 unused full-adder outputs, six unused SRAM read
bits in the partition, and ``psum_valid`` of ``u_part1`` to ``u_part7``, which
nothing at the top loads.

A Liberty with ``apb_pwdata[0]`` taken out of its bus still linked with all
582 pins, because the timing tool expands the bus from its type, so the check
also compares the pin groups of the Liberty's text with the netlist.

Unchecked
---------

The top's Liberty has no arc at ``scan_in``, which mode func holds at 0. The
abstracts obstruct every occupied layer over the whole outline, so the
keep-out is not checked as free in the top's LEF. No case plants a pessimistic
clock-to-output fault smaller than the interpolation allowance, which at the
top's ``scan_out[0]`` is 208 ps at SS.
