# Top-level sign-off of the SYSREF edge counter ECO

include = "signoff/lsync_top.limits.toml"
design = "eco/sysref_count/design.json"

[vars]
sram_views = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib"

# Layout results of the ECO
[files]
synth = "build/lsync_top_eco/synth.v"
def = "build/lsync_top_eco/final.def"
gds = "build/lsync_top_eco/final.gds"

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
# The start is the released top's routed database as make copied it. The 16 sysref_count flops are new
# sinks of the register bank's clock tree. The other cells under except are the released read multiplexer of
# access_rdata[15:0] with its buffers, which drive nothing once those inputs take the new cones, as the
# change list in build/lsync_top_eco/reports/eco_changes.rpt gives them.
[frozen]
start = "build/lsync_top_eco/start.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "u_reg_bank.sysref_count is the new counter, whose flops join existing clock leaves. Every other listed cell belongs to the old read multiplexer of access_rdata bits 0 to 15 and is removed because it drives nothing after the ECO."
except = [
  "u_reg_bank.sysref_count*",
  "_05517_", "_05532_", "_05538_", "_05542_", "_05545_", "_05546_", "_05558_", "_05572_",
  "_05573_", "_05575_", "_05576_", "_05581_", "_05582_", "_05583_", "_05584_", "_05585_",
  "_05586_", "_05592_", "_05620_", "_05621_", "_05635_", "_05639_", "_05644_", "_05647_",
  "_05650_", "_05654_", "_05658_", "_05659_", "_05664_", "_05665_", "_05668_", "_05676_",
  "_05678_", "_05680_", "_05681_", "_05683_", "_05685_", "_05686_", "_05687_", "_05689_",
  "_05692_", "_05694_", "_05695_", "_05696_", "_05697_", "_05698_", "_05699_", "_05700_",
  "_05702_", "_05705_", "_05707_", "_05708_", "_05709_", "_05711_", "_05712_", "_05713_",
  "_05714_", "_05716_", "_05718_", "_05719_", "_05720_", "_05721_", "_05722_", "_05723_",
  "_05724_", "_05725_", "_05727_", "_05730_", "_05731_", "_05732_", "_05733_", "_05734_",
  "_05735_", "_05737_", "_05740_", "_05741_", "_05742_", "_05743_", "_05744_", "_05746_",
  "_05747_", "_05752_", "_05753_", "_05754_", "_05755_", "_05756_", "_05757_", "_05758_",
  "_05762_", "_05763_", "_05764_", "_05765_", "_05766_", "_05767_", "_05768_", "_05772_",
  "_05773_", "_05774_", "_05775_", "_05776_", "_05777_", "_05778_", "_05779_", "_05780_",
  "_05782_", "_05783_", "_05784_", "_05785_", "_05788_", "_05792_", "_05793_", "_05794_",
  "_05795_", "_05797_", "_05798_", "_05799_", "_05800_", "_05802_", "_05803_", "_05804_",
  "_05805_", "_05807_", "_05808_", "_05809_", "_05810_", "fanout10883", "load_slew10256", "load_slew10257",
  "load_slew10892", "load_slew10893", "load_slew10962", "load_slew10964", "load_slew10965", "load_slew10966", "load_slew11005", "load_slew11006",
  "load_slew11007", "load_slew11014", "load_slew11065", "load_slew11066", "load_slew11067", "load_slew11068", "load_slew11069", "load_slew11070",
  "load_slew11071", "load_slew11342", "load_slew12765", "load_slew13714", "rebuffer2574", "rebuffer2575", "rebuffer2576", "rebuffer2577",
  "rebuffer2578", "rebuffer2591", "rebuffer3329", "rebuffer3352", "rebuffer3404", "rebuffer5116", "rebuffer5123", "rebuffer5724",
  "rebuffer5729", "rebuffer5817", "rebuffer5823", "rebuffer6320", "rebuffer6321", "rebuffer6327", "rebuffer6329", "rebuffer6330",
  "rebuffer7967", "rebuffer13272", "rebuffer13283", "rebuffer13284", "rebuffer13285", "rebuffer13286", "rebuffer13287", "rebuffer13300",
  "rebuffer13301", "rebuffer13329", "rebuffer13330", "rebuffer13337", "rebuffer14714", "rebuffer14724", "rebuffer14744", "rebuffer14745",
  "rebuffer14746", "rebuffer14747", "rebuffer14748", "rebuffer14749", "rebuffer14750", "rebuffer14753", "rebuffer14761", "rebuffer14762",
  "rebuffer14813", "rebuffer14814", "rebuffer14867", "rebuffer14868", "rebuffer14917", "rebuffer14918", "rebuffer15381", "rebuffer15382",
  "rebuffer15400", "rebuffer15417", "remap13399", "remap13407", "remap13408", "remap13527", "remap13528", "remap13530",
  "remap13531", "remap13532", "remap13538", "remap13539", "remap13562", "remap15183", "remap15204", "remap15214",
  "remap15224", "remap15225", "remap15433", "remap15434", "remap15435", "remap15436", "remap15437", "remap15438",
  "remap15439", "remap15440", "remap15455", "remap15456", "remap15457", "remap15458", "remap15459", "remap15460",
]

# ECO size, as derived in the specification (ECO: SYSREF edge counter, Physical change and targets)
[[goal]]
figure = "cells_added"
max = 378

[[goal]]
figure = "cells_removed"
max = 232

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1326
