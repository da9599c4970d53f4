{
  "top": "ntff_top",
  "files": [
    "rtl/ntff_pkg.sv",
    "rtl/ntff_top.sv",
    "rtl/ntff_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "pclk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "ntff_tb", "files": ["tb/ntff_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/ntff_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "ntff_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ntff_top/config.mk", "sdc": ["constraints/ntff_top_func.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
