{
  "level": "ire_part",
  "reason": "rehearsal of the metal-only stage, no change of function: an inverter pair into the data input of a requantizer tag register with 760 ps of setup slack, and a clone of a projection bitmap register on a free clock leaf that holds no port register, taking two of its four loads",
  "gates": [
    {
      "name": "eco_inv_0",
      "function": "INV",
      "pins": {
        "A": "net:_23377_",
        "Y": "new:eco_net_0"
      }
    },
    {
      "name": "eco_inv_1",
      "function": "INV",
      "pins": {
        "A": "new:eco_net_0",
        "Y": "new:eco_net_1"
      }
    }
  ],
  "flops": [
    {
      "name": "u_back.u_project.work_bitmap[0]$_DFFE_PP__clone",
      "clock_like": "u_back.u_project.work_bitmap[0]$_DFFE_PP_",
      "pins": {
        "D": "net:_10980_",
        "QN": "new:eco_net_2"
      }
    }
  ],
  "rewire": [
    {
      "pin": "u_front.u_expansion.u_requantizer.tag_stage[1][0]$_DFF_P_/D",
      "net": "new:eco_net_1"
    },
    {
      "pin": "_27371_/B",
      "net": "new:eco_net_2"
    },
    {
      "pin": "_27160_/A",
      "net": "new:eco_net_2"
    }
  ]
}