// nothing is wrong: a top over two copies of scan_clean.v, with a register of its own and a lockup latch between levels
// fails: none
module scan_hier (clk, scan_en, test_mode, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [1:0] a_out, b_in;
 wire top_q, lockup_q;

 SDFHx1_ASAP7_75t_R \top.reg  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(top_q));
 scan_case u_a (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .d(d), .scan_in({scan_in[1], top_q}), .scan_out(a_out));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(a_out[0]), .Q(lockup_q));
 assign b_in = {a_out[1], lockup_q};
 scan_case u_b (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .d(d), .scan_in(b_in), .scan_out(scan_out));
endmodule
