Run 18: release 1.1 rebuilt
===========================

Run 18 checks that release 1.1 still builds from its commit after release 1.2
was cut. ``make signoff THREADS=8 SIGNOFF_JOBS=14`` ran in a clean checkout of
commit fab2655 with an empty build folder, as the README's Releases section
says. The lock's testbench, reference model and sign-off files are equal at
that commit, so the lock check passed unchanged.

=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               9       rebuilt from committed files
the project's own checks and flat timing            4       every check passed
``signoff run signoff/dir_slice.toml --release``    26      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml --release`` 38      SIGNOFF PASS
``make signoff`` in all                             76      4,572 s from start to end
=================================================== ======= ==============================

The step times are read from the build's file times; the totals are the
run's own. The two verdicts, from the log of ``make signoff``:

::

    SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS siargaon_dir: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels' final DEF equals run 13's. Every figure of both levels'
``report.json`` (98 of the slice, 115 of the top) equals run 13's, except the
seconds that the RTL simulation took, and every check has the same status
and the same text but for the build folder that it names: the slice has
67,548 placed cells, +39.5 ps of setup at SS and +1.9 ps of hold at FF, and
14.936 mW of standard-cell power; the top +42.3 ps and +12.3 ps, and
300.306 mW with the slices. ``record`` compared the figures with that
commit's ``runs/signoff.csv`` (run 12's) and passed. The project's own checks
gave run 13's figures too (routed slice +32.8 and +4.3 ps, top +49.4 and
+8.2 ps, scan shift through 8 and 13 chains, both reset simulations,
equivalence of both levels, flat timing). ``make views`` was not run: the
release's views are recorded by run 13, and this run checks only that the
commit signs off as before.
