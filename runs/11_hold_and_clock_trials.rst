Run 11: hold cells and clock power, trials
==========================================

Release 1.0 placed 8,810 hold cells in each slice (11.6% of its logic cells)
and 1,633 in the top's own logic. Its slice spent 17.109 mW in standard cells
at TT with the workload's activity (clock 5.672, sequential 5.364,
combinational 6.073 mW), and the clock tree alone about 5.4 mW. The trials below
changed the layout flow only, from the same RTL and constraints. Each was built
from placement on in a folder of its own; figures from the flow are its last
report at SS (setup) and over SS and FF (hold), and sign-off figures come from
``signoff run --only`` on the trial's own build.

Hold cells of release 1.0
-------------------------

``scripts/hold_cells.py`` follows each hold cell forward through other hold
cells to the first pin that is not one, and classes it by that pin. Where hold
cells stand in front of an inverter or a plain buffer, the last column passes
through those as well.

============ ===== ===== ====================== =====
class        slice top   slice, through buffers top
============ ===== ===== ====================== =====
scan stitch  4,092 1,276 4,103                  1,276
SRAM input   1,035 0     4,130                  0
register D   450   290   457                    290
slice input  --    57    --                     57
port         40    2     90                     6
logic        3,193 8     30                     4
total        8,810 1,633 8,810                  1,633
============ ===== ===== ====================== =====

Nearly all of the slice's logic class feeds the inverters in front of the
SRAMs' data and mask inputs, so about 47% of its hold cells stood in front of
the SRAMs. Walking back from the 11,754 scan inputs, 8,086 stitches were
direct, 2,901 had one buffer, 665 two and 102 three or more.

Causes, read from the worst hold paths at FF:

- SRAM inputs. Each SRAM was hung on the leaf net of its nearest ungated
  register through a buffer of its own, which clocked it about 50 to 60 ps
  after the gated registers that drive its address, data and mask (for
  example ``u_lookup.g_port[1].address_q[7]`` at 143.2 ps, and the clock pin of
  ``u_lookup.u_coarse1.u_ram`` at 195.8 ps through
  ``u_lookup.u_coarse1.u_ram_clock_buffer``). The SRAM's view asks 50 ps of
  hold and the register's clock to output is 37.5 ps, so each input needed
  about 70 ps more, four to eight buffers.
- Scan stitches. The chains were stitched by location before the tree was
  built, so a stitch often crossed from one gate's branch to another's. From
  ``u_lookup.g_port[3].address_q[7]`` (clock at 138.7 ps) to
  ``u_lookup.row5[699]`` (163.7 ps) the capture is 25 ps later, against a
  clock to output of 32.5 ps and an SI hold time of 8.4 ps.
- Register D and logic. Short paths between branches of the tree, whose
  registers arrive up to 60 ps apart.
- Every class. Repair aimed at 10 ps above the 8 ps hold uncertainty, and the
  router padded ends that already met it: on the routed database it found no
  end below the margin and added 1,153 hold cells.

The movement of hold slack from each stage to the routed extraction, from which
the new margins are derived, is given in the budgets document (section Repair
margins).

Clock network of release 1.0
----------------------------

``scripts/clock_network.py`` measured 1,098 tree buffers in the slice, all
SLVT: 848 BUFx12, 56 BUFx16f and 194 BUFx24, the last mostly right behind a
clock gate and driving a median of four loads. The 250 clock gates have a mean
enable duty of 0.132 over the workload, 171 of them under 1%, so 24.6% of the
clock edges reach the registers. Leaves drive 13 registers on average, at a
slew of 21.5 ps on average and 46.0 ps at worst at SS. The tree's wire is
45.8 mm, 42.1 mm of it behind gates. 37 gates stood more than 10 um from the
centre of their registers, the farthest 24.8 um. The top's 64 gates had 27
standing 40 to 56 um from theirs.

Trials on the slice
-------------------

======= ======================================================= ====== ==================================== ===== =========
trial   change                                                  hold   hold cells: scan, SRAM, D, port,     setup std-cell
                                                                cells  logic                                flow  mW
======= ======================================================= ====== ==================================== ===== =========
1.0     release 1.0                                             8,810  4,092 / 1,035 / 450 / 40 / 3,193     +35.0 17.109
A       hold margins 3, 3 and 1 ps, no padding                  4,662  877 / 827 / 109 / 30 / 2,819         +19.9 --
B       A, with the library's delay cells freed                 1,891  509 / 1,303 / 48 / 20 / 11           +30.2 --
C       B, delay cells for hold repair alone, SRAMs tapped by   1,447  724 / 581 / 70 / 23 / 49             +33.1 16.690
        arrival, chains walked again by arrival (20 ps steps)
D       C, tree buffers x4 to x12 in place of x12 to x24        1,639  495 / 953 / 61 / 6 / 124             +27.0 15.307
E       D, gates moved to their registers, 12 ps steps          1,223  322 / 710 / 25 / 9 / 157             +33.6 --
F       E, 8 ps at the ports, SRAMs 15 ps ahead                 928    325 / 366 / 50 / 13 / 174            +41.3 15.391
G       F, hold repair keeps the setup margin                   893    312 / 365 / 23 / 11 / 182            +25.9 --
H       G, root buffers x12, SRAM taps by measured buffer       700    243 / 307 / 44 / 6 / 100             +33.0 15.406
        delay, routed hold margin 2 ps
I       H, clock slew aim of 50 ps                              --     --                                   --    --
P1      H, root buffers x8                                      746    304 / 319 / 25 / 11 / 87             +32.8 14.936
P2      P1, SRAMs 20 ps ahead                                   700    294 / 262 / 29 / 18 / 97             +24.6 --
final   P1, routed hold margin 4 ps                             760    310 / 324 / 27 / 11 / 88             +32.8 --
======= ======================================================= ====== ==================================== ===== =========

What each trial showed:

- A. Without the padding and with the measured margins, half the hold cells
  went, but setup at SS fell to +19.9 ps in the flow.
- B. The kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform
  bars with its other weak cells, give 35 to 50 ps at FF in the area of a
  BUFx4. Freed everywhere, repair also took them as port buffers and for
  rebuffering (278 ``rebuffer`` and 360 port buffers), so from C on they are
  freed for hold repair alone and barred again after it.
- C. Sign-off failed hold at four input ports, by up to 4.0 ps at TT and 2.7 ps
  at FF (``req_flit[28]`` to ``u_intake.g_slot[1].data[26]``). The port budgets
  count from the register nearest the mean clock arrival, which the flow's
  session picks over SS and FF together and sign-off at each corner alone:
  timed at FF alone, the flow's database read -5.5 ps where the flow had read
  +1.1 ps. F keeps 8 ps at the ports.
- D. Smaller tree buffers cut the tree from 5.39 to 4.08 mW, the largest gain
  of all.
- F. Sign-off passed slack in both modes at every corner (setup +44.3 ps at SS,
  hold +0.4 ps at FF). Its top, built on this slice with the delay cells at the
  top as well, had a delay cell of 90 ps at SS on a die-to-die input path and
  reached only +13.5 ps of setup.
- G. With hold repair held to the setup margin, the SRAM taps drifted: the
  buffer's delay into the SRAM's 25 fF clock pin was 40 ps, not the 25 ps
  assumed, and ``u_lookup.u_fine3.u_ram`` was clocked 42 ps after the register
  that its read data reaches, which set the slice's worst setup path (+25.9 ps).
- H. Sign-off passed slack (setup +32.7 ps at SS, hold +0.3 ps at FF),
  electrical rules and power. Standard cells took 15.406 mW, 9.96% below
  release 1.0 and just short of 10%.
- I. ``set_max_transition -clock_path`` of 50 ps moved the tree's aim only from
  37.5 to 38.5 ps and added 30 ps of insertion delay; dropped.
- P1. Smaller roots behind the gates cut the tree to 3.81 mW and standard cells
  to 14.936 mW, 12.7% below release 1.0. Sign-off passed setup (+39.5 ps at SS)
  and electrical rules but missed hold by 0.7 ps at FF at two inputs of
  ``u_lookup.u_fine0.u_ram`` (``wd_in[30]``), so the routed slice now keeps
  4 ps of hold.
- P2. A 20 ps lead took setup at SS down to +24.6 ps in the flow; dropped.

The final slice is P1 with the routed hold margin of 4 ps. Its figures are in
the record of the release run.

Trials on the top
-----------------

Every new slice layout gives the top new timing views, and the top is
synthesized and placed against them, so its netlist and placement change with
each slice trial even where its own flow does not. Its worst paths are port
paths, whose budgets count from the register nearest the tree's mean arrival:
the die-to-die request inputs into ``u_router.lane*_write_q`` and the slices'
scan outputs to the top's scan ports. Release 1.0 met them with +53.0 ps in the
flow and +64.7 ps in sign-off.

======================================================= ====== ====== ======= =====
trial (slice, top flow)                                 after  global routed  hold
                                                        tree   route  (final) cells
======================================================= ====== ====== ======= =====
release 1.0                                             -30.5  +48.7  +53.0   1,633
F slice; new top flow, gates moved, delay cells, no     --     --     +13.5   371
setup guard
G slice; new top flow, gates moved                      -7.8   -40.8  +9.7    --
G slice; new top flow, gates left where placed          -74.9  +13.5  +9.5    --
H slice; release top flow                               --     --     -12.0   1,079
H slice; new top flow                                   -85.1  -6.3   -12.5   254
H slice; new top flow, slice clock pins tapped by       -85.1  +5.5   +13.8   --
arrival (a clock tree path misread first)
final slice before its routed hold margin was raised;   -5.1   +47.5  +27.6   1,203
new top flow
final slice; new top flow                               -3.9   +50.3  +50.4   447
final slice; chains led by their earliest flop, 40 ps   -3.9   +50.3  +50.4   453
at the ports, routed hold margin 4 ps
the same, routed hold margin 8 ps                       -3.9   +50.3  +50.4   504
======================================================= ====== ====== ======= =====

On the final slice the top's setup stood, and sign-off (``--only
slack,electrical``) passed setup at +47.9 ps but not hold:

- ``scan_in[8]`` into the first flop of chain 8 missed by 27.4 ps at FF.
  Walking the chain by falling arrival had put its latest flop first, behind a
  scan input whose budget counts from the mean. The top's chains now start
  with their earliest flop.
- ``d2d_req1_flit[29]`` into ``u_router.lane1_flit_q[29]`` missed by 22.6 ps at
  SS, against the flow's own reading of the port with its 8 ps margin. The
  layout tool credits clock reconvergence between the budgets' reference
  register and a path's registers, which sign-off does not, and the credit is
  larger on the top's deeper tree. The top's ports now keep 40 ps.
- With those two changes one path still missed by 0.6 ps at FF, from
  ``u_slice0/cpl_flit[4]`` into ``u_merge.g_buffer[0].g_slot[3].data_q[4]``,
  with routed hold margins of 4 and then 8 ps. The flow read it at +15.3 ps:
  sign-off's extraction put the capture clock 30 ps and the data 21 ps later.
  The routed top now keeps 20 ps of hold, with 40 ps of setup in hand.

- With the F slice, a delay cell of 90 ps at SS stood on a die-to-die input path;
  from G on, hold repair keeps the setup margin.
- Moving the top's clock gates beside their registers changed the tree and
  gained nothing measurable, so the top leaves them where the placer puts them.
- With the H slice the top's tree clocked the top registers 32 ps earlier
  against the slices than in release 1.0 (mean 396 ps against 428 ps at SS,
  slices at 195 to 207 ps in both), and ``u_router``'s lane registers sat
  32 um further from the die-to-die pins. The release top flow did no better on
  that slice (-12.0 ps), so the loss came with the new slice views, not with the
  top's own changes.
- Moving each slice clock pin to a tree net chosen for its arrival did not hold:
  the tree's arrivals at placement differ from the routed ones by up to 45 ps
  at the slice pins, and on the final slice one pin went to a net 28 ps too late
  (setup -23.3 ps, hold -22.2 ps in the flow). It was dropped.
- Dropping the 8 ps port hold margin at the top gave +11.5 ps, not better.
