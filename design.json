{
  "top": "shandur_vid",
  "files": [
    "rtl/vid_pkg.sv",
    "rtl/vid_clock_gate.sv",
    "rtl/vid_sync.sv",
    "rtl/vid_reset_sync.sv",
    "rtl/vid_sram_512x64.sv",
    "rtl/vid_sram_256x64.sv",
    "rtl/vid_csa_tree.sv",
    "rtl/vid_row_window.sv",
    "rtl/vid_direction_cost.sv",
    "rtl/vid_direction_tracker.sv",
    "rtl/vid_motion_blend.sv",
    "rtl/vid_decompose.sv",
    "rtl/vid_datapath.sv",
    "rtl/vid_apb_bridge.sv",
    "rtl/vid_regs.sv",
    "rtl/vid_coef_store.sv",
    "rtl/vid_control.sv",
    "rtl/vid_ingress.sv",
    "rtl/vid_ring_port.sv",
    "rtl/vid_view_stream.sv",
    "rtl/shandur_vid.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.62, "target_ns": 8.62},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "shandur_vid_tb",
    "files": ["tb/shandur_vid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=tracker",
      "+test=rescan",
      "+test=malformed",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=2",
      "+test=reset_both +seed=3",
      "+test=apb",
      "+test=control +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/shandur_vid_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/shandur_vid.func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": 1.0},
  "lineage": {"kind": "own", "documents": []}
}
