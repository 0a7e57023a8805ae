# Top-level sign-off of the register port ECO, 200 MHz grade

include = "signoff/lsync_top_200.limits.toml"
design = "eco/register_port/design_200.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results of the ECO
[files]
synth = "build/grade_200/lsync_top_eco_port/synth.v"
def = "build/grade_200/lsync_top_eco_port/final.def"
gds = "build/grade_200/lsync_top_eco_port/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsync_top_200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsync_top_200.shift.sdc"]

# Hardened lane, placed four times
[[macro]]
name = "lsync_lane"
lef = "build/grade_200/lsync_lane/lsync_lane.lef"
gds = "build/grade_200/lsync_lane/final.gds"
report = "build/grade_200/lsync_lane/signoff/report.json"
[macro.lib]
slow_1p08V_125C = "build/grade_200/lsync_lane/lsync_lane_slow_1p08V_125C.lib"
typ_1p20V_25C = "build/grade_200/lsync_lane/lsync_lane_typ_1p20V_25C.lib"
fast_1p32V_m40C = "build/grade_200/lsync_lane/lsync_lane_fast_1p32V_m40C.lib"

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
to = ["u_clocks.u_rst_dev_sync.stage1", "u_clocks.u_rst_dev_sync.stage2", "u_clocks.u_rst_mgmt_sync.stage1",
      "u_clocks.u_rst_mgmt_sync.stage2"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a reset_sync in its own domain, and held inactive in shift"

# clk_dev reset state into clk_mgmt
[[crossing]]
scheme = "reset"
from = ["u_clocks.u_rst_dev_sync.stage2"]
to = ["u_reg_port.u_dev_up_sync.stage1", "u_reg_port.u_dev_up_sync.stage2"]
modes = ["func"]
reason = "the synchronized clk_dev reset enters clk_mgmt only through the reset_sync u_reg_port.u_dev_up_sync, which withdraws the port's request while clk_dev is in reset"

# Register port request into clk_dev
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
to = ["u_reg_port.u_request_sync.stage1"]
modes = ["func"]
reason = "the four-phase request crosses to clk_dev through the sync_2ff u_reg_port.u_request_sync"

# Register port busy and acknowledge into clk_mgmt
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.dev_busy"]
to = ["u_reg_port.u_busy_sync.stage1"]
modes = ["func"]
reason = "the clk_dev side's busy flag crosses to clk_mgmt through the sync_2ff u_reg_port.u_busy_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.dev_ack"]
to = ["u_reg_port.u_ack_sync.stage1"]
modes = ["func"]
reason = "the four-phase acknowledge crosses to clk_mgmt through the sync_2ff u_reg_port.u_ack_sync"

# Held access into clk_dev
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_addr", "u_reg_port.held_wdata"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
modes = ["func"]
reason = "the held access loads only while both sides are idle, and the clk_dev copy loads it on the request from u_reg_port.u_request_sync"

# Read data back to clk_mgmt
[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.access_rdata"]
to = ["u_reg_port.reg_rdata"]
modes = ["func"]
reason = "the read data is held in clk_dev until the acknowledge, and reg_rdata loads it only once the acknowledge has passed the synchronizer u_reg_port.u_ack_sync"

# Register port address
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide and addressed by byte, so the two lowest address bits are never read"

# Frozen start
# The start is the released top's routed database as make copied it. The port correction adds no register:
# its changed logic is the new clear of u_reg_port.request and the new enables of u_reg_port.pending, reg_ack
# and reg_rdata. The cells under except are the start cells of the old cones of those inputs, which drive
# nothing once they take the new cones. The changed logic step predicts them before any cell is placed, and
# the insertion fails if it removes any other cell. make eco-port-frozen writes the except list and the goals
# from that step, and make eco-port-frozen-check fails when they are stale.
[frozen]
start = "build/grade_200/lsync_top_eco_port/start.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "The register port correction changes the inputs of u_reg_port.request, pending, reg_ack and reg_rdata. Every listed cell belongs to the old cones of those inputs and is removed because it drives nothing after the ECO."
# ECO size, as derived in the specification (Register port correction, Physical change and targets)
# BEGIN generated by flow/eco/frozen_config.py from the changed logic report; do not edit
except = [
  # old cone of u_reg_port.pending, which drives nothing once the changed inputs take the new cones
  "_09664_",  # sg13g2_a21o_1
  # old cone of u_reg_port.reg_rdata[0], which drives nothing once the changed inputs take the new cones
  "_05517_",  # sg13g2_a22oi_1
  "_05518_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[10], which drives nothing once the changed inputs take the new cones
  "_05545_",  # sg13g2_a22oi_1
  "_05546_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[11], which drives nothing once the changed inputs take the new cones
  "_05547_",  # sg13g2_a22oi_1
  "_05548_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[12], which drives nothing once the changed inputs take the new cones
  "_05549_",  # sg13g2_a22oi_1
  "_05550_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[13], which drives nothing once the changed inputs take the new cones
  "_05551_",  # sg13g2_a22oi_1
  "_05552_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[14], which drives nothing once the changed inputs take the new cones
  "_05553_",  # sg13g2_a22oi_1
  "_05554_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[15], which drives nothing once the changed inputs take the new cones
  "_05555_",  # sg13g2_a22oi_1
  "_05556_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[16], which drives nothing once the changed inputs take the new cones
  "_05557_",  # sg13g2_a22oi_1
  "_05558_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[17], which drives nothing once the changed inputs take the new cones
  "_05559_",  # sg13g2_a22oi_1
  "_05560_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[18], which drives nothing once the changed inputs take the new cones
  "_05561_",  # sg13g2_a22oi_1
  "_05562_",  # sg13g2_inv_1
  "hold17307",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[19], which drives nothing once the changed inputs take the new cones
  "_05563_",  # sg13g2_a22oi_1
  "_05564_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[1], which drives nothing once the changed inputs take the new cones
  "_05519_",  # sg13g2_a22oi_1
  "_05520_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[20], which drives nothing once the changed inputs take the new cones
  "_05565_",  # sg13g2_a22oi_1
  "_05566_",  # sg13g2_inv_1
  "hold17298",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[21], which drives nothing once the changed inputs take the new cones
  "_05567_",  # sg13g2_a22oi_1
  "_05568_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[22], which drives nothing once the changed inputs take the new cones
  "_05569_",  # sg13g2_a22oi_1
  "_05570_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[23], which drives nothing once the changed inputs take the new cones
  "_05571_",  # sg13g2_a22oi_1
  "_05572_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[24], which drives nothing once the changed inputs take the new cones
  "_05573_",  # sg13g2_a22oi_1
  "_05574_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[25], which drives nothing once the changed inputs take the new cones
  "_05575_",  # sg13g2_a22oi_1
  "_05576_",  # sg13g2_inv_1
  "hold17255",  # sg13g2_buf_2
  # old cone of u_reg_port.reg_rdata[26], which drives nothing once the changed inputs take the new cones
  "_05577_",  # sg13g2_a22oi_1
  "_05578_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[27], which drives nothing once the changed inputs take the new cones
  "_05579_",  # sg13g2_a22oi_1
  "_05580_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[28], which drives nothing once the changed inputs take the new cones
  "_05581_",  # sg13g2_a22oi_1
  "_05582_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[29], which drives nothing once the changed inputs take the new cones
  "_05583_",  # sg13g2_a22oi_1
  "_05584_",  # sg13g2_inv_1
  "hold17305",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[2], which drives nothing once the changed inputs take the new cones
  "_05524_",  # sg13g2_a22oi_1
  "_05525_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[30], which drives nothing once the changed inputs take the new cones
  "_05585_",  # sg13g2_a22oi_1
  "_05586_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[31], which drives nothing once the changed inputs take the new cones
  "_05587_",  # sg13g2_a22oi_1
  "_05588_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[3], which drives nothing once the changed inputs take the new cones
  "_05526_",  # sg13g2_a22oi_1
  "_05527_",  # sg13g2_inv_1
  "load_slew8326",  # sg13g2_buf_2
  # old cone of u_reg_port.reg_rdata[4], which drives nothing once the changed inputs take the new cones
  "_05528_",  # sg13g2_a22oi_1
  "_05529_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[5], which drives nothing once the changed inputs take the new cones
  "_05530_",  # sg13g2_a22oi_1
  "_05531_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[6], which drives nothing once the changed inputs take the new cones
  "_05532_",  # sg13g2_a22oi_1
  "_05533_",  # sg13g2_inv_1
  # old cone of u_reg_port.reg_rdata[7], which drives nothing once the changed inputs take the new cones
  "_05536_",  # sg13g2_a22oi_1
  "_05537_",  # sg13g2_inv_1
  "hold17326",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[8], which drives nothing once the changed inputs take the new cones
  "_05540_",  # sg13g2_a22oi_1
  "_05541_",  # sg13g2_inv_1
  "hold17309",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[9], which drives nothing once the changed inputs take the new cones
  "_05543_",  # sg13g2_a22oi_1
  "_05544_",  # sg13g2_inv_1
  # old cone of u_reg_port.request, which drives nothing once the changed inputs take the new cones
  "_05675_",  # sg13g2_nor3_1
  "_05677_",  # sg13g2_o21ai_1
  "_05683_",  # sg13g2_nand2_1
  "_09659_",  # sg13g2_nand2_1
  "_09660_",  # sg13g2_a21oi_1
  "_09661_",  # sg13g2_nor3_1
  "_09662_",  # sg13g2_a21o_1
  # old cone of u_reg_port.reg_rdata bits 11, 14, 17, which drives nothing once the changed inputs take the new cones
  "rebuffer7912",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 4, 5, 6, 15, 25, 31, which drives nothing once the changed inputs take the new cones
  "rebuffer5155",  # sg13g2_buf_4
  # old cone of u_reg_port.reg_rdata bits 0, 1, 18, 19, 22, 24, 28, 29, which drives nothing once the changed inputs take the new cones
  "rebuffer5096",  # sg13g2_buf_1
  "rebuffer5156",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 9, 10, 11, 14, 16, 17, 27, 30, which drives nothing once the changed inputs take the new cones
  "rebuffer5095",  # sg13g2_buf_1
  "rebuffer5153",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 0, 1, 2, 4, 5, 6, 13, 15, 18, 19, 21, 22, 23, 24, 25, 26, 28, 29, 31, which drives nothing once the changed inputs take the new cones
  "rebuffer5154",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, which drives nothing once the changed inputs take the new cones
  "_05513_",  # sg13g2_nand3b_1
  "_05514_",  # sg13g2_inv_1
  "rebuffer5092",  # sg13g2_buf_4
  "rebuffer5093",  # sg13g2_buf_1
  "rebuffer5094",  # sg13g2_buf_1
]

# 0 new registers, 74 copied gates and 0 tie cells, and up to 87 repair buffers: one for each of the 50 removed buffers and inverters, and one for every two copied cells
[[goal]]
figure = "cells_added"
max = 161

# the 91 start cells that the changed logic step predicts
[[goal]]
figure = "cells_removed"
max = 91

# start cells are held while the new logic is repaired
[[goal]]
figure = "cells_resized"
max = 0

# start cells are locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 161 new nets, 91 removed ones, and twice the 108 start nets whose pins change, clock leaves and scan nets included
[[goal]]
figure = "nets_rerouted"
max = 468

# END generated by flow/eco/frozen_config.py
