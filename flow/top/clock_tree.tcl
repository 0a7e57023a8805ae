# Top clock tree

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

open_corners [flow::env FLOW_SDC] 0
set_routing_layers -signal $route_layer_bottom-$route_layer_top
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Place a fixed clock cell on the nearest row
proc place_clock_cell {master_name name point} {
  global block db
  lassign $point x y
  set master [$db findMaster $master_name]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + [$master getWidth] > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    error "no row takes $name at [flow::microns $x] [flow::microns $y]"
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]

  # Step east past fixed cells already on the spot
  set moved 1
  while {$moved} {
    set moved 0
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] ni {FIRM LOCKED} || [[$other getMaster] isBlock]} {
        continue
      }
      set near [$other getBBox]
      if {[$near yMin] < [$box yMax] && [$box yMin] < [$near yMax] && [$near xMin] < $x + [$master getWidth] && $x < [$near xMax]} {
        set x [expr {[$box xMin] + (([$near xMax] - [$box xMin] + $site - 1) / $site) * $site}]
        set moved 1
      }
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

# Name each new net after the cell that drives it, since a netlist cannot give a cell and a wire one name
proc clock_net {name} {
  return [odb::dbNet_create [ord::get_db_block] ${name}_out]
}

# Find the clock roots
# The clk_dev root multiplexer drives every lane clock pin, the top's clk_dev registers and the clk_qtr gate.
set lanes [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} [instances_of $lane_master]]
set lane_pins [lmap lane $lanes {$lane findITerm clk_dev}]
set root_net [[lindex $lane_pins 0] getNet]
set root_driver [driver_of $root_net]
foreach pin $lane_pins {
  if {[$pin getNet] ne $root_net} {
    error "[[$pin getInst] getName] takes its clock from [[$pin getNet] getName], not [$root_net getName]"
  }
}
set gate [lindex [instances_of $clock_gate_cell] 0]
set mgmt_mux [lsearch -inline -all [lmap inst [$block getInsts] {$inst getName}] $clock_mgmt_mux]
if {[llength $mgmt_mux] != 1} {
  error "expected one clk_mgmt root multiplexer, found [llength $mgmt_mux]"
}
set mgmt_net [[[[$block findInst [lindex $mgmt_mux 0]] findITerm X] getNet] getName]
flow::say "clk_dev root [[$root_driver getInst] getName], [llength [$root_net getITerms]] pins on [$root_net getName]"

# Measure the floorplan
set lane_foot [tcl::mathfunc::min {*}[lmap lane $lanes {[$lane getBBox] yMin}]]
set bank_top [tcl::mathfunc::max {*}[lmap inst [instances_of $bank_master] {[$inst getBBox] yMax}]]
set channel_y [expr {($lane_foot + $bank_top) / 2}]
set middle_x [expr {([[[lindex $lanes 0] getBBox] xMin] + [[[lindex $lanes end] getBBox] xMax]) / 2}]
set west_x [expr {[$core xMin] + [flow::dbu [expr {$west_strip / 2}]]}]
set pin_xs [lmap pin $lane_pins {lindex [center $pin] 0}]

# Free the root net
# Every sink leaves the root net, which then drives the trunk alone.
set top_sinks {}
foreach iterm [$root_net getITerms] {
  if {$iterm ne $root_driver} {
    if {[$iterm getInst] ne $gate && [lsearch -exact $lane_pins $iterm] < 0} {
      lappend top_sinks $iterm
    }
    $iterm disconnect
  }
}
[$gate findITerm CLK] disconnect

# Repeat a net along a path
# The repeaters and their nets join the lists of cells and nets that are kept as built, and the last net
# is returned.
proc run_trunk {prefix net path repeaters} {
  global trunk_buffer clock_cells clock_nets
  set length [route_length $path]
  for {set index 1} {$index <= $repeaters} {incr index} {
    set inst [place_clock_cell $trunk_buffer ${prefix}_$index [point_at $path [expr {$length * $index / $repeaters}]]]
    [$inst findITerm A] connect $net
    set net [clock_net ${prefix}_$index]
    [$inst findITerm X] connect $net
    lappend clock_cells $inst
    lappend clock_nets $net
  }
  return $net
}

# Build the trunk
# The trunk runs north up the west strip and east along the clock channel to its middle, with a repeater
# at every equal share of its length, the last of them at the middle.
set start [center [$root_driver getInst]]
set path [list $start [list $west_x [lindex $start 1]] [list $west_x $channel_y] [list $middle_x $channel_y]]
set length [route_length $path]
set repeaters [expr {int(ceil(double($length) / [flow::dbu $trunk_spacing]))}]
set clock_cells {}
set clock_nets [list $root_net]
set h_root_net [run_trunk clock_trunk $root_net $path $repeaters]
flow::say [format "trunk of %.0f um with %d repeaters of %s" [flow::microns $length] $repeaters $trunk_buffer]

# Build the H-tree
# Each half of the row gets a branch buffer midway between its two lanes, and each lane a leaf buffer under
# its clock pin, so every lane pin sits behind equal wire lengths. Beside each leaf buffer a tap buffer feeds
# the top's own registers nearest to it.
set branch_nets {}
foreach side {west east} pair {{0 1} {2 3}} {
  set x [expr {([lindex $pin_xs [lindex $pair 0]] + [lindex $pin_xs [lindex $pair 1]]) / 2}]
  set inst [place_clock_cell $trunk_buffer clock_branch_$side [list $x $channel_y]]
  [$inst findITerm A] connect $h_root_net
  set net [clock_net clock_branch_$side]
  [$inst findITerm X] connect $net
  lappend clock_cells $inst
  lappend clock_nets $net
  foreach index $pair {
    set x [lindex $pin_xs $index]
    set leaf [place_clock_cell $leaf_buffer clock_lane_$index [list [expr {$x - [flow::dbu $leaf_offset]}] $channel_y]]
    [$leaf findITerm A] connect $net
    set leaf_net [clock_net clock_lane_$index]
    [$leaf findITerm X] connect $leaf_net
    [lindex $lane_pins $index] connect $leaf_net
    set tap [place_clock_cell $leaf_buffer clock_tap_$index [list [expr {$x + [flow::dbu $leaf_offset]}] $channel_y]]
    [$tap findITerm A] connect $net
    set tap_net [clock_net clock_tap_$index]
    [$tap findITerm X] connect $tap_net
    lappend clock_cells $leaf $tap
    lappend clock_nets $leaf_net
    set tap_nets($index) $tap_net
    set tap_cells($index) $tap
    set leaf_cells($index) $leaf
  }
}

# Hang the top's registers on the taps
# Each register takes the tap of the nearest lane, so the near clusters in the south-west corner and on the
# west edge are clocked from the far end of the tree like lane 0.
foreach iterm $top_sinks {
  set x [lindex [center [$iterm getInst]] 0]
  set nearest 0
  for {set index 1} {$index < [llength $pin_xs]} {incr index} {
    if {abs($x - [lindex $pin_xs $index]) < abs($x - [lindex $pin_xs $nearest])} {
      set nearest $index
    }
  }
  $iterm connect $tap_nets($nearest)
}
foreach index [lsort -integer [array names tap_nets]] {
  flow::say "tap $index drives [expr {[llength [$tap_nets($index) getITerms]] - 1}] registers of the top"
}

# Feed the clk_qtr gate
# The gate stands at the middle of the channel and takes its clock from the H-tree root through its own tap.
lassign [center $gate] gate_x gate_y
set gate_tap [place_clock_cell $leaf_buffer clock_tap_gate [list [expr {$gate_x - [flow::dbu $leaf_offset]}] $gate_y]]
[$gate_tap findITerm A] connect $h_root_net
set gate_net [clock_net clock_tap_gate]
[$gate_tap findITerm X] connect $gate_net
[$gate findITerm CLK] connect $gate_net
set gate_output [[[$gate findITerm GCLK] getNet] getName]

# Run the clk_mgmt root beside the clk_dev trunk
# In shift mode scan_clk drives both roots, and the register port's paths between them hold only if both
# trees arrive together. Delay cells match them before routing but scale apart from wire afterwards, so
# clk_mgmt follows the same path with the same repeaters up to a tap beside tap 0, which clocks the register
# port's clk_dev side.
set mgmt_root [$block findNet $mgmt_net]
set mgmt_driver [driver_of $mgmt_root]
set mgmt_sinks {}
foreach iterm [$mgmt_root getITerms] {
  if {$iterm ne $mgmt_driver} {
    lappend mgmt_sinks $iterm
    $iterm disconnect
  }
}
set mgmt_start [center [$mgmt_driver getInst]]
set mgmt_path [list $mgmt_start [list $west_x [lindex $mgmt_start 1]] [list $west_x $channel_y] [list $middle_x $channel_y]]
set mgmt_length [route_length $mgmt_path]
set net [run_trunk clock_mgmt_trunk $mgmt_root $mgmt_path $repeaters]
set branch_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
set inst [place_clock_cell $trunk_buffer clock_mgmt_branch [list $branch_x $channel_y]]
[$inst findITerm A] connect $net
set net [clock_net clock_mgmt_branch]
[$inst findITerm X] connect $net
lappend clock_cells $inst
lappend clock_nets $net
lassign [center $tap_cells(0)] tap_x tap_y
set mgmt_tap [place_clock_cell $leaf_buffer clock_mgmt_tap [list $tap_x $tap_y]]
[$mgmt_tap findITerm A] connect $net
set mgmt_tap_net [clock_net clock_mgmt_tap]
[$mgmt_tap findITerm X] connect $mgmt_tap_net
lappend clock_cells $mgmt_tap
foreach iterm $mgmt_sinks {
  $iterm connect $mgmt_tap_net
}
flow::say [format "clk_mgmt root of %.0f um beside the trunk, %d repeaters, tap beside tap 0 for %d registers" \
  [flow::microns [expr {$mgmt_length + abs($middle_x - $branch_x) + abs($branch_x - $tap_x)}]] [expr {$repeaters + 1}] [llength $mgmt_sinks]]

# Route the trunk and H-tree wide
# Their nets get double width and spacing on Metal4 to TopMetal1, so east-west runs take Metal5.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets {}
foreach net [lrange $clock_nets 1 end] {
  if {![string match clock_lane_* [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
if {[llength [info commands hook_trunk_layers]]} {
  hook_trunk_layers $trunk_nets $trunk_layers
} else {
  flow::say "no hook holds the trunk to $trunk_layers, so the router picks its layers"
}

# Build the trees below the taps
# The tree builder works only on the tap nets, the clk_qtr gate output and the clk_mgmt tap, so the
# trunk and H-tree above them stay as placed.
set tree_nets [concat [lmap index [lsort -integer [array names tap_nets]] {$tap_nets($index) getName}] \
  [list $gate_output [$mgmt_tap_net getName]]]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew -apply_ndr none

# Time with the tree
set ::clock_tree_built 1
read_constraints [flow::env FLOW_SDC]
estimate_parasitics -placement

# Find the sinks behind a clock net
proc sinks_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master] || $master eq $::clock_gate_cell} {
      set output [expr {$master eq $::clock_gate_cell ? [$inst findITerm GCLK] : [$inst findITerm X]}]
      lappend found {*}[sinks_behind [$output getNet]]
    } else {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

proc mean_arrival {net clock scene} {
  return [mean [lmap pin [sinks_behind $net] {clock_arrival [get_pins $pin] $clock $scene}]]
}

# Match the top's insertion to the lanes'
# A lane register sees the arrival at its lane pin plus the lane's own latency. Each tap of the top and the
# clk_qtr gate get delay cells ahead of them until their registers' mean arrival at the slow corner meets
# that. The clk_mgmt tap is then brought to tap 0, which stands beside it on the same path.
set lane_target [expr {[mean [lmap pin $lane_pins {clock_arrival [get_pins [[$pin getInst] getName]/clk_dev] clk_dev slow}]] + [lane_latency slow]}]
flow::say [format "lane registers at %.3f ns at the slow corner, %.3f ns of it inside the lane" $lane_target [lane_latency slow]]

set delay_index 0
proc match_delay {pins measured_net clock target label} {
  global delay_index match_cells
  set before [mean_arrival $measured_net $clock slow]
  set now $before
  set added 0
  set place [lmap value [center [[ord::get_db_block] findInst [file dirname [lindex $pins 0]]]] {flow::microns $value}]
  while {$added < 40} {
    set chosen ""
    foreach {master delay} $match_cells {
      if {$target - $now > 0.9 * $delay} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} {
      break
    }
    set name clock_match_$delay_index
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $pins] -location $place -buffer_name $name -net_name ${name}_out
    set_dont_touch [get_cells $name]
    incr delay_index
    incr added
    estimate_parasitics -placement
    set now [mean_arrival $measured_net $clock slow]
  }
  flow::say [format "%s: %d delay cells, mean arrival %.3f ns to %.3f ns against %.3f ns" $label $added $before $now $target]
  return $now
}

# Bring the lanes level with clk_qtr
# The clk_qtr tree spans the whole bank channel from the middle of the clock channel and can end later than
# the lanes. Each lane leaf then gets the same delay ahead of it, and the target moves with it.
set qtr_mean [mean_arrival [[$gate findITerm GCLK] getNet] clk_qtr slow]
if {$qtr_mean > $lane_target} {
  foreach index [lsort -integer [array names leaf_cells]] {
    match_delay [list "[$leaf_cells($index) getName]/A"] [[$leaf_cells($index) findITerm X] getNet] clk_dev \
      [expr {$qtr_mean - [lane_latency slow]}] "lane $index leaf"
  }
  set lane_target [expr {[mean [lmap pin $lane_pins {clock_arrival [get_pins [[$pin getInst] getName]/clk_dev] clk_dev slow}]] + [lane_latency slow]}]
}

foreach index [lsort -integer [array names tap_nets]] {
  match_delay [list "[$tap_cells($index) getName]/A"] [[$tap_cells($index) findITerm X] getNet] clk_dev $lane_target "tap $index"
}
match_delay [list "[$gate getName]/CLK"] [[$gate findITerm GCLK] getNet] clk_qtr $lane_target "clk_qtr gate"
match_delay [list "[$mgmt_tap getName]/A"] $mgmt_tap_net clk_mgmt [mean_arrival $tap_nets(0) clk_dev slow] "clk_mgmt tap"

# Keep the trunk, H-tree and taps as built
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [lrange $clock_nets 1 end] {
  set_dont_touch [get_nets [$net getName]]
}

repair_clock_tree $cts_setup_margin $cts_hold_margin

save_stage
