Siargaon-DIR specification
==========================

Siargaon-DIR is the home coherence directory of one compute die of a four-die
accelerator. It records which agents hold each line homed on the die, sends
invalidations through the die's mesh, counts their acknowledgments and returns
completions to the die-to-die adapter. It keeps no data. The design is built in
ASAP7 at 1.175 GHz (851 ps) as two levels: the partition ``dir_slice``, hardened
once and placed four times, and the top ``siargaon_dir``, which holds the four
slices (``u_slice0`` to ``u_slice3``) around a routing spine.

Ports, formats, credits and registers are given in the document "Siargaon-DIR
interface". The requirements are those of "Siargaon-DIR: implementation
requirements".

Directory organisation
----------------------

A slice holds 256 sets of 8 ways in eight ``fakeram_256x128`` macros. Row ``s``
of every macro belongs to set ``s``. Coarse macro ``i`` (``u_coarse0`` to
``u_coarse3``) holds the coarse words of ways ``2i`` (row bits [63:0]) and
``2i+1`` (row bits [127:64]); fine macro ``i`` (``u_fine0`` to ``u_fine3``) holds
their fine words in the same places. Every word is a SEC-DED codeword of the
Hsiao type, with data in bits [55:0] and check bits in [63:56]. The all-zero word
is a codeword, and it is the invalid word that the initialization sweep writes.

Coarse word data:

======== =========== ============================================================
bits     field       meaning
======== =========== ============================================================
[23:0]   tag         ``line[33:10]``
[25:24]  state       0 invalid, 1 shared, 2 owned, 3 poisoned
[41:26]  clusters    bit ``c``: cluster ``c`` of this die may hold the line
[44:42]  dies        bit ``r``: relative remote die ``r`` holds the line
[55:45]  zero
======== =========== ============================================================

Fine word data:

========== ========== ============================================================
bits       field      meaning
========== ========== ============================================================
[7p+6]     valid      pointer ``p`` (0 to 3) names a core
[7p+5:7p]  core       ``{cluster[3:0], core[1:0]}`` of that core
[28]       overflow   1: the local sharers are tracked by the cluster bits alone
[55:29]    zero
========== ========== ============================================================

A line is in pointer mode while ``overflow`` is 0. Its local sharers are then
exactly the valid pointers, and ``clusters`` is the OR of their clusters. Remote
sharers are always the ``dies`` bits, exactly. A line whose local sharers
outnumber four sets ``overflow``, clears its pointers, and is then tracked by
``clusters``. An owned line has one agent: pointer 0 with overflow 0 for a local
core, or a single ``dies`` bit for a remote die.

A way is matched when its state is shared or owned and its tag equals the
request's. A poisoned way is neither matched nor allocated until the next
``rst_n``.

Request table
-------------

In the table, *R* is the requester agent (a local core, or a remote die as one
agent). "Invalidate X" sends invalidations to X and completes when every named
agent has acknowledged.

========== ==================================== ================================ ========================
request    shared line                          owned by another agent           miss
========== ==================================== ================================ ========================
ReadShared add R, ``GrantShared``               invalidate the owner, the line   allocate, shared by R,
                                                becomes shared by R alone,       ``GrantShared``
                                                ``GrantShared``
ReadUnique invalidate every sharer but R, owned invalidate the owner, owned by   allocate, owned by R,
           by R, ``GrantOwned``                 R, ``GrantOwned``                ``GrantOwned``
Upgrade    as ReadUnique; ``GrantOwnedKeep`` if as ReadUnique                    as ReadUnique
           the line is in pointer mode and R is
           a pointer, or R is a remote die
           whose bit is set
Evict      remove R; the way is freed when no   no change                        no change
           sharer is left; in overflow mode the
           cluster bit stays
========== ==================================== ================================ ========================

A line owned by R itself: ``ReadShared`` makes it shared by R alone with
``GrantShared``, ``ReadUnique`` is answered ``GrantOwned`` and ``Upgrade``
``GrantOwnedKeep``, both without a change, and ``Evict`` frees the way. Every
request gets exactly one completion, ``EvictDone`` for an ``Evict``.

Invalidation targets
--------------------

In pointer mode the targets are the named cores. In overflow mode they are all
four cores of every cluster whose bit is set, except R's own core, because the
cluster bit cannot tell R from its neighbours. An ``Upgrade`` from a local core
on an overflowed line is answered as a ``ReadUnique``, with ``GrantOwned``. A
remote die is tracked exactly in every mode, so its ``Upgrade`` keeps its data
when its bit is set. Back-invalidations of a victim go to every agent of the
victim line, with no exemption. A remote die is
invalidated through its ``dies`` bit and is never R's own die. The number of
acknowledgments to expect is the number of target bits set over all branch
packets, at most 67.

Victims
-------

A miss allocates a way of its set. The way is chosen among those that are not
poisoned and not pinned. A way is pinned while a table entry that has looked up
its line, or has inherited that lookup's way on replay, is live, other than the
lookup's own entry. The first
invalid eligible way is taken; when there is none, the first eligible way at or
after a round-robin pointer (one pointer for the slice, 0 after ``rst_n``) is
evicted, and the pointer then moves one past it.
When every way is pinned or poisoned and at least one is pinned, the lookup
makes no change, and the request waits in its entry and is replayed after the
next release of any entry. A release in the lookup's own cycle 4 counts as that
release, because the pin that the lookup saw may be the one being released.
When all eight ways are poisoned, the request is answered as a miss and nothing
is recorded.

Waiting requests of one set take ways in the order in which they began to wait.
While a request of the set waits, the lookup of every request to the set that
is not waiting counts every way as pinned, whether the request is new or
replayed behind a freed predecessor. The replay of a waiting request does the
same while an older one of its set still waits. Each release that unpins a way
of the set therefore serves the set's oldest waiting request. A lookup that
hits is not held back.

Ready entries are replayed in round-robin order. Each replay takes the first
ready entry above the entry replayed last, wrapping from the highest entry to
entry 0, and the first replay after ``rst_n`` starts from entry 0. A ready entry
is therefore replayed within ``ACK_ENTRIES`` - 1 replays of other entries,
however often lower entries become ready.

An evicted line always has at least one agent. Its back-invalidations take the
entry that the lookup reserved, with the victim's line, the ``victim`` flag set,
and the expected count. That entry is freed by its last acknowledgment and sends
no completion.

Lookup pipeline
---------------

Cycle 0 is the cycle in which a request is valid at ``req_valid``.

===== ===========================================================================
cycle work
===== ===========================================================================
0     request written into the 4-entry intake buffer
1     buffer head matched against every tail entry, then allocated as a lookup
      or held (a held request enters the table and takes no read slot)
2     read issue: address and enable at all eight macros
3     read data (218 ps clock to output, 240 ps with the 10% derate) captured
      after ECC check and correction of all 16 words
4     bypass from older lookups, tag compare, hit or victim way, next state;
      way recorded in the entry
5     ECC encode of all 16 words, multicast split, branch packets registered;
      victim entry and victim-conflict conversion written in the table (a
      victim entry being written acts as its line's tail for that cycle's
      match)
6     first invalidation valid at the outer edge; expected count loaded, before
      any acknowledgment of it can reach the table
7     write-back of the whole row, sampled by all eight macros
===== ===========================================================================

A read may issue in cycle *t* when no write-back is sampled in *t*, *t* is at
least two cycles after the previous read, and, while any write-back is still
pending, *t* is an even number of cycles after the previous read. An idle slice
reads at once, and a busy one alternates reads and write-backs at one lookup
every two cycles, whatever cycle the stream starts in. The last rule exists
because reads two and three cycles apart would otherwise lock a busy slice into
one lookup every three cycles.

The first invalidation therefore leaves in cycle 6 against the bound of seven.
The bound holds for a request that arrives at least two cycles after the one
before it, while no replay waits and the branch queues and the table have room.
A lookup with no invalidation has its completion valid at the spine edge in
cycle 7 at the earliest.

Every lookup writes back the whole row, corrected and updated, even when it
changes nothing.

A read issues only while every branch queue has room for the packets of all
lookups in flight, and a new request is matched only while the intake has an
issue slot or the request is held.

Acknowledgment path
-------------------

An acknowledgment is valid at ``ack_valid`` in its cycle 0 and registered at the
port. In cycle 1 it is checked and counts down its entry. An entry whose count
reaches zero is selected by the completion formatter in cycle 2, the completion
crosses the slice in cycle 3 and is valid at ``cpl_valid`` in cycle 4, against
the bound of five, provided a completion credit is held. Ready entries are
selected in the order in which they became ready, by entry number among those
ready in the same cycle. At most two become ready in a cycle, one by its last
acknowledgment and one by its lookup. The entry number orders them only when
no earlier ready entry is waiting; otherwise the acknowledged one goes first.

Table entries
-------------

The table has ``ACK_ENTRIES`` entries, 65 in the delivered top, of the 32 to
112 accepted. An entry is free, held (behind a
predecessor), ready (its predecessor has gone, waiting to replay), in lookup,
waiting for acknowledgments, waiting to complete, or waiting for its grant
acknowledgment. Each entry keeps its line, the request, its predecessor's
number, a tail bit, its expected count, its generation and its way.

- Same line. A new request whose line equals that of a tail entry is held. It
  takes a free entry that names the tail as its predecessor and becomes the
  tail, so each line's requests are served in arrival order. When an entry is
  freed, its successor becomes ready and inherits its way. A ready entry is
  replayed ahead of new requests, skips the match, and reads.
- Same cycle. The match of a new request, its allocate-or-hold decision, and
  that cycle's acknowledgment update and entry releases are one cycle's work. A
  request whose only match is a tail being freed in the same cycle is not held,
  so no wake-up can be lost.
- Same set. A lookup is at most two reads younger than a lookup that has not
  yet written back, and those older lookups read two and four cycles earlier.
  Their updated rows are forwarded into the younger lookup in cycle 4, the
  younger of the two first.
- Victim conflict. When a lookup creates a victim entry for line V, every
  younger lookup of line V that has been allocated but has not reached cycle 4
  (at most one), including a request matched in that same cycle, is turned
  into a held entry behind the victim entry, and its lookup changes nothing. The
  victim entry becomes the tail only if there is no such lookup.
- Reservations. Every lookup, new or replayed, reserves one entry for a possible
  victim at its match or replay and returns it in cycle 4 if unused. A new
  request is matched only while free entries less reservations are at least
  two; a replay starts only while they are at least one. A replay that starts
  in a cycle takes its reservation before that cycle's match is judged.
- Release. An ``Evict`` entry is freed when its completion is selected. A
  granting entry is freed by its grant acknowledgment. A victim entry is freed
  by its last acknowledgment. The generation bit of an entry changes when it is
  freed.

Keeping a granting entry until its grant acknowledgment means that a later
request to the line is held until the grant has arrived, so an agent never
receives an invalidation of a grant that is still on its way.

ECC and errors
--------------

A single-bit error in any word is corrected and counted (``err_ecc_single``,
once a lookup). The corrected row is written back. A double-bit error in a fine
word sets the line's overflow bit and clears its pointers, so the line falls
back to its cluster bits, which are exact at cluster level, and stays coherent
(``err_ecc_fine``). A double-bit error in a coarse word poisons that way: it is
written back as a poisoned word, excluded from matching and allocation until
the next reset, logged with set and way on ``err_log`` and raised as an
uncontained error (``err_ecc_coarse``), because the agents that hold that line
can no longer be named. Dropped acknowledgments and request flits without
credit are counted.

Initialization sweep
--------------------

After ``rst_n`` ends, ``dir_lookup`` writes the invalid word into row 0 to 255 of
all eight macros, one row a cycle, in the first 256 cycles. No request credit is
returned before the sweep ends. With ``cfg_enable`` at 1, the first of the four
initial ``req_credit`` pulses is at the slice port no later than 260 cycles after
the first cycle in which ``rst_n`` is high at the slice port.

Top function
------------

Two request lanes carry one request a cycle each. The spine router writes them
into the four ``spine_credit_queue`` instances (``u_queue0`` to ``u_queue3``,
8 entries each), which feed the slices by the slices' request credits and return
``d2d_req_credit`` pulses as entries leave. The completion merge
(``spine_cpl_merge``) takes the slices' completions round-robin onto two lanes.
Every slice sees the same number of register stages to and from the adapter,
whatever its distance along the spine.

``apb_regs`` holds the registers. ``CONTROL`` reaches the slices as
``cfg_enable`` and ``cfg_die`` through the toggle handshake given in the
interface document. The top returns its initial ``d2d_req_credit`` pulses only
when the main domain is ready (272 cycles after reset, so after every slice's
sweep) and has received a ``CONTROL`` word with ``ENABLE`` set.

Throughput
----------

Each slice starts at most one lookup every two cycles, so the die performs at
most 2.0 lookups a cycle. The top testbench measures the sustained rate in its
workload run. Requests arrive on both lanes for a span of 2,048 consecutive
lines, taken in line order and starting again at the first line after the last.
Each comes from a random agent, a remote die in 12% of requests and otherwise
one of the 64 local cores, and its opcode is drawn by what that agent holds:

================= ============== ============== =========== =========
agent holds       ``ReadShared`` ``ReadUnique`` ``Upgrade`` ``Evict``
================= ============== ============== =========== =========
nothing           65%            25%            6%          4%
a shared copy     15%            10%            40%         35%
the line, owned   20%            10%            10%         60%
================= ============== ============== =========== =========

An agent sends no second request for a line while one is pending. Invalidation
acknowledgments return 6 to 24 cycles after their packets and grant
acknowledgments 4 to 16 cycles after their completions. The run sends 48,200
requests.

A lookup is counted when its request leaves a spine queue for its slice (a
``d2d_req_credit`` pulse), because every request that a slice takes is looked
up and written back exactly once. A replay after a pinned set or a victim
conflict is not counted again. The sharers of each line, and with them the
lines in overflow mode, build up over many passes of the span, so the
acknowledgments owed by each lookup rise from about 1.25 over the first 5,000
requests to about 2.37 once 27,500 requests have been sent, and stay there. The window
therefore opens when 28,000 requests have been sent and closes when 200
requests remain to be sent, before the stream drains. ``lookups_per_cycle`` is
the count divided by the ``clk`` cycles of the window. The run also gives
``completions_per_cycle`` over the same window and the requests in flight at
both of its ends. The two rates differ by the change in that number divided by
the window's length.

The run fails unless the window is settled. Between the window's two halves,
split by requests sent, the acknowledgments a lookup must agree within 10%,
and the shares of lookups that miss, that hit without invalidations and that
invalidate within 0.01, 0.04 and 0.04. Each tolerance is about four times the
spread between the halves from seed to seed. A lookup of a line in overflow
mode can owe dozens of acknowledgments, so agreement to two digits would need
a window about a hundred times longer.

The settled workload misses the target of 2.0 lookups a cycle. Counting the
grant acknowledgment of every request that is not an ``Evict``, it needs about
2.37 acknowledgments a lookup. Each slice takes one acknowledgment a cycle, so
0.5 lookups a cycle in a slice would need about 1.18 acknowledgments a cycle.
With every input busy in every cycle the die could reach 4 / 2.37 = 1.69
lookups a cycle. It reaches about 1.6, with every slice's acknowledgment input
carrying 0.9 acknowledgments a cycle or more, because the stream is sent in line
order and a slice whose spine queue is full holds back requests to the others. The run fails if the rate
is below 1.95 while some slice's acknowledgment input carries less than 0.85
acknowledgments a cycle, since the shortfall is then not the acknowledgment
inputs'. Until about 11,000 requests have been sent, while fewer than 1.8
acknowledgments a lookup are owed, the die performs 2.0 lookups a cycle.

The slice testbench's workload run measures one slice's completions a cycle
in the same way. It sends 14,000 requests from 64 cores and three remote dies to 768 lines of 256
sets, drawn at random, and takes its window from the 9,000th to the 13,800th
completion, after the mix has settled at about 2.2 acknowledgments a lookup.
Its halves must agree within 14% in acknowledgments a lookup, within 0.01 in
the shares of misses and hits and within 0.06 in the share of lookups that
invalidate. The slice reaches about 0.46 lookups a cycle against 0.5, with its
acknowledgment input carrying one acknowledgment in nearly every cycle, and the
run fails if the rate is below 0.495 while that input carries less than 0.95
acknowledgments a cycle.

Clocks, resets and modes
------------------------

================ =========== =================================== ==============
clock            source      func                                shift
================ =========== =================================== ==============
``clk``          ``clk``     851 ps, setup uncertainty 25 ps,    5 ns
                             hold uncertainty 8 ps
``pclk``         ``pclk``    10 ns, asynchronous to ``clk``      5 ns
================ =========== =================================== ==============

The modes are ``func`` and ``shift`` (``scan_en`` = 1, ``test_mode`` = 1).
``rst_n`` resets the main domain and ``presetn`` the APB domain. Each enters
through a two-stage synchronizer at the top, which both asserts and releases
the synchronous reset on its own clock, so both clocks must run during reset.
The slices get the synchronized ``rst_n`` through the same number of register
stages.

============ ============================================================ ============== ==============
reset        what it does alone                                           minimum (clk)  minimum (pclk)
============ ============================================================ ============== ==============
``rst_n``    empties the directory (the sweep), the table, the queues,    8 cycles       none
             the merge and all credit counters; clears the counters and
             the error log; sets the main copy of ``CONTROL`` to 0 until
             the APB side sends it again, which it does when the
             synchronized ``READY`` rises; APB registers keep their
             values
``presetn``  sets every APB register except ``CONTROL`` to its reset      none           4 cycles
             value; ``CONTROL`` and its transfer keep their state while
             ``READY`` is 1, so the main domain keeps ``ENABLE`` and
             ``DIE``; with ``READY`` at 0 (``rst_n`` too, or the sweep)
             ``CONTROL`` is reset as well and sent when ``READY`` rises;
             ``STATUS``, the counters and ``ERROR_LOG`` read their reset
             value until the first status word after the release, which
             is taken at most 6 ``pclk`` cycles after ``presetn`` rises
             at the pin, and ``IRQ_STATUS[0]`` is set again then if
             ``UNCONTAINED`` is 1
============ ============================================================ ============== ==============

``rst_n`` needs no minimum in ``pclk`` cycles because ``READY`` stays low for at
least 272 ``clk`` cycles after it (23 ``pclk`` cycles), which the APB side always
sees. ``presetn`` needs none in ``clk`` cycles, because the main domain only
takes a whole word when the toggle arrives, and ``presetn`` alone never cuts a
transfer. A reset of the APB domain alone therefore changes nothing that the
main domain does: requests in flight and later ones are classified with the
configured ``DIE``, and ``CONTROL`` reads back the value last written.
``CONTROL`` takes its reset value only when ``presetn`` is asserted while
the synchronized ``READY`` is 0. That is the case at power-on and whenever
``rst_n`` is asserted at least three ``pclk`` cycles before ``presetn`` ends,
because ``READY`` falls within three ``pclk`` cycles of ``rst_n``. While a domain is in reset its
ports accept nothing: ``apb_pready`` is 0 until the synchronized ``presetn``
ends, and no credit is returned. The first access after that takes no wait
state.

Scan and clock gating
---------------------

Every register is a mux-D scan flop, swapped in after the floorplan and stitched
by location after global placement. The slice has 8 chains; the top has four
chains of its own ``clk`` registers and one of its ``pclk`` registers. No chain
ends on the first stage of a synchronizer. Once the clock tree is built, each
chain keeps its flops and both ends and is walked again in falling order of
clock arrival, in steps of 12 ps in the slice and 20 ps at the top, so that a
stitch captures at most one step later than it launches and the shift paths
need hold cells only where a step is crossed. At the top, whose tree spreads
its arrivals over 100 ps, the chain's earliest flop leads it, so that the scan
input's hold is set by an early clock. Clock gates (``dir_clock_gate``, the
kit's ICG cell with its test enable on ``scan_en``) gate every register bank that
has an enable: each table entry, each pipeline stage and each output register.

Floorplan
---------

The slice outline is derived from the synthesized slice at 65 table entries:
9,411 um2 of cells, counting every flop at its scan twin's size, and 11,236 um2
for the eight macros (16.72 um by 84 um each). At 63% starting utilization the
core needs 32,770 um2, which at an aspect of 1.6 gives a core of 143.1 um by
229.0 um and a die of 145.3 um by 231.1 um. The outline is kept as it was
derived at the RTL freeze: with the wait order of section Victims the
synthesized slice has 9,646 um2 of cells and starts at 63.7% utilization. The
long edges are the spine edge (west in the N orientation) and the outer edge
(east).

The macros stand in two rows of four against the north and south edges, ways
0 to 3 in the north row and ways 4 to 7 in the south. In each row the coarse
and fine macro of the same ways face each other (FN and N) around a 12 um pin
channel that holds their capture, ECC and write-back logic. The band between
the rows runs from the spine edge to the outer edge and holds the table, the
intake at its west end and the multicast generator at its east end, so no
request, invalidation, acknowledgment or completion bus crosses a macro.
Request, completion, configuration, error, scan and clock pins are on the west
edge facing the band, and invalidation and acknowledgment pins on the east
edge, on M4 and M6. The slice routes up to M6.

The top places the one slice abstract four times: ``u_slice0`` and
``u_slice1`` east of the spine in N, ``u_slice2`` and ``u_slice3`` west of it
mirrored (MY), slices 0 and 2 at the spine end. Each side's two slices are
stacked with a 12 um channel, the spine between them is 30 um wide, and the
mesh pins stand 5 um beyond each outer edge. With the slice die above, the top
die is 330.426 um by 494.100 um. Queue ``n`` is placed beside slice ``n``, and the
APB block, reset synchronizers and adapter pins at the spine end. The top
routes up to M7 and carries power on M8 and M9.

Power
-----

The slice has M1 and M2 rails, M5 and M6 straps, and M5 straps over the macros
that reach their M4 supply pins. The top has M7 straps over the slices that
reach their M6 straps, and an M8 and M9 mesh fed at bump sites on a 40 um
pitch: M8 straps of alternating rails every 2.5 um, and M9 bundles of five
straps under each bump column. The 3% static drop is shared as 1% in the slice
and 2% at the top, at 4 mW a macro. The document "Power grid of the top"
derives the top's grid.

Clock
-----

The slice's tree is built from the ``clk`` pin at the middle of the spine edge
with buffers of four to twelve times the unit drive, each sized for its load,
after every clock gate is moved to the centre of its registers. Each macro clock
pin is hung on the register tree after it is built, through a buffer of its
own, on the ungated tree net within 100 um whose arrival brings the macro's
clock 25 ps ahead of the median arrival of the registers that drive its inputs.
The 20 nets nearest that aim by arrival are each tried with their wire.
The macro's view asks 50 ps of hold at every input, and the lead also gives the
read path, the slice's longest, more time. At the top
the tree taps each slice clock pin earlier than the top registers by the slice's
mean register latency (228.2 ps at SS in run 21), which the slice's views give as their
clock tree path.
