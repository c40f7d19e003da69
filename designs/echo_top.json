{
  "top": "echo_top",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.6957, "target_ns": 8.6957},
    {"port": "traj_clk", "period_ns": 16.0, "target_ns": 16.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "traj_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "echo_tb",
    "files": ["tb/echo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=slots",
      "+test=epoch",
      "+test=traj_reset",
      "+test=core_reset",
      "+test=pattern",
      "+test=mixed",
      "+test=mbist_sequence",
      "+test=edges",
      "+test=phases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/echo_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist", "echo_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/echo_top.cfg.tcl", "sdc": ["constraints/echo_top_func.sdc"]},
  "goal": {"figure": "bench_refresh_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Novel Signed Truncated Booth Multiplier based on Probability"]}
}
