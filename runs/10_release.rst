Run 10: release 1.0
===================

Release 1.0 is commit e38f034. Run 10 is ``make signoff THREADS=8
SIGNOFF_JOBS=14`` in a clean checkout of that commit with an empty build
folder, followed by ``make views THREADS=8`` in the same checkout. From that
commit on, ``make signoff`` judges both levels with the sign-off's release bars
(``--release``): every check runs and nothing may stand open. The design is
the same as in run 09; only the records and the release bars changed.

=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               12      rebuilt from committed files
the project's own checks                            6       every check passed
``signoff run signoff/dir_slice.toml --release``    40      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml --release`` 38      SIGNOFF PASS
``make signoff`` in all                             96      5,753 s from start to end
``make views``                                      2       138 s, every view read back
=================================================== ======= ==============================

Verdicts
--------

- ``dir_slice``: SIGNOFF PASS with the release bars, 29 checks passed; not
  applicable: frozen, antenna, rebuilt, levels, faults
  (``10_signoff_dir_slice.txt``).
- ``siargaon_dir``: SIGNOFF PASS with the release bars, 30 checks passed; not
  applicable: frozen, antenna, rebuilt, faults (``10_signoff_siargaon_dir.txt``).

No check failed and none is open, so no failing line is quoted here; the
sign-off's notes, which say what each check left out or estimated, are in the
two excerpts. The list of pending sign-off misses is empty. The sign-off
accepts a row there only under a check that fails: a trial with a row under the
passing ``design`` check of the slice failed that check with "nothing fails
under the pending row dir_slice:design: remove the row". The open items that
are not sign-off misses are listed with their figures and causes in the README
under Open items.

Both excerpts hold the same lines as run 09's, in another order, apart from the
seconds; every figure of ``report.json`` at both levels equals run 09's.

Sign-off figures
----------------

Slack in ps, the worst endpoint of each mode and corner (register inputs and
output ports together), TNS 0 in every mode and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +41.7     +153.6    +186.6    +26.9    +15.5    +9.5
dir_slice      shift   +2233.5   +2302.3   +2337.8   +26.9    +15.5    +9.5
siargaon_dir   func    +64.7     +183.4    +240.4    +30.6    +23.3    +13.2
siargaon_dir   shift   +592.3    +664.5    +706.0    +30.6    +23.3    +13.2
============== ======= ========= ========= ========= ======== ======== ========

============================ =================== ======================
figure                       dir_slice           siargaon_dir
============================ =================== ======================
static IR drop, VDD          0.68% (4.78 mV)     0.95% (6.62 mV)
static IR drop, VSS          0.50% (3.53 mV)     0.78% (5.48 mV)
IR drop, both levels         --                  VDD 1.63%, VSS 1.28%
                                                 (limit 3% each)
clock skew                   25.1 ps             41.7 ps, port skew
                                                 28.5 ps
power at TT                  75.7 mW             308.6 mW (slices
                                                 included)
coverage, lines and branches 100%, 100%          100%, 99.4%
mutants caught, all          29 of 30            28 of 30
mutants caught, control      18 of 20            19 of 20
workload                     0.500 lookups a     2.0000 lookups a cycle,
                             cycle               completions 1.9973
request to invalidation      6 cycles            --
acknowledgment to completion 4 cycles            --
placed cells                 75,987              17,082 own
synthesized cells            59,341              10,049 own
utilization, routed          68.3%               84.2%
die area                     33,572.5 um2        163,263.5 um2
router and DRC violations    0 and 0             0 and 0
============================ =================== ======================

The project's own checks
------------------------

From the log of ``make signoff``; every check passed.

============================== =========================== ===========================
check                          dir_slice                   siargaon_dir
============================== =========================== ===========================
routed timing, func            setup +35.0 ps at SS, hold  setup +53.0 ps at SS, hold
                               +10.0 ps at FF              +14.4 ps at FF
routed timing, shift           setup +2205.3 ps, hold      setup +595.4 ps, hold
                               +10.0 ps                    +14.4 ps
flat timing across the levels  --                          func setup +33.3 ps at SS,
                                                           hold +10.0 ps at FF; shift
                                                           setup +595.4 ps, hold +10.0
slice ports, all instances     --                          setup at least +73.1 ps,
                                                           hold at least +18.9 ps
scan chains                    8 chains, 11,754 flops,     13 chains shifted at gate
                               shifted at gate level       level; own 3,806 flops on
                                                           chains 8 to 12
utilization                    63.7% at start, 65.0%       --
                               placed
SLVT share, placed             14.2%                       12.8%
SLVT share, routed             17.4% (13,180 of 75,951)    18.4% (3,117 of 16,905)
equivalence with the RTL       proved, scan held off       proved, scan held off
============================== =========================== ===========================

The routed SLVT shares come from ``scripts/slvt_share.tcl`` run by hand on the
run's ``final.odb`` of each level with the 28% bar; ``make signoff`` runs it on
the placed databases.

Views
-----

``make views`` wrote 25 files and the MANIFEST under ``build/views`` (415 MB),
none empty, each read back once:

- ``dir_slice/``: ``dir_slice.lef``, ``dir_slice_ss.lib``, ``dir_slice_tt.lib``,
  ``dir_slice_ff.lib``, ``dir_slice.gds``, ``dir_slice.v``,
  ``dir_slice.spef``, ``dir_slice_func.sdc``, ``dir_slice_shift.sdc``;
- ``siargaon_dir/``: ``siargaon_dir.gds`` (the four slices merged),
  ``siargaon_dir.v``, ``siargaon_dir.spef``, ``siargaon_dir_func.sdc``,
  ``siargaon_dir_shift.sdc``;
- ``timing/``: ``func_ss_setup.rpt``, ``shift_ss_setup.rpt``,
  ``func_ff_hold.rpt``, ``shift_ff_hold.rpt``, the four ``*_summary.txt``,
  ``port_slack.rst``, ``port_slack_func.csv``, ``port_slack_shift.csv``.

``func_ff_hold.rpt`` and ``shift_ff_hold.rpt`` are the same file: the worst
hold path at FF in both modes is the scan stitch
``u_slice3/u_table.g_entry[1].state[2]`` to the scan input of ``state[1]``
(+10.0 ps). The functional mode holds ``scan_en`` at 0, but the library's
hold check at a scan flop's scan input does not depend on the scan enable, so
the timer keeps that check in both modes. The summaries of the two modes differ (setup at FF
+224.9 ps in func, +710.6 ps in shift).
