Runs
====

Every setup figure is at the SS corner (0.63 V, 100 C) with the 851 ps clock,
25 ps setup uncertainty and 5% derates; hold is at FF. Runs 01 to 03 are placed
designs with ideal clocks. Runs 06 and 07 are routed and extracted, in the
functional mode.

=== ============ ====== ====== ====== ======= ======== === ========== ========================
run level        stage  WNS ps TNS ps hold ps overflow DRC cells      record
=== ============ ====== ====== ====== ======= ======== === ========== ========================
01  dir_slice    placed -35.7  -4,760 --      --       --  91,824     01_slice_first_place
02  dir_slice    placed +50.1  0      --      --       --  61,890     02_match_loop_and_size
02  siargaon_dir placed +90.7  0      --      --       --  13,128 own 02_match_loop_and_size
03  dir_slice    placed +52.9  0      --      --       --  65,431     02_match_loop_and_size
03  siargaon_dir placed -12.8  -17.3  --      --       --  13,292 own 02_match_loop_and_size
06  dir_slice    routed +35.0  0      +10.0   0        0   75,995     06_routed_levels
06  siargaon_dir routed +10.4  0      -3.3    0        0   17,159 own 06_routed_levels
07  siargaon_dir routed +52.7  0      +12.3   0        0   17,340 own 07_top_signoff
08  siargaon_dir routed +53.0  0      +14.4   0        0   17,082 own 08_closure
09  dir_slice    routed +35.0  0      +10.0   0        0   75,995     09_signoff
09  siargaon_dir routed +53.0  0      +14.4   0        0   17,082 own 09_signoff
10  dir_slice    routed +35.0  0      +10.0   0        0   75,995     10_release
10  siargaon_dir routed +53.0  0      +14.4   0        0   17,082 own 10_release
11  dir_slice    routed +32.8  0      +4.3    0        0   67,548     11_hold_and_clock_trials
12  dir_slice    routed +32.8  0      +4.3    0        0   67,548     12_release_run
12  siargaon_dir routed +49.4  0      +8.2    0        0   17,454 own 12_release_run
13  dir_slice    routed +32.8  0      +4.3    0        0   67,548     13_release
13  siargaon_dir routed +49.4  0      +8.2    0        0   17,454 own 13_release
15  dir_slice    routed +32.6  0      +2.2    0        0   --         15_correlation_and_floorplan
15  siargaon_dir routed +66.6  0      +3.8    0        0   --         15_correlation_and_floorplan
16  dir_slice    routed +32.2  0      +1.8    0        0   --         16_development_signoff
16  siargaon_dir routed +66.7  0      +3.8    0        0   --         16_development_signoff
17  dir_slice    routed +32.2  0      +1.8    0        0   68,006     17_release
17  siargaon_dir routed +66.7  0      +3.8    0        0   14,485 own 17_release
18  dir_slice    routed +39.5  0      +1.9    0        0   67,548     18_release_1_1_rebuilt
18  siargaon_dir routed +42.3  0      +12.3   0        0   17,454 own 18_release_1_1_rebuilt
19  dir_slice    routed +34.6  0      +1.9    0        0   73,062     19_repairs
19  siargaon_dir routed +75.4  0      +4.4    0        0   14,584 own 19_repairs
20  dir_slice    routed +19.7  0      +2.0    0        0   71,676     20_power_and_taps
20  siargaon_dir routed +74.0  0      +3.2    0        0   14,722 own 20_power_and_taps
21  dir_slice    routed +20.4  0      +2.1    0        0   71,748     21_replay_order
21  siargaon_dir routed +101.0 0      +4.4    0        0   14,626 own 21_replay_order
22  dir_slice    routed +20.4  0      +2.1    0        0   71,748     22_settled_workload
22  siargaon_dir routed +101.0 0      +4.4    0        0   14,626 own 22_settled_workload
=== ============ ====== ====== ====== ======= ======== === ========== ========================

Run 01 had 96 table entries, run 02 had 60 and run 03 has 65.

Cell counts leave out taps, end caps and macros. The top's count is its own
logic; each slice adds 65,431 cells, so run 03 holds about 275,000 cells in all.
Bench runs and protocol-model runs are recorded in ``03_benches`` and
``04_protocol_models``; the slice's timing views in ``05_slice_views``. Run 06
counts routed instances without fill, decap and taps, and its flat slack tables
are ``06_flat_before`` and ``06_flat_after``. Run 07 rebuilt the top after its
first whole sign-off run (mesh-input hold cells, fill supplies, a denser M8
grid, a wider clock skew limit); its flat slack table is ``07_flat``.

Run 08 rebuilt the top with the supply grid sized for the slices' current, the
APB reset change of commit 43fe440 and a 35 ps tree skew limit, and ran the
whole sign-off of both levels from a clean checkout; its record is
``08_closure`` and the slice's sign-off excerpt ``08_signoff_dir_slice.txt``.
The top's run failed only ``record``, whose lines ``08_closure`` quotes; the
rest of its log was lost with the machine's build folder, as was the repeat of
the top's run on commit dd48352, which a shutdown of the machine cut off.

Run 09 is ``make signoff`` from a clean checkout of commit 86f8228 with an
empty build folder, with no change to the design since run 08: its record is
``09_signoff`` and its excerpts ``09_signoff_dir_slice.txt`` and
``09_signoff_siargaon_dir.txt``.

Run 10 is release 1.0: ``make signoff`` from a clean checkout of commit e38f034
with the sign-off's release bars, then ``make views``. Its record is
``10_release`` and its excerpts ``10_signoff_dir_slice.txt`` and
``10_signoff_siargaon_dir.txt``; both levels had SIGNOFF PASS, and every figure
equals run 09's.

Run 11 is the set of trials that recovered hold cells and clock power from the
same RTL and constraints, each built from placement on in a folder of its own;
its row gives the last slice trial, whose layout run 12 rebuilt exactly. Run 12
is ``make signoff`` from a clean checkout of commit 7497aee: the slice's whole
sign-off passed every check but ``record``, whose file still held release
1.0's figures, and the top was then judged in a run of its own on the same
build. Its record is ``12_release_run`` and its excerpts
``12_signoff_dir_slice.txt`` and ``12_signoff_siargaon_dir.txt``.

Run 13 is release 1.1: ``make signoff`` from a clean checkout of commit
fab2655 with the sign-off's release bars, then ``make views``. Both levels had
SIGNOFF PASS, and every figure of both levels' sign-off but the RTL
simulation's run time equals run 12's. Its
record is ``13_release``, its excerpts ``13_signoff_dir_slice.txt`` and
``13_signoff_siargaon_dir.txt``, and the views' MANIFEST
``13_views_MANIFEST.txt``.

Run 14 rebuilt release 1.0 after release 1.1 was cut: ``make signoff`` and
``make views`` from a clean checkout of commit e38f034 with an empty build
folder. Both levels had SIGNOFF PASS with the release bars, and every figure
of both levels' sign-off but the RTL simulation's run time equals run 10's. Its
record is ``14_release_1_0``.

Run 15 is the set of trials that brought the layout flow's timing in line with
sign-off's: the routed databases extracted as sign-off extracts them, the port
budgets read after the parasitics and the output budgets as sign-off reads
them, the die-to-die registers in a region at their pins, the queue regions
dropped, and a designed spine tree that was not kept. Its rows give the flow's
final report of the last trial. Its record is ``15_correlation_and_floorplan``.

Run 16 is ``make signoff`` with ``--record`` on the development build of run
15's last trial: SIGNOFF PASS at both levels, with the renewed
``runs/signoff.csv``. Its rows give sign-off's figures. Its record is
``16_development_signoff``.

Run 17 is release 1.2: ``make signoff`` from a clean checkout of commit
575bbd2 with an empty build folder and the sign-off's release bars, then
``make views`` and ``make measure``. Both levels had SIGNOFF PASS (29 and 30
checks), the hand-off SDC comparison passed at both levels, and every figure
of both levels' sign-off but the RTL simulation's run time equals run 16's.
Its rows give sign-off's figures. Its record is ``17_release``, its excerpts
``17_signoff_dir_slice.txt`` and ``17_signoff_siargaon_dir.txt``, and the
views' MANIFEST ``17_views_MANIFEST.txt``.

Run 18 rebuilt release 1.1 after release 1.2 was cut: ``make signoff`` from a
clean checkout of commit fab2655 with an empty build folder. Both levels had
SIGNOFF PASS with the release bars, and every figure of both levels' sign-off
but the RTL simulation's run time equals run 13's. Its rows give sign-off's
figures. Its record is ``18_release_1_1_rebuilt``.

Run 19 lays out both levels after the three repairs of the RTL that followed
release 1.2, with the slice outline held at its frozen size and the default
routing rule on the nets into the slice clock pins. Its rows give sign-off's
figures. Its record is ``19_repairs``, its excerpts
``19_signoff_dir_slice.txt`` and ``19_signoff_siargaon_dir.txt``.

Run 20 lays out both levels again with power recovery on the routed slice and
the slice's SRAM clocks aimed 25 ps ahead of their input registers, from the
RTL of run 19. Its rows give sign-off's figures. Its record is
``20_power_and_taps``, its excerpts ``20_signoff_dir_slice.txt`` and
``20_signoff_siargaon_dir.txt``, and the views' MANIFEST
``20_views_MANIFEST.txt``.

Run 21 lays out both levels again after the fourth repair of the RTL, in which
the ack table replays its ready entries round-robin, with 6 ps of hold kept at
the slice's acknowledgment inputs for flat timing. Its rows give sign-off's
figures. Its record is ``21_replay_order``, its excerpts
``21_signoff_dir_slice.txt`` and ``21_signoff_siargaon_dir.txt``, and the
views' MANIFEST ``21_views_MANIFEST.txt``. Two layouts before it, with the
replay choice as first written and with 1 ps of hold at every slice input,
failed the floorplan check and flat timing; the record gives their figures.

Run 22 signs off run 21's layouts again after both benches' workload runs were
made to measure the settled workload. Its rows repeat run 21's, since the
layouts are the same. Its record is ``22_settled_workload`` and its excerpts
``22_signoff_dir_slice.txt`` and ``22_signoff_siargaon_dir.txt``. Both levels
give SIGNOFF OPEN, with the throughput goals pending.
