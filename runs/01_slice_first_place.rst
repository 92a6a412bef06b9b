Run 01: first full-size slice
=============================

The first slice RTL, with 96 table entries, was synthesized at full size and
taken through floorplan, scan swap, power grid, global placement, scan stitch
and placement with repair.

====================== ==========
figure                 value
====================== ==========
synthesized cells      78,472
registers              14,244
placed cells           91,824
utilization            63.6% at floorplan, 66.5% placed
SLVT share             22.9%
WNS / TNS              -35.7 ps / -4,760 ps
====================== ==========

The worst path ran from ``u_intake.read_slot[0]`` to
``u_table.g_entry[36].count[3]``: the same-cycle match, allocate and
acknowledgment update, about 30 levels. ``read_slot`` fanned out to 47 loads
after one buffer before the compare and reduce into every entry's count,
predecessor, state, generation and tail. The next misses were
``u_lookup.job_pointers`` into the entry counts (-22.8 ps) and the ECC decode
after the macro read (-21.7 ps).

The slice also held about 27,000 more cells than the planned 65,000, about 580
a table entry. Both led to run 02.
