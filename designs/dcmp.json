{
  "top": "dcmp",
  "files": ["rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dcmp_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases", "tests/copy_window/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=far_pairs",
      "+test=limits",
      "+test=lines",
      "+test=errors",
      "+test=cache",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=short_tokens"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dcmp_model.py",
  "macros": ["dcmp_lane", "fakeregfile_64x64", "fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/dcmp.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
