// chain 0 and chain 1 cross: the third registers of the two chains read each other's scan input
// fails: 0 1
module scan_case (clk, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0, a1, a2, b0, b1, b2, b1_buf, b2_inv, se;

 BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(clk), .D(d), .SE(se), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L \chain0.second  (.CLK(clk), .D(a0), .SE(se), .SI(a0), .QN(a1));
 SDFHx2_ASAP7_75t_SL \chain0.third  (.CLK(clk), .D(a1), .SE(se), .SI(b1_buf), .QN(a2));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(a2), .B(se), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(clk), .D(d), .SE(se), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R \chain1.second  (.CLK(clk), .D(b0), .SE(se), .SI(b0), .QN(b1));
 BUFx2_ASAP7_75t_R hold_buf (.A(b1), .Y(b1_buf));
 SDFHx1_ASAP7_75t_R \chain1.third  (.CLK(clk), .D(b1), .SE(se), .SI(a1), .QN(b2));
 INVx1_ASAP7_75t_R out_inv (.A(b2), .Y(b2_inv));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(b2_inv), .B(scan_en), .Y(scan_out[1]));
endmodule
