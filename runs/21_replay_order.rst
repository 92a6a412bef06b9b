Run 21: round-robin replay
==========================

The ack table replayed its lowest-numbered ready entry first. A new request
held behind a live entry of its own line needs no read slot and takes the
lowest free entry, so traffic on lines in flight could keep an entry below a
waiting miss ready at every replay choice. The miss, which had a way released
for it, was then never replayed and got no completion while that traffic went
on. Ready entries are now replayed round-robin from the entry after the one
replayed last, so every ready entry is replayed within ``ACK_ENTRIES`` - 1
replays of other entries. Run 21 lays out both levels again with that RTL and
signs them off. Its layouts were built with ``make abstract top-gds THREADS=8``
at commit 57d3071. The constraints, outlines, pins and supply grids are those
of run 20.

Test
----

The slice bench's ``wait_order`` run holds the case (commit 4600638). After
reset, 40 granted misses with their grant acknowledgments held back take
entries 0 to 39, eight misses pin every way of a set T in entries 40 to 47, and
a ninth miss of set T waits in entry 48. The 40 grants are then acknowledged.
Twelve hot lines in sets of their own each keep three requests outstanding,
every agent in turn, with each grant acknowledged once a later request of its
line has been at the port for four cycles, so every hot request is held behind
a live entry of its line, in an entry below 48. After 300 cycles one pin of set
T is acknowledged, and the waiting miss must be answered within 400 cycles
while the hot lines go on. The run fails as a bench error when the entries,
the holds or the rate are not as planned. On the RTL before the change:

::

    BENCH FAIL cycle 10473: miss waiting in entry 48 of set 151 not answered
    within 400 cycles of the release of a way in cycle 10073, while 200
    requests of 12 other lines were answered

The miss was answered only once the hot lines stopped, after 1,670 hot
requests. With round-robin replay it is answered 18 cycles after the release,
while the hot lines answer 0.495 requests a cycle. The reference model also
bounds the replay: after a release that leaves a way of a set unpinned, the
set's oldest followed waiting miss must be given its way within
``ACK_ENTRIES`` + 4 lookups of requests that arrived after the release. On the
old RTL it fires first, after 69 lookups.

The pipeline protocol model replays round-robin as well. Its runs all pass or
fail as expected, with about three times the states of run 20's
(``protocol_models``, Results). Lowest-entry-first replay cannot starve an
entry at the model's sizes: with five entries and four requests outstanding
it passed all 18.9 million states of a bound that no ready entry is passed
over more often than there are other entries. That bound is therefore not a
model check, and the bench run above is its test.

Layouts
-------

The first layout, from the change as first written (commit 289ee55), failed
the floorplan check: the slice started at 64.53% utilization against its
limit of 64.5%. The replay choice was written as one search over a vector of
twice the table's width, and synthesis restructured the table's other paths
to meet it. Two searches of the table's width side by side, with a choice
between their results, give the same order from 18.6 um2 less cell area
(commit 430e737). Synthesis of four ways of writing it, with the flow's
script:

=========================================== ========== ============= ===============
replay choice                               cells      area, um2     estimated slack
=========================================== ========== ============= ===============
lowest ready entry (run 20)                 60,712     19,777.4      +6 ps
one search over twice the width             62,230     19,825.4      +3 ps
two searches of the width, then a choice    61,710     19,806.8      +5 ps
thermometer mask held in 65 registers       62,590     19,873.1      +0 ps
=========================================== ========== ============= ===============

The second layout met timing at both levels, but flat timing of the top
missed hold at the slice's acknowledgment inputs, where the slice's own repair
had left at least 3 ps: ``ack_msg[15]`` by 1.4 ps in ``u_slice1`` and
``u_slice3``, and ``ack_msg[7]`` by 0.4 ps in ``u_slice0`` and ``u_slice2``,
into the deeply gated ``ack_msg_q`` registers. The repair on the routed slice
now keeps 6 ps of hold beyond the budget at ``ack_msg[*]`` in its last hold
pass, after power recovery (commit 57d3071). Two other ways were tried on the
same routed slice:

======================================= ============ ========== ======= ==========
repair on the routed slice              recovery     setup SS   hold FF flat hold
======================================= ============ ========== ======= ==========
second layout, 1 ps at every input      kept, 20 ps  +19.5      +2.2    -1.4
6 ps at every input, before recovery    taken back   +48.0      +2.2    --
6 ps at every input, after recovery     kept, 20 ps  +7.7       +2.3    +1.4
6 ps at ``ack_msg[*]``, after recovery  kept, 20 ps  +19.3      +2.1    +2.1
======================================= ============ ========== ======= ==========

Slack is the flow's, in ps, after the repair. With 6 ps at every input before
recovery, recovery gave nothing at 20 ps and was taken back at 25 and 30 ps,
so the slice kept its unrecovered power. After recovery, 6 ps at every input
put a hold buffer on an intake slot path that is also the end of the match
path. The last row is run 21: one cell was resized, and flat timing passes.

Gate-level simulation
---------------------

The first whole sign-off of the slice failed ``gatesim`` on the routed netlist
in the ``credits`` run, from every start state:

::

    BENCH FAIL cycle 11277: end of test: entry 63 of line 0021308a4 (set 41)
    never released (0 of 1 acknowledgments)

The bench changed ``cfg_enable`` at the clock edge itself, where the RTL and
the netlist simulations sampled it a cycle apart. On the netlist's path, a miss
evicted a line in cycle 11222 while branch 3 was starved of credits, and its
back-invalidation left in cycle 11277. The reference model learns of a victim
entry only from its packet, and the bench had taken the slice as quiet once
every request was answered, so it saw the victim in its last fourteen cycles.
The RTL fails the same way once ``cfg_enable`` changes a quarter period after
the edge; the RTL of run 20 passes either way. The bench now changes
``cfg_enable`` a quarter period after the edge, as every other input, and
takes the slice as quiet only once every branch credit is back and no packet
has left for 16 cycles (commit cb30ca5). The design did not change.

Results
-------

Sign-off's figures, slack in ps, the worst endpoint of each mode and corner,
TNS 0 in every mode and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +20.4     +149.4    +185.1    +14.3    +7.7     +2.1
dir_slice      shift   +2203.7   +2291.6   +2340.3   +14.3    +7.7     +2.1
siargaon_dir   func    +101.0    +207.4    +255.3    +20.8    +10.4    +4.4
siargaon_dir   shift   +627.0    +703.1    +744.8    +20.8    +10.4    +4.4
============== ======= ========= ========= ========= ======== ======== ========

The slice's worst setup path at SS is now the replay choice
(``u_table.g_entry[47].state[1]`` to ``u_table.replay_key[21]``).

=================================== ===================== =====================
figure                              run 20                run 21
=================================== ===================== =====================
slice standard cells, mW at TT      15.317 (target        15.142
                                    15.398)
clock / sequential / combinational  4.126 / 5.465 / 5.726 4.137 / 5.483 / 5.521
slice total power, mW               73.821                73.760
slice hold cells                    716                   513
scan stitch / SRAM / D / port /     354 / 239 / 73 / 18 / 253 / 113 / 67 / 35 /
logic                               32                    45
slice synthesized / placed cells    60,704 / 71,676       61,702 / 71,748
slice cell area                     10,532.5 um2          10,445.3 um2
slice utilization, start / routed   64.4% / 67.1%         64.5% / 66.8%
slice SLVT share, placed / routed   18.0% / 10.9%         15.4% / 12.7%
slice clock skew / port skew        40.7 / 23.6 ps        39.5 / 23.6 ps
slice clock slew at TT              27.8 ps               27.3 ps
slice IR drop VDD / VSS             0.53% / 0.55%         0.52% / 0.41%
slice wire                          687,921 um            755,361 um
top standard cells, mW at TT        5.216                 5.211
top total power with the slices     300.499 mW            300.25 mW
top hold cells                      288                   238
top placed cells, own               14,722                14,626
top SLVT share, routed              17.1%                 16.0%
top tree buffers                    295                   279
top clock skew / slew at TT         18.4 / 24.9 ps        37.0 / 25.4 ps
slice clock pins at SS, spread      0.4 ps                14.7 ps
top IR drop VDD / VSS               1.04% / 0.98%         1.45% / 1.20%
IR drop with the slice              1.56% / 1.52%         1.97% / 1.61%
top wire                            199,742 um            206,220 um
flat setup / hold                   +19.5 / +2.5 ps       +19.3 / +2.1 ps
flat slice ports, least             +102.8 setup          +70.1 setup
                                    (``u_slice3``), +5.5  (``u_slice2``), +11.5
                                    hold (``u_slice0``)   hold (``u_slice1``)
=================================== ===================== =====================

The slice's routed wire grew by 10% and its synthesized cells by 998. Its
standard-cell power fell by 0.175 mW, most of it combinational, and it has
0.256 mW in hand against the target. The top's tree is the tree builder's on
the new views: it taps ``u_slice1`` and ``u_slice3`` 14.7 ps before
``u_slice0`` and ``u_slice2`` at SS, and its own registers spread over 37.0 ps.
Both stay within their limits, and flat timing passes.

``make correlation``, the flow's slack minus sign-off's on sign-off's 200
worst ends of each check, in ps:

====== =========== ============================== =========================
level  check       paths                          difference
====== =========== ============================== =========================
slice  hold at FF  194 register, 6 port           +0.07 mean, +0.53 worst
slice  setup at SS 200 register                   -0.51 mean, -7.37 worst
top    hold at FF  193 register, 7 port           +0.00 mean, -0.11 worst
top    setup at SS 121 register, 79 port          -2.61 mean, -14.25 worst
====== =========== ============================== =========================

Seven of the top's register ends lie beyond 10 ps, all on the completion
merge's ``lane1_flit_q`` registers (-11.0 to -14.2 ps). The flow reads them
pessimistic, as it read three completion-merge ends in release 1.2, so
sign-off misses nothing there.

Sign-off
--------

- ``dir_slice``: ``signoff run signoff/dir_slice.toml --release -j 10`` at
  commit c6eaf56: SIGNOFF PASS, 29 checks passed, ``record`` 20 of 20. Not
  applicable: frozen, antenna, rebuilt, levels, faults
  (``21_signoff_dir_slice.txt``). Mutants 30 of 30 and 19 of 20 in control
  logic.
- ``siargaon_dir``: ``signoff run signoff/siargaon_dir.toml --release -j 10
  -D slice=build/dir_slice/abstract`` at commit c6eaf56: SIGNOFF PASS, 30
  checks passed, ``record`` 25 of 25. Not applicable: frozen, antenna,
  rebuilt, faults (``21_signoff_siargaon_dir.txt``). Mutants 28 of 30 and 18
  of 20, with the survivors of run 20.

The first whole run of the slice, before the bench change above, failed
``gatesim`` and ``record`` (``wire_length_um: 7.5536e+05, recorded as
6.8792e+05``). Record runs of placement, routing, power, slack and size at
each level (``--record --only``) then wrote run 21's figures into
``runs/signoff.csv`` (commit c6eaf56), and the whole runs above judged them.

The project's own checks of ``make signoff`` ran on the same layouts and
passed: routed, scan, Vt, utilization, both reset simulations, both
equivalence proofs and flat timing. ``make views THREADS=4 HANDOFF_JOBS=4``
wrote the hand-off views (36 files with the MANIFEST, 450 MB,
``21_views_MANIFEST.txt``); every view was read back, and every port's slack
under the hand-off SDC equals its slack under the constraints within
0.001 ps in both modes at SS, TT and FF (494 ports of the slice, 1,600 of the
top). ``make model`` passed all 25 runs in about 13 minutes.

A local ``make ci`` (``.ci/run`` with ``CI=true`` and an empty home) on a
clean checkout of commit 166a244, which holds this record, passed its 34 steps
in 1,194 s, and its final DEFs of both levels, built with four threads, are
byte for byte those of this run.

Not done: ``make signoff`` did not run as one call to its end. Its own checks
and both sign-off runs were run as its parts on the same build, since the
slice's first sign-off run stopped it.
