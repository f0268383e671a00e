// a netlist whose SLVT share (two cells of three) breaks the 25 % limit; scripts/vt_share.py must fail on it
module over_limit (input a, output y);
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));
endmodule
