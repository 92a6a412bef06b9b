module hold_cells_none (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire second_q;
 wire stitch;

 SDFHx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk),
    .QN(first_q),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[0]));
 BUFx2_ASAP7_75t_R rebuffer1 (.A(first_q),
    .Y(stitch));
 SDFHx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk),
    .QN(second_q),
    .D(first_q),
    .SE(scan_en),
    .SI(stitch));
 BUFx2_ASAP7_75t_R output1 (.A(second_q),
    .Y(scan_out[0]));
endmodule
