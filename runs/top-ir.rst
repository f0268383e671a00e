Top static drop: partition pins, M8 rows and bump pads
=====================================================

The first sign-off of the routed ``ire_top`` failed its drop by a factor of
four:

.. code-block:: text

    fail drop/VDD: 6.247 % (at most 1.5), 43.7 mV at u_part2 (403.752, 321.999)
    fail drop/VSS: 5.499 %, at u_part2

Cause
-----

The partitions draw 51.07 mW each, 97 % of the die's 421 mW. The sign-off's
analysis puts a partition's current into each of its 27 M5 supply pins of a
rail at the pin's middle, 2.7 mA a pin, and the worst node was that middle
point of a ``u_part2`` pin. The pin is 0.12 um wide, and the top's M6 pairs,
5.4 um apart, crossed it 2.2 um below and 3.2 um above the middle, each
crossing with two V5 cuts:

.. code-block:: text

    M5,403.7520,319.7670,M5,403.7520,321.9990,1.550e-03
    M5,403.7520,321.9990,M5,403.7520,325.1670,1.151e-03
    M5,403.7520,319.7670,M6,403.7520,319.7670,1.175e-03

The 2.2 um of pin alone (8.6 ohm) cost 13 mV. The top's own cells in the
channel beside ``u_part2`` read 0.690 V, so about 10 mV lay between the bumps
and the M6 straps and 34 mV between the straps and the pins' middles. The
feed was weak as well: each bump was one point on one strap, and the
generator saw only the M9 straps written as special wires, every fourth or
fifth one, so a point stood up to 5 um from its bump.

Fix
---

Over each partition a macro grid of its own replaces the top's M6. It keeps
the pairs at 5.4 um and adds a band of five pairs at 0.768 um across the
partition's middle, so that each pin has a crossing of its rail 0.19 um from
its middle and four more within 3.3 um, and carries M7 at 5.4 um to take the
band's current up to M8 (the channels keep M7 at 10.8 um). M8 and M9 went
from 1.6 um straps at 10.8 um to 2.0 um straps at 6.056 and 6.0 um. The M8
pitch is a 21st of the partitions' row pitch, so one offset puts a VSS and VDD
pair over the middle of every row. Before that alignment the worst VSS node
sat under a row whose M8 VSS strap was 3 um off.

The bump generator now reads the straps under ``PINS`` too and models each
bump as a 16 um pad: points 2 um apart on every strap of its rail under the
pad. The VDD and VSS bumps of a site stand 12.5 um west and east of it, so
that the two pads of a site do not overlap; the integration guide (Power)
states this for the SoC.

.. list-table:: Drop, % of the supply
   :header-rows: 1

   * - run
     - grid
     - feed
     - VDD
     - VSS
   * - sign-off of the routed top
     - as built
     - one point a bump
     - 6.25
     - 5.50
   * - ``top-ir-band``
     - band, M7 5.4, M8 and M9 2.0 at 7.2
     - pads on the sites
     - 1.34
     - 1.46
   * - ``top-ir-rows``
     - and M8 at 6.056 over the rows, M9 at 6.0
     - pads on the sites
     - 1.20
     - 1.19
   * - ``top-ports-place``
     - same, rebuilt top
     - pads 12.5 um either side
     - 1.25
     - 1.19
   * - ``top-ports-place``, one point
     - same
     - one point a bump, nearest strap
     - 2.03
     - 1.91
   * - ``top-ir``
     - final layout, M7 at 5.4 um over the partitions only
     - pads 12.5 um either side
     - 1.25
     - 1.11

The first two grid rows were built by pdngen on the routed database with its
grid removed, and judged by ``signoff --only grid,power,ir`` on that DEF. The
last rows are rebuilt tops. Global routing stayed at 0 overflow, with M6 and
M7 at 4.1 % and 2.9 % of their tracks when M7 was at 5.4 um everywhere.

Unchecked
---------

The partition was rebuilt while this ran, and until its sign-off ran again
its report belonged to the GDS before that, so the runs above gave each
partition its last sign-off power (51.07 mW) with ``power.macro_mw`` in a copy
of the configuration. Once the partition's new report was written, the
project's own configuration read the same drop on the final layout
(``signoff run signoff/ire_top.toml --only grid,power,ir``), with each
partition at the 51.05 mW of its own run and 420.9 mW in all:

.. code-block:: text

    PASS  ir           2 of 2 items passed, 411 s
    VDD  Percentage drop  : 1.25 %
    VSS  Percentage drop  : 1.11 %

The new grid has not been through the
sign-off's DRC deck: the band's 0.096 um M6 spacing is the one the 5.4 um
pairs already used, and the M8 and M9 straps keep 1.0 um at 2.0 um width.
