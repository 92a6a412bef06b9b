Flat slack after the rebudget
=============================

Written by ``scripts/port_slack.py`` from ``make flat-timing`` on the rebudgeted slice and the top built on its views (run 06). Slack in ps.

Mode func
---------

Parasitics: extracted. Setup at SS: worst -32.8 ps, total -165.2 ps, 7 failing endpoints. Hold at FF: worst 6.0 ps, total 0.0 ps, 0 failing endpoints.

The first two columns give the worst endpoint inside each instance, the last two the worst path through any of its pins, in ps.

=================== =========== ========== ==================== ====================
instance            setup at SS hold at FF worst port, setup    worst port, hold
=================== =========== ========== ==================== ====================
u_slice0            35.0        8.2        120.0 ``ack_msg[0]`` 8.2 ``ack_msg[10]``
u_slice1            35.0        10.0       115.1 ``ack_msg[0]`` 14.2 ``ack_msg[10]``
u_slice2            35.0        7.9        120.4 ``ack_msg[0]`` 7.9 ``ack_msg[10]``
u_slice3            35.0        10.0       77.6 ``scan_out[5]`` 13.4 ``ack_msg[10]``
top logic and ports -32.8       6.0
=================== =========== ========== ==================== ====================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========== ========== ========== ==========
port                  direction timed bits u_slice0   u_slice1   u_slice2   u_slice3
===================== ========= ========== ========== ========== ========== ==========
``ack_msg[23:0]``     input     17 of 24   120.0 [0]  115.1 [0]  120.4 [0]  116.6 [0]
``ack_valid``         input     1 of 1     129.4      124.9      129.8      125.4
``cfg_die[1:0]``      input     2 of 2     452.3 [1]  507.6 [1]  449.5 [1]  515.2 [1]
``cfg_enable``        input     1 of 1     486.5      480.3      517.4      528.4
``cfg_slice[1:0]``    input     0 of 2     untimed    untimed    untimed    untimed
``clk``               clock     0 of 1     clock      clock      clock      clock
``cpl_credit``        input     1 of 1     512.5      298.7      492.9      369.3
``cpl_flit[63:0]``    output    64 of 64   330.4 [58] 151.7 [38] 333.0 [58] 130.3 [39]
``cpl_valid``         output    1 of 1     142.9      135.3      151.4      104.8
``err_ack_drop``      output    1 of 1     343.8      202.3      347.6      320.2
``err_ecc_coarse``    output    1 of 1     199.0      187.8      167.4      188.1
``err_ecc_fine``      output    1 of 1     254.2      201.0      264.7      239.6
``err_ecc_single``    output    1 of 1     198.1      183.0      225.3      199.1
``err_flit_drop``     output    1 of 1     202.8      259.9      229.3      251.9
``err_log[10:0]``     output    11 of 11   340.1 [2]  375.8 [6]  358.7 [0]  383.4 [3]
``inv_credit[3:0]``   input     4 of 4     134.8 [3]  130.4 [3]  135.5 [3]  131.0 [3]
``inv_flit_b0[63:0]`` output    64 of 64   157.9 [60] 167.9 [60] 157.5 [60] 176.9 [60]
``inv_flit_b1[63:0]`` output    64 of 64   153.9 [16] 163.9 [16] 153.5 [16] 172.9 [16]
``inv_flit_b2[63:0]`` output    64 of 64   147.4 [17] 157.8 [17] 147.5 [17] 166.7 [17]
``inv_flit_b3[63:0]`` output    64 of 64   157.0 [49] 167.2 [49] 156.7 [49] 176.2 [49]
``inv_valid[3:0]``    output    4 of 4     152.9 [2]  163.1 [2]  152.4 [2]  171.9 [2]
``req_credit``        output    1 of 1     295.1      313.5      235.5      316.9
``req_flit[95:0]``    input     52 of 96   315.8 [10] 341.3 [10] 240.3 [10] 329.9 [10]
``req_valid``         input     1 of 1     240.5      309.6      266.5      304.4
``rst_n``             input     1 of 1     533.7      556.9      513.3      542.3
``scan_en``           input     0 of 1     untimed    untimed    untimed    untimed
``scan_in[7:0]``      input     8 of 8     143.1 [7]  211.0 [5]  131.7 [0]  231.1 [7]
``scan_out[7:0]``     output    8 of 8     211.0 [5]  131.7 [0]  231.1 [7]  77.6 [5]
``test_mode``         input     0 of 1     untimed    untimed    untimed    untimed
===================== ========= ========== ========== ========== ========== ==========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========= ========= ========= ==========
port                  direction timed bits u_slice0  u_slice1  u_slice2  u_slice3
===================== ========= ========== ========= ========= ========= ==========
``ack_msg[23:0]``     input     17 of 24   8.2 [10]  14.2 [10] 7.9 [10]  13.4 [10]
``ack_valid``         input     1 of 1     31.9      37.7      31.4      37.0
``cfg_die[1:0]``      input     2 of 2     85.5 [1]  57.5 [1]  69.2 [0]  54.3 [1]
``cfg_enable``        input     1 of 1     74.7      68.1      58.6      48.8
``cfg_slice[1:0]``    input     0 of 2     untimed   untimed   untimed   untimed
``clk``               clock     0 of 1     clock     clock     clock     clock
``cpl_credit``        input     1 of 1     60.2      155.8     69.1      126.0
``cpl_flit[63:0]``    output    64 of 64   57.4 [1]  89.3 [10] 68.6 [13] 121.6 [61]
``cpl_valid``         output    1 of 1     143.9     169.2     142.7     191.4
``err_ack_drop``      output    1 of 1     113.7     168.6     117.1     149.8
``err_ecc_coarse``    output    1 of 1     179.4     184.3     187.9     202.8
``err_ecc_fine``      output    1 of 1     174.8     202.1     171.1     210.7
``err_ecc_single``    output    1 of 1     200.1     212.7     191.2     223.6
``err_flit_drop``     output    1 of 1     164.5     138.8     155.2     138.6
``err_log[10:0]``     output    11 of 11   109.1 [6] 113.0 [0] 115.2 [7] 113.2 [5]
``inv_credit[3:0]``   input     4 of 4     11.5 [0]  17.4 [0]  11.1 [0]  16.5 [0]
``inv_flit_b0[63:0]`` output    64 of 64   29.5 [13] 37.4 [13] 29.9 [13] 28.5 [13]
``inv_flit_b1[63:0]`` output    64 of 64   29.4 [1]  37.3 [25] 29.8 [25] 28.5 [25]
``inv_flit_b2[63:0]`` output    64 of 64   33.4 [27] 38.6 [27] 33.9 [27] 32.6 [27]
``inv_flit_b3[63:0]`` output    64 of 64   29.7 [11] 37.5 [11] 30.0 [11] 28.9 [11]
``inv_valid[3:0]``    output    4 of 4     37.8 [3]  42.9 [3]  38.2 [3]  36.9 [3]
``req_credit``        output    1 of 1     117.7     99.3      134.5     97.4
``req_flit[95:0]``    input     52 of 96   79.2 [7]  54.4 [31] 108.3 [8] 52.2 [16]
``req_valid``         input     1 of 1     108.0     59.9      85.7      62.9
``rst_n``             input     1 of 1     63.4      40.7      58.6      46.1
``scan_en``           input     0 of 1     untimed   untimed   untimed   untimed
``scan_in[7:0]``      input     8 of 8     39.2 [3]  145.7 [2] 209.2 [7] 146.6 [2]
``scan_out[7:0]``     output    8 of 8     145.7 [2] 209.2 [7] 146.6 [2] 127.1 [2]
``test_mode``         input     0 of 1     untimed   untimed   untimed   untimed
===================== ========= ========== ========= ========= ========= ==========

Mode shift
----------

Parasitics: extracted. Setup at SS: worst 601.0 ps, total 0.0 ps, 0 failing endpoints. Hold at FF: worst 6.0 ps, total 0.0 ps, 0 failing endpoints.

The first two columns give the worst endpoint inside each instance, the last two the worst path through any of its pins, in ps.

=================== =========== ========== ====================== ====================
instance            setup at SS hold at FF worst port, setup      worst port, hold
=================== =========== ========== ====================== ====================
u_slice0            2632.5      8.2        2632.5 ``scan_in[7]``  8.2 ``ack_msg[10]``
u_slice1            2689.1      10.0       2689.1 ``ack_msg[0]``  14.2 ``ack_msg[10]``
u_slice2            2694.4      7.9        2694.4 ``ack_msg[0]``  7.9 ``ack_msg[10]``
u_slice3            2690.6      10.0       2567.0 ``scan_out[5]`` 13.4 ``ack_msg[10]``
top logic and ports 601.0       6.0
=================== =========== ========== ====================== ====================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== =========== =========== =========== ===========
port                  direction timed bits u_slice0    u_slice1    u_slice2    u_slice3
===================== ========= ========== =========== =========== =========== ===========
``ack_msg[23:0]``     input     17 of 24   2694.0 [0]  2689.1 [0]  2694.4 [0]  2690.6 [0]
``ack_valid``         input     1 of 1     2703.4      2698.9      2703.8      2699.4
``cfg_die[1:0]``      input     2 of 2     4601.3 [1]  4656.6 [1]  4598.5 [1]  4664.2 [1]
``cfg_enable``        input     1 of 1     4635.5      4629.3      4666.4      4677.4
``cfg_slice[1:0]``    input     0 of 2     untimed     untimed     untimed     untimed
``clk``               clock     0 of 1     clock       clock       clock       clock
``cpl_credit``        input     1 of 1     4661.5      4447.7      4641.9      4518.3
``cpl_flit[63:0]``    output    64 of 64   4479.4 [58] 4300.7 [38] 4482.0 [58] 4279.3 [39]
``cpl_valid``         output    1 of 1     4291.9      4284.3      4300.4      4253.8
``err_ack_drop``      output    1 of 1     4492.8      4351.3      4496.6      4469.2
``err_ecc_coarse``    output    1 of 1     4348.0      4336.8      4316.4      4337.1
``err_ecc_fine``      output    1 of 1     4403.2      4350.0      4413.7      4388.6
``err_ecc_single``    output    1 of 1     4347.1      4332.0      4374.3      4348.1
``err_flit_drop``     output    1 of 1     4351.8      4408.9      4378.3      4400.9
``err_log[10:0]``     output    11 of 11   4489.1 [2]  4524.8 [6]  4507.7 [0]  4532.4 [3]
``inv_credit[3:0]``   input     4 of 4     2708.8 [3]  2704.4 [3]  2709.5 [3]  2705.0 [3]
``inv_flit_b0[63:0]`` output    64 of 64   2731.9 [60] 2741.9 [60] 2731.5 [60] 2750.9 [60]
``inv_flit_b1[63:0]`` output    64 of 64   2727.9 [16] 2737.9 [16] 2727.5 [16] 2746.9 [16]
``inv_flit_b2[63:0]`` output    64 of 64   2721.4 [17] 2731.8 [17] 2721.5 [17] 2740.7 [17]
``inv_flit_b3[63:0]`` output    64 of 64   2731.0 [49] 2741.2 [49] 2730.7 [49] 2750.2 [49]
``inv_valid[3:0]``    output    4 of 4     2726.9 [2]  2737.1 [2]  2726.4 [2]  2745.9 [2]
``req_credit``        output    1 of 1     4444.1      4462.5      4384.5      4465.9
``req_flit[95:0]``    input     52 of 96   4464.8 [10] 4490.3 [10] 4389.3 [10] 4478.9 [10]
``req_valid``         input     1 of 1     4389.5      4458.6      4415.5      4453.4
``rst_n``             input     1 of 1     4682.7      4705.9      4662.3      4691.3
``scan_en``           input     0 of 1     untimed     untimed     untimed     untimed
``scan_in[7:0]``      input     8 of 8     2632.5 [7]  4360.0 [5]  4280.7 [0]  4380.1 [7]
``scan_out[7:0]``     output    8 of 8     4360.0 [5]  4280.7 [0]  4380.1 [7]  2567.0 [5]
``test_mode``         input     0 of 1     untimed     untimed     untimed     untimed
===================== ========= ========== =========== =========== =========== ===========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========= ========= ========= ==========
port                  direction timed bits u_slice0  u_slice1  u_slice2  u_slice3
===================== ========= ========== ========= ========= ========= ==========
``ack_msg[23:0]``     input     17 of 24   8.2 [10]  14.2 [10] 7.9 [10]  13.4 [10]
``ack_valid``         input     1 of 1     31.9      37.7      31.4      37.0
``cfg_die[1:0]``      input     2 of 2     85.5 [1]  57.5 [1]  69.2 [0]  54.3 [1]
``cfg_enable``        input     1 of 1     74.7      68.1      58.6      48.8
``cfg_slice[1:0]``    input     0 of 2     untimed   untimed   untimed   untimed
``clk``               clock     0 of 1     clock     clock     clock     clock
``cpl_credit``        input     1 of 1     60.2      155.8     69.1      126.0
``cpl_flit[63:0]``    output    64 of 64   57.4 [1]  89.3 [10] 68.6 [13] 121.6 [61]
``cpl_valid``         output    1 of 1     143.9     169.2     142.7     191.4
``err_ack_drop``      output    1 of 1     113.7     168.6     117.1     149.8
``err_ecc_coarse``    output    1 of 1     179.4     184.3     187.9     202.8
``err_ecc_fine``      output    1 of 1     174.8     202.1     171.1     210.7
``err_ecc_single``    output    1 of 1     200.1     212.7     191.2     223.6
``err_flit_drop``     output    1 of 1     164.5     138.8     155.2     138.6
``err_log[10:0]``     output    11 of 11   109.1 [6] 113.0 [0] 115.2 [7] 113.2 [5]
``inv_credit[3:0]``   input     4 of 4     11.5 [0]  17.4 [0]  11.1 [0]  16.5 [0]
``inv_flit_b0[63:0]`` output    64 of 64   29.5 [13] 37.4 [13] 29.9 [13] 28.5 [13]
``inv_flit_b1[63:0]`` output    64 of 64   29.4 [1]  37.3 [25] 29.8 [25] 28.5 [25]
``inv_flit_b2[63:0]`` output    64 of 64   33.4 [27] 38.6 [27] 33.9 [27] 32.6 [27]
``inv_flit_b3[63:0]`` output    64 of 64   29.7 [11] 37.5 [11] 30.0 [11] 28.9 [11]
``inv_valid[3:0]``    output    4 of 4     37.8 [3]  42.9 [3]  38.2 [3]  36.9 [3]
``req_credit``        output    1 of 1     117.7     99.3      134.5     97.4
``req_flit[95:0]``    input     52 of 96   79.2 [7]  54.4 [31] 108.3 [8] 52.2 [16]
``req_valid``         input     1 of 1     108.0     59.9      85.7      62.9
``rst_n``             input     1 of 1     63.4      40.7      58.6      46.1
``scan_en``           input     0 of 1     untimed   untimed   untimed   untimed
``scan_in[7:0]``      input     8 of 8     39.2 [3]  145.7 [2] 209.2 [7] 146.6 [2]
``scan_out[7:0]``     output    8 of 8     145.7 [2] 209.2 [7] 146.6 [2] 127.1 [2]
``test_mode``         input     0 of 1     untimed   untimed   untimed   untimed
===================== ========= ========== ========= ========= ========= ==========
