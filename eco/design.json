{
  "top": "anguilla_occ",
  "files": [
    "build/eco/rtl/occ_reset_sync.v",
    "build/eco/rtl/occ_clock_gate.v",
    "build/eco/rtl/occ_sram_256x32.v",
    "build/eco/rtl/occ_sram_256x64.v",
    "build/eco/rtl/occ_vec_ingress.v",
    "build/eco/rtl/occ_config.v",
    "build/eco/rtl/occ_vec_rows.v",
    "build/eco/rtl/occ_edge_detect.v",
    "build/eco/rtl/occ_band_sizer.v",
    "build/eco/rtl/occ_fetch_ctrl.v",
    "build/eco/rtl/occ_win_store.v",
    "build/eco/rtl/occ_win_align.v",
    "build/eco/rtl/occ_match_lane.v",
    "build/eco/rtl/occ_result.v",
    "build/eco/rtl/occ_pass_through.v",
    "build/eco/rtl/anguilla_occ.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "mem_clk", "period_ns": 6.666, "target_ns": 6.666}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "mem_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "anguilla_occ_tb",
    "files": ["build/eco/tb/anguilla_occ_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=eco_workload",
      "+test=eco_widths",
      "+test=eco_change",
      "+test=eco_reset",
      "+test=eco_wrap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/model/occ_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/anguilla_occ.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
