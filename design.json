{
  "top": "opu_top",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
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
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "opu_tb",
    "files": [
      "tb/opu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases +seed=1",
      "+test=cases +seed=2",
      "+test=stall +seed=3",
      "+test=stall +seed=4",
      "+test=registers +seed=5",
      "+test=registers +seed=11",
      "+test=reset +seed=6",
      "+test=reset +seed=7",
      "+test=reset +seed=9",
      "+test=sweep +seed=8",
      "+test=sweep +seed=10"
    ]
  },
  "spec": [
    "doc/plan.rst",
    "doc/interface.rst"
  ],
  "model": [
    "model/pooling.py",
    "model/cases.py"
  ],
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "opu_slice",
    "opu_geometry"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/opu_top.mk",
    "sdc": [
      "constraints/opu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
