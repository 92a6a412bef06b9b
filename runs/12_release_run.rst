Run 12: the release 1.1 run
===========================

``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran in a clean checkout of commit
7497aee with an empty build folder, on the flow of run 11's final trials. The
flows, the project's own checks and the slice's whole sign-off with the
release bars took 68 minutes. Every check of the slice passed but ``record``:

::

    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 10136, recorded as 10944 (within 219)
            fail power_mw: 73.566, recorded as 75.726 (within 1.51)
    SIGNOFF FAIL dir_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/signoff.csv`` still held release 1.0's figures, and the two that the
trials set out to move had moved beyond its 2%. The record is renewed only by
a run with ``--record``, which the release bars refuse, and it had not been
renewed before the run. ``make signoff`` stopped there, so the top was not
judged within it and release 1.1 is not cut.

The top's whole sign-off then ran on the same build, without the release bars
and with ``--record`` (``signoff run signoff/siargaon_dir.toml --record -j 12
-D slice=build/dir_slice/abstract``, 52 minutes). It passed 28 checks and failed
only ``levels``, which reads the slice's verdict:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail dir_slice: build/signoff/dir_slice/report.json says FAIL
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL siargaon_dir (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The slice's figures were renewed by ``signoff run signoff/dir_slice.toml
--only power,placement,size --record`` on the same build (cell area
10,944 to 10,136 um2, power 75.726 to 73.566 mW), and ``runs/signoff.csv``
holds both. Release 1.1 is cut by a new ``make signoff`` from a clean checkout
of the commit that holds them.

Own checks
----------

All passed in the run: utilization 63.7% at the floorplan and 65.0% placed,
SLVT 14.2% placed in the slice and 12.4% in the top, floorplan, scan chains on
the placed and the routed databases (8 chains of 1,469 or 1,470 flops in the
slice; 917 or 918 and one of 136 at the top), the routed checks in both modes
(slice +32.8 ps setup at SS and +4.3 ps hold at FF; top +49.4 and +8.2 ps),
scan shift through every chain (8 chains in 1,598 shift cycles, 13 in 6,008),
the four-state reset simulation of both levels, equivalence of both netlists,
and flat timing (+32.8 ps setup at SS, +4.3 ps hold at FF, no failing
endpoint). SLVT on the routed databases, measured by hand with
``scripts/slvt_share.tcl``, is 13.9% in the slice and 18.3% in the top.

Before and after
----------------

Release 1.0 is run 10. Slack in ps, setup at the corner named, hold likewise.

=================================== ===================== =====================
slice (``dir_slice``)               release 1.0 (run 10)  run 12
=================================== ===================== =====================
hold cells                          8,810                 760
scan stitch / SRAM / D / port /     4,092 / 1,035 / 450 / 310 / 324 / 27 / 11 /
logic                               40 / 3,193            88
scan inputs direct / 1 / 2 / 3+     8,086 / 2,901 / 665 / 11,288 / 343 / 90 /
buffers                             102                   33
placed cells                        75,987                67,548
utilization, routed                 68.3%                 65.9%
SLVT share, routed                  17.4%                 13.9%
standard cells, mW at TT            17.109                14.935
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
clock skew / port skew              25.1 / 12.3           36.0 / 15.8
clock slew at TT, worst             35.2                  27.1
IR drop VDD / VSS                   0.68% / 0.50%         0.49% / 0.43%
wire                                693,905 um            680,985 um
flat port slack, least of the four  +73.1 setup, +18.9    +51.2 setup
instances                           hold                  (``u_slice3``),
                                                          +22.6 hold
=================================== ===================== =====================

=================================== ===================== =====================
top (``siargaon_dir``)              release 1.0 (run 10)  run 12
=================================== ===================== =====================
own hold cells                      1,633                 2,056
scan stitch / D / slice input /     1,276 / 290 / 57 /    1,589 / 132 / 88 /
port / logic                        2 / 8                 1 / 246
placed cells, own                   17,082                17,454
SLVT share, routed                  18.4%                 18.3%
standard cells, mW at TT            5.680                 6.039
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
clock skew / port skew              41.7 / 28.5           86.0 / 28.1
clock slew at TT, worst             27.2                  54.2
IR drop VDD / VSS                   0.95% / 0.78%         1.13% / 1.08%
IR drop with the slice              1.63% / 1.28%         1.62% / 1.51%
=================================== ===================== =====================

Cells in all: 4 x 67,548 + 17,454 = 287,646 placed, against the
plan's 65,000 a slice and 290,000 in all (release 1.0: 4 x 75,987 + 17,082 =
321,030).

Targets
-------

- Hold cells in the slice: 760 against at most 3,000 (release 1.0: 8,810). Met.
- Slice standard-cell power: 14.935 mW, 12.7% below release 1.0's 17.109 mW,
  against at least 10%. Met.
- The top's own hold cells were classed and their causes repaired as in the
  slice, but they rose from 1,633 to 2,056. The routed top keeps 20 ps of hold
  so that sign-off's extraction of the top's long clock wires cannot take the
  slice-to-top paths below zero (run 11), and that margin falls on every
  endpoint, the scan stitches above all (1,589). Repairing the routed top on
  sign-off's own parasitics, or keeping the larger margin to the slice
  interfaces, would remove most of them; neither was tried.
- Setup at SS in the slice's sign-off +39.5 ps (at least +30), flat timing
  +32.8 ps (at least +25), every slice port at least +51.2 ps in every
  instance (at least +50), hold at FF non-negative in both modes. Met in the
  slice. The top's sign-off had +42.3 ps of setup at SS and +12.3 ps of hold
  at FF, its clock slew at TT rose to 54.2 ps of the 60 ps allowed, and its
  port skew stayed at 28.1 ps of 42.55 ps. The slice ports' skew is 15.8 ps.

What failed or went unchecked
-----------------------------

- The release run itself: ``record`` at the slice, and the top not judged
  within ``make signoff``, as above.
- ``make views`` did not run in the release checkout; the hand-off views and
  the hand-off SDC comparison were made in a development build of the same
  commit, which rebuilds the same layout (760 and 2,056 hold cells, as in the
  run). Every port of each level has the same setup and hold slack under the
  hand-off SDC as under the constraints, in both modes at SS, TT and FF:
  the worst difference is 0.0005 ps over the slice's 494 ports and 0.0009 ps
  over the top's 1,600 (``timing/handoff_sdc_dir_slice.rst`` and
  ``timing/handoff_sdc_siargaon_dir.rst`` of the views).
- The top's clock power rose by 0.44 mW: its tree has 420 buffers against 321,
  from the placement that the new slice views brought, and the top's tree
  settings were left as they were.
