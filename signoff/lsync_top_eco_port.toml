# Top-level sign-off of the register port ECO, 180 MHz

include = "signoff/lsync_top.limits.toml"
design = "eco/register_port/design.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results of the ECO
[files]
synth = "build/lsync_top_eco_port/synth.v"
def = "build/lsync_top_eco_port/final.def"
gds = "build/lsync_top_eco_port/final.gds"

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
start = "build/lsync_top_eco_port/start.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "The register port correction changes the inputs of u_reg_port.request, pending, reg_ack and reg_rdata. Every listed cell belongs to the old cones of those inputs and is removed because it drives nothing after the ECO."
# ECO size, as derived in the specification (Register port correction, Physical change and targets)
# BEGIN generated by flow/eco/frozen_config.py from the changed logic report; do not edit
except = [
  # old cone of u_reg_port.pending, which drives nothing once the changed inputs take the new cones
  "_09521_",  # sg13g2_a21o_1
  # old cone of u_reg_port.reg_rdata[0], which drives nothing once the changed inputs take the new cones
  "_05436_",  # sg13g2_a22oi_1
  "_05437_",  # sg13g2_inv_1
  "hold17221",  # sg13g2_buf_1
  "hold17404",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[10], which drives nothing once the changed inputs take the new cones
  "_05460_",  # sg13g2_a22oi_1
  "_05461_",  # sg13g2_inv_1
  "hold17195",  # sg13g2_buf_1
  "hold17360",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[11], which drives nothing once the changed inputs take the new cones
  "_05462_",  # sg13g2_a22oi_1
  "_05463_",  # sg13g2_inv_1
  "hold17203",  # sg13g2_buf_1
  "hold17382",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[12], which drives nothing once the changed inputs take the new cones
  "_05464_",  # sg13g2_a22oi_1
  "_05465_",  # sg13g2_inv_1
  "hold17053",  # sg13g2_buf_1
  "hold17233",  # sg13g2_buf_1
  "hold17464",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[13], which drives nothing once the changed inputs take the new cones
  "_05466_",  # sg13g2_a22oi_1
  "_05467_",  # sg13g2_inv_1
  "hold17196",  # sg13g2_buf_1
  "hold17361",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[14], which drives nothing once the changed inputs take the new cones
  "_05468_",  # sg13g2_a22oi_1
  "_05469_",  # sg13g2_inv_1
  "hold17202",  # sg13g2_buf_1
  "hold17386",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[15], which drives nothing once the changed inputs take the new cones
  "_05470_",  # sg13g2_a22oi_1
  "_05471_",  # sg13g2_inv_1
  "hold17054",  # sg13g2_buf_1
  "hold17234",  # sg13g2_buf_1
  "hold17461",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[16], which drives nothing once the changed inputs take the new cones
  "_05473_",  # sg13g2_a22oi_1
  "_05474_",  # sg13g2_inv_1
  "hold17193",  # sg13g2_buf_1
  "hold17359",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[17], which drives nothing once the changed inputs take the new cones
  "_05476_",  # sg13g2_a22oi_1
  "_05477_",  # sg13g2_inv_1
  "hold17217",  # sg13g2_buf_1
  "hold17422",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[18], which drives nothing once the changed inputs take the new cones
  "_05478_",  # sg13g2_a22oi_1
  "_05479_",  # sg13g2_inv_1
  "hold17421",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[19], which drives nothing once the changed inputs take the new cones
  "_05480_",  # sg13g2_a22oi_1
  "_05481_",  # sg13g2_inv_1
  "hold17236",  # sg13g2_buf_1
  "hold17454",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[1], which drives nothing once the changed inputs take the new cones
  "_05438_",  # sg13g2_a22oi_1
  "_05439_",  # sg13g2_inv_1
  "hold17051",  # sg13g2_buf_1
  "hold17226",  # sg13g2_buf_1
  "hold17423",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[20], which drives nothing once the changed inputs take the new cones
  "_05482_",  # sg13g2_a22oi_1
  "_05483_",  # sg13g2_inv_1
  "hold17199",  # sg13g2_buf_1
  "hold17379",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[21], which drives nothing once the changed inputs take the new cones
  "_05484_",  # sg13g2_a22oi_1
  "_05485_",  # sg13g2_inv_1
  "hold17227",  # sg13g2_buf_1
  "hold17427",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[22], which drives nothing once the changed inputs take the new cones
  "_05486_",  # sg13g2_a22oi_1
  "_05487_",  # sg13g2_inv_1
  "hold17222",  # sg13g2_buf_1
  "hold17418",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[23], which drives nothing once the changed inputs take the new cones
  "_05488_",  # sg13g2_a22oi_1
  "_05489_",  # sg13g2_inv_1
  "hold17235",  # sg13g2_buf_1
  "hold17459",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[24], which drives nothing once the changed inputs take the new cones
  "_05490_",  # sg13g2_a22oi_1
  "_05491_",  # sg13g2_inv_1
  "hold17192",  # sg13g2_buf_1
  "hold17346",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[25], which drives nothing once the changed inputs take the new cones
  "_05492_",  # sg13g2_a22oi_1
  "_05493_",  # sg13g2_inv_1
  "hold17241",  # sg13g2_buf_1
  "hold17460",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[26], which drives nothing once the changed inputs take the new cones
  "_05494_",  # sg13g2_a22oi_1
  "_05495_",  # sg13g2_inv_1
  "hold17050",  # sg13g2_buf_1
  "hold17223",  # sg13g2_buf_1
  "hold17405",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[27], which drives nothing once the changed inputs take the new cones
  "_05496_",  # sg13g2_a22oi_1
  "_05497_",  # sg13g2_inv_1
  "hold17188",  # sg13g2_buf_2
  "hold17356",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[28], which drives nothing once the changed inputs take the new cones
  "_05498_",  # sg13g2_a22oi_1
  "_05499_",  # sg13g2_inv_1
  "hold17225",  # sg13g2_buf_1
  "hold17412",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[29], which drives nothing once the changed inputs take the new cones
  "_05500_",  # sg13g2_a22oi_1
  "_05501_",  # sg13g2_inv_1
  "hold17355",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[2], which drives nothing once the changed inputs take the new cones
  "_05440_",  # sg13g2_a22oi_1
  "_05441_",  # sg13g2_inv_1
  "hold17204",  # sg13g2_buf_1
  "hold17367",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[30], which drives nothing once the changed inputs take the new cones
  "_05502_",  # sg13g2_nor2b_1
  "_05503_",  # sg13g2_a21o_1
  "hold17213",  # sg13g2_buf_1
  "hold17395",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[31], which drives nothing once the changed inputs take the new cones
  "_05504_",  # sg13g2_and2_1
  "_05505_",  # sg13g2_a21o_1
  "hold17232",  # sg13g2_buf_1
  "hold17432",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[3], which drives nothing once the changed inputs take the new cones
  "_05444_",  # sg13g2_a22oi_1
  "_05445_",  # sg13g2_inv_1
  "hold17052",  # sg13g2_buf_1
  "hold17229",  # sg13g2_buf_1
  "hold17435",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[4], which drives nothing once the changed inputs take the new cones
  "_05446_",  # sg13g2_a22oi_1
  "_05447_",  # sg13g2_inv_1
  "hold17220",  # sg13g2_buf_1
  "hold17406",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[5], which drives nothing once the changed inputs take the new cones
  "_05450_",  # sg13g2_a22oi_1
  "_05451_",  # sg13g2_inv_1
  "hold17186",  # sg13g2_buf_2
  "hold17345",  # sg13g2_buf_1
  "hold17482",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[6], which drives nothing once the changed inputs take the new cones
  "_05452_",  # sg13g2_a22oi_1
  "_05453_",  # sg13g2_inv_1
  "hold17197",  # sg13g2_buf_1
  "hold17373",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[7], which drives nothing once the changed inputs take the new cones
  "_05454_",  # sg13g2_nor2b_1
  "_05455_",  # sg13g2_a21o_1
  "hold17206",  # sg13g2_buf_1
  "hold17385",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[8], which drives nothing once the changed inputs take the new cones
  "_05456_",  # sg13g2_a22oi_1
  "_05457_",  # sg13g2_inv_1
  "hold17187",  # sg13g2_buf_2
  "hold17348",  # sg13g2_buf_1
  "hold17483",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata[9], which drives nothing once the changed inputs take the new cones
  "_05458_",  # sg13g2_a22oi_1
  "_05459_",  # sg13g2_inv_1
  "hold17190",  # sg13g2_buf_1
  "hold17343",  # sg13g2_buf_2
  # old cone of u_reg_port.request, which drives nothing once the changed inputs take the new cones
  "_09511_",  # sg13g2_inv_1
  "_09513_",  # sg13g2_o21ai_1
  "_09514_",  # sg13g2_nor3_1
  "_09516_",  # sg13g2_o21ai_1
  "_09517_",  # sg13g2_and3_1
  "_09518_",  # sg13g2_o21ai_1
  "_09519_",  # sg13g2_o21ai_1
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 7, 30, which drives nothing once the changed inputs take the new cones
  "rebuffer5190",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 10, 13, 14, 15, 21, 23, 25, 29, which drives nothing once the changed inputs take the new cones
  "rebuffer5120",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 8, 17, 20, 22, which drives nothing once the changed inputs take the new cones
  "rebuffer5122",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 8, 17, 20, 22, 31, which drives nothing once the changed inputs take the new cones
  "load_slew10845",  # sg13g2_buf_4
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 7, 8, 17, 20, 22, 30, 31, which drives nothing once the changed inputs take the new cones
  "load_slew11119",  # sg13g2_buf_2
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 7, 8, 17, 19, 20, 21, 22, 25, 30, 31, which drives nothing once the changed inputs take the new cones
  "rebuffer7956",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 17, 19, 20, 21, 22, 25, 29, 30, 31, which drives nothing once the changed inputs take the new cones
  "rebuffer5188",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 2, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 28, 29, 30, 31, which drives nothing once the changed inputs take the new cones
  "rebuffer5191",  # sg13g2_buf_1
  # old cone of u_reg_port.reg_rdata bits 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, which drives nothing once the changed inputs take the new cones
  "_05431_",  # sg13g2_nand3b_1
  "_05432_",  # sg13g2_inv_1
  "rebuffer5119",  # sg13g2_buf_1
  "rebuffer5121",  # sg13g2_buf_1
]

# 0 new registers, 73 copied gates and 0 tie cells, and up to 147 repair buffers: one for each of the 110 removed buffers and inverters, and one for every two copied cells
[[goal]]
figure = "cells_added"
max = 220

# the 153 start cells that the changed logic step predicts
[[goal]]
figure = "cells_removed"
max = 153

# start cells are held while the new logic is repaired
[[goal]]
figure = "cells_resized"
max = 0

# start cells are locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 220 new nets, 153 removed ones, and twice the 86 start nets whose pins change, clock leaves and scan nets included
[[goal]]
figure = "nets_rerouted"
max = 545

# END generated by flow/eco/frozen_config.py
