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
    "rtl/sysref_capture.sv",
    "rtl/reg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/sync_out.sv",
    "rtl/ct_write.sv",
    "rtl/ct_read.sv",
    "rtl/lsync_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_dev", "period_ns": 5.555, "target_ns": 5.555},
    {"port": "clk_mgmt", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_dev_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mgmt_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lsync_tb",
    "files": [],
    "inc": [],
    "data": [],
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/lsync_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": ["constraints/lsync_top.func.sdc"]
  },
  "goal": {"figure": "bench_max_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
