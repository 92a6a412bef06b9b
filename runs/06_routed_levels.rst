Run 06: both levels routed, flat timing and the rebudget
=========================================================

Both levels were taken from the netlist through clock trees, routing, a repair on
the routed database, fill, extraction and GDS. The RTL is that of commit
5cec931.
Figures are extracted, at SS (0.63 V, 100 C) for setup and FF for hold, from
``make routed-check`` and ``make top-routed-check``.

========================= ================== ==================
figure                    dir_slice          siargaon_dir
========================= ================== ==================
func setup, SS            +35.0 ps, TNS 0    +10.4 ps, TNS 0
func hold, FF             +10.0 ps           -3.3 ps (listed)
shift setup, SS           +2205.3 ps         +599.3 ps
shift hold, FF            +10.0 ps           +13.4 ps
global route overflow     0 (47 edges over   0 (31 edges over
                          adjusted capacity, adjusted capacity,
                          all with free      all with free
                          tracks)            tracks)
router violations         0                  0
antenna violations        0                  0
cell area, utilization    22,393 um2, 68%    137,424 um2, 84%
logic instances           75,995             17,159 own
========================= ================== ==================

The slice holds 75,995 instances besides fill, decap and taps: 58,679 from
synthesis, 8,810 hold buffers and the clock tree and repair buffers. The hold
buffers sit mostly on scan paths, which the repair sees because scan enable and
test mode are left free in the flow. The clock tree reaches 11,754 flops with
19.6 ps of tree skew.

Clock trees
-----------

The slice's tree runs from ``clk`` on the spine edge. The SRAM clock pins leave
the clock net while the tree is built, and each then gets its own buffer on the
leaf net of the nearest ungated register. Hung on the leaf net directly, an SRAM
pin slowed that net's edge to 97 ps at TT, over the 60 ps limit (sign-off
clocks check of the first slice run).

The top's tree taps each slice clock pin early by the clock tree path of the
slice's view. The views first gave the latest register's latency (278 ps at SS)
there, which clocked the slices' registers about 35 ps ahead of the top's. They
now give the mean arrival at the slice's registers (226.5 ps at SS, 151.6 at FF),
from which the port budgets count.

Flat timing and the rebudget
----------------------------

The first flat run (``06_flat_before``) timed every slice pin in each of the four
instances. The outer outputs of ``u_slice0`` and ``u_slice1`` missed by up to
31.2 ps, and ``u_slice3``'s ``scan_out[6]`` by 33.6 ps. The slice budget was
revised once: outer outputs from 500 to 545 ps outside, ``scan_out`` from 50% to
55% of the period in the functional mode. The slice budgets do not change again.

After the rebudget alone the outer outputs still missed by 33 ps. The worst path
showed eight hold buffers (240 ps at SS) between the slice pin and the mesh port,
put in by the top's hold repair, which counts the mesh ports from the top's own
mean clock. The mesh nets are now held as they are, as the floorplan intends,
and together with the mean-latency tap the slice ports all meet flat
(``06_flat_after``):

=================== ==================== ================== ===================== ==================
instance            func setup before    func hold before   func setup after      func hold after
=================== ==================== ================== ===================== ==================
u_slice0            -18.0 (inv_flit_b3)  6.3 (ack_msg[9])   120.0 (ack_msg[0])    8.2 (ack_msg[10])
u_slice1            -31.2 (inv_flit_b3)  28.3 (ack_msg[9])  115.1 (ack_msg[0])    14.2 (ack_msg[10])
u_slice2            2.4 (inv_flit_b1)    6.1 (ack_msg[9])   120.4 (ack_msg[0])    7.9 (ack_msg[10])
u_slice3            -33.6 (scan_out[6])  3.2 (ack_msg[9])   77.6 (scan_out[5])    13.4 (ack_msg[10])
top logic           -33.6                0.0                -32.8                 6.0
=================== ==================== ================== ===================== ==================

Sign-off
--------

The whole sign-off run of ``dir_slice`` on this layout ends in SIGNOFF PASS: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had
nothing to judge (the record was written by this run). It took 69 minutes with
four jobs. Its log lines are in ``06_signoff_dir_slice.txt``. An earlier run on
the first routed slice failed structure (52 unread inputs not listed) and
clocks (97 ps clock slew at TT on the leaf nets that carried an SRAM clock pin);
both were fixed as described above.

What stays open
---------------

- Flat setup at SS misses by 32.8 ps on die-to-die inputs into ``u_router``
  (7 endpoints). Flat timing counts port budgets from the mean over every
  register of the die, which the slices' 47,000 registers dominate, and the
  top's registers clock at 381 ps mean against the slices' 430 to 436 ps. The
  layout tool also takes the reference register's early arrival into a setup
  check, where OpenROAD's timer, which sign-off uses, takes the late one: on
  the layout before the tap change the top's port paths read about 43 ps lower
  in the layout tool, while register to register paths agreed within 4 ps. The
  open timer was not run over this layout. The top's own timing has these
  paths at +10.4 ps or better.
- The top's own hold at FF is -3.3 ps at ``ack_msg[9]`` and ``[10]`` of
  ``u_slice0`` and ``u_slice2``, which take no hold cell on the mesh path.
  Flat timing has these pins at +7.9 ps.
- Both are listed in ``signoff/pending``.

The whole sign-off run of ``siargaon_dir`` on this layout, started after the
slice's PASS, failed these checks:

- structure: APB read data bits [30:16] are constant 0 and were not listed.
  They are listed now.
- grid: 179,570 supply pins of the top's fill cells were on no net. The finish
  stage now gives the fill its supply rules before ``global_connect``.
- crossings: the configuration and status handshakes of ``apb_regs`` were not
  listed. They are listed now, as synchronizers and qualified words.
- equiv and rtl: every top register's next state and ``scan_out[12:8]`` differ
  from the synthesized netlist and from the RTL with scan held off. The
  project's own proof of the same netlist against the RTL (``make top-equiv``)
  passes. The cause was not found, and both stay open.
- slack: hold at FF is -5.3 ps on 11 of 8,021 endpoints behind the mesh ports
  (worst ``mesh_s2_ack_msg[10]`` to ``u_slice2/ack_msg[10]``), listed as open.

The fixes to structure, grid and crossings have not been through a sign-off
run yet.
