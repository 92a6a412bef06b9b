Run 16: whole sign-off of the development build
===============================================

Run 16 is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_BAR=--record`` on
the development build of commit ee1562f, the layout flow of run 15's last
trial. It took 97 minutes. Both levels gave SIGNOFF PASS; with ``--record`` the
``record`` check writes ``runs/signoff.csv`` instead of comparing it, so it
reads as not applicable here, and the renewed file is committed with its
figures. This is not a release: its build folder was not empty.

- ``dir_slice``: SIGNOFF PASS, 28 checks passed (lock, placement, size,
  design, structure, grid, macros, bench, crossings, coverage, equiv, lvs,
  electrical, parasitics, slack, corners, routing, gatesim, rtl, drc, mutants,
  power, ir, exceptions, constrained, clocks, sdc, goals). Not applicable:
  frozen, antenna, rebuilt, levels, faults, record.
- ``siargaon_dir``: SIGNOFF PASS, 29 checks passed, the same and levels. Not
  applicable: frozen, antenna, rebuilt, faults, record.
- The project's own checks passed: utilization 63.7% at start and 65.0%
  placed, SLVT 14.2% and 12.9% placed and 13.8% and 16.5% routed, scan chains
  on the placed and routed databases, scan shift at gate level (8 chains in
  1,598 cycles and 13 in 6,008), the reset simulations, equivalence of both
  levels, routed timing and flat timing.

Figures, release 1.1 (run 13) against run 16. Hold cells by class and power by
class come from ``make measure``.

===================================== ================== ==================
slice                                 release 1.1        run 16
===================================== ================== ==================
setup at SS / hold at FF, sign-off    +39.5 / +1.9 ps    +32.2 / +1.8 ps
hold cells                            760                749
scan stitch / SRAM / D / port / logic 310 / 324 / 27 /   287 / 328 / 34 /
                                      11 / 88            13 / 87
standard-cell power at TT             14.936 mW          15.026 mW
clock / sequential / combinational    4.032 / 5.353 /    4.046 / 5.353 /
                                      5.550 mW           5.626 mW
total power                           73.566 mW          73.657 mW
clock skew / port skew                35.7 / 15.8 ps     35.5 / 15.7 ps
IR drop                               0.49%              0.50%
signal wire                           693,905 um         688,091 um
flat port slack, least of four        +51.2 setup /      +88.9 setup /
                                      +22.6 hold ps      +7.2 hold ps
===================================== ================== ==================

===================================== ================== ==================
top                                   release 1.1        run 16
===================================== ================== ==================
setup at SS / hold at FF, sign-off    +42.3 / +12.3 ps   +66.7 / +3.8 ps
hold cells                            2,056              255
scan stitch / D / slice input /       1,589 / 132 / 88 / 34 / 126 / 35 /
port / logic                          1 / 246            52 / 8
tree buffers                          420                296
clock skew / port skew                85.9 / 28.1 ps     28.0 / 14.3 ps
clock slew at TT                      54.2 ps            23.3 ps
standard-cell power at TT             6.040 mW           5.152 mW
clock tree buffers' power             --                 1.429 mW
total power with the slices           300.306 mW         299.779 mW
IR drop                               1.13%              1.17%
signal wire                           239,335 um         196,845 um
flat timing                           +32.8 setup /      +32.6 setup /
                                      +4.3 hold ps       +2.2 hold ps
===================================== ================== ==================

The slice's setup at SS fell from +39.5 to +32.2 ps, because its flow now
repairs on the parasitics that sign-off reads: release 1.1's flow read +32.8 ps
on its own extraction and stopped there, and sign-off then found 6.7 ps more.
Its standard-cell power rose 0.6%, within the 2% allowed.

The top's tree, timed by ``scripts/clock_network.py`` on sign-off's parasitics
with the tree builder's levels above the leaves as taps:

==================== ========= ============= =============
tap net              registers SS insertion, FF insertion,
                               skew, slew    skew, slew
==================== ========= ============= =============
clknet_8_0__f_clk    998       414.4, 33.4,  285.4, 19.2,
                               26.0          17.9
clknet_8_1__f_clk    560       412.9, 22.1,  284.1, 13.9,
                               30.4          20.1
clknet_8_2__f_clk    918       414.1, 6.1,   283.2, 4.5,
                               21.2          14.7
clknet_8_3__f_clk    1,194     413.2, 8.8,   282.7, 5.9,
                               23.2          16.3
clknet_9_0__f_clk    24        395.2, 0.7,   275.0, 0.7,
                               22.4          15.1
clknet_9_1__f_clk    96        399.6, 2.6,   276.6, 2.6,
                               24.5          17.1
clknet_9_2__f_clk    120       407.1, 7.1,   280.4, 5.7,
                               30.4          20.1
clknet_0_pclk        136       162.6, 3.7,   110.3, 5.3,
                               23.8          18.5
==================== ========= ============= =============

============ ============= ============= ======================
slice pin    SS arrival,   FF arrival,   register mean less
             slew          slew          arrival, SS / FF
============ ============= ============= ======================
u_slice0/clk 188.3, 12.0   136.6, 7.8    225.4 / 147.2
u_slice1/clk 172.7, 18.6   124.9, 12.4   241.0 / 158.9
u_slice2/clk 188.5, 12.1   136.7, 7.9    225.3 / 147.1
u_slice3/clk 172.8, 18.6   125.0, 12.5   240.9 / 158.8
============ ============= ============= ======================

The slice views put the slices' own insertion at 232.8 ps (SS) and 145.1 ps
(FF). In flat timing the lower slices' registers are clocked 27.6 ps (SS) and
10.0 ps (FF) after the top's on average and the upper ones 13.4 and -0.8 ps;
sign-off's port skew is 14.3 ps.

``make ci`` on a clean checkout of commit df2ea8b with an empty build folder,
on this machine's 15 cores, passed all 34 steps in 1,850 s (31 minutes); the
longest step was the top's mutants (1,098 s). Its flows, run at 4 threads,
wrote the same final DEF at both levels as the development build at 8, and its
final reports read the same slack.

Not checked in this run: the hand-off views (``make views``), and a whole
sign-off of a build from an empty folder, which the release run does.
