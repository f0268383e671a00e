{
  "level": "ire_top",
  "reason": "rehearsal of the metal-only stage, no change of function: an inverter pair into the data input of an odd-lane output shift register with 620 ps of setup slack, and a clone of an output FIFO column register on its own clock leaf, taking two of its four loads",
  "gates": [
    {"name": "eco_inv_0", "function": "INV", "pins": {"A": "net:net11508", "Y": "new:eco_net_0"}},
    {"name": "eco_inv_1", "function": "INV", "pins": {"A": "new:eco_net_0", "Y": "new:eco_net_1"}}
  ],
  "flops": [
    {"name": "u_out_fifo.column[4]$_DFFE_PP__clone", "clock_like": "u_out_fifo.column[4]$_DFFE_PP_",
     "pins": {"D": "net:_13842_", "QN": "new:eco_net_2"}}
  ],
  "rewire": [
    {"pin": "u_output.u_lane_odd.shift_1[4]$_DFF_P_/D", "net": "new:eco_net_1"},
    {"pin": "_21923_/A", "net": "new:eco_net_2"},
    {"pin": "_21908_/B", "net": "new:eco_net_2"}
  ]
}
