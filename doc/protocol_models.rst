Protocol models
===============

The coherence protocol of a slice and its lookup pipeline are checked by two
Murphi models, ``model/dir_messages.m`` and ``model/dir_pipeline.m``, before the
ack table and the lookup RTL are written. Both are explicit-state models that
rumur turns into a C verifier. They are run by ``make model``, which builds
every verifier into ``build/model/`` and keeps a log of each run there. The
target is not part of CI.

Message model
-------------

The message model holds the directory of one slice, the agents and every
message between them. The directory performs each lookup as one step, with the
request table of the document "Siargaon-DIR specification", section "Request
table", and the invalidation targets of its section "Invalidation targets". Its
ack table keeps the entries of section "Table entries": each line's requests
are chained behind a tail entry in arrival order, a freed entry wakes its
successor, a granting entry stays until its grant acknowledgment, and a victim
entry holds the evicted line until its last acknowledgment.

Each agent keeps its copy of a line (invalid, shared or owned) and at most one
request for that line. Requests, invalidations, invalidation acknowledgments,
completions and grant acknowledgments each travel in a slot of their own and
are delivered in any order, because the interface orders none of them against
another. An agent acknowledges every invalidation and drops its copy. A
message that the receiving state does not expect stops the run: a completion
without a request, a completion of the wrong kind, an acknowledgment for an
entry that is not waiting for one, a grant acknowledgment for an entry that is
not waiting for it, or a second message in a slot that is already full.

The model is run at two sizes:

============== ============================================= =====================
size           agents                                         directory
============== ============================================= =====================
collision      cores 0 and 1 of cluster 0 and one remote die one line, one way
eviction       core 0 of cluster 0 and one remote die        two lines in one set
                                                              of one way
============== ============================================= =====================

A line has one fine pointer instead of four, so the second local sharer
overflows it, and the collision size covers pointer mode, overflow mode and
remote-die tracking. At the eviction size every miss in a full set evicts the
other line, with victim entries, pinned ways and waits for a release. Table
entries are a scalarset, so states that differ only in entry numbers are
explored once.

Pipeline model
--------------

The pipeline model advances the slice one clock cycle per step. It follows the
section "Lookup pipeline" and the section "Table entries" of the document
"Siargaon-DIR specification" and holds:

- the 4-entry intake buffer and the single issue slot between match and read
- the match of the buffer head against tail entries in cycle 1, with the hold
  into a table entry that takes no read slot
- the read-issue rule, including the even-distance rule, and replays ahead of
  new requests
- the read, the row captured in cycle 3, and the two-deep same-set bypass in
  cycle 4
- tag compare, next state, victim choice with pinned and invalid ways, the
  round-robin pointer and the wait when every way is pinned
- the wait order of the set, in which every lookup that misses while a request
  of the set waits counts every way as pinned, unless it is the lookup of the
  oldest waiting request
- victim entries, and the conversion of a younger lookup of the victim line into
  a held entry
- the victim reservations, with the stalls of a new request (free entries less
  reservations below two) and of a replay (below one)
- the write-back in cycle 7, five cycles after the read
- the ack port (one acknowledgment a cycle), the completion formatter (one
  completion a cycle, lowest entry first), and the three kinds of release
  (grant acknowledgment, last victim acknowledgment, ``Evict`` completion)
- the agents, as in the message model

Ready entries are replayed in round-robin order, starting above the entry
replayed last, as in the section "Victims", so a younger waiter can replay
before an older one. It then finds every way pinned and waits again, keeping
its place in the wait order. The bound that round-robin order gives, a replay
within ``ACK_ENTRIES`` - 1 replays of other entries, is not checked here: a
ready entry can only be passed over again and again by traffic on many lines
at once, which needs far more entries and requests than the model holds. The
slice bench's ``wait_order`` run tests it.

Every decision of a cycle is taken on the registered state at the start of that
cycle. In one cycle the model takes the ack-port message, selects a
completion, matches the intake head, performs cycle 4 of the lookup read two
cycles earlier, issues a read, writes back the lookup read five cycles earlier,
applies the releases and advances the stages. The match excludes a tail that is
released in the same cycle, as the section "Table entries" requires.

The model is run at two sizes:

=========== ======================== ======================== ======= ============
size        agents                   directory                entries requests
                                                                      outstanding
=========== ======================== ======================== ======= ============
lines       core 0, one remote die   two lines, one set of    4       3
                                     one way
ways        core 0                   four lines, one set of   3       2
                                     two ways
order       core 0                   three lines, one set of  4       3
                                     one way
=========== ======================== ======================== ======= ============

The lines size makes requests collide on a line, fills the pipeline with three
lookups of one set, and makes the reservation rule stall new requests. Two
victims can only be in flight together with two ways and four lines, so the
ways size covers the victim choice between ways, the pinned-way exclusion and
two victim entries reserved at once. With four entries and three outstanding
requests the ways size passed five million states with its queue still
growing, so it runs with three entries and two requests, which is still
enough to exhaust the table.

Every pin and every waiting request is an outstanding request of its own line.
The ways size therefore never waits, and the lines size has at most one waiter.
At the order size one request pins the only way while requests to the two
other lines wait. Two waiters are then served in turn, or one waiter and a
new request of the third line compete for a released way.

Properties
----------

Both models check the same properties in every reachable state.

============= ==================================================================
property      check
============= ==================================================================
ownership     An owned copy is the only copy of its line. Every copy is
              recorded in the directory (with the owner as owner) or has an
              invalidation in flight.
data          ``GrantOwnedKeep`` reaches only an agent that holds a shared copy.
order         Each lookup that serves a request is the oldest request of its
              line that has not been served, in arrival order.
deadlock      While a request is outstanding, some step that needs no new
              request can be taken: a message in flight, a lookup, a
              completion, a replay that has room, or an intake head that can be
              matched. Rumur's own deadlock check, for a state whose every
              step leads back to itself, is on as well.
entries       No entry is freed while a message names it, and every
              acknowledgment finds its entry waiting for it.
============= ==================================================================

The pipeline model checks five rules of the pipeline in addition:

- The row used in cycle 4, after the bypass, equals the newest updated row of
  the set. This checks the two-deep bypass against the read-issue rule.
- A lookup that waits while the last read is exactly two cycles old, or while
  no write-back is pending or sampled, can read. This fails when reads lock
  into one lookup every three cycles.
- A victim entry always finds a free entry (the reservation rule).
- A request reads once, and a second time only after its lookup was converted
  behind a victim entry or found every way pinned. A held request never reads.
- A lookup that is given a way, and a lookup that ends a wait, belong to the
  oldest waiting request of the set, or the set has no waiting request. This is
  checked in cycle 4 of the lookup, so it covers the order in which waiters
  take ways, not the order of their completions.

Deadlock is checked as a state property rather than with rumur's liveness
properties, whose second pass did not finish in the time limit at the eviction
size. A cycle of states that never serves a request (a livelock) is therefore
not detected, except where it passes through a stuck state.

Decisions
---------

The specification leaves the following points open. The models take the
reading given here.

- An agent has at most one request per line outstanding. It sends ``Upgrade``
  and ``Evict`` only while it holds a copy, and ``ReadShared`` and
  ``ReadUnique`` only while it holds none. It drops its copy when it sends
  ``Evict`` and never drops a copy silently.
- The generation bit is left out. Without ``rst_n`` a stale acknowledgment can
  only come from a miscount, which the entry check above catches directly.
- A new lookup waits in one issue slot between its match and its read. A new
  request that is not held is matched only while that slot is empty at the
  start of the cycle.
- Free entries and reservations are counted at the start of the cycle. An entry
  freed in a cycle is allocated again at the earliest in the next cycle. A
  reservation is returned at the end of cycle 4. A replay and a match can start
  in the same cycle, and the count must then cover both (finding 3 below).
- The bypass replaces the whole row. The row of the younger of the two older
  lookups is taken when both are present, because it already contains the
  update of the older one.
- A lookup of the victim line that is still in the issue slot is taken out of
  it when it is converted, and does not read.
- The pin rule treats a replay that inherited the way as pinning from the cycle
  it becomes ready.
- A request waits from the cycle 4 in which it first gets no way until the
  cycle 4 in which it gets one. It still waits while it is ready and while its
  replay is in flight. A miss of an ``Evict`` takes no way and never waits.
- The specification says that every request takes exactly one read. A lookup
  that finds every way pinned, and a converted lookup, read a second time on
  replay, so the models allow exactly these second reads.

Left out
--------

Neither model contains ECC errors, poisoned ways, ``rst_n`` and its link reset,
the generation bit, credits on the completion and invalidation channels (a
completion and a branch packet are always accepted), the multicast split into
branch packets, or the set and slice hashing (all lines fall in one set). The
pipeline model has no overflow mode, since each of its agents is tracked
exactly, and the message model does not time anything.

In the pipeline model a request is at the port in the cycle in which its agent
sends it, an agent's acknowledgment reaches the ack port in the cycle in which
the agent takes the invalidation, and a grant acknowledgment reaches it in the
cycle in which the agent takes the grant. ``EvictDone`` reaches its agent in
the cycle in which it is selected. In one cycle either a request or one
message on the ack port arrives, never both. Because a request is matched one
cycle after its arrival, a match can still fall in the cycle of any release.

At these sizes the
rule that an ``Upgrade`` on an overflowed line gets ``GrantOwned`` is not
exercised, because a core that lost its copy while its ``Upgrade`` waited
cannot overflow the line again with only two local cores. The message model
with three agents and two lines did not finish within five minutes, so
overflow and eviction are checked at separate sizes and never together. The
lines size of the pipeline model allows at most three outstanding requests,
for the same reason.

Results
-------

The runs of ``make model`` on this machine, with two threads. The times are
those of the verifier alone. Generating and compiling each verifier takes
another 10 to 30 seconds, and the whole target about 13 minutes.

=========================== ============= ========== ======= ====================
run                         model         states     time    result
=========================== ============= ========== ======= ====================
messages_collision          messages      42,394     0 s     no error
messages_eviction           messages      1,912,808  84 s    no error
pipeline_lines              pipeline      7,071,664  178 s   no error
pipeline_ways               pipeline      4,961,688  130 s   no error
pipeline_order              pipeline      2,158,277  48 s    no error
=========================== ============= ========== ======= ====================

The runs of the text as written, each with one proposed rule taken out, fail
as follows. Their state counts vary from run to run, because the two threads
reach the first error in different orders.

===================================== ========== ================================
run                                   size       failing check
===================================== ========== ================================
pipeline_wake_as_written              lines      outstanding work can progress
pipeline_hold_as_written              lines      single owner, no other copy
pipeline_reserve_as_written           ways       no entry for a victim
pipeline_order_as_written             order      served ahead of an older
                                                 waiting request
===================================== ========== ================================

Findings
--------

Each finding is a counterexample of the specification as written. The models
include a proposed rule for each (constants ``PROPOSED_WAKE``,
``PROPOSED_HOLD``, ``PROPOSED_RESERVE`` and ``PROPOSED_ORDER`` of the pipeline
model), and ``make model`` also runs the model with each rule taken out and
expects the counterexample. All four rules are in the specification: a release
in the lookup's own cycle 4 counts, and the replay of a held request is held
back behind a waiter like a new one (both in section "Victims"), the conversion
covers a request matched in the victim entry's cycle, and a replay takes its
reservation before the match (both in section "Table entries").

Finding 1: lost wake of a lookup that finds every way pinned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup whose cycle 4 falls in the cycle in which the only pinning entry is
released sees the way still pinned, and starts waiting for the next release.
That release has already happened, so the request waits for traffic that may
never come. Shortened trace (lines size, ``PROPOSED_WAKE`` false, cycles
counted from the first request):

===== ==========================================================================
cycle event
===== ==========================================================================
1     remote die D: ``ReadShared`` line 1 (A) at the port
2     A matched, entry 0 in the issue slot; core C: ``ReadShared`` line 0 (B)
3     A reads; D: ``ReadShared`` line 0 (C)
4     B matched, entry 1 in the issue slot
5     A in cycle 4: miss, allocates the only way, ``GrantShared`` ready; B reads
6     A's completion sent, entry 0 waits for its grant acknowledgment
7     D's grant acknowledgment frees entry 0; in the same cycle B is in cycle 4,
      misses, finds the way pinned by entry 0 and starts to wait
8     C is held behind B; no entry is released again, so B and C never complete
===== ==========================================================================

Proposed rule: a lookup that finds every way pinned in a cycle with a release
is woken by that release, as if it had been waiting before it. The wake vector
then includes the entry that is in cycle 4.

Bench test: fill one set with eight lines whose grant acknowledgments are
withheld, release seven of them, and send a ninth request to the set. Return
the last grant acknowledgment in each cycle of a window around the ninth
lookup's cycle 4, with no other traffic, and require the ninth completion.

Finding 2: request matched in the cycle that creates a victim entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new request to line V that is matched in the same cycle in which an older
lookup creates the victim entry for V finds no tail for V, because the victim
entry is written at the end of that cycle. It is not yet allocated when the
conversion looks for younger lookups of V, so it is not converted either. Its
own lookup misses and allocates V again while V's back-invalidations are still
in flight. Shortened trace (lines size, ``PROPOSED_HOLD`` false):

===== ==========================================================================
cycle event
===== ==========================================================================
15    line 0 is shared by D alone and has no live entry
16    C's ``ReadShared`` line 1 is in cycle 4: miss, set full, line 0 evicted,
      victim entry 2 sends a back-invalidation to D; in the same cycle C's
      ``ReadUnique`` line 0 is matched, finds no tail and takes the issue slot
18    C's ``ReadUnique`` line 0 reads
20    its cycle 4: miss, evicts line 1, allocates line 0 owned by C,
      ``GrantOwned`` ready
21    D's acknowledgment of victim entry 2 has not arrived
22    C takes ``GrantOwned`` for line 0 while D still holds line 0 shared
===== ==========================================================================

Proposed rule: the conversion of the section "Table entries" also covers a
request matched in the cycle in which the victim entry is created. An
equivalent form compares the intake head's line with the victim line of the
lookup in cycle 4 and holds the head behind the new victim entry.

Bench test: line V shared by one agent and its set full, then a miss to that
set from request A and a ``ReadUnique`` to V from another agent at the port
three cycles after A, so that its match falls in A's cycle 4. Withhold V's
back-invalidation acknowledgment for many cycles and require that no grant for
V is sent before it arrives.

Finding 3: a replay and a match in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A replay starts while free entries less reservations are at least one, and a
new request is matched while they are at least two. When both happen in one
cycle, each is checked against the same count, so together they take two
reservations and one entry out of two free entries. Both lookups can then miss
in a full set, and the second victim finds no free entry, which is the failure
that the reservation rule was made to prevent. Shortened trace (ways size,
``PROPOSED_RESERVE`` false, one core):

===== ==========================================================================
cycle event
===== ==========================================================================
1-18  lines 1 (owned) and 2 (shared) fill both ways; the core's ``Upgrade`` of
      line 0 waits behind the victim entry of line 0
19    the core's ``ReadShared`` of line 3 is captured
20    the back-invalidation acknowledgment frees the victim entry, and the
      ``Upgrade`` is ready
21    two entries free, no reservation: the ``Upgrade`` replays and the
      ``ReadShared`` is matched in the same cycle, leaving one free entry and
      two reservations
23    ``Upgrade`` in cycle 4: miss, evicts line 1, and its victim entry takes
      the last free entry
25    ``ReadShared`` in cycle 4: miss, evicts line 2, and finds no free entry
===== ==========================================================================

Proposed rule: a replay that starts in a cycle takes its reservation before the
match of that cycle, so a new request is matched only while free entries less
reservations, less one for a replay that starts in the same cycle, are at least
two.

Bench test: hold all but two entries with withheld acknowledgments, and let a
held request become ready in the cycle before a new request is matched. Both
requests miss in full sets whose victims have sharers. Require a
back-invalidation for both victims, each counted to its completion.

Finding 4: a held request overtakes a waiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The text as written holds back the lookup of a new request and the replay of a
younger waiter, but not the replay of a held request. A request held behind a
victim entry of its own line replays after the victim entry is freed and
misses, because its line has been evicted. If it replays first, it takes the
way that a release has just unpinned, while an older request of the set still
waits. Shortened trace (order size, ``PROPOSED_ORDER`` false, one core):

===== ==========================================================================
cycle event
===== ==========================================================================
1-12  line 0 is in the way, shared by the core with no live entry, and the
      core's ``ReadShared`` of line 1 has read
13    the ``ReadShared`` of line 1 is in cycle 4: miss, line 0 evicted, victim
      entry 2; the core's ``Upgrade`` of line 0, matched in the same cycle, is
      held behind it in entry 1
15    the back-invalidation acknowledgment frees entry 2, and the ``Upgrade``
      is ready
16    the core's ``ReadShared`` of line 2 is matched into entry 2
19    its cycle 4 falls in the cycle of line 1's grant acknowledgment: line 1 is
      still pinned, so entry 2 waits, and that release makes it ready
21    both entries are ready, and the ``Upgrade`` replays first (nothing has
      been replayed yet, so the round-robin search starts at entry 0)
23    its cycle 4: miss, line 1 evicted, and the way is given to the ``Upgrade``
      while entry 2 still waits
===== ==========================================================================

Proposed rule: while a request of the set waits, the lookup of every request
that is not waiting counts every way as pinned, whether the request is new or
replayed behind a freed predecessor. A lookup that hits is still not held back.

The RTL holds back such a replay, and the specification now states the rule.
The slice bench's ``wait_order`` run tests it in six rounds: a set's ways are
pinned by withheld grant acknowledgments, a miss evicts a shared line while the
sharer's ``Upgrade`` of that line is in flight, so that the ``Upgrade`` is held
behind the victim entry in a lower entry than a waiting miss, and after the
back-invalidation and one pinning grant are acknowledged the waiting miss must
be answered first. The reference model reports any request, new or replayed,
that is given a way while an older miss of its set waits.

Checks seen to fail
-------------------

Each run below puts one fault into a model (constant ``FAULT``) and must fail on
the named check, so that every check is seen to fail once. ``make model`` fails
when a fault run passes or fails on another check. The faults include the
hazards of the design review and the cases that the ack table must survive.
``pipeline_fault_victim_ignores_pins`` runs on one thread, because its fault
also breaks the check that no replay of a victim line is in flight, at the same
depth. With two threads either error can be found first.

=========================================== ========================================= ======================
fault run                                   fault                                     failing check
=========================================== ========================================= ======================
messages_fault_release_at_completion        a granting entry is freed when its        every copy is tracked
                                            completion is sent, so an invalidation
                                            overtakes the grant
messages_fault_victim_ignores_pins          the victim way is taken although its      every copy is tracked
                                            line has a transaction in flight
messages_fault_keep_on_miss                 an ``Upgrade`` that misses gets           ``GrantOwnedKeep`` to
                                            ``GrantOwnedKeep``                        an agent without data
messages_fault_wake_every_held              a release wakes every held entry of its   arrival order
                                            line
messages_fault_victim_wakes_nothing         a victim entry wakes no successor         outstanding work can
                                                                                      progress
messages_fault_victim_exempts_requester     back-invalidations skip the requester's   every copy is tracked
                                            own core and own die
pipeline_fault_replay_matches               a replay is matched again (R1)            outstanding work can
                                                                                      progress
pipeline_fault_no_reservation               no reservations (R2), ways size           no entry for a victim
pipeline_fault_odd_reads                    reads at any distance, with forwarding    a waiting lookup can
                                            from every older lookup                   read
pipeline_fault_one_deep_bypass              forwarding from the lookup read two       bypass gave a stale
                                            cycles earlier only                       row
pipeline_fault_hold_behind_freed_tail       a request is held behind a tail freed     outstanding work can
                                            in the same cycle                         progress
pipeline_fault_victim_ignores_pins          the victim way is taken although its      every copy is tracked
                                            line has a transaction in flight
pipeline_fault_no_conversion                no victim-conflict conversion             single owner
pipeline_fault_converted_read_counted       the read of a converted lookup is still   second read for one
                                            counted at its replay                     request
pipeline_fault_replay_by_entry              a waiter's replay is not held back        served ahead of an
                                            behind an older waiter, so waiters take   older waiting request
                                            ways in replay order, order size
pipeline_fault_lookup_passes_waiter         a lookup that is not waiting is not held  served ahead of an
                                            back behind a waiter, order size          older waiting request
=========================================== ========================================= ======================

The hazards map to these runs as follows. R1 (replay deadlock) is
``pipeline_fault_replay_matches``: three requests to one line, where the
second, replayed through the match, is held behind the third, which is held
behind it. R2 (reservation) is ``pipeline_fault_no_reservation``. R4 (a held
request costs no read slot) is the read check, which the pipeline passes and
which ``pipeline_fault_converted_read_counted`` shows failing. R5 and the lock
at one lookup every three cycles are the read-issue check, which
``pipeline_fault_odd_reads`` fails when reads three cycles apart are allowed. A
victim way whose line has a transaction in flight is
``messages_fault_victim_ignores_pins`` and ``pipeline_fault_victim_ignores_pins``,
and a held chain on the victim line is ``pipeline_fault_no_conversion``. An
invalidation overtaking a grant is ``messages_fault_release_at_completion``:
core 0's ``ReadShared`` is granted and its entry freed at once, core 1's
``ReadUnique`` invalidates core 0 before the grant arrives, and core 0 keeps
the shared copy after it.

The section "Invalidation targets" sends back-invalidations to every agent of
the victim line, with no exemption. ``messages_fault_victim_exempts_requester``
shows why: core C shares line 0, its ``ReadUnique`` of line 1 misses in the
full set and evicts line 0, and with C exempted no back-invalidation is sent,
so C keeps line 0 while the directory no longer records it. The bench test is
a core that shares line V in a full set and issues a miss to that set that
evicts V. It must receive V's back-invalidation.

Running
-------

``make model`` runs every run above in turn through ``model/run_model.sh``,
which writes the model with its constants set, the generated C, the verifier
and its log into ``build/model/``, and prints one line a run. A run fails when
rumur or the compiler fails, when the verifier takes more than 300 seconds or
prints no state count, or when its result differs from the one expected. The
counterexample traces are in the logs.
