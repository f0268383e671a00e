Top routing
===========

The first global route of ``ire_top`` stopped with an overflow of 4,112
(GRT-0232). The router reported that 1,531 nets had to cross the edge from
(0, 224.6) to (12.5, 253.7) um, beside ``u_part3``, over 1,297 tracks. With
the platform's reserve of 25 % left out on M2 to M7 the overflow was 0, but
repair at global routing then added 7,752 buffers in 7,023 nets:

.. code-block:: text

   [INFO RSZ-9972] Found 6541 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 7752 buffers in 7023 nets.

The router buffers every net over a hardened block against crosstalk, which
no sign-off limit asks for. That setting is now left out (``tools/``), and
repair inserts about 250 buffers. The incremental routes after repair still
went round the channel mouths, so the slow corner lost up to 200 ps after
repair had met it, and ``grt_repair.tcl`` repairs once more. At global
routing the top then missed by 119 ps, and the detailed router left 1,151
violations, all within 12 um of the west edge at y = 252 to 256 um
("more nets than tracks").

The west pins were the cause: the pin placer had packed 302 of them into
y = 240 to 260 um, at the top of the centre slot's height. ``pins.tcl`` now
places the stream buses evenly over the 119 um. The detailed router then left
seven violations, all between two clock nets and the keep-out's blockage at
x = 211.84 um. Cells now stay a row and 0.54 um further from the keep-out,
and the route closed with none. The final extraction then missed setup by
15 ps on 15 stream input registers, which had lost 25 to 30 ps from the
global routes. With repair margins of 30 ps (setup) and 10 ps (hold), the
final layout meets both modes.

.. list-table::
   :header-rows: 1

   * - run
     - global route WNS, slow (ps)
     - overflow
     - DRC after detailed routing
     - final WNS / TNS, slow (ps)
   * - 25 % reserve
     - failed
     - 4,112
     -
     -
   * - no reserve, crosstalk buffering
     - -208.7
     - 0
     -
     -
   * - no crosstalk buffering, second repair
     - -118.8
     - 0
     - 1,151
     -
   * - pins spread
     - +17.3
     - 0
     - 7
     -
   * - keep-out margin
     - +8.5
     - 0
     - 0
     - -15.3 / -89.1
   * - repair margins
     - +16.3
     - 0
     - 0
     - +22.4 / 0

Unchecked: the layout without the reserve has not been run through the
sign-off's own DRC deck, and the other partition views that followed were
taken in the run top-final of ``runs/runs.csv``.
