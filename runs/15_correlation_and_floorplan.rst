Run 15: correlation with sign-off, port budgets and the top floorplan, trials
=============================================================================

Release 1.1 (run 13) passed sign-off, but its layout flow repaired and reported
on parasitics and port budgets that sign-off does not use, and made up the
difference with margins: 20 ps of hold on the routed top, 8 ps and 40 ps of
hold at the ports. The top placed 2,056 hold cells, its tree had 420 buffers,
85.9 ps of skew and 54.2 ps of clock slew at TT, and its setup moved by up to
65 ps with each new slice view. The trials below change the layout flow only,
from the same RTL, constraints and outlines. Flow figures are the final report
at SS (setup) and over SS and FF (hold); sign-off figures come from ``signoff
run --only slack,clocks,electrical`` on the trial's own build.

Correlation
-----------

``make correlation`` (``scripts/correlation_slack.tcl``,
``scripts/correlation.py``) compares the flow's final SPEF with sign-off's net
by net, and the flow's slack with sign-off's on sign-off's 200 worst hold ends
at FF and 200 worst setup ends at SS. Wire delay is the Elmore delay from the
driver to its worst load; differences are the flow's minus sign-off's, in ps.

Release 1.1, the flow's own extraction against sign-off's:

=================== ====== ========= ========== =========== ==============
class               nets   mean      mean diff  worst diff  capacitance
                           sign-off                         diff
=================== ====== ========= ========== =========== ==============
slice clock         1,517  1.05      -0.05      -3.21       +15.3%
slice signal        67,278 0.86      -0.03      -6.03       +16.4%
top clock trunk     192    4.01      -0.99      -14.72      +7.2%
top clock leaf      294    0.89      -0.10      -8.11       +15.4%
slice to top        1,970  3.14      -0.51      -9.19       +6.9%
top signal > 100 um 398    25.80     -3.63      -19.02      +3.9%
=================== ====== ========= ========== =========== ==============

Path resistance agreed within 2% in every class. The difference lies in where
the two extractions put the capacitance of a long wire: sign-off's keeps a
long straight segment as one resistor with its coupling on the far node
(``clknet_1_0_0_clk``, 175.8 um of M7, one 2,199.67 ohm resistor), the layout
tool's splits it into about 50 pieces. On the top's clock nets over 100 um the
flow's wire delay was 5.9 ps shorter on average. The capture clock of
``u_merge.g_buffer[0].g_slot[3].data_q[10]$_DFF_P_`` came 30.1 ps and its data
15.9 ps later in sign-off, so the flow read its hold at FF as 25.42 ps and
sign-off as 12.27 ps. Read into the same layout session, sign-off's SPEF gave
12.27 ps: the timers agree. On short slice nets the flow carried 8.7% more
ground capacitance, which made its setup 8.6 ps worse on average.

The flow now extracts the routed database from its DEF as sign-off does
(``flow/extract.tcl``: the platform's rules and cut resistances), repairs the
routed database on that SPEF and reports on it. The SPEF so written equals
sign-off's, apart from its date line.

============ =========== ======== ========================= ========================
level        check       paths    release 1.1               trial A
============ =========== ======== ========================= ========================
slice        hold at FF  register +1.1 mean, +3.9 worst     +0.1 mean, +0.6 worst
slice        setup at SS register -8.6 mean, -18.6 worst    -0.2 mean, -7.0 worst
top          hold at FF  register +2.2 mean, +15.8 worst    -0.0 mean, -0.1 worst
top          setup at SS register -10.6 mean, -21.9 worst   -1.1 mean, -5.9 worst
top          setup at SS port     -21.9 mean, -39.3 worst   -0.1 mean, -0.3 worst
============ =========== ======== ========================= ========================

In release 1.1, 178 of the top's 199 register hold ends lay within 5 ps and 19
of its 57 register setup ends within 10 ps; in trial A every end of both
levels lies within 5 ps (hold) and 10 ps (setup). The release 1.1 column was
read with the reference register picked after the parasitics, so it shows the
parasitics alone.

Port budgets
------------

The port budgets count from the register nearest the mean clock arrival. The
flow read its constraints before any parasitics, so at the top it counted from
``u_merge.g_buffer[0].g_slot[3].data_q[10]``, clocked 32 ps later at SS and FF
than sign-off's reference. Read after the parasitics, the flow's pick over SS
and FF together lay within 0.6 ps of the mean at each corner, and an input
timed exactly as in sign-off:

The path from ``d2d_req1_flit[13]`` to ``u_router.lane1_write_q[0]`` on release
1.1's top, in ps:

=========== ============ =========== ========
check       flow, before flow, after sign-off
=========== ============ =========== ========
hold at SS  +102.21      +43.03      +43.08
hold at FF  +71.58       +20.67      +20.67
=========== ============ =========== ========

The flow read this with sign-off's SPEF, so only the reference differs. An
output still differed: the layout tool times the reference register as a
capture clock, with the opposite derate and reconvergence credit on the shared
part of the tree, and sign-off takes its late arrival for setup and its early
arrival for hold. ``flow/port_budgets.tcl`` gives each output budget again as a
plain delay against those arrivals, at SS for setup and at FF for hold. On the
first build of trial A, ``scan_out[5]`` read -0.81 ps of setup at SS in the
flow before that change, +38.19 ps after it, and +38.39 ps in sign-off.

The port hold margins fell from 8 and 40 ps to 1 ps, the routed hold margin of
the top from 20 to 3 ps and that of the slice from 4 to 2 ps. The derivation is
in the budgets document, section Repair margins.

Trials on the top
-----------------

===== ================================================ ===== ====== ===== ====== ====== ===== =======
trial change                                           hold  setup  hold  skew   port   slew  tree
                                                       cells SS     FF           skew   TT    buffers
===== ================================================ ===== ====== ===== ====== ====== ===== =======
1.1   release 1.1, run 13                              2,056 +42.3  +12.3 85.9   28.1   54.2  420
A     sign-off's extraction, budgets after the         194   +58.2  +4.6  63.2   41.3   53.3  --
      parasitics, outputs as plain delays, margins
B     A, die-to-die registers in a region at the pins  1,013 +27.0  +4.0  --     --     --    --
C     B without the queue regions                      225   +67.5  +4.1  29.8   14.6   23.5  --
D     C, 10 ps of hold at the mesh inputs              255   +66.7  +3.8  28.0   14.3   23.3  296
===== ================================================ ===== ====== ===== ====== ====== ===== =======

Times in ps, all from sign-off except the hold cells (``scripts/hold_cells.py``)
and the tree buffers (``clkbuf_`` instances of the routed netlist). C was built
with 4 threads and the rest with 8.

- A. With its reference 32 ps late, the release 1.1 flow had read the top's
  input hold and output setup 20 to 60 ps better than sign-off. On sign-off's parasitics the
  routed top needed no repair at its 3 ps margin, and the hold cells fell from
  2,056 to 194.
- B. A region of 10.26 um at the bottom of the spine holds the 252 registers
  that a ``d2d_`` input reaches or that drive a ``d2d_`` output, found by query
  and sized so that they fill 30% of its rows. The lane registers then sat 7 to
  8 um from their pins, against 142 to 162 um before. With the queue regions in
  place, 930 hold cells went to register inputs, most of them on
  ``u_router.lane*_flit_q``, and the slices' scan outputs lost setup.
- C. The queue regions held only the queues' clock gates: their groups were
  filled before the scan swap, which replaces every flop, so the placer kept
  all other cells out of four bands of 1,650 um2 in the spine. Without them the
  tree met the release plan's skew and slew targets, and the top gained 40 ps
  of setup.
- D. Flat timing read the mesh inputs' hold 7 to 8 ps worse than the top's view
  of the slices (``mesh_s2_ack_msg[3]`` into ``u_slice2``: +4.8 ps in the top's
  view, -2.6 ps flat at FF). With 10 ps at those inputs, flat timing holds
  +2.2 ps of hold at FF and +32.6 ps of setup at SS.

The slice, built with the same flow changes, has 750 hold cells (760 in
release 1.1) and +32.6 ps of setup at SS in its final report; sign-off's slack
check read +32.5 ps on the first build of trial A. Release 1.1's flow read
+32.8 ps and sign-off +39.5 ps: its own extraction had been pessimistic for
setup.

A tree designed for the spine
-----------------------------

A script built the top's tree as a trunk: a root at the ``clk`` pin, a buffer
every 70 um up the middle of the spine to a junction halfway between the slice
clock pins, two arms of equal length to the slice pairs, and a ladder of ten
buffers at the junction from which each register group (router, merge, queues,
APB) took the rung that brought its registers nearest the mean. The tree
builder ran only below the register taps; the leaves behind the clock gates
were cut by the script, and a gate whose registers lay in clusters more than
60 um apart got a copy beside each further cluster (64 gates became 83).
Trials E1 to E3 were built on the release 1.1 flow and floorplan, E4 on trial
D's flow and floorplan.

===== ============================================== ======= ===== ====== ===== ===== ===== =====
trial change                                         buffers hold  setup  hold  skew  port  slew
                                                             cells SS     FF          skew  TT
===== ============================================== ======= ===== ====== ===== ===== ===== =====
E1    trunk, arms and ladder                         322     2,634 +37.5  +16.1 30.5  16.7  28.0
E2    E1, bands under 8 registers joined             315     --    +26.2  +17.3 29.0  20.2  --
E3    E2, router taps a rung ahead of the mean       315     --    +28.9  +18.6 29.7  20.0  --
E4    E1 on trial D's flow and floorplan             --      467   +42.9  +3.1  42.8  33.7  118.2
D     the tree builder over the whole clock          296     255   +66.7  +3.8  28.0  14.3  23.3
===== ============================================== ======= ===== ====== ===== ===== ===== =====

On the release 1.1 floorplan the trunk took the skew from 85.9 to 30.5 ps and
the clock slew from 54.2 to 28.0 ps, but not setup: the die-to-die inputs into
``u_router`` were padded for hold at FF by as much as their capture clock lay
after the reference register, and the pads cost twice that at SS. E4 failed
sign-off's clock slew limit (118.2 ps against 60). Release 1.1's skew and slew
went with the queue regions: once they were gone (trial C), the tree
builder alone met every figure of the plan with 296 buffers. The layout flow
keeps the tree builder over the whole clock, and the trunk script is not
committed. The per-tap measurement of ``scripts/clock_network.py`` stays.

A floorplan that holds still
----------------------------

The top of trial D, built once on release 1.1's slice views and once on those
of this flow, read +67.3 ps and +66.6 ps of setup at SS in its final report,
0.7 ps apart. Before the region, the release 1.1 floorplan read +49.4 ps on
release 1.1's views and +13.8 ps on release 1.0's, with the lane registers 72
and 188 um up the spine; with the region (and the queue regions still in place)
the two read +39.7 and +27.0 ps, with the lane registers within 10 um of their
pins. The mesh acknowledgment inputs moved 16.5 ps in that comparison, with the
slice views' own setup times.

Failed or unchecked
-------------------

- A plain output budget holds at one corner only. The flow reads an output's
  hold at SS about 113 ps better and its setup at FF about 131 ps better than
  sign-off (``scan_out[5]``); it does not check them there. Sign-off read at
  least +89 ps of output hold at SS (``apb_pready``) and +256 ps of output
  setup at FF on trial D.
- Filling the queue groups after the scan swap, so that the regions held their
  registers, gave -236.1 ps of setup at placement and stopped global routing
  with 327% congestion; the regions were dropped instead.
- Up to 7 ps of setup on a few register paths differs between the flow's and
  sign-off's timers on the same SPEF; it was not traced.
- The top's standard-cell power and hold cells by class come from the record
  run, not from these trials.
- The trunk's clock gate copies were never checked for equivalence or by the
  netlist simulations, and its standard-cell power was not measured.
- E4's clock slew failure was not traced.
