Run 17: release 1.2
===================

Release 1.2 is commit 575bbd2. Run 17 is ``make signoff THREADS=8
SIGNOFF_JOBS=14`` in a clean checkout of that commit with an empty build
folder, followed by ``make views THREADS=8 HANDOFF_JOBS=8`` and ``make
measure THREADS=8`` in the same checkout. The design, flow and constraints are
those of run 16 (commit ee1562f); the later commits add only run 16's record,
the renewed ``runs/signoff.csv``, the clock-tap timing of ``make measure`` and
CI's time. Every layout stage rebuilt the same databases: both levels' final
DEF equals run 16's, and each figure of both levels' ``report.json`` equals
run 16's except the seconds that the RTL simulation took (98 figures of the
slice, 115 of the top).

Against release 1.1 (commit fab2655, run 13) the RTL, the testbench, the
constraints (budgets, uncertainty, derates, exceptions) and the outlines are
unchanged. The layout flow changed:

- the routed databases of both levels are extracted by the platform's rules
  and cut resistances, as sign-off extracts them, and the routed repair and
  the final report read that extraction (``flow/extract.tcl``);
- every stage reads the constraints after its parasitics, and the output
  budgets are restated as plain delays against the reference register's late
  arrival at SS and early arrival at FF (``flow/port_budgets.tcl``);
- the port hold margins are 1 ps at both levels (8 and 40 ps before), the
  routed hold margin 3 ps at the top and 2 ps in the slice (20 and 4 ps
  before), with 10 ps kept at the top's mesh inputs;
- the 252 registers behind the die-to-die ports stand in a region at the
  bottom of the spine, and the four queue regions are gone.

The budgets document gives the margins' derivation (section Repair margins);
``15_correlation_and_floorplan`` the measurements and trials behind them.

=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               15      rebuilt from committed files
the project's own checks and flat timing            6       every check passed
``signoff run signoff/dir_slice.toml --release``    34      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml --release`` 33      SIGNOFF PASS
``make signoff`` in all                             88      5,289 s from start to end
``make views``                                      10      604 s, every view read back
``make measure``                                    2       137 s
=================================================== ======= ==============================

The step times are read from the build's file times; the totals are the
run's own.

Verdicts
--------

- ``dir_slice``: SIGNOFF PASS with the release bars, 29 checks passed: lock,
  placement, size, design, structure, grid, macros, bench, crossings,
  coverage, equiv, electrical, parasitics, slack, lvs, corners, rtl, routing,
  gatesim, drc, mutants, power, ir, exceptions, clocks, constrained, sdc,
  goals, record. Not applicable: frozen, rebuilt, antenna, levels, faults
  (``17_signoff_dir_slice.txt``).
- ``siargaon_dir``: SIGNOFF PASS with the release bars, 30 checks passed: the
  same 29 and levels. Not applicable: rebuilt, frozen, antenna, faults
  (``17_signoff_siargaon_dir.txt``).

``record`` compared 20 figures of the slice and 24 of the top with
``runs/signoff.csv``, which holds run 16's figures, and passed. No check failed
and none is open, so no failing line is quoted here; the sign-off's notes,
which say what each check left out or estimated, are in the two excerpts. The
list of pending sign-off misses is empty.

Sign-off figures
----------------

Slack in ps, the worst endpoint of each mode and corner, TNS 0 in every mode
and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +32.2     +137.9    +178.6    +7.0     +8.0     +1.8
dir_slice      shift   +2225.9   +2301.7   +2343.8   +7.0     +8.0     +1.8
siargaon_dir   func    +66.7     +192.1    +255.0    +21.1    +10.7    +3.8
siargaon_dir   shift   +627.1    +703.1    +744.5    +21.1    +10.7    +3.8
============== ======= ========= ========= ========= ======== ======== ========

============================ =================== ======================
figure                       dir_slice           siargaon_dir
============================ =================== ======================
static IR drop, VDD          0.50% (3.50 mV)     1.17% (8.17 mV)
static IR drop, VSS          0.48%               1.15%
IR drop, both levels         --                  VDD 1.67%, VSS 1.64%
                                                 (limit 3% each)
clock skew                   35.5 ps             28.0 ps
port skew, ``clk`` at SS     15.7 ps             14.3 ps (limit 42.55)
clock slew at TT, worst      26.5 ps             23.3 ps (limit 60)
power at TT                  73.657 mW           299.779 mW (slices
                                                 included)
standard cells at TT         15.026 mW           5.152 mW
coverage, lines and branches 100%, 100%          100%, 99.4%
mutants caught, all          29 of 30            28 of 30
mutants caught, control      18 of 20            19 of 20
workload                     0.500 lookups a     2.0000 lookups a cycle,
                             cycle               completions 1.9973
placed cells                 68,006              14,485 own
synthesized cells            59,341              10,041 own
utilization, routed          66.0%               84.0%
wire                         688,091 um          196,845 um
router and DRC violations    0 and 0             0 and 0
============================ =================== ======================

The project's own checks
------------------------

From the log of ``make signoff``; every check passed.

============================== =========================== ===========================
check                          dir_slice                   siargaon_dir
============================== =========================== ===========================
routed timing, func            setup +32.6 ps at SS, hold  setup +66.6 ps at SS, hold
                               +2.2 ps at FF               +3.8 ps at FF
routed timing, shift           setup +2226.9 ps, hold      setup +627.1 ps, hold
                               +2.2 ps                     +3.8 ps
flat timing across the levels  --                          func setup +32.6 ps at SS,
                                                           hold +2.2 ps at FF; shift
                                                           setup +627.1 ps, hold +2.2
slice ports, all instances     --                          setup at least +88.9 ps
                                                           (``u_slice3``), hold at
                                                           least +7.2 ps (``u_slice2``)
scan chains, placed and routed 8 chains of 1,469 or 1,470  chains 8 to 12: 917 or 918
                               flops, 11,754 in all        flops and one of 136
scan shift at gate level       8 chains, 1,598 cycles      13 chains, 6,008 cycles
four-state reset simulation    passed                      passed
utilization                    63.7% at start, 65.0%       --
                               placed
SLVT share, placed             14.2%                       12.9%
equivalence with the RTL       proved, scan held off       proved, scan held off
============================== =========================== ===========================

Before and after
----------------

Release 1.1 is run 13 (commit fab2655). Hold cells by class, power by class
and the tree's buffers come from ``make measure`` on each run's build (which
reads the final databases and the sign-off's power tables), and the routed
SLVT shares from ``scripts/slvt_share.tcl`` on the final databases; the rest
are the sign-off's. Slack in ps.

=================================== ===================== =====================
slice (``dir_slice``)               release 1.1 (run 13)  release 1.2 (run 17)
=================================== ===================== =====================
hold cells                          760                   749
scan stitch / SRAM / D / port /     310 / 324 / 27 / 11 / 287 / 328 / 34 / 13 /
logic                               88                    87
scan inputs direct / 1 / 2 / 3+     11,288 / 343 / 90 /   11,309 / 313 / 105 /
buffers                             33                    27
placed cells                        67,548                68,006
utilization, routed                 65.9%                 66.0%
SLVT share, routed                  13.9%                 13.8%
standard cells, mW at TT            14.936                15.026 (+0.6%)
clock / sequential / combinational  4.032 / 5.353 / 5.550 4.046 / 5.353 / 5.626
clock tree / gates / registers /    3.810 / 0.222 / 5.353 3.824 / 0.222 / 5.353
hold cells / other logic, mW        / 0.124 / 5.426       / 0.124 / 5.503
clock tree buffers                  1,274                 1,274
total power, mW                     73.566                73.657
leakage, mW                         1.201                 1.201
func setup SS / TT / FF             +39.5 / +149.3 /      +32.2 / +137.9 /
                                    +187.0                +178.6
func hold SS / TT / FF              +17.3 / +11.3 / +1.9  +7.0 / +8.0 / +1.8
shift setup SS / TT / FF            +2225.8 / +2303.8 /   +2225.9 / +2301.7 /
                                    +2346.3               +2343.8
shift hold SS / TT / FF             as func               as func
TNS, every mode and corner          0                     0
clock skew / port skew              35.7 / 15.8           35.5 / 15.7
clock slew at TT, worst             27.1                  26.5
IR drop VDD / VSS                   0.49% / 0.43%         0.50% / 0.48%
wire                                680,985 um            688,091 um
flat port slack, least of the four  +51.2 setup           +88.9 setup
instances                           (``u_slice3``),       (``u_slice3``),
                                    +22.6 hold            +7.2 hold
                                                          (``u_slice2``)
=================================== ===================== =====================

=================================== ===================== =====================
top (``siargaon_dir``)              release 1.1 (run 13)  release 1.2 (run 17)
=================================== ===================== =====================
own hold cells                      2,056                 255
scan stitch / D / slice input /     1,589 / 132 / 88 /    34 / 126 / 35 /
port / logic                        1 / 246               52 / 8
placed cells, own                   17,454                14,485
SLVT share, routed                  18.3%                 16.5%
standard cells, mW at TT            6.040                 5.152
clock / sequential / combinational  2.058 / 1.663 / 2.318 1.503 / 1.665 / 1.984
clock tree / gates / registers /    1.983 / 0.076 / 1.663 1.429 / 0.074 / 1.665
hold cells / other logic, mW        / 0.063 / 2.255       / 0.020 / 1.964
clock tree buffers                  420                   296
total power with the slices, mW     300.306               299.779
func setup SS / TT / FF             +42.3 / +159.3 /      +66.7 / +192.1 /
                                    +225.3                +255.0
func hold SS / TT / FF              +43.1 / +28.4 / +12.3 +21.1 / +10.7 / +3.8
shift setup SS / TT / FF            +591.4 / +666.3 /     +627.1 / +703.1 /
                                    +706.8                +744.5
shift hold SS / TT / FF             as func               as func
TNS, every mode and corner          0                     0
clock skew / port skew              85.9 / 28.1           28.0 / 14.3
clock slew at TT, worst             54.2                  23.3
IR drop VDD / VSS                   1.13% / 1.08%         1.17% / 1.15%
IR drop with the slice              1.62% / 1.51%         1.67% / 1.64%
wire                                239,335 um            196,845 um
flat timing, func                   +32.8 setup / +4.3    +32.6 setup / +2.2
                                    hold                  hold
=================================== ===================== =====================

Cells in all: 4 x 68,006 + 14,485 = 286,509 placed, against the plan's 65,000
a slice and 290,000 in all (release 1.1: 4 x 67,548 + 17,454 = 287,646).

The top's tree, timed by ``scripts/clock_network.py`` on sign-off's parasitics
(``make measure``), is the one that run 16 records tap by tap: 296 buffers, the
slice clock pins reached at 188.3 and 172.7 ps at SS (lower and upper pair)
and 136.6 and 124.9 ps at FF. The top's own registers are clocked on average
225.4 ps (lower pair) and 241.0 ps (upper pair) after the slice pins at SS,
against the slices' own insertion of 232.8 ps that the views give.

Targets of this release
-----------------------

=============================================== ============== ============ ============
target                                          release 1.1    release 1.2  result
=============================================== ============== ============ ============
flow's hold slack within 5 ps of sign-off's     +3.9 (slice),  +0.6, -0.05  met
(worst of 200 ends at FF)                       +15.8 (top)
flow's setup slack within 10 ps of sign-off's   -18.6 (slice), -7.0, -14.1  missed at
(worst of 200 ends at SS)                       -39.3 (top)                 3 top ends
top tree buffers, at most 321                   420            296          met
top clock slew at TT, at most 45 ps             54.2           23.3         met
top clock skew, at most 45 ps                   85.9           28.0         met
port skew at the slice clock pins, at most      28.1           14.3         met
28.1 ps
top standard-cell power, at most 5.68 mW        6.040          5.152        met
top's own hold cells, at most 1,000             2,056          255          met
slice hold cells, at most 760                   760            749          met
top setup moved by less than 15 ps between two  up to 65       0.7          met
slice views
setup at SS at least +30 ps, each level         +39.5, +42.3   +32.2, +66.7 met
flat timing at least +25 ps                     +32.8          +32.6        met
every slice port at least +50 ps of setup       +51.2          +88.9        met
hold at FF non-negative, both modes and levels  +1.9, +12.3    +1.8, +3.8   met
and flat                                        +4.3           +2.2
slice standard-cell power at most 15.235 mW     14.936         15.026       met
(14.936 mW + 2%)
SLVT share at most 28%, routed                  13.9%, 18.3%   13.8%, 16.5% met
a trunk designed for the spine                  --             not adopted  open
=============================================== ============== ============ ============

The top-setup movement is run 15's, with release 1.1's slice views against
the new ones. The correlation figures are run 17's own: ``make correlation``
on the release build after ``make signoff``, in ps, the layout session's slack
less sign-off's on sign-off's 200 worst ends of each check (mean / worst):

============ =========== ====== ========== ================= =================
level        check       path   ends       release 1.1       release 1.2
============ =========== ====== ========== ================= =================
dir_slice    hold at FF  all    200        +1.1 / +3.9       +0.1 / +0.6
dir_slice    setup at SS all    200        -8.6 / -18.6      -0.2 / -7.0
siargaon_dir hold at FF  all    200        +2.2 / +15.8      -0.0 / -0.05
siargaon_dir setup at SS reg.   147 (1.2)  -10.6 / -21.9     -1.4 / -14.1
siargaon_dir setup at SS port   53 (1.2)   -21.9 / -39.3     +0.1 / +0.2
============ =========== ====== ========== ================= =================

Both levels' SPEF from the layout flow equals sign-off's net for net (every
class 0.00 ps of wire delay apart). On the top, 144 of the 147 register setup
ends lie within 10 ps; the other three, ``u_merge.lane1_flit_q[32]``, ``[44]``
and ``[43]``, read 14.1, 12.6 and 11.6 ps less slack in the layout flow than in
sign-off (127.3 against 141.4 ps on the first), so the flow is pessimistic
there and sign-off misses nothing. The open timer, given the same netlist,
SPEF and constraints, reads sign-off's 141.404 ps exactly, and the layout
tool reads 127.302 ps with one corner loaded or two and with the port budgets
or the plain constraints. The whole difference lies in the two
``OA332x1_ASAP7_75t_L`` cells of the path (6.3 and 6.7 ps): the layout
tool's timing graph holds a late delay of up to 54.1 ps on their ``A2`` to
``Y`` arcs, while its own delay calculation of the same arcs and the open
timer's give at most 48.2 ps before the 5% derate. The flow has no command or
variable that sets this, so the target stays missed on three ends.

Views
-----

``make views`` wrote 35 files and the MANIFEST under ``build/views``
(419 MB), each read back once; ``17_views_MANIFEST.txt`` is that MANIFEST,
with each file's stage, databases and checksum. Each slice timing view was
written in a session of its own corner; the clock-to-output of the first
register arc reads 425.2 ps at SS, 305.4 ps at TT and 239.3 ps at FF, and the
clock tree paths were set to the mean register arrival of 232.8, 176.1 and
145.1 ps.

Each level was timed with its hand-off SDC and with the project's
constraints, in both modes at SS, TT and FF, and every port's setup and hold
slack was compared (``timing/handoff_sdc_dir_slice.rst`` and
``timing/handoff_sdc_siargaon_dir.rst`` of the views). Every comparison
passed, within the check's 0.01 ps:

===================== ===== ====== ===== ============== ============= =================
level                 mode  corner ports setup compared hold compared  worst difference
===================== ===== ====== ===== ============== ============= =================
``dir_slice``         func  SS     494   494            494           0.0001 ps
``dir_slice``         func  TT     494   494            494           0.0001 ps
``dir_slice``         func  FF     494   494            494           0.0001 ps
``dir_slice``         shift SS     494   79             79            0.0005 ps
``dir_slice``         shift TT     494   79             79            0.0003 ps
``dir_slice``         shift FF     494   79             79            0.0005 ps
``siargaon_dir``      func  SS     1600  1557           1555          0.0005 ps
``siargaon_dir``      func  TT     1600  1557           1555          0.0005 ps
``siargaon_dir``      func  FF     1600  1557           1555          0.0001 ps
``siargaon_dir``      shift SS     1600  1410           1408          0.0003 ps
``siargaon_dir``      shift TT     1600  1410           1408          0.0005 ps
``siargaon_dir``      shift FF     1600  1410           1408          0.0005 ps
===================== ===== ====== ===== ============== ============= =================

The slack values not compared are untimed under both files alike (830 of the
slice in the shift mode; 88 and 382 of the top in the func and shift modes).
The views' own checks passed too: the merged GDS holds the slice's GDS cell
for cell and shape for shape, each instance where the DEF puts it, and flat
timing of the view netlists and SPEF gives +32.6 ps of setup and +2.2 ps of
hold in the func mode, as in the build.

What stays open
---------------

- The top's tree is built by the tree builder over the whole clock, not as a
  trunk designed for the spine: four trials of a trunk script either left
  +26 to +38 ps of setup or broke the clock slew limit (run 15).
- An output budget reaches the layout flow as a plain delay, right at one
  corner only: the flow reads an output's hold at SS about 113 ps and its
  setup at FF about 131 ps better than sign-off, and does not load TT.
  Sign-off finds at least 89 ps of output hold at SS and 256 ps of output
  setup at FF here.
- On the same SPEF the layout tool reads three of the top's register setup
  ends 11.6 to 14.1 ps more pessimistically than sign-off, against the
  target of 10 ps, from the late delay that its timing graph holds on the
  ``OA332x1_ASAP7_75t_L`` cells' conditional arcs (see the correlation table
  above). Run 15's trial build had shown at most 7 ps.
- The slice's setup at SS is +32.2 ps, 7.3 ps below release 1.1's, because
  its flow now stops on the parasitics that sign-off reads.
- The SRAM clock taps land up to about 20 ps from their aim.
- The open items of release 1.0 stand: the SRAM's typical-only timing view,
  one set of RC rules for both corners, the mutant survivors, the sampled
  DRC windows, LVS by tracing without device extraction, the slice's
  RTL-to-netlist comparison resting on random cycles for 24 of 36,716
  compare points, nets with a non-default rule checked against the LEF's
  spacing, and livelock, which the protocol models do not check.
