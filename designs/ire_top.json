{
  "top": "ire_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ire_tb",
    "files": [
      "tb/ire_tb_pkg.sv",
      "tb/ire_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=independent +seed=2",
      "+test=stall +seed=3",
      "+test=stall +seed=11",
      "+test=shapes +seed=4",
      "+test=shapes +seed=10",
      "+test=weights +seed=5",
      "+test=apb +seed=6",
      "+test=reset_core +seed=7",
      "+test=reset_apb +seed=8",
      "+test=reset_both +seed=9",
      "+test=limits +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ire_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram_32x46",
    "ire_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ire_top/config.mk",
    "sdc": [
      "constraints/ire_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
