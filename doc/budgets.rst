Slice port budgets
==================

Every ``dir_slice`` port is registered inside the slice, so each port path is
one register, the slice's own wire to its pin, and whatever lies outside. The
budget of a port is the part of the ``clk`` period given to the outside. The
slice must fit its own part into the rest, less the 25 ps setup uncertainty.
Port delays count from the mean clock arrival at the slice's registers, so a
budget holds whatever the slice's insertion delay is.

The budgets below are the final ones. They were revised once, from the first
flat timing run, as the document "Siargaon-DIR: implementation requirements"
asks, and are now frozen. The revision is described at the end of this
document.

Functional mode
---------------

The period is 851 ps. Spine-edge budgets are shares of the period, since both
ends of those paths are registers of ``clk``. The outer edge faces the mesh,
whose 425 ps does not follow the period, so its budget is a fixed figure.

=============================================== ======== ========== ============ ============
ports                                           edge     direction  outside (ps) inside (ps)
=============================================== ======== ========== ============ ============
``req_valid``, ``req_flit``, ``cpl_credit``,    spine    in         340.4 (40%)  485.6
``cfg_*``, ``rst_n``, ``scan_in``
``req_credit``, ``cpl_valid``, ``cpl_flit``,    spine    out        425.5 (50%)  400.5
``err_*``
``scan_out``                                    spine    out        468.1 (55%)  357.9
``ack_valid``, ``ack_msg``, ``inv_credit``      outer    in         500          326
``inv_valid``, ``inv_flit_b0`` .. ``b3``        outer    out        545          281
=============================================== ======== ========== ============ ============

The inside figure is 851 ps less the outside share and the 25 ps uncertainty.
On the spine edge the outside share covers the top register's clock to output
and the wire across the spine and the channel (inputs), or the wire and the
top register's setup (outputs). The shares are the first budget of the
document "Siargaon-DIR architecture", section "Budgets". On the
outer edge, 500 ps is the mesh's 425 ps input and output delay, given in the
document "Siargaon-DIR: implementation requirements", section "Targets", plus
75 ps for the top's buffer and the 5 um of wire between the slice pin and the
mesh pin. The outputs take 545 ps since the rebudget.

The minimum delay of every port is 0. The top taps each slice's clock pin
earlier by the slice's insertion delay, so the registers on both sides of a
port clock together and the slice alone must meet hold at its pins.

Scan shift mode
---------------

The period is 5 ns. The spine-edge shares stay as above (2000 ps in, 2500 ps
out), ``scan_out`` takes 50% (2500 ps), and the outer edge keeps 500 ps in and
545 ps out. The scan ports carry the chains.
``scan_en`` and ``test_mode`` are held at 1.

Port electricals and derates
----------------------------

================================= ============================================
item                              value
================================= ============================================
driver of every input, ``clk``    ``BUFx4_ASAP7_75t_R``
too
load on every output              4 fF
cell and net derate               5% early and late
``fakeram_256x128`` cell derate   10% early and late, because its Liberty is
                                  a typical view only
setup uncertainty, hold           25 ps, 8 ps in both modes
uncertainty
================================= ============================================

Timing that rests on the macro's typical view is an estimate.

Top ports
---------

The ports of ``siargaon_dir`` carry the figures of the document "Siargaon-DIR:
implementation requirements", section "Targets", measured from the mean clock
arrival at the top's registers. Every port but ``clk`` and ``pclk`` passes one
buffer placed beside its pin.

================================= ========= ========= ==============================
ports                             clock     direction outside (ps)
================================= ========= ========= ==============================
``d2d_*``                         ``clk``   in, out   340
``mesh_s<n>_*``                   ``clk``   in, out   425
``apb_*``                         ``pclk``  in, out   4500
``scan_in[11:0]``,                ``clk``   in, out   40% of the period (340.4 in
``scan_out[11:0]``                                    the functional mode, 2000 in
                                                      shift)
``scan_in[12]``, ``scan_out[12]`` ``pclk``  in, out   40% of the period (4000 in the
                                                      functional mode, 2000 in
                                                      shift)
``rst_n``, ``presetn``            none      in        at most 851 to the first
                                                      synchronizer stage
================================= ========= ========= ==============================

The scan ports carry no traffic in the functional mode. They keep the share
that they have in shift mode, so that their paths are timed in both modes. In
shift mode every functional port also takes 40% of the 5 ns period.

Rebudget
--------

The first flat timing run on the routed levels (run 06) timed every slice port
in each of the four instances. Two groups of ports missed in the functional
mode at SS:

- the outer outputs of ``u_slice0`` and ``u_slice1``, by up to 31.2 ps
  (``u_slice1`` ``inv_flit_b3[51]``). The top's buffer and wire from the slice
  pin to the mesh pin took about 120 ps on the east side, not the 75 ps of the
  first budget.
- ``scan_out[6]`` of ``u_slice3``, by 33.6 ps, on its way along the spine to
  the top's scan port.

The outer outputs therefore go from 500 ps to 545 ps outside, and ``scan_out``
from 50% to 55% of the period in the functional mode. No port had less than
3 ps of hold slack at FF, so the minimum delays stay at 0. The tables of flat
slack before and after the rebudget stand in run 06.
