# Top global placement

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

# Buffer the ports
# Ports under case analysis (scan_en, scan_mode, scan_in) are left alone here and get their trees at scan
# stitching.
buffer_ports

# Keep the lane input buffers in the north strip
# Each lane input is buffered right above its lane pin. The placer's density bins there are nearly filled
# by the lane, and without a fence it pushes these buffers up to 1 mm away into the clock channel.
set block [ord::get_db_block]
set core [$block getCoreArea]
set lane_top [$core yMin]
foreach inst [instances_of $lane_master] {
  set lane_top [expr {max($lane_top, [[$inst getBBox] yMax])}]
}
set region [odb::dbRegion_create $block north_strip]
odb::dbBox_create $region [$core xMin] $lane_top [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region north_strip]
set fenced 0
foreach port [get_ports $pins_lane] {
  foreach iterm [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
      incr fenced
    }
  }
}
flow::say "$fenced lane input buffers fenced in the north strip"

# Put the clk_qtr gate in the middle of the clock channel
# The gate is the root of the clk_qtr tree, which is planned from the same point as the clk_dev H-tree
# so that both reach the landing registers and the banks with equal insertion.
set gates [instances_of $clock_gate_cell]
if {[llength $gates] != 1} {
  error "the top holds [llength $gates] instances of $clock_gate_cell, not one"
}
set gate [lindex $gates 0]
set lane_foot [$core yMax]
set lane_west [$core xMax]
set lane_east [$core xMin]
foreach inst [instances_of $lane_master] {
  set box [$inst getBBox]
  set lane_foot [expr {min($lane_foot, [$box yMin])}]
  set lane_west [expr {min($lane_west, [$box xMin])}]
  set lane_east [expr {max($lane_east, [$box xMax])}]
}
set bank_top [$core yMin]
foreach inst [instances_of $bank_master] {
  set bank_top [expr {max($bank_top, [[$inst getBBox] yMax])}]
}
set channel_middle [expr {($lane_foot + $bank_top) / 2}]
set middle_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $channel_middle && $channel_middle < [$box yMax] && \
      [$box xMin] <= ($lane_west + $lane_east) / 2 && ($lane_west + $lane_east) / 2 < [$box xMax]} {
    set middle_row $row
  }
}
if {$middle_row eq ""} {
  error "no row crosses the middle of the clock channel"
}
set site_width [[$middle_row getSite] getWidth]
set row_box [$middle_row getBBox]
set gate_x [expr {[$row_box xMin] + (($lane_west + $lane_east) / 2 - [$row_box xMin]) / $site_width * $site_width}]
$gate setOrient [$middle_row getOrient]
$gate setLocation $gate_x [$row_box yMin]
$gate setPlacementStatus FIRM
flow::say [format "%s fixed at (%.2f %.2f)" [$gate getName] [flow::microns $gate_x] [flow::microns [$row_box yMin]]]

# Keep each lane's landing registers in the clock channel under it
# The lane's output budget allows for a short wire to registers right under the lane, and the clk_qtr
# tree is planned to reach them there. Left free, the placer draws them down towards the four banks that
# each of them feeds, up to 350 um from the lane.
foreach lane [instances_of $lane_master] {
  set name [$lane getName]
  set box [$lane getBBox]
  set region [odb::dbRegion_create $block landing_$name]
  odb::dbBox_create $region [$box xMin] $bank_top [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region landing_$name]
  set landing 0
  foreach register [get_fanout -from [get_pins $name/out_*] -endpoints_only -only_cells] {
    if {[get_full_name $register] ne "" && [get_property $register ref_name] eq $scan_flop} {
      $group addInst [$block findInst [get_full_name $register]]
      incr landing
    }
  }
  flow::say "$landing landing registers of $name fenced in the clock channel"
}

# Keep the clock, SYSREF and SYNC~ units in the south-west corner
# The clock plan treats them as one cluster beside the clock, SYSREF and SYNC~ pins, matched to the lanes
# from the far end of the tree. Their per-lane pipeline copies stay free to spread towards their lanes.
set bank_foot [$core yMax]
foreach inst [instances_of $bank_master] {
  set bank_foot [expr {min($bank_foot, [[$inst getBBox] yMin])}]
}
set region [odb::dbRegion_create $block corner_cluster]
odb::dbBox_create $region [$core xMin] [$core yMin] [expr {[$core xMin] + [flow::dbu $corner_cluster_span]}] \
  [expr {$bank_foot - [flow::dbu $macro_halo]}]
set group [odb::dbGroup_create $region corner_cluster]
set clustered 0
foreach register [get_cells -filter "ref_name == $scan_flop" $corner_units] {
  if {![string match *_pipe* [get_full_name $register]]} {
    $group addInst [$block findInst [get_full_name $register]]
    incr clustered
  }
}
flow::say "$clustered registers of [join $corner_units {, }] fenced in the south-west corner"

# Keep the register bank west of lane 0
# The west strip beside the SRAMs is only 70 um wide and holds the register port under its pins. The bank
# needs several times that area, so it stands in the free area west of lane 0, just north of the port,
# where the configuration bus turns into the clock channel. Its lane stages stay free and are placed along
# their routes after this stage.
set lane_west_edge [$core xMax]
foreach inst [instances_of $lane_master] {
  set lane_west_edge [expr {min($lane_west_edge, [[$inst getBBox] xMin])}]
}
set region [odb::dbRegion_create $block register_bank]
odb::dbBox_create $region [$core xMin] $lane_foot [expr {$lane_west_edge - [flow::dbu $macro_halo]}] \
  [expr {$lane_foot + [flow::dbu $register_bank_height]}]
set group [odb::dbGroup_create $region register_bank]
set banked 0
foreach register [get_cells -filter "ref_name == $scan_flop" $register_bank_units] {
  if {![string match $pipeline_shared_pattern [get_full_name $register]] && \
      ![string match $pipeline_lane_stages [get_full_name $register]]} {
    $group addInst [$block findInst [get_full_name $register]]
    incr banked
  }
}
flow::say [format "%d registers of %s fenced west of lane 0, %.0f um high" $banked $register_bank_units $register_bank_height]

global_placement -timing_driven -routability_driven -density $place_density

# Report placement timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage
