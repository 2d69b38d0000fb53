{
  "top": "psr_lane",
  "files": [
    "rtl/common/psr_clock_gate.sv",
    "rtl/common/psr_sram_256x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "psr_top_tb",
    "files": [
      "rtl/common/psr_sram_256x32.sv",
      "rtl/common/psr_sync.sv",
      "rtl/top/*.sv",
      "model/psr_model.sv",
      "tb/psr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_lane0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +operations=200",
      "+test=busy",
      "+test=ecc +saturate=65600",
      "+test=extremes",
      "+test=race",
      "+test=reset_traffic +seed=3",
      "+test=reset_fifo",
      "+test=reset_cut"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/psr_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psr_lane/config.mk",
    "sdc": [
      "constraints/psr_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "resolutions_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
