Run 02 and 03: match loop and table size
========================================

The match loop was shortened in the RTL: the late decisions (match, victim)
were taken off the clock-gate enables, the acknowledgment entry register was
duplicated, the tag compares for bypassed rows were computed a cycle early,
the expected count was split over cycles 5 and 6, and the intake head was held
in a fixed slot. ``ACK_ENTRIES`` was set to 60 from run 01's count, and the top
was placed on the real top RTL with the slice's abstract.

At 60 entries the placed slice held 61,890 cells, about 575 placed cells an
entry, so ``ACK_ENTRIES`` was set to 65, its final value (run 03).

============================== =========== =========== ===========
figure                         run 01      run 02      run 03
============================== =========== =========== ===========
``ACK_ENTRIES``                96          60          65
slice synthesized cells        78,472      55,971      59,349
slice placed cells             91,824      61,890      65,431
slice utilization, placed      66.5%       64.9%       65.0%
slice SLVT share               22.9%       12.8%       14.7%
slice WNS (ps)                 -35.7       +50.1       +52.9
top own placed cells           --          13,128      13,292
top WNS on clk (ps)            --          +90.7       -12.8
top TNS on clk (ps)            --          0           -17.3
top SLVT share                 --          12.7%       12.6%
slice channels (um)            --          11.964      11.952
spine width (um)               --          29.970      29.970
============================== =========== =========== ===========

Run 03's slice worst path is ``u_completion.lookup_lower`` to
``u_table.g_entry[34].way_valid`` at +52.9 ps (22 levels, 731 ps of arrival).
The top's worst is ``u_slice3`` to ``scan_out[0]`` at -12.8 ps in the ``func``
mode: chains 0 to 7 end in ``u_slice3``, the slice farthest from the test pins,
and the slice budget leaves the spine about 85 ps for 400 um. The second is
``u_merge.g_buffer[0].count_q[2]`` to ``u_merge.g_buffer[3].owed_q[2]`` at
-4.5 ps. Both lie inside the 5% goal (-43 ps). The scan-out budget is an item
for the rebudget after flat timing.

Not checked: hold at either level, and timing with a clock tree, since neither
level has one yet.
