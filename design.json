{
  "top": "psr_top",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "cfg_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "psr_top_tb",
    "files": ["model/psr_model.sv", "tb/psr_top_tb.sv"],
    "inc": ["tb"],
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
  "macros": ["fakeram_256x64", "fakeram7_256x32", "psr_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/psr_top/config.mk", "sdc": ["constraints/psr_top.func.sdc"]},
  "goal": {"figure": "resolutions_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
