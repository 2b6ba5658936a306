{
  "top": "mokolo_sgm",
  "files": [
    "rtl/sgm_pkg.sv",
    "rtl/sgm_sync.sv",
    "rtl/sgm_clock_gate.sv",
    "rtl/sgm_sram_256x256.sv",
    "rtl/sgm_sram_256x32.sv",
    "rtl/sgm_regs.sv",
    "rtl/sgm_cost_skid.sv",
    "rtl/sgm_lane.sv",
    "rtl/sgm_path_rf.sv",
    "rtl/sgm_path_min.sv",
    "rtl/sgm_path.sv",
    "rtl/sgm_sum.sv",
    "rtl/sgm_sequencer.sv",
    "rtl/mokolo_sgm.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mokolo_sgm_tb",
    "files": [
      "tb/mokolo_sgm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=sloped",
      "+test=gaps",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=apb_errors",
      "+test=tag_error",
      "+test=small"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sgm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mokolo_sgm/setup.tcl",
    "sdc": [
      "constraints/mokolo_sgm.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
