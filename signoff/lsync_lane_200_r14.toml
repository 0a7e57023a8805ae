# Lane partition sign-off, release 1.4, 200 MHz grade

include = "signoff/lsync_lane_200.limits.toml"
design = "designs/lsync_lane_200_r14.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results
[files]
synth = "build/grade_200/r14/lsync_lane/synth.v"
def = "build/grade_200/r14/lsync_lane/final.def"
gds = "build/grade_200/r14/lsync_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsync_lane_200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsync_lane_200.shift.sdc"]

# Port budgets, from the specification's lane budget table
[[timing.port]]
name = ["rx_data", "rx_k", "rx_err"]
modes = ["func"]
input_ns = [0.3, 2.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["clk_dev"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Delay-buffer SRAM
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner pairs the cells' fast_1p32V_m40C view with
# the SRAM's fast_1p32V_m55C view.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[macro.lib]
slow_1p08V_125C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typ_1p20V_25C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast_1p32V_m40C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# The lane's bench runs the whole top, whose corner turn holds these. Their views are the kit's, as at the top.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow_1p08V_125C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typ_1p20V_25C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast_1p32V_m40C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the scan ports are tied off in the RTL"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a scan chain that passes from the clk_dev tree to the clk_half tree gets a lockup latch, which is transparent while the launching clock is low and holds the shifted bit for the later tree"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "div_phase[1]"]
reason = "the configuration bus carries byte addresses of 32-bit registers, so bits 1:0 are not decoded, and the lane takes only bit 0 of the divider phase, which marks the clk_half edge"

# Stand-alone lane port check
# A second lane outside the design, with lane 0's input, has its own ports judged in the bring-up runs. It
# runs in a bench of its own, because its clock stands still in the other runs, and sign-off's power check
# would then take the workload run for one in which the lane's clock does not run.
[[extra_bench]]
top = "lsync_tb"
files = [
  "build/grade_200/r14/eco/error_run/rtl/clock_mux.sv",
  "build/grade_200/r14/eco/error_run/rtl/sync_2ff.sv",
  "build/grade_200/r14/eco/error_run/rtl/reset_sync.sv",
  "build/grade_200/r14/eco/error_run/rtl/sram_1p_256x64.sv",
  "build/grade_200/r14/eco/error_run/rtl/top_clocks.sv",
  "build/grade_200/r14/eco/error_run/rtl/sysref_capture.sv",
  "build/grade_200/r14/eco/error_run/rtl/reg_port.sv",
  "build/grade_200/r14/eco/error_run/rtl/reg_bank.sv",
  "build/grade_200/r14/eco/error_run/rtl/sync_out.sv",
  "build/grade_200/r14/eco/error_run/rtl/ct_write.sv",
  "build/grade_200/r14/eco/error_run/rtl/ct_read.sv",
  "build/grade_200/r14/eco/error_run/rtl/lsync_top.sv",
  "build/grade_200/r14/eco/error_run/tb/lsync_tb_pkg.sv",
  "build/grade_200/r14/eco/error_run/tb/lane_port_check.sv",
  "build/grade_200/r14/eco/error_run/tb/jesd_tx.sv",
  "build/grade_200/r14/eco/error_run/tb/lsync_scoreboard.sv",
  "build/grade_200/r14/eco/error_run/tb/reg_driver.sv",
  "build/grade_200/r14/eco/error_run/tb/lsync_tb.sv",
]
inc = ["build/grade_200/r14/eco/error_run/tb"]
defines = ["LANE_PORT_CHECK"]
plusargs = [
  "+test=bringup +seed=1 +period_ns=5.0",
  "+test=bringup +seed=2 +period_ns=5.0",
  "+test=bringup +seed=3 +period_ns=5.0",
  "+test=bringup +seed=4 +period_ns=5.0",
]
