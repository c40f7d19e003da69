{
  "top": "echo_part",
  "files": ["rtl/lib/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.6957, "target_ns": 8.6957}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "echo_tb",
    "files": ["rtl/top/*.sv", "tb/echo_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/echo_part.cfg.tcl", "sdc": ["constraints/echo_part_func.sdc"]},
  "goal": {"figure": "bench_refresh_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["A Novel Signed Truncated Booth Multiplier based on Probability"]}
}
