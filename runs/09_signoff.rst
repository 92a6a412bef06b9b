Run 09: sign-off of both levels from a clean checkout
=================================================== ======= ==============================
step                                                minutes result
=================================================== ======= ==============================
both levels to GDS, the slice's views               13      rebuilt from committed files
the project's own checks                            5       every check passed
``signoff run signoff/dir_slice.toml -j 14``        45      SIGNOFF PASS
``signoff run signoff/siargaon_dir.toml -j 14``     33      SIGNOFF PASS
all                                                 96      5,746 s from start to end
=================================================== ======= ==============================

The layout and the own checks' figures equal those of run 08 to the last
digit: slice func setup +35.0 ps at SS and hold +10.0 ps at FF, shift setup
+2205.3 ps; top func setup +53.0 ps and hold +14.4 ps, shift setup +595.4 ps;
flat timing func setup +33.3 ps at SS and hold +10.0 ps at FF, shift setup
+595.4 ps; 0 router violations at both levels.

Verdicts
--------

- ``dir_slice``: SIGNOFF PASS, 29 checks passed; not applicable: frozen,
  antenna, rebuilt, levels, faults (``09_signoff_dir_slice.txt``).
- ``siargaon_dir``: SIGNOFF PASS, 30 checks passed; not applicable: frozen, antenna,
  rebuilt, faults (``09_signoff_siargaon_dir.txt``).

Every check of the ``record`` group matched ``runs/signoff.csv`` within 2%
at both levels; the top's synthesized cells read 10,049 against 10,062
recorded and its cell area 2,771 um2 against 2,806, within the check's 2%.

Sign-off figures (slack in ps, TNS 0 in every mode and corner). Each is the
worst endpoint of its mode and corner, register inputs and output ports
together, as ``report.json`` gives it. An earlier version of this table gave
the register endpoints alone where an output port was worse: slice func FF
+192.4, slice shift +2586.4, +2696.6 and +2752.8, top func TT +191.0 and FF
+250.7, top shift SS +592.4.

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
IR drop, VDD, both levels    --                  1.63% (limit 3%)
IR drop, VSS, both levels    --                  1.28% (limit 3%)
power at TT                  75.7 mW             308.6 mW
coverage, lines and branches 100%, 100%          100%, 99.4%
mutants caught, all          29 of 30            28 of 30
mutants caught, control      18 of 20            19 of 20
workload                     0.500 lookups a     2.0000 lookups a cycle,
                             cycle               completions 1.9973
die area                     33,572.5 um2        163,263.5 um2
============================ =================== ======================

The surviving mutants are those that ``08_closure`` shows no port can observe:
in the slice ``u_table.g_entry[9].touch`` and ``g_entry[57].touch`` stuck at 1
and ``u_completion.rst_n`` stuck at 1 in the logic of ``u_lookup.job_valid``;
in the top ``g_decode[13].u_decode.flip[32]`` stuck at 0 (the reserved bit) and
``touch`` stuck at 1 in entries 35 and 28 of ``u_slice3``. The two branches the
top's coverage misses are ``rtl/apb_regs.v`` line 334 (then) and
``rtl/dir_lookup.v`` line 620 (else).

The list of pending sign-off misses is empty.
