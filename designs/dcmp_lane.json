{
  "top": "dcmp_lane",
  "files": ["rtl/common/dcmp_regfile_64x64.sv", "rtl/lane/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dcmp_tb",
    "files": ["rtl/common/dcmp_header_ram.sv", "rtl/common/dcmp_tag_ram.sv", "rtl/common/dcmp_sync.sv",
              "rtl/common/dcmp_reset_sync.sv", "rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/lane/config.mk", "sdc": ["constraints/dcmp_lane.sdc"]},
  "goal": {"figure": "bench_lane_bytes_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
