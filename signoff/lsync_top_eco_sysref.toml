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
# sinks of the register bank's clock tree. The other cells under except are the start cells of the old
# cones of access_rdata[15:0], which drive nothing once those inputs take the new cones. The changed logic
# step predicts them before any cell is placed, and the insertion fails if it removes any other cell.
# make eco-sysref-frozen writes the except list and the goals from that step, and make
# eco-sysref-frozen-check fails when they are stale.
[frozen]
start = "build/lsync_top_eco/start.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "u_reg_bank.sysref_count is the new counter, whose flops join existing clock leaves. Every other listed cell belongs to the old cones of access_rdata bits 0 to 15 and is removed because it drives nothing after the ECO."
# ECO size, as derived in the specification (ECO: SYSREF edge counter, Physical change and targets)
# BEGIN generated by flow/eco/frozen_config.py from the changed logic report; do not edit
except = [
  # new register u_reg_bank.sysref_count of the changed design, a scan flop on existing clock leaves
  "u_reg_bank.sysref_count*",
  # old cone of u_reg_bank.access_rdata[0], which drives nothing once the changed inputs take the new cones
  "_05517_",  # sg13g2_o21ai_1
  "_05532_",  # sg13g2_a21oi_1
  "_05542_",  # sg13g2_a21o_1
  "_05545_",  # sg13g2_nand2_2
  "_05546_",  # sg13g2_nand4_1
  "_05558_",  # sg13g2_a22oi_1
  "_05560_",  # sg13g2_o21ai_1
  "rebuffer13709",  # sg13g2_inv_2
  "rebuffer13710",  # sg13g2_inv_2
  "rebuffer6334",  # sg13g2_buf_2
  "remap14703",  # sg13g2_a22oi_1
  # old cone of u_reg_bank.access_rdata[10], which drives nothing once the changed inputs take the new cones
  "_05752_",  # sg13g2_a22oi_1
  "_05753_",  # sg13g2_a22oi_1
  "_05754_",  # sg13g2_and2_2
  "_05755_",  # sg13g2_a221oi_1
  "_05756_",  # sg13g2_and4_1
  "_05757_",  # sg13g2_a22oi_1
  "_05758_",  # sg13g2_o21ai_1
  "_05759_",  # sg13g2_a22oi_1
  "_05760_",  # sg13g2_inv_2
  "load_slew10816",  # sg13g2_buf_2
  "load_slew11058",  # sg13g2_buf_1
  "load_slew8803",  # sg13g2_buf_2
  "rebuffer13067",  # sg13g2_buf_1
  "rebuffer13072",  # sg13g2_buf_1
  "rebuffer13093",  # sg13g2_buf_1
  "rebuffer13620",  # sg13g2_inv_2
  "rebuffer13621",  # sg13g2_inv_1
  "rebuffer2580",  # sg13g2_buf_2
  "rebuffer3415",  # sg13g2_buf_2
  "rebuffer6268",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata[11], which drives nothing once the changed inputs take the new cones
  "_05762_",  # sg13g2_a22oi_1
  "_05763_",  # sg13g2_a22oi_1
  "_05764_",  # sg13g2_and2_1
  "_05765_",  # sg13g2_a221oi_1
  "_05767_",  # sg13g2_a22oi_1
  "_05768_",  # sg13g2_o21ai_1
  "_05769_",  # sg13g2_a22oi_1
  "_05770_",  # sg13g2_inv_2
  "load_slew11059",  # sg13g2_buf_1
  "load_slew11583",  # sg13g2_buf_1
  "load_slew8824",  # sg13g2_buf_1
  "rebuffer13622",  # sg13g2_inv_2
  "rebuffer13623",  # sg13g2_inv_1
  "rebuffer14302",  # sg13g2_inv_2
  "rebuffer2581",  # sg13g2_buf_1
  "rebuffer3448",  # sg13g2_buf_2
  "rebuffer7521",  # sg13g2_buf_1
  "remap14716",  # sg13g2_inv_4
  "remap14717",  # sg13g2_and4_1
  # old cone of u_reg_bank.access_rdata[12], which drives nothing once the changed inputs take the new cones
  "_05772_",  # sg13g2_a22oi_1
  "_05773_",  # sg13g2_a22oi_1
  "_05774_",  # sg13g2_and2_1
  "_05775_",  # sg13g2_a221oi_1
  "_05777_",  # sg13g2_a22oi_1
  "_05778_",  # sg13g2_o21ai_1
  "load_slew11060",  # sg13g2_buf_1
  "load_slew8825",  # sg13g2_buf_2
  "load_slew9290",  # sg13g2_buf_2
  "rebuffer14304",  # sg13g2_inv_2
  "rebuffer14898",  # sg13g2_inv_2
  "rebuffer14899",  # sg13g2_inv_1
  "rebuffer2582",  # sg13g2_buf_2
  "remap14718",  # sg13g2_inv_8
  "remap14719",  # sg13g2_and4_1
  "remap14730",  # sg13g2_a22oi_1
  "remap14731",  # sg13g2_inv_2
  # old cone of u_reg_bank.access_rdata[13], which drives nothing once the changed inputs take the new cones
  "_05782_",  # sg13g2_a22oi_1
  "_05783_",  # sg13g2_a22oi_1
  "_05784_",  # sg13g2_and2_1
  "_05785_",  # sg13g2_a221oi_1
  "_05786_",  # sg13g2_and4_1
  "_05787_",  # sg13g2_a22oi_1
  "_05788_",  # sg13g2_o21ai_1
  "_05789_",  # sg13g2_a22oi_1
  "_05790_",  # sg13g2_inv_2
  "load_slew11061",  # sg13g2_buf_1
  "load_slew9291",  # sg13g2_buf_2
  "rebuffer12824",  # sg13g2_buf_2
  "rebuffer14286",  # sg13g2_inv_4
  "rebuffer14287",  # sg13g2_inv_4
  "rebuffer2583",  # sg13g2_buf_1
  "rebuffer6271",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata[14], which drives nothing once the changed inputs take the new cones
  "_05792_",  # sg13g2_a22oi_1
  "_05793_",  # sg13g2_a22oi_1
  "_05794_",  # sg13g2_nor2b_2
  "_05795_",  # sg13g2_a221oi_1
  "_05797_",  # sg13g2_a22oi_1
  "_05799_",  # sg13g2_a22oi_1
  "_05800_",  # sg13g2_inv_2
  "load_slew10760",  # sg13g2_buf_1
  "load_slew10817",  # sg13g2_buf_1
  "load_slew11062",  # sg13g2_buf_1
  "load_slew8472",  # sg13g2_buf_2
  "load_slew9294",  # sg13g2_buf_2
  "rebuffer13094",  # sg13g2_buf_1
  "rebuffer14306",  # sg13g2_inv_2
  "rebuffer14307",  # sg13g2_inv_2
  "rebuffer2584",  # sg13g2_buf_2
  "remap13178",  # sg13g2_nand2_2
  "remap13282",  # sg13g2_nand4_1
  "remap13283",  # sg13g2_nand2b_1
  # old cone of u_reg_bank.access_rdata[15], which drives nothing once the changed inputs take the new cones
  "_05802_",  # sg13g2_a22oi_1
  "_05803_",  # sg13g2_a22oi_1
  "_05804_",  # sg13g2_and2_1
  "_05805_",  # sg13g2_a221oi_1
  "_05806_",  # sg13g2_and4_1
  "_05807_",  # sg13g2_a22oi_1
  "_05808_",  # sg13g2_o21ai_1
  "_05809_",  # sg13g2_a22oi_1
  "_05810_",  # sg13g2_inv_2
  "load_slew10761",  # sg13g2_buf_2
  "load_slew10818",  # sg13g2_buf_1
  "load_slew11063",  # sg13g2_buf_2
  "load_slew11064",  # sg13g2_buf_2
  "load_slew8473",  # sg13g2_buf_2
  "load_slew9295",  # sg13g2_buf_2
  "rebuffer13111",  # sg13g2_buf_1
  "rebuffer14960",  # sg13g2_inv_2
  "rebuffer14961",  # sg13g2_inv_2
  "rebuffer2585",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata[1], which drives nothing once the changed inputs take the new cones
  "_05572_",  # sg13g2_nor2b_1
  "_05573_",  # sg13g2_o21ai_1
  "_05575_",  # sg13g2_a22oi_1
  "_05576_",  # sg13g2_inv_1
  "_05578_",  # sg13g2_and2_1
  "_05581_",  # sg13g2_o21ai_1
  "_05582_",  # sg13g2_nand2_1
  "_05583_",  # sg13g2_nor2_1
  "_05584_",  # sg13g2_nand2_1
  "_05585_",  # sg13g2_a221oi_1
  "_05586_",  # sg13g2_a21oi_1
  "_05592_",  # sg13g2_o21ai_1
  "rebuffer2736",  # sg13g2_buf_2
  "rebuffer2737",  # sg13g2_buf_2
  "rebuffer3263",  # sg13g2_buf_1
  "rebuffer6337",  # sg13g2_buf_2
  "remap15009",  # sg13g2_o21ai_1
  "remap15011",  # sg13g2_nand2_1
  "remap15038",  # sg13g2_or2_1
  # old cone of u_reg_bank.access_rdata[2], which drives nothing once the changed inputs take the new cones
  "_05621_",  # sg13g2_a22oi_1
  "_05622_",  # sg13g2_o21ai_1
  "_05635_",  # sg13g2_a22oi_1
  "_05639_",  # sg13g2_a22oi_1
  "_05643_",  # sg13g2_a22oi_1
  "_05644_",  # sg13g2_nand4_1
  "_05645_",  # sg13g2_or2_1
  "_05647_",  # sg13g2_a22oi_1
  "_05650_",  # sg13g2_o21ai_1
  "load_slew10806",  # sg13g2_buf_2
  "load_slew10807",  # sg13g2_buf_1
  "load_slew10808",  # sg13g2_buf_2
  "load_slew10913",  # sg13g2_buf_2
  "rebuffer14982",  # sg13g2_inv_2
  "rebuffer14983",  # sg13g2_inv_4
  "rebuffer2751",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata[3], which drives nothing once the changed inputs take the new cones
  "_05654_",  # sg13g2_a22oi_1
  "_05658_",  # sg13g2_a22oi_1
  "_05664_",  # sg13g2_a22oi_1
  "load_slew10809",  # sg13g2_buf_2
  "load_slew10810",  # sg13g2_buf_2
  "rebuffer13632",  # sg13g2_inv_1
  "rebuffer13633",  # sg13g2_inv_2
  "rebuffer14384",  # sg13g2_inv_2
  "rebuffer7472",  # sg13g2_buf_1
  "remap13165",  # sg13g2_and2_1
  "remap13171",  # sg13g2_and2_2
  "remap13174",  # sg13g2_o21ai_1
  "remap13180",  # sg13g2_a22oi_1
  "remap13272",  # sg13g2_a21oi_1
  "remap14721",  # sg13g2_nand3_1
  "remap14722",  # sg13g2_or2_2
  "remap14744",  # sg13g2_inv_1
  "remap14745",  # sg13g2_a21o_2
  # old cone of u_reg_bank.access_rdata[4], which drives nothing once the changed inputs take the new cones
  "_05680_",  # sg13g2_a22oi_1
  "_05681_",  # sg13g2_a22oi_1
  "_05683_",  # sg13g2_a22oi_1
  "_05685_",  # sg13g2_a22oi_1
  "_05686_",  # sg13g2_nand3_1
  "_05687_",  # sg13g2_a22oi_1
  "_05689_",  # sg13g2_o21ai_1
  "load_slew8486",  # sg13g2_buf_2
  "rebuffer13069",  # sg13g2_buf_2
  "rebuffer13079",  # sg13g2_buf_2
  "rebuffer15029",  # sg13g2_inv_1
  "rebuffer15030",  # sg13g2_inv_4
  "rebuffer3384",  # sg13g2_buf_2
  "remap13274",  # sg13g2_and4_1
  "remap14699",  # sg13g2_a22oi_1
  # old cone of u_reg_bank.access_rdata[5], which drives nothing once the changed inputs take the new cones
  "_05694_",  # sg13g2_a22oi_1
  "_05695_",  # sg13g2_a22oi_1
  "_05696_",  # sg13g2_a22oi_1
  "_05697_",  # sg13g2_and4_1
  "_05698_",  # sg13g2_a22oi_1
  "_05699_",  # sg13g2_a22oi_1
  "_05705_",  # sg13g2_o21ai_1
  "load_slew10916",  # sg13g2_buf_2
  "rebuffer12990",  # sg13g2_buf_1
  "rebuffer13634",  # sg13g2_inv_1
  "rebuffer13635",  # sg13g2_inv_1
  "rebuffer14281",  # sg13g2_inv_2
  "rebuffer14282",  # sg13g2_inv_2
  "rebuffer15031",  # sg13g2_buf_4
  "remap13173",  # sg13g2_a22oi_1
  "remap14714",  # sg13g2_and2_1
  "remap14715",  # sg13g2_nand2_2
  # old cone of u_reg_bank.access_rdata[6], which drives nothing once the changed inputs take the new cones
  "_05707_",  # sg13g2_a22oi_1
  "_05708_",  # sg13g2_a22oi_1
  "_05709_",  # sg13g2_a22oi_1
  "_05710_",  # sg13g2_and4_2
  "_05711_",  # sg13g2_a22oi_1
  "_05712_",  # sg13g2_a22oi_1
  "_05713_",  # sg13g2_nand3_1
  "_05714_",  # sg13g2_a22oi_1
  "_05716_",  # sg13g2_o21ai_1
  "load_slew10811",  # sg13g2_buf_2
  "rebuffer12998",  # sg13g2_buf_1
  "rebuffer13070",  # sg13g2_buf_2
  "rebuffer14283",  # sg13g2_inv_2
  "rebuffer14284",  # sg13g2_inv_8
  "rebuffer14979",  # sg13g2_inv_2
  "rebuffer14980",  # sg13g2_inv_8
  # old cone of u_reg_bank.access_rdata[7], which drives nothing once the changed inputs take the new cones
  "_05718_",  # sg13g2_a22oi_1
  "_05719_",  # sg13g2_a22oi_1
  "_05720_",  # sg13g2_a22oi_1
  "_05721_",  # sg13g2_and4_1
  "_05722_",  # sg13g2_a22oi_1
  "_05724_",  # sg13g2_nand3_1
  "_05727_",  # sg13g2_o21ai_1
  "load_slew10812",  # sg13g2_buf_1
  "load_slew10813",  # sg13g2_buf_2
  "load_slew10917",  # sg13g2_buf_2
  "rebuffer13636",  # sg13g2_inv_1
  "rebuffer13637",  # sg13g2_inv_1
  "rebuffer14366",  # sg13g2_inv_1
  "rebuffer14367",  # sg13g2_inv_4
  "remap13167",  # sg13g2_a22oi_1
  "remap13176",  # sg13g2_a22oi_1
  # old cone of u_reg_bank.access_rdata[8], which drives nothing once the changed inputs take the new cones
  "_05728_",  # sg13g2_nand2_2
  "_05730_",  # sg13g2_a221oi_1
  "_05731_",  # sg13g2_a22oi_1
  "_05732_",  # sg13g2_a22oi_1
  "_05733_",  # sg13g2_a22oi_1
  "_05735_",  # sg13g2_a22oi_1
  "_05737_",  # sg13g2_o21ai_1
  "load_slew10814",  # sg13g2_buf_2
  "rebuffer13080",  # sg13g2_buf_1
  "rebuffer14342",  # sg13g2_inv_2
  "rebuffer14343",  # sg13g2_inv_4
  "rebuffer2762",  # sg13g2_buf_2
  "remap13275",  # sg13g2_and2_1
  "remap13276",  # sg13g2_nand3_1
  "remap15036",  # sg13g2_nand2_1
  # old cone of u_reg_bank.access_rdata[9], which drives nothing once the changed inputs take the new cones
  "_05740_",  # sg13g2_a22oi_1
  "_05741_",  # sg13g2_a22oi_1
  "_05742_",  # sg13g2_and2_2
  "_05743_",  # sg13g2_a221oi_1
  "_05744_",  # sg13g2_and4_1
  "_05746_",  # sg13g2_a22oi_1
  "_05747_",  # sg13g2_o21ai_1
  "load_slew10815",  # sg13g2_buf_1
  "rebuffer13065",  # sg13g2_buf_1
  "rebuffer13071",  # sg13g2_buf_1
  "rebuffer13084",  # sg13g2_buf_1
  "rebuffer13092",  # sg13g2_buf_1
  "rebuffer2597",  # sg13g2_buf_1
  "rebuffer2763",  # sg13g2_buf_2
  "rebuffer3403",  # sg13g2_buf_2
  "rebuffer6267",  # sg13g2_buf_1
  "remap14728",  # sg13g2_a22oi_1
  "remap14729",  # sg13g2_inv_2
  # old cone of u_reg_bank.access_rdata bits 9, 12, which drives nothing once the changed inputs take the new cones
  "rebuffer15041",  # sg13g2_inv_1
  # old cone of u_reg_bank.access_rdata bits 8, 9, 10, 13, which drives nothing once the changed inputs take the new cones
  "rebuffer7894",  # sg13g2_buf_2
  "rebuffer7895",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata bits 2, 3, 7, 10, which drives nothing once the changed inputs take the new cones
  "rebuffer15015",  # sg13g2_inv_2
  # old cone of u_reg_bank.access_rdata bits 11, 12, 14, 15, which drives nothing once the changed inputs take the new cones
  "rebuffer5258",  # sg13g2_buf_2
  "rebuffer5259",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 9, 11, 14, 15, which drives nothing once the changed inputs take the new cones
  "fanout10710",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata bits 4, 5, 6, 7, which drives nothing once the changed inputs take the new cones
  "load_slew10679",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 11, 12, 13, 14, 15, which drives nothing once the changed inputs take the new cones
  "rebuffer13056",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 2, 4, 5, 6, 7, which drives nothing once the changed inputs take the new cones
  "load_slew10714",  # sg13g2_buf_1
  # old cone of u_reg_bank.access_rdata bits 9, 10, 11, 13, 14, 15, which drives nothing once the changed inputs take the new cones
  "fanout10918",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 2, 3, 7, 8, 9, 10, which drives nothing once the changed inputs take the new cones
  "fanout10389",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 3, 4, 7, 8, 9, 10, which drives nothing once the changed inputs take the new cones
  "rebuffer13055",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 2, 4, 5, 6, 7, 8, which drives nothing once the changed inputs take the new cones
  "rebuffer5735",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 2, 4, 7, 8, 9, 10, 13, which drives nothing once the changed inputs take the new cones
  "fanout10747",  # sg13g2_buf_2
  # old cone of u_reg_bank.access_rdata bits 5, 6, 11, 12, 13, 14, 15, which drives nothing once the changed inputs take the new cones
  "_05692_",  # sg13g2_nor2_1
  "rebuffer14943",  # sg13g2_inv_4
  "rebuffer14944",  # sg13g2_inv_4
  "rebuffer15016",  # sg13g2_inv_4
  # old cone of u_reg_bank.access_rdata bits 3, 5, 6, 11, 12, 14, 15, which drives nothing once the changed inputs take the new cones
  "_05665_",  # sg13g2_nor2_1
  "remap15008",  # sg13g2_and3_2
  # old cone of u_reg_bank.access_rdata bits 2, 5, 6, 11, 12, 13, 14, 15, which drives nothing once the changed inputs take the new cones
  "_05620_",  # sg13g2_nor2_1
  "rebuffer5130",  # sg13g2_buf_2
]

# 16 new registers, 234 copied gates and 0 tie cells, and up to 269 repair buffers: one for each of the 144 removed buffers and inverters, and one for every two copied cells
[[goal]]
figure = "cells_added"
max = 519

# the 294 start cells that the changed logic step predicts
[[goal]]
figure = "cells_removed"
max = 294

# start cells are held while the new logic is repaired
[[goal]]
figure = "cells_resized"
max = 0

# start cells are locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# 519 new nets, 294 removed ones, and twice the 396 start nets whose pins change, clock leaves and scan nets included
[[goal]]
figure = "nets_rerouted"
max = 1605

# END generated by flow/eco/frozen_config.py
