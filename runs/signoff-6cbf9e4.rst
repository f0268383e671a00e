Sign-off of commit 6cbf9e4 with the record
==========================================

``make signoff SIGNOFF_FLAGS=--record`` in the working tree at commit
6cbf9e4, beside the lock, after the top's RTL mends (runs ``signoff-part-13``
and ``signoff-top-13``). The partition's layout is release 1.2's: its base
layers equal the committed digest (run ``eco-base-part-13``). The top was laid
out again from the mended RTL. Both levels gave SIGNOFF PASS, and every own
check, the views' check and the tables passed. The run wrote both levels'
figures to ``runs/signoff.csv``, so its ``record`` check was not judged; the
release run judges it.

The first such run, on commit 9e8984d, was stopped after the partition's run
failed ``bench`` (``test=apb`` and ``test=reset_apb``), ``mutants`` and
``gatesim`` on the same two bench runs; ``runs/top-rtl-mends-13.rst`` gives
the cause and the mend.

Summary (``build/signoff_all/summary.txt``):

.. code-block:: text

   commit 6cbf9e4
   started 2026-12-25 20:46 UTC
   sign-off flags: --record
   PASS build 101 s
   PASS signoff_part 1209 s | SIGNOFF PASS ire_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS feed_points 1 s
   PASS own_checks 1558 s
   PASS views 59 s
   PASS views_check 139 s
   PASS tables 8 s
   PASS signoff_top 3650 s | SIGNOFF PASS ire_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   total 4961 s, 0 failed

The top's verdict lines (``build/signoff_all/signoff_top.log``):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  parasitics   3 of 3 items passed, 108 s
   PASS  electrical   13 of 13 items passed, 110 s
   PASS  slack        42 of 42 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 122 s
   PASS  corners      11 of 11 items passed, 122 s
   PASS  placement    4 of 4 items passed, 126 s
   PASS  crossings    14 of 14 items passed, 140 s
   PASS  grid         7 of 7 items passed, 349 s
   PASS  bench        16 of 16 items passed, 431 s
   PASS  macros       7 of 7 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 487 s
   PASS  constrained  19 of 19 items passed, 487 s
   PASS  clocks       16 of 16 items passed, 488 s
   PASS  sdc          21 of 21 items passed, 490 s
   PASS  coverage     3 of 3 items passed, 592 s
   PASS  power        4 of 4 items passed, 652 s
   PASS  gatesim      24 of 24 items passed, 664 s
   PASS  rtl          7 of 7 items passed, 671 s
   PASS  routing      6 of 6 items passed, 797 s
   PASS  lvs          7 of 7 items passed, 830 s
   PASS  ir           2 of 2 items passed, 1089 s
   PASS  mutants      2 of 2 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 3643 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ire_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures of the top (``build/signoff/ire_top/report.json``):

.. code-block:: text

   slack setup/func/SS    0.044928 ns (at least 0), s_axis_wgt_tdata[53] to u_wgt_buffer.entry[118]$_DFF_P_/D
   slack hold/func/FF     0.010289 ns (at least 0), u_output.u_lane_odd.multiplier_1[3]$_DFF_P_/QN to u_output.entry_odd[30]$_DFF_P_/SI
   power total            350.8 mW on the run +test=workload +seed=1, mode func, corner TT
   ir drop/VDD            1.178 % (at most 1.5), 8.25 mV at u_part2 (386.526, 308.499)
   ir drop/VSS            1.3834 % (at most 1.5), 9.68 mV at u_part2 (386.718, 308.499)
   size cells             12185 cells (at most 21000), buffers and ties aside; 14000 planned
   coverage lines         99.809 % (at least 90), 1043 of 1045 covered; not rtl/top/ire_requant_lane.sv:76, rtl/top/ire_requant_lane.sv:77; see /v
   coverage branches      99.751 % (at least 90), 401 of 402 covered; not rtl/top/ire_requant_lane.sv:74 (else); see /var/cache/dereham/build13/si
   mutants all            100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
   mutants control        85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see /var/cache/dereham/build13/signoff/ire_top/mutants
   levels ire_part        build/signoff/ire_part/report.json says PASS

Own checks (``build/signoff_all/own_checks.log``): flat timing 328 of 328, every
judged partition port within budget in func and shift at SS and FF, worst
``u_part5/bcast_data[78]`` +76.9 ps against a budget of 329.4 ps; scan shift 8 of
8 partition chains and 17 of 17 top chains, capture through 40 closed gates in
the partition and 333 of 417 in the block; floorplan checks pass; SLVT 6.53 %
(partition) and 10.51 % (top); spares: partition 37 groups, every register
within 20 um, top 44 groups (770 cells, 72.81 um2), worst register 29.33 um
(rule 30 um).
