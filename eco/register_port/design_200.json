{
  "top": "lsync_top",
  "files": [
    "rtl/lsync_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/lane_rx.sv",
    "rtl/lane_ilas.sv",
    "rtl/lane_deframe.sv",
    "rtl/lane_lmfc.sv",
    "rtl/lane_dbuf.sv",
    "rtl/lane_fir.sv",
    "rtl/lane_pack.sv",
    "rtl/lane_regs.sv",
    "rtl/lsync_lane.sv",
    "rtl/top_clocks.sv",
    "build/grade_200/eco/register_port/rtl/sysref_capture.sv",
    "build/grade_200/eco/register_port/rtl/reg_port.sv",
    "build/grade_200/eco/register_port/rtl/reg_bank.sv",
    "rtl/sync_out.sv",
    "rtl/ct_write.sv",
    "rtl/ct_read.sv",
    "build/grade_200/eco/register_port/rtl/lsync_top.sv"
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
      "build/grade_200/eco/register_port/tb/lsync_tb_pkg.sv",
      "build/grade_200/eco/register_port/tb/jesd_tx.sv",
      "build/grade_200/eco/register_port/tb/lsync_scoreboard.sv",
      "build/grade_200/eco/register_port/tb/reg_driver.sv",
      "build/grade_200/eco/register_port/tb/lsync_tb.sv"
    ],
    "inc": [
      "build/grade_200/eco/register_port/tb"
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
      "+test=errors_link +seed=1 +period_ns=5.0",
      "+test=errors_align +seed=1 +period_ns=5.0"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_200/eco/register_port/model/lsync_model.py",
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
