Design review
=============

The plan of Siargaon-DIR was reviewed before design work by reviewers who had
no part in it, and the cases below were worked through again against the
specification. Each row names the test or run that covers it. A second round
of cases, found by reading the plan and the requirements, follows in its own
table, together with the changes that it made to the architecture.

First review
------------

===== ======== ============================================== ============================================== ========================================
id    severity failing case                                   fix                                            covered by
===== ======== ============================================== ============================================== ========================================
R1    high     Three ReadShared of one line: B and C are held A replay carries its entry number and skips    pipeline model; slice bench
               behind A. When A is freed, B replays, matches  the match. New requests match only tail        test=same_line
               its own entry and C's, and waits behind C, so  entries.
               B and C wait on each other.
R2    high     Three entries free. Two lookups issue, the     Every lookup reserves a victim entry at match  pipeline model; slice bench
               first lookup's victim takes one entry and the  or replay and returns it in cycle 4 if unused. test=table_full
               second finds none, so its back-invalidations   New requests match only while free less
               are not counted.                               reserved is at least two.
R3    high     Slice chosen by a fold of line[33:8] with set  Slice is line[1:0] XOR the pairs of            top bench test=sequential (2.000)
               line[7:0] puts 256 consecutive lines in one    line[33:10], set line[9:2].
               slice, so a sequential stream runs at 0.5
               lookups a cycle.
R4    high     A held request spends a read slot. Lanes,      The match runs every cycle, one cycle ahead of top bench test=sequential (2.000),
               slices and completion lanes are each exactly   the read, and a held request enters the table  test=workload (1.598, set by the
               2.0 a cycle, so a lost slot is never           without a read.                                acknowledgment inputs); make
               recovered.                                                                                    slot-counts (no read slot lost to a
                                                                                                             held request, runs 08 and 22);
                                                                                                             pipeline model
R5    medium   Fixed read and write-back parities make a lone A read issues in any cycle that is not a       slice bench test=latency (6 cycles at
               request wait a cycle, so the first             write-back and is at least two cycles after    both parities)
               invalidation comes in cycle 7 and the spare    the previous read. Correction moves into the
               cycle is lost.                                 capture cycle.
R6    high     After reset the macros hold random words. Most An initialization sweep writes the invalid     slice bench test=reset; top bench
               decode as double errors or as lines with       word into all 256 rows of all eight macros. No test=reset_min; four-state reset
               random sharers.                                request credit before it ends; the ready time  simulation of both netlists
                                                              is specified.                                  (make reset-sim, top-reset-sim)
R7    high     A line owned by core C sits in a way whose     A fine-word double error sets overflow. A      slice bench test=ecc; top bench test=ecc
               coarse word takes a double error. The way is   coarse-word double error poisons the way for
               dropped, a ReadUnique misses and is granted    matching and allocation and raises an
               while C still owns the line.                   uncontained error.
R8    high     rst_n alone while acknowledgments are in the   Entries carry a generation bit that            slice bench test=reset and
               mesh. The reused entry is counted down by      acknowledgments return, and wrong-generation   test=protocol; top bench test=resets
               stale acknowledgments. Credit counters         acknowledgments are dropped and counted. rst_n
               disagree after the reset.                      is the link reset of every credit channel.
R9    high     After two CONTROL writes, rst_n alone leaves   After rst_n the main side raises a             top bench test=config_reset, both
               both toggles equal, so the slices run on       synchronized ready level and apb_regs sends    variants
               defaults while the register reads back the     the word again.
               programmed word.
R10   high     With the trunk balanced at the slice clock     Each slice clock pin is tapped earlier by the  flat timing, run 06: every slice
               pins, the slice's port registers clock about   slice's mean register latency, which its views port meets (+77.6 ps setup, +7.9 ps
               250 ps after the top's registers.              give as their clock tree path.                 hold)
R11   medium   The installed macro model ORs writes into the  dir_sram carries its own overwrite model with  slice bench test=ecc and every run
               row, so cleared bits stay set and simulations  the macro's pins.
               decode false errors.
===== ======== ============================================== ============================================== ========================================

Second review
-------------

Rows M1 to M3 were found by the pipeline protocol model.

===== ======== ============================================== ============================================== ========================================
id    severity failing case                                   fix                                            covered by
===== ======== ============================================== ============================================== ========================================
S1    high     The victim of a miss is a line with a live     A way is pinned while an entry that looked up  slice bench test=same_set; pipeline
               entry (an owner being granted) or a chain of   its line, or inherited its way on replay, is   model
               held requests. The held request later replays, live. Pinned ways are never chosen. A miss
               misses and is granted while the back-          whose eligible ways are all pinned waits and
               invalidation of the first owner is in flight,  replays after the next release.
               so two agents own the line.
S2    high     On an overflowed line the cluster bit cannot   Invalidation packets name cores by a mask, so  slice bench test=overflow
               tell the requester from its neighbours, so     in overflow mode every core of a marked
               Upgrade either leaves a neighbour's stale copy cluster is invalidated except the requester's
               or invalidates the requester while telling it  own. Upgrade from a local core on an
               to keep its data.                              overflowed line is answered GrantOwned.
S3    high     An agent with a pending Upgrade sees an        A granting entry is kept until the requester   slice bench test=same_line and random
               invalidation and then a grant, and cannot tell returns a grant acknowledgment, so a later     runs; top bench test=hazards; message
               whether the invalidation is for its old copy   request to the line is held until the grant    model
               or for the grant.                              has arrived.
S4    medium   Reads two and three cycles apart from idle     While a write-back is pending a read issues    slice bench test=latency; pipeline model
               lock a busy slice at one lookup every three    only an even number of cycles after the
               cycles.                                        previous read.
S5    high     The mesh leaves reset before the slice and     Every endpoint leaves reset within 8 cycles of slice bench test=reset; top bench
               sends its initial credit pulses into a counter rst_n rising, and the adapter and mesh send    test=resets
               still held in reset, so a branch never gets a  their first credit no earlier than 16 cycles
               credit.                                        after it.
S6    high     rst_n alone empties the directory while agents The interface states the agents' contract: on  slice bench test=reset; top bench
               keep their lines, and a later miss grants a    rst_n every agent drops the lines homed here   test=resets
               second owner.                                  and cancels its pending requests and
                                                              acknowledgments.
M1    high     A lookup that finds every way pinned in the    A release in the lookup's own cycle 4 counts   pipeline model; slice bench
               cycle in which the only pinning entry is       as the release it waits for.                   test=same_set
               released waits for a release that has already
               happened.
M2    high     A request matched in the cycle that creates    The victim conflict covers a request matched   pipeline model; slice bench
               its line's victim entry is neither held nor    in that cycle, and the victim entry being      test=same_set
               converted and reallocates the line while the   written acts as the tail.
               back-invalidation is in flight.
M3    high     A replay and a new match in one cycle both     A replay takes its reservation before that     pipeline model; slice bench
               pass the reservation test against the same     cycle's match is judged.                       test=table_full
               count, so the second victim finds no entry.
===== ======== ============================================== ============================================== ========================================

S1, S3 and S4 change the architecture: the ack table records a way for every
looked-up entry and takes a grant acknowledgment on the acknowledgment port,
the completion flit carries the entry and generation, and the read-issue rule
has a parity clause. The protocol models were run on the changed rules.
