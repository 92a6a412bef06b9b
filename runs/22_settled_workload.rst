Run 22: settled workload
========================

The top bench's figure for "the sustained workload shows two lookups per
cycle" was taken in a window that opened after 2,560 of 8,000 requests, while
the workload was still changing. Each line of the 2,048-line span gets one
request a pass. Its sharers, and with them the lines in overflow mode, whose
invalidations go to every core of each marked cluster, build up over many
passes, so the acknowledgments owed by each lookup rose through the whole
window, and the 2.0 lookups a cycle came from the run's first passes. Run 22
measures the workloads of both benches once they have settled and signs off
run 21's layouts again with them. The RTL, the constraints, the flow and the
layouts are run 21's. The benches changed in commits bcefd54 (slice) and
738b02d (top).

Settling
--------

Top bench, windows of 3,000 cycles from power-on, range over seeds 1 to 4 in
the simulator (acknowledgments a cycle of the least and most busy slice):

====== =============== =========== ========== ==================== ============
window requests sent   lookups a   acks a     miss / hit /         acks a cycle
                       cycle       lookup     invalidate           a slice
====== =============== =========== ========== ==================== ============
1      0 to 5.1k       1.72        1.25-1.27  .418 / .279 / .303   0.52-0.56
2      5.1k to 11.1k   2.00        1.71-1.72  .005 / .477 / .518   0.83-0.88
3      11.1k to 16.5k  1.76-1.83   2.11-2.20  .004 / .467 / .529   0.93-1.00
4      16.5k to 21.5k  1.58-1.71   2.24-2.41  .004 / .473 / .523   0.89-1.00
5-12   21.5k to 59.9k  1.49-1.70   2.21-2.44  .005 / .475 / .520   0.80-1.00
====== =============== =========== ========== ==================== ============

Averaged over eight seeds in blocks of requests sent, the acknowledgments a
lookup stay near 2.32 from 17,500 to 27,500 requests and then near 2.37 (2.33
to 2.40) up to 80,000; the rate is about 1.66 around 20,000 requests and 1.60
from 30,000 on. The shares are flat from 5,000 requests on. A window of 20,000
requests opening at 20,000 read more acknowledgments a lookup in its second
half in six of eight seeds, by about 1.7%; opening at 28,000 removed that
drift. The run now sends 48,200 requests and measures from the 28,000th to the
48,000th.

Slice bench, windows of 2,000 cycles from reset, pooled over 26 seeds of
30,000 requests:

============ =========== ========== ===== ===== =========== ============
cycles       lookups a   acks a     miss  hit   invalidate  acks a cycle
             cycle       lookup
============ =========== ========== ===== ===== =========== ============
0-1k         0.359       1.05       0.814 0.186 0.115       0.375
2k-3k        0.499       1.45       0.263 0.737 0.452       0.725
4k-6k        0.499       1.72       0.062 0.938 0.579       0.857
8k-10k       0.495       1.96       0.008 0.992 0.617       0.970
12k-14k      0.478       2.08       0.004 0.996 0.610       0.994
16k-18k      0.459       2.17       0.003 0.997 0.613       0.996
20k-24k      0.462       2.16       0.003 0.997 0.613       0.998
32k-48k      0.460       2.17       0.004 0.996 0.613       0.998
============ =========== ========== ===== ===== =========== ============

The slice settles after about 16,000 cycles, near its 7,700th completion. Its
old window, from the 400th to the 2,400th completion, averaged about 1.5
acknowledgments a lookup. The run now sends 14,000 requests and measures from
the 9,000th to the 13,800th completion.

Halves check
------------

Each run now compares the two halves of its window and fails when they
disagree. Agreement to two digits is out of reach at these lengths: a lookup
of a line in overflow mode can owe dozens of acknowledgments, and agreement to
1% in acknowledgments a lookup would need about a hundred times the top's
window. Each tolerance is therefore about four times the spread of the
difference between halves over seeds:

============================ ================ ===================== ==============
quantity                     top tolerance    top spread, rms (max) slice tolerance
============================ ================ ===================== ==============
acknowledgments a lookup     10% relative     2.5% (6.4%)           14% relative
share that misses            0.01             0.0011 (0.0038)       0.01
share that hits              0.04             0.0095 (0.030)        0.01
share that invalidates       0.04             0.0095 (0.030)        0.06
============================ ================ ===================== ==============

The top's spread is over 197 overlapping windows of eight long runs. The
slice's tolerances are four standard deviations over 40 seeds (3.5% in
acknowledgments a lookup, 0.002 in the miss share, 0.015 in the invalidating
share). The check catches a window that opens before the mix settles. On the
old window rule the top run fails with:

::

    BENCH FAIL [workload] cycle 4523: bench: acknowledgments a lookup 1.4805 in
    the first half of the window, 1.6798 in the second

and the miss and invalidating shares fail too (0.0225 against 0.0080, 0.4840
against 0.5375). A slice window opening at the first completion fails with:

::

    BENCH FAIL cycle 29720: bench: acknowledgments a lookup is 1.770 in the
    window's first half and 2.189 in its second, more than 0.277 apart

The check cannot see a drift of a few percent. A slice window opening at the
4,000th completion, about 4% short of the settled acknowledgments a lookup,
passes it, so the settling points rest on the tables above.

Rate check
----------

Once settled, every slice's acknowledgment input carries nearly one
acknowledgment a cycle, which the requirements fix as its rate, and that input
sets the lookup rate. A run now fails below its rate target only when an
acknowledgment input has room to spare: the top below 1.95 lookups a cycle
with any slice's input under 0.85 acknowledgments a cycle (the least seen over
12 seeds is 0.893, and 0.866 over the sliding windows), the slice below 0.495
with its input under 0.95 (settled windows carry at least 0.989 over 40 seeds,
unsettled ones 0.86 to 0.94). With acknowledgments delivered only every second
cycle, the top run fails with:

::

    BENCH FAIL [workload] cycle 54035: sustained rate 0.819 lookups a cycle, 2.0
    expected, and an acknowledgment input carries only 0.477 a cycle

The shortfall of a settled run is printed, and sign-off's goal on the figure
judges it. Seeds 1 to 8 of the top run in the simulator:

==== ======= ============= ============== ============== ========================
seed lookups acks a lookup miss share     invalidate     acks a cycle, slices 0-3
     a cycle halves        halves         share halves
==== ======= ============= ============== ============== ========================
1    1.598   2.373, 2.337  .0043, .0047   .520, .513     .954 .968 .914 .928
2    1.584   2.402, 2.327  .0052, .0045   .529, .528     .956 .958 .939 .893
3    1.632   2.386, 2.353  .0048, .0056   .528, .517     .970 .975 .944 .977
4    1.612   2.379, 2.338  .0046, .0039   .525, .518     .938 .928 .980 .956
5    1.581   2.363, 2.435  .0047, .0050   .511, .530     .940 .969 .943 .939
6    1.613   2.360, 2.403  .0048, .0047   .518, .522     .970 .939 .979 .953
7    1.602   2.344, 2.427  .0044, .0057   .518, .527     .963 .960 .957 .942
8    1.576   2.352, 2.379  .0042, .0059   .522, .514     .904 .953 .958 .913
==== ======= ============= ============== ============== ========================

Seeds 9 to 12 give 1.628, 1.608, 1.589 and 1.610. The slice over 40 seeds
gives 0.450 to 0.477 lookups a cycle (0.461 on average), 2.09 to 2.22
acknowledgments a lookup and 0.989 to 1.000 acknowledgments a cycle; seed 12,
which sign-off runs, gives 0.459.

At 2.37 acknowledgments a lookup and one a cycle in each slice, the die could
reach at most 1.69 lookups a cycle. The stream is sent in line order, so a
slice whose spine queue is full holds back requests to the others. ``make
slot-counts`` on the new window (12,264 cycles, 6,132 read slots a slice)
counts each slice's unused read slots by cause:

=================================== ======= ======= ======= =======
cause                               slice 0 slice 1 slice 2 slice 3
=================================== ======= ======= ======= =======
lookups started                     4,999   4,999   5,018   4,984
write-back parity                   811     845     802     796
intake empty                        316     595     451     446
credit loop                         250     578     490     373
no table room                       889     248     486     681
held request at the head            0       0       0       0
replay while a new request waits    0       0       0       0
other                               0       0       0       0
=================================== ======= ======= ======= =======

No read slot is lost to a held request. Slots go to a full table, whose entries
wait 40 to 60 cycles on average for their acknowledgments to enter, and to
empty queues behind the in-order stream.

Power
-----

Sign-off takes each level's power from the activity of its whole workload run,
which is now 29,849 cycles at the slice (6,326 before) and 29,043 at the top
(4,526). The slice's run now spends most of its cycles settled, with 36% more
invalidation packets and 30% more acknowledgments a cycle.
To judge the slice's power target on the same activity, release 1.0's slice
was rebuilt from commit e38f034 to its routed layout (``make finish``) and its
power measured by sign-off's power check alone, once with release 1.0's own
bench, which gives its recorded 17.109 mW again, and once with run 22's slice
bench and reference model in a scratch copy. Standard-cell power at TT, mW:

=================================== ========================= =========================
layout                              earlier workload          settled workload
                                    (3,000 requests)          (14,000 requests)
=================================== ========================= =========================
release 1.0                         17.109                    20.430 (clock 7.328,
                                                              sequential 6.322,
                                                              combinational 6.781)
run 21 layouts                      15.142 (run 21)           18.087 (clock 5.234,
                                                              sequential 6.617,
                                                              combinational 6.236)
reduction                           11.5%                     11.5%
=================================== ========================= =========================

=================================== ========================= =========================
figure                              run 21                    run 22
=================================== ========================= =========================
slice total power                   73.76 mW                  76.83 mW
top standard cells (at most 5.68)   5.211 mW                  5.451 mW
top total power with the slices     300.25 mW                 312.75 mW
slice IR drop VDD / VSS             0.52% / 0.41%             0.52% / 0.41%
top IR drop VDD / VSS               1.45% / 1.20%             1.40% / 1.18%
IR drop with the slice              1.97% / 1.61%             1.92% / 1.59%
=================================== ========================= =========================

Sign-off
--------

Both levels were signed off whole on run 21's layouts, the slice at commit
2f291a9 and the top at commit a96ee4d, after ``--record --only bench,power``
runs had renewed the record's bench and power figures (excerpts
``22_signoff_dir_slice.txt`` and ``22_signoff_siargaon_dir.txt``). Each level
gives SIGNOFF OPEN with 28 checks passed. The slice's only open check is its
goal on ``bench_lookups_per_cycle`` (0.459 against 0.5); the top's are its goal
on the same figure (1.5982 against 2.0) and ``levels``, which holds the slice's
open goal. Both goals stand in ``signoff/pending``, so neither level can pass
the release bars, which ``make signoff`` applies.

::

    OPEN  goals        4 of 5 items passed, 0 s
            fail bench_lookups_per_cycle: 0.459 (at least 0.5) [open: ...]
    SIGNOFF OPEN dir_slice (not signed off): 28 passed; open: goals; ...

    OPEN  levels       0 of 1 items passed, 0 s
            fail dir_slice: build/signoff/dir_slice/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_lookups_per_cycle: 1.5982 (at least 2) [open: ...]
    SIGNOFF OPEN siargaon_dir (not signed off): 28 passed; open: levels, goals; ...

Slack and clock figures equal run 21's, and routing, DRC and LVS pass as in
run 21, on the same layouts. The
benches pass on the RTL and, in gate-level simulation, on both netlists of each
level from every start state. Mutants: slice 30 of 30 and 19 of 20 in control
logic, top 28 of 30 and 18 of 20, with run 21's survivors. Coverage: slice
100% of lines and branches, top 100% and 99.5%.

A local ``make ci`` (``.ci/run`` with ``CI=true`` and an empty home) on a
clean checkout of commit 89a513e, which holds this record, passed its 34 steps
in 1,242 s, and its final DEFs of both levels are byte for byte equal to run
21's. Its longest step, the top's mutants, took 1,062 s (1,000 s for run
21).

Left open
---------

- Throughput on the settled workloads: 1.598 lookups a cycle at the top against
  2.0, and 0.459 at the slice against 0.5. Only a faster acknowledgment input
  than the requirements give would meet them.
- The halves check does not resolve a drift of a few percent, so the settling
  points rest on the tables of this record, not on the check.
- The top run's margin on its acknowledgment-input floor is small: the least
  busy slice carried 0.866 acknowledgments a cycle in the worst sliding window
  against the run's floor of 0.85.
