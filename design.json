{
  "top": "tracery_dwc",
  "files": [
    "rtl/tracery_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv",
    "rtl/tracery_dwc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracery_dwc_tb",
    "files": [
      "tb/tracery_dwc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=sparse",
      "+test=config",
      "+test=framing",
      "+test=requant",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=reset_bypass",
      "+test=busy_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracery_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "dwc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tracery_dwc/config.mk",
    "sdc": [
      "constraints/tracery_dwc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
