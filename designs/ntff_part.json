{
  "top": "ntff_part",
  "files": [
    "rtl/ntff_pkg.sv",
    "rtl/ntff_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "ntff_tb", "files": ["rtl/ntff_top.sv", "tb/ntff_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_part1", "plusargs": ["+test=workload"]},
  "spec": "doc/spec.rst",
  "model": "model/ntff_model.py",
  "macros": ["RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ntff_part/config.mk", "sdc": ["constraints/ntff_part_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
