ECO stage
=========

A change in metal only is built from the spare cells already placed in a
released layout, and lands on the base layers of the wafers held. The stage
works on copies in ``build/eco/LEVEL/NAME`` and leaves the released RTL,
scripts and databases as they are. Its folders follow the flow's own layout
(``results/asap7/LEVEL/base``), so that the flow's merge, the partition's
views and the top's flat timing read them as they read a flow run.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - work
   * - ``eco-digest-part``, ``eco-digest-top``
     - digest of the released base layers into ``eco/base`` (at a release)
   * - ``eco-base-part``, ``eco-base-top``
     - make rebuilds the released database, which must equal the digest
   * - ``eco-base-case``
     - the digest check on a copy with one cell moved by one site, which must fail
   * - ``eco-part``
     - ``ECO_PART_PATCH`` on a copy of the partition, with its views
   * - ``eco-top``
     - a copy of the top with the changed partition (``ECO_TOP_PART``) and ``ECO_TOP_PATCH``, if set
   * - ``eco-rehearsal-part``, ``eco-rehearsal-top``
     - the rehearsal, ``eco/rehearsal_part.json`` carried through the top with ``eco/rehearsal_top.json``
   * - ``eco-cases``
     - the stage's own checks on bad inputs, which must fail

``ECO_NAME`` (default ``rehearsal``) names the copy. The sign-off judges a
copy by ``signoff/ire_part_eco.toml`` and ``signoff/ire_top_eco.toml``,
whose ``[vars]`` name the folders.

Base layers
-----------

The digest holds every instance of a level (taps, fill and spares too) by
name, master, origin and orientation, sorted by name, gzipped in
``LEVEL.table.gz``. ``LEVEL.digest`` holds its SHA-256, the router's and
synthesis's versions and the thread count pinned in the level's flow. The
check lists the first ten instances that differ. After a patch, the same
check runs with names left out, because a taken spare flip-flop takes its
register's name: every cell must keep its master, place and orientation.

Patches
-------

A patch (``eco/*.json``) names released nets (``net:``), nets it makes
(``new:``), gates by function, spare flip-flops with the register whose clock
net they join (``clock_like``), sink pins that move (``rewire``) and released
gates no longer needed (``unused``). ``plan.py`` takes for each gate the free
spare of its function with the least summed distance to the pins of its
nets, or a composition of free spares where the function has none left
(a buffer from two inverters, NAND2 from AOI21 with B low, and so on).
``taken.rpt`` lists each spare, its function, its new name and the distance
to the farthest net it joins, and the registers left outside the scan
chains. ``apply.tcl`` takes dont_touch off a spare before any of its pins
changes, and stops if a pin of a dont_touch cell would change.

Routing
-------

Nets whose pins changed are sorted into new nets, reduced nets (a pin left),
which lose their wiring, and extended nets (pins added only), which keep it.
Every other net, the clock nets first, is held: in a scratch session read
from DEF it becomes special, with its shapes as special wires. A first
session routes the extended nets, and ``branch.py`` keeps their released
wiring and adds only the router's path from each new pin to the released
metal, because the router also moved a trunk of the clock leaf that it
extended. A second session, with those held too, routes the new and reduced
nets, and ``splice.py`` puts their wiring into the patched DEF. The fill is
never taken out, so it stays as released.

``finish.tcl`` reads the spliced DEF, puts dont_touch back, and stops on an
unconnected supply pin, an open or loop in the wiring, a routing violation
anywhere in the layout or an antenna violation. The parasitics come from a
session loaded as the final stage loads its own. ``eco_wiring_compare.py``
then requires every untouched net's wiring to equal the release, and every
extended net to keep all of its released metal.

Views
-----

The partition's views are written again by its own views target, a corner a
session, and ``eco_views_compare.py`` compares every arc table and the
insertion delay (the clock tree path arcs) with the released views. An arc
that differs by more than 1 ps, or is missing, fails, and so does an
abstract whose size or pins differ.
