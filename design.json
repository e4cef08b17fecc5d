{
  "top": "giske_tas",
  "files": [
    "rtl/tas_pkg.sv",
    "rtl/tas_sram.sv",
    "rtl/tas_clock_gate.sv",
    "rtl/tas_sync.sv",
    "rtl/tas_ingress.sv",
    "rtl/tas_window.sv",
    "rtl/tas_rebuild.sv",
    "rtl/tas_merger.sv",
    "rtl/tas_grid.sv",
    "rtl/tas_emitter.sv",
    "rtl/tas_regs.sv",
    "rtl/tas_ahb.sv",
    "rtl/giske_tas.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "HCLK",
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
      "port": "HRESETn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "giske_tas_tb",
    "files": [
      "tb/tas_bench_if.sv",
      "tb/tas_model.sv",
      "tb/tas_ahb_master.sv",
      "tb/giske_tas_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=latency",
      "+test=reset",
      "+test=ahb",
      "+test=window",
      "+test=saturation",
      "+test=backpressure",
      "+test=flood",
      "+test=review",
      "+test=random +seed=1",
      "+test=gate"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tas_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
