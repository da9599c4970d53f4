{
  "top": "ntff_top",
  "files": [
    "rtl/ntff_pkg.sv",
    "rtl/ntff_sync.sv",
    "rtl/ntff_reset_sync.sv",
    "rtl/ntff_clock_gate.sv",
    "rtl/ntff_sram_2p.sv",
    "rtl/ntff_march.sv",
    "rtl/ntff_phasor.sv",
    "rtl/ntff_lane.sv",
    "rtl/ntff_feedthrough.sv",
    "rtl/ntff_part.sv",
    "rtl/ntff_range_check.sv",
    "rtl/ntff_regs.sv",
    "rtl/ntff_apb_bridge.sv",
    "rtl/ntff_readout.sv",
    "rtl/ntff_mbist_ctrl.sv",
    "rtl/ntff_link_balance.sv",
    "rtl/ntff_face_avg.sv",
    "rtl/ntff_point_fifo.sv",
    "rtl/ntff_expander.sv",
    "rtl/ntff_crossbar.sv",
    "rtl/ntff_step_ctrl.sv",
    "rtl/ntff_front.sv",
    "rtl/ntff_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ntff_tb",
    "files": [
      "tb/ntff_sb_pkg.sv",
      "tb/ntff_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=readout +seed=2",
      "+test=reset_core,apb_core_reset +seed=3",
      "+test=reset_apb,apb_sequences,mbist_stuck +seed=4 +sram_stuck=u_e_buffer:200:3:0",
      "+test=reset_both,reset_in_run +seed=5",
      "+test=tiny,step1023 +seed=6",
      "+test=saturation,mbist_stuck +seed=7 +sram_stuck=u_part0.*g_bank0.u_sram_re:1023:31:1",
      "+test=errors +seed=8",
      "+test=reseed +seed=9",
      "+test=bist,bist_reset +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ntff_model.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "ntff_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ntff_top/config.mk",
    "sdc": [
      "constraints/ntff_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
