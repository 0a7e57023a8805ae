# Top global placement

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common place.tcl]

open_stage
set_routing_layers -signal $route_layer_bottom-$route_layer_top

buffer_ports_and_ties $tie_cells $tie_separation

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

# Keep the next-state logic with its register
# The hold multiplexer and inverter before each landing register and block time are otherwise drawn to
# their select lines in the bank channel, so the data crossed set A twice, down and up again. They join the
# fence of the register that they feed.
proc fence_input_logic {group registers levels} {
  global block scan_flop
  set joined 0
  foreach register $registers {
    foreach cell [get_fanin -to [get_pins [get_full_name $register]/D] -only_cells -levels $levels] {
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || \
          [[$inst getMaster] getName] eq $scan_flop || [string match u_* [$inst getName]]} {
        continue
      }
      $group addInst $inst
      incr joined
    }
  }
  return $joined
}

# Find the bank channel
set bank_boxes [lmap inst [instances_of $bank_master] {$inst getBBox}]
set set_a_foot [tcl::mathfunc::max {*}[lmap box $bank_boxes {$box yMin}]]
set set_b_top [tcl::mathfunc::min {*}[lmap box $bank_boxes {$box yMax}]]
set channel_foot [expr {$set_b_top + [flow::dbu $macro_halo]}]
set channel_head [expr {$set_a_foot - [flow::dbu $macro_halo]}]

# Collect the registers that a lane's pins feed
proc landing_registers {lane patterns} {
  global scan_flop
  set registers {}
  foreach register [get_fanout -from [get_pins [lmap pattern $patterns {string cat [$lane getName]/ $pattern}]]       -endpoints_only -only_cells] {
    if {[get_full_name $register] ne "" && [get_property $register ref_name] eq $scan_flop} {
      lappend registers $register
    }
  }
  return $registers
}

proc fence_registers {group registers} {
  global block
  foreach register $registers {
    $group addInst [$block findInst [get_full_name $register]]
  }
  return [llength $registers]
}

# Land each lane's data in the bank channel under its pins
# The data registers feed rotation multiplexers along the whole bank channel. Left in the clock channel,
# each bit crossed set A once for every bank that it reached, and the crossings overfilled TopMetal1 there.
# The lane spreads these pins along its south edge, and a band under them holds the registers, so a bit
# crosses set A once on a two-pin wire of about 250 um, on a track of its own.
set landing_boxes {}
set middle [expr {($channel_foot + $channel_head) / 2}]
set half_height [expr {[flow::dbu $landing_height] / 2}]
foreach lane [instances_of $lane_master] {
  set name [$lane getName]
  set pin_xs {}
  foreach iterm [$lane getITerms] {
    foreach pattern $landing_data_pins {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
        break
      }
    }
  }
  set x0 [expr {[tcl::mathfunc::min {*}$pin_xs] - [flow::dbu $landing_margin]}]
  set x1 [expr {[tcl::mathfunc::max {*}$pin_xs] + [flow::dbu $landing_margin]}]
  lappend landing_boxes [list $x0 $x1]
  set region [odb::dbRegion_create $block landing_$name]
  odb::dbBox_create $region $x0 [expr {$middle - $half_height}] $x1 [expr {$middle + $half_height}]
  set group [odb::dbGroup_create $region landing_$name]
  set registers [landing_registers $lane $landing_data_pins]
  flow::say [format "%d data registers of %s fenced in the bank channel from x = %.0f to %.0f um" \
    [fence_registers $group $registers] $name [flow::microns $x0] [flow::microns $x1]]
  flow::say "[fence_input_logic $group $registers $landing_logic_levels] gates before them fenced with them"
}

# Keep each lane's time registers in the clock channel under it
# Only the block time, in the register bank, reads them, so they need not cross set A.
foreach lane [instances_of $lane_master] {
  set name [$lane getName]
  set box [$lane getBBox]
  set region [odb::dbRegion_create $block time_$name]
  odb::dbBox_create $region [$box xMin] $bank_top [$box xMax] [$box yMin]
  set group [odb::dbGroup_create $region time_$name]
  set registers [landing_registers $lane $landing_time_pins]
  flow::say "[fence_registers $group $registers] time registers of $name fenced in the clock channel"
  flow::say "[fence_input_logic $group $registers $landing_logic_levels] gates before them fenced with them"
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
# The west strip beside the SRAMs holds the register port under its pins, and the bank needs several times
# its area, so it stands in the free area west of lane 0, just north of the port, where the configuration
# bus turns into the clock channel. The corner turn's block times, which only the bank reads, stand with it
# rather than in the bank channel. The bank's lane stages stay free and are placed along their routes after
# this stage.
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
set registers [get_cells -filter "ref_name == $scan_flop" $block_time_units]
flow::say "[fence_input_logic $group $registers $landing_logic_levels] gates before the block times fenced with them"

# Keep the corner turn in the bank channel
# Above and below the SRAM rows only TopMetal1 crosses the macros, which carries a few hundred wires per
# column. The rotation, bank write and read registers and the serializer therefore all stand in the bank
# channel between the SRAM pins, so that only the landing data crosses set A and only the beamformer port
# crosses set B. The block times stay out: they come from the landing registers and go to the register
# bank, both north of set A.
# The landing fences are cut out of the channel, because a fence keeps every other cell out.
set region [odb::dbRegion_create $block bank_channel]
set band_foot [expr {$middle - $half_height}]
set band_head [expr {$middle + $half_height}]
odb::dbBox_create $region [$core xMin] $channel_foot [$core xMax] $band_foot
odb::dbBox_create $region [$core xMin] $band_head [$core xMax] $channel_head
set west [$core xMin]
foreach span [lsort -integer -index 0 $landing_boxes] {
  odb::dbBox_create $region $west $band_foot [lindex $span 0] $band_head
  set west [lindex $span 1]
}
odb::dbBox_create $region $west $band_foot [$core xMax] $band_head
set group [odb::dbGroup_create $region bank_channel]
set channel_area 0.0
foreach cell [get_cells $bank_channel_units] {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string match $bank_channel_exclude [$inst getName]]} {
    continue
  }
  $group addInst $inst
  set channel_area [expr {$channel_area + [flow::microns [[$inst getMaster] getWidth]] * [flow::microns [[$inst getMaster] getHeight]]}]
}

# Take in the corner turn's unnamed logic
# Synthesis leaves most gates without their module's name. A free gate joins the bank channel when more
# of its neighbours on small nets are in the bank channel or are SRAMs than are fenced elsewhere or named
# after another unit, and the rounds repeat while gates join.
proc fenced_elsewhere {inst group} {
  set fence [$inst getGroup]
  if {$fence ne "NULL"} {
    return [expr {$fence ne $group}]
  }
  return [expr {[[$inst getMaster] isBlock] || [string match u_* [$inst getName]]}]
}
for {set round 0} {$round < $bank_channel_rounds} {incr round} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [string match u_* [$inst getName]]} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $bank_channel_net_limit} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[$neighbour getGroup] eq $group || [[$neighbour getMaster] getName] eq $bank_master} {
          incr inside
        } elseif {[fenced_elsewhere $neighbour $group]} {
          incr outside
        }
      }
    }
    if {$inside > $outside} {
      lappend joined $inst
    }
  }
  foreach inst $joined {
    $group addInst $inst
    set channel_area [expr {$channel_area + [flow::microns [[$inst getMaster] getWidth]] * [flow::microns [[$inst getMaster] getHeight]]}]
  }
  if {![llength $joined]} {
    break
  }
}
flow::say [format "%d cells of %s and their logic fenced in the bank channel, %.0f um2 in %.0f um2" [llength [$group getInsts]] \
  $bank_channel_units $channel_area [expr {[flow::microns [$core dx]] * [flow::microns [expr {$channel_head - $channel_foot}]]}]]

global_placement -timing_driven -routability_driven -density $place_density

# Lift the fences
# A fence keeps every other cell out, so cells that repair, the clock tree and the pipeline stages add
# later would be pushed out of the channels and across the SRAM rows. The fences only steer global
# placement, and legalization keeps the cells near where it put them.
set fences [lmap region [$block getRegions] {$region getName}]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
flow::say "fences lifted after global placement: [join $fences {, }]"

report_placed_timing

save_stage
