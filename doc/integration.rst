Integration notes
=================

Siargaon-DIR is delivered as the top ``siargaon_dir`` with four instances of
one hardened ``dir_slice``. The adapter abuts the bottom (spine) end of the top,
where the ``d2d_``, APB, test, clock and reset pins are. The mesh routers sit on
the left and right die edges facing each slice's outer edge.

Clocks and resets
-----------------

``clk`` (851 ps) and ``pclk`` (10 ns) are asynchronous to each other. Both
must run while ``rst_n`` or ``presetn`` is asserted, because both resets are
synchronized on their own clock. ``rst_n`` must be asserted for at least 8
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles.

Link start-up
-------------

After ``rst_n`` rises, the adapter and the mesh must leave reset within 8
cycles and send no credit pulse earlier than 16 cycles after it. The top
returns its first ``d2d_req_credit`` pulses only after ``STATUS.READY``-level
start-up (272 cycles) and after software has written ``CONTROL`` with
``ENABLE`` set. Every agent on every die must drop the lines homed here on
``rst_n``, as the interface document states.

Software
--------

Write ``CONTROL`` with the die number and ``ENABLE`` = 1, then poll
``STATUS.READY``. Enable ``IRQ_ENABLE[0]`` to be told of an uncontained error,
read ``ERROR_LOG`` for its set, way and slice, and clear ``IRQ_STATUS[0]`` by
writing 1. The counters saturate at 65,535 and are cleared only by ``rst_n``.

Test
----

``test_mode`` = 1 and ``scan_en`` = 1 select scan shift at 5 ns on both clocks.
Scan chains 0 to 7 run through all four slices, chains 8 to 11 hold the top's
``clk`` registers and chain 12 its ``pclk`` registers.

Hand-off views
--------------

The slice abstract (LEF) and its Liberty views for SS, TT and FF are written
from the routed slice into ``build/dir_slice/abstract``, each view in a session
with one corner loaded and from constraints without a driving cell. The views'
clock tree path is the mean clock arrival at the slice's registers. Each level
also leaves ``final.gds``, ``final.v``, ``final.spef`` and ``final.def`` in its
build folder, and the top uses exactly these slice views for all four
instances.

Power
-----

The top's supply pins are its M9 straps, VDD and VSS each 1.6 um wide on a
40 um pitch, the two rails 20 um apart. Below them, the M8 straps are 1.6 um
wide on a 20 um pitch and the M7 straps 0.544 um wide on a 10.8 um pitch. The plan (section Power) feeds the M8
and M9 mesh at bump sites at a 40 um pitch; the static IR-drop analysis takes
one feed point a bump, each rail's bumps on a 40 um by 40 um grid over its own
M9 straps, the first row 20 um above the die's lower edge (the sign-off
configuration's ``[power]`` sources, written by ``scripts/bump_sources.py``
from the routed layout and checked against it by ``make top-bumps``). A bump
map with fewer sites than this raises the drop. The slice's supply pins are its
M6 straps, which the top's M7 straps cross with vias.
