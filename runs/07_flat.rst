Flat slack of run 07
====================

Written by ``scripts/port_slack.py`` from ``make flat-timing`` on the slice of run 06 and the top of run 07 (padded mesh inputs, 20 um M8 pitch, 50 ps clock tree skew limit). Slice budgets as after the rebudget of run 06. Slack in ps.

Mode func
---------

Parasitics: extracted. Setup at SS: worst 10.9 ps, total 0.0 ps, 0 failing endpoints. Hold at FF: worst 9.7 ps, total 0.0 ps, 0 failing endpoints.

The first two columns give the worst endpoint inside each instance, the last two the worst path through any of its pins, in ps.

=================== =========== ========== =================== ========================
instance            setup at SS hold at FF worst port, setup   worst port, hold
=================== =========== ========== =================== ========================
u_slice0            35.0        10.0       79.4 ``ack_msg[0]`` 28.8 ``ack_msg[11]``
u_slice1            35.0        10.0       78.0 ``ack_msg[0]`` 27.0 ``inv_flit_b1[25]``
u_slice2            35.0        10.0       79.6 ``ack_msg[0]`` 28.5 ``inv_credit[3]``
u_slice3            35.0        10.0       79.5 ``ack_msg[0]`` 21.1 ``inv_flit_b0[13]``
top logic and ports 10.9        9.7
=================== =========== ========== =================== ========================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========== ========== ========== ==========
port                  direction timed bits u_slice0   u_slice1   u_slice2   u_slice3
===================== ========= ========== ========== ========== ========== ==========
``ack_msg[23:0]``     input     17 of 24   79.4 [0]   78.0 [0]   79.6 [0]   79.5 [0]
``ack_valid``         input     1 of 1     114.5      114.6      115.1      114.6
``cfg_die[1:0]``      input     2 of 2     448.0 [1]  471.7 [1]  436.8 [1]  467.2 [1]
``cfg_enable``        input     1 of 1     467.5      473.4      524.6      507.2
``cfg_slice[1:0]``    input     0 of 2     untimed    untimed    untimed    untimed
``clk``               clock     0 of 1     clock      clock      clock      clock
``cpl_credit``        input     1 of 1     471.1      326.6      497.2      348.5
``cpl_flit[63:0]``    output    64 of 64   289.5 [56] 130.5 [51] 371.1 [56] 138.3 [58]
``cpl_valid``         output    1 of 1     116.9      135.8      130.0      149.7
``err_ack_drop``      output    1 of 1     306.4      163.2      321.7      347.4
``err_ecc_coarse``    output    1 of 1     216.3      185.3      209.0      238.6
``err_ecc_fine``      output    1 of 1     289.1      235.4      297.1      137.9
``err_ecc_single``    output    1 of 1     209.1      158.9      231.2      190.4
``err_flit_drop``     output    1 of 1     223.4      198.8      192.8      224.1
``err_log[10:0]``     output    11 of 11   309.3 [9]  398.3 [7]  284.1 [3]  392.2 [1]
``inv_credit[3:0]``   input     4 of 4     105.9 [0]  118.7 [2]  106.7 [0]  119.3 [2]
``inv_flit_b0[63:0]`` output    64 of 64   148.6 [60] 181.0 [60] 148.2 [60] 189.4 [60]
``inv_flit_b1[63:0]`` output    64 of 64   144.5 [16] 177.2 [16] 144.2 [16] 185.4 [16]
``inv_flit_b2[63:0]`` output    64 of 64   138.1 [17] 171.0 [17] 138.1 [17] 179.3 [17]
``inv_flit_b3[63:0]`` output    64 of 64   147.7 [49] 180.4 [49] 147.4 [49] 188.8 [49]
``inv_valid[3:0]``    output    4 of 4     143.6 [2]  176.4 [2]  143.1 [2]  184.4 [2]
``req_credit``        output    1 of 1     301.8      333.9      299.4      335.3
``req_flit[95:0]``    input     52 of 96   299.0 [53] 369.2 [6]  285.8 [10] 345.2 [10]
``req_valid``         input     1 of 1     242.3      322.8      296.9      286.9
``rst_n``             input     1 of 1     549.8      536.7      502.9      549.9
``scan_en``           input     0 of 1     untimed    untimed    untimed    untimed
``scan_in[7:0]``      input     8 of 8     161.4 [7]  182.3 [5]  172.2 [4]  209.6 [7]
``scan_out[7:0]``     output    8 of 8     182.3 [5]  172.2 [4]  209.6 [7]  111.3 [5]
``test_mode``         input     0 of 1     untimed    untimed    untimed    untimed
===================== ========= ========== ========== ========== ========== ==========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========= ========= ========= =========
port                  direction timed bits u_slice0  u_slice1  u_slice2  u_slice3
===================== ========= ========== ========= ========= ========= =========
``ack_msg[23:0]``     input     17 of 24   28.8 [11] 33.3 [11] 28.8 [7]  33.7 [5]
``ack_valid``         input     1 of 1     36.1      45.4      35.6      45.2
``cfg_die[1:0]``      input     2 of 2     83.0 [1]  72.8 [1]  71.1 [0]  69.6 [0]
``cfg_enable``        input     1 of 1     78.1      74.1      53.7      60.1
``cfg_slice[1:0]``    input     0 of 2     untimed   untimed   untimed   untimed
``clk``               clock     0 of 1     clock     clock     clock     clock
``cpl_credit``        input     1 of 1     75.2      146.7     59.5      137.3
``cpl_flit[63:0]``    output    64 of 64   65.6 [15] 74.5 [10] 71.9 [11] 93.1 [61]
``cpl_valid``         output    1 of 1     139.9     156.7     137.7     167.3
``err_ack_drop``      output    1 of 1     116.9     164.5     112.1     123.6
``err_ecc_coarse``    output    1 of 1     175.9     182.3     178.4     179.0
``err_ecc_fine``      output    1 of 1     159.4     185.1     159.0     237.2
``err_ecc_single``    output    1 of 1     190.7     202.7     184.5     217.6
``err_flit_drop``     output    1 of 1     136.9     137.2     154.0     131.8
``err_log[10:0]``     output    11 of 11   96.2 [1]  95.1 [4]  107.9 [8] 104.7 [9]
``inv_credit[3:0]``   input     4 of 4     29.2 [3]  36.9 [0]  28.5 [3]  36.4 [0]
``inv_flit_b0[63:0]`` output    64 of 64   36.7 [13] 27.1 [13] 37.1 [13] 21.1 [13]
``inv_flit_b1[63:0]`` output    64 of 64   36.6 [1]  27.0 [25] 36.9 [25] 21.1 [25]
``inv_flit_b2[63:0]`` output    64 of 64   40.7 [27] 31.1 [27] 41.0 [27] 25.2 [27]
``inv_flit_b3[63:0]`` output    64 of 64   36.9 [11] 27.2 [11] 37.1 [11] 21.5 [11]
``inv_valid[3:0]``    output    4 of 4     45.0 [3]  35.4 [3]  45.3 [3]  29.5 [3]
``req_credit``        output    1 of 1     108.5     87.7      109.7     87.1
``req_flit[95:0]``    input     52 of 96   89.2 [4]  64.6 [12] 97.0 [32] 59.5 [23]
``req_valid``         input     1 of 1     93.9      56.5      65.2      72.5
``rst_n``             input     1 of 1     41.8      51.4      56.2      49.4
``scan_en``           input     0 of 1     untimed   untimed   untimed   untimed
``scan_in[7:0]``      input     8 of 8     36.2 [3]  141.0 [2] 177.9 [1] 150.7 [3]
``scan_out[7:0]``     output    8 of 8     141.0 [2] 177.9 [1] 150.7 [3] 118.2 [2]
``test_mode``         input     0 of 1     untimed   untimed   untimed   untimed
===================== ========= ========== ========= ========= ========= =========

Mode shift
----------

Parasitics: extracted. Setup at SS: worst 583.2 ps, total 0.0 ps, 0 failing endpoints. Hold at FF: worst 9.7 ps, total 0.0 ps, 0 failing endpoints.

The first two columns give the worst endpoint inside each instance, the last two the worst path through any of its pins, in ps.

=================== =========== ========== ====================== ========================
instance            setup at SS hold at FF worst port, setup      worst port, hold
=================== =========== ========== ====================== ========================
u_slice0            2650.8      10.0       2650.8 ``scan_in[7]``  28.8 ``ack_msg[11]``
u_slice1            2652.0      10.0       2652.0 ``ack_msg[0]``  27.0 ``inv_flit_b1[25]``
u_slice2            2653.6      10.0       2653.6 ``ack_msg[0]``  28.5 ``inv_credit[3]``
u_slice3            2653.5      10.0       2600.7 ``scan_out[5]`` 21.1 ``inv_flit_b0[13]``
top logic and ports 583.2       9.7
=================== =========== ========== ====================== ========================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== =========== =========== =========== ===========
port                  direction timed bits u_slice0    u_slice1    u_slice2    u_slice3
===================== ========= ========== =========== =========== =========== ===========
``ack_msg[23:0]``     input     17 of 24   2653.4 [0]  2652.0 [0]  2653.6 [0]  2653.5 [0]
``ack_valid``         input     1 of 1     2688.5      2688.6      2689.1      2688.6
``cfg_die[1:0]``      input     2 of 2     4597.0 [1]  4620.7 [1]  4585.8 [1]  4616.2 [1]
``cfg_enable``        input     1 of 1     4616.5      4622.4      4673.6      4656.2
``cfg_slice[1:0]``    input     0 of 2     untimed     untimed     untimed     untimed
``clk``               clock     0 of 1     clock       clock       clock       clock
``cpl_credit``        input     1 of 1     4620.1      4475.6      4646.2      4497.5
``cpl_flit[63:0]``    output    64 of 64   4438.5 [56] 4279.5 [51] 4520.1 [56] 4287.3 [58]
``cpl_valid``         output    1 of 1     4265.9      4284.8      4279.0      4298.7
``err_ack_drop``      output    1 of 1     4455.4      4312.2      4470.7      4496.4
``err_ecc_coarse``    output    1 of 1     4365.3      4334.3      4358.0      4387.6
``err_ecc_fine``      output    1 of 1     4438.1      4384.4      4446.1      4286.9
``err_ecc_single``    output    1 of 1     4358.1      4307.9      4380.2      4339.4
``err_flit_drop``     output    1 of 1     4372.4      4347.8      4341.8      4373.1
``err_log[10:0]``     output    11 of 11   4458.3 [9]  4547.3 [7]  4433.1 [3]  4541.2 [1]
``inv_credit[3:0]``   input     4 of 4     2679.9 [0]  2692.7 [2]  2680.7 [0]  2693.3 [2]
``inv_flit_b0[63:0]`` output    64 of 64   2722.6 [60] 2755.0 [60] 2722.2 [60] 2763.4 [60]
``inv_flit_b1[63:0]`` output    64 of 64   2718.5 [16] 2751.2 [16] 2718.2 [16] 2759.4 [16]
``inv_flit_b2[63:0]`` output    64 of 64   2712.1 [17] 2745.0 [17] 2712.1 [17] 2753.3 [17]
``inv_flit_b3[63:0]`` output    64 of 64   2721.7 [49] 2754.4 [49] 2721.4 [49] 2762.8 [49]
``inv_valid[3:0]``    output    4 of 4     2717.6 [2]  2750.4 [2]  2717.1 [2]  2758.4 [2]
``req_credit``        output    1 of 1     4450.8      4482.9      4448.4      4484.3
``req_flit[95:0]``    input     52 of 96   4448.0 [53] 4518.2 [6]  4434.8 [10] 4494.2 [10]
``req_valid``         input     1 of 1     4391.3      4471.8      4445.9      4435.9
``rst_n``             input     1 of 1     4698.8      4685.7      4651.9      4698.9
``scan_en``           input     0 of 1     untimed     untimed     untimed     untimed
``scan_in[7:0]``      input     8 of 8     2650.8 [7]  4331.3 [5]  4321.2 [4]  4358.6 [7]
``scan_out[7:0]``     output    8 of 8     4331.3 [5]  4321.2 [4]  4358.6 [7]  2600.7 [5]
``test_mode``         input     0 of 1     untimed     untimed     untimed     untimed
===================== ========= ========== =========== =========== =========== ===========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========= ========= ========= =========
port                  direction timed bits u_slice0  u_slice1  u_slice2  u_slice3
===================== ========= ========== ========= ========= ========= =========
``ack_msg[23:0]``     input     17 of 24   28.8 [11] 33.3 [11] 28.8 [7]  33.7 [5]
``ack_valid``         input     1 of 1     36.1      45.4      35.6      45.2
``cfg_die[1:0]``      input     2 of 2     83.0 [1]  72.8 [1]  71.1 [0]  69.6 [0]
``cfg_enable``        input     1 of 1     78.1      74.1      53.7      60.1
``cfg_slice[1:0]``    input     0 of 2     untimed   untimed   untimed   untimed
``clk``               clock     0 of 1     clock     clock     clock     clock
``cpl_credit``        input     1 of 1     75.2      146.7     59.5      137.3
``cpl_flit[63:0]``    output    64 of 64   65.6 [15] 74.5 [10] 71.9 [11] 93.1 [61]
``cpl_valid``         output    1 of 1     139.9     156.7     137.7     167.3
``err_ack_drop``      output    1 of 1     116.9     164.5     112.1     123.6
``err_ecc_coarse``    output    1 of 1     175.9     182.3     178.4     179.0
``err_ecc_fine``      output    1 of 1     159.4     185.1     159.0     237.2
``err_ecc_single``    output    1 of 1     190.7     202.7     184.5     217.6
``err_flit_drop``     output    1 of 1     136.9     137.2     154.0     131.8
``err_log[10:0]``     output    11 of 11   96.2 [1]  95.1 [4]  107.9 [8] 104.7 [9]
``inv_credit[3:0]``   input     4 of 4     29.2 [3]  36.9 [0]  28.5 [3]  36.4 [0]
``inv_flit_b0[63:0]`` output    64 of 64   36.7 [13] 27.1 [13] 37.1 [13] 21.1 [13]
``inv_flit_b1[63:0]`` output    64 of 64   36.6 [1]  27.0 [25] 36.9 [25] 21.1 [25]
``inv_flit_b2[63:0]`` output    64 of 64   40.7 [27] 31.1 [27] 41.0 [27] 25.2 [27]
``inv_flit_b3[63:0]`` output    64 of 64   36.9 [11] 27.2 [11] 37.1 [11] 21.5 [11]
``inv_valid[3:0]``    output    4 of 4     45.0 [3]  35.4 [3]  45.3 [3]  29.5 [3]
``req_credit``        output    1 of 1     108.5     87.7      109.7     87.1
``req_flit[95:0]``    input     52 of 96   89.2 [4]  64.6 [12] 97.0 [32] 59.5 [23]
``req_valid``         input     1 of 1     93.9      56.5      65.2      72.5
``rst_n``             input     1 of 1     41.8      51.4      56.2      49.4
``scan_en``           input     0 of 1     untimed   untimed   untimed   untimed
``scan_in[7:0]``      input     8 of 8     36.2 [3]  141.0 [2] 177.9 [1] 150.7 [3]
``scan_out[7:0]``     output    8 of 8     141.0 [2] 177.9 [1] 150.7 [3] 118.2 [2]
``test_mode``         input     0 of 1     untimed   untimed   untimed   untimed
===================== ========= ========== ========= ========= ========= =========
