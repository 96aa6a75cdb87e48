{
  "top": "fsed_top",
  "files": [
    "rtl/common/fsed_pkg.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsed_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=tables +seed=3",
      "+test=tags +seed=4",
      "+test=credits +seed=5",
      "+test=ecc +seed=6",
      "+test=registers +seed=7",
      "+test=reset_traffic +seed=8 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=9",
      "+test=reset_load +seed=10",
      "+test=corners +seed=11",
      "+test=short +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fsed_model.py",
  "macros": [
    "fakeram7_256x32",
    "fsed_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsed_top/config.mk",
    "sdc": [
      "constraints/fsed_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
