Partition sign-off: static drop and port buffers
================================================

The first routed partition (run ``part-first``, commit fc458b7) met timing at
sign-off (setup +36.8 ps at SS, hold +10.4 ps at FF) and had no router or DRC
markers, but failed two checks that are the layout's:

.. code-block:: text

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.3433 % (at most 1), 16.4 mV at _30735_ (34.29, 73.17)
            fail drop/VSS: 2.3236 % (at most 1), 16.3 mV at clkbuf_4_3__f_clk (34.182, 73.44)
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_en, scan_out[0], ...

Static drop
-----------

The worst drop lay in the 20 um spine between the bank columns, and the rest
of the core read 6 to 11 mV. With M3 straps every 10.8 um only one pair
crossed the spine, because the next fell in the east bank column's halo, and
the rails (18 nm on M1 and M2) carried the spine's current up to 12 um to it.
Each strap crossing has a single cut, so the straps' pitch also set the
number of vias.

Variants of the grid were rebuilt on the routed database and solved with the
sign-off run's instance powers, the kit's sheet resistances and sources along
the M5 pins. This estimate read 2.76 % where sign-off read 2.34 %:

.. list-table::
   :header-rows: 1

   * - M3 pitch
     - M4 pitch
     - estimated worst drop
   * - 10.8 um
     - 10.8 um
     - 19.3 mV, 2.76 %
   * - 5.4 um
     - 10.8 um
     - 8.7 mV, 1.24 %
   * - 5.4 um
     - 5.4 um
     - 5.7 mV, 0.81 %

Both pitches were set to 5.4 um, the pitch of the M5 supply pins, so the pins
that the top connects to are unchanged. Global routing stayed free of
overflow (M3 at 26.5 % and M4 at 28.6 % of their tracks, from 26.2 and 28.8 %)
and detailed routing clean.

Port buffers
------------

``scan_en`` drove three ``scan_out`` gates and two repair buffers, and each
``scan_out`` port was driven by its gate directly. The flow's port buffering
runs before the chains are stitched, while ``scan_out`` is still tied, and the
buffer it put on ``scan_en`` was rebuilt by the placement and routing repairs.
After the setup repair at placement, every port that switches now meets
exactly one buffer (16 added for ``scan_in`` and ``scan_out``, 187 kept), and
the buffers and port nets are marked so that later repairs keep them.

Result
------

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``part-first``
     - ``part-grid54``
   * - drop (VDD)
     - 2.34 %
     - 0.73 %
   * - port_buffers
     - 9 ports failing
     - passed
   * - setup WNS at SS
     - +36.8 ps
     - +38.9 ps
   * - hold WNS at FF
     - +10.4 ps
     - +9.4 ps
   * - clock skew, port registers off the mean
     - 37.0 ps, 25.5 ps
     - 27.9 ps, 18.1 ps
   * - placed cells
     - 31,243
     - 31,160

Placement read +8.4 ps of setup, against +34.4 ps before the grid and the
port buffers changed, and the repair after the tree recovered it. The drop was estimated with the sign-off
run's activity, which has no glitches, and the macros' power as the
specification sets it.

With ``test_mode`` listed as an unread input (commit 380937e), the whole
sign-off of this layout ends OPEN: 26 checks pass and only ``mutants`` stays
open, on the pending list, at 23 of 30 mutants caught. That check judges the
benches, and the layout leaves it unchanged.
