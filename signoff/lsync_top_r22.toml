# Top-level sign-off, release 2.2

include = "signoff/lsync_top.limits.toml"
design = "designs/lsync_top_r22.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results of the ECO
# The synthesized netlist is the patched RTL's, against which equiv proves the changed layout.
[files]
synth = "build/r21/lsync_top_r22/synth.v"
def = "build/r21/lsync_top_r22/final.def"
gds = "build/r21/lsync_top_r22/final.gds"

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
lef = "build/r21/lsync_lane/lsync_lane.lef"
gds = "build/r21/lsync_lane/final.gds"
report = "build/r21/lsync_lane/signoff/report.json"
[macro.lib]
slow_1p08V_125C = "build/r21/lsync_lane/lsync_lane_slow_1p08V_125C.lib"
typ_1p20V_25C = "build/r21/lsync_lane/lsync_lane_typ_1p20V_25C.lib"
fast_1p32V_m40C = "build/r21/lsync_lane/lsync_lane_fast_1p32V_m40C.lib"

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
# The start is release 2.1's routed top as make copied it. The correction claims one spare NOR and changes
# wiring alone, so every cell keeps its place and master, fill included.
[frozen]
start = "build/r21/lsync_top_r22/start.def"
keep = ["base_layers", "pins", "outline"]
reason = "A metal-only change: the spare NOR that it claims was placed with the logic of release 2.1, and only the nets that join it are routed again."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# 2 new nets, the NOR's A input and its output, and the 3 start nets whose pins change: the low tie of the
# claimed spare's group, the aligning edge and the boundary strobe
[[goal]]
figure = "nets_rerouted"
max = 5
