Run 14: release 1.0 rebuilt
===========================

Run 14 checks that release 1.0 still builds from its commit after release 1.1
was cut. ``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran in a clean checkout of
commit e38f034 with an empty build folder, followed by ``make views
THREADS=8`` in the same checkout, as the README's Releases section says. The
lock's testbench and sign-off files are equal at that commit, so the lock
check passed unchanged.

=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               10      rebuilt from committed files
the project's own checks and flat timing            5       every check passed
``signoff run signoff/dir_slice.toml --release``    39      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml --release`` 43      SIGNOFF PASS
``make signoff`` in all                             97      5,811 s from start to end
``make views``                                      2       100 s, every view read back
=================================================== ======= ==============================

The step times are read from the build's file times; the totals are the
run's own. The two verdicts, from the log of ``make signoff``:

::

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siargaon_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of both levels' ``report.json`` (98 of the slice, 115 of the
top) equals run 10's, except the seconds that the RTL simulation took: the
slice has 75,987 placed cells, +41.7 ps of setup at SS and +9.5 ps of hold at
FF, and 75.726 mW; the top +64.7 ps and +13.2 ps, and 308.586 mW with the
slices. The project's own checks gave run 10's figures too (routed slice +35.0
and +10.0 ps, top +53.0 and +14.4 ps, flat timing +33.3 ps setup at SS).
``make views`` wrote release 1.0's 25 files and the MANIFEST (415 MB), whose
hand-off SDC is still the copy of the constraints that release 1.1 replaced.
