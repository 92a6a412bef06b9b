Design review
=============

The plan of Siargaon-DIR was reviewed before design work by reviewers who had
no part in it, and the cases below were worked through again against the
specification. Each row names the test or run that covers it. A second round
of cases, found by reading the plan and the requirements, follows in its own
table, together with the changes that it made to the architecture.

First review
------------

===== ======== ====================================================== ====================================================== ==================================================
id    severity failing case                                           fix                                                    covered by
===== ======== ====================================================== ====================================================== ==================================================
R1    high     Three ``ReadShared`` of one line: B and C are held      A replay carries its entry number and skips the        pipeline model; slice bench ``test=same_line``
               behind A. When A is freed, B replays, matches its own   match. New requests match only tail entries.
               entry and C's, and waits behind C, so B and C wait on
               each other.
R2    high     Three entries free. Two lookups issue, the first        Every lookup reserves a victim entry at match or       pipeline model; slice bench ``test=victims``
               lookup's victim takes one entry and the second finds    replay and returns it in cycle 4 if unused. New
               none, so its back-invalidations are not counted.        requests match only while free less reserved is at
                                                                       least two.
R3    high     Slice chosen by a fold of ``line[33:8]`` with set       Slice is ``line[1:0]`` XOR the pairs of                top bench ``test=sequential``
               ``line[7:0]`` puts 256 consecutive lines in one slice,  ``line[33:10]``, set ``line[9:2]``.
               so a sequential stream runs at 0.5 lookups a cycle.
R4    high     A held request spends a read slot. Lanes, slices and    The match runs every cycle, one cycle ahead of the     top bench ``test=workload``
               completion lanes are each exactly 2.0 a cycle, so a     read, and a held request enters the table without a
               lost slot is never recovered.                           read. Benches count only lookups that write back.
R5    medium   Fixed read and write-back parities make a lone request  A read issues in any cycle that is not a write-back     slice bench ``test=latency``
               wait a cycle, so the first invalidation comes in cycle  and is at least two cycles after the previous read.
               7 and the spare cycle is lost.                          Correction moves into the capture cycle.
R6    high     After reset the macros hold random words. Most decode   An initialization sweep writes the invalid word into   slice bench ``test=reset``; top bench
               as double errors or as lines with random sharers.       all 256 rows of all eight macros. No request credit    ``test=resets``; four-state reset simulation
                                                                       before it ends; the ready time is specified.
R7    high     A line owned by core C sits in a way whose coarse word  A fine-word double error sets overflow. A coarse-word   slice bench ``test=ecc``
               takes a double error. The way is dropped, a             double error poisons the way for matching and
               ``ReadUnique`` misses and is granted while C still      allocation and raises an uncontained error.
               owns the line.
R8    high     ``rst_n`` alone while acknowledgments are in the mesh.  Entries carry a generation bit that acknowledgments    slice bench ``test=reset``; top bench
               The reused entry is counted down by stale               return, and wrong-generation acknowledgments are       ``test=resets``
               acknowledgments. Credit counters disagree after the     dropped and counted. ``rst_n`` is the link reset of
               reset.                                                  every credit channel.
R9    high     After two ``CONTROL`` writes, ``rst_n`` alone leaves    After ``rst_n`` the main side raises a synchronized     top bench ``test=resets``
               both toggles equal, so the slices run on defaults       ready level and ``apb_regs`` sends the word again.
               while the register reads back the programmed word.
R10   high     With the trunk balanced at the slice clock pins, the    Each slice clock pin is tapped earlier by the slice's  flat timing run, port slack per instance at SS and
               slice's port registers clock about 250 ps after the     insertion delay, frozen as a budget line.              FF (not yet run)
               top's registers.
R11   medium   The installed macro model ORs writes into the row, so   ``dir_sram`` carries its own overwrite model with the   slice bench ``test=ecc``
               cleared bits stay set and simulations decode false      macro's pins.
               errors.
===== ======== ====================================================== ====================================================== ==================================================

Second review
-------------

===== ======== ====================================================== ====================================================== ==================================================
id    severity failing case                                           fix                                                    covered by
===== ======== ====================================================== ====================================================== ==================================================
S1    high     The victim of a miss is a line with a live entry (an    A way is pinned while an entry that looked up its      slice bench ``test=victims``; pipeline model
               owner being granted) or a chain of held requests. The   line, or inherited its way on replay, is live. Pinned
               held request later replays, misses and is granted       ways are never chosen. A miss whose eligible ways are
               while the back-invalidation of the first owner is in    all pinned waits and replays after the next release.
               flight, so two agents own the line.
S2    high     On an overflowed line, the cluster bit cannot tell the  Invalidation packets name cores by a mask, so in         slice bench ``test=overflow``
               requester from its neighbours, so ``Upgrade`` either    overflow mode every core of a marked cluster is
               leaves a neighbour's stale copy or invalidates the      invalidated except the requester's own. ``Upgrade`` on
               requester while telling it to keep its data.            an overflowed line is answered ``GrantOwned``.
S3    high     An agent with a pending ``Upgrade`` sees an             A granting entry is kept until the requester returns   slice bench ``test=grant_order``; message model
               invalidation and then a grant, and cannot tell whether  a grant acknowledgment, so a later request to the
               the invalidation is for its old copy or for the grant.  line is held until the grant has arrived.
S4    medium   Reads two and three cycles apart from idle lock a busy  While a write-back is pending a read issues only an     slice bench ``test=latency``; pipeline model
               slice at one lookup every three cycles.                 even number of cycles after the previous read.
S5    high     The mesh leaves reset before the slice and sends its    Every endpoint leaves reset within 8 cycles of         top bench ``test=resets``
               initial credit pulses into a counter still held in      ``rst_n`` rising, and the adapter and mesh send their
               reset, so a branch never gets a credit.                 first credit no earlier than 16 cycles after it.
S6    high     ``rst_n`` alone empties the directory while agents keep The interface states the agents' contract: on           slice bench ``test=reset``; top bench
               their lines, and a later miss grants a second owner.    ``rst_n`` every agent drops the lines homed here and   ``test=resets``
                                                                       cancels its pending requests and acknowledgments.
===== ======== ====================================================== ====================================================== ==================================================

S1, S3 and S4 change the architecture: the ack table records a way for every
looked-up entry and takes a grant acknowledgment on the acknowledgment port,
the completion flit carries the entry and generation, and the read-issue rule
has a parity clause. The protocol models were run on the changed rules.
