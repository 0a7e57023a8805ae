{
  "top": "lsync_top",
  "files": [
    "build/grade_200/r14/eco/aligning_edge/rtl/lsync_pkg.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/clock_gate.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/clock_mux.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/sync_2ff.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/reset_sync.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/sram_2p_256x32.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/sram_1p_256x64.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_rx.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_ilas.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_deframe.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_lmfc.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_dbuf.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_fir.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_pack.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lane_regs.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lsync_lane.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/top_clocks.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/sysref_capture.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/reg_port.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/reg_bank.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/sync_out.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/ct_write.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/ct_read.sv",
    "build/grade_200/r14/eco/aligning_edge/rtl/lsync_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dev",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_mgmt",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_dev_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mgmt_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lsync_tb",
    "files": [
      "build/grade_200/r14/eco/aligning_edge/tb/lsync_tb_pkg.sv",
      "build/grade_200/r14/eco/aligning_edge/tb/jesd_tx.sv",
      "build/grade_200/r14/eco/aligning_edge/tb/lsync_scoreboard.sv",
      "build/grade_200/r14/eco/aligning_edge/tb/reg_driver.sv",
      "build/grade_200/r14/eco/aligning_edge/tb/lsync_tb.sv"
    ],
    "inc": [
      "build/grade_200/r14/eco/aligning_edge/tb"
    ],
    "data": [
      "tests/cases/fir_cases.memh"
    ],
    "plusargs": [
      "+test=bringup +seed=1 +period_ns=5.0",
      "+test=bringup +seed=2 +period_ns=5.0",
      "+test=bringup +seed=3 +period_ns=5.0",
      "+test=bringup +seed=4 +period_ns=5.0",
      "+test=bringup_rearm +seed=5 +period_ns=5.0",
      "+test=workload +seed=1 +period_ns=5.0",
      "+test=resets +seed=1 +also=ack_reset,reset_sweep +period_ns=5.0",
      "+test=registers +seed=1 +period_ns=5.0",
      "+test=delays +seed=1 +period_ns=5.0",
      "+test=coefficients +seed=1 +period_ns=5.0",
      "+test=errors_link +seed=1 +also=errors_run +period_ns=5.0",
      "+test=errors_align +seed=1 +also=align_boundary +period_ns=5.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_200/r14/eco/aligning_edge/model/lsync_model.py",
  "macros": [
    "lsync_lane",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/lsync_top_200.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
