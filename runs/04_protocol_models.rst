Run 04: protocol models
=======================

``make model`` runs the message model at two sizes and the pipeline model at
two, each with every seeded fault expected to fail on its own check (about 9
minutes, mostly compiling the generated C).

============================================== ========= ====== =========
run                                            states    time   result
============================================== ========= ====== =========
messages, 2 cores and 1 remote die, 1 line     42,394    1 s    no error
messages, 1 core and 1 remote die, 2 lines     1,912,808 96 s   no error
pipeline, 2 agents, 2 lines, 1 way, 4 entries  2,416,367 64 s   no error
pipeline, 1 core, 4 lines, 2 ways, 3 entries   1,653,896 50 s   no error
============================================== ========= ====== =========

The pipeline model found three faults in the first rules: a lost wake-up when
the only pinning entry is released in the all-pinned lookup's own cycle 4, a
request matched in the cycle that creates a victim entry escaping the hold,
and a replay and a match passing the reservation test together. The
specification now closes each, the model runs each old rule and expects its
trace, and the slice bench has a directed case for each. The details are in
the document "Siargaon-DIR protocol models".
