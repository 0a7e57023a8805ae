# Top scan stitching by location

source [file join [file dirname [info script]] .. lane common.tcl]
source [file join [file dirname [info script]] settings.tcl]

open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc add_cell {master_name name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Trace a clock pin to its tree
# Flops behind a clock gate belong to the gate's own tree, so the root is the port or the gate output.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return "port [$net getName]"
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return "gate [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  error "the clock of [$flop getName] runs through more than 32 buffers"
}

# Build a buffer tree by location
# Loads are halved along their longer spread until each group fits the fanout limit, and each group gets a
# buffer at its centre. Every new level is grouped again until the port drives a single buffer.
proc split_by_location {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

proc buffer_tree {port_name buffer limit} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "$port_name is not connected"
  }
  set items {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    $iterm disconnect
  }
  set stem [string map {[ _ ] {}} $port_name]
  set level 0
  while {1} {
    set groups [split_by_location $items $limit]
    set items {}
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      set inst [add_cell $buffer ${stem}_tree_${level}_$index [list $x $y]]
      set out [add_net ${stem}_tree_${level}_${index}_out]
      [$inst findITerm X] connect $out
      foreach item $group {
        [lindex $item 2] connect $out
      }
      lappend items [list $x $y [$inst findITerm A]]
      incr index
    }
    incr level
    if {[llength $items] == 1} {
      break
    }
  }
  [lindex $items 0 2] connect $net
  return $level
}

# Remove a dead driver
# A tie or buffer that drove a scan output alone goes, and so does what fed only it.
proc remove_if_dead {inst} {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]] && ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return
  }
  set out [output_net $inst]
  if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} {
    return
  }
  set feeders {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend feeders [$driver getInst]
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$out ne "NULL"} {
    odb::dbNet_destroy $out
  }
  foreach feeder [lsort -unique $feeders] {
    remove_if_dead $feeder
  }
}

# Gather flops by clock tree
set flops [instances_of $scan_flop]
set trees [dict create]
foreach flop $flops {
  dict lappend trees [clock_root $flop] $flop
}
dict for {root members} $trees {
  flow::say "[llength $members] flops on the tree of $root"
}

# Share the chains among the trees
# Every tree gets a chain of its own, so the clk_mgmt flops form their own chain, and each further chain
# goes to the tree with the longest chains. Only when there are more trees than chains do the smallest
# trees share the last chain, behind lockup latches.
set sizes {}
dict for {root members} $trees {
  lappend sizes [list [llength $members] $root]
}
set groups {}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  lappend groups [list [dict get $trees [lindex $size 1]]]
}
while {[llength $groups] > $scan_chains} {
  set groups [lreplace $groups end-1 end [concat [lindex $groups end-1] [lindex $groups end]]]
}
proc group_size {group} {
  return [llength [concat {*}$group]]
}
set shares [lrepeat [llength $groups] 1]
for {set spare [expr {$scan_chains - [llength $groups]}]} {$spare > 0} {incr spare -1} {
  set longest 0
  for {set index 1} {$index < [llength $groups]} {incr index} {
    if {double([group_size [lindex $groups $index]]) / [lindex $shares $index] > \
        double([group_size [lindex $groups $longest]]) / [lindex $shares $longest]} {
      set longest $index
    }
  }
  lset shares $longest [expr {[lindex $shares $longest] + 1}]
}

# Order each tree along a snake of bands
# A band about as high as the clock channel walks each channel along its length.
set band [flow::dbu $scan_band_height]
proc snake_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]
}

# Cut each group into its chains
set chains {}
foreach group $groups share $shares {
  set ordered {}
  foreach tree $group {
    lappend ordered {*}[snake_order $tree $band]
  }
  set length [expr {int(ceil(double([llength $ordered]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    lappend chains [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]
  }
}

# Keep synchronizers off the chain ends
proc is_synchronizer_input {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}
set chains [lmap chain $chains {
  set spot [expr {[llength $chain] - 1}]
  while {$spot > 0 && [is_synchronizer_input [lindex $chain $spot] $scan_synchronizer_inputs]} {
    incr spot -1
  }
  concat [lreplace $chain $spot $spot] [list [lindex $chain $spot]]
}]

# Make tie cells for lockup resets
set tie_index 0
proc tie_high_net {near} {
  global tie_index scan_tie_high
  set inst [add_cell $scan_tie_high scan_tie_$tie_index $near]
  set net [add_net scan_tie_${tie_index}_out]
  [$inst findITerm L_HI] connect $net
  incr tie_index
  return $net
}

# Take a flop output for the chain
proc chain_output {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [add_net [string map {/ _ [ _ ] _ $ _} [$flop getName]]_scan_q]
  }
  return [$q getNet]
}

# Stitch the chains
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_chain + $chain}]
  set members [lindex $chains $chain]
  set scan_in_port [$block findBTerm scan_in\[$bit\]]
  set scan_in_net [$scan_in_port getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [add_net scan_in\[$bit\]]
    $scan_in_port connect $scan_in_net
  }
  [[lindex $members 0] findITerm SCD] connect $scan_in_net

  for {set index 1} {$index < [llength $members]} {incr index} {
    set previous [lindex $members [expr {$index - 1}]]
    set flop [lindex $members $index]
    set data [chain_output $previous]

    # Insert a lockup latch between trees
    # The latch is open while the launching clock is low, so the next tree gets half a period of hold margin.
    if {[clock_root $previous] ne [clock_root $flop]} {
      set latch [add_cell $scan_lockup_latch scan_lockup_$lockups [center $flop]]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [tie_high_net [center $flop]]
      set data [add_net scan_lockup_${lockups}_out]
      [$latch findITerm Q] connect $data
      incr lockups
    }
    [$flop findITerm SCD] connect $data
  }

  # Gate the scan output
  # The chain output reaches the port only in scan mode, so the port is constant in func.
  set port [$block findBTerm scan_out\[$bit\]]
  set port_net [$port getNet]
  set old_driver [driver_of $port_net]
  if {$old_driver ne "NULL"} {
    set old_inst [$old_driver getInst]
    $old_driver disconnect
    remove_if_dead $old_inst
  }
  set box [$port getBBox]
  set near [list [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]
  set gate [add_cell $scan_out_gate scan_out_gate_$bit $near]
  [$gate findITerm A] connect [[$block findBTerm scan_mode] getNet]
  [$gate findITerm B] connect [chain_output [lindex $members end]]
  [$gate findITerm X] connect $port_net
  flow::say "chain $bit: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}
flow::say "$lockups lockup latches"

# Buffer the test inputs
# The scan enables join scan_en only now, so that placement has not buffered that net on its own.
set enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  [$flop findITerm SCE] connect $enable
}
set depth [buffer_tree scan_en $scan_enable_buffer $scan_fanout]
flow::say "scan_en tree of $depth levels"
buffer_tree scan_mode $scan_enable_buffer $scan_fanout
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_chain + $chain}]
  buffer_tree scan_in\[$bit\] $scan_enable_buffer $scan_fanout
}

# Check the chains
# Each chain is walked from its scan input through buffers and latches, and must pass every flop once.
set seen [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_chain + $chain}]
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set count 0
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$master eq $scan_flop && $pin eq "SCD"} {
        set next [[$inst findITerm Q] getNet]
        dict incr seen [$inst getName]
        incr count
      } elseif {$master eq $scan_lockup_latch && $pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        set next [[$inst findITerm Q] getNet]
      } elseif {$master eq $scan_enable_buffer && $pin eq "A" && [string match scan_in* [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
      } elseif {$master eq $scan_out_gate && $pin eq "B" && [string match scan_out_gate_* [$inst getName]]} {
        set next [[$inst findITerm X] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    if {[llength [$net getBTerms]]} {
      break
    }
  }
  set end [lindex [$net getBTerms] 0]
  if {$end eq "" || [$end getName] ne "scan_out\[$bit\]"} {
    error "chain $bit stops at net [$net getName] after $count flops"
  }
  if {$count != [llength [lindex $chains $chain]]} {
    error "chain $bit passes $count flops, not [llength [lindex $chains $chain]]"
  }
}
if {[dict size $seen] != [llength $flops]} {
  error "the chains pass [dict size $seen] of [llength $flops] flops"
}
flow::say "[llength $flops] flops on $scan_chains chains"

require_constrained
save_stage -netlist
