{
  "top": "ire_top",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ire_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ire_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram_32x46", "ire_part"],
  "platform": "asap7",
  "flow": {"config": "flow/ire_top/config.mk", "sdc": ["constraints/ire_top.func.sdc"]},
  "goal": {"figure": "bench_pixel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
