{
  "top": "anguilla_occ",
  "files": [
    "rtl/occ_reset_sync.v",
    "rtl/occ_clock_gate.v",
    "rtl/occ_sram_256x32.v",
    "rtl/occ_sram_256x64.v",
    "rtl/occ_vec_ingress.v",
    "rtl/occ_config.v",
    "rtl/occ_vec_rows.v",
    "rtl/occ_edge_detect.v",
    "rtl/occ_band_sizer.v",
    "rtl/occ_fetch_ctrl.v",
    "rtl/occ_win_store.v",
    "rtl/occ_win_align.v",
    "rtl/occ_match_lane.v",
    "rtl/occ_result.v",
    "rtl/occ_pass_through.v",
    "rtl/anguilla_occ.v"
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
    "files": ["tb/anguilla_occ_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=backpressure",
      "+test=frames",
      "+test=reach",
      "+test=backtoback",
      "+test=tagclear",
      "+test=edges",
      "+test=random",
      "+test=bottom",
      "+test=stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/occ_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/anguilla_occ.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
