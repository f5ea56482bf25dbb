{
  "top": "ketch_mwd",
  "files": ["rtl/lib/*.v", "rtl/partition/*.v", "rtl/top/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_ctl", "period_ns": 15.0, "target_ns": 15.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ketch_mwd_tb",
    "files": ["tb/ketch_mwd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=reset_core", "+test=reset_ctl", "+test=framing",
      "+test=backpressure", "+test=drag", "+test=repeat", "+test=full_rate",
      "+test=panes", "+test=buffers", "+test=small", "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mwd_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "mwd_partition"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/ketch_mwd.func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
