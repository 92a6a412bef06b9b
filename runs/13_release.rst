Run 13: release 1.1
===================

Release 1.1 is commit fab2655. Run 13 is ``make signoff THREADS=8
SIGNOFF_JOBS=14`` in a clean checkout of that commit with an empty build
folder, followed by ``make views THREADS=8 HANDOFF_JOBS=8`` in the same
checkout. The design, flow and constraints are those of run 12 (commit
7497aee); commit fab2655 adds only run 12's record and the renewed
``runs/signoff.csv``. Every layout stage rebuilt the same databases: each
figure of both levels' ``report.json`` equals run 12's, except the seconds
that the RTL simulation took (98 figures of the slice, 115 of the top).

=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               11      rebuilt from committed files
the project's own checks and flat timing            5       every check passed
``signoff run signoff/dir_slice.toml --release``    32      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml --release`` 45      SIGNOFF PASS
``make signoff`` in all                             93      5,566 s from start to end
``make views``                                      10      575 s, every view read back
=================================================== ======= ==============================

The step times are read from the build's file times; the totals are the
run's own.

Verdicts
--------

- ``dir_slice``: SIGNOFF PASS with the release bars, 29 checks passed: lock,
  placement, design, size, grid, structure, macros, bench, crossings,
  coverage, equiv, electrical, parasitics, slack, corners, lvs, routing, rtl,
  gatesim, drc, power, mutants, ir, exceptions, clocks, constrained, sdc,
  goals, record. Not applicable: frozen, antenna, rebuilt, levels, faults
  (``13_signoff_dir_slice.txt``).
- ``siargaon_dir``: SIGNOFF PASS with the release bars, 30 checks passed: the
  same 29 and levels. Not applicable: frozen, antenna, rebuilt, faults
  (``13_signoff_siargaon_dir.txt``).

``record`` compared 20 figures of the slice and 24 of the top with
``runs/signoff.csv``, which holds run 12's cell area and power, and passed.
No check failed and none is open, so no failing line is quoted here; the
sign-off's notes, which say what each check left out or estimated, are in the
two excerpts. The list of pending sign-off misses is empty.

Sign-off figures
----------------

Slack in ps, the worst endpoint of each mode and corner, TNS 0 in every mode
and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +39.5     +149.3    +187.0    +17.3    +11.3    +1.9
dir_slice      shift   +2225.8   +2303.8   +2346.3   +17.3    +11.3    +1.9
siargaon_dir   func    +42.3     +159.3    +225.3    +43.1    +28.4    +12.3
siargaon_dir   shift   +591.4    +666.3    +706.8    +43.1    +28.4    +12.3
============== ======= ========= ========= ========= ======== ======== ========

============================ =================== ======================
figure                       dir_slice           siargaon_dir
============================ =================== ======================
static IR drop, VDD          0.49% (3.41 mV)     1.13% (7.90 mV)
static IR drop, VSS          0.43%               1.08%
IR drop, both levels         --                  VDD 1.62%, VSS 1.51%
                                                 (limit 3% each)
clock skew                   35.7 ps             85.9 ps
port skew, ``clk`` at SS     15.8 ps             28.1 ps (limit 42.55)
clock slew at TT, worst      27.1 ps             54.2 ps (limit 60)
power at TT                  73.566 mW           300.306 mW (slices
                                                 included)
standard cells at TT         14.936 mW           6.040 mW
coverage, lines and branches 100%, 100%          100%, 99.4%
mutants caught, all          29 of 30            28 of 30
mutants caught, control      18 of 20            19 of 20
workload                     0.500 lookups a     2.0000 lookups a cycle,
                             cycle               completions 1.9973
placed cells                 67,548              17,454 own
synthesized cells            59,341              10,066 own
utilization, routed          65.9%               84.2%
wire                         680,985 um          239,335 um
router and DRC violations    0 and 0             0 and 0
============================ =================== ======================

The project's own checks
------------------------

From the log of ``make signoff``; every check passed.

============================== =========================== ===========================
check                          dir_slice                   siargaon_dir
============================== =========================== ===========================
routed timing, func            setup +32.8 ps at SS, hold  setup +49.4 ps at SS, hold
                               +4.3 ps at FF               +8.2 ps at FF
routed timing, shift           setup +2201.5 ps, hold      setup +592.8 ps, hold
                               +4.3 ps                     +8.2 ps
flat timing across the levels  --                          func setup +32.8 ps at SS,
                                                           hold +4.3 ps at FF; shift
                                                           setup +592.8 ps, hold +4.3
slice ports, all instances     --                          setup at least +51.2 ps
                                                           (``u_slice3``), hold at
                                                           least +22.6 ps
scan chains, placed and routed 8 chains of 1,469 or 1,470  chains 8 to 12: 917 or 918
                               flops, 11,754 in all        flops and one of 136
scan shift at gate level       8 chains, 1,598 cycles      13 chains, 6,008 cycles
four-state reset simulation    passed                      passed
utilization                    63.7% at start, 65.0%       --
                               placed
SLVT share, placed             14.2%                       12.4%
equivalence with the RTL       proved, scan held off       proved, scan held off
============================== =========================== ===========================

Before and after
----------------

Release 1.0 is run 10 (commit e38f034). The hold-cell and power-by-class
figures of release 1.1 come from ``make measure`` on the run's build (which
reads the final databases and the sign-off's power tables), and the routed
SLVT shares from ``scripts/slvt_share.tcl`` on the final databases; the
rest are the sign-off's. Slack in ps.

=================================== ===================== =====================
slice (``dir_slice``)               release 1.0 (run 10)  release 1.1 (run 13)
=================================== ===================== =====================
hold cells                          8,810                 760
scan stitch / SRAM / D / port /     4,092 / 1,035 / 450 / 310 / 324 / 27 / 11 /
logic                               40 / 3,193            88
scan inputs direct / 1 / 2 / 3+     8,086 / 2,901 / 665 / 11,288 / 343 / 90 /
buffers                             102                   33
placed cells                        75,987                67,548
utilization, routed                 68.3%                 65.9%
SLVT share, routed                  17.4%                 13.9%
standard cells, mW at TT            17.109                14.936 (-12.7%)
clock / sequential / combinational  5.672 / 5.364 / 6.073 4.032 / 5.353 / 5.550
clock tree / gates / registers /    5.401 / 0.271 / 5.364 3.810 / 0.222 / 5.353
hold cells / other logic, mW        / 0.495 / 5.578       / 0.124 / 5.426
clock tree buffers                  1,098                 1,274
total power, mW                     75.726                73.566
leakage, mW                         1.288                 1.201
func setup SS / TT / FF             +41.7 / +153.6 /      +39.5 / +149.3 /
                                    +186.6                +187.0
func hold SS / TT / FF              +26.9 / +15.5 / +9.5  +17.3 / +11.3 / +1.9
shift setup SS / TT / FF            +2233.5 / +2302.3 /   +2225.8 / +2303.8 /
                                    +2337.8               +2346.3
shift hold SS / TT / FF             as func               as func
TNS, every mode and corner          0                     0
clock skew / port skew              25.1 / 12.3           35.7 / 15.8
clock slew at TT, worst             35.2                  27.1
IR drop VDD / VSS                   0.68% / 0.50%         0.49% / 0.43%
wire                                693,905 um            680,985 um
flat port slack, least of the four  +73.1 setup, +18.9    +51.2 setup
instances                           hold                  (``u_slice3``),
                                                          +22.6 hold
=================================== ===================== =====================

=================================== ===================== =====================
top (``siargaon_dir``)              release 1.0 (run 10)  release 1.1 (run 13)
=================================== ===================== =====================
own hold cells                      1,633                 2,056
scan stitch / D / slice input /     1,276 / 290 / 57 /    1,589 / 132 / 88 /
port / logic                        2 / 8                 1 / 246
placed cells, own                   17,082                17,454
SLVT share, routed                  18.4%                 18.3%
standard cells, mW at TT            5.680                 6.040
clock / sequential / combinational  1.620 / 1.674 / 2.386 2.058 / 1.663 / 2.318
clock tree / gates / registers /    1.548 / 0.072 / 1.674 1.983 / 0.076 / 1.663
hold cells / other logic, mW        / 0.070 / 2.317       / 0.063 / 2.255
clock tree buffers                  321                   420
total power with the slices, mW     308.586               300.306
func setup SS / TT / FF             +64.7 / +183.4 /      +42.3 / +159.3 /
                                    +240.4                +225.3
func hold SS / TT / FF              +30.6 / +23.3 / +13.2 +43.1 / +28.4 / +12.3
shift setup SS / TT / FF            +592.3 / +664.5 /     +591.4 / +666.3 /
                                    +706.0                +706.8
shift hold SS / TT / FF             as func               as func
TNS, every mode and corner          0                     0
clock skew / port skew              41.7 / 28.5           85.9 / 28.1
clock slew at TT, worst             27.2                  54.2
IR drop VDD / VSS                   0.95% / 0.78%         1.13% / 1.08%
IR drop with the slice              1.63% / 1.28%         1.62% / 1.51%
=================================== ===================== =====================

Cells in all: 4 x 67,548 + 17,454 = 287,646 placed, against the plan's
65,000 a slice and 290,000 in all (release 1.0: 4 x 75,987 + 17,082 =
321,030).

Views
-----

``make views`` wrote 35 files and the MANIFEST under ``build/views``
(396 MB), each read back once; ``13_views_MANIFEST.txt`` is that MANIFEST,
with each file's stage, databases and checksum. Beside release 1.0's views,
each level now has a plain hand-off SDC for each mode and corner
(``dir_slice_func_ss.sdc`` to ``dir_slice_shift_ff.sdc`` and the same six for
``siargaon_dir``), in place of the copies of the constraints.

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
``dir_slice``         shift TT     494   79             79            0.0001 ps
``dir_slice``         shift FF     494   79             79            0.0005 ps
``siargaon_dir``      func  SS     1600  1557           1555          0.0004 ps
``siargaon_dir``      func  TT     1600  1557           1555          0.0005 ps
``siargaon_dir``      func  FF     1600  1557           1555          0.0009 ps
``siargaon_dir``      shift SS     1600  1407           1405          0.0005 ps
``siargaon_dir``      shift TT     1600  1407           1405          0.0005 ps
``siargaon_dir``      shift FF     1600  1407           1405          0.0005 ps
===================== ===== ====== ===== ============== ============= =================

The slack values not compared are untimed under both files alike (830 of
the slice in the shift mode; 88 and 388 of the top in the func and shift
modes). ``make views-cases`` shows the comparison failing on a
hand-off SDC with one budget left out.

Targets
-------

- Hold cells in the slice: 760 against at most 3,000 (release 1.0: 8,810). Met.
- Slice standard-cell power: 14.936 mW, 12.7% below release 1.0's 17.109 mW,
  against at least 10%. Met.
- Placed cells: 67,548 a slice and 287,646 in all, against the plan's 65,000
  and 290,000.
- The top's own hold cells were classed and their causes repaired as in the
  slice, but they rose from 1,633 to 2,056. The routed top keeps 20 ps of hold
  so that sign-off's extraction of the top's long clock wires cannot take the
  slice-to-top paths below zero (run 11), and that margin falls on every
  endpoint, the scan stitches above all (1,589). Repairing the routed top on
  sign-off's own parasitics, or keeping the larger margin to the slice
  interfaces, would remove most of them; neither was tried. Open.
- Margins: setup at SS +39.5 ps in the slice's sign-off and +42.3 ps in the
  top's (at least +30), flat timing +32.8 ps (at least +25), every slice port
  at least +51.2 ps in every instance (at least +50), hold at FF non-negative
  in both modes at both levels (+1.9 ps and +12.3 ps), the slice ports' skew
  15.8 ps and the top's 28.1 ps (at most 42.55 ps). Met.

What stays open
---------------

- The top's hold cells, as above.
- The top's clock slew at TT is 54.2 ps of the 60 ps allowed; its tree has
  420 buffers against release 1.0's 321, from the placement that the new
  slice views brought, and the top's tree settings were left as they were.
- The ports keep 8 ps (slice) and 40 ps (top) of hold beyond their budgets
  in the layout flow only, because the layout tool and sign-off pick the
  budgets' reference register differently.
- The SRAM clock taps land up to about 20 ps from their aim.
- The open items of release 1.0 stand: the SRAM's typical-only timing view,
  one set of RC rules for both corners, the mutant survivors, the sampled
  DRC windows (340 of the top's 1,700), LVS by tracing without device
  extraction, the slice's RTL-to-netlist comparison resting on random cycles
  for 24 of 36,716 compare points, nets with a non-default rule checked
  against the LEF's spacing, and livelock, which the protocol models do not
  check.
