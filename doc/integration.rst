Integration notes
=================

Siargaon-DIR is delivered as the top ``siargaon_dir``, which holds four
instances of one hardened ``dir_slice`` around a routing spine. The die-to-die
adapter abuts the bottom (spine) end of the top, where the ``d2d_``, APB, test,
clock and reset pins are. The mesh routers sit beyond the left and right die
edges, facing each slice's outer edge. Layout figures below are those of the
slice of run 06 and the top of run 07, both routed and extracted, unless they
name another run; the outline, pins and supply grid are the same in run 21,
the layouts after the repairs that followed release 1.2. The clock figures
below are run 21's, and the power and drop figures run 22's, from the same
layouts on the settled workloads.

Slice outline and pins
----------------------

The slice is a hard macro of 145.26 um by 231.12 um (core 143.10 um by 228.96
um, 1.08 um inside the outline). It uses M1 to M6, and its abstract
obstructs M1 to M6 over the whole outline, so the top crosses a slice only on
M7 and above. The eight SRAMs stand in two rows against the north and south
edges, and every signal pin faces the band between the rows.

All coordinates are in the N orientation, from the slice's lower left corner.

============ ====== =================================== ==== ========= =============
edge         x (um) ports                               pins layers    y span (um)
============ ====== =================================== ==== ========= =============
spine (west) 0      ``req_``, ``cpl_``, ``cfg_``,       205  M4 (118), 86.2 to 144.9
                    ``err_``, ``scan_``, ``test_mode``,      M6 (87)
                    ``clk``, ``rst_n``
outer (east) 145.26 ``inv_``, ``ack_``                  289  M4 (171), 86.1 to 144.9
                                                             M6 (118)
============ ====== =================================== ==== ========= =============

``clk`` is on M4 at y = 115.536 um, the middle of the band. The supply pins are
described under Supply.

Placement in the top
--------------------

The top die is 330.426 um by 494.100 um. Slices 0 and 1 stand east of the
spine in N, slices 2 and 3 west of it mirrored about the y axis, so every spine
edge faces the spine and the pin order along it is the same on both sides.
Slices 0 and 2 are at the spine end.

========== ====================== =============== ======================= =====================
instance   origin (um)            orientation     spine edge at x (um)    mesh pins
========== ====================== =============== ======================= =====================
u_slice0   (180.198, 14.976)      N               180.198                 right die edge
u_slice1   (180.198, 258.048)     N               180.198                 right die edge
u_slice2   (4.968, 14.976)        MY (FN in DEF)  150.228                 left die edge
u_slice3   (4.968, 258.048)       MY (FN in DEF)  150.228                 left die edge
========== ====================== =============== ======================= =====================

The floorplan leaves these spaces to the top:

============================= ================ =================================================
space                         size (um)        contents
============================= ================ =================================================
spine                         29.970 wide      router, request queues, completion merge, APB
                                               block, reset synchronizers
channel between slices        11.952 high      wires and a few buffers, no region of its own
outer strip                   4.968 wide       one buffer per mesh port, and each
                                               ``mesh_s<n>_`` pin on the die edge at the height
                                               and on the layer of the slice pin that it feeds
spine end                     14.976 high      the 444 spine-end pins on M3 and M5, on the
                                               bottom edge between x = 105.2 and 225.2 um
far end                       4.932 high       fill, decap and tap cells only
============================= ================ =================================================

The registers behind the die-to-die ports (the router's lanes and credit
registers and the completion merge's output lanes) are held to the bottom
10.26 um of the spine, beside the adapter's pins, in a region sized so that
they fill 30% of its rows. The rest of the top's logic is placed freely in the
spine. No standard cell is placed within 1.08 um of
a slice's spine or outer edge or within two rows (0.54 um) of its other edges.
Spine-end pins are kept clear of the M7 strap pairs, whose via stacks stand on
the bottom row's rail. The top routes signals on M2 to M7.

Supply
------

Each slice has one VDD and one VSS pin, each a set of 53 horizontal M6 straps
0.288 um wide that run from x = 1.08 to 144.18 um on a 4.32 um pitch, with VDD
0.48 um above VSS (VSS centres from y = 2.16 um, VDD from y = 2.64 um). Below
them the slice has M5 straps on the same pitch, M5 straps on a 2.16 um pitch
over the SRAMs reaching their M4 supply bars, and M1 and M2 rails.

The top connects to the slices as follows (document "Power grid of the top"
gives the derivation):

====== ======================== ========= ============== ==========================================
layer  shapes                   width     pitch          connection
====== ======================== ========= ============== ==========================================
M7     vertical VDD and VSS     0.544 um  10.952 um a    a pair on each slice's centre line and one
       straps                             pair           in each outer strip; each strap meets every
                                                         M6 pin of its rail through a via array
M8     horizontal straps, the   1.5 um    5 um a rail,   between M7 and M9; every bump pad covers
       rails alternating                  rails 2.5 um   three straps of its own rail
                                          apart
M9     vertical bundles of five 2.0 um    40 um a rail,  the top's supply pins, one bundle under each
       straps 1.2 um apart                VDD and VSS    bump column
                                          20 um apart
====== ======================== ========= ============== ==========================================

One slice draws 76.8 mW on the settled slice workload at 851 ps in the typical
corner, from the slice's whole sign-off of run 22. That is 110 mA at the
corner's 0.70 V, 58.7 mW of it in the eight SRAMs. The four slices draw
307.3 mW, and the top with its own logic 312.8 mW (sign-off of the top, run
22). The slice's
own static drop is 0.52% on VDD (3.6 mV) and 0.41% on VSS against its 1% share
of the 3% limit. These power and drop figures are
estimates (see Estimates).

The integrator must place the bumps of each rail on a 40 um grid, the rows 20 um
above the top's lower edge and the columns of the two rails 20 um apart with a
VDD column on the top's vertical centre line, since the M8 straps and the M9
bundles follow that grid. With each bump taken as a 16 um pad, the top's own
static drop is 1.40% on VDD and 1.18% on VSS, so the sum with the slice's drop
is 1.92% and 1.59% against 3% (run 22).

Clock
-----

``clk`` enters at the spine end. The top's tree taps each slice clock pin
earlier than the top's registers by the slice's mean register latency, which
the slice's timing views give as their clock tree path: 228.2 ps at SS, 172.3
ps at TT and 141.7 ps at FF (run 21). The port budgets count from that
mean, so that a slice's port registers and the top's registers beside them
clock together. ``pclk`` reaches only the top's APB block.

The slice pins of run 21, timed by the project's clock network
script on sign-off's parasitics of the routed top (late arrival of the rising
edge with the 5% derates), and how much later the top's own ``clk``
registers are clocked on average:

========== ================ ================ =========================
instance   SS arrival, slew FF arrival, slew top registers after the
                                             pin, SS / FF
========== ================ ================ =========================
u_slice0   201.8, 26.8 ps   144.9, 17.3 ps   212.3 / 140.1 ps
u_slice1   187.2, 26.8 ps   136.1, 17.8 ps   226.9 / 148.9 ps
u_slice2   201.9, 26.9 ps   145.0, 17.4 ps   212.1 / 139.9 ps
u_slice3   187.3, 26.9 ps   136.2, 17.9 ps   226.7 / 148.7 ps
========== ================ ================ =========================

The four pins are tapped within 14.7 ps of each other at SS and 8.9 ps at FF,
``u_slice1`` and ``u_slice3`` earlier.
In flat timing of release 1.2's layout (run 16) the lower slices' registers
were clocked 27.6 ps (SS) and 10.0 ps (FF) after the top's on average, and the
upper ones 13.4 and -0.8 ps. Every slice pin meets flat setup and hold in
every instance (the document "Port budgets", section "Flat timing"), but a top
that moves the taps must time flat again.

Reset and initialization
------------------------

``rst_n`` resets the main domain and ``presetn`` the APB domain. Both are
asynchronous and active low, and each enters a two-stage synchronizer on its
own clock, so both clocks must run while either is asserted. The adapter and
the mesh take ``rst_n`` as the link reset of every channel.

At power-on:

1. Run ``clk`` and ``pclk``, and assert ``rst_n`` for at least 8 ``clk``
   cycles and ``presetn`` for at least 4 ``pclk`` cycles.
2. Release both. Every endpoint inside the top leaves reset within 8 cycles
   after ``rst_n`` rises at the pin. The adapter and the mesh must leave reset
   within 8 cycles too, and send no credit pulse earlier than 16 cycles after
   ``rst_n`` rises.
3. Each slice writes the invalid word into all 256 rows of its eight SRAMs, one
   row a cycle. ``STATUS.READY`` rises 272 cycles after ``rst_n``.
4. Software writes ``CONTROL`` with the die number and ``ENABLE`` = 1, before
   or after ``READY`` rises. The APB side sends the word again when ``READY``
   rises, so an early write is not lost.
5. With ``READY`` at 1 and ``ENABLE`` set, the top returns 8 pulses on each bit
   of ``d2d_req_credit``, one a cycle, and the adapter may send requests.

``rst_n`` alone, in mid-traffic, empties the directory and every queue and
credit counter, and clears the error counters and the error log. The APB
registers keep their values, and ``CONTROL`` is sent again when ``READY``
rises, so software need not write it again. Before request credits return,
every agent on every die must have dropped each line homed on this die and
cancelled its pending requests and acknowledgments (the document "Siargaon-DIR
interface", section "Contract with the agents on rst_n").

``presetn`` alone keeps ``CONTROL`` and the main domain's configuration while
``READY`` is 1. A transfer in flight completes, the main domain keeps
``ENABLE`` and ``DIE``, and traffic goes on. The other APB registers return to
their reset values, so ``IRQ_ENABLE`` must be written again, and
``apb_pready`` is 0 until the synchronized ``presetn`` ends. ``STATUS``, the
counters and ``ERROR_LOG`` read their reset value until the first status word
after the release, at most 6 ``pclk`` cycles after ``presetn`` rises at the
pin, and ``IRQ_STATUS[0]`` is set again then if ``UNCONTAINED`` is 1. ``CONTROL`` takes
its reset value only when ``presetn`` is asserted while ``READY`` is 0, which
is the case at power-on and when ``rst_n`` is asserted at least three ``pclk``
cycles before ``presetn`` ends.

Links and credits
-----------------

Every channel is a valid and flit pair from sender to receiver and a credit
pulse line back, one pulse for one credit. A sender sends only while it holds a
credit, and it holds a credit from the cycle in which the pulse is at its pin.
While ``rst_n`` is asserted, senders clear their credit counters and
receivers discard what is in flight. After it, each receiver returns its
initial credits as single pulses, one a cycle. Formats are given in the
document "Siargaon-DIR interface".

========================= ============================ ============== ============== ===================
link                      top ports                    sender         receiver       initial credits
========================= ============================ ============== ============== ===================
request to queue ``n``    ``d2d_req<l>_valid``,        adapter        ``u_queue<n>`` 8 per queue, after
                          ``d2d_req<l>_flit``,                                       ``READY`` and
                          ``d2d_req_credit[n]``                                      ``ENABLE``
completion on lane ``l``  ``d2d_cpl<l>_valid``,        merge          adapter        set by the adapter,
                          ``d2d_cpl<l>_flit``,                                       at most 15
                          ``d2d_cpl<l>_credit``
invalidation branch ``b`` ``mesh_s<n>_inv_valid[b]``,  ``u_slice<n>`` mesh           set by the mesh, at
                          ``mesh_s<n>_inv_flit_b<b>``,                               most 15
                          ``mesh_s<n>_inv_credit[b]``
acknowledgment            ``mesh_s<n>_ack_valid``,     mesh           ``u_slice<n>`` none: one a cycle,
                          ``mesh_s<n>_ack_msg``                                      always accepted
slice request (inside)    none                         ``u_queue<n>`` ``u_slice<n>`` 4, after the sweep
slice completion (inside) none                         ``u_slice<n>`` merge          4
========================= ============================ ============== ============== ===================

The adapter applies the slice hash and sends on either lane only while it holds
a credit of queue ``hash(line)``. A request flit that arrives without credit is
dropped and counted in ``FLIT_DROP``, and no pulse is returned for it. That
includes a flit sent one or two cycles before its pulse is at
``d2d_req_credit``, while the pulse is still on its way.

Software
--------

Write ``CONTROL`` with the die number and ``ENABLE`` = 1, then poll
``STATUS.READY``. Enable ``IRQ_ENABLE[0]`` to be told of an uncontained error,
read ``ERROR_LOG`` for its set, way and slice, and clear ``IRQ_STATUS[0]`` by
writing 1. The counters saturate at 65,535 and are cleared only by ``rst_n``.

Scan
----

``test_mode`` = 1 and ``scan_en`` = 1 select scan shift, timed at 5 ns on both
clocks. The chains were stitched by location after global placement:

======= ============================================ ===================
chains  path                                         flops a chain
======= ============================================ ===================
0 to 7  ``scan_in[k]``, chain ``k`` of ``u_slice0``, 5,876, or 5,880 for
        ``u_slice1``, ``u_slice2``, ``u_slice3``,    chains 3 and 7
        ``scan_out[k]``
8 to 11 the top's ``clk`` registers                  917 or 918
12      the top's ``pclk`` registers                 136
======= ============================================ ===================

Each slice chain holds 1,469 flops (1,470 in chains 3 and 7), from the slice
of run 06. The top's chains are those of run 07. A full load takes 5,880 shift
cycles, 29.4 us at 5 ns. No chain ends on the first stage of a synchronizer.

Hand-off views
--------------

``make views`` collects the hand-off views into ``build/views`` from the
routed and extracted databases that sign-off judges: for the slice its LEF
abstract, GDS, netlist, SPEF, Liberty at SS, TT and FF and the SDC of each mode
and corner; for the top its GDS with the four slices merged, netlist, SPEF and
SDCs; and the flat timing reports of both levels with the port slack table of
every slice port in each instance. ``MANIFEST`` gives each file's stage,
database and sha256, and refuses an SDC view that sources a file or calls the
sign-off's SDC helper. The Liberty views are each written in a session with one
corner loaded and from constraints without a driving cell, and their clock tree
path is the mean clock arrival at the slice's registers. The top uses exactly
these slice views for all four instances. The SRAMs have no layout of their own
in the GDS.

Hand-off constraints
--------------------

The project's constraints count every port budget from the clock arrival at the
register nearest the mean of the level's tree. They find that register through
the sign-off's SDC helper (``at_mean_arrival``), which only the build machine
has. The SDC views are therefore plain SDC, written by
``scripts/handoff_sdc.tcl`` from the routed level and its SPEF, one file for
each mode and corner:

========================================== ===== ====== =======================================
file                                       mode  corner Liberty
========================================== ===== ====== =======================================
``dir_slice/dir_slice_func_ss.sdc``        func  SS     SS cell libraries
``siargaon_dir/siargaon_dir_func_ss.sdc``  func  SS     SS cell libraries, ``dir_slice_ss.lib``
``dir_slice/dir_slice_func_tt.sdc``        func  TT     TT cell libraries
``siargaon_dir/siargaon_dir_func_tt.sdc``  func  TT     TT cell libraries, ``dir_slice_tt.lib``
``dir_slice/dir_slice_func_ff.sdc``        func  FF     FF cell libraries
``siargaon_dir/siargaon_dir_func_ff.sdc``  func  FF     FF cell libraries, ``dir_slice_ff.lib``
``dir_slice/dir_slice_shift_ss.sdc``       shift SS     SS cell libraries
``siargaon_dir/siargaon_dir_shift_ss.sdc`` shift SS     SS cell libraries, ``dir_slice_ss.lib``
``dir_slice/dir_slice_shift_tt.sdc``       shift TT     TT cell libraries
``siargaon_dir/siargaon_dir_shift_tt.sdc`` shift TT     TT cell libraries, ``dir_slice_tt.lib``
``dir_slice/dir_slice_shift_ff.sdc``       shift FF     FF cell libraries
``siargaon_dir/siargaon_dir_shift_ff.sdc`` shift FF     FF cell libraries, ``dir_slice_ff.lib``
========================================== ===== ====== =======================================

Each file is resolved in a session with its own corner alone, as sign-off
times it, and names in its first lines the constraints, the netlist and SPEF
with their sha256, and for the top the slice view it was timed with. It also
names the reference register of each clock and the clock's late and early
arrival there. That late arrival is added to every ``-max`` input delay and
taken off every ``-max`` output delay, and the early arrival likewise for
``-min``, which is how OpenROAD's timer, used by sign-off, times a reference
pin (with no reconvergence credit between that pin and a path's own
registers). The clocks, uncertainty, case analysis, derates, driving cell,
loads and exceptions are carried over as written, with their Tcl variables
replaced by values, and the comments stay in place. Each file ends with
``set_propagated_clock [all_clocks]``, because its budgets include the tree's
arrival and mean nothing on an ideal clock.

The numbers hold only for the layout named in the header. A new layout, a
new extraction or an ECO moves the reference arrival, and the files must be
written again (``make views`` does so whenever the routed database changes).
The top's files also assume the slice views of the same release.

``make views`` times each level with its own constraints and with each
hand-off file, in every mode and at every corner, and every port must have the
same setup and hold slack in both, within 0.01 ps. The result is in
``timing/handoff_sdc_dir_slice.rst`` and ``timing/handoff_sdc_siargaon_dir.rst``.

Estimates
---------

``fakeram_256x128`` has a typical Liberty view only, read at every corner with
a 10% derate, and its power is that view's plus the specification's 4 mW per
macro. These figures rest on it and are estimates:

- the slice's power (76.8 mW), its current and the top's total power,
- the static IR drop of both levels,
- the timing of every path that starts or ends at an SRAM, inside the slice
  (setup +20.4 ps at SS and hold +2.1 ps at FF over the whole slice in its
  sign-off of run 21).

No slice port path passes through an SRAM, so the port budgets, the flat slack
at the slice pins and the clock taps above are not estimates.

Open items
----------

The project's list of pending sign-off misses is empty. Release 1.2 (run 17,
commit 575bbd2) is signed off at both levels with the sign-off's release bars,
as release 1.1 (run 13, commit fab2655) and release 1.0 (run 10, commit
e38f034) were. Run 21, the layouts after the four repairs that followed
release 1.2, is signed off at both levels with the sign-off's release bars
(commit c6eaf56) and meets every target, but is not a release. The figures
that rest on the typical-only SRAM model (see Estimates) stay estimates.
The other limits of what was checked (sampled DRC windows, LVS by tracing
without device extraction, mutant survivors, compare points resting on random
cycles, livelock) are listed with their figures under Open items on the
project's front page.
