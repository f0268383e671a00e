// nothing is wrong: a top over two copies of scan_gated.v, the second on the clock of a gate of the top, so
// that its own gates are nested behind that gate, with a register of the top and a lockup latch between levels
// fails: none
// capture: pass
module scan_gated_hier (clk, scan_en, test_mode, rst_n, d, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input rst_n;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire [1:0] a_out, b_in;
 wire top_q, top_q_inv, lockup_q, gclk_top;

 SDFHx1_ASAP7_75t_R \top.reg  (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(top_q));
 INVx1_ASAP7_75t_R top_inv (.A(top_q), .Y(top_q_inv));
 ICGx1_ASAP7_75t_R gate_top (.CLK(clk), .ENA(top_q_inv), .SE(scan_en), .GCLK(gclk_top));
 scan_case u_a (.clk(clk), .scan_en(scan_en), .test_mode(test_mode), .rst_n(rst_n), .d(d), .scan_in({scan_in[1], top_q}), .scan_out(a_out));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(a_out[0]), .Q(lockup_q));
 assign b_in = {a_out[1], lockup_q};
 scan_case u_b (.clk(gclk_top), .scan_en(scan_en), .test_mode(test_mode), .rst_n(rst_n), .d(d), .scan_in(b_in), .scan_out(scan_out));
endmodule
