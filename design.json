{
  "top": "huacho_ccf",
  "files": [
    "rtl/ccf_sync.sv",
    "rtl/ccf_reset_sync.sv",
    "rtl/ccf_clock_gate.sv",
    "rtl/ccf_clock_mux.sv",
    "rtl/ccf_test_mux.sv",
    "rtl/ccf_sram_2p_512x32.sv",
    "rtl/ccf_sram_1p_256x16.sv",
    "rtl/ccf_sram_1p_256x32.sv",
    "rtl/ccf_sram_1p_256x64.sv",
    "rtl/ccf_async_fifo.sv",
    "rtl/ccf_link_rx.sv",
    "rtl/ccf_labeler_lowest.sv",
    "rtl/ccf_labeler_record.sv",
    "rtl/ccf_labeler.sv",
    "rtl/ccf_fifo.sv",
    "rtl/ccf_cluster_queue.sv",
    "rtl/ccf_window_entry.sv",
    "rtl/ccf_matcher.sv",
    "rtl/ccf_classifier.sv",
    "rtl/ccf_result_tx.sv",
    "rtl/ccf_config.sv",
    "rtl/ccf_status.sv",
    "rtl/ccf_mbist.sv",
    "rtl/ccf_test_ctrl.sv",
    "rtl/ccf_core.sv",
    "rtl/huacho_ccf.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.696, "target_ns": 8.696},
    {"port": "link_a_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link_b_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "huacho_ccf_tb",
    "files": ["tests/huacho_ccf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=idle",
      "+test=capacity",
      "+test=directed",
      "+test=random",
      "+test=reset",
      "+test=config",
      "+test=error",
      "+test=overload",
      "+test=bist",
      "+test=scan"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ccf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_runs_per_us", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
