{
  "top": "lsync_lane",
  "files": [
    "rtl/lsync_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ilas.sv",
    "rtl/lane_deframe.sv",
    "rtl/lane_lmfc.sv",
    "rtl/lane_dbuf.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_pack.sv",
    "rtl/lane_regs.sv",
    "rtl/lsync_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dev",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lsync_tb",
    "instance": "dut.u_lane0",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_1p_256x64.sv",
      "rtl/top_clocks.sv",
      "rtl/sysref_capture.sv",
      "rtl/reg_port.sv",
      "rtl/reg_bank.sv",
      "rtl/sync_out.sv",
      "rtl/ct_write.sv",
      "rtl/ct_read.sv",
      "rtl/lsync_top.sv",
      "tb/lsync_tb_pkg.sv",
      "tb/jesd_tx.sv",
      "tb/lsync_scoreboard.sv",
      "tb/reg_driver.sv",
      "tb/lsync_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=resets +seed=1 +period_ns=5.0",
      "+test=registers +seed=1 +period_ns=5.0",
      "+test=delays +seed=1 +period_ns=5.0",
      "+test=coefficients +seed=1 +period_ns=5.0",
      "+test=errors_link +seed=1 +period_ns=5.0",
      "+test=errors_align +seed=1 +period_ns=5.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lsync_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/lsync_lane_200.func.sdc"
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
