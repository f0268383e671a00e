// chain0.third is listed behind gate_a (scan_gated.groups) but its clock pin is on the free clock, so it
// toggles in capture while gate_a is closed; the shift still passes
// fails: none
// capture: fail behind closed gates wrong, first chain0.third
module scan_case (clk, scan_en, test_mode, rst_n, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input rst_n;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a0, a1, a2, b0, b1, b2, b2_inv, se, reset, enable_a, enable_b;
 wire gclk_a, gclk_a_buf, gclk_b, gclk_b_inv, gclk_b_tree;

 BUFx2_ASAP7_75t_R se_buf (.A(scan_en), .Y(se));
 INVx1_ASAP7_75t_R reset_inv (.A(rst_n), .Y(reset));

 OR2x2_ASAP7_75t_R enable_a_or (.A(b1), .B(reset), .Y(enable_a));
 ICGx1_ASAP7_75t_R gate_a (.CLK(clk), .ENA(enable_a), .SE(se), .GCLK(gclk_a));
 BUFx2_ASAP7_75t_R gclk_a_tree (.A(gclk_a), .Y(gclk_a_buf));
 OR2x2_ASAP7_75t_R enable_b_or (.A(a0), .B(reset), .Y(enable_b));
 ICGx1_ASAP7_75t_R gate_b (.CLK(clk), .ENA(enable_b), .SE(se), .GCLK(gclk_b));
 INVx1_ASAP7_75t_R gclk_b_first (.A(gclk_b), .Y(gclk_b_inv));
 INVx2_ASAP7_75t_R gclk_b_second (.A(gclk_b_inv), .Y(gclk_b_tree));

 // a gated register that is clocked in capture toggles
 SDFHx1_ASAP7_75t_R \chain0.first  (.CLK(clk), .D(d), .SE(se), .SI(scan_in[0]), .QN(a0));
 SDFHx1_ASAP7_75t_L \chain0.second  (.CLK(gclk_a_buf), .D(a1), .SE(se), .SI(a0), .QN(a1));
 SDFHx2_ASAP7_75t_SL \chain0.third  (.CLK(clk), .D(a2), .SE(se), .SI(a1), .QN(a2));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(a2), .B(se), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \chain1.first  (.CLK(gclk_b_tree), .D(b0), .SE(se), .SI(scan_in[1]), .QN(b0));
 SDFHx1_ASAP7_75t_R \chain1.second  (.CLK(clk), .D(d), .SE(se), .SI(b0), .QN(b1));
 SDFHx1_ASAP7_75t_R \chain1.third  (.CLK(gclk_b_tree), .D(b2), .SE(se), .SI(b1), .QN(b2));
 INVx1_ASAP7_75t_R out_inv (.A(b2), .Y(b2_inv));
 AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(b2_inv), .B(scan_en), .Y(scan_out[1]));
endmodule
