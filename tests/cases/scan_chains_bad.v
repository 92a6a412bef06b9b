module scan_chains_bad (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain0_c;
 wire chain1_in;
 wire chain1_a;
 wire plain_q;

 SDFHx1_ASAP7_75t_R \first[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_a),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \second[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_b),
    .D(data),
    .SE(scan_en),
    .SI(chain0_a));
 SDFHx1_ASAP7_75t_R \stray[0]$_DFF_P_  (.CLK(clk),
    .QN(chain0_c),
    .D(data),
    .SE(scan_en),
    .SI(chain0_a));
 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(chain1_in));
 SDFHx1_ASAP7_75t_SL \first[1]$_DFF_P_  (.CLK(clk),
    .QN(chain1_a),
    .D(chain0_c),
    .SE(scan_en),
    .SI(chain1_in));
 INVx1_ASAP7_75t_R output1 (.A(chain1_a),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R output0 (.A(chain0_b),
    .Y(scan_out[0]));
 DFFHQNx1_ASAP7_75t_R \plain$_DFF_P_  (.CLK(clk),
    .QN(plain_q),
    .D(data));
endmodule
