Runs
====

Every figure is at the SS corner (0.63 V, 100 C) with the 851 ps clock, 25 ps
setup uncertainty and 5% derates, on placed designs with ideal clocks. No run
has reached clock-tree synthesis or routing yet, so hold, overflow and DRC
columns are empty.

=== ============ ====== ====== ====== ==== ======== === ============ ======================
run level        stage  WNS ps TNS ps hold overflow DRC cells placed record
=== ============ ====== ====== ====== ==== ======== === ============ ======================
01  dir_slice    placed -35.7  -4,760 --   --       --  91,824       01_slice_first_place
02  dir_slice    placed +50.1  0      --   --       --  61,890       02_match_loop_and_size
02  siargaon_dir placed +90.7  0      --   --       --  13,128 own   02_match_loop_and_size
03  dir_slice    placed +52.9  0      --   --       --  65,431       02_match_loop_and_size
03  siargaon_dir placed -12.8  -17.3  --   --       --  13,292 own   02_match_loop_and_size
=== ============ ====== ====== ====== ==== ======== === ============ ======================

Run 01 had 96 table entries, run 02 had 60 and run 03 has 65.

Cell counts leave out taps, end caps and macros. The top's count is its own
logic; each slice adds 65,431 cells, so run 03 holds about 275,000 cells in all.
Bench runs and protocol-model runs are recorded in ``03_benches`` and
``04_protocol_models``; the slice's timing views in ``05_slice_views``.
