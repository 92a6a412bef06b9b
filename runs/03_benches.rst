Run 03: benches
===============

Both benches run in Verilator under ``signoff run --only lock,design,bench``.

The slice's first workload run gave 0.400 lookups a cycle against 0.5. The
completion credit loop was the cause: two credits over a five-cycle round trip
(completion, credit pulse, the slice's credit register, its counter) allow 0.4.
The top's first merge, also with two credits a slice, gave 1.60 completions a
cycle in a smoke run. The interface now gives each slice four completion
credits and the merge a buffer of four.

================================ ========== ==========
figure                           before     after
================================ ========== ==========
slice ``lookups_per_cycle``      0.400      0.500
top ``lookups_per_cycle``        1.60       1.987
top sequential-address run       --         1.999
slice ``req_to_inv_cycles``      6          6
slice ``ack_to_cpl_cycles``      4          4
================================ ========== ==========

With four credits two slice runs failed on bench assumptions (the protocol run
counted two credits, and the reference model expected a back-invalidation
within 8 cycles of its miss while a branch without credit can hold it longer).
The top's 1.60 came from a smoke run of its own, not the top bench. Both slice faults were corrected in the bench, and all 12 slice runs and 12 top runs pass.

Mutants at the slice: 25 of 30 caught over all modules (83.3%, bar 85%), with
survivors in the ECC decoder's correction mask, the pin exclusion of a
lookup's own entry, the wake by completion release and two reset stuck-at
faults; the control-logic bar passed (7 minutes). Two new slice cases (an
Evict's successor taking back the freed way, and a single-bit error in all 16
words of a row at each data bit) then raised the slice to 28 of 30 (93.3%),
with the last survivors in a syndrome constant and an entry's reset term. At the top: 20 of 30 caught
(66.7%), the control-logic bar passed, with survivors in the slices' ack
table, ECC encoder and decoder and SRAM wrapper (25 minutes). The top's score is listed
as open, and each of its survivors still needs a better test.
