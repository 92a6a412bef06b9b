Run 19: three repairs of the RTL, laid out again
================================================

Run 19 lays out both levels again after three repairs of the RTL and signs
them off. Its layouts were built with ``make abstract top-gds THREADS=8`` from
the committed files: the flow of release 1.2 with two changes, the slice
outline set to its frozen size and the default routing rule on the nets into
the slice clock pins. The constraints, the outlines, the pins and the supply
grids are those of release 1.2 (run 17).

The repairs
-----------

- Spine queue credits (``spine_credit_queue``, commit 342b3c0). A queue
  counted a request credit as granted in the cycle in which it emitted the
  pulse, two registers before ``d2d_req_credit``, while a flit takes one
  register on its way in. A flit sent one or two cycles before its pulse was
  at the pin was taken, its credit was returned once more, and a legal
  request was dropped later when the queue filled. The credit now counts from
  the cycle in which a flit sent with the pulse at the pin arrives. The
  completion merge accepts on room in its buffers, and the slice intake
  counts from the cycle in which its pulse is at the queue's pin, so neither
  has the offset. Test: top bench ``early_flit``, on all four queues.
- Status word after ``presetn`` (``apb_regs``, commit 3c5d7d9). The main
  domain kept the word that it had loaded at the start of ``presetn`` or had
  in flight, and the APB side took it at the first edge after the release,
  several microseconds old. The first word after the release is now
  acknowledged and dropped, and the registers read their reset value until
  the next word, taken at most 6 ``pclk`` cycles after ``presetn`` rises at
  the pin. Test: top bench ``status_age`` (two seeds), which reads the first
  fresh word 7 cycles after the release.
- Wait order of a pinned set (``dir_ack_table``, commit 13ed98c). Waiting
  requests were replayed lowest entry first and a new request takes the
  lowest free entry, so later waiters took each released way and earlier ones
  could wait for as long as new misses of the set kept coming. Each waiting
  request now links to the set's youngest waiter. A new lookup of a set with
  a waiter, and the replay of a waiter with an older one ahead, find every way
  pinned, so each release of a way serves the set's oldest waiter. It costs
  four registers a table entry, 261 flops in all (11,754 to 12,015). Tests:
  slice bench ``wait_order`` and ``wait_race``; the reference model checks in
  every test that no new miss is given a way ahead of an older one of its set.

A first version of the status repair let the acknowledgment follow the
synchronized request through ``presetn``. It passed the benches, but in the
four-state reset simulation of the routed top the acknowledgment took an
unknown value at power-on, before the main domain's reset had reached its
synchronizer, and ``STATUS`` read unknown after both resets (``FAIL top
reset: 4 unknown control samples``). It was replaced by the dropped first
word before any sign-off run.

Each test fails on the RTL of release 1.2 and passes after the repair:

=============== ======================================================================
test            release 1.2 RTL
=============== ======================================================================
``early_flit``  ``completion for tag 1023 that has no request in flight``, ``queue 0
                returned more than 8 credits``, ``traffic does not drain within 4000
                cycles``
``status_age``  ``ACK_DROP reads 30 5 pclk cycles after presetn, 120 dropped now and 86
                2 us ago``
``wait_order``  ``miss 2 to wait in set 248 (one of the first six) not answered after 2
                releases, the bound is 2``; 5 of the first six waiters unanswered after
                60 releases
``wait_race``   6 of the first six waiters unanswered after 24 releases
=============== ======================================================================

The top's clock tree
--------------------

The first top of this run failed flat timing: setup -32.9 ps at the mesh
inputs of ``u_slice3`` and ``u_slice2`` and hold -14.3 ps at their spine
inputs, while the top with the slice views met +35.6 ps. The net from the
leaf buffer to the clock pins of ``u_slice3`` and ``u_slice1`` carried
230 um of wire for a 30 um span: the router had left the spine on M7 and
come back along the die's top edge, and ``u_slice3``'s pin saw 172 ps of
clock slew at SS. That slew delayed the slice's own tree, and with it the
mean clock arrival that the flat constraints count the mesh inputs from.

The tree builder gives the nets into blocks with a clock tree path its wide
non-default rule (32 nm wide, 53 nm apart on M6). Each slice clock pin lies
on a row's supply rail, beside the M6 pads of the via stacks under the spine's
M7 straps, and no other signal wire crosses the spine there, so the wide rule
near those pads is the likely reason for the detour; it was not traced inside
the router. The top's tree script now gives these two nets the default rule
(``flow/siargaon_dir/cts.tcl``). Both are then 31 um long, and flat timing
passes.

Outline
-------

The slice's floorplan derived its outline from the synthesized area at 63%
starting utilization. With the wait order the derived die grew to 33,957 um2,
and the record run of that layout failed the slice's die-area goal (``fail
die_area_um2/max: 33957 (at most 33573)``), on which the top's outline also
stands. The floorplan now sets the frozen core of 143.10 by 228.96 um, and the
slice starts at 63.7% of its core in cells and macros by the floorplan's count
and 64.4% by the own check's, which counts taps too (limit 64.5%).

Bench runs and mutants
----------------------

Sign-off allows twelve bench runs at each level. The new tests were folded
into existing runs: ``early_flit`` into the top's ``credits`` run,
``status_age`` into its ``config_reset +presetn`` run, ``wait_race`` into the
slice's ``wait_order`` run, and the slice's two random runs into one run of two
parts. The slice's mutant check then left three survivors, two of which new
tests catch: a ring slot of the completion queue (``credits`` now holds
completion credits back while entries become ready) and the release of a
waiter behind another (``wait_order`` now puts such waiters in every entry from
0 to 63; entry 64 never holds one, because a new request needs two free
entries). The third, the lost reset of ``u_lookup.job_valid``, differs only in
the cycle after the first reset edge and no ``rst_n`` of two cycles or more
shows it.

At the top the first record run failed the mutant check with 25 of 30
caught: four survivors lay in the wait order inside the slices, which the top
bench did not exercise (``u_slice2``'s entry 11 ``waiter`` inverted, a bit of
``wait_link_index``, ``u_slice0``'s ``wait_link[17]``, and ``u_slice3``'s entry
26 ``lookup_now`` in the waiter logic). The top's hazards run now ends with a
phase that pins a set in every slice, releases its grants one by one while new
misses of the set arrive 0 to 12 cycles after each release, holds the k-th
waiter to k releases, and moves the waiters up the table until every entry
from 0 to 63 of every slice has held a waiter behind another. Each of the four
mutants, made by hand, fails it. The sign-off run below then caught 28 of 30
and 18 of 20; the survivors are a reserved bit's ``flip[32]`` and table
entries' clock-gate enable (``touch``) held at 1, which no port observes
(``08_closure``). The twelve top runs take 37.8 s in Verilator, against the 40 s
that sign-off suggests for all of them together.

Sign-off
--------

Each level was signed off with the release bars after a record run of its
own, whose figures commit 0ae346f holds in ``runs/signoff.csv``:

- ``dir_slice``: ``signoff run signoff/dir_slice.toml --release`` in the run's
  checkout of commit f301709 (the slice's bench, model and RTL equal the final
  commit's): SIGNOFF PASS, 29 checks passed, ``record`` 20 of 20. Not
  applicable: frozen, antenna, rebuilt, levels, faults
  (``19_signoff_dir_slice.txt``).
- ``siargaon_dir``: ``signoff run signoff/siargaon_dir.toml --release`` at
  commit 1bc3373: SIGNOFF PASS, 30 checks passed, ``record`` 25 of 25. Not
  applicable: frozen, antenna, rebuilt, faults (``19_signoff_siargaon_dir.txt``).

The project's own checks of ``make signoff`` ran before them on the same
layouts (the make's record runs, which followed, were stopped for the bench
changes above). ``make views THREADS=3 HANDOFF_JOBS=3`` wrote the hand-off
views (36 files with the MANIFEST, 440 MB, ``19_views_MANIFEST.txt``); every
view was read back, the merged GDS check passed, and every port's slack under
the hand-off SDC equals its slack under the constraints within 0.001 ps in both
modes at SS, TT and FF (494 ports of the slice, 1,600 of the top).

Figures
-------

Sign-off's figures, slack in ps, the worst endpoint of each mode and corner,
TNS 0 in every mode and corner:

============== ======= ========= ========= ========= ======== ======== ========
level          mode    setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
============== ======= ========= ========= ========= ======== ======== ========
dir_slice      func    +34.6     +128.6    +168.4    +10.9    +5.6     +1.9
dir_slice      shift   +2248.8   +2323.4   +2363.1   +10.9    +5.6     +1.9
siargaon_dir   func    +75.4     +200.3    +251.4    +27.2    +14.0    +4.4
siargaon_dir   shift   +617.7    +695.8    +740.4    +27.2    +14.0    +4.4
============== ======= ========= ========= ========= ======== ======== ========

=================================== ===================== =====================
figure                              release 1.2 (run 17)  run 19
=================================== ===================== =====================
slice standard cells, mW at TT      15.026                15.714 (target 15.398)
clock / sequential / combinational  4.046 / 5.353 / 5.626 4.126 / 5.503 / 6.085
slice total power, mW               73.657                74.221
slice hold cells                    749                   1,089
scan stitch / SRAM / D / port /     287 / 328 / 34 / 13 / 350 / 572 / 79 / 17 /
logic                               87                    71
slice flops                         11,754                12,015
slice synthesized / placed cells    59,341 / 68,006       60,704 / 73,062
slice utilization, start / routed   63.7% / 66.0%         64.4% / 67.6%
slice SLVT share, placed / routed   14.2% / 13.8%         18.0% / 18.2%
slice clock skew / port skew        35.5 / 15.7 ps        36.3 / 16.8 ps
slice clock slew at TT              26.5 ps               27.9 ps
slice IR drop VDD / VSS             0.50% / 0.48%         0.50% / 0.53%
slice wire                          688,091 um            690,345 um
top standard cells, mW at TT        5.152                 5.324
top total power with the slices     299.779 mW            302.207 mW
top hold cells                      255                   309
top placed cells, own               14,485                14,584
top SLVT share, routed              16.5%                 16.4%
top tree buffers                    296                   298
top clock skew / slew at TT         28.0 / 23.3 ps        25.1 / 22.7 ps
slice clock pins at SS, lower /     188.3 / 172.7 ps      226.2 / 219.8 ps
upper pair
top IR drop VDD / VSS               1.17% / 1.15%         0.91% / 1.00%
IR drop with the slice              1.67% / 1.64%         1.41% / 1.53%
top wire                            196,845 um            197,973 um
flat setup / hold                   +32.6 / +2.2 ps       +35.0 / +2.2 ps
flat slice ports, least             +88.9 setup           +101.0 setup
                                    (``u_slice3``), +7.2  (``u_slice0``), +5.9
                                    hold (``u_slice2``)   hold (``u_slice2``)
=================================== ===================== =====================

Hold cells by class and the tree figures come from ``make measure`` on the
build, the SLVT shares from the own check on the placed and final databases.

The project's own checks (``make signoff``'s first part) all passed on these
layouts: routed timing of the slice +35.0 / +2.3 ps and of the top +75.0 /
+4.4 ps, flat timing +35.0 ps setup at SS and +2.2 ps hold at FF, scan chains
on the placed and routed databases (8 chains of 1,501 or 1,502 flops in the
slice, 918 or 919 and one of 137 at the top), gate-level scan shift (8 chains
in 1,630 cycles, 13 chains in 6,136), both four-state reset simulations and
both equivalence proofs.

Misses
------

Two targets are missed. The slice's standard-cell power is 15.714 mW, 8.2%
below release 1.0's 17.109 mW against the 10% asked. The wait order adds 261
flops and 1,363 synthesized cells to the table band, whose outline is frozen,
and the slice starts at 64.4% utilization instead of 63.7%. At global
placement the new netlist's worst setup slack is -201 ps (the replay
candidate's and the entries' state paths) against -59 ps for release 1.2's
netlist on the same flow; the repair then adds about 3,700 cells more than in
release 1.2 and takes SLVT from 14.2% to 18.0% at placement, and the
combinational power rises by 0.46 mW. The slice's 1,089 hold cells miss
release 1.2's target of 760; 572 of them sit at the SRAM inputs (328 in
release 1.2), and ``u_fine1``'s clock tap lands 20.8 ps after its aim. Neither
was worked on in this run.

The correlation of the layout flow's slack with sign-off's (``make
correlation``) was not measured again on these layouts.
