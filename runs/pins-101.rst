Top pins clear of the corners (release 1.0.1)
=============================================

In release 1.0 the pin placer had packed the west pins that ``pins.tcl`` did
not place into the die's corners: all 17 scan inputs and ``apb_pwdata[31:16]``
within 2.6 um of the south edge (``scan_in[16]`` at 1.356 um) and
``apb_paddr[1:0]`` at the north edge. ``scripts/pin_plan.py`` now judges a
clearance of 12 um from the north and south edges, and fails on the 1.0 layout
with 35 pins.

``pins.tcl`` now places every west pin. The streams and ``rst_n`` stay on M4
as before, and the other pins go on M6, clear of the M6 straps' rows. Both
runs below start from the floorplan of the same netlists; the partition was
rebuilt from the commented constraints of f51ec04 with the same netlist and
final DEF (SHA-256 ``59243cd2`` and ``d18eccce``).

The first try put the APB band over the lower half of the centre slot's
height, beside the APB registers. The router's input and hold buffers of those
pins then crowded the west strip next to the weight stream's skid buffer, and
the mux ahead of ``u_wgt_buffer.entry[1][28]`` was placed 42 um south of its
register in the channel (``AO32x1`` driving 11.8 fF at a slew of 152 ps):

.. code-block:: text

   eco.tcl repaired: slow setup worst slack 39.9 ps, TNS 0.0 ps, hold worst slack 26.4 ps
   eco.tcl routed: slow setup worst slack 20.8 ps, TNS 0.0 ps, hold worst slack 26.4 ps
   u_wgt_buffer.entry[1][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1287.83 1266.98   20.85 (MET)

The second run, the one committed at d9f2add, moves the APB band below the
centre slot, so that it ends at the horizontal channel that leads to the APB
registers. Scan inputs whose partition pin is level with the band go just
below it.

.. list-table::
   :header-rows: 1

   * - run
     - APB band
     - 3_place setup
     - 5_1_grt setup
     - 7_eco setup, hold
   * - top-53 (release 1.0)
     - left to the pin placer, 125 to 135 um
     - -253.0 ps
     - +31.3 ps
     - +34.3 ps, +9.5 ps
   * - top-pins-slot (first try, not committed)
     - 133.4 to 190 um, inside the slot's height
     - -87.7 ps
     - +25.9 ps
     - +20.8 ps, +10.1 ps
   * - top-pins-101 (d9f2add)
     - 99.9 to 132.9 um, below the slot
     - -356.7 ps
     - +27.0 ps
     - +30.9 ps, +11.8 ps

On top-pins-101 the worst endpoint is ``u_res_buffer.entry[0][27]`` at
+30.9 ps. Every top pin stands at least 12 um from the north and south edges
(lowest ``scan_in[15]`` at 97.3 um, highest ``scan_in[5]`` at 267.6 um), the
committed feed points equal those of the new layout, and the top's floorplan
check passes 14 of 14. The sign-off's figures on this layout are in
``runs/signoff-101.rst``.
