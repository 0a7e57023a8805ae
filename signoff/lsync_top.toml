# Top-level sign-off

include = "signoff/lsync_top.limits.toml"
design = "design.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results
[files]
synth = "build/lsync_top/synth.v"
def = "build/lsync_top/final.def"
gds = "build/lsync_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsync_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsync_top.shift.sdc"]

# Hardened lane, placed four times
[[macro]]
name = "lsync_lane"
lef = "build/lsync_lane/lsync_lane.lef"
gds = "build/lsync_lane/final.gds"
report = "build/lsync_lane/signoff/report.json"
[macro.lib]
slow_1p08V_125C = "build/lsync_lane/lsync_lane_slow_1p08V_125C.lib"
typ_1p20V_25C = "build/lsync_lane/lsync_lane_typ_1p20V_25C.lib"
fast_1p32V_m40C = "build/lsync_lane/lsync_lane_fast_1p32V_m40C.lib"

# SRAMs
# The kit has no SRAM view at fast_1p32V_m40C, so the fast corner pairs the cells' fast_1p32V_m40C view with
# the SRAMs' fast_1p32V_m55C view.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
[macro.lib]
slow_1p08V_125C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"
typ_1p20V_25C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib"
fast_1p32V_m40C = "$sram_views/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
[macro.lib]
slow_1p08V_125C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typ_1p20V_25C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast_1p32V_m40C = "$sram_views/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the scan ports are tied off in the RTL"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_dev_n", "rst_mgmt_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset_sync in its own domain, and held inactive in shift"

# clk_dev reset state into clk_mgmt
[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_dev_sync.stage2"]
modes = ["func"]
reason = "the synchronized clk_dev reset enters clk_mgmt only through the reset_sync u_reg_port.u_dev_up_sync, which withdraws the port's request while clk_dev is in reset"

# Read data back to clk_mgmt
[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.access_rdata"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "the read data is held in clk_dev until the acknowledge, and reg_rdata loads it only once the acknowledge has passed the synchronizer u_reg_port.u_ack_sync"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["*"]
to = ["*stage1"]
modes = ["func"]
reason = "the request, the acknowledge and the clk_dev reset state cross between clk_mgmt and clk_dev through sync_2ff"

# Held address, data and read data
[[crossing]]
scheme = "qualified"
from = ["*u_reg_port*"]
modes = ["func"]
reason = "held values load only while the port is idle and are used after the synchronized request or acknowledge"

# Register port address
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and addressed by byte, so the two lowest address bits are never read"
