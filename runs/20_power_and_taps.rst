Run 20: slice power recovery and SRAM clock taps
================================================

Run 19 met timing at both levels after the three repairs of the RTL, but its
slice drew 15.714 mW in standard cells against the 15.398 mW target and placed
1,089 hold cells against release 1.2's 760. Run 20 changes only the slice's
layout flow, in two places, and lays out both levels again from the same RTL,
constraints, outlines, pins and supply grids. Its layouts were built with
``make abstract top-gds THREADS=8`` at commit 39b5584.

Causes
------

The wait order puts 261 more flops and about 1,400 more synthesized cells into
the table band. At global placement the netlist missed setup by 201 ps on the
table's replay and state paths, against 59 ps for release 1.2's netlist on the
same flow, and the repair that closed it upsized cells, moved them to SLVT and
added buffers across the slice. The flow never gave that back: the routed slice
of run 19 kept at least 34.6 ps of setup slack on every path, and its
combinational power rose from 5.626 to 6.085 mW.

The hold cells sat mostly at the SRAM inputs (572, against 328 in release 1.2),
on write data. Each SRAM clock pin is hung on a tree net after the tree is
built, aimed 15 ps ahead of the median clock arrival of its input registers,
and the macro's view asks 50 ps of hold. Only the 10 tree nets nearest that
aim by arrival were tried. Near ``u_fine1`` the nets arrive either about 30 ps
too early or about 20 ps too late, the early one ranked twelfth, and the tap
landed 20.8 ps late (30.7 ps with the later aim below).

Changes
-------

- Power recovery on the routed slice (commit b76c07d). The repair on the routed
  database first mends hold, then gives the setup slack beyond 20 ps to power:
  cells are made smaller or moved to a higher threshold voltage. Setup and hold
  repair follow as before. Ends up to 5 ps short of the 20 ps aim are let
  stand, and 25 and 30 ps are tried in turn if the router takes the recovery
  back. The top keeps its flow.
- SRAM clock taps (commit 39b5584). Each SRAM clock is aimed 25 ps ahead of its
  input registers instead of 15 ps, and the 20 nearest tree nets are tried with
  their wire instead of 10.

Trials
------

Each trial ran the slice flow from the stage that changed. Power is sign-off's
standard-cell power at TT (``signoff run --only power,slack,electrical``), and
setup and hold are sign-off's worst slack.

======================================= ========== ======== ====== ===== ========
trial                                   standard   setup SS hold   hold  recovery
                                        cells, mW  ps       FF ps  cells
======================================= ========== ======== ====== ===== ========
run 19                                  15.714     +34.6    +1.9   1,089 --
A: run 19 routed, recovery at 20 ps     15.328     +19.7    +2.0   1,087 kept
B: lead 25 ps, 10 nets tried            --         --       --     771   taken
                                                                         back
C: lead 25 ps, 20 nets tried            --         --       --     716   taken
                                                                         back
D: C with hold mended before recovery   15.317     +19.7    +2.0   716   kept
======================================= ========== ======== ====== ===== ========

- A resized 10,406 cells (3,574 smaller, 6,182 to a higher threshold voltage,
  650 larger) and took the combinational power from 6.085 to 5.743 mW.
- In B the tap of ``u_fine1`` still landed 30.7 ps late. In C every tap lands
  within 2.5 ps of its aim, and the flow's worst setup slack after the tree
  rose from +16.2 to +25.6 ps, since the read path out of the SRAM is the
  slice's longest.
- The router takes a recovery back whole when any end lands under its aim. In
  B it left 5 ends under 20 ps (worst +18.3 ps). In C it left 13 ends under
  20 ps (worst +15.1 ps), two ends under 25 ps by 0.1 ps, and changed nothing
  at 30 ps. C's routed database also held one hold miss (-1.3 ps at
  ``u_lookup.u_fine3.u_ram/wd_in[63]``), which the recovery's own hold pass
  did not mend, since the hold cells are barred outside hold repair.
- Scratch sessions on C's routed database: without hold repaired first, the
  recovery at 20 ps was taken back (the same 13 ends), whether or not ends up
  to 5 ps short were let stand. With hold repaired first it was kept at 20 ps
  (worst +20.0 ps), again either way, and at 25 ps with ends up to 5 ps short
  let stand. With hold repaired first but nothing let stand, 15, 20 and 25 ps
  tried in turn were each taken back, short by 0.1, 0.02 and 0.02 ps. D is the
  committed flow and run 20's slice.

Results
-------

Sign-off's figures, slack in ps, the worst endpoint of each mode and corner,
TNS 0 in every mode and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +19.7     +112.8    +155.9    +9.0     +5.6     +2.0
dir_slice      shift   +2179.1   +2282.5   +2340.5   +9.0     +5.6     +2.0
siargaon_dir   func    +74.0     +195.4    +251.8    +20.8    +11.3    +3.2
siargaon_dir   shift   +624.0    +700.1    +743.1    +20.8    +11.3    +3.2
============== ======= ========= ========= ========= ======== ======== ========

=================================== ===================== =====================
figure                              run 19                run 20
=================================== ===================== =====================
slice standard cells, mW at TT      15.714 (target        15.317
                                    15.398)
clock / sequential / combinational  4.126 / 5.503 / 6.085 4.126 / 5.465 / 5.726
slice total power, mW               74.221                73.821
slice hold cells                    1,089                 716
scan stitch / SRAM / D / port /     350 / 572 / 79 / 17 / 354 / 239 / 73 / 18 /
logic                               71                    32
slice synthesized / placed cells    60,704 / 73,062       60,704 / 71,676
slice cell area                     10,709.6 um2          10,532.5 um2
slice utilization, start / routed   64.4% / 67.6%         64.4% / 67.1%
slice SLVT share, placed / routed   18.0% / 18.2%         18.0% / 10.9%
slice clock skew / port skew        36.3 / 16.8 ps        40.7 / 23.6 ps
slice clock slew at TT              27.9 ps               27.8 ps
slice IR drop VDD / VSS             0.50% / 0.53%         0.53% / 0.55%
slice wire                          690,345 um            687,921 um
top standard cells, mW at TT        5.324                 5.216
top total power with the slices     302.207 mW            300.499 mW
top hold cells                      309                   288
top placed cells, own               14,584                14,722
top SLVT share, routed              16.4%                 17.1%
top tree buffers                    298                   295
top clock skew / slew at TT         25.1 / 22.7 ps        18.4 / 24.9 ps
slice clock pins at SS, spread      7.4 ps                0.4 ps
top IR drop VDD / VSS               0.91% / 1.00%         1.04% / 0.98%
IR drop with the slice              1.41% / 1.53%         1.56% / 1.52%
top wire                            197,973 um            199,742 um
flat setup / hold                   +35.0 / +2.2 ps       +19.5 / +2.5 ps
flat slice ports, least             +101.0 setup          +102.8 setup
                                    (``u_slice0``), +5.9  (``u_slice3``), +5.5
                                    hold (``u_slice2``)   hold (``u_slice0``)
=================================== ===================== =====================

The slice's setup slack is what the recovery leaves of it: +19.5 ps in the
flow's final report, +19.7 ps in sign-off. Flat timing's worst setup is now
inside the slices, with the same +19.5 ps. The top's figures move only with
the slice's new views.

``make measure`` splits the slice's clock power as before: the tree's 1,262
buffers draw 3.880 mW and the 250 clock gates 0.246 mW, and the registers
5.465 mW. The recovery touches no clock cell, so the clock figure is unchanged,
and the sequential figure falls by the registers moved to a higher threshold
voltage.

Correlation
-----------

``make correlation`` on run 20's builds, the flow's slack minus sign-off's on
sign-off's 200 worst ends of each check, in ps:

====== =========== ============================== =========================
level  check       paths                          difference
====== =========== ============================== =========================
slice  hold at FF  200 register                   +0.22 mean, +0.57 worst
slice  setup at SS 200 register                   -0.24 mean, -4.66 worst
top    hold at FF  197 register, 3 port           +0.00 mean, +0.09 worst
top    setup at SS 47 register, 153 port          -0.58 mean, -7.16 worst
====== =========== ============================== =========================

Every end lies within 10 ps of setup and 5 ps of hold. The extractions agree
net by net. The three completion-merge ends that read 11.6 to 14.1 ps worse in
the flow in release 1.2 are not among the top's 200 worst setup ends here.

Tests and models
----------------

Three checks were added with run 20, none of which changes the RTL:

- The slice's ``credits`` run makes two entries ready in one cycle, one by its
  last acknowledgment and one by its lookup, with the lookup's entry lower:
  once with nothing waiting, where the lower entry goes first, and 60 times
  behind waiting completions, where the acknowledged entry goes first
  (specification, section Acknowledgment path). Ordered by entry number
  alone, phase 3 fails with ``completion 3 names entry 20, ready in cycle 3268
  by its acknowledgment, ahead of entry 1, ready in cycle 3268 by its lookup``.
- The pipeline protocol model holds the wait order of a pinned set and checks
  that a way goes only to the set's oldest waiter (``protocol_models``,
  Finding 4). It found that the specification held back new requests but not
  the replay of a request held behind a freed predecessor, which the RTL
  already held back. The specification's section Victims now says so.
- The slice's ``wait_order`` run tests that case in six rounds, and the
  reference model checks every request given a way. With the replay of a held
  request not held back, every round fails (``held replay round 0: Upgrade
  held in entry 8 answered in cycle 8131, ahead of the miss waiting in entry 9,
  answered in cycle 8149``).

Sign-off
--------

Each level was signed off twice on the same layouts with the release bars:
first in the run's checkout of the layouts' commit, then at commit 6132fb8,
which adds the tests above. Both runs of each level passed, and every figure
but the RTL simulation's run time is the same in both.

- ``dir_slice``: ``signoff run signoff/dir_slice.toml --release`` at commit
  6132fb8: SIGNOFF PASS, 29 checks passed, ``record`` 20 of 20. Not
  applicable: frozen, antenna, rebuilt, levels, faults
  (``20_signoff_dir_slice.txt``).
- ``siargaon_dir``: ``signoff run signoff/siargaon_dir.toml --release`` at
  commit 6132fb8: SIGNOFF PASS, 30 checks passed, ``record`` 25 of 25. Not
  applicable: frozen, antenna, rebuilt, faults
  (``20_signoff_siargaon_dir.txt``). The twelve top runs take 37.2 s in
  Verilator.

These runs judged the record of run 19 in ``runs/signoff.csv``, within whose
2% every figure stays. The largest moves are the slice's setup slack (-14.9 ps,
1.75% of the period), the slice's cell area (-1.7%) and the top's hold slack
(-1.2 ps). Record runs of the checks whose figures moved (placement, routing,
power, slack and size, each level with ``--record --only``) then wrote run 20's
figures into that file.

The project's own checks of ``make signoff`` ran on the same layouts and
passed (routed, scan, Vt, utilization, both reset simulations, both
equivalence proofs and flat timing). ``make views THREADS=4 HANDOFF_JOBS=4``
wrote the hand-off views (36 files with the MANIFEST, 445 MB,
``20_views_MANIFEST.txt``); every view was read back, and every port's slack
under the hand-off SDC equals its slack under the constraints within
0.0005 ps in both modes at SS, TT and FF (494 ports of the slice, 1,600 of the
top). A local ``make ci`` (``.ci/run`` with ``CI=true`` and an empty home) on a
clean checkout of commit a0fdac9 passed its 34 steps in 1,204 s, and its final
DEFs of both levels, built with four threads, are byte for byte those of this
run. The same on a clean checkout of commit a4c494d, which holds this record
and the tests above, passed its 34 steps in 1,241 s.
