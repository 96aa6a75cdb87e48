{
  "top": "fsed_lane",
  "files": [
    "build/grade_8400/src/rtl/common/fsed_pkg.sv",
    "build/grade_8400/src/rtl/common/sram_256x32.sv",
    "build/grade_8400/src/rtl/common/clock_gate.sv",
    "build/grade_8400/src/rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fsed_tb",
    "files": [
      "build/grade_8400/src/rtl/common/sync_cell.sv",
      "build/grade_8400/src/rtl/common/reset_sync.sv",
      "build/grade_8400/src/rtl/top/*.sv",
      "build/grade_8400/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsed_lane/config.mk",
    "sdc": [
      "constraints/fsed_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
