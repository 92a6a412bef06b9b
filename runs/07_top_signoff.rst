Run 07: the top's sign-off misses of run 06 mended
===================================================

The slice is that of run 06, rebuilt from the same inputs; the top was changed
as below and rebuilt. The RTL is that of the freeze commit 7c08a17. Layout
figures are extracted, at SS (0.63 V, 100 C) for setup and FF for hold.

What changed
------------

- Equivalence: the top's sign-off configuration had no ``[[inserted]]`` table,
  so equiv and rtl compared every top scan flop with ``scan_en`` free, and
  found every top register's next state different (run 06). The table now holds
  ``scan_en`` and ``test_mode`` at 0 and leaves out ``scan_in`` and
  ``scan_out`` bits 8 to 12, the top's own chains, which are stitched after
  global placement. ``signoff --only equiv`` and ``--only rtl`` then pass.
- Mesh inputs: only the slices' mesh outputs keep their nets untouched. The
  acknowledgment and credit inputs now take hold cells where the port-to-pin
  delay is shorter than the slice view's hold time, which mends the -5.3 ps
  hold miss of run 06 (``--only slack``: setup +16.9 ps, hold +6.2 ps).
- Supplies: the loop that holds the mesh nets had also held ``VDD`` and
  ``VSS`` (they reach the port buffers' supply pins), so ``global_connect``
  skipped the fill cells: 179,340 fill supply pins were on no net in the grid
  check. Supply nets are now skipped, and the stage stops if either is held.
- IR drop: the top is now fed at bump sites at a 40 um pitch, one feed point a
  bump on each rail's own M9 straps, where before it was fed over its whole M9
  straps. Fed so, VDD dropped 2.27% (limit 2%) in the spine, where the current
  of the top's own logic ran up to 20 um along the M7 straps to the next VDD M8
  strap. The M8 straps, which carry no signal, now stand every 20 um, and the
  drop fell to 1.50% (10.5 mV, ``--only ir``).
- Clock tree: the first whole sign-off run on the top with the changes above
  (below) failed clocks on port skew: 9 to 11 of 260 port registers of
  ``u_router`` clocked up to 43.3 ps (SS), 45.1 ps (TT) and 45.7 ps (FF) after
  the port registers' mean, against 42.55 ps. Their branch ran up and down the
  spine three times (about 340 um of wire), and the tree builder reported that
  the reserve it keeps for cells, legalizing and routing (40 ps) took the whole
  30 ps skew limit, so it could not balance. With a 50 ps limit the port skew is
  24.4 ps (``--only clocks`` passes).

Figures
-------

On the final top of this run:

=========================== ======================== ===========================
figure                      siargaon_dir, run 07     source
=========================== ======================== ===========================
func setup, SS              +52.7 ps, TNS 0          ``make top-routed-check``
func hold, FF               +12.3 ps                 ``make top-routed-check``
shift setup, SS             +583.2 ps                ``make top-routed-check``
shift hold, FF              +12.3 ps                 ``make top-routed-check``
global route overflow       0 (40 edges over         global route log
                            adjusted capacity, all
                            with free tracks)
router violations           0                        route and repair reports
antenna violations          0                        route and repair reports
cell area, utilization      137,450 um2, 84%         finish log
logic instances             17,340 own (1,897 hold   final DEF
                            buffers)
port skew                   24.4 ps (limit 42.55)    ``signoff --only clocks``
=========================== ======================== ===========================

Flat timing
-----------

``make flat-timing`` on this top and the run 06 slice (``07_flat``) passes in
both modes. Functional mode: setup +10.9 ps at SS, hold +9.7 ps at FF; every
slice port of every instance meets (setup +78.0 ps or better, hold +21.1 ps or
better). Shift mode: setup +583.2 ps, hold +9.7 ps.

Before the skew limit was raised, the top's own logic missed flat setup by
21.8 ps at SS on 12 die-to-die inputs into ``u_router`` (the open timer, on
the same layout: -20.4 ps, 12 endpoints). The late ``u_router`` registers made
hold repair pad those inputs (up to 12 cells, 385 ps at SS on
``d2d_req1_flit[34]``), and the slice hash ahead of the port registers
(``spine_router``), an exclusive-or of thirteen 2-bit fields mapped to
exclusive-or gates and full adders, takes about 420 ps at SS of the 452 ps that
the 340 ps input budget leaves. A variant with hold repair only on the routed,
extracted database, tried in a separate build and not kept, missed by 30.0 ps.

Sign-off
--------

The first whole run on the top (mesh inputs, supplies and IR changes in, skew
limit still 30 ps; 109 minutes with four jobs, most of it the DRC windows and
mutants) passed 26 checks and failed three:

- clocks: the port skew above, since mended.
- levels: no whole run of the slice had judged the rebuilt slice GDS in this
  build folder.
- goals: ``bench_lookups_per_cycle`` 1.987 against at least 2.0, now listed in
  ``signoff/pending``.

It wrote the top's figures into ``runs/signoff.csv``.

The slice was then run whole again in this build folder (``signoff run
signoff/dir_slice.toml -j 8``, 50 minutes): SIGNOFF PASS, 29 checks passed, with
setup +41.7 ps at SS and hold +9.5 ps at FF, unchanged from run 06
(``07_signoff_dir_slice.txt``).

The second whole run on the top, on the final layout of this run, found the
slice's run in the build folder and took each slice at that run's power, 75.7 mW,
where every run before had taken the slices at 0 mW. The static drop then
reached 4.35% on VDD (30.4 mV) and 2.77% on VSS at the centre of ``u_slice1``,
against 2%: the top's M8 and M9 straps, 1.6 um wide, carry the slices' 303 mW
to one feed point a bump. Both are listed in ``signoff/pending``. A variant
built in a separate folder, with the M8 straps at their 2.0 um maximum width and
the M9 straps 8.0 um wide, read 2.03% on VDD and passed on VSS (``--only ir``);
it was not taken into the flow, since it has not been through a whole run.

That run (65 minutes with eight jobs, ``07_signoff_siargaon_dir.txt``) ended
in SIGNOFF FAIL: 27 checks passed, ir failed, and goals was open on its listed
row; frozen, antenna, rebuilt, faults and record had nothing to judge, and the
run wrote the top's figures into ``runs/signoff.csv``. The ir rows were listed
after the run had started, so with the present list the verdict would be OPEN;
no run has shown that yet. Its figures: setup +54.0 ps at SS and hold +13.1 ps at
FF in the functional mode (shift: +577.5 ps and +13.1 ps), port skew 24.4 ps,
power 308.6 mW, 244,756 cells over both levels.
