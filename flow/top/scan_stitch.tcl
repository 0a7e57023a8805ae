# Top scan stitching by location

source [file join [file dirname [info script]] .. common stage.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. common scan.tcl]

open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]

# Gather flops by clock tree
set flops [instances_of $scan_flop]
set trees [clock_trees $flops]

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
set chains [lmap chain $chains {
  set spot [expr {[llength $chain] - 1}]
  while {$spot > 0 && [is_synchronizer_input [lindex $chain $spot] $scan_synchronizer_inputs]} {
    incr spot -1
  }
  concat [lreplace $chain $spot $spot] [list [lindex $chain $spot]]
}]

# Stitch the chains
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_first_chain + $chain}]
  set members [lindex $chains $chain]
  [[lindex $members 0] findITerm SCD] connect [scan_port_net scan_in\[$bit\]]
  link_chain $members out out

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
