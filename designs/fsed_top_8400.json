{
  "top": "fsed_top",
  "files": [
    "build/grade_8400/src/rtl/common/fsed_pkg.sv",
    "build/grade_8400/src/rtl/common/sram_256x32.sv",
    "build/grade_8400/src/rtl/common/clock_gate.sv",
    "build/grade_8400/src/rtl/common/sync_cell.sv",
    "build/grade_8400/src/rtl/common/reset_sync.sv",
    "build/grade_8400/src/rtl/lane/*.sv",
    "build/grade_8400/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
      "build/grade_8400/src/tb/*.sv"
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
      "+test=ecc_count +seed=11"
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
