Siargaon-DIR interface
======================

Siargaon-DIR is seen from outside as one top, ``siargaon_dir``, that contains four
``dir_slice`` partitions. This page gives every port of both levels, the flit and
message formats, the credit rules and the APB registers. Times are in cycles of
``clk`` unless ``pclk`` is named. Bit 0 is the least significant bit of every field.

Agents and identifiers
----------------------

An agent is a core on this die or one of the three other dies. A local core is
named by an 8-bit requester field ``{die[1:0], cluster[3:0], core[1:0]}``, so a
die has 16 clusters of 4 cores. A requester whose die field differs from the
programmed die number (``CONTROL.DIE``) is a remote die, and the whole remote die
is one agent: it is tracked, invalidated and acknowledged as one unit.

Remote dies are numbered relative to this die. Relative die ``r`` (0 to 2) is
die ``(DIE + 1 + r) mod 4``.

Line address and slice selection
--------------------------------

A line address is 34 bits. Its slice is the XOR of ``line[1:0]`` with every bit
pair ``line[11:10]``, ``line[13:12]``, and so on up to ``line[33:32]``. Inside the
slice the set is ``line[9:2]`` and the tag is ``line[33:10]``. The slice restores
``line[1:0]`` from the tag and its own slice number.

Request flit (96 bits)
----------------------

=========== ========= ==========================================================
bits        field     meaning
=========== ========= ==========================================================
[1:0]       opcode    0 ``ReadShared``, 1 ``ReadUnique``, 2 ``Upgrade``, 3 ``Evict``
[35:2]      line      line address
[43:36]     requester ``{die, cluster, core}``
[53:44]     tag       the requester's transaction tag, returned in the completion
[95:54]     reserved  ignored by the directory, driven 0 by the adapter
=========== ========= ==========================================================

Completion flit (64 bits)
-------------------------

=========== ========= ==========================================================
bits        field     meaning
=========== ========= ==========================================================
[1:0]       response  0 ``EvictDone``, 1 ``GrantShared``, 2 ``GrantOwned``
                      (the requester fetches data), 3 ``GrantOwnedKeep`` (the
                      requester keeps the data it holds)
[35:2]      line      line address of the request
[43:36]     requester copied from the request
[53:44]     tag       copied from the request
[60:54]     entry     ack-table entry that served the request
[61]        gen       that entry's generation bit
[63:62]     slice     number of the slice that answered
=========== ========= ==========================================================

Invalidation packet (64 bits, one per branch)
---------------------------------------------

Branch ``b`` (0 to 3) serves clusters ``4b`` to ``4b+3``. Branch 0 also serves the
three remote dies.

=========== ========== =========================================================
bits        field      meaning
=========== ========== =========================================================
[15:0]      cores      bit ``4j+i``: core ``i`` of cluster ``4b+j`` must invalidate
[18:16]     dies       branch 0 only, bit ``r``: relative remote die ``r`` must
                       invalidate; 0 on branches 1 to 3
[52:19]     line       line address
[59:53]     entry      ack-table entry that counts the acknowledgments
[60]        generation generation bit of that entry
[61]        victim     1 for a back-invalidation of an evicted line
[63:62]     slice      number of the sending slice
=========== ========== =========================================================

Every core whose bit is set, and every remote die whose bit is set, returns
exactly one acknowledgment, whether or not it still holds the line. A packet
with no target bit set is never sent.

Acknowledgment message (24 bits)
--------------------------------

=========== ========== =========================================================
bits        field      meaning
=========== ========== =========================================================
[6:0]       entry      entry number from the invalidation or completion
[7]         generation generation bit from the invalidation
[8]         kind       0 invalidation acknowledgment, 1 grant acknowledgment
[16:9]      set        ``line[9:2]`` of the line concerned
[23:17]     reserved   ignored
=========== ========== =========================================================

A grant acknowledgment is sent by the requester once it has received a grant
(``GrantShared``, ``GrantOwned`` or ``GrantOwnedKeep``), with the entry and
generation of the completion and the set of its line, to the slice that sent
it. The slice keeps the granting entry until then, so an invalidation that an
agent receives while its own request is pending always concerns its old copy,
and a grant that arrives after it is always kept. ``EvictDone`` needs no grant
acknowledgment.

Acknowledgment checks
---------------------

An acknowledgment is dropped and counted in ``ACK_DROP`` when its entry is free,
when its generation differs from the entry's, when its set differs from the
entry's set, when it is an invalidation acknowledgment for an entry whose count
is already zero, or when it is a grant acknowledgment for an entry that has not
sent its completion. An entry number at or above ``ACK_ENTRIES`` counts as a
free entry.

Credits
-------

Every channel is a valid and flit pair from sender to receiver and a credit
pulse line from receiver to sender. One credit pulse returns one credit. A sender
sends only while it holds a credit, which it holds from the cycle in which the
credit's pulse is at its pin. A flit that arrives when the receiver has given no
credit for it is dropped and counted in ``FLIT_DROP``, and no pulse is returned
for it.

=========================== ================ ================ ===================
channel                     sender           receiver         initial credits
=========================== ================ ================ ===================
slice request               top queue        slice intake     4
slice completion            slice            top merge        4
slice invalidation branch b slice            mesh             set by the mesh,
                                                              at most 15
top request queue n         adapter          top queue n      8
top completion lane l       top merge        adapter          set by the adapter,
                                                              at most 15
=========================== ================ ================ ===================

``rst_n`` is the link reset of every channel. While it is asserted, senders clear
their credit counters and receivers discard what is in flight. After it ends,
each receiver returns its initial credits as single pulses, one a cycle. Every
endpoint inside Siargaon-DIR leaves reset within 8 cycles after ``rst_n`` rises
at the top pin. The adapter and the mesh must leave reset within 8 cycles too,
and must send their first credit pulse no earlier than 16 cycles after ``rst_n``
rises, so that no pulse reaches a counter that is still held in reset. The
directory returns its own first request credits only after its initialization
sweep, which ends at least 256 cycles after reset. The slice counts credit
pulses from the second cycle in which ``rst_n`` is high at its port.

Contract with the agents on ``rst_n``
-------------------------------------

A reset of the main domain empties the directory. Before request credits are
granted again, every agent on every die must have dropped each line homed on
this die and cancelled its pending requests, invalidation acknowledgments and
grant acknowledgments. The adapter and the mesh enforce this by discarding
flits in flight on ``rst_n``; the agents are reset with the same ``rst_n``.

dir_slice ports
---------------

Spine edge (west in the N orientation):

================== ===== ====== ===================================================
port               dir   width  meaning
================== ===== ====== ===================================================
``clk``            in    1      main clock
``rst_n``          in    1      synchronous reset, active low, from the top
``req_valid``      in    1      request flit valid
``req_flit``       in    96     request flit
``req_credit``     out   1      request credit pulse
``cpl_valid``      out   1      completion flit valid
``cpl_flit``       out   64     completion flit
``cpl_credit``     in    1      completion credit pulse
``cfg_slice``      in    2      slice number, tied at the top
``cfg_die``        in    2      this die's number, from ``CONTROL.DIE``
``cfg_enable``     in    1      request credits are returned only while 1;
                                credits owed are returned when it rises
``err_ecc_single`` out   1      pulse: a corrected single-bit error
``err_ecc_fine``   out   1      pulse: a double-bit error in a fine word
``err_ecc_coarse`` out   1      pulse: a double-bit error in a coarse word
``err_log``        out   11     ``{way[2:0], set[7:0]}`` valid with
                                ``err_ecc_coarse``
``err_ack_drop``   out   1      pulse: an acknowledgment was dropped
``err_flit_drop``  out   1      pulse: a request flit arrived without credit
``test_mode``      in    1      1 in scan modes
``scan_en``        in    1      scan shift enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
================== ===== ====== ===================================================

Outer edge (east in the N orientation), for each branch ``b`` of 0 to 3:

===================== ===== ====== ================================================
port                  dir   width  meaning
===================== ===== ====== ================================================
``inv_valid``         out   4      bit b: branch b packet valid
``inv_flit_b<b>``     out   64     branch b packet
``inv_credit``        in    4      bit b: branch b credit pulse
``ack_valid``         in    1      acknowledgment valid, always accepted
``ack_msg``           in    24     acknowledgment message
===================== ===== ====== ================================================

Every slice output is driven by a register, and every slice input except
``clk`` and ``scan_en`` goes to a register first.

siargaon_dir ports
------------------

============================ ===== ====== =============================================
port                         dir   width  meaning
============================ ===== ====== =============================================
``clk``                      in    1      main clock
``rst_n``                    in    1      main reset, asynchronous, active low
``pclk``                     in    1      APB clock
``presetn``                  in    1      APB reset, asynchronous, active low
``d2d_req0_valid``           in    1      lane 0 request valid
``d2d_req0_flit``            in    96     lane 0 request flit
``d2d_req1_valid``           in    1      lane 1 request valid
``d2d_req1_flit``            in    96     lane 1 request flit
``d2d_req_credit``           out   4      bit n: one credit of queue n returned
``d2d_cpl0_valid``           out   1      lane 0 completion valid
``d2d_cpl0_flit``            out   64     lane 0 completion flit
``d2d_cpl0_credit``          in    1      lane 0 completion credit pulse
``d2d_cpl1_valid``           out   1      lane 1 completion valid
``d2d_cpl1_flit``            out   64     lane 1 completion flit
``d2d_cpl1_credit``          in    1      lane 1 completion credit pulse
``mesh_s<n>_inv_valid``      out   4      slice n's ``inv_valid``
``mesh_s<n>_inv_flit_b<b>``  out   64     slice n's branch b packet
``mesh_s<n>_inv_credit``     in    4      slice n's ``inv_credit``
``mesh_s<n>_ack_valid``      in    1      slice n's ``ack_valid``
``mesh_s<n>_ack_msg``        in    24     slice n's ``ack_msg``
``apb_psel``                 in    1      APB select
``apb_penable``              in    1      APB enable
``apb_pwrite``               in    1      APB write
``apb_paddr``                in    12     APB byte address
``apb_pwdata``               in    32     APB write data
``apb_prdata``               out   32     APB read data
``apb_pready``               out   1      APB ready
``apb_pslverr``              out   1      APB error
``apb_irq``                  out   1      interrupt, level, ``pclk`` domain
``test_mode``                in    1      1 in scan modes
``scan_en``                  in    1      scan shift enable
``scan_in``                  in    13     scan chain inputs
``scan_out``                 out   13     scan chain outputs
============================ ===== ====== =============================================

The ``mesh_s<n>_`` ports pass through one buffer each and have the slice's own
registers behind them. Scan chains 0 to 7 each run through chain ``k`` of
``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in that order. Chains 8
to 11 hold the top's ``clk`` registers, and chain 12 the ``pclk`` registers.

Request lanes and queues
------------------------

The adapter applies the slice hash to each request and sends it on either lane
only while it holds a credit of queue ``hash(line)``. Both lanes can write to one
queue in the same cycle. When they do, lane 0's request is ahead of lane 1's.
Requests to one slice leave its queue in that order. Requests to different
slices are not ordered.

Completion lanes
----------------

The merge takes completions from the four slices round-robin and puts up to two
on the lanes in each cycle, the older one on lane 0 when both come from one
slice. Each lane needs its own
credit. Completions from one slice leave in the order that the slice sent them.
Completions from different slices are not ordered.

APB registers
-------------

Every register is 32 bits wide. APB transfers take no wait state, and
``apb_pready`` is 0 only while ``presetn`` holds the APB side in reset. An
access to an unlisted address, or a write to a read-only register, returns
``apb_pslverr`` = 1 and changes nothing. Unlisted bits read as 0.

======= =============== ==== ===== ===================================================
offset  register        type reset meaning
======= =============== ==== ===== ===================================================
0x000   ``CONTROL``     rw   0     [0] ``ENABLE``: the slices and the spine queues
                                   return request credits only while 1; credits
                                   owed are returned when it is set again;
                                   [3:2] ``DIE``: this die's number; reads back
                                   the value last written
0x004   ``STATUS``      ro   0     [0] ``READY``: the main domain has left reset,
                                   ended its sweep and holds the programmed word;
                                   [1] ``UNCONTAINED``: a coarse double-bit error
                                   has been seen since ``rst_n``
0x008   ``IRQ_STATUS``  w1c  0     [0] uncontained error pending
0x00C   ``IRQ_ENABLE``  rw   0     [0] drives ``apb_irq`` from ``IRQ_STATUS[0]``
0x010   ``ECC_SINGLE``  ro   0     [15:0] corrected single-bit errors, saturating
0x014   ``ECC_FINE``    ro   0     [15:0] fine-word double-bit errors, saturating
0x018   ``ECC_COARSE``  ro   0     [15:0] coarse-word double-bit errors, saturating
0x01C   ``ACK_DROP``    ro   0     [15:0] dropped acknowledgments, saturating
0x020   ``FLIT_DROP``   ro   0     [15:0] request flits without credit, saturating
0x024   ``ERROR_LOG``   ro   0     first uncontained error since ``rst_n``:
                                   [7:0] set, [10:8] way, [13:12] slice, [31] valid
======= =============== ==== ===== ===================================================

The counters and the error log are kept in the main domain and cleared by
``rst_n``. ``IRQ_STATUS[0]`` is set in the ``pclk`` domain when the status word
shows ``UNCONTAINED`` rising.

Configuration and status transfer
---------------------------------

``CONTROL`` is passed to the main domain as one word through a toggle handshake.
A write to ``CONTROL`` starts a transfer. A transfer also starts whenever the
synchronized ``READY`` level rises, so the main domain never runs on reset
values while ``CONTROL`` holds a programmed word. ``presetn`` alone leaves
``CONTROL`` and a transfer in flight as they are while ``READY`` is 1
(specification, section Clocks, resets and modes).
A write that arrives while a transfer is in flight is sent when it ends. Until
the first word arrives after ``rst_n``, the main domain holds ``ENABLE`` at 0,
so no request credit is returned.

The status word (``STATUS``, the counters and ``ERROR_LOG``) is sent to the
``pclk`` domain the same way, continuously, one transfer after another. A value
read over APB is at most 2 microseconds old.
