{
  "top": "bdc_top",
  "files": [
    "rtl/bdc_pkg.sv",
    "rtl/bdc_clock_gate.sv",
    "rtl/bdc_sram_256x64.sv",
    "rtl/bdc_bf16_mul.sv",
    "rtl/bdc_fp32_add.sv",
    "rtl/bdc_bf16_round.sv",
    "rtl/bdc_lane.sv",
    "rtl/bdc_tile.sv",
    "rtl/bdc_reset.sv",
    "rtl/bdc_fifo.sv",
    "rtl/bdc_slot_queue.sv",
    "rtl/bdc_word_queue.sv",
    "rtl/bdc_ingress.sv",
    "rtl/bdc_config.sv",
    "rtl/bdc_mask.sv",
    "rtl/bdc_compact.sv",
    "rtl/bdc_issue.sv",
    "rtl/bdc_weights.sv",
    "rtl/bdc_feed.sv",
    "rtl/bdc_egress.sv",
    "rtl/bdc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bdc_tb",
    "files": [
      "model/bdc_model_pkg.sv",
      "tb/bdc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=config",
      "+test=fpcorner",
      "+test=latency",
      "+test=reset",
      "+test=misuse",
      "+test=drains",
      "+test=maskrace",
      "+test=spacing",
      "+test=backpressure",
      "+test=maskpair"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bdc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "bdc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bdc_top/setup.tcl",
    "sdc": [
      "constraints/bdc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_survivors_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}