Flat slack before the rebudget
==============================

Written by ``scripts/port_slack.py`` from ``make flat-timing`` on the first routed levels (run 06). Slack in ps.

Mode func
---------

Parasitics: extracted. Setup at SS: worst -33.6 ps, total -8011.8 ps, 419 failing endpoints. Hold at FF: worst 0.0 ps, total 0.0 ps, 0 failing endpoints.

======== =========== ========== ========================= ===================
instance setup at SS hold at FF worst port, setup         worst port, hold
======== =========== ========== ========================= ===================
u_slice0 42.4        6.3        -18.0 ``inv_flit_b3[32]`` 6.3 ``ack_msg[9]``
u_slice1 42.4        11.2       -31.2 ``inv_flit_b3[51]`` 28.3 ``ack_msg[9]``
u_slice2 42.4        6.1        2.4 ``inv_flit_b1[9]``    6.1 ``ack_msg[9]``
u_slice3 42.4        3.2        -33.6 ``scan_out[6]``     3.2 ``ack_msg[9]``
top      -33.6       0.0
======== =========== ========== ========================= ===================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========== ========== ========== ==========
port                  direction timed bits u_slice0   u_slice1   u_slice2   u_slice3
===================== ========= ========== ========== ========== ========== ==========
``ack_msg[23:0]``     input     17 of 24   125.8 [2]  105.4 [2]  125.3 [2]  131.5 [2]
``ack_valid``         input     1 of 1     133.7      113.5      133.9      139.5
``cfg_die[1:0]``      input     2 of 2     357.0 [1]  374.6 [1]  400.0 [1]  400.6 [1]
``cfg_enable``        input     1 of 1     323.5      363.7      391.4      410.5
``cfg_slice[1:0]``    input     0 of 2     untimed    untimed    untimed    untimed
``clk``               clock     0 of 1     clock      clock      clock      clock
``cpl_credit``        input     1 of 1     395.1      270.3      396.5      222.6
``cpl_flit[63:0]``    output    64 of 64   301.9 [58] 188.6 [50] 285.3 [0]  156.5 [55]
``cpl_valid``         output    1 of 1     158.1      112.6      90.6       135.3
``err_ack_drop``      output    1 of 1     110.4      226.1      305.8      369.0
``err_ecc_coarse``    output    1 of 1     255.4      193.7      245.6      187.8
``err_ecc_fine``      output    1 of 1     306.3      184.4      317.4      131.7
``err_ecc_single``    output    1 of 1     317.1      146.6      324.4      171.2
``err_flit_drop``     output    1 of 1     244.6      250.3      235.2      212.8
``err_log[10:0]``     output    11 of 11   332.6 [8]  346.4 [2]  348.9 [0]  408.0 [8]
``inv_credit[3:0]``   input     4 of 4     165.7 [2]  144.9 [2]  165.4 [2]  171.0 [2]
``inv_flit_b0[63:0]`` output    64 of 64   -13.6 [5]  -30.6 [23] 4.2 [6]    7.3 [36]
``inv_flit_b1[63:0]`` output    64 of 64   -13.8 [11] -30.7 [53] 2.4 [9]    1.9 [5]
``inv_flit_b2[63:0]`` output    64 of 64   -10.5 [44] -31.0 [62] 7.4 [9]    10.6 [13]
``inv_flit_b3[63:0]`` output    64 of 64   -18.0 [32] -31.2 [51] 7.1 [24]   2.6 [25]
``inv_valid[3:0]``    output    4 of 4     -8.2 [3]   -30.3 [0]  8.7 [3]    86.2 [2]
``req_credit``        output    1 of 1     330.3      279.4      335.8      350.8
``req_flit[95:0]``    input     52 of 96   203.2 [48] 236.0 [48] 174.8 [51] 248.9 [48]
``req_valid``         input     1 of 1     150.4      207.8      123.7      247.1
``rst_n``             input     1 of 1     379.7      394.3      387.1      393.7
``scan_en``           input     0 of 1     untimed    untimed    untimed    untimed
``scan_in[7:0]``      input     8 of 8     133.2 [1]  227.4 [1]  125.9 [7]  231.7 [2]
``scan_out[7:0]``     output    8 of 8     227.4 [1]  125.9 [7]  231.7 [2]  -33.6 [6]
``test_mode``         input     0 of 1     untimed    untimed    untimed    untimed
===================== ========= ========== ========== ========== ========== ==========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========== ========== ========== ==========
port                  direction timed bits u_slice0   u_slice1   u_slice2   u_slice3
===================== ========= ========== ========== ========== ========== ==========
``ack_msg[23:0]``     input     17 of 24   6.3 [9]    28.3 [9]   6.1 [9]    3.2 [9]
``ack_valid``         input     1 of 1     26.5       48.6       26.3       23.6
``cfg_die[1:0]``      input     2 of 2     141.0 [1]  135.6 [0]  122.4 [1]  113.4 [1]
``cfg_enable``        input     1 of 1     154.1      139.8      129.9      107.9
``cfg_slice[1:0]``    input     0 of 2     untimed    untimed    untimed    untimed
``clk``               clock     0 of 1     clock      clock      clock      clock
``cpl_credit``        input     1 of 1     118.3      188.2      118.2      199.7
``cpl_flit[63:0]``    output    64 of 64   95.0 [63]  106.8 [11] 88.7 [59]  99.1 [0]
``cpl_valid``         output    1 of 1     91.7       97.2       113.4      144.1
``err_ack_drop``      output    1 of 1     200.3      123.9      103.8      100.7
``err_ecc_coarse``    output    1 of 1     101.8      115.0      104.4      141.6
``err_ecc_fine``      output    1 of 1     118.0      160.9      115.0      212.9
``err_ecc_single``    output    1 of 1     109.7      168.0      106.7      195.4
``err_flit_drop``     output    1 of 1     123.7      111.6      129.3      143.1
``err_log[10:0]``     output    11 of 11   95.3 [6]   100.6 [8]  93.9 [3]   85.1 [5]
``inv_credit[3:0]``   input     4 of 4     10.4 [0]   32.9 [0]   10.4 [0]   7.9 [0]
``inv_flit_b0[63:0]`` output    64 of 64   80.7 [55]  107.0 [5]  74.4 [55]  69.3 [41]
``inv_flit_b1[63:0]`` output    64 of 64   82.4 [57]  107.0 [15] 74.0 [61]  69.5 [33]
``inv_flit_b2[63:0]`` output    64 of 64   80.8 [59]  110.0 [20] 73.3 [60]  69.4 [50]
``inv_flit_b3[63:0]`` output    64 of 64   81.4 [50]  109.1 [25] 75.6 [39]  70.2 [49]
``inv_valid[3:0]``    output    4 of 4     85.2 [0]   111.5 [3]  79.8 [0]   73.8 [3]
``req_credit``        output    1 of 1     111.0      123.2      109.7      96.3
``req_flit[95:0]``    input     52 of 96   133.3 [15] 126.5 [26] 150.4 [12] 109.4 [23]
``req_valid``         input     1 of 1     175.5      136.3      179.8      113.4
``rst_n``             input     1 of 1     121.9      131.8      119.6      116.3
``scan_en``           input     0 of 1     untimed    untimed    untimed    untimed
``scan_in[7:0]``      input     8 of 8     24.2 [6]   179.2 [6]  183.3 [3]  136.1 [6]
``scan_out[7:0]``     output    8 of 8     179.2 [6]  183.3 [3]  136.1 [6]  159.1 [5]
``test_mode``         input     0 of 1     untimed    untimed    untimed    untimed
===================== ========= ========== ========== ========== ========== ==========

Mode shift
----------

Parasitics: extracted. Setup at SS: worst 590.4 ps, total 0.0 ps, 0 failing endpoints. Hold at FF: worst 0.0 ps, total 0.0 ps, 0 failing endpoints.

======== =========== ========== ========================== ===================
instance setup at SS hold at FF worst port, setup          worst port, hold
======== =========== ========== ========================== ===================
u_slice0 2622.6      6.3        2556.0 ``inv_flit_b3[32]`` 6.3 ``ack_msg[9]``
u_slice1 2679.4      11.2       2542.8 ``inv_flit_b3[51]`` 28.3 ``ack_msg[9]``
u_slice2 2699.3      6.1        2576.4 ``inv_flit_b1[9]``  6.1 ``ack_msg[9]``
u_slice3 2705.5      3.2        2455.8 ``scan_out[6]``     3.2 ``ack_msg[9]``
top      590.4       0.0
======== =========== ========== ========================== ===================

Setup at SS through each port, in ps, with the worst bit of each bus:

===================== ========= ========== =========== =========== =========== ===========
port                  direction timed bits u_slice0    u_slice1    u_slice2    u_slice3
===================== ========= ========== =========== =========== =========== ===========
``ack_msg[23:0]``     input     17 of 24   2699.8 [2]  2679.4 [2]  2699.3 [2]  2705.5 [2]
``ack_valid``         input     1 of 1     2707.7      2687.5      2707.9      2713.5
``cfg_die[1:0]``      input     2 of 2     4506.0 [1]  4523.6 [1]  4549.0 [1]  4549.6 [1]
``cfg_enable``        input     1 of 1     4472.5      4512.7      4540.4      4559.5
``cfg_slice[1:0]``    input     0 of 2     untimed     untimed     untimed     untimed
``clk``               clock     0 of 1     clock       clock       clock       clock
``cpl_credit``        input     1 of 1     4544.1      4419.4      4545.5      4371.6
``cpl_flit[63:0]``    output    64 of 64   4450.9 [58] 4337.6 [50] 4434.3 [0]  4305.5 [55]
``cpl_valid``         output    1 of 1     4307.1      4261.6      4239.6      4284.3
``err_ack_drop``      output    1 of 1     4259.4      4375.1      4454.8      4518.0
``err_ecc_coarse``    output    1 of 1     4404.4      4342.7      4394.6      4336.8
``err_ecc_fine``      output    1 of 1     4455.3      4333.4      4466.4      4280.7
``err_ecc_single``    output    1 of 1     4466.1      4295.6      4473.4      4320.2
``err_flit_drop``     output    1 of 1     4393.6      4399.3      4384.2      4361.8
``err_log[10:0]``     output    11 of 11   4481.6 [8]  4495.4 [2]  4497.9 [0]  4557.0 [8]
``inv_credit[3:0]``   input     4 of 4     2739.7 [2]  2718.9 [2]  2739.4 [2]  2745.0 [2]
``inv_flit_b0[63:0]`` output    64 of 64   2560.4 [5]  2543.4 [23] 2578.2 [6]  2581.3 [36]
``inv_flit_b1[63:0]`` output    64 of 64   2560.2 [11] 2543.3 [53] 2576.4 [9]  2575.9 [5]
``inv_flit_b2[63:0]`` output    64 of 64   2563.5 [44] 2543.0 [62] 2581.4 [9]  2584.6 [13]
``inv_flit_b3[63:0]`` output    64 of 64   2556.0 [32] 2542.8 [51] 2581.1 [24] 2576.6 [25]
``inv_valid[3:0]``    output    4 of 4     2565.8 [3]  2543.7 [0]  2582.7 [3]  2660.2 [2]
``req_credit``        output    1 of 1     4479.3      4428.4      4484.8      4499.8
``req_flit[95:0]``    input     52 of 96   4352.2 [48] 4385.0 [48] 4323.8 [51] 4397.9 [48]
``req_valid``         input     1 of 1     4299.4      4356.8      4272.7      4396.1
``rst_n``             input     1 of 1     4528.7      4543.3      4536.1      4542.7
``scan_en``           input     0 of 1     untimed     untimed     untimed     untimed
``scan_in[7:0]``      input     8 of 8     2622.6 [1]  4376.4 [1]  4274.9 [7]  4380.7 [2]
``scan_out[7:0]``     output    8 of 8     4376.4 [1]  4274.9 [7]  4380.7 [2]  2455.8 [6]
``test_mode``         input     0 of 1     untimed     untimed     untimed     untimed
===================== ========= ========== =========== =========== =========== ===========

Hold at FF through each port, in ps, with the worst bit of each bus:

===================== ========= ========== ========== ========== ========== ==========
port                  direction timed bits u_slice0   u_slice1   u_slice2   u_slice3
===================== ========= ========== ========== ========== ========== ==========
``ack_msg[23:0]``     input     17 of 24   6.3 [9]    28.3 [9]   6.1 [9]    3.2 [9]
``ack_valid``         input     1 of 1     26.5       48.6       26.3       23.6
``cfg_die[1:0]``      input     2 of 2     141.0 [1]  135.6 [0]  122.4 [1]  113.4 [1]
``cfg_enable``        input     1 of 1     154.1      139.8      129.9      107.9
``cfg_slice[1:0]``    input     0 of 2     untimed    untimed    untimed    untimed
``clk``               clock     0 of 1     clock      clock      clock      clock
``cpl_credit``        input     1 of 1     118.3      188.2      118.2      199.7
``cpl_flit[63:0]``    output    64 of 64   95.0 [63]  106.8 [11] 88.7 [59]  99.1 [0]
``cpl_valid``         output    1 of 1     91.7       97.2       113.4      144.1
``err_ack_drop``      output    1 of 1     200.3      123.9      103.8      100.7
``err_ecc_coarse``    output    1 of 1     101.8      115.0      104.4      141.6
``err_ecc_fine``      output    1 of 1     118.0      160.9      115.0      212.9
``err_ecc_single``    output    1 of 1     109.7      168.0      106.7      195.4
``err_flit_drop``     output    1 of 1     123.7      111.6      129.3      143.1
``err_log[10:0]``     output    11 of 11   95.3 [6]   100.6 [8]  93.9 [3]   85.1 [5]
``inv_credit[3:0]``   input     4 of 4     10.4 [0]   32.9 [0]   10.4 [0]   7.9 [0]
``inv_flit_b0[63:0]`` output    64 of 64   80.7 [55]  107.0 [5]  74.4 [55]  69.3 [41]
``inv_flit_b1[63:0]`` output    64 of 64   82.4 [57]  107.0 [15] 74.0 [61]  69.5 [33]
``inv_flit_b2[63:0]`` output    64 of 64   80.8 [59]  110.0 [20] 73.3 [60]  69.4 [50]
``inv_flit_b3[63:0]`` output    64 of 64   81.4 [50]  109.1 [25] 75.6 [39]  70.2 [49]
``inv_valid[3:0]``    output    4 of 4     85.2 [0]   111.5 [3]  79.8 [0]   73.8 [3]
``req_credit``        output    1 of 1     111.0      123.2      109.7      96.3
``req_flit[95:0]``    input     52 of 96   133.3 [15] 126.5 [26] 150.4 [12] 109.4 [23]
``req_valid``         input     1 of 1     175.5      136.3      179.8      113.4
``rst_n``             input     1 of 1     121.9      131.8      119.6      116.3
``scan_en``           input     0 of 1     untimed    untimed    untimed    untimed
``scan_in[7:0]``      input     8 of 8     24.2 [6]   179.2 [6]  183.3 [3]  136.1 [6]
``scan_out[7:0]``     output    8 of 8     179.2 [6]  183.3 [3]  136.1 [6]  159.1 [5]
``test_mode``         input     0 of 1     untimed    untimed    untimed    untimed
===================== ========= ========== ========== ========== ========== ==========
