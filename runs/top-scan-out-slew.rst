Top scan-out slew: repeaters on long output nets
================================================

The whole sign-off of the top's ECO layout (commit 3dd0991) failed its
``electrical`` check on two pins, ``scan_out_7__port_buffer/A`` at 0.593 ns and
``scan_out_10__port_buffer/A`` at 0.571 ns against 0.32 ns.

The scan-out gate of a chain stands beside the chain's last register, and the
port buffer at its pin on the east edge. In that layout ``scan_out_gate_7``
(``AND2x4``) stood at (3.5, 135.0) um in the west strip and its buffer at
(486.3, 203.0) um: 550 um of wire behind one gate. The port buffers are added
after the last repair, so no repair saw these nets; a ``repair_design`` in the
ECO stage put its buffers beside the port buffers and made the slew worse
(0.85 ns).

Fix: ``flow/ire_top/port_buffers.tcl`` gives every output net that it makes
(driver to port buffer) repeaters when the Manhattan distance is over 120 um:
``BUFx4f`` cells at equal steps along the path that runs level from the driver
and then up or down to the buffer, each moved off a partition and its halo to
the nearest point of a channel or strip, then legalized. They are kept from
change, as the port buffers are.

Result: the first layout with them (commit of this record) added 13
repeaters; ``scan_out_7`` got four. The sign-off's ``electrical`` check on it
(run ``top-decks``) passes every item but the pending row, which it asks to
remove. The same layout missed setup by 3.8 ps on the output FIFO
(record "Top output FIFO: its multiplexers in the east strip"); the layout with that fix added 29 repeaters.
